source flow/lib/spares.tcl

read_db $::env(DB)
set block [ord::get_db_block]

# The spares and their tie nets are dont_touch, which is lifted for each
# edit and set again after it.
proc edit {objects script} {
    foreach object $objects {
        $object setDoNotTouch 0
    }
    uplevel 1 $script
    foreach object $objects {
        if {[$object getName] ne ""} {
            $object setDoNotTouch 1
        }
    }
}

# Every cluster but the first three is taken out, which leaves the area
# under its band and registers out of reach.
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> index] && [scan $index %d] > 2} {
        set net [$block findNet spare_${index}_low]
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}

# The first cluster's NAND2 is resized, and the second's inverter is taken
# off its tie net and given a load.
set nand [$block findInst spare_00_nand]
edit [list $nand] {
    $nand swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__nand2_4]
}
set inverter [$block findInst spare_01_inv]
set driver [$block findInst spare_01_nand]
edit [list $inverter $driver [$block findNet spare_01_low]] {
    set net [odb::dbNet_create $block spare_01_used]
    [$inverter findITerm A] disconnect
    [$inverter findITerm A] connect $net
    [$driver findITerm Y] connect $net
}

# A gate outside the clusters takes the third cluster's tie net.
set outsider ""
foreach inst [$block getInsts] {
    if {![is_spare $inst] && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__nand2_1"} {
        set outsider $inst
        break
    }
}
edit [list [$block findNet spare_02_low]] {
    [$outsider findITerm B] disconnect
    [$outsider findITerm B] connect [$block findNet spare_02_low]
}

write_db $::env(BAD_DB)
puts "broken: clusters 03 and up removed, spare_00_nand resized, spare_01_inv rewired, [$outsider getName] on spare_02_low"
