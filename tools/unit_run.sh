#!/bin/bash
set -euo pipefail

SIMULATOR=poppy
VERILATOR=verilator
ROOT=$(cd "$(dirname "$0")/.." && pwd)
BENCH=$ROOT/tb/puffin_multiplier_unit_tb.sv
TOP=puffin_multiplier_unit_tb

usage() {
  echo "usage: tools/unit_run.sh --name NAME --out DIR [--rtl DIR] [--seed N] [--parameter NAME=VALUE].." >&2
  exit 2
}

NAME=
OUT=
RTL=$ROOT/rtl
SEED=1
PARAMETERS=()
while [ $# -gt 0 ]; do
  case $1 in
    --name) NAME=$2; shift 2 ;;
    --out) OUT=$2; shift 2 ;;
    --rtl) RTL=$(realpath "$2"); shift 2 ;;
    --seed) SEED=$2; shift 2 ;;
    --parameter) PARAMETERS+=("$2"); shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$NAME" ] && [ -n "$OUT" ] || usage

# Exit 0 passed, 1 failed, 2 no verdict. A crash, a build error or the
# time-out is no verdict, so it can never be taken for a failed run of a bad
# input.
no_verdict() {
  echo "unit-run: $NAME no verdict, $*"
  exit 2
}

for file in "$BENCH" "$RTL/puffin_multiplier.sv"; do
  [ -f "$file" ] || no_verdict "missing $file"
done
rm -rf "$OUT"
mkdir -p "$OUT"
OUT=$(realpath "$OUT")
cd "$OUT"
printf '%s\n' "$BENCH" "$RTL/puffin_multiplier.sv" > files.f
START=$(date +%s)

GENERICS=()
for parameter in "${PARAMETERS[@]}"; do
  GENERICS+=(-G"$parameter")
done

# Each run must close with the bench's verdict line.
verdict() {
  local log=$1 status=$2
  { grep '^MISMATCH' "$log" | head -3; grep '^unit run:' "$log"; } | sed "s/^/unit-run: $NAME $log: /" || true
  if ! grep -q '^UNIT RUN \(PASS\|FAIL\)$' "$log"; then
    tail -5 "$log"
    no_verdict "$log has no verdict (exit $status)"
  fi
  if [ "$status" -ne 0 ] || ! grep -q '^UNIT RUN PASS$' "$log"; then
    return 1
  fi
}

# SIMULATOR
set +e
timeout 900 $SIMULATOR sim -f files.f --top $TOP --seed "$SEED" --threads 1 --build-threads 2 \
  "${GENERICS[@]}" > sim.log 2>&1
STATUS=$?
set -e
[ $STATUS -le 1 ] || no_verdict "simulator exit $STATUS, see $OUT/sim.log"
FAILED=0
verdict sim.log $STATUS || FAILED=1

# VERILATOR
# The sign-off runs benches in Verilator, so the bench must build and pass
# there at every parameter set too.
if ! $VERILATOR --binary --timing -j 2 --Mdir verilator --top-module $TOP "${GENERICS[@]}" -f files.f \
  > verilator_build.log 2>&1; then
  grep -m5 '%Error' verilator_build.log || tail -5 verilator_build.log
  no_verdict "the bench does not build in $VERILATOR, see $OUT/verilator_build.log"
fi
set +e
timeout 900 "verilator/V$TOP" > verilator.log 2>&1
STATUS=$?
set -e
[ $STATUS -le 1 ] || grep -q '^UNIT RUN FAIL$' verilator.log || no_verdict "$VERILATOR run exit $STATUS"
verdict verilator.log $STATUS || FAILED=1

SECONDS_TAKEN=$(( $(date +%s) - START ))
if [ $FAILED -ne 0 ]; then
  echo "unit-run: $NAME failed ($SECONDS_TAKEN s), see $OUT"
  exit 1
fi
echo "unit-run: $NAME passed in $SECONDS_TAKEN s"
