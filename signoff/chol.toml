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
