#!/bin/sh
# Antenna rounds of the top (flow/antenna_top.tcl), each step in an OpenROAD session of its own.
# Usage: flow/antenna_top.sh OPENROAD_COMMAND...   (from make, with BUILD_DIR set)
# Setup repair on the extracted route first, copied into the first round; then up to three
# rounds of diodes and route. A route that stops on a pin without an access point starts again, at
# most eight times a round.
set -e
build=${BUILD_DIR:?}
rm -f "$build/antenna_work.odb" "$build/antenna_clean" "$build/antenna_setup.odb"
input=routed_unrepaired
ANTENNA_STEP=setup ANTENNA_INPUT=$input "$@" flow/antenna_top.tcl
round=1
while [ $round -le 3 ]; do
  if [ $round -eq 1 ]; then
    ANTENNA_NETLIST=$build/antenna_setup.odb ANTENNA_STEP=repair ANTENNA_INPUT=$input "$@" flow/antenna_top.tcl
  else
    ANTENNA_STEP=repair ANTENNA_INPUT=$input "$@" flow/antenna_top.tcl
  fi
  [ -f "$build/antenna_clean" ] && break
  attempt=0
  while :; do
    status=0
    ANTENNA_STEP=route ANTENNA_INPUT=antenna_work "$@" flow/antenna_top.tcl || status=$?
    [ $status -eq 0 ] && break
    attempt=$((attempt + 1))
    if [ $status -ne 3 ] || [ $attempt -gt 8 ]; then
      echo "antenna_top.sh: route of round $round failed (exit $status, attempt $attempt)" >&2
      exit 1
    fi
    echo "antenna_top.sh: round $round, route attempt $((attempt + 1))"
  done
  input=antenna_work
  round=$((round + 1))
done
ANTENNA_STEP=close ANTENNA_INPUT=$input "$@" flow/antenna_top.tcl
rm -f "$build/antenna_work.odb" "$build/antenna_clean" "$build/antenna_setup.odb"
