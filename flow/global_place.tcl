# Global placement, scan stitching and pin placement
source flow/common.tcl
load_stage scan
set_routing_layers -signal [join $routing_layers -]

global_placement -skip_io -density $place_density
source flow/scan_stitch.tcl
place_level_pins
global_placement -density $place_density -timing_driven -routability_driven

write_db $build/global_place.odb
