# The hardened partition by its views
[[macro]]
name = "mac_quad"
lef = "build/mac_quad/views/mac_quad.lef"
gds = "build/mac_quad/final.gds"
lib = { slow = "build/mac_quad/views/mac_quad_ss_100C_1v60.lib", typical = "build/mac_quad/views/mac_quad_tt_025C_1v80.lib", fast = "build/mac_quad/views/mac_quad_ff_n40C_1v95.lib" }
report = "build/signoff/mac_quad/report.json"
