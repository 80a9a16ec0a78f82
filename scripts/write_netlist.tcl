# Netlist of a database for simulation
source flow/settings.tcl
set_thread_count 4

read_db $::env(ODB)

# Leave out cells without signal pins, such as fill
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        set signals 0
        foreach pin [$cell getMTerms] {
            incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "wrote $::env(NETLIST) from $::env(ODB), without [llength $physical] kinds of cell that have no signal pin"
