source $::env(SETUP)

foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

# The supply grid would hide the cells, so it is left out of the picture.
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE)
exit
