#!/bin/bash
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
OUT=build/ci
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
  tail -n 12 "$log"
}

# FUNCTION
step tile_function signoff run signoff/puffin_tile.toml --only lock,design,bench,mutants -j "$THREADS" --out "$OUT/tile_function"
step top_function signoff run signoff/puffin_dts.toml --only lock,design,bench,mutants -j "$THREADS" --out "$OUT/top_function"

# TILE THROUGH PLACEMENT
step tile_place make def LEVEL=puffin_tile NUM_CORES="$THREADS"
step tile_floorplan_targets make check-floorplan LEVEL=puffin_tile
step tile_equivalence make equiv LEVEL=puffin_tile
step reset_x make reset-x
step tile_early signoff run signoff/puffin_tile.toml --early build/puffin_tile/puffin_tile_placed.def --out "$OUT/tile_early"

# TOP CONSTRAINTS ON ITS NETLIST
step top_synth make synth LEVEL=puffin_dts NUM_CORES="$THREADS"
step top_early signoff run signoff/puffin_dts.toml --early build/puffin_dts/synth/puffin_dts.v --out "$OUT/top_early"

if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
