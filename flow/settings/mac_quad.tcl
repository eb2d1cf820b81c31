# Physical settings of the mac_quad partition, by stage

# Floorplan
# At MAC_COLS = 1 the cells are about 182,000 um2 after scan replacement (166,000 synthesized), 50%
# of a 1119.64 x 326.4 um core. The width is a multiple of 0.92 um (1229 met4 pitches) and the
# height of 2.72 um (124 rows with the margins), so that every orientation keeps pins and rows on
# tracks.
set die_area {0 0 1130.68 337.28}
set core_area {5.52 5.44 1125.16 331.84}
set utilization_range {40 60}
set macros {}
set halo 0
set soft_blockages {}

# Pins
set pin_layers {met2 met3}
set pin_spacing 4
set fixed_pins {{core_clk bottom 0.5}}
set pin_sides {{bottom 0 1 *}}

# Taps, every cell within 15 um of one along both wells
set tap_distance 14

# Power grid
set power_pin_layer met4
set met4_straps {1.6 27.6 13.8}

# Scan
set scan_domains {core_clk {0 1}}
set scan_partitions {}

# Placement
set place_density 0.6

# Each MAC row in a region of its own above a 20 um band along the pins, 10 um apart, so that a
# row's accumulators, adders and readout stay together instead of spreading across the whole width
# and crossing every other row's wires. Above a 50 um band the regions held 64% of their area in
# cells against a density of 0.6, placement packed their north edges to 0.96, and there the
# detailed route kept 13 violations after 47 iterations (runs 17 and 20). With the 20 um band the
# regions hold 50%, the 40 x 25 um bins stay under 0.83 at global placement, and the readout
# logic sits nearer its pins: -1.52 ns became +0.45 ns at global route (run 24).
set guides {
  row_0 {5.52 25.44 277.93 331.84} {g_row[0]. g_round[0].}
  row_1 {287.93 25.44 560.34 331.84} {g_row[1]. g_round[1].}
  row_2 {570.34 25.44 842.75 331.84} {g_row[2]. g_round[2].}
  row_3 {852.75 25.44 1125.16 331.84} {g_row[3]. g_round[3].}
}

# No padding around cells. One site right of every cell at each legalisation halved the 20 x 10 um
# bins over 0.9 after global route (75 to 36, run 24, padded at placement only) for 0.56 ns of
# slack, but padded at the clock tree and repair too it left global route 133 gcells over after
# 100 iterations (run 25, 86% of met2 used against 82% without).
set detail_padding 0

# Clock tree
set clock_layers {met3 met4}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_cluster_size 20
set clock_cluster_diameter 60
set hold_margin 0.05

# Routing
set routing_layers {met1 met4}
# Capacity kept back per layer at global route. With the row guides, 0.3, 0.3, 0.1 and 0.1 left
# 514 gcells over after 15 iterations, against 17,031 with 0.6, 0.45, 0.2 and 0.15.
set layer_adjustments {met1 0.3 met2 0.3 met3 0.1 met4 0.1}
# Detailed route iterations. Run 20 was clean outside one crowded spot after 30 of them and spent
# three more hours there; what is left after 40 goes to the ECO stage.
set route_iterations 40
