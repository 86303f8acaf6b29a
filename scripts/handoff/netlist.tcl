read_db $::env(DB)

# Cells without a signal pin (taps, fill and decaps) are left out of both
# netlists, as in those that sign-off compared with the layout.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(PG_NETLIST)
exit
