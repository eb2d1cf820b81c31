#!/bin/sh
# Scan shift simulation through every chain of a stitched level (Icarus, kit cell models)
# Usage: [BUILD_DIR=DIR] [PARTITION_DB=ODB] tests/scan/run.sh LEVEL [DB [EDIT]]
set -e

level=$1
build=${BUILD_DIR:-build/$level}
db=${2:-$build/placed.odb}
edit=$3
case $level in
  mac_quad) define= ;;
  chol) define=-DLEVEL_CHOL ;;
  *) echo "SCAN FAIL: unknown level $level"; exit 1 ;;
esac
work=build/checks/scan/$level${edit:+_$(basename $edit .tcl)}
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
openroad="openroad -no_init -no_splash -exit -threads 2"
rm -rf $work
mkdir -p $work

fail() {
  echo "SCAN FAIL $level: $*"
  exit 1
}

# netlists
DB=$db NETLIST=$work/$level.v EDIT=$edit $openroad tests/scan/write_netlist.tcl > $work/netlist.log 2>&1 ||
  fail "no netlist from $db, see $work/netlist.log"
cat $work/netlist.log
netlists=$work/$level.v
# The four partitions of chol are one netlist, with its chain report beside its database
partition_db=${PARTITION_DB:-build/mac_quad/placed.odb}
if [ $level = chol ]; then
  DB=$partition_db NETLIST=$work/mac_quad.v $openroad tests/scan/write_netlist.tcl > $work/partition.log 2>&1 ||
    fail "no netlist from $partition_db, see $work/partition.log"
  tests/xcheck/sram_models.sh $work/kit
  netlists="$netlists $work/mac_quad.v $work/kit/*.v"
fi

# Chain lengths from the chain reports. A partition chain of chol also passes the channel register
# on each side of the partition, and top chain c is partition chain c mod 2.
report=$build/reports/scan_chains.rpt
[ -f $report ] || fail "no $report"
partition_report=
if [ $level = chol ]; then
  partition_report=$(dirname $partition_db)/reports/scan_chains.rpt
  [ -f $partition_report ] || fail "no $partition_report"
fi
lengths=$(awk -v partition_report=$partition_report '
  FILENAME == partition_report && FNR > 1 { partition[$1] = $3; next }
  FNR > 1 && $3 == "-" {
    if (!(($1 % 2) in partition)) exit 1
    printf "+length%d=%d ", $1, partition[$1 % 2] + 2
    next
  }
  FNR > 1 { printf "+length%d=%d ", $1, $3 }
' $partition_report $report) || fail "no partition chain lengths in $partition_report"
echo "chain lengths: $lengths"

# Icarus keeps X, so that an undriven or doubly driven link shows. Flops get a unit delay, so that
# one behind a clock gate or buffer takes its data before a flop on the plain clock changes it.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 $define -s scan_shift_tb -o $work/scan.vvp \
  tests/scan/scan_shift_tb.sv $netlists $kit/primitives.v $kit/sky130_fd_sc_hd.v > $work/compile.log 2>&1 ||
  { tail -n 20 $work/compile.log; fail "compile error, see $work/compile.log"; }

# Icarus only warns when a partition netlist does not fit the top's instance of it
if grep "warning: Port .* of module mac_quad expects" $work/compile.log; then
  fail "the mac_quad netlist does not match the partition in $db"
fi

# chol takes about half an hour
status=0
timeout 3600 vvp -n $work/scan.vvp $lengths > $work/sim.log 2>&1 || status=$?
cat $work/sim.log
if [ $status -ne 0 ] || ! grep -q "^SCAN PASS" $work/sim.log; then
  fail "simulation ended with status $status"
fi
