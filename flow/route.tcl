source flow/settings.tcl

read_db $env(IN)
source flow/kit.tcl
setup_design
set ::clock_tree_built 1
read_constraints $env(SDC)

set reports $env(REPORTS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

if {$env(ROUTE_STEP) eq "global"} {
    # LAYER ADJUSTMENTS
    # Capacity kept back for the detailed router, most on met1 and met2 for pin access. With 0.30 and 0.25
    # there, met1 carried 39% of the wire and the detailed route stalled on met1 shorts. With the logic spread
    # by routability-driven placement, 0.45 and 0.35 reach no overflow in 14 iterations.
    set layer_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10 met5 0.10}
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_placement_padding -masters $tie_master -left 1 -right 1

    # GLOBAL ROUTE
    # Congestion is judged here, and any overflow stops the stage. On the fixed outline 30 extra iterations
    # took under eight minutes in all and left 25 overflow in one hot spot, so 60 are allowed.
    # Routes the whole design, adds the router's congestion report to groute_usage.txt under a title, and stops
    # on any overflow. Returns the overflow.
    proc route_in_full {title} {
        global reports
        tee -variable routing [list global_route -congestion_iterations 60 \
            -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose]
        set out [open $reports/groute_usage.txt a]
        puts $out $title
        puts $out [string range $routing [string last "congestion report" $routing] end]
        close $out
        if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $routing -> overflow]} {
            error "no congestion report in the global router's output"
        }
        puts "$title overflow $overflow"
        if {$overflow > 0} {
            error "$title leaves $overflow overflow, see $reports/congestion.rpt"
        }
        return $overflow
    }
    pin_access
    file delete $reports/groute_usage.txt
    set overflow [route_in_full "global route"]

    # TIMING
    # Repair on the global routes in this session, whose routes the incremental route reuses. It is the last
    # timing repair, since the ECO's on the routed database stopped the detailed router (DRT-1231). Setup
    # repair aims above zero by the loss seen from here to extraction. Its passes are bounded, and so is the
    # incremental route, and what congestion it leaves goes to the detailed router.
    set summary [open $reports/groute_summary.txt w]
    puts $summary "overflow $overflow"
    estimate_parasitics -global_routing
    puts $summary "before repair"
    timing_summary $summary
    flush $summary
    global_route -start_incremental -congestion_iterations $repair_route_iterations -allow_congestion
    unset_case_analysis [get_ports scan_en]
    repair_electrical
    repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 -max_passes $repair_setup_passes -verbose
    repair_timing -hold -hold_margin $repair_hold_margin -verbose
    set_case_analysis 0 [get_ports scan_en]
    legalize
    global_route -end_incremental -congestion_iterations $repair_route_iterations -allow_congestion

    # ANTENNAS
    with_hard_reserve {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 30}
    check_placement -verbose
    global_connect

    # GLOBAL ROUTE AGAIN
    # The incremental routes of the repairs also rip up and reroute nets that they did not change, clock nets
    # among them. On release-7's base the timing repair's took clknet_5_1_0_clk_band_middle, a branch of the
    # middle band's tree with eleven pins in 330 by 200 um, from 1,118 um of route to 3,188 um in a loop round
    # the die's west edge, and clk skew on the global routes from 0.516 ns to 0.813 ns; the detailed route kept
    # the loop, and sign-off read 1.450 ns. A full route of the repaired netlist gave the branch 1,049 um and
    # the skew 0.518 ns with no overflow, but the antenna repair's incremental route after it laid the loop
    # again (3,278 um, 1.156 ns). So the design is routed once more, in full, after both repairs, and the antenna
    # check reads these routes (runs/release-8.rst). The clock nets keep the layers set above.
    # Routed in full last, the antenna repair's diodes sit on routes that this route replaces: release-8's base
    # had 754 nets over the antenna rule after the detailed route, against 194 for release-7, which the ECO's
    # antenna rounds take.
    puts $summary "overflow after the second route [route_in_full {after the repairs, global route again}]"

    check_antennas -report_file $reports/groute_antennas.txt

    puts $summary "[hand_on_congested_guides] congested guides handed on"

    write_db $env(OUT)

    estimate_parasitics -global_routing
    puts $summary "after repair"
    timing_summary $summary
    # Late arrivals at the slow corner on the global routes, to judge the tree before the detailed route.
    source flow/clock_arrival.tcl
    foreach clock {clk ctrl_clk} {
        puts $summary [::clock_arrival::summary $clock late]
    }
    close $summary
    tee -append -file $reports/groute_summary.txt report_design_area
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/groute_setup.txt
    report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/groute_hold.txt
} else {
    # DETAILED ROUTE
    # Eight threads, pinned here whatever the environment says. The passes are bounded, and whatever the
    # router leaves goes to sign-off's routing check.
    set_thread_count 8
    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $detailed_route_passes \
        -drc_report_iter_step 5 -verbose 1
    write_db $env(OUT)
}
