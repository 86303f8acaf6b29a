# Obstructions around the routed wires of the given nets, on the free tracks
# beside each wire (reach pitches to either side) on its own layer and on the
# neighbouring layers that run the same way, and over its footprint on the
# neighbouring layers that cross it. A wire already on such a track keeps it,
# with a gap of one spacing each side. Segments shorter than min_length
# (pin stubs) get none. Returns the obstructions.
proc wire_keepouts {nets reach min_length} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set order {met1 met2 met3 met4 met5}
    set min_length [expr {int($min_length * [$tech getDbUnitsPerMicron])}]

    # STRIPS
    # Each is {x1 y1 x2 y2 horizontal}, one track wide where it runs beside
    # a wire and the wire's footprint where it crosses one.
    set strips {}
    set shape [odb::dbShape]
    foreach name $nets {
        set iterator [odb::dbWireShapeItr]
        $iterator begin [[$block findNet $name] getWire]
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set own [[$shape getTechLayer] getName]
            set index [lsearch $order $own]
            set x1 [$shape xMin]
            set y1 [$shape yMin]
            set x2 [$shape xMax]
            set y2 [$shape yMax]
            set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
            if {$index < 0 || max($x2 - $x1, $y2 - $y1) < $min_length} {
                continue
            }
            foreach layer_name [lrange $order [expr {max(0, $index - 1)}] [expr {$index + 1}]] {
                set layer [$tech findLayer $layer_name]
                set spacing [$layer getSpacing]
                set half [expr {[$layer getWidth] / 2}]
                if {$layer_name ne $own && ([$layer getDirection] eq "HORIZONTAL") != $horizontal} {
                    if {$horizontal} {
                        dict lappend strips $layer_name [list $x1 [expr {$y1 - $spacing}] $x2 [expr {$y2 + $spacing}] 1]
                    } else {
                        dict lappend strips $layer_name [list [expr {$x1 - $spacing}] $y1 [expr {$x2 + $spacing}] $y2 0]
                    }
                    continue
                }
                set grid [$block findTrackGrid $layer]
                set span [expr {$reach * [$layer getPitch]}]
                set low [expr {$horizontal ? $y1 : $x1}]
                set high [expr {$horizontal ? $y2 : $x2}]
                foreach track [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}] {
                    if {$track < $low - $span || $track > $high + $span} {
                        continue
                    }
                    if {$layer_name eq $own && $track + $half + $spacing > $low && $track - $half - $spacing < $high} {
                        continue
                    }
                    if {$horizontal} {
                        dict lappend strips $layer_name [list $x1 [expr {$track - $half}] $x2 [expr {$track + $half}] 1]
                    } else {
                        dict lappend strips $layer_name [list [expr {$track - $half}] $y1 [expr {$track + $half}] $y2 0]
                    }
                }
            }
        }
    }

    # SHAPES ALREADY THERE
    # Wires, vias and supply straps on the strips' layers, in buckets of 20 um
    set bucket [expr {20 * [$tech getDbUnitsPerMicron]}]
    set present {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set iterator [odb::dbWireShapeItr]
            $iterator begin $wire
            while {[$iterator next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [[$shape getVia] getTechVia]
                    }
                    set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set names [list [[$shape getTechLayer] getName]]
                }
                foreach name $names {
                    if {[dict exists $strips $name]} {
                        add_to_buckets present $name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $bucket
                    }
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [dict exists $strips [$layer getName]]} {
                    add_to_buckets present [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $bucket
                }
            }
        }
    }

    # OBSTRUCTIONS
    # A strip loses the span of every shape within one spacing of it.
    set made {}
    dict for {name list} $strips {
        set layer [$tech findLayer $name]
        set gap [$layer getSpacing]
        foreach strip $list {
            lassign $strip x1 y1 x2 y2 horizontal
            set cuts {}
            foreach box [from_buckets present $name $strip $bucket] {
                lassign $box bx1 by1 bx2 by2
                if {$bx1 >= $x2 + $gap || $bx2 <= $x1 - $gap || $by1 >= $y2 + $gap || $by2 <= $y1 - $gap} {
                    continue
                }
                if {$horizontal} {
                    lappend cuts [list [expr {$bx1 - $gap}] [expr {$bx2 + $gap}]]
                } else {
                    lappend cuts [list [expr {$by1 - $gap}] [expr {$by2 + $gap}]]
                }
            }
            set from [expr {$horizontal ? $x1 : $y1}]
            set to [expr {$horizontal ? $x2 : $y2}]
            lappend cuts [list $to $to]
            foreach cut [lsort -integer -index 0 $cuts] {
                lassign $cut cut_from cut_to
                set piece_to [expr {min($cut_from, $to)}]
                if {$piece_to - $from >= [$layer getWidth]} {
                    if {$horizontal} {
                        lappend made [odb::dbObstruction_create $block $layer $from $y1 $piece_to $y2]
                    } else {
                        lappend made [odb::dbObstruction_create $block $layer $x1 $from $x2 $piece_to]
                    }
                }
                set from [expr {max($from, $cut_to)}]
            }
        }
    }
    return $made
}

proc add_to_buckets {variable layer box bucket} {
    upvar $variable buckets
    lassign $box x1 y1 x2 y2
    for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
        for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
            dict lappend buckets $layer,$bx,$by $box
        }
    }
}

proc from_buckets {variable layer box bucket} {
    upvar $variable buckets
    lassign $box x1 y1 x2 y2
    set found {}
    for {set bx [expr {$x1 / $bucket - 1}]} {$bx <= $x2 / $bucket + 1} {incr bx} {
        for {set by [expr {$y1 / $bucket - 1}]} {$by <= $y2 / $bucket + 1} {incr by} {
            if {[dict exists $buckets $layer,$bx,$by]} {
                lappend found {*}[dict get $buckets $layer,$bx,$by]
            }
        }
    }
    return [lsort -unique $found]
}
