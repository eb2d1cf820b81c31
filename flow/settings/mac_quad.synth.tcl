# Synthesis settings of the mac_quad partition

set top mac_quad
set black_boxes {}
set sram_macros {}
set dont_use {*probe* *lpflow*}

# Enable flops have a scan twin (sedfxtp) that costs twice the delay of sdfxtp
set synth_dont_use {*edfxtp* *edfxbp*}

# Each MAC unit's accumulator controls and each row's readout requests, so that their nets stay
# inside the row
set keep_registers {*.u_mac.write_enable *.u_mac.select_current *.u_mac.select_staged rd_ctl_row}
