source flow/settings.tcl

read_db $env(IN)
source flow/kit.tcl
setup_design
read_constraints $env(SDC)

# Synthesis buffers go first: timing-driven placement rebuffers every net, which took 23 minutes here with them
# in and 6 without.
remove_buffers

# MACRO GAPS
# The placer packs logic into the gaps between neighbouring macros, and global routing then overflows at their
# mouths. A partial blockage over each gap and its mouths holds them to a low density during global placement
# only, so the wrappers' request registers still find room beside the side pins while most tracks stay free
# for the wires that pass. The detailed placer would take it as a hole in the rows, so it goes again after.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($gap_blockage_reach * $dbu)}]
set widest [expr {round((max($macro_gap, $buffer_gap) + 1.0) * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set gap_blockages {}
foreach west $boxes {
    lassign $west west_x0 west_y0 west_x1 west_y1
    foreach east $boxes {
        lassign $east east_x0 east_y0 east_x1 east_y1
        if {$east_x0 > $west_x1 && $east_x0 - $west_x1 <= $widest && $east_y0 < $west_y1 && $west_y0 < $east_y1} {
            set blockage [odb::dbBlockage_create $block $west_x1 [expr {min($west_y0, $east_y0) - $reach}] \
                $east_x0 [expr {max($west_y1, $east_y1) + $reach}]]
            $blockage setMaxDensity $gap_blockage_density
            lappend gap_blockages $blockage
        }
    }
}
puts "[llength $gap_blockages] macro gaps held to $gap_blockage_density% density"

# CHANNEL ISLANDS
# The islands inside the channel are for the capture bus's repeaters. Logic placed there wires across the
# channel, whose met3 tracks the bus needs, so global placement leaves them empty. The end islands hold the
# bus registers and pin buffers and stay open.
set core [$block getCoreArea]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[string match *_island* [$row getName]] && [$box xMin] > [$core xMin] && [$box xMax] < [$core xMax]} {
        lappend gap_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# CAPTURE BUS REGISTERS
# The bus's first register belongs at its west pins and the second at its east pins, with the whole cycle
# between them for the crossing. Left to the placer, the first stage spread over the full width of the
# middle band and wired across it, and a region for each stage made the placer diverge. So each stage is
# placed here, fixed, in the sites nearest its end of the channel: the end island and the rows beside it
# within the pins' span, each register in the free site next in height order to its pin.
set channel_low ""
set channel_high ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[string match *_island* [$row getName]] && [$box xMin] == [$core xMin]} {
        set channel_low [expr {$channel_low eq "" ? [$box yMin] : min($channel_low, [$box yMin])}]
        set channel_high [expr {$channel_high eq "" ? [$box yMax] : max($channel_high, [$box yMax])}]
    }
}
if {$channel_low eq ""} {
    error "no end island in the channel"
}
set low [expr {$channel_low - round($channel_pin_margin * $dbu)}]
set high [expr {$channel_high + round($channel_pin_margin * $dbu)}]
set width [expr {round($end_island_width * $dbu)}]

# Pin height of a register's port: the D input's for the first stage, the output's for the second.
proc port_height {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    error "[$inst getName]/$pin reaches no port"
}

foreach {stage pin left right} [list west D [$core xMin] [expr {[$core xMin] + $width}] \
                                     east Q [expr {[$core xMax] - $width}] [$core xMax]] {
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match u_cap.stage_${stage}_* [$inst getName]]} {
            lappend registers [list [port_height $inst $pin] $inst]
        }
    }
    if {![llength $registers]} {
        error "no register of capture stage $stage"
    }
    # Each site is as wide as the strongest drive of the register's cell, since repair may upsize it in place.
    set base [regsub {_[0-9]+$} [[[lindex $registers 0 1] getMaster] getName] ""]
    set cell_width 0
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp "^${base}_\\d+\$" [$master getName]]} {
                set cell_width [expr {max($cell_width, [$master getWidth])}]
            }
        }
    }

    # Free sites in the span, from the edge inward, avoiding the taps already placed.
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $low && [$box yMin] < $high} {
                lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set slots {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $low || [$box yMax] > $high || [$box xMax] <= $left || [$box xMin] >= $right} {
            continue
        }
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set x [expr {max($left, [$box xMin])}]
        set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
        while {$x + $cell_width <= min($right, [$box xMax])} {
            set clear 1
            foreach other $taken {
                lassign $other x0 y0 x1 y1
                if {$x < $x1 && $x0 < $x + $cell_width && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                    set clear 0
                    set x [expr {$origin + (($x1 - $origin + $site - 1) / $site) * $site}]
                    break
                }
            }
            if {$clear} {
                lappend slots [list [$box yMin] $x [$row getOrient]]
                set x [expr {$x + $cell_width}]
            }
        }
    }
    if {[llength $slots] < [llength $registers]} {
        error "capture stage $stage: [llength $registers] registers for [llength $slots] sites"
    }

    # The slots nearest the middle of the pins' span are used, in height order.
    set registers [lsort -integer -index 0 $registers]
    set middle [expr {([lindex $registers 0 0] + [lindex $registers end 0]) / 2}]
    set slots [lrange [lsort -command [list apply {{middle a b} {
        expr {abs([lindex $a 0] - $middle) - abs([lindex $b 0] - $middle)}
    }} $middle] $slots] 0 [expr {[llength $registers] - 1}]]
    set slots [lsort -integer -index 0 [lsort -integer -index 1 $slots]]
    foreach register $registers slot $slots {
        set inst [lindex $register 1]
        lassign $slot y x orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
    puts "capture stage $stage: [llength $registers] registers fixed at their end of the channel"
}

# Routability-driven as well: the readers' multiplexers above the south row packed to 0.35 even at a lower
# target, and detailed routing failed there on met1 shorts. Inflating the congested cells spreads them.
set_placement_padding -masters $tie_master -left 1 -right 1
global_placement -timing_driven -routability_driven -timing_driven_net_reweight_overflow $reweight_overflow \
    -density $place_density

# UNIT ANCHORS
# A unit whose cells the placer splits across a macro row wires its paths around the macros, which the placement
# estimate counts at their straight span: release-4's enhanced outer encoder crossed the north row three times
# in one path and missed setup by 1.66 ns at ss. Its registers are therefore laid out again in their band,
# in the order that the first placement gave them, and held there while the placement runs a second time, so
# that their logic follows. They are free again for legalisation and repair. A region for the unit made the
# placer diverge, as it had for the capture bus.
proc macro_box {name} {
    set inst [[ord::get_db_block] findInst $name.$::macro_cell]
    if {$inst eq "NULL"} {
        error "no macro $name.$::macro_cell"
    }
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [expr {round($macro_halo * $dbu)}]
set margin [expr {round(10.0 * $dbu)}]
lassign [macro_box [lindex $south_row 0]] south_x0 - - south_y1
lassign [macro_box [lindex $north_row 0]] north_x0 - - north_y1
lassign [macro_box [lindex $north_row 2]] - - north_x1 -
set reserve_top [expr {[$core yMin] + round(($reserve_inset + $reserve_height) * $dbu)}]
set bands [dict create \
    west  [list [expr {[$core xMin] + $margin}] [expr {$reserve_top + $margin}] \
               [expr {$south_x0 - $halo - $margin}] [expr {$south_y1 - $margin}]] \
    north [list [expr {$north_x0 + $margin}] [expr {$north_y1 + $halo + $margin}] \
               [expr {$north_x1 - $margin}] [expr {[$core yMax] - $margin}]] \
    reserve [list [expr {[$core xMin] + round($reserve_inset * $dbu) + $margin}] \
               [expr {[$core yMin] + round($reserve_inset * $dbu) + $margin}] \
               [expr {[$core xMin] + round(($reserve_inset + $reserve_width) * $dbu) - $margin}] \
               [expr {$reserve_top - $margin}]]]

set anchors {}
foreach {unit band} $placement_anchors {
    lassign [dict get $bands $band] x0 y0 x1 y1
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match $unit.* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            lassign [$inst getLocation] x y
            lappend registers [list $x $y $inst]
        }
    }
    if {![llength $registers]} {
        error "no placed cell of $unit"
    }

    # A grid with the band's aspect, filled row by row in the first placement's height order, and each row in
    # its order across.
    set count [llength $registers]
    set rows [expr {max(1, round(sqrt($count * double($y1 - $y0) / ($x1 - $x0))))}]
    set columns [expr {int(ceil(double($count) / $rows))}]
    set registers [lsort -integer -index 1 $registers]
    for {set row 0} {$row < $rows} {incr row} {
        set line [lsort -integer -index 0 [lrange $registers [expr {$row * $columns}] \
            [expr {($row + 1) * $columns - 1}]]]
        set y [expr {$y0 + round(($row + 0.5) * ($y1 - $y0) / $rows)}]
        set column 0
        foreach register $line {
            set x [expr {$x0 + round(($column + 0.5) * ($x1 - $x0) / [llength $line])}]
            set inst [lindex $register 2]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend anchors $inst
            incr column
        }
    }
    puts "$unit: $count registers held in the $band band, $rows rows"
}
global_placement -timing_driven -routability_driven -timing_driven_net_reweight_overflow $reweight_overflow \
    -density $place_density
foreach inst $anchors {
    $inst setPlacementStatus PLACED
}

foreach blockage $gap_blockages {
    odb::dbBlockage_destroy $blockage
}

write_db $env(OUT)
