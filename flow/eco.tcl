source flow/settings.tcl

read_db $env(IN)
source flow/kit.tcl
setup_design
set ::clock_tree_built 1
read_constraints $env(SDC)

set block [ord::get_db_block]
set reports $env(REPORTS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# EXTRACTED PARASITICS
# Repair works on the routed wires as the kit's rules extract them, with one set for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $env(OUT)].spef
write_spef $spef
foreach corner $::corners {
    read_spef -corner $corner $spef
}
set summary [open $reports/eco_summary.txt w]
puts $summary "before repair, extracted"
timing_summary $summary
flush $summary

# Master, location and connections of every cell before the repair, to find what it changed.
proc cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# REPAIR
# Slew and capacitance first, then setup and hold, with scan_en free so that the shift paths get hold
# repair too. Setup passes are bounded, since the table lookups can take hours for little gain. The
# incremental global route is bounded as well: on a layout with many router markers its maze passes ran
# for over half an hour, and what congestion it leaves is the detailed router's to clear.
global_route -start_incremental -congestion_iterations $repair_route_iterations -allow_congestion
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes $repair_setup_passes -verbose
repair_timing -hold -hold_margin $repair_hold_margin -verbose
set_case_analysis 0 [get_ports scan_en]

# LEGALISATION
# Cells that the repair left alone are locked, so only new and resized cells move. Any cell found in the
# reserve moves out too, as release-2's antenna diodes did before that repair kept the reserve hard.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reserve_left [expr {[$core xMin] + round($reserve_inset * $dbu)}]
set reserve_bottom [expr {[$core yMin] + round($reserve_inset * $dbu)}]
set reserve_right [expr {$reserve_left + round($reserve_width * $dbu)}]
set reserve_top [expr {$reserve_bottom + round($reserve_height * $dbu)}]
proc in_reserve {inst} {
    upvar reserve_left left reserve_bottom bottom reserve_right right reserve_top top
    set box [$inst getBBox]
    expr {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER} && [$box xMin] < $right && $left < [$box xMax] \
        && [$box yMin] < $top && $bottom < [$box yMax]}
}
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst] && ![in_reserve $inst]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
set_placement_padding -masters $tie_master -left 1 -right 1
legalize
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

# REROUTING
# Every net on a new, resized or moved cell loses its wires and is routed again, with the rest kept.
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        foreach {pin net_name} [lindex [dict get $before $name] 2] {
            set net [$block findNet $net_name]
            if {$net ne "NULL"} {
                dict set touched $net_name $net
            }
        }
    }
}
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [llength $changed] new or changed cells, [dict size $touched] nets rerouted ($destroyed had wires)"
puts $summary "[llength $changed] new or changed cells, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_iterations $repair_route_iterations -allow_congestion

puts "eco: [hand_on_congested_guides] congested guides handed on"

# DETAILED ROUTE
# Antennas are not repaired here: on a routed database the repair legalises every cell again, which would
# move wired cells. check_antennas in the final stage reports what the rerouted nets break.
set_thread_count 8
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $detailed_route_passes -verbose 1
check_placement -verbose
write_db $env(OUT)
file delete $spef

# REPORTS
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner $::corners {
    read_spef -corner $corner $spef
}
puts $summary "after repair, extracted"
timing_summary $summary
close $summary
file delete $spef
tee -append -file $reports/eco_summary.txt report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/eco_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/eco_hold.txt
