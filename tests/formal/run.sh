#!/bin/sh
# Formal proof of a checker bound into diag_unit, on the RTL in a folder
# Usage: tests/formal/run.sh CHECK [RTL_FOLDER [OUT_FOLDER]]
#   CHECK is diag_job (the registered job against its priority rules) or diag_swap (the last two
#   priorities never compete). Prints PASS or FAIL and the proof's summary; exits 0 only on PASS.
set -e

check=$1
rtl=$(realpath "${2:-rtl}")
out=$(realpath -m "${3:-build/checks/formal_$check}")
here=$(realpath "$(dirname "$0")")
limit=${FORMAL_TIMEOUT:-1800}

[ -f "$here/${check}_check.sv" ] || { echo "run.sh: no checker $check" >&2; exit 2; }
command -v sby >/dev/null || { echo "FAIL $check: sby not found"; exit 1; }
files=$(ls "$rtl"/*.sv)
[ -n "$files" ] || { echo "FAIL $check: no RTL in $rtl"; exit 1; }

rm -rf "$out"
mkdir -p "$out"
{
  echo "[options]"
  echo "mode prove"
  echo "multiclock on"
  echo
  echo "[engines]"
  echo "abc pdr"
  echo
  echo "[script]"
  echo "read_slang -D FORMAL --top diag_unit $(for f in $files; do basename "$f"; done | tr '\n' ' ') icg_model.sv ${check}_check.sv"
  echo "prep -top diag_unit"
  echo
  echo "[files]"
  echo "$here/icg_model.sv"
  echo "$here/${check}_check.sv"
  echo "$files"
} > "$out/$check.sby"

# sby's own status decides: PASS only when the engine proved every assertion
set +e
timeout "$limit" sby -f -d "$out/work" "$out/$check.sby" > "$out/sby.log" 2>&1
status=$?
set -e
grep "summary:" "$out/sby.log" || true
# the checker's own assertion must be in the proved model, or the proof says nothing
label=$(sed -n 's/.*[^a-z_]\([a-z_][a-z_]*\): assert .*/\1/p' "$here/${check}_check.sv")
if [ -z "$label" ] || ! grep -q "$label" "$out/work/model/design.il" 2>/dev/null; then
  echo "FAIL $check: assertion ${label:-(none)} not found in the model"
  exit 1
fi
if [ $status -eq 0 ] && grep -q "DONE (PASS, rc=0)" "$out/sby.log"; then
  echo "PASS $check"
  exit 0
fi
if [ $status -eq 124 ]; then
  echo "FAIL $check: undecided after $limit s"
else
  echo "FAIL $check: sby exit $status"
fi
# name the assertion that the engine found failing, from the model's map of its outputs
python3 - "$out" <<'PY' || true
import json, re, sys
out = sys.argv[1]
log = open(out + "/sby.log").read()
asserts = json.load(open(out + "/work/model/design_aiger.ywa"))["asserts"]
for number, frame in re.findall(r"Output (\d+) of miter \S+ was asserted in frame (\d+)", log):
    print("assertion %s fails in frame %s" % (asserts[int(number)][-1].lstrip("\\"), frame))
PY
exit 1
