#!/usr/bin/env bash
# Usage: scripts/own/flat_timing.sh [--dry-run] [--sdc FILE]
set -u
cd "$(dirname "$0")/../.."

dry=0
sdc_override=
while [ $# -gt 0 ]; do
  case $1 in
    --dry-run) dry=1; shift ;;
    --sdc) [ $# -ge 2 ] || { echo "FAIL flat: $1 needs a value"; exit 1; }; sdc_override=${2:-}; shift 2 ;;
    *) echo "FAIL flat: unknown argument $1"; exit 1 ;;
  esac
done
levels=${LEVEL_ROOT:-build}
out=${CHECK_ROOT:-build/checks}/flat
cores=${CHECK_CPUS:-12-14}
mkdir -p "$out" || { echo "FAIL flat: cannot create $out"; exit 1; }

fail() {
  echo "FAIL flat: $*"
  exit 1
}

# INPUTS
# Each level's final netlist and its SPEF at the corner. A sign-off run leaves
# them under LEVEL_ROOT/signoff/LEVEL (layout/final.v, parasitics/CORNER.spef);
# the flow's own are build/LEVEL/final.v and final.spef.
netlist_of() {
  for path in "$levels/signoff/$1/layout/final.v" "$levels/$1/final.v"; do
    [ -f "$path" ] && { echo "$path"; return; }
  done
}
spef_of() {
  for path in "$levels/signoff/$1/parasitics/$2.spef" "$levels/$1/final.spef"; do
    [ -f "$path" ] && { echo "$path"; return; }
  done
}

declare -A netlist
missing=()
for level in halyard_mre mre_pipe mre_count; do
  if [ $dry -eq 1 ]; then
    netlist[$level]=$levels/$level/synth.v
  else
    netlist[$level]=$(netlist_of $level)
  fi
  if [ -z "${netlist[$level]}" ] || [ ! -s "${netlist[$level]}" ]; then
    missing+=("netlist of $level")
  fi
done
if [ $dry -eq 0 ]; then
  for corner in SS FF; do
    for level in halyard_mre mre_pipe mre_count; do
      [ -n "$(spef_of $level $corner)" ] || missing+=("$corner SPEF of $level")
    done
  done
fi
[ ${#missing[@]} -eq 0 ] || fail "missing $(IFS=,; echo "${missing[*]}" | sed 's/,/, /g')"

# The partition copies, by instance name, from the top's netlist.
instances=$(grep -oE '^\s*mre_(pipe|count)\s+\\?[A-Za-z_0-9.]+' "${netlist[halyard_mre]}" | awk '{print $2}' | tr -d '\\')
pipes=$(grep -cE '^\s*mre_pipe\s' "${netlist[halyard_mre]}")
counts=$(grep -cE '^\s*mre_count\s' "${netlist[halyard_mre]}")
[ "$pipes" -eq 4 ] && [ "$counts" -eq 1 ] || fail "the top netlist holds $pipes pipes and $counts count partitions, not 4 and 1"
echo "netlists: ${netlist[halyard_mre]} ${netlist[mre_pipe]} ${netlist[mre_count]}"

# SESSIONS
# One corner a session, as sign-off times it, so that no view mixes corners.
# A dry run has no clock tree, so its clocks stay ideal.
failed=0
rm -f "$out/boundary.txt"
worst_setup=
worst_hold=
for mode in func shift; do
  sdc=${sdc_override:-constraints/halyard_mre.$mode.sdc}
  [ -f "$sdc" ] || fail "missing $sdc"
  for corner in SS FF; do
    spefs=
    if [ $dry -eq 0 ]; then
      spefs=". $(spef_of halyard_mre $corner)"
      for instance in $instances; do
        case $instance in
          u_pipe*) spefs="$spefs $instance $(spef_of mre_pipe $corner)" ;;
          *) spefs="$spefs $instance $(spef_of mre_count $corner)" ;;
        esac
      done
    fi
    log=$out/$mode.$corner.log
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_SDC=$sdc FLAT_SPEFS=$spefs FLAT_PROPAGATED=$((1 - dry)) \
      FLAT_NETLISTS="${netlist[mre_pipe]} ${netlist[mre_count]} ${netlist[halyard_mre]}" \
      timeout 1800 taskset -c "$cores" sta -no_init -no_splash -exit scripts/own/flat_timing.tcl >"$log" 2>&1
    status=$?
    grep '^BOUNDARY ' "$log" | sed "s/^BOUNDARY /$mode $corner /" >>"$out/boundary.txt"
    line=$(grep -E '^FLAT ' "$log" | tail -1)
    if [ $status -ne 0 ] || [[ ! $line =~ ^FLAT\ setup\ (-?[0-9.]+)\ hold\ (-?[0-9.]+)$ ]]; then
      echo "FAIL flat $mode $corner: ${line:-no slack} (exit $status, log $log)"
      failed=1
      continue
    fi
    setup=${BASH_REMATCH[1]}
    hold=${BASH_REMATCH[2]}
    electrical=$(grep -E '^FLAT electrical ' "$log" | tail -1)
    if [[ ! $electrical =~ ^FLAT\ electrical\ slew\ ([0-9]+)\ capacitance\ ([0-9]+)$ ]]; then
      echo "FAIL flat $mode $corner: no electrical count (log $log)"
      failed=1
      continue
    fi
    slews=${BASH_REMATCH[1]}
    loads=${BASH_REMATCH[2]}
    verdict=PASS
    awk -v s="$setup" -v h="$hold" 'BEGIN {exit !(s >= 0 && h >= 0)}' || verdict=FAIL
    [ "$slews" -eq 0 ] && [ "$loads" -eq 0 ] || verdict=FAIL
    [ $dry -eq 1 ] && verdict="DRY RUN"
    [ "$verdict" = FAIL ] && failed=1
    echo "$verdict flat $mode $corner: worst setup $setup ps, hold $hold ps, pins over slew limit $slews, over load limit $loads"
  done
done

if [ $dry -eq 1 ]; then
  echo "FAIL flat: dry run on synthesized netlists without parasitics, not a sign-off result"
  exit 1
fi
echo "boundary paths of each partition copy: $out/boundary.txt"
if [ $failed -eq 0 ]; then
  echo "PASS flat: setup, hold, slew and load limits met in func and shift at SS and FF"
else
  echo "FAIL flat: see the lines above"
fi
exit $failed
