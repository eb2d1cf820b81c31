include = ["signoff/chol.limits.toml", "signoff/chol.$views.toml"]
design = "design.json"
patience = 4

# views: "partition" once mac_quad has its views, "none" for an early run on the netlist
[vars]
views = "partition"

[files]
synth = "build/chol/synth.v"
odb = "build/chol/final.odb"
gds = "build/chol/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chol.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chol.shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# The SRAM Liberty sets a 0.04 ns transition limit on address and mask pins that no cell can
# drive; the SDC holds these pins to 1.5 ns, the limit of the rest of the design.
[[timing.macro_pin]]
name = ["u_banks.u_bank*.u_macro/addr0*", "u_banks.u_bank*.u_macro/addr1*", "u_banks.u_bank*.u_macro/wmask0*", "u_banks.u_panel*.u_macro/addr0*", "u_banks.u_panel*.u_macro/addr1*", "u_banks.u_panel*.u_macro/wmask0*"]
reason = "the typical-only SRAM view limits address and mask slew to 0.04 ns, which no sky130hd driver meets"

# Scan flops, chains and lockup latches are inserted after synthesis; the RTL ties scan_out low.
# test_mode only forces the clock gates open, which functional mode never does.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and chain stitching are added after synthesis, in the floorplan and global placement stages"

# The size alone ends a load, and a load_tlast that does not match it is ignored (interface
# specification, Streams), so synthesis removes the port's only reader.
[[allow]]
what = "unread_input"
names = ["load_tlast"]
reason = "the interface specification has the size alone end a load and ignore load_tlast, which the design therefore never reads"
