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
# middle band and wired across it. Each stage is held to a region at its end of the channel: the end island
# and the rows beside it within the pins' span.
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
set margin [expr {round($channel_pin_margin * $dbu)}]
set width [expr {round($end_island_width * $dbu)}]
foreach {stage left right} [list west [$core xMin] [expr {[$core xMin] + $width}] east [expr {[$core xMax] - $width}] [$core xMax]] {
    set region [odb::dbRegion_create $block cap_$stage]
    odb::dbBox_create $region $left [expr {$channel_low - $margin}] $right [expr {$channel_high + $margin}]
    set group [odb::dbGroup_create $region cap_$stage]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match u_cap.stage_${stage}_* [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    puts "capture stage $stage: $members registers held to their end of the channel"
    if {!$members} {
        error "no register of capture stage $stage"
    }
}

set_placement_padding -masters $tie_master -left 1 -right 1
global_placement -timing_driven -timing_driven_net_reweight_overflow $reweight_overflow -density $place_density

foreach blockage $gap_blockages {
    odb::dbBlockage_destroy $blockage
}

write_db $env(OUT)
