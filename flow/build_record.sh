#!/bin/sh
# usage: flow/build_record.sh RESULTS
set -eu
results=$1

# host
cpu=$(sed -n 's/^model name[[:space:]]*: //p' /proc/cpuinfo | head -n 1)
family=$(sed -n 's/^cpu family[[:space:]]*: //p' /proc/cpuinfo | head -n 1)
model=$(sed -n 's/^model[[:space:]]*: //p' /proc/cpuinfo | head -n 1)
flags=$(sed -n 's/^flags[[:space:]]*: //p' /proc/cpuinfo | head -n 1)
vector=
for flag in sse4_2 avx avx2 fma avx512f; do
  case " $flags " in
    *" $flag "*) vector="$vector $flag" ;;
  esac
done
echo "host: $cpu, family $family model $model, $(nproc) cores,$vector"
echo "threads: $THREADS"
echo "commit: $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- . ':!runs' || echo ', with local changes')"

# databases and streams, which carry no dates, so that two builds compare by hash
for file in "$results"/1_synth.v "$results"/*.odb "$results"/6_final.v "$results"/6_final.gds; do
  echo "sha256: $(sha256sum < "$file" | cut -c 1-64) $(basename "$file")"
done
echo "gds: $(sha256sum < "$results/6_final.gds" | cut -c 1-64)"
