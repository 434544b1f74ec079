#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# Two lanes run side by side at pinned thread counts: the top's bench,
# coverage and mutants in one, and everything else in the other.
THREADS=${THREADS:-4}
FUNCTION_THREADS=${FUNCTION_THREADS:-8}
OUT=build/ci
rm -rf "$OUT"
mkdir -p "$OUT"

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
  tail -n 12 "$log"
}

# The floorplan check must fail on the bad settings, on exactly the two
# targets that they break: a routing layer above the plan and a missing chain.
floorplan_bad_case() {
  local report=$OUT/floorplan_bad_case.txt
  if CHECK_SETTINGS=tests/cases/floorplan_bad_settings.mk make check-floorplan "$@" > "$report" 2>&1; then
    cat "$report"
    echo "the floorplan check passed the bad settings"
    return 1
  fi
  cat "$report"
  grep -q "^FAIL routing_layers" "$report" && grep -q "^FAIL scan_chains" "$report" \
    && [ "$(grep -c "^FAIL" "$report")" -eq 2 ]
}

# The clock report must stop on a layout without a tree, not print zeros.
clock_report_bad_case() {
  local report=$OUT/clock_report_bad_case.txt
  if make -f Makefile -f tests/cases/clock_report_no_tree.mk clock-report "$@" > "$report" 2>&1; then
    cat "$report"
    echo "the clock report passed a layout without a clock tree"
    return 1
  fi
  cat "$report"
  grep -q "FLW-0996" "$report"
}

# The size table must refuse a netlist that it cannot read, rather than
# print a table of zeros.
size_table_bad_case() {
  local report=$OUT/size_table_bad_case.txt
  if make size-table LEVEL=puffin_tile SIZE_NETLIST=tests/cases/size_table_unmapped.v > "$report" 2>&1; then
    cat "$report"
    echo "the size table read an unmapped netlist"
    return 1
  fi
  cat "$report"
  grep -q "^size_table: FAIL .*cannot parse netlist" "$report"
}

# The pin table must refuse a pin that lies on no die edge.
pin_table_bad_case() {
  local report=$OUT/pin_table_bad_case.txt
  if make pin-table LEVEL=puffin_tile PIN_TABLE_DEF=tests/cases/pin_table_off_edge.def > "$report" 2>&1; then
    cat "$report"
    echo "the pin table took a pin off the die edge"
    return 1
  fi
  cat "$report"
  grep -q "^pin_table: rst_n touches 0 die edges" "$report"
}

# The clone table must refuse a copy whose original is missing.
clone_table_bad_case() {
  local report=$OUT/clone_table_bad_case.txt
  if python3 scripts/clone_table.py --before tests/cases/clone_table_no_original_before.txt \
    --after tests/cases/clone_table_no_original_after.txt > "$report" 2>&1; then
    cat "$report"
    echo "the clone table took a copy without its original"
    return 1
  fi
  cat "$report"
  grep -q "^clone_table: the original .* is not in" "$report"
}

top_function_lane() {
  step top_function signoff run signoff/puffin_dts.toml --only lock,design,bench,coverage,mutants -j "$FUNCTION_THREADS" --out "$OUT/top_function"
}

main_lane() {
  # TILE FUNCTION
  step tile_function signoff run signoff/puffin_tile.toml --only lock,design,bench,coverage,mutants -j "$THREADS" --out "$OUT/tile_function"

  step size_table_bad_case size_table_bad_case
  step pin_table_bad_case pin_table_bad_case
  step clone_table_bad_case clone_table_bad_case

  # TOP AT SIX TILES
  # The phase-15 hold for cut room occurs only with six tiles. The step with
  # the stall_room mutant passes only when its run fails.
  # COMPARISON WITH RELEASE 1.1
  # Every locked run on 1.1's RTL and on this one, port by port and cycle by
  # cycle; the case shifts the pair results by a cycle and must fail.
  step compare_1_1 make compare-1-1 NUM_CORES=3
  step compare_1_1_case make compare-1-1-case NUM_CORES=3

  # SATURATED ZS
  # Random pairs that saturate zs at both ends under random limits, and a
  # case that takes -32768 wrongly, which the locked runs miss.
  step saturated_zs make saturated-zs
  step saturated_zs_case make saturated-zs-case

  # UNITS AGAINST RELEASE 1.1
  step unit_proofs make unit-proofs
  step unit_proofs_case make unit-proofs-case
  step unit_pair_math_case make unit-pair-math-case

  step six_tiles make six-tiles
  step six_tiles_mutant make six-tiles-mutant

  # TILE THROUGH PLACEMENT
  step tile_place make def LEVEL=puffin_tile NUM_CORES="$THREADS"
  step tile_floorplan_targets make check-floorplan LEVEL=puffin_tile
  step tile_equivalence make equiv LEVEL=puffin_tile
  step tile_early signoff run signoff/puffin_tile.toml --early build/puffin_tile/puffin_tile_placed.def --out "$OUT/tile_early"

  # TILE VIEWS FROM ITS PLACEMENT
  # CI does not route the tile. The top reads views written from the placed
  # tile instead, with estimated wires and ideal clocks.
  TILE_VIEWS=build/puffin_tile/views_placed
  step tile_views make views LEVEL=puffin_tile VIEW_STAGE=place VIEWS_DIR="$PWD/$TILE_VIEWS" NUM_CORES="$THREADS"

  # TOP THROUGH PLACEMENT
  step top_synth make synth LEVEL=puffin_dts TILE_VIEWS="$PWD/$TILE_VIEWS" NUM_CORES="$THREADS"
  step reset_x make reset-x
  step reset_x_cases make reset-x-cases
  step top_place make def LEVEL=puffin_dts TILE_VIEWS="$PWD/$TILE_VIEWS" NUM_CORES="$THREADS"
  step top_early signoff run signoff/puffin_dts.toml --early build/puffin_dts/puffin_dts_placed.def -D tile_views="$TILE_VIEWS" --out "$OUT/top_early"
  step top_floorplan_targets make check-floorplan LEVEL=puffin_dts TILE_VIEWS="$PWD/$TILE_VIEWS"
  step floorplan_bad_case floorplan_bad_case LEVEL=puffin_dts TILE_VIEWS="$PWD/$TILE_VIEWS"
  step clock_report_bad_case clock_report_bad_case LEVEL=puffin_dts TILE_VIEWS="$PWD/$TILE_VIEWS"
}

# LANES
start=$SECONDS
top_function_lane > "$OUT/lane_function.txt" 2>&1 &
function_pid=$!
main_lane > "$OUT/lane_main.txt" 2>&1
wait $function_pid
cat "$OUT/lane_main.txt" "$OUT/lane_function.txt"

# SUMMARY
# Every step writes its status, so a step that never ran counts as failed.
expected="tile_function size_table_bad_case pin_table_bad_case clone_table_bad_case top_function tile_place tile_floorplan_targets tile_equivalence reset_x reset_x_cases tile_early
  compare_1_1 compare_1_1_case saturated_zs saturated_zs_case unit_proofs unit_proofs_case unit_pair_math_case six_tiles six_tiles_mutant tile_views top_synth top_early top_place top_floorplan_targets floorplan_bad_case clock_report_bad_case"
passed=0
failed=0
failures=""
for name in $expected; do
  if [ "$(cat "$OUT/$name.status" 2>/dev/null)" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done
echo "CI took $((SECONDS - start)) s"
if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
