# Die, rows, tracks, macros, blockages and pins
source flow/common.tcl

load_netlist

initialize_floorplan -die_area $die_area -core_area $core_area -site unithd
source $platform/make_tracks.tcl
set block [ord::get_db_block]

# Macros, found by master and instance name
foreach {master name orientation x y} $macros {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $name [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $name"
  }
  set inst [lindex $found 0]
  puts "macro [$inst getName] ($master) at $x $y $orientation"
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# place_macro refuses a place outside the core or over another macro; a macro left out of the
# settings stops the flow here
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "[$inst getName] has no place in the settings"
  }
}

# Halos and soft blockages
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
  create_blockage -region [list \
    [expr {[$box xMin] * $to_um - $halo}] [expr {[$box yMin] * $to_um - $halo}] \
    [expr {[$box xMax] * $to_um + $halo}] [expr {[$box yMax] * $to_um + $halo}]]
}
foreach region $soft_blockages {
  create_blockage -region $region -soft
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins
place_level_pins

write_db $build/floorplan.odb
