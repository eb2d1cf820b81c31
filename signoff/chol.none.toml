# The hardened partition before it has views: its RTL ports, no arcs
[[macro]]
name = "mac_quad"
