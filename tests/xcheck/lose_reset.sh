#!/bin/sh
# Copy of the RTL in which the matrix state register of core_ctrl has lost its reset value
# Usage: tests/xcheck/lose_reset.sh FOLDER
set -e

folder=$1
rm -rf "$folder"
mkdir -p "$folder"
cp rtl/*.sv "$folder"

# the reset branch keeps an empty statement, so the register holds X through the reset
sed -i 's/^      state <= IDLE;$/      ;/' "$folder/core_ctrl.sv"
if cmp -s rtl/core_ctrl.sv "$folder/core_ctrl.sv"; then
  echo "lose_reset.sh: no reset of state found in core_ctrl.sv" >&2
  exit 1
fi
