#!/bin/bash
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
FLOW_THREADS=${FLOW_THREADS:-8}
OUT=build/signoff_all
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

# Release 1.1 signs off the tile and the ECO'd top. 1.0's top is rebuilt as
# the ECO's start and checked against its release DEF, and is signed off again
# only when LEVELS names puffin_dts. A run that stopped after a level can go
# on from the next, once the earlier level's results are in build/.
LEVELS=${LEVELS:-puffin_tile puffin_dts_eco1}

# TILE
if [[ " $LEVELS " == *" puffin_tile "* ]]; then
step tile_layout make finish def views LEVEL=puffin_tile NUM_CORES="$FLOW_THREADS"
step tile_signoff signoff run signoff/puffin_tile.toml -j "$THREADS" --record
step tile_floorplan_targets make check-floorplan LEVEL=puffin_tile
step tile_scan_shift make scan-shift LEVEL=puffin_tile
step tile_stage_table make stage-table LEVEL=puffin_tile
step tile_equivalence make equiv LEVEL=puffin_tile
fi

# TOP OF RELEASE 1.0
if [[ " $LEVELS " == *" puffin_dts "* || " $LEVELS " == *" puffin_dts_eco1 "* ]]; then
step top_layout make finish def LEVEL=puffin_dts NUM_CORES="$FLOW_THREADS"
step top_release_def make eco1-start LEVEL=puffin_dts
fi
if [[ " $LEVELS " == *" puffin_dts "* ]]; then
step top_feed_points make feed-points LEVEL=puffin_dts
step top_signoff signoff run signoff/puffin_dts.toml -j "$THREADS" --record
step top_floorplan_targets make check-floorplan LEVEL=puffin_dts
step top_scan_shift make scan-shift LEVEL=puffin_dts
step top_flat_timing make flat-timing LEVEL=puffin_dts
step top_equivalence make equiv LEVEL=puffin_dts
step top_clock_report make clock-report LEVEL=puffin_dts
step handoff make handoff LEVEL=puffin_dts NUM_CORES="$FLOW_THREADS"
step check_views make check-views LEVEL=puffin_dts
step check_views_cases make check-views-cases LEVEL=puffin_dts
fi

# TOP OF RELEASE 1.1
if [[ " $LEVELS " == *" puffin_dts_eco1 "* ]]; then
ECO=(LEVEL=puffin_dts VARIANT=eco1)
step eco1_layout make eco1 LEVEL=puffin_dts NUM_CORES="$FLOW_THREADS"
step eco1_feed_points make feed-points "${ECO[@]}"
step eco1_signoff signoff run signoff/puffin_dts_eco1.toml -j "$THREADS" --record
step eco1_floorplan_targets make check-floorplan "${ECO[@]}"
step eco1_scan_shift make scan-shift "${ECO[@]}"
step eco1_flat_timing make flat-timing "${ECO[@]}"
step eco1_equivalence make equiv "${ECO[@]}"
step eco1_clock_report make clock-report "${ECO[@]}"
step eco1_reset_x make reset-x "${ECO[@]}"
step eco1_mutants make eco1-mutants NUM_CORES="$FLOW_THREADS"
step eco1_handoff make views handoff "${ECO[@]}" NUM_CORES="$FLOW_THREADS"
step eco1_check_views make check-views "${ECO[@]}"
step eco1_check_views_cases make check-views-cases "${ECO[@]}"
fi

# RESET SIMULATION OF 1.0
step reset_x make reset-x

if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
