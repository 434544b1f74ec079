#!/bin/bash
set -u
cd "$(dirname "$0")/.."

RESET_X_CMD=${RESET_X_CMD:-tools/reset_x.sh}
TOP_NETLIST=${TOP_NETLIST:-build/puffin_dts/synth/puffin_dts.v}
TILE_NETLIST=${TILE_NETLIST:-build/puffin_tile/synth/puffin_tile.v}
NETLISTS=(--netlist "$TOP_NETLIST" --netlist "$TILE_NETLIST")
OUT=build/reset_x/cases
rm -rf "$OUT"
mkdir -p "$OUT"
missed=0
cases=0

# A case is caught only when the bench ran to its verdict and found an
# unknown output. A run that could not start, crashed or failed for another
# reason is counted as missed, so a missing netlist cannot pass for a catch.
must_fail() {
  local name=$1
  shift
  local log=$OUT/$name.log
  local start=$SECONDS
  cases=$((cases + 1))
  "$RESET_X_CMD" "$@" > "$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  if [ $status -eq 1 ] && grep -q '^reset_x: .* FAILED' "$log" && grep -q 'UNKNOWN' "$log"; then
    echo "caught $name ($seconds s)"
    grep 'UNKNOWN' "$log" | sed 's/^/  /'
  else
    echo "MISSED $name, exit $status ($seconds s), see $log"
    tail -n 5 "$log" | sed 's/^/  /'
    missed=$((missed + 1))
  fi
}

# CASES
must_fail netlist_access_unknown_presetn puffin_dts --bench access "${NETLISTS[@]}" \
  --case tests/cases/reset_x_unknown_presetn.f
must_fail netlist_access_unknown_rst_n puffin_dts --bench access "${NETLISTS[@]}" \
  --case tests/cases/reset_x_unknown_rst_n.f
must_fail rtl_access_unknown_presetn puffin_dts --bench access --case tests/cases/reset_x_unknown_presetn.f
must_fail rtl_unknown_rst_n puffin_dts --case tests/cases/reset_x_unknown_rst_n.f

if [ $missed -gt 0 ]; then
  echo "reset_x_cases: FAIL, $missed of $cases cases not caught"
  exit 1
fi
echo "reset_x_cases: PASS, all $cases cases caught"
