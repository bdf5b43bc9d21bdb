source flow/settings.tcl

read_db $env(IN)
source flow/kit.tcl
setup_design
set ::clock_tree_built 1
read_constraints $env(SDC)

set started [clock seconds]
set block [ord::get_db_block]
set reports $env(REPORTS)

# Extracts the named database in a session of its own, one SPEF a corner, and reads them.
proc read_extracted {database} {
    foreach corner $::corners {
        set spef [file rootname $::env(OUT)]_$corner.spef
        exec env IN=$database SPEF=$spef RULES=[dict get $::extraction_rules $corner] \
            openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
        read_spef -corner $corner $spef
        file delete $spef
    }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_placement_padding -masters $tie_master -left 1 -right 1

# Slew, capacitance and fanout misses at one corner, in that order.
proc limit_misses {corner} {
    lmap check {max_slew max_capacitance max_fanout} {
        tee -quiet -variable text [list report_check_types -$check -violators -scenes $corner]
        regexp -all -line {\(VIOLATED\)\s*$} $text
    }
}

# Nets over an antenna rule, with the report written beside the stage's others.
proc antenna_nets {report} {
    tee -quiet -variable text [list check_antennas -report_file $report]
    if {![regexp {Found (\d+) net violations} $text -> count]} {
        error "no net count in check_antennas output"
    }
    return $count
}

# One line of the summary, written at once, so that a stage that stops still shows how far it came.
proc note {line} {
    puts $::summary $line
    flush $::summary
}

proc write_figures {title} {
    note $title
    timing_summary $::summary
    lassign [limit_misses slow] slew capacitance fanout
    note "slow  misses: slew $slew  capacitance $capacitance  fanout $fanout"
}

# Master and location of every cell, and the pins of every signal net.
proc layout_state {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    return [list $cells $nets]
}

# Compares the layout with an earlier state. Returns the counts of added, removed, resized and moved cells,
# and the nets that must be routed again: those whose pins changed and those on a resized or moved cell.
proc layout_changes {state} {
    lassign $state cells nets
    lassign [layout_state] cells_now nets_now
    set counts [dict create added 0 removed 0 resized 0 moved 0]
    set touched [dict create]
    dict for {name now} $cells_now {
        if {![dict exists $cells $name]} {
            dict incr counts added
            continue
        }
        lassign [dict get $cells $name] master location
        lassign $now master_now location_now
        if {$master ne $master_now} {
            dict incr counts resized
        }
        if {$location ne $location_now} {
            dict incr counts moved
        }
        if {$master ne $master_now || $location ne $location_now} {
            foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [dict exists $nets_now [$net getName]]} {
                    dict set touched [$net getName] 1
                }
            }
        }
    }
    dict for {name pins} $cells {
        if {![dict exists $cells_now $name]} {
            dict incr counts removed
        }
    }
    dict for {name pins} $nets_now {
        if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
            dict set touched $name 1
        }
    }
    return [list $counts [dict keys $touched]]
}

# Removes the wires of the named nets, so that the routers lay them again. Returns how many had wires.
proc destroy_wires {names} {
    set destroyed 0
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    return $destroyed
}

# Runs a command with every placed cell LOCKED but the named ones, so that it moves only those and the cells
# it adds.
proc with_cells_locked {free command} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -sorted $free [$inst getName]] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    catch {uplevel 1 $command} result options
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return -options $options $result
}

# Detailed route of what has no wires, around what has. Returns the router's markers.
#
# The router stops (DRT-1231) on a wired pin that has no access point inside the routing cell (6.9 um) where
# its wire reaches it, also on nets that the repair did not touch. The nets of the stopped pins lose their
# wires and the route runs again, a bounded number of times. On release-3's layout every retry stopped on
# other pins, so after the last one every signal wire is destroyed and the route runs from the guides.
proc route_rest {name} {
    set report $::reports/eco_$name
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        incr unrouted [expr {[$net getWire] eq "NULL" && ![$net isSpecial] && [$net getTermCount] > 1}]
    }
    for {set try 0} {1} {incr try} {
        set begun [clock seconds]
        if {![catch {tee -file $report.log [list detailed_route -output_drc $report.rpt \
                -droute_end_iter $::detailed_route_passes -verbose 1]} message]} {
            break
        }
        set file [open $report.log]
        set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
        close $file
        if {![llength $pins]} {
            error $message
        }
        set nets {}
        if {$try < $::eco_access_retries} {
            foreach {- pin} $pins {
                # The router prints the database's name, whose brackets may or may not be escaped there.
                set slash [string last / $pin]
                set inst_name [string range $pin 0 [expr {$slash - 1}]]
                set inst [[ord::get_db_block] findInst $inst_name]
                if {$inst eq "NULL"} {
                    set inst [[ord::get_db_block] findInst [string map {\\ ""} $inst_name]]
                }
                if {$inst eq "NULL"} {
                    error "DRT-1231 names $pin, which is not in the database"
                }
                set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
                if {$net ne "NULL"} {
                    lappend nets [$net getName]
                }
            }
        } else {
            foreach net [[ord::get_db_block] getNets] {
                if {![$net isSpecial]} {
                    lappend nets [$net getName]
                }
            }
        }
        set destroyed [destroy_wires [lsort -unique $nets]]
        note [format "%s: DRT-1231 on %d pins, first %s, after %d s; %d nets lose their wires" $name \
            [expr {[llength $pins] / 2}] [lindex $pins 1] [expr {[clock seconds] - $begun}] $destroyed]
        incr unrouted $destroyed
        if {$try >= $::eco_access_retries} {
            set begun [clock seconds]
            tee -file $report.log [list detailed_route -output_drc $report.rpt \
                -droute_end_iter $::detailed_route_passes -verbose 1]
            break
        }
    }
    set file [open $report.rpt]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
    note [format "%s: %d nets routed anew, %d markers, %d s" $name $unrouted $markers \
        [expr {[clock seconds] - $begun}]]
    return $markers
}

# PARASITICS
# Extraction rewrites every wire of the database in path order, and the detailed router then reads a turn
# onto a point with an extension as one diagonal segment (DRT-1010, 481 nets of release-3's routed database).
# The routes are therefore extracted in a session of their own, and this session keeps the router's wires.
read_extracted $env(IN)
set summary [open $reports/eco_summary.txt w]
write_figures "before, extracted"
set initial [layout_state]
note "antenna nets [antenna_nets $reports/eco_antennas_0.txt]"

# TIMING REPAIR
# Off unless eco_timing_repair is set. On trial 4's routed layout the cells that it resized and moved stopped
# the detailed router (DRT-1231), and the route from the guides that followed began with 125,148 markers and
# still had 99,348 after three passes, against 41,920 and 16,280 for the first route of the same layout.
if {$eco_timing_repair} {
    # Slew, capacitance, fanout and length first, with the margins of every repair, then setup and hold, with
    # scan_en free so that the shift paths get hold repair too. Setup passes are bounded, since the table lookups
    # gain little from more. The incremental route is bounded as well, and what congestion it leaves goes to the
    # detailed router.
    global_route -start_incremental -congestion_iterations $repair_route_iterations -allow_congestion
    unset_case_analysis [get_ports scan_en]
    repair_electrical
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes $repair_setup_passes -verbose
    repair_timing -hold -hold_margin $repair_hold_margin -verbose
    set_case_analysis 0 [get_ports scan_en]

    # LEGALISATION
    # Only new and resized cells may move, and any cell found in the reserve.
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set reserve_left [expr {[$core xMin] + round($reserve_inset * $dbu)}]
    set reserve_bottom [expr {[$core yMin] + round($reserve_inset * $dbu)}]
    set reserve_right [expr {$reserve_left + round($reserve_width * $dbu)}]
    set reserve_top [expr {$reserve_bottom + round($reserve_height * $dbu)}]
    set free {}
    lassign $initial cells
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]
                || ([[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER} && [$box xMin] < $reserve_right
                && $reserve_left < [$box xMax] && [$box yMin] < $reserve_top && $reserve_bottom < [$box yMax])} {
            lappend free $name
        }
    }
    with_cells_locked [lsort $free] legalize
    global_connect
    lassign [layout_changes $initial] counts touched
    note "timing repair: [dict get $counts added] cells added, [dict get $counts resized] resized,\
        [dict get $counts removed] removed, [dict get $counts moved] moved; [llength $touched] nets touched,\
        [destroy_wires $touched] of them lose their wires"
    global_route -end_incremental -congestion_iterations $repair_route_iterations -allow_congestion
    note "[hand_on_congested_guides] congested guides handed on"
}

# ANTENNAS AND ROUTING
# ECO_ANTENNA_ROUNDS in the environment overrides the setting for one build. Release-5's base was finished
# with none, since its first antenna route kept 2,772 markers.
if {[info exists ::env(ECO_ANTENNA_ROUNDS)]} {
    set eco_antenna_rounds $::env(ECO_ANTENNA_ROUNDS)
}
# Diodes go in after any timing repair, so that they are judged on the routes that stay. Every cell but the
# new diodes is locked while the repair places them. The nets that lost their wires are judged only once the
# router has laid them again, so repair and route alternate a bounded number of rounds.
set markers 0
for {set round 0} {$round <= $eco_antenna_rounds} {incr round} {
    if {$round > 0} {
        set violations [antenna_nets $reports/eco_antennas_$round.txt]
        note "round $round: antenna nets $violations"
        if {$violations == 0 && $markers == 0} {
            break
        }
    }
    if {$round == $eco_antenna_rounds} {
        break
    }
    set state [layout_state]
    with_cells_locked {} {
        with_hard_reserve {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30}
    }
    global_connect
    lassign [layout_changes $state] counts touched
    note "round $round: [dict get $counts added] diodes, [dict get $counts moved] cells moved,\
        [llength $touched] nets touched, [destroy_wires $touched] of them lose their wires"
    set markers [route_rest route_$round]
}
check_placement -verbose
write_db $env(OUT)

# REPORTS
read_extracted $env(OUT)
write_figures "after, extracted"
lassign [layout_changes $initial] counts touched
note "in all: [dict get $counts added] cells added, [dict get $counts resized] resized,\
    [dict get $counts removed] removed, [dict get $counts moved] moved; [llength $touched] nets touched"
note "runtime [expr {([clock seconds] - $started) / 60}] min"
close $summary
tee -append -file $reports/eco_summary.txt report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/eco_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/eco_hold.txt
