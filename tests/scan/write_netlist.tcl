# Netlist of the database DB for the scan shift simulation, after the optional EDIT script

read_db $::env(DB)

if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}

# Verilog gives nets and instances one name space, and the stitched scan enable tree names each
# buffer after its net. Such buffers are renamed in this session only, so that simulators read it.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_cell
    incr renamed
  }
}
if {$renamed} {
  puts "renamed $renamed instances that share a net's name"
}

write_verilog $::env(NETLIST)
