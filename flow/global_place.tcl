# Global placement, scan stitching and pin placement
source flow/common.tcl
load_stage scan
set_routing_layers -signal [join $routing_layers -]

# Synthesis buffers are inserted without a placement, so their nets would cross the level. Repair
# buffers the nets again once the cells are placed.
set synthesis_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^_\d+_$} [$inst getName]] && [regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} {
    lappend synthesis_buffers [$inst getName]
  }
}
puts "removing [llength $synthesis_buffers] synthesis buffers"
if {[llength $synthesis_buffers]} {
  remove_buffers {*}$synthesis_buffers
}

if {[llength $guides]} {
  source flow/guides.tcl
}

global_placement -skip_io -density $place_density
source flow/scan_stitch.tcl
place_level_pins

# Timing-driven iterations only reweight nets. Buffers that they keep are placed while the cells
# are still spread out, and their nets end up crossing the level once the loads have moved.
global_placement -density $place_density -timing_driven -routability_driven \
  -keep_resize_below_overflow 0

# The guides steer global placement only. Repair and clock buffers join no group, and detailed
# placement would refuse them inside a region.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

write_db $build/global_place.odb
