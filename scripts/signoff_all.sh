#!/bin/bash
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
FLOW_THREADS=${FLOW_THREADS:-8}
OUT=build/signoff_all
mkdir -p "$OUT"
rm -f "$OUT"/*.status
steps=()

# Each step writes its log and its result (PASS or FAIL) under $OUT. A step
# started with 'background' runs beside the next ones, and 'finish' waits for
# it; a step that needs its result names it in 'after'.
step() {
  local name=$1
  shift
  local log="$OUT/$name.log"
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    echo PASS > "$OUT/$name.status"
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo FAIL > "$OUT/$name.status"
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -n 4 "$log"
}

declare -A running
background() {
  local name=$1
  steps+=("$name")
  step "$@" &
  running[$name]=$!
}

run() {
  steps+=("$1")
  step "$@"
}

finish() {
  local name
  for name in "$@"; do
    if [ -n "${running[$name]:-}" ]; then
      wait "${running[$name]}"
      unset "running[$name]"
    fi
  done
}

# Both levels from their sources to GDS, the sign-off command with --record
# on each, and the project's own checks. One whole sign-off run at a time:
# the tile's runs beside the top's layout, and the top's once the tile's has
# ended. The top's own checks, the window's mutants and the comparison with
# release 1.1 run beside the top's sign-off run; the hand-off and the power
# report come after it, since they read what the run writes. With nothing in
# signoff/pending the release bars run on both levels at the end.

# TILE
run tile_layout make finish def views LEVEL=puffin_tile NUM_CORES="$FLOW_THREADS"
background tile_signoff signoff run signoff/puffin_tile.toml -j "$THREADS" --record
run tile_floorplan_targets make check-floorplan LEVEL=puffin_tile
run tile_scan_shift make scan-shift LEVEL=puffin_tile
run tile_stage_table make stage-table LEVEL=puffin_tile
run tile_equivalence make equiv LEVEL=puffin_tile

# TOP
run top_layout make finish def LEVEL=puffin_dts NUM_CORES="$FLOW_THREADS"
run top_feed_points make feed-points LEVEL=puffin_dts
finish tile_signoff
background top_signoff signoff run signoff/puffin_dts.toml -j "$THREADS" --record
background window_mutants make window-mutants NUM_CORES=4
run compare_1_1 make compare-1-1 NUM_CORES=3
run compare_1_1_case make compare-1-1-case NUM_CORES=3
run saturated_zs make saturated-zs
run saturated_zs_case make saturated-zs-case
run unit_proofs make unit-proofs
run unit_runs make unit-runs
run unit_pair_math make unit-pair-math
run top_floorplan_targets make check-floorplan LEVEL=puffin_dts
run top_scan_shift make scan-shift LEVEL=puffin_dts
run top_flat_timing make flat-timing LEVEL=puffin_dts
run top_equivalence make equiv LEVEL=puffin_dts
run top_clock_report make clock-report LEVEL=puffin_dts
run reset_x make reset-x
finish top_signoff
run handoff make views handoff LEVEL=puffin_dts NUM_CORES="$FLOW_THREADS"
run check_views make check-views LEVEL=puffin_dts
run check_views_cases make check-views-cases LEVEL=puffin_dts
run power_report make power-report LEVEL=puffin_dts
finish "${!running[@]}"

# RELEASE BARS
if [ ! -s signoff/pending ]; then
  run tile_release signoff run signoff/puffin_tile.toml -j "$THREADS" --release --out build/signoff_release/puffin_tile
  run top_release signoff run signoff/puffin_dts.toml -j "$THREADS" --release --out build/signoff_release/puffin_dts
else
  echo "release bars not run: signoff/pending lists $(grep -c . signoff/pending) open items"
fi

passed=0
failed=0
failures=""
for name in "${steps[@]}"; do
  if [ "$(cat "$OUT/$name.status" 2>/dev/null)" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done
if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
