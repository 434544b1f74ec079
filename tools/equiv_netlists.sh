#!/bin/bash
set -euo pipefail

EQUIVALENCE=eqcheck
ROOT=$(cd "$(dirname "$0")/.." && pwd)

if [ $# -lt 3 ]; then
  echo "usage: tools/equiv_netlists.sh GOLDEN.v CANDIDATE.v TOP [LIBRARY...]" >&2
  exit 2
fi
GOLDEN=$(realpath "$1")
CANDIDATE=$(realpath "$2")
TOP=$3
shift 3

fail() {
  echo "equiv-netlists: FAILED, $*"
  exit 1
}

[ -f "$GOLDEN" ] || fail "missing netlist $GOLDEN"
[ -f "$CANDIDATE" ] || fail "missing netlist $CANDIDATE"
LIBS=()
for lib in "$@"; do
  [ -f "$lib" ] || fail "missing library $lib"
  LIBS+=("$(realpath "$lib")")
done

# The checker refuses a path through a symbolic link and inputs in its
# working folder, so it runs in the real build folder with inputs below.
OUT=$(realpath "$ROOT/build")/equiv_netlists/$TOP
rm -rf "$OUT"
mkdir -p "$OUT/inputs"
cp "$GOLDEN" "$OUT/inputs/golden.v"
cp "$CANDIDATE" "$OUT/inputs/candidate.v"
cd "$OUT"
START=$(date +%s)

# Two synthesized netlists are compared register by register, with the
# hardened tile and the SRAMs as library cells on both sides.
quoted() {
  local item list=
  for item in "$@"; do
    list="$list${list:+, }'$item'"
  done
  echo "[$list]"
}
{
  echo "input_paths: ['inputs/golden.v', 'inputs/candidate.v']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo "liberty_files: $(quoted "${LIBS[@]}")"
  echo "registers: paired"
  echo "clock: ['clk', 'pclk']"
  echo "control_rule: off"
  echo "budget_wall_s: 1800"
  echo "threads: 4"
  echo "report_json: report.json"
  echo "log_file: check.log"
} > job.yaml

set +e
timeout 1920 $EQUIVALENCE --config job.yaml > check.out 2>&1
STATUS=$?
set -e
SECONDS_TAKEN=$(( $(date +%s) - START ))
VERDICT=$(grep -o 'Verdict: .*' check.out | tail -1 || true)
echo "equiv-netlists: ${VERDICT:-no verdict}" | cut -c1-600
case $STATUS in
  0) ;;
  1) fail "not equivalent (exit 1, ${SECONDS_TAKEN} s), see $OUT/check.out" ;;
  2) fail "no answer (exit 2, ${SECONDS_TAKEN} s), see $OUT/check.out" ;;
  124) fail "out of time" ;;
  *) fail "the checker could not run (exit $STATUS), see $OUT/check.out" ;;
esac
case $VERDICT in
  "Verdict: EQUIVALENT (exit 0)"*) ;;
  *) fail "exit 0 without a verdict of EQUIVALENT" ;;
esac
echo "equiv-netlists: $TOP passed in ${SECONDS_TAKEN} s"
