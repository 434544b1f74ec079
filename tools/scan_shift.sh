#!/bin/bash
set -euo pipefail

SIMULATOR=poppy
LAYOUT=laypnr
ROOT=$(cd "$(dirname "$0")/.." && pwd)
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
CELL_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

LEVEL=${1:-}
case $LEVEL in
  puffin_dts | puffin_tile) shift ;;
  *) echo "usage: tools/scan_shift.sh puffin_dts|puffin_tile [--netlist FILE]... [--report FILE]" >&2; exit 2 ;;
esac

NETLISTS=()
REPORT=
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) NETLISTS+=("$(realpath "$2")"); shift 2 ;;
    --report) REPORT=$(realpath "$2"); shift 2 ;;
    *) echo "scan_shift: FAIL, unknown argument $1" >&2; exit 2 ;;
  esac
done
REPORT=${REPORT:-$ROOT/build/$LEVEL/reports/ihp-sg13g2/$LEVEL/base/scan_chains.txt}

OUT=$ROOT/build/scan_shift/$LEVEL
rm -rf "$OUT"
mkdir -p "$OUT"
cd "$OUT"

# STITCHED NETLIST
# Without a netlist given, the last saved layout stage is written out. The
# chains are stitched after the first global placement, so 3_place is the
# earliest stage that holds them. A top that holds the tile as a block also
# takes the tile's netlist.
write_netlist() {
  local level=$1
  local results=$ROOT/build/$level/results/ihp-sg13g2/$level/base
  local database=
  for stage in 6_final 5_route 4_cts 3_place; do
    if [ -f "$results/$stage.odb" ]; then
      database=$results/$stage.odb
      break
    fi
  done
  if [ -z "$database" ]; then
    echo "scan_shift: FAIL, no placed database under $results"
    exit 1
  fi
  printf 'read_db %s\nwrite_verilog %s\n' "$database" "$OUT/${level}_stitched.v" > write_$level.tcl
  if ! $LAYOUT -no_init -no_splash -threads 2 -exit write_$level.tcl > write_$level.log 2>&1; then
    tail -5 write_$level.log
    echo "scan_shift: FAIL, the netlist of $database could not be written"
    exit 1
  fi
  NETLISTS+=("$OUT/${level}_stitched.v")
  echo "scan_shift: netlist written from $database"
}

if [ ${#NETLISTS[@]} -eq 0 ]; then
  write_netlist $LEVEL
  if [ "$LEVEL" = puffin_dts ] && grep -q '^ *puffin_tile ' "${NETLISTS[0]}" \
     && ! grep -q '^module puffin_tile\b' "${NETLISTS[0]}"; then
    write_netlist puffin_tile
  fi
fi
for file in "${NETLISTS[@]}" "$CELL_MODELS/sg13g2_stdcell.v" "$CELL_MODELS/sg13g2_udp.v"; do
  if [ ! -f "$file" ]; then
    echo "scan_shift: FAIL, missing $file"
    exit 1
  fi
done

# CHAINS
# The chains are traced in the netlist. The stitch step's report, where it
# exists, must give the same lengths.
MEMORY_FILES=()
mapfile -t MEMORY_FILES < <(python3 -c '
import json, sys
for macro in json.load(open(sys.argv[1] + "/design.json"))["macros"]:
    if macro.startswith("RM_IHPSG13_"):
        print(sys.argv[2] + "/" + macro + ".v")
' "$ROOT" "$SRAM_MODELS")
TRACE=(python3 "$ROOT/tb/scan_chains.py" --top "$LEVEL" --table "$OUT/chains.txt"
       --cells "$CELL_MODELS/sg13g2_stdcell.v")
for file in "${MEMORY_FILES[@]}"; do
  TRACE+=(--cells "$file")
done
if [ -f "$REPORT" ]; then
  TRACE+=(--report "$REPORT")
else
  echo "scan_shift: no chain report at $REPORT, lengths come from the netlist alone"
fi
if ! "${TRACE[@]}" "${NETLISTS[@]}" | tee trace.log; then
  echo "scan_shift: $LEVEL FAILED in the chain trace"
  exit 1
fi

PARAMETERS=(-G TOP=0)
if [ "$LEVEL" = puffin_dts ]; then
  CHAINS=$(wc -l < chains.txt)
  PARAMETERS=(-G TOP=1 -G NUM_TILES=$(( (CHAINS - 5) / 2 )))
fi

# SHIFT
# The cell models run without their specify blocks. This simulator keeps
# the bits that cross from a flop to one behind a longer clock path, which
# a zero-delay run in Icarus loses.
set +e
timeout 600 $SIMULATOR sim --threads 1 --build-threads 2 -nospecify -DFUNCTIONAL \
  --top scan_shift_tb "${PARAMETERS[@]}" "$ROOT/tb/scan_shift_tb.sv" \
  "${NETLISTS[@]}" "${MEMORY_FILES[@]}" "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -v "$CELL_MODELS/sg13g2_stdcell.v" -v "$CELL_MODELS/sg13g2_udp.v" \
  +chain_table="$OUT/chains.txt" > sim.log 2>&1
STATUS=$?
set -e

# VERDICT
grep '^scan_shift:' sim.log || true
if [ $STATUS -ne 0 ] || ! grep -q '^scan_shift: PASS' sim.log || grep -q 'MISMATCH' sim.log; then
  echo "scan_shift: $LEVEL FAILED (simulator exit $STATUS), see $OUT/sim.log"
  exit 1
fi
echo "scan_shift: $LEVEL passed"
