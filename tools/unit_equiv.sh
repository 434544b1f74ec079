#!/bin/bash
set -euo pipefail

SYNTHESIS=gatesyn
EQUIVALENCE=eqcheck
ROOT=$(cd "$(dirname "$0")/.." && pwd)
KIT_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
LIBRARY=$KIT_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib
DONT_USE=${SYNTH_DONT_USE:-"sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*"}

usage() {
  echo "usage: tools/unit_equiv.sh --name NAME --top MODULE --release-rtl DIR --rtl DIR --out DIR --settle TICKS|--reset PIN" >&2
  echo "         [--parameter NAME=VALUE].. [--tie PIN=PIN] [--proved MODULE].. [--threads N] [--wall SECONDS]" >&2
  exit 3
}

NAME=
TOP=
RELEASE_RTL=
RTL=
OUT=
SETTLE=
RESET=
TIE=
PARAMETERS=()
PROVED=()
THREADS=2
WALL=600
while [ $# -gt 0 ]; do
  case $1 in
    --name) NAME=$2; shift 2 ;;
    --top) TOP=$2; shift 2 ;;
    --release-rtl) RELEASE_RTL=$(realpath "$2"); shift 2 ;;
    --rtl) RTL=$(realpath "$2"); shift 2 ;;
    --out) OUT=$2; shift 2 ;;
    --settle) SETTLE=$2; shift 2 ;;
    --reset) RESET=$2; shift 2 ;;
    --parameter) PARAMETERS+=("$2"); shift 2 ;;
    --tie) TIE=$2; shift 2 ;;
    --proved) PROVED+=("$2"); shift 2 ;;
    --threads) THREADS=$2; shift 2 ;;
    --wall) WALL=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$NAME" ] && [ -n "$TOP" ] && [ -n "$RELEASE_RTL" ] && [ -n "$RTL" ] && [ -n "$OUT" ] && [ -n "$SETTLE$RESET" ] || usage

# Exit 0 proved, 1 not equal, 2 no answer, 3 could not run.
fail() {
  echo "unit-equiv: $NAME could not run, $*"
  exit 3
}

[ -f "$LIBRARY" ] || fail "missing library $LIBRARY"
shopt -s nullglob
RELEASE_FILES=("$RELEASE_RTL"/*.sv)
FILES=("$RTL"/*.sv)
[ ${#RELEASE_FILES[@]} -gt 0 ] || fail "no sources in $RELEASE_RTL"
[ ${#FILES[@]} -gt 0 ] || fail "no sources in $RTL"

# The checker refuses a path through a symbolic link and inputs in its
# working folder, so it runs in the real build folder with inputs below.
mkdir -p "$OUT"
OUT=$(realpath "$OUT")
rm -rf "$OUT"
INPUTS=$OUT/inputs
mkdir -p "$INPUTS"
cd "$OUT"
START=$(date +%s)

UNIT=$TOP
UNIT_PARAMETERS=("${PARAMETERS[@]}")
GENERICS=()
for parameter in "${PARAMETERS[@]}"; do
  GENERICS+=(-G "$parameter")
done

# MODULES PROVED ON THEIR OWN
# Each instance of such a module in release 1.1 is listed with its
# parameters and the input pins that share a net, for the caller to match
# against the units that it proved. The release side then takes the current
# text of the module, so that the job compares the rest of the unit.
if [ ${#PROVED[@]} -gt 0 ]; then
  mkdir -p "$OUT/instances"
  BOX_OPTIONS=(--boxes-by-parameters)
  for module in "${PROVED[@]}"; do
    BOX_OPTIONS+=(--blackbox "$module")
  done
  if ! $SYNTHESIS ref --top "$TOP" --threads "$THREADS" "${GENERICS[@]}" --lib "$LIBRARY" "${BOX_OPTIONS[@]}" \
    -o "$OUT/instances/release.v" "${RELEASE_FILES[@]}" > "$OUT/instances/ref.log" 2>&1; then
    tail -5 "$OUT/instances/ref.log"
    fail "the instances of ${PROVED[*]} could not be listed"
  fi
  python3 - "$OUT/instances/release.v" "$OUT/instances/release.v.boxes" > instances.txt <<'EOF' \
    || fail "the instances of ${PROVED[*]} could not be listed"
import re, sys
reference, boxes = sys.argv[1:]
bases = {"b": 2, "h": 16, "d": 10}
sets = {}
for box, module, body in re.findall(r"^// (\S+): (\S+) #\((.*)\)\s*$", open(boxes).read(), re.M):
    values = []
    for name, value in re.findall(r"\.(\w+)\(([^()]*)\)", body):
        number = re.fullmatch(r"\d*'s?([bhd])([0-9a-fA-F_]+)", value)
        if not number:
            sys.exit(f"unread value {value} of {box}")
        values.append(f"{name}={int(number.group(2).replace('_', ''), bases[number.group(1)])}")
    sets[box] = (module, values)
text = open(reference).read()
found = 0
for box, (module, values) in sets.items():
    pattern = r"^\s*" + re.escape(box) + r"\s+(\\\S+\s|\S+)\s*\((.*?)\n\s*\);"
    for instance, body in re.findall(pattern, text, re.M | re.S):
        nets = {}
        for pin, net in re.findall(r"^\s*\.(\w+)\((.*)\),?\s*$", body, re.M):
            nets.setdefault(net.strip(), []).append(pin)
        ties = ["+".join(sorted(group)) for group in nets.values() if len(group) > 1]
        print(instance.strip().lstrip("\\"), module, " ".join(values), "ties=" + (",".join(ties) or "-"))
        found += 1
if found == 0 or found != len(re.findall(r"^\s*(" + "|".join(map(re.escape, sets)) + r")\s", text, re.M)):
    sys.exit("instances not read")
EOF
  for module in "${PROVED[@]}"; do
    [ -f "$RTL/$module.sv" ] || fail "no file $RTL/$module.sv for $module"
    for index in "${!RELEASE_FILES[@]}"; do
      if [ "$(basename "${RELEASE_FILES[$index]}")" = "$module.sv" ]; then
        RELEASE_FILES[$index]=$RTL/$module.sv
      fi
    done
  done
fi

# TIED PORTS
# A tie such as b=a proves the unit with input b driven by input a, for a
# module whose parameters promise that both carry one value. The wrapper
# takes the unit's ports at these parameters from a first reference.
if [ -n "$TIE" ]; then
  mkdir -p "$OUT/ports"
  if ! $SYNTHESIS ref --top "$TOP" --threads "$THREADS" "${GENERICS[@]}" --lib "$LIBRARY" \
    -o "$OUT/ports/unit.v" "${FILES[@]}" > "$OUT/ports/ref.log" 2>&1; then
    tail -5 "$OUT/ports/ref.log"
    fail "the ports of $TOP could not be read"
  fi
  python3 - "$OUT/ports/unit.v" "$TOP" "$TIE" "$INPUTS/tie.sv" "${PARAMETERS[@]}" <<'EOF' || fail "no wrapper for the tie $TIE"
import re, sys
source, top, tie, target = sys.argv[1:5]
parameters = [item.split("=", 1) for item in sys.argv[5:]]
tied, driver = tie.split("=")
text = open(source).read()
header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
if not header:
    sys.exit(f"no module {top}")
names = [name.strip() for name in header.group(1).split(",")]
ranges = {}
for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[[^\]]*\]\s+)?(\w+)\s*;", text, re.M):
    ranges[name] = (direction, (width or "").strip())
if not set(names) <= set(ranges):
    sys.exit("ports without a declaration")
if tied not in names or driver not in names or ranges[tied] != ranges[driver] or ranges[tied][0] != "input":
    sys.exit(f"{tied} and {driver} are not inputs of one width")
ports = [" ".join(filter(None, [ranges[name][0], ranges[name][1], name])) for name in names if name != tied]
lines = [f"module {top}_tie ("]
lines.append(",\n".join("  " + port for port in ports))
lines.append(");")
lines.append(f"  {top} #(")
lines.append(",\n".join(f"    .{name}({value})" for name, value in parameters))
lines.append("  ) u_unit (")
lines.append(",\n".join(f"    .{name}({driver if name == tied else name})" for name in names))
lines.append("  );")
lines.append("endmodule")
open(target, "w").write("\n".join(lines) + "\n")
EOF
  UNIT=${TOP}_tie
  UNIT_PARAMETERS=()
  GENERICS=()
  RELEASE_FILES+=("$INPUTS/tie.sv")
  FILES+=("$INPUTS/tie.sv")
fi

# REFERENCES
# Release 1.1 is the golden of the first job and the current RTL that of the
# second, so that the netlist links the two. Modules proved on their own
# have their current text on both sides.
reference() {
  local label=$1
  shift
  if ! $SYNTHESIS ref --top "$UNIT" --threads "$THREADS" "${GENERICS[@]}" --lib "$LIBRARY" \
    -o "$INPUTS/$label.v" --findings "$INPUTS/$label.findings" "$@" > "$label.log" 2>&1; then
    tail -5 "$label.log"
    fail "the $label reference could not be written"
  fi
  if grep -Eq '^stop' "$INPUTS/$label.findings"; then
    fail "the $label reference was refused: $(grep -E '^stop' "$INPUTS/$label.findings" | head -3)"
  fi
  grep -Ev '^(wire|memory|module|file|box) ' "$INPUTS/$label.findings" | sed "s/^/unit-equiv: $NAME $label finding: /" || true
}
reference release "${RELEASE_FILES[@]}"
reference current "${FILES[@]}"

# SYNTHESIS
# The project's synthesis script, at the tile's clock.
echo "create_clock -name clk -period 8.316 [get_ports clk]" > "$INPUTS/unit.sdc"
if ! DESIGN_NAME=$UNIT VERILOG_FILES="${FILES[*]}" SDC_FILE=$INPUTS/unit.sdc SYNTH_LIB_FILES=$LIBRARY \
  SYNTH_DONT_USE="$DONT_USE" TECH_LEF=$KIT_DIR/lef/sg13g2_tech.lef SC_LEF=$KIT_DIR/lef/sg13g2_stdcell.lef \
  SYNTH_DIR=$INPUTS/synth NUM_CORES=$THREADS SYNTH_PARAMETERS="${UNIT_PARAMETERS[*]}" \
  $SYNTHESIS "$ROOT/tools/synth.tcl" > synth.log 2>&1; then
  tail -5 synth.log
  fail "synthesis failed"
fi
cp "$INPUTS/synth/$UNIT.v" "$INPUTS/netlist.v"
grep -m1 -o '[0-9]* cells, [0-9]* of them registers' synth.log | sed "s/^/unit-equiv: $NAME netlist: /" || true

# JOBS
# The units have no reset, so both versions power up with any values in
# their pipelines. Mode settled with free registers claims that the outputs
# agree once SETTLE ticks have flushed them, as earlier outputs come from
# power-up values in either version. Mode replace would ask each power-up
# state of the netlist to act as one of the golden, which reworked partial
# products need not offer. A unit with a reset is compared after the reset
# in both versions, mode reset.
job() {
  local label=$1
  {
    echo "input_paths:"
    echo "  - ['inputs/$label.v', 'inputs/$label.v.boxes']"
    echo "  - ['inputs/netlist.v', 'inputs/$label.v.boxes']"
    echo "verilog_design1_top: '$UNIT'"
    echo "verilog_design2_top: '$UNIT'"
    echo "liberty_files: ['$LIBRARY']"
    echo "registers: free"
    if [ -n "$RESET" ]; then
      echo "mode: reset"
      echo "reset: {$RESET: 0}"
      echo "reset_cycles: 2"
    else
      echo "mode: settled"
      echo "settle_ticks: $SETTLE"
    fi
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "no_guess: true"
    echo "clock: ['clk']"
    echo "hints: ['inputs/synth/stages']"
    echo "budget_wall_s: $WALL"
    echo "threads: $THREADS"
    echo "report_json: $label.json"
    echo "log_file: $label.check.log"
  } > "$label.yaml"
}

# The outer limit catches a hang that the checker's own budget misses.
check() {
  local label=$1 status verdict
  job "$label"
  set +e
  timeout $((WALL + 120)) $EQUIVALENCE --config "$label.yaml" > "$label.out" 2>&1
  status=$?
  set -e
  verdict=$(grep -o 'Verdict: .*' "$label.out" | tail -1 || true)
  echo "unit-equiv: $NAME $label: ${verdict:-no verdict}" | cut -c1-300
  case $status in
    0)
      case $verdict in
        "Verdict: EQUIVALENT (exit 0)"*) return 0 ;;
        *) echo "unit-equiv: $NAME $label: exit 0 without a verdict of EQUIVALENT"; return 3 ;;
      esac ;;
    1)
      grep -o 'diagnosis: .*' "$label.out" | head -3 | cut -c1-300 | sed "s/^/unit-equiv: $NAME $label: /" || true
      return 1 ;;
    2) return 2 ;;
    *) return 3 ;;
  esac
}

# The release job carries the claim. The current job shows that the netlist
# stands for the current RTL and for no fault of synthesis.
STATUS=0
check release || STATUS=$?
if [ $STATUS -eq 0 ]; then
  if cmp -s "$INPUTS/release.v" "$INPUTS/current.v"; then
    echo "unit-equiv: $NAME current: the same reference as the release job's"
  else
    check current || STATUS=$?
  fi
fi
SECONDS_TAKEN=$(( $(date +%s) - START ))
case $STATUS in
  0) echo "unit-equiv: $NAME proved in $SECONDS_TAKEN s" ;;
  1) echo "unit-equiv: $NAME not equal ($SECONDS_TAKEN s), see $OUT" ;;
  2) echo "unit-equiv: $NAME no answer ($SECONDS_TAKEN s), see $OUT" ;;
  *) echo "unit-equiv: $NAME could not run ($SECONDS_TAKEN s), see $OUT" ;;
esac
exit $STATUS
