#!/bin/sh
# usage: flow/key.sh KEY FILE... [-- NAME=VALUE...]
# the key lists the hash of every file and every setting, and is rewritten only when that list
# changes, so its date marks the last change in content
set -euf

key=$1
shift
files=
while [ $# -gt 0 ] && [ "$1" != -- ]; do
  files="$files $1"
  shift
done
if [ $# -gt 0 ]; then
  shift
fi

mkdir -p "$(dirname "$key")"
list=$key.$$
trap 'rm -f "$list"' EXIT
{
  if [ -n "$files" ]; then
    sha256sum $files
  fi
  for setting in "$@"; do
    printf '%s\n' "$setting"
  done
} > "$list"

if ! cmp -s "$list" "$key"; then
  mv "$list" "$key"
fi
