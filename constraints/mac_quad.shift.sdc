# mac_quad, scan shift mode
set core_period 40.0
set scan_mode 1
source [file join [file dirname [info script]] mac_quad.sdc]
