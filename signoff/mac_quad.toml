include = "signoff/mac_quad.limits.toml"
design = "designs/mac_quad.json"
patience = 2

[files]
synth = "build/mac_quad/synth.v"
odb = "build/mac_quad/final.odb"
gds = "build/mac_quad/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mac_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mac_quad.shift.sdc"]

# Partition budget: the outside gets 60% of the period on every registered port
[[timing.port]]
name = ["scan_en"]
input_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# The SRAMs stand only in the top's RTL, which the bench simulates around this partition
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# Scan flops and chains are inserted after synthesis; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and chain stitching are added after synthesis, in the floorplan and global placement stages"
