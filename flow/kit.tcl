set_thread_count $::env(THREADS)

# TIMING LIBRARIES
# Slow and fast unless CORNERS names others; the typical corner serves the hand-off models. Clock figures are
# taken with one corner loaded, because with two a latency can mix them.
set ::corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
set corner_libraries [dict create slow $::env(SLOW_CORNER) typical $::env(TYPICAL_CORNER) fast $::env(FAST_CORNER)]
define_corners {*}$::corners
foreach corner $::corners {
    read_liberty -corner $corner $::env(CELL_LIBS)/sky130_fd_sc_hd__[dict get $corner_libraries $corner].lib
    foreach name $::env(SRAMS) {
        read_liberty -corner $corner $::env(KIT_COPY)/$name\_$::env(SRAM_CORNER).lib
    }
}

# DESIGN SET-UP
# Wires are estimated on met2 and met3, since most nets here are long.
proc setup_design {} {
    set_dont_use [get_lib_cells [lmap pattern $::env(DONT_USE) {string cat */ $pattern}]]
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock -layers {met4 met5}
}

# Reads the mode's SDC and stops on a name that matches nothing or on anything left unconstrained.
# Asynchronous inputs carry a path delay bound in place of an input delay, and scan pins wait for the chains.
proc read_constraints {sdc} {
    global asynchronous_inputs unstitched_pins
    tee -variable messages [list read_sdc $sdc]
    set unmatched [regexp -all -line -inline {^\[WARNING STA-\d+\].*} $messages]
    if {[llength $unmatched]} {
        error "$sdc: [llength $unmatched] warnings, first: [lindex $unmatched 0]"
    }
    set allowed [list -unconstrained_endpoints $unstitched_pins -no_input_delay $asynchronous_inputs \
        -no_output_delay {} -no_clock {} -loops {} -generated_clocks {}]
    foreach {check exempt} $allowed {
        tee -quiet -variable findings [list check_setup -verbose $check]
        foreach line [split $findings "\n"] {
            set name [string trim $line]
            if {$name eq "" || [string match "Warning:*" $name]} {
                continue
            }
            if {![llength [lmap pattern $exempt {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
                error "$sdc: check_setup $check finds $name"
            }
        }
    }
}

# Stops on a macro outside the core, off the manufacturing grid, unplaced or overlapping another.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isPlaced]} {
            error "macro $name is not placed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach {other x0 y0 x1 y1} $boxes {
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Stops on a supply pin off its net or a supply net that is not one connected grid.
proc check_supplies {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
                error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
    foreach net {VPWR VGND} {
        check_power_grid -net $net
    }
}

# Setup and hold WNS and TNS at both corners, one line each.
proc timing_summary {file} {
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            puts $file [format "%-5s %-5s WNS %7.3f ns  TNS %9.3f ns" $corner $check \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
}

# Runs a command with the reserve made hard. The detailed placer, and antenna repair when it places its
# diodes, ignore a soft blockage. Hard for good, the reserve would cut the rows and leave its taps outside them.
proc with_hard_reserve {command} {
    set block [ord::get_db_block]
    set holes {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend holes [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    catch {uplevel 1 $command} result options
    foreach hole $holes {
        odb::dbBlockage_destroy $hole
    }
    return -options $options $result
}

# Slew, capacitance, fanout and wire length, with the margins of the settings.
proc repair_electrical {} {
    global max_wire_length repair_slew_margin repair_cap_margin
    repair_design -max_wire_length $max_wire_length -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
}

# Detailed placement that keeps out of the reserve.
proc legalize {} {
    with_hard_reserve detailed_placement
}

# Guides that an incremental route left over capacity become plain guides, since the detailed router refuses
# congested ones (DRT-0352). What it cannot clear stays in its markers for sign-off. Returns their number.
proc hand_on_congested_guides {} {
    set congested {}
    foreach net [[ord::get_db_block] getNets] {
        foreach guide [$net getGuides] {
            if {[$guide isCongested]} {
                lappend congested $net $guide
            }
        }
    }
    foreach {net guide} $congested {
        set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
        $copy setIsConnectedToTerm [$guide isConnectedToTerm]
        $copy setIsJumper [$guide isJumper]
        odb::dbGuide_destroy $guide
    }
    return [expr {[llength $congested] / 2}]
}
