# Parasitics of the routed database at the ECO's repair corners, in a session of their own.
# Extraction changes the wires in memory, and a detailed route after it in the same session stops
# on them (DRT-1010, non-orthogonal wires, in run 29's first ECO).
# EXTRACT_STAGE names the database (routed unless set; eco for the second ECO round).
set ::clock_tree_built 1
source flow/common.tcl
source flow/reroute.tcl
set extract_stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "routed"}]
load_stage $extract_stage
foreach spef_corner {ss_100C_1v60 ff_n40C_1v95} {
  extract_corner $spef_corner $build/${extract_stage}_$spef_corner.spef 0
}
