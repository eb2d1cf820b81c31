# Yosys synthesis of one level, mapped for delay at the slow corner
yosys -import

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/settings/$level.synth.tcl

set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set dont_use_args {}
foreach pattern [concat $dont_use $synth_dont_use] {
  lappend dont_use_args -dont_use $pattern
}

# Cells and macros as black boxes
read_liberty -lib $cell_lib
foreach macro $sram_macros {
  read_liberty -lib build/kit/$macro.lib
}

# RTL
set slang_args [list --top $top --ignore-assertions -j $::env(NUM_THREADS)]
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# A black box instance carries its module's local parameters, which the netlist readers refuse
foreach module $black_boxes {
  set dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# Registers that the RTL copies for each unit stay apart. Yosys would otherwise merge the copies
# into one flop whose net crosses the whole level.
foreach pattern $keep_registers {
  setattr -set keep 1 w:$pattern %ci1:+\[Q\] t:*dff* %i
}

# Coarse synthesis, flat, with Booth multipliers and no ABC yet. State registers keep the RTL's
# encoding: the FSM pass made five of the top's state machines one-hot, and sign-off's rtl check,
# which pairs registers by name, then found 1,702 registers' next states unequal (run 80).
synth -top $top -flatten -booth -noabc -nofsm
yosys rename -wire
opt -purge

# Flops, then logic mapped by ABC for delay
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

set abc_script $build/abc_delay.script
set file [open $abc_script w]
puts $file "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $file
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sky130_fd_sc_hd__buf_1\nset_load 5"
close $file
abc -script $abc_script -liberty $cell_lib -constr $constraints {*}$dont_use_args

# Clean netlist for OpenROAD
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
check -assert -mapped

tee -o $build/reports/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
