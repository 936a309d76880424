#!/bin/sh
# usage: flow/key.sh KEY FILE... [-- NAME=VALUE...]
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

# rewritten only on a change, so that the key's date is that of the last change in content
if ! cmp -s "$list" "$key"; then
  mv "$list" "$key"
fi
