#!/usr/bin/env bash
# Usage: scripts/own_checks.sh LEVEL [CHECK...]
#   checks: xcheck power power-block slvt channels insertion flat (default: those of the level)
set -u
cd "$(dirname "$0")/.."

level=${1:-}
shift || true
case $level in
  halyard_mre) checks=${*:-xcheck power power-block slvt channels insertion flat} ;;
  mre_pipe|mre_count) checks=${*:-power slvt insertion} ;;
  *) echo "FAIL own checks: LEVEL must be halyard_mre, mre_pipe or mre_count"; exit 1 ;;
esac

# The four-state run, the channels and flat timing belong to the top, which
# holds every partition. SLVT at the top also gives the chip's total. The idle
# power limit holds for the block, so the top's checks judge it from the power
# results of all three levels, which make signoff measures with the
# partitions' own checks ahead of the top's.
failed=()
for check in $checks; do
  case $check in
    xcheck) scripts/own/xcheck.sh ;;
    power) scripts/own/power_idle.sh "$level" ;;
    power-block) scripts/own/power_idle.sh block ;;
    slvt) scripts/own/vt_share.sh "$([ "$level" = halyard_mre ] && echo all || echo "$level")" ;;
    channels) scripts/own/channels.sh ;;
    insertion) scripts/own/insertion.sh "$level" ;;
    flat) scripts/own/flat_timing.sh ;;
    *) echo "FAIL $check: no such check"; false ;;
  esac || failed+=("$check")
done

if [ ${#failed[@]} -eq 0 ]; then
  echo "PASS own checks $level: $checks"
else
  echo "FAIL own checks $level: ${failed[*]}"
  exit 1
fi
