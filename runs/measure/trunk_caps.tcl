# Trunk net capacitance at the typical corner
source flow/settings.tcl
set_thread_count 4

set build build/gienah_efc
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
    read_liberty [glob $sram_dir/lib/${master}_typ_*.lib]
}
read_db $build/final.odb
read_spef $build/final.spef

# Write pin and wire capacitance of every net with the trunk rule
set scene [sta::cmd_scene]
set output $::env(OUTPUT)
set handle [open $output w]
puts $handle "net\tdriver\tmaster\tx_um\ty_um\tloads\tpin_pf\twire_pf"
set count 0
foreach db_net [[ord::get_db_block] getNets] {
    set rule [$db_net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
        continue
    }
    set net [sta::find_net [$db_net getName]]
    set driver ""
    set master ""
    set x ""
    set y ""
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set driver "[$inst getName]/[[$iterm getMTerm] getName]"
            set master [[$inst getMaster] getName]
            lassign [$inst getLocation] x y
            set x [format %.1f [expr {$x / 1000.0}]]
            set y [format %.1f [expr {$y / 1000.0}]]
        }
    }
    if {$driver eq ""} {
        set driver [[lindex [$db_net getBTerms] 0] getName]
        set master port
    }
    set loads [expr {[$db_net getITermCount] + [$db_net getBTermCount] - 1}]
    puts $handle [join [list [$db_net getName] $driver $master $x $y $loads \
        [format %.5f [expr {[$net pin_capacitance $scene max] * 1e12}]] \
        [format %.5f [expr {[$net wire_capacitance $scene max] * 1e12}]]] \t]
    incr count
}
close $handle
puts "wrote $count trunk nets to $output"
