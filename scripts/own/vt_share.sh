#!/usr/bin/env bash
# Usage: scripts/own/vt_share.sh LEVEL|all [--input FILE] [--limit PERCENT]
set -u
cd "$(dirname "$0")/../.."

scope=${1:-}
shift || true
limit=35
input=
while [ $# -gt 0 ]; do
  case $1 in
    --input) [ $# -ge 2 ] || { echo "FAIL slvt: $1 needs a value"; exit 1; }; input=${2:-}; shift 2 ;;
    --limit) [ $# -ge 2 ] || { echo "FAIL slvt: $1 needs a value"; exit 1; }; limit=${2:-}; shift 2 ;;
    *) echo "FAIL slvt: unknown argument $1"; exit 1 ;;
  esac
done
levels=${LEVEL_ROOT:-build}
out=${CHECK_ROOT:-build/checks}/slvt
cores=${CHECK_CPUS:-12-14}
mkdir -p "$out" || { echo "FAIL slvt: cannot create $out"; exit 1; }

case $scope in
  all) names="halyard_mre mre_pipe mre_count" ;;
  halyard_mre|mre_pipe|mre_count) names=$scope ;;
  *) echo "FAIL slvt: LEVEL must be halyard_mre, mre_pipe, mre_count or all"; exit 1 ;;
esac

# Copies of each level in the chip.
declare -A copies=([halyard_mre]=1 [mre_pipe]=4 [mre_count]=1)

failed=0
total_cells=0
total_slvt=0
for level in $names; do
  source=$input
  stage=given
  if [ -z "$source" ]; then
    for candidate in final.odb place.odb synth.v; do
      if [ -f "$levels/$level/$candidate" ]; then
        source=$levels/$level/$candidate
        stage=$(case $candidate in final.odb) echo final ;; place.odb) echo placed ;; *) echo synthesized ;; esac)
        break
      fi
    done
  fi
  if [ -z "$source" ]; then
    echo "FAIL slvt $level: no final.odb, place.odb or synth.v under $levels/$level"
    failed=1
    continue
  fi

  LEVEL=$level VT_INPUT=$source timeout 600 taskset -c "$cores" \
    openroad -no_splash -no_init -exit -threads 1 scripts/own/vt_count.tcl >"$out/$level.log" 2>&1
  line=$(grep -E '^VT ' "$out/$level.log" | tail -1)
  if ! read -r _ _ _ lvt _ rvt _ slvt _ other <<<"$line" || [[ ! $line =~ ^VT\ $level\ lvt ]]; then
    echo "FAIL slvt $level: ${line:-no count} (log $out/$level.log)"
    failed=1
    continue
  fi
  cells=$((lvt + rvt + slvt))
  if [ $cells -eq 0 ]; then
    echo "FAIL slvt $level: no standard cells in $source"
    failed=1
    continue
  fi
  share=$(awk -v s="$slvt" -v c="$cells" 'BEGIN {printf "%.1f", 100 * s / c}')
  text="$slvt of $cells cells SLVT, $share% (limit $limit%), LVT $lvt, RVT $rvt, $stage $source"
  if awk -v s="$share" -v l="$limit" 'BEGIN {exit !(s <= l)}'; then
    echo "PASS slvt $level: $text"
  else
    echo "FAIL slvt $level: $text"
    failed=1
  fi
  total_cells=$((total_cells + copies[$level] * cells))
  total_slvt=$((total_slvt + copies[$level] * slvt))
done

if [ "$scope" = all ]; then
  if [ $failed -ne 0 ] && [ $total_cells -eq 0 ]; then
    echo "FAIL slvt overall: no level counted"
  elif [ $failed -ne 0 ]; then
    echo "FAIL slvt overall: not every level was counted"
  else
    share=$(awk -v s="$total_slvt" -v c="$total_cells" 'BEGIN {printf "%.1f", 100 * s / c}')
    text="$total_slvt of $total_cells cells SLVT, $share% (limit $limit%), top + 4 pipes + count"
    if awk -v s="$share" -v l="$limit" 'BEGIN {exit !(s <= l)}'; then
      echo "PASS slvt overall: $text"
    else
      echo "FAIL slvt overall: $text"
      failed=1
    fi
  fi
fi
exit $failed
