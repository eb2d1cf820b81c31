# Synthesis settings of the mac_quad partition

set top mac_quad
set black_boxes {}
set sram_macros {}
set dont_use {*probe* *lpflow*}

# Enable flops have a scan twin (sedfxtp) that costs twice the delay of sdfxtp
set synth_dont_use {*edfxtp* *edfxbp*}
