#!/bin/bash
set -u
cd "$(dirname "$0")/.."

OUT=build/eco1_checks
mkdir -p "$OUT"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log="$OUT/$name.log"
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -n 4 "$log"
}

# The ECO's layout can be made again while the checks run, so its DEF is
# compared before and after, and a run on two layouts fails.
LAYOUT_DEF=build/puffin_dts/results/ihp-sg13g2/puffin_dts/eco1/6_final.def
layout_hash() {
  sha256sum "$LAYOUT_DEF" 2>/dev/null | cut -c1-16
}
start_hash=$(layout_hash)
echo "ECO layout $LAYOUT_DEF, SHA-256 ${start_hash:-missing}"

# RELEASE 1.1 TOP
VARIANT=(LEVEL=puffin_dts VARIANT=eco1)
step scan_shift make scan-shift "${VARIANT[@]}"
step reset_x make reset-x "${VARIANT[@]}"
step flat_timing make flat-timing "${VARIANT[@]}"
step floorplan_targets make check-floorplan "${VARIANT[@]}"
step equivalence make equiv "${VARIANT[@]}"
step feed_points make feed-points "${VARIANT[@]}"
step clock_report make clock-report "${VARIANT[@]}"

# HAND-OFF
step handoff make views handoff "${VARIANT[@]}"
step check_views make check-views "${VARIANT[@]}"
step check_views_cases make check-views-cases "${VARIANT[@]}"

end_hash=$(layout_hash)
if [ -z "$start_hash" ] || [ "$start_hash" != "$end_hash" ]; then
  failed=$((failed + 1))
  failures="$failures layout"
  echo "FAIL layout: SHA-256 ${start_hash:-missing} at the start, ${end_hash:-missing} at the end"
fi

if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed, $SECONDS s"
[ "$failed" -eq 0 ]
