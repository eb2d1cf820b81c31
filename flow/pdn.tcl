# Power grid
source flow/common.tcl
load_stage tap
set block [ord::get_db_block]

add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name Core -power VPWR -ground VGND

# Rails and met4 straps
if {$power_pin_layer eq "met4"} {
  define_pdn_grid -name core -voltage_domains Core -pins met4
} else {
  define_pdn_grid -name core -voltage_domains Core
}
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
lassign $met4_straps width pitch offset
add_pdn_stripe -grid core -layer met4 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {met1 met4}

# Top level: met5 straps across the die, fed at the west and east edges and joined to the SRAM
# rings and the partitions' met4 straps
if {$power_pin_layer eq "met5"} {
  lassign $met5_straps width pitch offset
  add_pdn_stripe -grid core -layer met5 -width $width -pitch $pitch -offset $offset -extend_to_boundary
  add_pdn_connect -grid core -layers {met4 met5}
  define_pdn_grid -name macros -voltage_domains Core -macro -default -halo $halo -grid_over_boundary
  add_pdn_connect -grid macros -layers {met4 met5}
}
pdngen

# The met5 straps reach the die edge, where pdngen makes them the pins of VPWR and VGND
foreach net {VPWR VGND} {
  set shapes 0
  foreach pin [[$block findBTerm $net] getBPins] {
    incr shapes [llength [$pin getBoxes]]
  }
  puts "$net has $shapes pin shapes on $power_pin_layer"
}

write_db $build/pdn.odb

# Every supply pin on its net and every net joined
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VPWR VGND} {
  set report $build/reports/pdn_$net.rpt
  check_power_grid -net $net -error_file $report
  if {[file exists $report] && [file size $report]} {
    error "$net has unconnected shapes or instances, see $report"
  }
}
