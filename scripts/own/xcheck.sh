#!/usr/bin/env bash
# Usage: scripts/own/xcheck.sh [--replace RTL_FILE OTHER_FILE]...
set -u
cd "$(dirname "$0")/../.."

out=${BUILD_ROOT:-build/checks}/xcheck
design=designs/halyard_mre.json
bench=tb/xcheck/halyard_mre_xcheck_tb.sv
cores=${CHECK_CPUS:-12-14}

fail() {
  echo "FAIL xcheck: $*"
  exit 1
}

declare -A replace
while [ $# -gt 0 ]; do
  case $1 in
    --replace) [ $# -ge 3 ] || fail "--replace needs two files"; replace[$2]=$3; shift 3 ;;
    *) fail "unknown argument $1" ;;
  esac
done

# SOURCES
# Icarus 13 rejects named property declarations even with -gno-assertions, so
# the RTL is copied with those blocks and their assert lines taken out. Inline
# concurrent assertions are left to -gno-assertions.
rm -rf "$out" && mkdir -p "$out/rtl" || fail "cannot create $out"
files=$(python3 -c "import json,sys; print('\n'.join(json.load(open('$design'))['files']))") || fail "cannot read $design"
sources=()
for file in $files; do
  source=${replace[$file]:-$file}
  [ -f "$source" ] || fail "missing $source"
  copy=$out/rtl/$(basename "$file")
  sed -e '/^\s*property\b/,/^\s*endproperty\b/d' -e '/^\s*assert property (\w\+);/d' "$source" >"$copy"
  sources+=("$copy")
done
for file in "${!replace[@]}"; do
  echo "$file replaced by ${replace[$file]}"
done
[ -f "$bench" ] || fail "missing $bench"

# COMPILE
taskset -c "$cores" iverilog -g2012 -gno-assertions -o "$out/xcheck.vvp" -s halyard_mre_xcheck_tb \
  "${sources[@]}" macros/*.sv tb/cells/*.sv "$bench" >"$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$out/xcheck.vvp" ]; then
  grep -E 'error|assert|syntax' "$out/compile.log" | sed "s#$out/rtl/#rtl/#" | sort -u | head -20
  fail "Icarus could not compile the RTL (exit $status, log $out/compile.log)"
fi

# RUN
timeout 900 taskset -c "$cores" vvp -n "$out/xcheck.vvp" >"$out/run.log" 2>&1
status=$?
grep -E '^XCHECK' "$out/run.log"
[ $status -eq 0 ] || fail "simulation stopped with exit $status (log $out/run.log)"
verdict=$(grep -E '^XCHECK (PASS|FAIL)' "$out/run.log" | tail -1)
samples=$(sed -n 's/^XCHECK samples //p' "$out/run.log")
case $verdict in
  "XCHECK PASS"*) echo "PASS xcheck halyard_mre: no control output X or Z after reset ($samples)"; exit 0 ;;
  "XCHECK FAIL"*) fail "${verdict#XCHECK FAIL } ($samples)" ;;
  *) fail "no verdict in $out/run.log" ;;
esac
