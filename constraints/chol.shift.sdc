# chol, scan shift mode with both clocks at 25 MHz
set core_period 40.0
set ring_period 40.0
set scan_mode 1
source [file join [file dirname [info script]] chol.sdc]
