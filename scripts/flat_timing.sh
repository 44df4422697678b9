#!/usr/bin/env bash
# Flat timing across both levels
set -uo pipefail
cd "$(dirname "$0")/.."

# Read the arguments
# Each folder is a sign-off output folder (build/signoff/NAME) that holds
# layout/final.v and parasitics/CORNER.spef. With --dry the parasitics may be
# missing and clocks stay ideal, so that placed netlists can be tried; a dry
# run is never a sign-off result.
dry=0
if [ "${1:-}" = "--dry" ]; then
  dry=1
  shift
fi
if [ $# -ne 2 ]; then
  echo "usage: scripts/flat_timing.sh [--dry] SLICE_SIGNOFF_FOLDER TOP_SIGNOFF_FOLDER"
  exit 2
fi
slice=$1
top=$2
work=${FLAT_BUILD:-build/own-checks/flat}
runs=${FLAT_RUNS:-func:SS func:FF shift:SS shift:FF}
mkdir -p "$work"
report=$work/report.txt
label=""
if [ $dry -eq 1 ]; then
  label="DRY "
fi

# Stitch the nets that cross between the levels, once for each corner
# A missing file is left to the timing session, which stops on it.
for corner in $(for run in $runs; do echo "${run##*:}"; done | sort -u); do
  rm -f "$work/top_stitched_$corner.spef"
  if [ -f "$top/parasitics/$corner.spef" ] && [ -f "$slice/parasitics/$corner.spef" ]; then
    echo "flat_timing: stitching the $corner parasitics, log in $work/stitch_$corner.log"
    ${PYTHON_EXE:-python3} scripts/stitch_spef.py --top "$top/parasitics/$corner.spef" \
      --block "$slice/parasitics/$corner.spef" --cell rtr_slice --out "$work/top_stitched_$corner.spef" \
      > "$work/stitch_$corner.log" 2>&1
    tail -1 "$work/stitch_$corner.log"
  fi
done

# Time each mode at each corner, one corner per session
failed=0
{
  if [ $dry -eq 1 ]; then
    echo "DRY RUN on $slice and $top: not a sign-off result"
  fi
  printf "%-6s %-6s %12s %12s %12s  %s\n" mode corner setup_ps hold_ps unannotated verdict
} > "$report"
for run in $runs; do
  mode=${run%%:*}
  corner=${run##*:}
  log=$work/${mode}_$corner.log
  echo "flat_timing: ${label}$mode at $corner, log in $log"
  env FLAT_SLICE="$slice" FLAT_TOP="$top" FLAT_MODE="$mode" FLAT_CORNER="$corner" \
    FLAT_WORK="$work" FLAT_DRY=$dry FLAT_STITCHED="$work/top_stitched_$corner.spef" \
    timeout 3600 sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$log" 2>&1
  status=$?
  grep -E '^FAIL ' "$log"

  # Read the session's result line
  result=$(grep -E '^RESULT ' "$log" | tail -1)
  read -r _ _ _ _ setup _ hold _ unannotated <<< "$result"
  number='^-?[0-9]+(\.[0-9]+)?$'
  verdict=pass
  if [ $status -ne 0 ] || ! [[ ${setup:-} =~ $number && ${hold:-} =~ $number && ${unannotated:-} =~ $number ]]; then
    verdict="FAIL: no result (exit $status)"
    setup=- hold=- unannotated=-
  elif awk -v setup="$setup" -v hold="$hold" 'BEGIN { exit !(setup < 0 || hold < 0) }'; then
    verdict="FAIL: negative slack"
  elif [ $dry -eq 0 ] && [ "$unannotated" -ne 0 ]; then
    verdict="FAIL: $unannotated drivers or loads without parasitics"
  fi
  if [ "${verdict%%:*}" = FAIL ]; then
    failed=1
  fi
  printf "%-6s %-6s %12s %12s %12s  %s\n" "$mode" "$corner" "$setup" "$hold" "$unannotated" \
    "${label}$verdict" >> "$report"
done

# Show the report
cat "$report"
if [ $dry -eq 1 ]; then
  echo "flat_timing: DRY RUN, report in $report; placed netlists without extracted parasitics sign nothing off"
elif [ $failed -ne 0 ]; then
  echo "flat_timing: FAIL, report in $report"
else
  echo "flat_timing: PASS, report in $report"
fi
exit $failed
