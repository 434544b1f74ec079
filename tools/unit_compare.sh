#!/bin/bash
set -euo pipefail

SIMULATOR=poppy
ROOT=$(cd "$(dirname "$0")/.." && pwd)
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
CELL_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH=$ROOT/tb/puffin_pair_math_unit_tb.sv
TOP=puffin_pair_math_unit_tb

usage() {
  echo "usage: tools/unit_compare.sh --release DIR --out DIR [--rtl DIR] [--seed N]" >&2
  exit 2
}

RELEASE=
OUT=
RTL=$ROOT/rtl
SEED=1
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --release) RELEASE=$(realpath "$2") ;;
    --out) OUT=$2 ;;
    --rtl) RTL=$(realpath "$2") ;;
    --seed) SEED=$2 ;;
    *) usage ;;
  esac
  shift 2
done
[ -n "$RELEASE" ] && [ -n "$OUT" ] || usage

# Exit 0 equal, 1 a difference, 2 no verdict. A crash, a build error or the
# time-out is no verdict.
no_verdict() {
  echo "unit-compare: no verdict, $*"
  exit 2
}

command -v $SIMULATOR > /dev/null || no_verdict "the simulator $SIMULATOR is not on PATH"
SOURCES=("$BENCH")
for module in puffin_pair_math puffin_chi2 puffin_recip puffin_multiplier puffin_clock_gate; do
  SOURCES+=("$RTL/$module.sv")
done
for file in "${SOURCES[@]}" "$RELEASE/puffin_pair_math.sv" "$CELL_MODELS/sg13g2_stdcell.v" "$CELL_MODELS/sg13g2_udp.v"; do
  [ -f "$file" ] || no_verdict "missing $file"
done
rm -rf "$OUT"
mkdir -p "$OUT"
OUT=$(realpath "$OUT")
cd "$OUT"

# Release 1.1's module under another name, beside the current one and the
# current units that both instantiate.
sed 's/^module puffin_pair_math (/module puffin_pair_math_release (/' "$RELEASE/puffin_pair_math.sv" > release_pair_math.sv
grep -q '^module puffin_pair_math_release (' release_pair_math.sv || no_verdict "no module puffin_pair_math in $RELEASE"
START=$(date +%s)

set +e
timeout 900 $SIMULATOR sim --top $TOP --seed "$SEED" --threads 1 --build-threads 2 -DFUNCTIONAL \
  "${SOURCES[@]}" release_pair_math.sv \
  -v "$CELL_MODELS/sg13g2_stdcell.v" -v "$CELL_MODELS/sg13g2_udp.v" +seed="$SEED" > sim.log 2>&1
STATUS=$?
set -e
SECONDS_TAKEN=$(( $(date +%s) - START ))
{ grep '^MISMATCH' sim.log | head -3; grep '^unit run:' sim.log; } | sed 's/^/unit-compare: /' || true
if ! grep -q '^UNIT RUN \(PASS\|FAIL\)$' sim.log; then
  tail -5 sim.log
  no_verdict "no verdict in $OUT/sim.log (simulator exit $STATUS)"
fi
if [ $STATUS -ne 0 ] || ! grep -q '^UNIT RUN PASS$' sim.log; then
  echo "unit-compare: puffin_pair_math differs from release 1.1 ($SECONDS_TAKEN s), see $OUT/sim.log"
  exit 1
fi
echo "unit-compare: puffin_pair_math equal to release 1.1 in every compared cycle ($SECONDS_TAKEN s)"
