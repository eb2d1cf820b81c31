# chol, functional mode
set core_period 12.0
set ring_period 50.0
set scan_mode 0
source [file join [file dirname [info script]] chol.sdc]
