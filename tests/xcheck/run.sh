#!/bin/sh
# Four-state simulation of the chol RTL from an all-X start (Icarus)
# Usage: tests/xcheck/run.sh [RTL_DIR [WORK_DIR]]
set -e

rtl_dir=${1:-rtl}
work=${2:-build/checks/xcheck}
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p $work

tests/xcheck/sram_models.sh $work/kit

# design files in the order of design.json, taken from RTL_DIR
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
files=$(for file in $files; do echo $rtl_dir/$(basename $file); done)

iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DUNIT_DELAY=#1 -s chol_xcheck_tb \
  -o $work/chol_xcheck.vvp tests/xcheck/chol_xcheck_tb.sv $files \
  $work/kit/*.v $kit/primitives.v $kit/sky130_fd_sc_hd.v > $work/compile.log 2>&1 || {
  tail -n 20 $work/compile.log
  echo "XCHECK FAIL chol: compile error, see $work/compile.log"
  exit 1
}

status=0
timeout 300 vvp -n $work/chol_xcheck.vvp > $work/sim.log 2>&1 || status=$?
cat $work/sim.log
if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS" $work/sim.log; then
  grep -q "^XCHECK FAIL" $work/sim.log || echo "XCHECK FAIL chol: simulation ended with status $status"
  exit 1
fi
