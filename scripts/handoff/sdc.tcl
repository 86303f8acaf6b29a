foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_spef $::env(SPEF)

# CONSTRAINTS
# Port delays count from the register nearest the mean clock arrival, which
# the constraints look up only once the flag says the tree is built. The
# parasitics are read first, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
puts "mean arrival of $::env(CLOCK): [format %.3f [mean_clock_arrival $::env(CLOCK)]] ns"
write_sdc -no_timestamp -digits 6 $::env(OUT)
exit
