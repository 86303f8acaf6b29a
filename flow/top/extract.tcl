source $::env(SETUP)

# The layout comes as DEF, since this runs in the open timer's session.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(DEF)

# The technology LEF gives the cuts no resistance.
dict for {layer ohms} $cut_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
exit
