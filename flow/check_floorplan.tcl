source flow/settings.tcl

read_db $env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set lines {}

proc um {value} {
    upvar dbu dbu
    expr {$value / double($dbu)}
}

proc verdict {name passed text} {
    upvar failures failures lines lines
    if {!$passed} {
        incr failures
    }
    lappend lines [format "%-5s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

proc overlaps {box left bottom right top} {
    upvar dbu dbu
    expr {[um [$box xMin]] < $right && $left < [um [$box xMax]] && [um [$box yMin]] < $top && $bottom < [um [$box yMax]]}
}

set x0 [um [$core xMin]]
set x1 [um [$core xMax]]
set y0 [um [$core yMin]]
set y1 [um [$core yMax]]

# UTILISATION
# Counted as OpenROAD counts it: cells, taps and macros over the core, without filler.
set used 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilisation [expr {100.0 * $used / (($x1 - $x0) * ($y1 - $y0))}]
lassign $utilisation_band low high
verdict utilisation [expr {$utilisation >= $low && $utilisation <= $high}] \
    [format "%.1f%% of the core, band %g to %g%%" $utilisation $low $high]

# MACRO ROWS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [regsub "\\.$macro_cell\$" [$inst getName] ""] $inst
    }
}
set tops {}
foreach {row_name row} [list south $south_row north $north_row] {
    set previous {}
    set problems {}
    foreach {wrapper orient} $row {
        if {![dict exists $macros $wrapper]} {
            lappend problems "$wrapper missing"
            continue
        }
        set inst [dict get $macros $wrapper]
        set box [$inst getBBox]
        set top [um [$box yMax]]
        dict lappend tops $row_name $top
        if {[$inst getOrient] ne $orient} {
            lappend problems "$wrapper is [$inst getOrient], not $orient"
        }
        set off [expr {fmod($top - $macro_grid_offset, $macro_grid)}]
        if {min($off, $macro_grid - $off) > 0.005} {
            lappend problems "$wrapper top at $top um is off the $macro_grid um grid"
        }
        if {$previous ne ""} {
            set gap [expr {[um [$box xMin]] - $previous}]
            if {$gap < $macro_gap - 0.005} {
                lappend problems "$wrapper is [format %.2f $gap] um from its west neighbour"
            }
        } elseif {[um [$box xMin]] - $x0 < $macro_keepout - 0.005} {
            lappend problems "$wrapper is [format %.2f [expr {[um [$box xMin]] - $x0}]] um from the west edge"
        }
        set previous [um [$box xMax]]
    }
    if {$previous ne "" && $x1 - $previous < $macro_keepout - 0.005} {
        lappend problems "the row ends [format %.2f [expr {$x1 - $previous}]] um from the east edge"
    }
    if {[dict exists $tops $row_name] && [llength [lsort -unique -real [dict get $tops $row_name]]] > 1} {
        lappend problems "tops differ: [lsort -unique -real [dict get $tops $row_name]]"
    }
    verdict $row_name\_row [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "order, orientation, grid and keep-outs"}]
}
set extra [lmap wrapper [dict keys $macros] {
    expr {$wrapper in $south_row || $wrapper in $north_row ? [continue] : $wrapper}
}]
verdict macros [expr {![llength $extra]}] [expr {[llength $extra] ? "not in a row: $extra" : "[dict size $macros] macros, each in its row"}]

# CHANNEL
# Midway between the macro rows, with cells only in evenly spaced repeater islands.
set south_top [lindex [dict get $tops south] 0]
set north_bottom [expr {[lindex [dict get $tops north] 0] - [um [[[dict get $macros [lindex $north_row 0]] getMaster] getHeight]]}]
set middle [expr {($south_top + $north_bottom) / 2}]
# The floorplan snaps the channel to the rows, so one row is allowed at each side.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set channel_bottom [expr {$middle - $channel_height / 2 + $row_height}]
set channel_top [expr {$middle + $channel_height / 2 - $row_height}]
set islands [list $x0 [expr {$x0 + $end_island_width + 0.5}] [expr {$x1 - $end_island_width - 0.5}] $x1]
set pitch [expr {($x1 - $x0) / ($island_count + 1)}]
for {set i 1} {$i <= $island_count} {incr i} {
    set centre [expr {$x0 + $i * $pitch}]
    lappend islands [expr {$centre - $island_width / 2 - 1}] [expr {$centre + $island_width / 2 + 1}]
}
set intruders {}
set in_reserve {}
set reserve_left [expr {$x0 + $reserve_inset}]
set reserve_bottom [expr {$y0 + $reserve_inset}]
set reserve_right [expr {$reserve_left + $reserve_width}]
set reserve_top [expr {$reserve_bottom + $reserve_height}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[overlaps $box $x0 $channel_bottom $x1 $channel_top]} {
        set inside 0
        foreach {left right} $islands {
            if {[um [$box xMin]] >= $left && [um [$box xMax]] <= $right} {
                set inside 1
            }
        }
        if {!$inside} {
            lappend intruders [$inst getName]
        }
    }
    if {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && [overlaps $box $reserve_left $reserve_bottom $reserve_right $reserve_top]} {
        lappend in_reserve [$inst getName]
    }
}
verdict channel [expr {![llength $intruders]}] [expr {[llength $intruders] ? "[llength $intruders] cells outside the islands, first [lindex $intruders 0]" : \
    [format "%.1f to %.1f um free but %d islands" $channel_bottom $channel_top [expr {$island_count + 2}]]}]

# The framing revision lifts the reserve's blockage and places its new logic there.
if {[info exists env(RESERVE)] && $env(RESERVE) eq "open"} {
    set blocked 0
    foreach blockage [$block getBlockages] {
        if {[overlaps [$blockage getBBox] $reserve_left $reserve_bottom $reserve_right $reserve_top]} {
            incr blocked
        }
    }
    verdict reserve [expr {!$blocked}] [expr {$blocked ? "$blocked blockages still over it" : "open, with [llength $in_reserve] cells"}]
} else {
    verdict reserve [expr {![llength $in_reserve]}] [expr {[llength $in_reserve] ? "[llength $in_reserve] cells, first [lindex $in_reserve 0]" : \
        [format "%.0f um2 free" [expr {$reserve_width * $reserve_height}]]}]
}

# PIN EDGES
set sides {}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$box xMin] == [$die xMin]} {
        dict set sides [$bterm getName] west
    } elseif {[$box xMax] == [$die xMax]} {
        dict set sides [$bterm getName] east
    } elseif {[$box yMax] == [$die yMax]} {
        dict set sides [$bterm getName] north
    } elseif {[$box yMin] == [$die yMin]} {
        dict set sides [$bterm getName] south
    } else {
        dict set sides [$bterm getName] none
    }
}
set misplaced {}
set grouped {}
foreach {edge patterns span} $pin_groups {
    dict for {name side} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name] && $name ni $grouped} {
                lappend grouped $name
                if {$side ne $edge} {
                    lappend misplaced "$name on $side, not $edge"
                }
            }
        }
    }
}
foreach name [dict keys $sides] {
    if {$name ni $grouped} {
        lappend misplaced "$name in no pin group"
    }
}
verdict pins [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? "[llength $misplaced]: [join [lrange $misplaced 0 4] {; }]" : \
    "[dict size $sides] ports, each on its edge"}]

# CAPTURE BUS
# The first stage at the west end of the channel and the second at the east end, within the end islands' width.
set far {}
set stages 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[string match u_cap.stage_west_* $name]} {
        incr stages
        if {[um [$box xMax]] > $x0 + $end_island_width + 0.005} {
            lappend far $name
        }
    } elseif {[string match u_cap.stage_east_* $name]} {
        incr stages
        if {[um [$box xMin]] < $x1 - $end_island_width - 0.005} {
            lappend far $name
        }
    }
}
verdict capture [expr {$stages > 0 && ![llength $far]}] [expr {[llength $far] ? "[llength $far] of $stages stage registers away from their edge, first [lindex $far 0]" : \
    "$stages stage registers within $end_island_width um of their edge"}]

# LAYERS
set tech [ord::get_db_tech]
set top_level [[$tech findLayer met5] getRoutingLevel]
set problems {}
foreach layer [list $min_routing_layer $max_routing_layer $min_clock_layer $pin_layer_horizontal $pin_layer_vertical] {
    if {[$tech findLayer $layer] eq "NULL" || [[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        lappend problems "setting $layer is beyond met5"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {$level > $top_level || ($supply && [[$box getTechLayer] getName] ne "met5")} {
                lappend problems "[$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend problems "[$net getName] has grid shapes above met5"
            }
        }
    }
}
verdict layers [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : \
    "signals $min_routing_layer to $max_routing_layer, supply pins on met5"}]

# SCAN
# Every flip-flop must already be a scan flop; the chains are stitched after placement.
set plain {}
set scan 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__s(e)?df} $name]} {
        incr scan
    } elseif {[regexp {^sky130_fd_sc_hd__(e)?df} $name]} {
        lappend plain "[$inst getName] ($name)"
    }
}
verdict scan [expr {![llength $plain] && $scan > 0}] [expr {[llength $plain] ? "[llength $plain] flops not replaced, first [lindex $plain 0]" : \
    "$scan scan flops, no plain flop"}]

set report [open $env(REPORTS)/check_floorplan.txt w]
puts $report [join $lines "\n"]
puts $report [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
close $report
puts [join $lines "\n"]
if {$failures} {
    error "$failures floorplan checks failed"
}
