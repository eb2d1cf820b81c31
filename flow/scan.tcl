# Scan flops in place of plain flops; chains are stitched after global placement
source flow/common.tcl
load_stage pdn

scan_replace

set plain {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__(df|edf)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  error "[llength $plain] flops without a scan twin:\n[join [lrange $plain 0 19] \n]"
}

write_db $build/scan.odb
