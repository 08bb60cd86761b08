#!/usr/bin/env bash
# Usage: scripts/own/insertion.sh LEVEL [--input DATABASE] [--spef FILE] [--edit SCRIPT]
set -u
cd "$(dirname "$0")/../.."

level=${1:-}
shift || true
input=
spef=
edit=
while [ $# -gt 0 ]; do
  case $1 in
    --input) [ $# -ge 2 ] || { echo "FAIL insertion: $1 needs a value"; exit 1; }; input=${2:-}; shift 2 ;;
    --spef) [ $# -ge 2 ] || { echo "FAIL insertion: $1 needs a value"; exit 1; }; spef=${2:-}; shift 2 ;;
    --edit) [ $# -ge 2 ] || { echo "FAIL insertion: $1 needs a value"; exit 1; }; edit=${2:-}; shift 2 ;;
    *) echo "FAIL insertion $level: unknown argument $1"; exit 1 ;;
  esac
done
case $level in
  halyard_mre|mre_pipe|mre_count) ;;
  *) echo "FAIL insertion: LEVEL must be halyard_mre, mre_pipe or mre_count"; exit 1 ;;
esac
levels=${LEVEL_ROOT:-build}
out=${CHECK_ROOT:-build/checks}/insertion
cores=${CHECK_CPUS:-12-14}
mkdir -p "$out" || { echo "FAIL insertion $level: cannot create $out"; exit 1; }

# The latest stage wins. A placement has no tree, and fails as not built.
if [ -z "$input" ]; then
  for stage in final route grt cts place; do
    if [ -f "$levels/$level/$stage.odb" ]; then
      input=$levels/$level/$stage.odb
      break
    fi
  done
fi
[ -n "$input" ] || { echo "FAIL insertion $level: no database under $levels/$level"; exit 1; }
[ -z "$edit" ] || [ -f "$edit" ] || { echo "FAIL insertion $level: no edit script $edit"; exit 1; }
[ -z "$spef" ] && [ "$input" = "$levels/$level/final.odb" ] && [ -f "$levels/$level/final.spef" ] && spef=$levels/$level/final.spef

log=$out/$level${edit:+-$(basename "$edit" .tcl)}.log
LEVEL=$level INSERTION_INPUT=$input INSERTION_SPEF=$spef INSERTION_EDIT=$edit INSERTION_VIEWS=$levels \
  timeout 1200 taskset -c "$cores" openroad -no_splash -no_init -exit -threads 1 scripts/own/insertion.tcl >"$log" 2>&1
status=$?
lines=$(grep -E '^INSERTION (PASS|FAIL)' "$log")
parasitics=${spef:-placement estimate}
[ -z "$edit" ] || parasitics="$parasitics, edited by $edit"
if [ -z "$lines" ]; then
  echo "FAIL insertion $level: no result from $input (exit $status, log $log)"
  exit 1
fi
while read -r _ verdict text; do
  echo "$verdict insertion $level: $text, $input, $parasitics"
done <<<"$lines"
if [ $status -ne 0 ] || grep -q '^INSERTION FAIL' "$log"; then
  exit 1
fi
