# Well taps
source flow/common.tcl
load_stage floorplan

tapcell -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -distance $tap_distance \
  -halo_width_x $halo -halo_width_y $halo

write_db $build/tap.odb
