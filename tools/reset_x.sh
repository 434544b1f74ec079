#!/bin/bash
set -euo pipefail

SIMULATOR=poppy
ROOT=$(cd "$(dirname "$0")/.." && pwd)
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
CELL_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

LEVEL=${1:-}
case $LEVEL in
  puffin_dts | puffin_tile) shift ;;
  *) echo "usage: tools/reset_x.sh puffin_dts|puffin_tile [--variant NAME] [--num-tiles N] [--netlist FILE]... [--case FILE]" >&2; exit 2 ;;
esac

NETLISTS=()
CASE=
NUM_TILES=
VARIANT=base
while [ $# -gt 0 ]; do
  case $1 in
    --variant) VARIANT=$2; shift 2 ;;
    --num-tiles) NUM_TILES=$2; shift 2 ;;
    --netlist) NETLISTS+=("$(realpath "$2")"); shift 2 ;;
    --case) CASE=$(realpath "$2"); shift 2 ;;
    *) echo "reset_x: FAIL, unknown argument $1" >&2; exit 2 ;;
  esac
done

# SOURCES
# The RTL and the memories come from design.json. A netlist replaces the RTL
# and keeps the memory models. An unknown condition reads as false in the
# RTL's if statements, so an unknown reset can pass on RTL and fail on the
# synthesized netlist. A variant takes the same files, and the bench, from
# its patched copy in build/NAME/src.
SOURCE_ROOT=$ROOT
if [ "$VARIANT" != base ]; then
  SOURCE_ROOT=$ROOT/build/$VARIANT/src
  if [ ! -d "$SOURCE_ROOT" ]; then
    echo "reset_x: FAIL, no copy of variant $VARIANT at $SOURCE_ROOT" >&2
    exit 2
  fi
fi
mapfile -t RTL_FILES < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1] + "/design.json"))["files"]:
    print(sys.argv[2] + "/" + name)
' "$ROOT" "$SOURCE_ROOT")
mapfile -t MEMORY_FILES < <(python3 -c '
import json, sys
for macro in json.load(open(sys.argv[1] + "/design.json"))["macros"]:
    if macro.startswith("RM_IHPSG13_"):
        print(sys.argv[2] + "/" + macro + ".v")
' "$ROOT" "$SRAM_MODELS")
MEMORY_FILES+=("$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

if [ ${#NETLISTS[@]} -gt 0 ]; then
  SOURCES=("${NETLISTS[@]}" "${MEMORY_FILES[@]}")
  RUN=${LEVEL}_netlist
else
  SOURCES=("${RTL_FILES[@]}" "${MEMORY_FILES[@]}")
  RUN=$LEVEL
fi
if [ ${#RTL_FILES[@]} -eq 0 ]; then
  echo "reset_x: FAIL, design.json lists no files" >&2
  exit 2
fi
BENCH=$SOURCE_ROOT/tb/${LEVEL}_reset_x_tb.sv
for file in "${SOURCES[@]}" "$BENCH" "$CELL_MODELS/sg13g2_stdcell.v" "$CELL_MODELS/sg13g2_udp.v" $CASE; do
  if [ ! -f "$file" ]; then
    echo "reset_x: FAIL, missing $file" >&2
    exit 2
  fi
done

OPTIONS=()
if [ -n "$NUM_TILES" ]; then
  if [ "$LEVEL" != puffin_dts ]; then
    echo "reset_x: FAIL, --num-tiles applies to puffin_dts only" >&2
    exit 2
  fi
  OPTIONS+=(-G NUM_TILES=$NUM_TILES)
  RUN=${RUN}_$NUM_TILES
fi
if [ -n "$CASE" ]; then
  OPTIONS+=(-f "$CASE")
  RUN=${RUN}_$(basename "$CASE" .f)
fi
if [ "$VARIANT" != base ]; then
  RUN=${RUN}_$VARIANT
fi

# RUN
OUT=$ROOT/build/reset_x/$RUN
rm -rf "$OUT"
mkdir -p "$OUT"
cd "$OUT"
set +e
timeout 300 $SIMULATOR sim --threads 1 --build-threads 2 -nospecify -DFUNCTIONAL \
  --top ${LEVEL}_reset_x_tb "$BENCH" \
  "${SOURCES[@]}" \
  -v "$CELL_MODELS/sg13g2_stdcell.v" -v "$CELL_MODELS/sg13g2_udp.v" \
  "${OPTIONS[@]}" > sim.log 2>&1
STATUS=$?
set -e

# VERDICT
# Only a clean exit with the bench's own pass line and no unknown output
# passes, so a crash, a time-out or a missing report fails.
grep '^reset_x:' sim.log || true
if [ $STATUS -ne 0 ] || ! grep -q '^reset_x: PASS' sim.log || grep -q 'UNKNOWN' sim.log; then
  echo "reset_x: $RUN FAILED (simulator exit $STATUS), see $OUT/sim.log"
  exit 1
fi
echo "reset_x: $RUN passed"
