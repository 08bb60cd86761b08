#!/usr/bin/env bash
# Usage: scripts/own/channels.sh [--input DATABASE|DEF] [--lef FILE]...
set -u
cd "$(dirname "$0")/../.."

input=
lefs=
while [ $# -gt 0 ]; do
  case $1 in
    --input) [ $# -ge 2 ] || { echo "FAIL channels: $1 needs a value"; exit 1; }; input=${2:-}; shift 2 ;;
    --lef) [ $# -ge 2 ] || { echo "FAIL channels: $1 needs a value"; exit 1; }; lefs="$lefs ${2:-}"; shift 2 ;;
    *) echo "FAIL channels: unknown argument $1"; exit 1 ;;
  esac
done
levels=${LEVEL_ROOT:-build}
out=${CHECK_ROOT:-build/checks}/channels
cores=${CHECK_CPUS:-12-14}
mkdir -p "$out" || { echo "FAIL channels: cannot create $out"; exit 1; }

if [ -z "$input" ]; then
  for stage in final route grt cts place gpl pdn floorplan; do
    if [ -f "$levels/halyard_mre/$stage.odb" ]; then
      input=$levels/halyard_mre/$stage.odb
      break
    fi
  done
fi
[ -n "$input" ] || { echo "FAIL channels: no database under $levels/halyard_mre"; exit 1; }

CHANNEL_INPUT=$input CHANNEL_LEFS=$lefs timeout 600 taskset -c "$cores" \
  openroad -no_splash -no_init -exit -threads 1 scripts/own/channels.tcl >"$out/halyard_mre.log" 2>&1
status=$?
lines=$(grep -E '^CHANNEL (PASS|FAIL)' "$out/halyard_mre.log")
if [ -z "$lines" ]; then
  echo "FAIL channels: no result from $input (exit $status, log $out/halyard_mre.log)"
  exit 1
fi
while read -r _ verdict text; do
  echo "$verdict channels: $text, $input"
done <<<"$lines"
[ $status -eq 0 ] && ! grep -q '^CHANNEL FAIL' "$out/halyard_mre.log"
