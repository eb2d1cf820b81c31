# Physical settings of the chol top level, by stage

# Floorplan
# The die is 3298.2 x 2638.4 um (1.25:1). The partitions (1130.68 x 337.28 um) sit against the north
# and south core edges with a 39.56 um channel between each pair, which leaves corridors of about
# 490 um at the west and east. The SRAM band is centred, with 130 um gaps between the macros of a
# row and corridors of about 590 um beside it, because the SRAMs and partitions block met1 to met4
# and every north-south net must pass a gap or a corridor. The south and north channels between
# the band and the partitions are 140 and 142.6 um high and the middle channel 826.4 um. On the
# 2925.6 x 2339.2 um die (530 um middle channel) global route passed with the adjustments below,
# but detailed route failed along the whole channel, and with met1 held back to its real capacity
# global route left 56,261 gcells over, in the channel and inside the banks beside it (runs 33 and
# 41). The same probe leaves 403 on this die (run 40). Partition corners lie on the 0.92 um and
# 2.72 um grid, so the mirrored copies keep pins and rows on tracks.
set die_area {0 0 3298.2 2638.4}
set core_area {10.12 10.88 3288.08 2627.52}
set halo 5

# Partitions in the corners, each with its pin edge toward the SRAM band
set bank_2k sky130_sram_2kbyte_1rw1r_32x512_8
set panel_1k sky130_sram_1kbyte_1rw1r_32x256_8
set macros [list \
  mac_quad u_quad_nw R0 499.56 2290.24 \
  mac_quad u_quad_ne MY 1669.8 2290.24 \
  mac_quad u_quad_sw MX 499.56 10.88 \
  mac_quad u_quad_se R180 1669.8 10.88 \
  $bank_2k *u_bank0* R0 599.5 1731.1 \
  $panel_1k *u_panel0* R0 1409.26 1750.78 \
  $bank_2k *u_bank1* R0 2020.9 1731.1 \
  $bank_2k *u_bank2* MX 599.5 488.16 \
  $panel_1k *u_panel1* MX 1409.26 488.16 \
  $bank_2k *u_bank3* MX 2020.9 488.16]

# SRAM band: read ports face the partitions and write ports the middle channel. Soft blockages keep
# logic out of the gaps, which carry the nets between the north and south halves. The SRAM pins lie
# within 1 um of the macro edges, and global route counts a pin in the 6.9 um gcell that holds its
# centre. The banks' left edges and the north banks' bottom edges sit 0.8 um below a multiple of
# 6.9 um, the south banks' bottom edges 1.74 um below and their top edges 0.8 um above, so that
# their pins fall in gcells that lie mostly outside the macro. With the north banks 0.64 um higher,
# their write ports landed in gcells inside the macros, which had no capacity (run 11).
# The last four keep the gaps' mouths in the middle channel free for 80 um, where the nets that
# pass a gap fan out: run 97's global route, on a placement that had filled the 100 um bins below
# the gap between panel0 and bank1 to 73 to 81% of their area, left gcells over there.
set soft_blockages {
  {1282.6 1731.1 1409.26 2148.28}
  {1889.04 1731.1 2020.9 2148.28}
  {1282.6 488.16 1409.26 904.7}
  {1889.04 488.16 2020.9 904.7}
  {1282.6 1651.1 1409.26 1731.1}
  {1889.04 1651.1 2020.9 1731.1}
  {1282.6 904.7 1409.26 984.7}
  {1889.04 904.7 2020.9 984.7}
}

# Pins
set pin_layers {met2 met3}
set pin_spacing 2
set fixed_pins {
  {core_clk left 0.008}
  {core_rst_n left 0.012}
}
set pin_sides {
  {left 0.23 0.77 {load_* unload_* irq}}
  {top 0.006 0.045 {ring_clk ring_rst_n ring_in_*}}
  {top 0.955 0.994 {ring_out_*}}
  {bottom 0.493 0.5073 {scan_* test_mode}}
}

# Taps, every cell within 15 um of one along both wells
set tap_distance 14

# Power grid
set power_pin_layer met5
set met4_straps {1.6 27.6 13.8}
set met5_straps {3.2 54.4 27.2}

# Scan
set scan_domains {core_clk {8 9 10} ring_clk {11}}
set scan_partitions {u_quad_nw {0 1} u_quad_ne {2 3} u_quad_sw {4 5} u_quad_se {6 7}}

# Placement
# At 0.6 the first detailed-route iterations on this die left 96,184 and then 75,686 violations,
# 72% of them met1 shorts and spacing spread over every area that holds cells (run 40). At 0.5
# placement gave -1.119 ns in place of -1.468 ns, the global-route stage -1.641 ns in place of
# -2.440 ns with no gcell over (run 43), and the detailed route fell from 115,822 violations at the
# first iteration to 1,291 at the tenth (run 43's probe). With the registered factor job (0764bcb)
# placement at 0.5 left the middle channel's 100 um bins at up to 81% of their area after the
# clock tree, with the west and east corridors empty, and global route left 8, then 55 gcells over
# between x = 1,300 and 2,050 um (runs 97 and 98). With the gaps' mouths kept free (the soft
# blockages above), 0.45 and 0.40 both routed with no gcell over; the global-route stage ended at
# -3.945 ns at 0.45 and at -1.867 ns at 0.40, and the setup-repair stage at 0.40 at -0.373 ns
# (runs 99 and 100), for 9.03 million um of wire at either.
set place_density 0.40

# A placement region at this level stops global placement (GPL-0305): the placer counts about
# 3.4 mm2 of fixed cells against the region, whose area is 0.44 mm2, and diverges.
set guides {}

# Routing
# Capacity kept back per layer at global route. Vertical nets have only the gaps and corridors
# beside the SRAM rows, so met2 and met4 are held back least.
set routing_layers {met1 met5}
set layer_adjustments {met1 0.3 met2 0.15 met3 0.1 met4 0.05 met5 0.1}
# Detailed route iterations, the router's default
set route_iterations 64

# The global-route stage's diodes and jumpers left 117 antenna violations on its estimate at a 30%
# margin, and the detailed route 694 nets over (run 53), whose diodes then moved 2,874 cells. So
# the top repairs antennas at global route with a 50% margin.
set antenna_options {-ratio_margin 50}
# Slew and capacitance at global route are repaired with a 50% margin, since the antenna diodes come
# after that repair and at a 20% margin 2,794 pins broke the slew limit once routed (run 47).
set design_margin 50

# The router kept dropping the clock nets' non-default rules and starting again, and did not
# converge in five rounds (run 18). With the rules removed first, 50 iterations left 9,296 gcells
# over, and 3,893 with more of met2 and met4.
set clock_rules 0

# Clock tree
# Every clock pin must see at most 0.15 ns of slew at tt. The tree is built for 0.13 ns at tt and
# 0.19 ns at ss on placement parasitics, which read a median 7% under routed ones, and over 23%
# under at one register clock pin in ten (run 47).
set clock_layers {met3 met5}

# The trunk runs north along the west corridor and east along the middle channel to the band
# centre, and an H-tree reaches the partition pins from there. Both are chains of clkinv_16 no
# more than clock_trunk_step apart, because an inverter stage takes 0.2 ns at ss against 0.35 to
# 0.5 ns for a clkbuf_16. The partition pins then see the clock at 3.5 ns. With clkbuf_16 every
# 1000 um they saw it at 4.1 ns, but at up to 0.43 ns of slew at tt, and every 450 um at 5.2 ns.
# A cell that drives two branches has their first inverters clock_branch_offset away.
set clock_trunk_buffer sky130_fd_sc_hd__clkbuf_16
set clock_repeater sky130_fd_sc_hd__clkinv_16
set clock_tap_buffer sky130_fd_sc_hd__buf_16
set clock_trunk_corridor 60
set clock_trunk_step 450
set clock_branch_offset 112
set clock_arm_offset 40
set clock_balance_tolerance 0.15

# The tree builder clusters 8 registers within 60 um and groups 3 clusters again, and its H-tree
# stops at branches of fewer than clock_max_fanout loads. With clusters of 40 within 150 um and
# the tree builder's own stop at 15, leaves of 40 registers reached 0.3 ns of slew at tt and
# last-level branches 0.49 ns. Gates form clusters of clock_gate_cluster_size within the same
# diameter, where the tree builder's default diameter let one leaf drive gates 950 um apart.
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_cluster_levels 2
set clock_max_fanout 8
set clock_gate_cluster_size 4
# After the tree, a branch buffer whose loads see more than this slew at ss is copied
set clock_branch_slew 0.19

# Gates over this many registers, or with registers spread over more than this half perimeter in
# um, are copied, one copy for each group of registers nearby. Each copy drives its group through
# a buffer. Copies that drove up to 16 registers over 400 um themselves reached 0.46 ns of slew at
# tt.
set clock_gate_direct_sinks 16
set clock_gate_clone_size 16
set clock_gate_clone_span 200
set clock_gate_buffer sky130_fd_sc_hd__clkbuf_16
set clock_sram_buffer sky130_fd_sc_hd__clkbuf_16

# After the tree a gate whose registers arrive clock_gate_hoist after the register tree's mean
# takes its clock from the input of its leaf buffer. Then every gate's tree and every leaf group
# of registers is delayed to within clock_delay_window of the latest group, from cells with these
# delays at ss when driving one clkbuf_16 (Liberty tables). A cell goes in where it brings the
# group at least clock_delay_gain closer. Delaying every group to the latest one raised the mean
# arrival by 0.2 ns, which the reset pins' bound lost one for one.
set clock_split_buffer sky130_fd_sc_hd__clkbuf_8
set clock_delay_cells {
  sky130_fd_sc_hd__clkbuf_2 0.27
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.45
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.58
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.95
}
set clock_gate_hoist 0.2
set clock_delay_window 0.25
set clock_delay_gain 0.05
set clock_delay_rounds 4
set hold_margin 0.05

# No setup repair at global route. Repair of all 1,582 failing endpoints took 1 h 21 min in run 26
# and left -1.203 ns; in run 31, on 10% of them, it had not finished its first pass after 70
# minutes, on u_diag.u_root.seed[10]. The top's misses lie in the diagonal unit's logic and
# placement, which repair does not mend, so the top goes to detailed route with them, and its
# sign-off lists them.
set setup_repair 0
