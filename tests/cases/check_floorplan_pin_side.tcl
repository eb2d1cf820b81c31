# mac_quad settings that expect the signal pins on the north edge; the floorplan check must refuse them
source flow/settings/mac_quad.tcl
set pin_sides {{top 0 1 *}}
