proc note {line} {
    puts $line
    puts $::report $line
}

proc verdict {item ok detail} {
    incr ::checked
    if {$ok} {
        note "PASS $item: $detail"
    } else {
        incr ::failed
        note "FAIL $item: $detail"
    }
}

proc microns {dbu_value} {
    return [expr {$dbu_value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc box_area {box} {
    return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

# LIMITS
# The 50% target is read as no lower than 45% and no more than 2 points above
# 50%. Falling short of the target costs only area, so the band reaches further
# below it than above.
set target_utilization 0.50
set utilization_excess 0.02
set utilization_floor 0.45
set channel_limit 30.0
set partition_master $::env(LANE_DESIGN)

set report [open $::env(REPORT) w]
set checked 0
set failed 0

# INPUTS
set missing {}
foreach path [concat $::env(LEFS) [list $::env(DEF)]] {
    if {![file isfile $path]} {
        lappend missing $path
    }
}
set detail "[file tail $::env(DEF)] and its LEF views"
if {[llength $missing]} {
    set detail "missing [join $missing {, }]"
}
verdict inputs [expr {[llength $missing] == 0}] $detail
if {[llength $missing]} {
    note "utilization check: $checked items, $failed failed"
    close $report
    exit 1
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set design [$block getName]
set core_area [box_area [$block getCoreArea]]

if {$design eq $partition_master} {
    # PARTITION UTILIZATION
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        switch -glob [$master getType] {
            CORE_SPACER {}
            CORE_WELLTAP {
                set tap_area [expr {$tap_area + $area}]
            }
            BLOCK* {
                set macro_area [expr {$macro_area + $area}]
            }
            default {
                set cell_area [expr {$cell_area + $area}]
            }
        }
    }
    set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
    set ceiling [expr {$target_utilization + $utilization_excess}]
    note [format "The project reads the %.0f%% target as %.0f%% to %.0f%% of the core,\
        for cells, taps and macro." \
        [expr {100 * $target_utilization}] [expr {100 * $utilization_floor}] [expr {100 * $ceiling}]]
    verdict utilization [expr {$utilization >= $utilization_floor && $utilization <= $ceiling}] \
        [format "%.1f%% of the %.0f um2 core (cells %.0f, taps %.0f, macro %.0f um2)" \
            [expr {100 * $utilization}] $core_area $cell_area $tap_area $macro_area]
} else {
    # CHANNELS BETWEEN PARTITIONS
    # Neighbours are taken in order from west to east, and a channel is the
    # gap between their outlines.
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $partition_master} {
            lappend partitions [list [microns [[$inst getBBox] xMin]] $inst]
        }
    }
    set partitions [lsort -real -index 0 $partitions]
    verdict partitions [expr {[llength $partitions] > 1}] \
        "[llength $partitions] instances of $partition_master in $design"
    set west ""
    foreach entry $partitions {
        set east [lindex $entry 1]
        if {$west ne ""} {
            set west_box [$west getBBox]
            set east_box [$east getBBox]
            set gap [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
            set beside [expr {[$east_box yMin] < [$west_box yMax] && [$west_box yMin] < [$east_box yMax]}]
            verdict channel_[$west getName]_[$east getName] \
                [expr {$beside && $gap >= 0 && $gap <= $channel_limit}] \
                [format "%.2f um%s, limit %.2f um" $gap [expr {$beside ? "" : " and not side by side"}] \
                    $channel_limit]
        }
        set west $east
    }
}

note "utilization check of $design: $checked items, $failed failed"
close $report
exit [expr {$failed > 0}]
