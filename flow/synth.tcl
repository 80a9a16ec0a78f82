# Synthesis
yosys -import
source flow/settings.tcl

set out $::env(STAGE_DIR)
set rtl_files $::env(RTL_FILES)
set macro_libs {}
foreach master $macro_masters {
    lappend macro_libs $sram_dir/lib/${master}_$slow_corner.lib
}

# Read cells, macros and RTL
read_liberty -lib -overwrite $slow_cell_lib
foreach lib $macro_libs {
    read_liberty -lib -overwrite $lib
}
set blackboxes {}
foreach master $macro_masters {
    lappend blackboxes --blackboxed-module $master
}
read_slang -D SYNTHESIS --top $design {*}$blackboxes {*}$rtl_files
hierarchy -check -top $design

# Elaborate and flatten
synth -top $design -flatten -run :fine
synth -top $design -run fine:check
opt -purge

# Gate clocks of enabled register groups
clockgate -pos $clock_gate_cell $clock_gate_pins -tie_lo $clock_gate_test_pin -min_net_size $clock_gate_min_registers
opt_clean

# Name each flop after the register bit that it holds, so equivalence and constraints find it
splitnets
yosys rename -wire t:*DFF*

# Map flops and logic
set dont_use {}
foreach cell $dont_use_cells {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $slow_cell_lib {*}$dont_use
opt

# Set the drive and load that ABC maps against
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints

# Fill the delay target into the ABC script, as Yosys substitutes it only in its own scripts
set template [open flow/abc_speed.script]
set script [open $out/abc.script w]
puts -nonewline $script [string map [list "{D}" $abc_delay_ps] [read $template]]
close $script
close $template

# Map logic for delay
setundef -zero
abc -D $abc_delay_ps -liberty $slow_cell_lib {*}$dont_use -constr $out/abc.constr -script $out/abc.script

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
opt_clean

# Check and write
foreach {master count} $macro_count {
    set found [llength [split [string trim [tee -q -s result.string select -list t:$master]] "\n"]]
    if {$found != $count} {
        error "synthesis kept $found of the $count instances of $master"
    }
}
tee -o $out/synth_check.txt check -assert -mapped
set stat_libs [list -liberty $slow_cell_lib]
foreach lib $macro_libs {
    lappend stat_libs -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
