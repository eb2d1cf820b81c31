#!/bin/sh
# Run-time copies of the kit's SRAM models for Icarus, written to the folder given
set -e

folder=$1
mkdir -p "$folder"

# Icarus cannot bind mem[addr] in the models' $display lines ahead of the declaration of mem, so the
# declaration moves up. The copies also stop logging every access.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  source=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$macro.v
  awk '
    /^ *reg \[DATA_WIDTH-1:0\] +mem \[0:RAM_DEPTH-1\];/ { moved++; next }
    /parameter T_HOLD/ { print; print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"; next }
    /parameter VERBOSE = 1/ { sub(/VERBOSE = 1/, "VERBOSE = 0"); quiet++ }
    { print }
    END { if (moved != 1 || quiet != 1) exit 1 }
  ' "$source" > "$folder/$macro.v" || { echo "sram_models.sh: $source has changed, no copy made" >&2; exit 1; }
done
