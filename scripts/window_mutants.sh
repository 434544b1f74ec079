#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

CONFIG=signoff/puffin_dts.toml
DESIGN=design.json
LANES=${LANES:-4}
start=$SECONDS

# The design files name their sources from the project's root, so the work
# folder must lie inside it.
OUT=$(realpath -m -s --relative-to=. "${WINDOW_MUTANTS_DIR:-build/window_mutants}")
if [[ $OUT == ..* || $OUT == /* ]]; then
  echo "window_mutants: FAIL, $OUT is outside the project"
  exit 1
fi

# INPUTS
for file in rtl/puffin_dts.sv tb/puffin_dts_bench.sv "$CONFIG" "$DESIGN"; do
  if [ ! -f "$file" ]; then
    echo "window_mutants: FAIL, missing $file"
    exit 1
  fi
done
shopt -s nullglob
if [ -n "${WINDOW_MUTANTS:-}" ]; then
  read -r -a MUTANTS <<< "$WINDOW_MUTANTS"
else
  MUTANTS=(tests/cases/window_mutant_*.patch)
fi
if [ ${#MUTANTS[@]} -eq 0 ]; then
  echo "window_mutants: FAIL, no mutant"
  exit 1
fi
for patch in "${MUTANTS[@]}"; do
  if [ ! -f "$patch" ]; then
    echo "window_mutants: FAIL, missing $patch"
    exit 1
  fi
done
rm -rf "$OUT"
mkdir -p "$OUT"

# ONE CASE
# A copy of the sources, with the mutant applied, gets a design file and a
# configuration of its own, and the sign-off's design and bench checks run on
# it. The verdict file holds pass, fail with the failing runs, or error.
run_case() {
  local name=$1
  local patch=$2
  local dir=$OUT/$name
  mkdir -p "$dir"
  mkdir -p "$dir/src"
  cp -r rtl model tb "$dir/src/"
  if [ -n "$patch" ] && ! patch -p1 -d "$dir/src" --batch --fuzz=0 --no-backup-if-mismatch < "$patch" > "$dir/patch.log" 2>&1; then
    echo "error, the patch does not apply" > "$dir/verdict"
    return
  fi
  sed -E "s#\"(rtl|model|tb)/#\"$dir/src/\\1/#g" "$DESIGN" > "$dir/design.json"
  sed "s|^design = .*|design = \"$dir/design.json\"|" "$CONFIG" > "$dir/signoff.toml"
  if grep -Eq "\"(rtl|model|tb)/" "$dir/design.json" || ! grep -q "^design = \"$dir/design.json\"" "$dir/signoff.toml"; then
    echo "error, the design file still names the project's sources" > "$dir/verdict"
    return
  fi
  signoff run "$dir/signoff.toml" --only design,bench -j 1 --out "$dir/signoff" > "$dir/signoff.log" 2>&1 || true
  python3 - "$dir/signoff/report.json" > "$dir/verdict" 2>&1 <<'EOF' || true
import json
import sys

try:
    checks = json.load(open(sys.argv[1]))["checks"]
except (OSError, ValueError, KeyError) as error:
    print("error, no report:", error)
    sys.exit()
runs = [item for item in checks.get("bench", {}).get("items", []) if item["name"].startswith("run/")]
failed = [item["name"][4:] for item in runs if item["status"] != "pass"]
if checks.get("design", {}).get("status") != "pass":
    print("error, the design check did not pass")
elif len(runs) != 12:
    print("error,", len(runs), "bench runs reported")
elif failed:
    print("fail", " ".join(failed))
elif checks["bench"]["status"] == "pass":
    print("pass")
else:
    print("error, bench check", checks["bench"]["status"], "with every run passed")
EOF
}

# RUN
run_case unmutated "" &
for patch in "${MUTANTS[@]}"; do
  while [ "$(jobs -r | wc -l)" -ge "$LANES" ]; do
    sleep 5
  done
  run_case "$(basename "$patch" .patch)" "$patch" &
done
wait

# VERDICT
# A mutant is caught only when a bench run fails. A case that could not run
# is neither caught nor passed.
status=0
printf "%-40s %s\n" case verdict
for dir in "$OUT"/*/; do
  name=$(basename "$dir")
  verdict=$(cat "$dir/verdict" 2> /dev/null || echo "error, no verdict")
  printf "%-40s %s\n" "$name" "$verdict"
  if [ "$name" = unmutated ]; then
    [[ $verdict == pass ]] || status=1
  else
    [[ $verdict == fail* ]] || status=1
  fi
done
if [ $status -ne 0 ]; then
  echo "window_mutants: FAIL after $((SECONDS - start)) s, see $OUT"
  exit 1
fi
echo "window_mutants: unmutated copy passed and all ${#MUTANTS[@]} mutants were caught, in $((SECONDS - start)) s"
