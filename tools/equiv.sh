#!/bin/bash
set -euo pipefail

SYNTHESIS=gatesyn
LAYOUT=laypnr
EQUIVALENCE=eqcheck
ROOT=$(cd "$(dirname "$0")/.." && pwd)

LEVEL=${1:-}
case $LEVEL in
  puffin_dts | puffin_tile) shift ;;
  *) echo "usage: tools/equiv.sh puffin_dts|puffin_tile [--stage NAME | --netlist FILE] [--case FILE] [--wall SECONDS]" >&2; exit 2 ;;
esac

STAGE=3_place
NETLIST=
CASE=
WALL=1800
while [ $# -gt 0 ]; do
  case $1 in
    --stage) STAGE=$2; shift 2 ;;
    --netlist) NETLIST=$(realpath "$2"); shift 2 ;;
    --case) CASE=$(realpath "$2"); shift 2 ;;
    --wall) WALL=$2; shift 2 ;;
    *) echo "equiv: FAIL, unknown argument $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "equiv: $LEVEL FAILED, $*"
  exit 1
}

# SETTINGS OF THE LEVEL
# Make reads the level's configuration, so the sources, libraries and black
# boxes are those that synthesis and layout used.
declare -A SETTING
while IFS='=' read -r name value; do
  SETTING[$name]=$value
done < <(make --no-print-directory -s -C "$ROOT" -f Makefile -f - LEVEL=$LEVEL equiv-settings <<'EOF'
equiv-settings:
	@echo "DESIGN_NAME=$(DESIGN_NAME)"
	@echo "VERILOG_FILES=$(strip $(VERILOG_FILES))"
	@echo "SDC_FILE=$(SDC_FILE)"
	@echo "LIBS=$(strip $(TIMING_SLOW_LIBS))"
	@echo "BLACKBOXES=$(strip $(SYNTH_BLACKBOXES))"
	@echo "PARAMETERS=$(strip $(SYNTH_PARAMETERS))"
	@echo "SYNTH_DIR=$(SYNTH_DIR)"
	@echo "RESULTS=$(RESULTS)"
EOF
)
for name in DESIGN_NAME VERILOG_FILES SDC_FILE LIBS SYNTH_DIR RESULTS; do
  [ -n "${SETTING[$name]:-}" ] || fail "make gives no $name for this level"
done
TOP=${SETTING[DESIGN_NAME]}
STAGES=${SETTING[SYNTH_DIR]}/stages
DATABASE=${SETTING[RESULTS]}/$STAGE.odb

# Every clock of the level's SDC counts.
CLOCKS=$(sed -n 's/^ *create_clock .*\[get_ports  *\([A-Za-z_][A-Za-z0-9_]*\) *\].*/\1/p' "${SETTING[SDC_FILE]}" | sort -u)
[ -n "$CLOCKS" ] || fail "no create_clock on a port in ${SETTING[SDC_FILE]}"

# A black box enters as a box on both sides, so its own timing view is left
# out of the libraries.
LIBS=()
for lib in ${SETTING[LIBS]}; do
  box_view=0
  for box in ${SETTING[BLACKBOXES]}; do
    case $(basename "$lib") in "$box"_*.lib | "$box".lib) box_view=1 ;; esac
  done
  if [ $box_view -eq 0 ]; then
    [ -f "$lib" ] || fail "missing library $lib"
    LIBS+=("$lib")
  fi
done

# The checker refuses a path through a symbolic link and inputs in its
# working folder, so it runs in the real build folder with inputs below.
mkdir -p "$ROOT/build"
RUN=$LEVEL
if [ -n "$CASE" ]; then
  RUN=${RUN}_$(basename "$CASE" .sed)
fi
OUT=$(realpath "$ROOT/build")/equiv/$RUN
INPUTS=$OUT/inputs
rm -rf "$OUT"
mkdir -p "$INPUTS"
cd "$OUT"
START=$(date +%s)

# STITCHED NETLIST
if [ -z "$NETLIST" ]; then
  [ -f "$DATABASE" ] || fail "no placed database at $DATABASE"
  printf 'read_db %s\nwrite_verilog %s\n' "$DATABASE" "$INPUTS/stitched.v" > write_netlist.tcl
  if ! $LAYOUT -no_init -no_splash -threads 2 -exit write_netlist.tcl > write_netlist.log 2>&1; then
    tail -5 write_netlist.log
    fail "the netlist of $DATABASE could not be written"
  fi
  echo "equiv: netlist written from $DATABASE"
else
  [ -f "$NETLIST" ] || fail "missing netlist $NETLIST"
  cp "$NETLIST" "$INPUTS/stitched.v"
  echo "equiv: netlist taken from $NETLIST"
fi

# A case is a sed script that breaks the netlist on purpose.
if [ -n "$CASE" ]; then
  [ -f "$CASE" ] || fail "missing case $CASE"
  mv "$INPUTS/stitched.v" "$INPUTS/unchanged.v"
  sed -f "$CASE" "$INPUTS/unchanged.v" > "$INPUTS/stitched.v"
  if cmp -s "$INPUTS/unchanged.v" "$INPUTS/stitched.v"; then
    fail "the case $CASE changed nothing"
  fi
  diff "$INPUTS/unchanged.v" "$INPUTS/stitched.v" | sed 's/^/equiv: case: /' || true
fi

# The stitched chains drive scan_out where the RTL ties it low, so the port
# leaves the top module of a copy and its nets stay as plain wires.
python3 - "$INPUTS/stitched.v" "$INPUTS/netlist.v" "$TOP" <<'EOF' || fail "scan_out could not be taken off the netlist"
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
if not header:
    sys.exit(f"no module {top}")
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("no port scan_out")
ports.remove("scan_out")
end = text.index("endmodule", header.end())
body, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;",
                      text[header.end():end], count=1, flags=re.M)
if count != 1:
    sys.exit("no declaration of scan_out")
text = (text[:header.start()] + f"module {top} (" + ",\n    ".join(ports) + ");"
        + body + text[end:])
open(target, "w").write(text)
EOF

# REFERENCE
if [ -z "${SETTING[BLACKBOXES]}" ]; then
  [ -d "$STAGES" ] || fail "no synthesis stages at $STAGES"
  cp -r "$STAGES" "$INPUTS/stages"
fi
REFERENCE=($SYNTHESIS ref --top "$TOP" --threads 4 --remove-port scan_out
           -o "$INPUTS/reference.v" --findings "$INPUTS/reference.findings")
for lib in "${LIBS[@]}"; do
  REFERENCE+=(--lib "$lib")
done
for box in ${SETTING[BLACKBOXES]}; do
  REFERENCE+=(--blackbox "$box")
done
for parameter in ${SETTING[PARAMETERS]}; do
  REFERENCE+=(-G "$parameter")
done
if ! "${REFERENCE[@]}" ${SETTING[VERILOG_FILES]} > reference.log 2>&1; then
  tail -5 reference.log
  fail "the reference could not be written"
fi

# Findings of x, z or undriven nets are shown, not waived with dont_care.
# The job keeps golden_x free, so the netlist must agree whatever such an x
# of the reference holds.
if grep -Eq '^stop' "$INPUTS/reference.findings"; then
  fail "the reference was refused: $(grep -E '^stop' "$INPUTS/reference.findings" | head -3)"
fi
grep -Ev '^(wire|memory|module|file|box) ' "$INPUTS/reference.findings" | sed 's/^/equiv: reference finding: /' || true

# JOB
quoted() {
  local item list=
  for item in "$@"; do
    list="$list${list:+, }'$item'"
  done
  echo "[$list]"
}
{
  echo "input_paths:"
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo "liberty_files: $(quoted "${LIBS[@]}")"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "no_guess: true"
  echo "clock: $(quoted $CLOCKS)"
  if [ "$(echo "$CLOCKS" | wc -l)" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "constants: {scan_en: 0}"
  # Under no_guess the synthesis stages of a level with black boxes are
  # refused as hints, as they name the boxes without their ports.
  if [ -z "${SETTING[BLACKBOXES]}" ]; then
    echo "hints: ['inputs/stages']"
  fi
  echo "budget_wall_s: $WALL"
  echo "threads: 4"
  echo "report_json: report.json"
  echo "log_file: check.log"
} > job.yaml

# CHECK
# The outer limit catches a hang that the checker's own budget misses.
set +e
timeout $((WALL + 120)) $EQUIVALENCE --config job.yaml > check.out 2>&1
STATUS=$?
set -e
SECONDS_TAKEN=$(( $(date +%s) - START ))
VERDICT=$(grep -o 'Verdict: .*' check.out | tail -1 || true)
grep -o 'diagnosis: .*' check.out | head -5 | cut -c1-400 | sed 's/^/equiv: /' || true
echo "equiv: ${VERDICT:-no verdict} " | cut -c1-600

case $STATUS in
  0) ;;
  1) fail "not equivalent (exit 1, ${SECONDS_TAKEN} s), see $OUT/check.out" ;;
  2) fail "no answer (exit 2, ${SECONDS_TAKEN} s), see $OUT/check.out" ;;
  124) fail "out of time after $((WALL + 120)) s" ;;
  *) fail "the checker could not run (exit $STATUS), see $OUT/check.out" ;;
esac
case $VERDICT in
  "Verdict: EQUIVALENT (exit 0)"*) ;;
  *) fail "exit 0 without a verdict of EQUIVALENT" ;;
esac
echo "equiv: $LEVEL passed in ${SECONDS_TAKEN} s"
