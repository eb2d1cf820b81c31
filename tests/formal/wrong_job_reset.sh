#!/bin/sh
# Copy of the RTL in which the factor job register of diag_unit resets to the row job, which the
# priority rules do not give outside a step
# Usage: tests/formal/wrong_job_reset.sh FOLDER
set -e

folder=$1
rm -rf "$folder"
mkdir -p "$folder"
cp rtl/*.sv "$folder"

# the first of the register's two clearing assignments is its asynchronous reset
sed -i '0,/^      job <= JOB_NONE;$/s//      job <= JOB_ROWS;/' "$folder/diag_unit.sv"
if cmp -s rtl/diag_unit.sv "$folder/diag_unit.sv"; then
  echo "wrong_job_reset.sh: no reset of job found in diag_unit.sv" >&2
  exit 1
fi
