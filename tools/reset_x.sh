#!/bin/bash
set -euo pipefail

SIMULATOR=poppy
ROOT=$(cd "$(dirname "$0")/.." && pwd)
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
CELL_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

usage() {
  echo "usage: tools/reset_x.sh puffin_dts|puffin_tile [--bench NAME] [--num-tiles N]" \
    "[--netlist FILE]... [--case FILE]" >&2
  exit 2
}

LEVEL=${1:-}
case $LEVEL in
  puffin_dts | puffin_tile) shift ;;
  *) usage ;;
esac

NETLISTS=()
CASE=
NUM_TILES=
BENCH_NAME=
while [ $# -gt 0 ]; do
  if [ $# -lt 2 ]; then
    echo "reset_x: FAIL, $1 takes a value" >&2
    usage
  fi
  case $1 in
    --bench) BENCH_NAME=$2 ;;
    --num-tiles) NUM_TILES=$2 ;;
    --netlist) NETLISTS+=("$(realpath -m "$2")") ;;
    --case) CASE=$(realpath -m "$2") ;;
    *) echo "reset_x: FAIL, unknown argument $1" >&2; usage ;;
  esac
  shift 2
done

if ! command -v $SIMULATOR > /dev/null; then
  echo "reset_x: FAIL, the simulator $SIMULATOR is not on PATH" >&2
  exit 2
fi

# SOURCES
# The RTL and the memories come from design.json. A netlist replaces the RTL
# and keeps the memory models. A reset held unknown from the start never
# falls, so it clears nothing. In the RTL an unknown if condition reads as
# false and a register loads its next value as if released, and in the cell
# models a register with an unknown clear loads only a 0. Either way a
# register whose next value is a constant 0 on an idle bus becomes known, so
# only a bench that makes accesses sees an unknown presetn.
SOURCE_ROOT=$ROOT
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
if [ ${#RTL_FILES[@]} -eq 0 ]; then
  echo "reset_x: FAIL, design.json lists no files" >&2
  exit 2
fi

if [ ${#NETLISTS[@]} -gt 0 ]; then
  SOURCES=("${NETLISTS[@]}" "${MEMORY_FILES[@]}")
  RUN=${LEVEL}_netlist
else
  SOURCES=("${RTL_FILES[@]}" "${MEMORY_FILES[@]}")
  RUN=$LEVEL
fi

# BENCH
# The default is the level's own bench. --bench NAME takes
# tb/LEVEL_reset_x_NAME_tb.sv, whose module has the file's name.
TESTBENCH=${LEVEL}_reset_x_tb
if [ -n "$BENCH_NAME" ]; then
  TESTBENCH=${LEVEL}_reset_x_${BENCH_NAME}_tb
  RUN=${RUN}_$BENCH_NAME
fi
BENCH=$SOURCE_ROOT/tb/$TESTBENCH.sv
for file in "${SOURCES[@]}" "$BENCH" "$CELL_MODELS/sg13g2_stdcell.v" "$CELL_MODELS/sg13g2_udp.v" $CASE; do
  if [ ! -f "$file" ]; then
    echo "reset_x: FAIL, missing $file" >&2
    exit 2
  fi
done
if ! grep -q "^module $TESTBENCH\b" "$BENCH"; then
  echo "reset_x: FAIL, $BENCH holds no module $TESTBENCH" >&2
  exit 2
fi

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

# NETLIST OF THE TOP
# The bench sets the top's NUM_TILES, which a synthesized netlist no longer
# has, so the run takes a copy of the top's netlist, in its own folder, with
# a parameter that nothing reads. The netlist holds four tiles only, and the
# tile's netlist must come with it.
TOP_INDEX=
if [ "$LEVEL" = puffin_dts ] && [ ${#NETLISTS[@]} -gt 0 ]; then
  if [ -n "$NUM_TILES" ] && [ "$NUM_TILES" != 4 ]; then
    echo "reset_x: FAIL, the synthesized top holds four tiles" >&2
    exit 2
  fi
  TOP_NETLISTS=()
  TILE_NETLISTS=()
  for index in "${!NETLISTS[@]}"; do
    if grep -q '^module puffin_dts *(' "${NETLISTS[$index]}"; then
      TOP_NETLISTS+=("$index")
    fi
    if grep -q '^module puffin_tile *(' "${NETLISTS[$index]}"; then
      TILE_NETLISTS+=("$index")
    fi
  done
  if [ ${#TOP_NETLISTS[@]} -ne 1 ]; then
    echo "reset_x: FAIL, ${#TOP_NETLISTS[@]} netlists hold a module puffin_dts, one must" >&2
    exit 2
  fi
  if [ ${#TILE_NETLISTS[@]} -ne 1 ]; then
    echo "reset_x: FAIL, ${#TILE_NETLISTS[@]} netlists hold a module puffin_tile, one must" >&2
    exit 2
  fi
  TOP_INDEX=${TOP_NETLISTS[0]}
fi

OUT=$ROOT/build/reset_x/$RUN
rm -rf "$OUT"
mkdir -p "$OUT"
if [ -n "$TOP_INDEX" ]; then
  TOP_COPY=$OUT/puffin_dts_netlist.v
  sed '0,/^module puffin_dts *(/s//module puffin_dts #(parameter NUM_TILES = 4) (/' "${NETLISTS[$TOP_INDEX]}" > "$TOP_COPY"
  if [ "$(grep -c '^module puffin_dts #(parameter NUM_TILES = 4) (' "$TOP_COPY")" -ne 1 ]; then
    echo "reset_x: FAIL, no parameter added to puffin_dts in $TOP_COPY" >&2
    exit 2
  fi
  SOURCES[$TOP_INDEX]=$TOP_COPY
fi

# RUN
cd "$OUT"
set +e
timeout 300 $SIMULATOR sim --threads 1 --build-threads 2 -nospecify -DFUNCTIONAL \
  --top $TESTBENCH "$BENCH" \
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
