#!/bin/bash
set -euo pipefail

SIMULATOR=poppy
ROOT=$(cd "$(dirname "$0")/.." && pwd)
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
CELL_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

RTL_DIR=$ROOT/rtl
OUT=$ROOT/build/saturated_zs/run
SEED=1
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) RTL_DIR=$(realpath "$2"); shift 2 ;;
    --out) OUT=$(realpath -m "$2"); shift 2 ;;
    --seed) SEED=$2; shift 2 ;;
    *) echo "usage: tools/saturated_zs.sh [--rtl DIR] [--out DIR] [--seed N]" >&2; exit 2 ;;
  esac
done

# SOURCES
# The RTL list comes from design.json and is read from RTL_DIR, so that a
# patched copy runs in place of rtl/. The bench is the sign-off bench less its
# top, under the saturated zs top and its stimulus.
mapfile -t RTL_FILES < <(python3 -c '
import json, os, sys
for name in json.load(open(sys.argv[1] + "/design.json"))["files"]:
    print(os.path.join(sys.argv[2], os.path.relpath(name, "rtl")))
' "$ROOT" "$RTL_DIR")
mapfile -t BENCH_FILES < <(python3 -c '
import json, os, sys
bench = json.load(open(sys.argv[1] + "/design.json"))["bench"]
for name in bench["files"]:
    if os.path.basename(name) != bench["top"] + ".sv":
        print(sys.argv[1] + "/" + name)
' "$ROOT")
BENCH_FILES+=("$ROOT/tb/puffin_dts_saturated_zs_pkg.sv" "$ROOT/tb/puffin_dts_saturated_zs_tb.sv")
mapfile -t MEMORY_FILES < <(python3 -c '
import json, sys
for macro in json.load(open(sys.argv[1] + "/design.json"))["macros"]:
    if macro.startswith("RM_IHPSG13_"):
        print(sys.argv[2] + "/" + macro + ".v")
' "$ROOT" "$SRAM_MODELS")
MEMORY_FILES+=("$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

if [ ${#RTL_FILES[@]} -eq 0 ] || [ ${#BENCH_FILES[@]} -lt 4 ]; then
  echo "saturated_zs: FAIL, design.json lists no RTL or no bench" >&2
  exit 2
fi
for file in "${RTL_FILES[@]}" "${BENCH_FILES[@]}" "${MEMORY_FILES[@]}" \
  "$CELL_MODELS/sg13g2_stdcell.v" "$CELL_MODELS/sg13g2_udp.v"; do
  if [ ! -f "$file" ]; then
    echo "saturated_zs: FAIL, missing $file" >&2
    exit 2
  fi
done

# RUN
# The bench's counts test carries the saturated traffic, see the top.
rm -rf "$OUT"
mkdir -p "$OUT"
cd "$OUT"
printf '%s\n' "${BENCH_FILES[@]}" "${RTL_FILES[@]}" "${MEMORY_FILES[@]}" \
  -v "$CELL_MODELS/sg13g2_stdcell.v" -v "$CELL_MODELS/sg13g2_udp.v" > files.f
set +e
timeout 300 $SIMULATOR sim --threads 1 --build-threads 3 -nospecify -DFUNCTIONAL \
  --top puffin_dts_saturated_zs_tb -f files.f --seed "$SEED" \
  +test=counts +seed="$SEED" > sim.log 2>&1
STATUS=$?
set -e

# VERDICT
# A run counts only when the bench printed its summary and the top its
# verdict. A failure of either is a failed run (exit 1). A build error, a
# crash or the time-out is no verdict at all (exit 2), so it can never be
# taken for a caught fault.
grep -E '^(SUMMARY|COUNTERS|WINDOW|SATURATED_ZS|BENCH|saturated_zs:)|^ERROR' sim.log | tail -n 20 || true
if [ $STATUS -gt 1 ] || ! grep -q '^SUMMARY ' sim.log || ! grep -q '^saturated_zs: \(PASS\|FAIL\)$' sim.log; then
  echo "saturated_zs: NO VERDICT (simulator exit $STATUS), see $OUT/sim.log"
  exit 2
fi
if [ $STATUS -ne 0 ] || ! grep -q '^BENCH PASS$' sim.log || ! grep -q '^saturated_zs: PASS$' sim.log; then
  echo "saturated_zs: FAILED (simulator exit $STATUS), see $OUT/sim.log"
  exit 1
fi
echo "saturated_zs: passed"
