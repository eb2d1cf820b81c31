# Parasitics of the routed database at the ECO's repair corners, in a session of their own.
# Extraction changes the wires in memory, and a detailed route after it in the same session stops
# on them (DRT-1010, non-orthogonal wires, in run 29's first ECO).
set ::clock_tree_built 1
source flow/common.tcl
source flow/reroute.tcl
load_stage routed
foreach spef_corner {ss_100C_1v60 ff_n40C_1v95} {
  extract_corner $spef_corner $build/routed_$spef_corner.spef 0
}
