#!/bin/sh
# Copy of the RTL in which the factor job's next value after a step issue misses the chain entry
# that arrives in the same cycle
# Usage: tests/formal/drop_chain_arrival.sh FOLDER
set -e

folder=$1
rm -rf "$folder"
mkdir -p "$folder"
cp rtl/*.sv "$folder"

sed -i 's/^    issued_chain_written = chain_valid || chain_arrives;$/    issued_chain_written = chain_valid;/' "$folder/diag_unit.sv"
if cmp -s rtl/diag_unit.sv "$folder/diag_unit.sv"; then
  echo "drop_chain_arrival.sh: no issued_chain_written found in diag_unit.sv" >&2
  exit 1
fi
