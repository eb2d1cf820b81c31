# Synthesis settings of the chol top level

set top chol
set black_boxes {mac_quad}
set sram_macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set dont_use {*probe* *lpflow*}

# Enable flops have a scan twin (sedfxtp) that costs twice the delay of sdfxtp
set synth_dont_use {*edfxtp* *edfxbp*}

set keep_registers {}
