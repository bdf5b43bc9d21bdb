# One step of the ECO on the routed database, in a session of its own: flow/eco.sh runs the steps in order and
# reads each one's status file. ECO_STEP names the step, IN and OUT the databases, STATUS the status file.
source flow/settings.tcl

read_db $env(IN)
source flow/kit.tcl
setup_design
set ::clock_tree_built 1
read_constraints $env(SDC)

set started [clock seconds]
# Setup slack that the timing rounds aim for on their estimate, above zero (see the timing step).
set eco_setup_margin 0.1
# Antenna ratio margin of the antenna repair, in percent of each limit.
set antenna_margin 30
set block [ord::get_db_block]
set reports $env(REPORTS)
set step $env(ECO_STEP)

# Extracts the named database in a session of its own, one SPEF a corner, and reads them.
proc read_extracted {database} {
    foreach corner $::corners {
        set spef [file dirname $::env(STATUS)]/extracted_$corner.spef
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

# One line of the summary, appended at once, so that a stage that stops still shows how far it came.
proc note {line} {
    set file [open $::reports/eco_summary.txt a]
    puts $file $line
    close $file
}

# The step's result for the driver: a word and a count.
proc status {word {count 0}} {
    set file [open $::env(STATUS) w]
    puts $file "$word $count"
    close $file
}

proc write_figures {title} {
    note $title
    set file [open $::reports/eco_summary.txt a]
    timing_summary $file
    close $file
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

# Runs a command with design_is_routed answering 0, so that repair_timing keeps the parasitics source that the
# step set (placement) instead of setting detailed_routing on a routed design (see the timing step).
proc with_placement_source {command} {
    rename ::design_is_routed ::design_is_routed_openroad
    proc ::design_is_routed {args} {
        return 0
    }
    catch {uplevel 1 $command} message options
    rename ::design_is_routed {}
    rename ::design_is_routed_openroad ::design_is_routed
    return -options $options $message
}

# The named diodes that stand within a tie cell's padding (one site each side, as set above) are legalised
# again, with every other cell locked. Returns their names.
proc free_diodes_by_ties {names} {
    global tie_master
    set block [ord::get_db_block]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set ties [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tie_master} {
            set box [$inst getBBox]
            dict lappend ties [$box yMin] [list [expr {[$box xMin] - $site}] [expr {[$box xMax] + $site}]]
        }
    }
    set crowded {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        if {![dict exists $ties [$box yMin]]} {
            continue
        }
        foreach span [dict get $ties [$box yMin]] {
            if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
                lappend crowded $name
                $inst setPlacementStatus PLACED
                break
            }
        }
    }
    if {[llength $crowded]} {
        with_cells_locked [lsort $crowded] legalize
    }
    return $crowded
}

# Nets whose pins the router stopped on (DRT-1231), from its log.
proc stopped_nets {log} {
    set file [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
    set nets {}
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
    return [list [expr {[llength $pins] / 2}] [lindex $pins 1] [lsort -unique $nets]]
}

# The clock network: the nets from the clock ports through buffers, inverters and clock gates to the clock
# pins, found by tracing the database.
proc clock_nets {} {
    set block [ord::get_db_block]
    set found [dict create]
    set queue {}
    foreach port {clk ctrl_clk} {
        lappend queue [[$block findBTerm $port] getNet]
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $found [$net getName]]} {
            continue
        }
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match *dlclkp* [$master getName]])} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [dict values $found]
}

# The routing layer above the named one.
proc next_routing_layer {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    return [[[ord::get_db_tech] findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]] getName]
}

# Nets that an antenna report gives over a rule.
proc antenna_net_names {report} {
    set file [open $report]
    set names {}
    set net ""
    foreach line [split [read $file] \n] {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            continue
        }
        if {[string match *VIOLATED* $line]} {
            lappend names $net
        }
    }
    close $file
    return [lsort -unique $names]
}

# Clock pins that an antenna report gives over a rule, as {net pin} pairs.
proc clock_antenna_pins {report} {
    set clocks [dict create]
    foreach net [clock_nets] {
        dict set clocks [$net getName] 1
    }
    set file [open $report]
    set pairs [dict create]
    set net ""
    foreach line [split [read $file] \n] {
        if {[regexp {^Net: (\S+)} $line -> net] || [regexp {^  Pin:\s+(\S+)} $line -> pin]} {
            continue
        }
        if {[string match *VIOLATED* $line] && [dict exists $clocks $net]} {
            dict set pairs [list $net $pin] 1
        }
    }
    close $file
    return [dict keys $pairs]
}

# The database's instance terminal for a pin name that the timer prints, whose brackets may or may not be
# escaped there, or NULL for a port.
proc printed_iterm {pin} {
    set slash [string last / $pin]
    if {$slash < 0} {
        return NULL
    }
    set block [ord::get_db_block]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set plain [string map {\\ ""} $name]
    set inst NULL
    foreach candidate [list $name $plain [string map {[ \\[ ] \\]} $plain]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            break
        }
    }
    if {$inst eq "NULL"} {
        error "the timer names $pin, which is not in the database"
    }
    return [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
}

# The strongest master of a cell's family that is stronger than its own, up to a drive of 16 for buffers and
# inverters and 8 for the rest, or "" if none is.
proc stronger_master {master} {
    if {![regexp {^(.*)_(\d+)$} [$master getName] -> family drive]} {
        return ""
    }
    set best ""
    set best_drive $drive
    set limit [expr {[regexp {__(buf|inv|clkbuf|clkinv)$} $family] ? 16 : 8}]
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {[string first ${family}_ $name] != 0} {
                continue
            }
            set size [string range $name [string length ${family}_] end]
            if {![string is digit -strict $size] || $size <= $best_drive || $size > $limit
                    || ![llength [get_lib_cells -quiet */$name]]
                    || [llength [lmap pattern $::env(DONT_USE) {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
                continue
            }
            set best $candidate
            set best_drive $size
        }
    }
    return $best
}

# Rebuilds runs of repeaters on the worst path to each endpoint whose setup slack is below the given one. The placement stage's electrical
# repair lays a net from a weak driver far across the block as a run of small buffers a few tens of um apart:
# on release-8's framing revision, a222oi_1 _51014_ in u_tables reached its and4 760 um away through 24
# buffers (clkbuf_1 to buf_2, 26 to 31 um apart, 0.009 pF each), 5.3 ns of the path that missed setup by
# 0.242 ns on the global routes. The repair spaced them by the capacitance that the first driver may carry
# (with weak buffers barred it gave the same spacing with buf_6), and the timing repair neither removes nor
# resizes such a run. A run of at least min_run buffers, each driving only the next, whose ends lie more than
# 200 um apart is removed, and buf_8 repeaters take its place: one beside the run's driver and one every
# repeater_spacing um of the run's length, each at the removed buffer nearest that point, which lay on the
# run's route. Returns the number of runs rebuilt.
proc rebuild_repeater_chains {slack min_run repeater_spacing} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rebuilt 0
    set seen [dict create]
    set clocks [dict create]
    foreach net [clock_nets] {
        dict set clocks [$net getName] 1
    }
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $slack -sort_by_slack] {
        # The path lists its pins from the endpoint back.
        set items {}
        foreach pin [lreverse [[$path_end path] pins]] {
            set iterm [printed_iterm [get_full_name $pin]]
            if {$iterm ne "NULL"} {
                lappend items $iterm
            }
        }
        # Runs of buffers: pairs of input and output pins on one instance whose output net has one load.
        set run {}
        set runs {}
        for {set i 0} {$i < [llength $items]} {incr i} {
            set iterm [lindex $items $i]
            set inst [$iterm getInst]
            set next [lindex $items [expr {$i + 1}]]
            set buffer [expr {[$iterm isInputSignal] && $next ne "" && [$next getInst] eq $inst
                && [regexp {__(buf|clkbuf|dlymetal6s2s|dlymetal6s4s|dlymetal6s6s|clkdlybuf4s\d+|dlygate4sd\d+)_\d+$} \
                    [[$inst getMaster] getName]]
                && [llength [lmap load [[$next getNet] getITerms] {expr {[$load isInputSignal] ? 1 : [continue]}}]] == 1
                && ![llength [[$next getNet] getBTerms]] && ![dict exists $clocks [[$next getNet] getName]]}]
            if {$buffer} {
                lappend run [list [lindex $items [expr {$i - 1}]] $inst [lindex $items [expr {$i + 2}]]]
                incr i
                continue
            }
            if {[llength $run] >= $min_run} {
                lappend runs $run
            }
            set run {}
        }
        foreach run $runs {
            set driver [lindex $run 0 0]
            set load [lindex $run end 2]
            set names [lmap element $run {[lindex $element 1] getName}]
            if {$driver eq "" || $load eq "" || [dict exists $seen [lindex $names 0]]} {
                continue
            }
            lassign [$driver getAvgXY] - dx dy
            lassign [$load getAvgXY] - lx ly
            set span [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}]
            if {$span <= 200} {
                continue
            }
            set places [lmap element $run {[lindex $element 1] getLocation}]
            foreach name $names {
                dict set seen $name 1
            }
            # Length along the run, from the driver, at each removed buffer.
            set along {}
            set total 0.0
            lassign [list $dx $dy] px py
            foreach place $places {
                lassign $place x y
                set total [expr {$total + (abs($x - $px) + abs($y - $py)) / double($dbu)}]
                lappend along $total
                lassign $place px py
            }
            set total [expr {$total + (abs($lx - $px) + abs($ly - $py)) / double($dbu)}]
            set count [expr {max(1, int(ceil($total / $repeater_spacing)))}]
            set sites {}
            for {set k 0} {$k < $count} {incr k} {
                set target [expr {$k * $total / $count}]
                set best 0
                for {set j 1} {$j < [llength $along]} {incr j} {
                    if {abs([lindex $along $j] - $target) < abs([lindex $along $best] - $target)} {
                        set best $j
                    }
                }
                if {[lsearch -exact $sites $best] < 0} {
                    lappend sites $best
                }
            }
            set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
            # remove_buffers with no name, or one that matches nothing, removes every buffer, the clock tree's too.
            if {[llength $names] < $min_run || [llength [lmap name $names {expr {[$block findInst $name] eq "NULL" ? 1 : [continue]}}]]} {
                error "repeater run after $driver_name: names [join $names { }] do not all name instances"
            }
            remove_buffers {*}$names
            set net [$driver getNet]
            if {$net eq "NULL" || [$load getNet] ne $net} {
                error "rebuilding the run after $driver_name: its driver and load are not on one net"
            }
            # From the load back to the driver, each new repeater takes every load of the driver's net.
            foreach j [lreverse $sites] {
                lassign [lindex $places $j] x y
                set name eco_chain_${rebuilt}_$j
                insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_8 \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name $name -net_name $name
                set net [$driver getNet]
            }
            note [format "repeater run after %s: %d buffers over %.0f um removed, %d buf_8 placed" $driver_name \
                [llength $names] $total [llength $sites]]
            incr rebuilt
        }
    }
    return $rebuilt
}

# Legalises the new and resized cells with every other cell locked, and removes the wires of every net whose
# pins changed or moved, so that the incremental global route gives them guides and the router lays them anew.
proc settle {initial what} {
    lassign $initial cells
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
            lappend free $name
        }
    }
    with_cells_locked [lsort $free] legalize
    global_connect
    lassign [layout_changes $initial] counts touched
    note "$what: [dict get $counts added] cells added, [dict get $counts resized] resized,\
        [dict get $counts removed] removed, [dict get $counts moved] moved; [llength $touched] nets touched,\
        [destroy_wires $touched] of them lose their wires"
}

switch $step {
    before {
        # PARASITICS
        # Extraction rewrites every wire of the database in path order, and the detailed router then reads a turn
        # onto a point with an extension as one diagonal segment (DRT-1010, 481 nets of release-3's routed
        # database). The routes are therefore extracted in a session of their own, and the ECO keeps the router's
        # wires.
        read_extracted $env(IN)
        write_figures "before, extracted"
        note "antenna nets [antenna_nets $reports/eco_antennas_0.txt]"
        status done
    }
    electrical {
        # SLEW AND CAPACITANCE ON THE EXTRACTED ROUTES
        # Release-5 left 24 slew and 2 capacitance pins over at ss on the base's routes, and 17 and 4 on the
        # framing revision's, where the estimate at global route had passed them. Only new and resized cells
        # move. The incremental global route gives the changed nets their guides.
        # Nets that the repair makes have no extracted parasitics: with placement estimates as the source they are
        # estimated from their own trees. Without it they fell back to wire-load models, and the repair drove
        # 700 um nets with clkbuf_1 (release-5's base: 40 slew and 9 capacitance misses after it, against 20 and 2).
        # With the estimates as the source, release-6 still left 17 slew pins on the base and 13 on the framing
        # revision on nets that the repair did not change, although their extracted slew was over the limit. It
        # is not the estimates: on release-7's base the repair left the same 26 of 49 slew misses with the SPEF
        # alone (runs/release-7.rst). The driver step below mends those nets; eco_electrical_repair is off.
        estimate_parasitics -placement
        read_extracted $env(IN)
        set initial [layout_state]
        global_route -start_incremental -congestion_iterations $repair_route_iterations -allow_congestion
        repair_electrical
        settle $initial "electrical repair"
        global_route -end_incremental -congestion_iterations $repair_route_iterations -allow_congestion
        note "[hand_on_congested_guides] congested guides handed on"
        write_db $env(OUT)
        status route
    }
    timing {
        # SETUP AND HOLD ON THE EXTRACTED ROUTES
        # After the electrical repair, whose resized drivers left hold misses of up to 0.095 ns on release-6's
        # base (scan paths into u_core.u_ldpc from the west band, with 1.2 ns of clock skew between them). On
        # trial 4 the route after this repair stopped on DRT-1231 and was retried in the same session, whose router
        # then kept its markers (see route below). Setup passes are bounded. The nets that the repair makes are
        # estimated from placement, as in the electrical repair. The estimate and the routes that follow differ:
        # on release-6's framing revision the first round's repair ended at +0.007 ns on its estimate and the
        # routes read -0.241 ns, so further rounds start from the routes (eco_timing_rounds). The second round
        # took it to -0.068 ns on its routes, so the repair aims eco_setup_margin above zero on its estimate;
        # on release-7's framing revision the two rounds with that margin ended at -0.100 ns on their routes.
        estimate_parasitics -placement
        read_extracted $env(IN)
        # A round with no setup or hold miss at any corner, shift paths included, changes nothing.
        unset_case_analysis [get_ports scan_en]
        set worst {}
        foreach corner $::corners {
            set scene [sta::find_scene $corner]
            lappend worst [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
                [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        }
        if {[tcl::mathfunc::min {*}$worst] >= 0} {
            note "timing repair: no setup or hold miss (worst [tcl::mathfunc::min {*}$worst] ns)"
            status clean
            exit
        }
        set initial [layout_state]
        # The global router is opened and closed once before any edit. Without that, the first cell swap of the
        # repair stopped with a segmentation fault in the router's net callback (grt::GlobalRouter::addDirtyNet)
        # in the second round on release-13's base, where no repeater run had been rebuilt first. On the same
        # database the repair ran through once the router had been opened and closed, with and without rebuilt
        # runs ahead of it. The nets whose wires the callback removes are routed with the others.
        global_route -start_incremental -congestion_iterations $repair_route_iterations -allow_congestion
        global_route -end_incremental -congestion_iterations $repair_route_iterations -allow_congestion
        # The estimate above is taken from placement again after the router's open and close, and the repair is
        # kept to it. On a routed design repair_timing sets the source to detailed_routing, and its moves then build
        # a net's tree from the net's global route; after the router's open and close only the nets that had no
        # wires have whole global routes. On release-15's base database the repair so stopped on RSZ-0074 on
        # u_superpos.beat_is_q (a route reaching 1 of its 2 pins) with that net set dont_touch, and with
        # -skip_buffering; release-16's base stopped on the same net. While the repair runs, OpenROAD's
        # design_is_routed answers 0 (with_placement_source), so that the repair builds trees from placement; so
        # run, release-16b's base went through two timing rounds and ended at +0.021 ns at ss on its routes.
        est::set_parasitics_src placement
        # Runs of small repeaters first, which the repair itself neither removes nor resizes (see the procedure):
        # on release-8's framing revision one such run was 5.3 ns of the worst path on its global routes. The new
        # repeaters are legalised with the repair's cells.
        set runs [rebuild_repeater_chains $eco_setup_margin 4 400]
        note "timing repair: $runs repeater runs rebuilt"
        # The repair runs outside an incremental global route. Inside one on the routed database, remove_buffers
        # stopped with GRT-0703 (release-9's framing revision), and so did the repair itself on release-13's base
        # after two rebuilt runs. The changed nets lose their wires when the cells settle, and a global route of
        # the nets without wires gives them guides, as in the antenna rounds.
        # Pin swaps are left out. A swapped net keeps its wires and its extracted parasitics, which the timer
        # then misreads: on release-14's base the second and third rounds gained 0.19 and 0.22 ns on their estimate
        # from swaps on 2 instances, and their routes read -0.090 and -0.085 ns. Without swaps the same round
        # on release-14's ECO database resized one cell, and its routes read +0.133 ns, as its estimate did.
        with_placement_source {
            repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin -repair_tns 100 \
                -max_passes $repair_setup_passes -verbose
            repair_timing -hold -hold_margin $repair_hold_margin -verbose
        }
        set_case_analysis 0 [get_ports scan_en]
        settle $initial "timing repair"
        global_route -congestion_iterations $repair_route_iterations -allow_congestion
        note "[hand_on_congested_guides] congested guides handed on"
        write_db $env(OUT)
        status route
    }
    drivers {
        # SLEW AND CAPACITANCE BY THEIR DRIVERS, JUDGED ON THE EXTRACTED ROUTES ALONE
        # Release-6 left 17 slew pins over at ss on three nets of the base and 13 slew and 3 capacitance pins on
        # the framing revision's, on nets that the electrical repair had not changed. In this step no estimate is
        # made, so every net is judged on its extracted parasitics, at every corner. A net whose loads are over
        # a limit while its driver's pin is not gets a repeater for those loads; otherwise the driver takes the
        # strongest master of its family (stronger_master), and one that has no stronger master, such as a
        # macro's output, gets a buf_8 at its pin that takes over the net's loads. Clock nets are left to the
        # tree. Only the resized and new cells move. flow/eco.sh runs the step twice, each with its route.
        read_extracted $env(IN)
        set clocks [dict create]
        foreach net [clock_nets] {
            dict set clocks [$net getName] 1
        }
        set drivers [dict create]
        set driver_over [dict create]
        set far_loads [dict create]
        set skipped {}
        foreach corner $::corners {
            foreach check {max_slew max_capacitance} {
                tee -quiet -variable text [list report_check_types -$check -violators -scenes $corner]
                foreach line [split $text \n] {
                    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin]} {
                        continue
                    }
                    set iterm [printed_iterm $pin]
                    if {$iterm eq "NULL"} {
                        lappend skipped "$pin (port)"
                        continue
                    }
                    set net [$iterm getNet]
                    if {[dict exists $clocks [$net getName]]} {
                        lappend skipped "$pin (clock net)"
                        continue
                    }
                    set driver ""
                    foreach candidate [$net getITerms] {
                        if {[$candidate isOutputSignal]} {
                            set driver $candidate
                        }
                    }
                    if {$driver eq ""} {
                        lappend skipped "$pin (net driven by a port)"
                        continue
                    }
                    dict lappend drivers [$net getName] "$corner $check $pin"
                    dict set driver_of [$net getName] $driver
                    if {$iterm eq $driver} {
                        dict set driver_over [$net getName] 1
                    } elseif {![dict exists $far_loads [$net getName]] || $iterm ni [dict get $far_loads [$net getName]]} {
                        dict lappend far_loads [$net getName] $iterm
                    }
                }
            }
        }
        set file [open $reports/eco_drivers.txt w]
        foreach line [lsort -unique $skipped] {
            puts $file "left: $line"
        }
        if {![dict size $drivers]} {
            close $file
            note "driver repair: no net over a limit but [llength [lsort -unique $skipped]] pins on clock nets and ports"
            status clean
            exit
        }
        set initial [layout_state]
        global_route -start_incremental -congestion_iterations $repair_route_iterations -allow_congestion
        set resized 0
        set buffered 0
        set repeated 0
        set dbu [$block getDbUnitsPerMicron]
        dict for {name misses} $drivers {
            set driver [dict get $driver_of $name]
            set inst [$driver getInst]
            set master [$inst getMaster]
            set stronger [stronger_master $master]
            if {![dict exists $driver_over $name]} {
                # Only loads are over the limit and the driver's own pin is not: the wire's resistance sets
                # their slew, which a stronger driver does not mend (release-7's net10845 kept 1.53 ns at
                # ss after its driver was taken to buf_16). A repeater at the centre of those loads takes them.
                set loads [dict get $far_loads $name]
                set x 0.0
                set y 0.0
                foreach iterm $loads {
                    set box [[$iterm getInst] getBBox]
                    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                }
                set x [expr {$x / [llength $loads]}]
                set y [expr {$y / [llength $loads]}]
                set pins [lmap iterm $loads {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
                insert_buffer -net $name -load_pins $pins -buffer_cell sky130_fd_sc_hd__buf_8 -location [list $x $y] \
                    -buffer_name eco_repeat_$repeated -net_name eco_repeat_$repeated
                puts $file [format "%s: buf_8 eco_repeat_%d* at (%.1f, %.1f) takes %d loads from %s (%s); %s" $name \
                    $repeated $x $y [llength $loads] [$inst getName] [$master getName] [lsort -unique $misses]]
                incr repeated
            } elseif {$stronger ne "" && ![$master isBlock]} {
                replace_cell [$inst getName] [$stronger getName]
                if {[[$inst getMaster] getName] ne [$stronger getName]} {
                    error "replace_cell left [$inst getName] a [[$inst getMaster] getName]"
                }
                puts $file "$name: [$inst getName] [$master getName] to [$stronger getName]; [lsort -unique $misses]"
                incr resized
            } else {
                set box [$driver getBBox]
                insert_buffer -net $name -buffer_cell sky130_fd_sc_hd__buf_8 \
                    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
                    -buffer_name eco_drive_$buffered -net_name eco_drive_$buffered
                puts $file "$name: buf_8 eco_drive_${buffered}* after [$inst getName] ([$master getName]);\
                    [lsort -unique $misses]"
                incr buffered
            }
        }
        close $file
        note "driver repair: [dict size $drivers] nets over a limit at some corner, $resized drivers resized,\
            $buffered buffered, $repeated given a repeater, [llength [lsort -unique $skipped]] pins left (clock nets and ports)"
        settle $initial "driver repair"
        global_route -end_incremental -congestion_iterations $repair_route_iterations -allow_congestion
        note "[hand_on_congested_guides] congested guides handed on"
        write_db $env(OUT)
        status route
    }
    antenna {
        # ANTENNAS
        # Every cell but the new diodes is locked while the repair places them. Repair removes the wires of the
        # nets it mends, and the nets that lost their wires are judged only once the router has laid them again,
        # so repair and route alternate. Round 0 judges what the detailed route left. ECO_ANTENNA_ROUNDS in the
        # environment overrides eco_antenna_rounds for one build (flow/eco.sh).
        # The driver numbers the rounds and gives the last one that may repair (LAST_ROUND).
        # The repair also mends clock nets and lays their routes again. Release-7's base read clk skew 1.128 ns
        # at ss on its detailed route and 1.618 ns once its 16 clock nets over the rule had diodes and new routes
        # (runs/release-7.rst); marking the clock nets special for the repair stopped it with a segmentation
        # fault in the global router. Clock pins over the rule are counted apart.
        set round $env(ROUND)
        set violations [antenna_nets $reports/eco_antennas_$round.txt]
        set clock_violations [llength [clock_antenna_pins $reports/eco_antennas_$round.txt]]
        note "round $round: antenna nets $violations, clock pins over the rule $clock_violations"
        if {$violations == 0} {
            status clean
            exit
        }
        if {$round >= $env(LAST_ROUND)} {
            status left
            exit
        }
        set state [layout_state]
        with_cells_locked {} {
            with_hard_reserve {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin $antenna_margin}
        }
        # The repair places its diodes without the tie cells' padding. On release-15's framing revision it put
        # diodes against two conb_1 cells, and the placement check after the ECO stopped on DPL-0033.
        set diodes {}
        foreach inst [$block getInsts] {
            if {![dict exists [lindex $state 0] [$inst getName]]} {
                lappend diodes [$inst getName]
            }
        }
        set crowded [free_diodes_by_ties $diodes]
        global_connect
        lassign [layout_changes $state] counts touched
        note "round $round: [dict get $counts added] diodes, [llength $crowded] of them moved off a tie cell,\
            [dict get $counts moved] cells moved, [llength $touched] nets touched,\
            [destroy_wires $touched] more of them lose their wires"
        # A net over the rule after the previous round's diodes and route too gets new global routes from met2 up.
        # The router lays a net that lost its wires along its old guides, so a net whose guides put a long met1
        # piece on a gate breaks the rule round after round, whatever diodes it gets: release-8's base kept 4
        # such nets through rounds 1 to 5, into D pins of the east capture-stage registers, with 530 to 750 um
        # of met1 guide along the channel at y 941 to 1090 um, which holds no cells, so that met1 is free there.
        # The diodes beside each register joined the net through met2 and did not count for the piece on the
        # gate (side-area ratio 2,361 on met1 against 400). The global router, run in full on a routed database,
        # routes only the nets that have no wires, and writes guides for those alone; an incremental route marked
        # none of them changed. So once their wires are gone it routes them, with signal layers from met2 up;
        # the nets that this round's diodes took wires from are among them.
        set previous $reports/eco_antennas_[expr {$round - 1}].txt
        if {$round > 0 && [file exists $previous]} {
            set again {}
            set now [antenna_net_names $reports/eco_antennas_$round.txt]
            foreach name [antenna_net_names $previous] {
                if {$name in $now} {
                    lappend again $name
                }
            }
            if {[llength $again]} {
                destroy_wires $again
                set unwired 0
                foreach net [$block getNets] {
                    incr unwired [expr {[$net getWire] eq "NULL" && ![$net isSpecial] && [$net getTermCount] > 1}]
                }
                set_routing_layers -signal [next_routing_layer $min_routing_layer]-$max_routing_layer \
                    -clock $min_clock_layer-$max_routing_layer
                global_route -congestion_iterations $repair_route_iterations -allow_congestion
                set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                    -clock $min_clock_layer-$max_routing_layer
                set low 0
                foreach name $again {
                    foreach guide [[$block findNet $name] getGuides] {
                        incr low [expr {[[$guide getLayer] getName] eq $min_routing_layer
                            && max([[$guide getBox] dx], [[$guide getBox] dy]) > 20 * [$block getDbUnitsPerMicron]}]
                    }
                }
                note "round $round: [llength $again] nets over the rule in round [expr {$round - 1}] too\
                    ([join $again {, }]) and $unwired nets without wires get global routes from\
                    [next_routing_layer $min_routing_layer] up, [hand_on_congested_guides] congested guides handed\
                    on; $low of their $min_routing_layer guides are over 20 um long"
            }
        }
        write_db $env(OUT)
        status route
    }
    route {
        # DETAILED ROUTE OF WHAT HAS NO WIRES, AROUND WHAT HAS
        # The router stops (DRT-1231) on a wired pin that has no access point where its wire reaches it, also on
        # nets that no repair touched. Routed again in the same session after that, it kept every marker of the
        # stopped pass: release-5's base kept 2,772 through ten passes, while the same layout with the stopped
        # net cleared routed clean from a new session. So the stopped nets lose their wires here, the database is
        # written, and the driver routes it again in a new session, a bounded number of times. The same reset
        # pins stopped route after route of a stage (release-7's base: two in its first route, 405 and 457 s a
        # try), so the nets that stopped an earlier route of the stage lose their wires before each route (the file
        # STOPPED, which the driver keeps).
        set name $env(ROUTE_NAME)
        set report $reports/eco_$name
        set earlier {}
        if {[file exists $env(STOPPED)]} {
            set file [open $env(STOPPED)]
            set earlier [lsort -unique [split [string trim [read $file]] \n]]
            close $file
        }
        set cleared [destroy_wires $earlier]
        set unrouted 0
        foreach net [$block getNets] {
            incr unrouted [expr {[$net getWire] eq "NULL" && ![$net isSpecial] && [$net getTermCount] > 1}]
        }
        set begun [clock seconds]
        if {[catch {tee -file $report.log [list detailed_route -output_drc $report.rpt \
                -droute_end_iter $detailed_route_passes -verbose 1]} message]} {
            lassign [stopped_nets $report.log] count first nets
            if {!$count} {
                error $message
            }
            set file [open $env(STOPPED) a]
            puts $file [join $nets \n]
            close $file
            note [format "%s: DRT-1231 on %d pins, first %s, after %d s; %d nets lose their wires" $name \
                $count $first [expr {[clock seconds] - $begun}] [destroy_wires $nets]]
            write_db $env(OUT)
            status retry
            exit
        }
        set file [open $report.rpt]
        set markers [regexp -all -line {^violation type} [read $file]]
        close $file
        note [format "%s: %d nets routed anew (%d that stopped an earlier route), %d markers, %d s" $name \
            $unrouted $cleared $markers \
            [expr {[clock seconds] - $begun}]]
        write_db $env(OUT)
        status routed $markers
    }
    after {
        # REPORTS
        check_placement -verbose
        read_extracted $env(IN)
        write_figures "after, extracted"
        set file [open $reports/eco_summary.txt a]
        puts $file "instances [llength [$block getInsts]]"
        close $file
        tee -append -file $reports/eco_summary.txt report_design_area
        report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
            > $reports/eco_setup.txt
        report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/eco_hold.txt
        status done
    }
    default {
        error "unknown ECO step $step"
    }
}
