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

# Release 1.1 signs off the tile and the ECO'd top. 1.0's top is rebuilt as
# the ECO's start and checked against its release DEF, and is signed off again
# only when LEVELS names puffin_dts. A run that stopped after a level can go
# on from the next, once the earlier level's results are in build/.
#
# One whole sign-off run at a time: the tile's runs beside the top's layout
# and the ECO, and the ECO'd top's starts once the tile's has ended. The
# project's own checks of the ECO'd top and the window's mutants run beside
# the top's sign-off run; the hand-off comes after it, since its manifest
# names the figures that the run records.
LEVELS=${LEVELS:-puffin_tile puffin_dts_eco1}

# TILE
if [[ " $LEVELS " == *" puffin_tile "* ]]; then
run tile_layout make finish def views LEVEL=puffin_tile NUM_CORES="$FLOW_THREADS"
background tile_signoff signoff run signoff/puffin_tile.toml -j "$THREADS" --record
run tile_floorplan_targets make check-floorplan LEVEL=puffin_tile
run tile_scan_shift make scan-shift LEVEL=puffin_tile
run tile_stage_table make stage-table LEVEL=puffin_tile
run tile_equivalence make equiv LEVEL=puffin_tile
fi

# TOP OF RELEASE 1.0
if [[ " $LEVELS " == *" puffin_dts "* || " $LEVELS " == *" puffin_dts_eco1 "* ]]; then
run top_layout make finish def LEVEL=puffin_dts NUM_CORES="$FLOW_THREADS"
run top_release_def make eco1-start LEVEL=puffin_dts
fi
if [[ " $LEVELS " == *" puffin_dts "* ]]; then
run top_feed_points make feed-points LEVEL=puffin_dts
finish tile_signoff
run top_signoff signoff run signoff/puffin_dts.toml -j "$THREADS" --record
run top_floorplan_targets make check-floorplan LEVEL=puffin_dts
run top_scan_shift make scan-shift LEVEL=puffin_dts
run top_flat_timing make flat-timing LEVEL=puffin_dts
run top_equivalence make equiv LEVEL=puffin_dts
run top_clock_report make clock-report LEVEL=puffin_dts
run handoff make handoff LEVEL=puffin_dts NUM_CORES="$FLOW_THREADS"
run check_views make check-views LEVEL=puffin_dts
run check_views_cases make check-views-cases LEVEL=puffin_dts
fi

# TOP OF RELEASE 1.1
if [[ " $LEVELS " == *" puffin_dts_eco1 "* ]]; then
ECO=(LEVEL=puffin_dts VARIANT=eco1)
run eco1_layout make eco1 LEVEL=puffin_dts NUM_CORES="$FLOW_THREADS"
run eco1_feed_points make feed-points "${ECO[@]}"
background eco1_mutants make eco1-mutants NUM_CORES=4
finish tile_signoff
background eco1_signoff signoff run signoff/puffin_dts_eco1.toml -j "$THREADS" --record
run eco1_floorplan_targets make check-floorplan "${ECO[@]}"
run eco1_scan_shift make scan-shift "${ECO[@]}"
run eco1_flat_timing make flat-timing "${ECO[@]}"
run eco1_equivalence make equiv "${ECO[@]}"
run eco1_clock_report make clock-report "${ECO[@]}"
run eco1_reset_x make reset-x "${ECO[@]}"
finish eco1_signoff
run eco1_handoff make views handoff "${ECO[@]}" NUM_CORES="$FLOW_THREADS"
run eco1_check_views make check-views "${ECO[@]}"
run eco1_check_views_cases make check-views-cases "${ECO[@]}"
fi

# RESET SIMULATION OF 1.0
run reset_x make reset-x
finish "${!running[@]}"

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
