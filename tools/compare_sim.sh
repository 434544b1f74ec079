#!/bin/bash
set -euo pipefail

SIMULATOR=poppy
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
CELL_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

usage() {
  echo "usage: tools/compare_sim.sh --level puffin_dts|puffin_tile --copy DIR --out DIR [--seed N] [--timeout S] [+PLUSARG]..." >&2
  exit 2
}

LEVEL=
COPY=
OUT=
SEED=1
TIMEOUT=600
PLUSARGS=()
while [ $# -gt 0 ]; do
  case $1 in
    --level) LEVEL=$2; shift 2 ;;
    --copy) COPY=$(realpath "$2"); shift 2 ;;
    --out) OUT=$(realpath -m "$2"); shift 2 ;;
    --seed) SEED=$2; shift 2 ;;
    --timeout) TIMEOUT=$2; shift 2 ;;
    +*) PLUSARGS+=("$1"); shift ;;
    *) usage ;;
  esac
done
case $LEVEL in
  puffin_dts) DESIGN=$COPY/design.json ;;
  puffin_tile) DESIGN=$COPY/designs/puffin_tile.json ;;
  *) usage ;;
esac
[ -n "$COPY" ] && [ -n "$OUT" ] || usage

# SOURCES
# Every file is read from the copy, with its own design file's lists, so
# that each release runs its own RTL under the same bench.
if [ ! -f "$DESIGN" ]; then
  echo "compare_sim: FAIL, missing $DESIGN" >&2
  exit 2
fi
mapfile -t RTL_FILES < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(sys.argv[2] + "/" + name)
' "$DESIGN" "$COPY")
mapfile -t BENCH_FILES < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["bench"]["files"]:
    print(sys.argv[2] + "/" + name)
' "$DESIGN" "$COPY")
BENCH_TOP=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$DESIGN")
mapfile -t MEMORY_FILES < <(python3 -c '
import json, sys
for macro in json.load(open(sys.argv[1]))["macros"]:
    if macro.startswith("RM_IHPSG13_"):
        print(sys.argv[2] + "/" + macro + ".v")
' "$DESIGN" "$SRAM_MODELS")
if [ ${#MEMORY_FILES[@]} -gt 0 ]; then
  MEMORY_FILES+=("$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
fi
TRACE=$COPY/tb/${LEVEL}_port_trace.sv

if [ ${#RTL_FILES[@]} -eq 0 ] || [ ${#BENCH_FILES[@]} -eq 0 ]; then
  echo "compare_sim: FAIL, $DESIGN lists no RTL or no bench" >&2
  exit 2
fi
for file in "${RTL_FILES[@]}" "${BENCH_FILES[@]}" "$TRACE" "${MEMORY_FILES[@]}" \
  "$CELL_MODELS/sg13g2_stdcell.v" "$CELL_MODELS/sg13g2_udp.v"; do
  if [ ! -f "$file" ]; then
    echo "compare_sim: FAIL, missing $file" >&2
    exit 2
  fi
done

# RUN
# One simulation thread a run, so that the caller's job count sets the load.
# The simulator's own seed is pinned to the run's, on both releases alike.
rm -rf "$OUT"
mkdir -p "$OUT"
cd "$OUT"
set +e
timeout "$TIMEOUT" $SIMULATOR sim --threads 1 --build-threads 1 -nospecify -DFUNCTIONAL \
  --seed "$SEED" --top "$BENCH_TOP" \
  "${BENCH_FILES[@]}" "$TRACE" "${RTL_FILES[@]}" "${MEMORY_FILES[@]}" \
  -v "$CELL_MODELS/sg13g2_stdcell.v" -v "$CELL_MODELS/sg13g2_udp.v" \
  "${PLUSARGS[@]}" +port_trace="$OUT/trace.txt" > sim.log 2>&1
STATUS=$?
set -e

# VERDICT
# Exit 0 is a run that ended with the bench's pass line, 1 one that ended
# with a bench failure, and 2 no verdict: a build error, a crash or the
# time-out, which the caller must never count as a finished run.
if [ $STATUS -eq 124 ]; then
  echo "compare_sim: NO VERDICT, time-out after $TIMEOUT s, see $OUT/sim.log"
  exit 2
fi
if [ $STATUS -gt 1 ] || ! grep -q '^BENCH \(PASS\|FAIL\)$' sim.log; then
  echo "compare_sim: NO VERDICT (simulator exit $STATUS), see $OUT/sim.log"
  exit 2
fi
if [ $STATUS -ne 0 ] || ! grep -q '^BENCH PASS$' sim.log || grep -q '^BENCH FAIL$' sim.log; then
  echo "compare_sim: BENCH FAIL (simulator exit $STATUS), see $OUT/sim.log"
  exit 1
fi
echo "compare_sim: BENCH PASS"
