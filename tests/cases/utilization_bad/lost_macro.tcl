foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# The statistics macro is left out of the partition.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}

write_def $::env(BAD_DEF)
exit
