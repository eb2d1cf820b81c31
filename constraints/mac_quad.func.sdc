# mac_quad, functional mode
set core_period 12.0
set scan_mode 0
source [file join [file dirname [info script]] mac_quad.sdc]
