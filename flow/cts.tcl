source flow/settings.tcl

read_db $env(IN)
source flow/kit.tcl
setup_design
read_constraints $env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $env(REPORTS)

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which clocked them well ahead of the registers here.
# Their clock pins are taken off before the tree and each joins the nearest leaf of its clock afterwards,
# so that the SRAMs see the registers' latency.
set macro_pins {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    lappend macro_pins $iterm
    $iterm disconnect
}

# CLOCK BANDS
# The macro rows cut the die into three bands of logic. The registers of each band hang on a head buffer at
# their centre, and the tree builder builds one tree below each head, so that no branch of it crosses a row.
# A sink in a gap between macros goes to the band nearer its height.
set db [ord::get_db]
set row_bounds {}
foreach {row_name row} [list south $south_row north $north_row] {
    set bottom ""
    set top ""
    foreach {wrapper orientation} $row {
        set box [[$block findInst $wrapper.$macro_cell] getBBox]
        set bottom [expr {$bottom eq "" ? [$box yMin] : min($bottom, [$box yMin])}]
        set top [expr {$top eq "" ? [$box yMax] : max($top, [$box yMax])}]
    }
    dict set row_bounds $row_name [expr {($bottom + $top) / 2}]
}
proc band_of {y} {
    upvar row_bounds bounds
    if {$y < [dict get $bounds south]} {
        return south
    } elseif {$y < [dict get $bounds north]} {
        return middle
    }
    return north
}

set clock_net [[$block findBTerm clk] getNet]
set band_sinks [dict create]
foreach iterm [$clock_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
        continue
    }
    set box [[$iterm getInst] getBBox]
    dict lappend band_sinks [band_of [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm
}
set band_nets {}
dict for {band sinks} $band_sinks {
    set x 0.0
    set y 0.0
    foreach iterm $sinks {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set head [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_16] clk_band_${band}_head]
    set net [odb::dbNet_create $block clk_band_$band]
    $net setSigType CLOCK
    [$head findITerm A] connect $clock_net
    [$head findITerm X] connect $net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    $head setLocation [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]
    $head setPlacementStatus PLACED
    lappend band_nets $net
    puts "band $band: [llength $sinks] sinks"
}

# Nets behind the clock gates get a tree only if they are named.
set tree_nets [lmap net $band_nets {$net getName}]
lappend tree_nets [[[$block findBTerm ctrl_clk] getNet] getName]
foreach inst [$block getInsts] {
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
global_connect

# TREE
# Leaves of up to 24 sinks within 60 um keep the clock pins' slew low, and the trees use the large clock
# buffers only, on met3 to met5. No macro stands inside a band, so the builder needs no obstruction handling.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_placement_padding -masters $tie_master -left 1 -right 1
clock_tree_synthesis \
    -clk_nets [join $tree_nets " "] \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 60 \
    -no_obstruction_aware \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets

# LEAF HOOK-UP
# Each macro clock pin joins the nearest leaf of the band trees, so that the SRAMs see the registers' latency.
# So does a register that the tree builder left on a branch above the leaves, which arrived up to 0.6 ns
# early there.
set leaves {}
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_\d+_(.*)$} [$inst getName] -> root] && [regsub {_regs$} $root ""] in [lmap net $band_nets {$net getName}]} {
        lappend leaves $inst
    }
}
proc join_nearest_leaf {iterm {candidates ""}} {
    global leaves dbu
    if {$candidates eq ""} {
        set candidates $leaves
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach inst $candidates {
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm disconnect
    $iterm connect [[$best findITerm X] getNet]
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], [format %.0f [expr {$best_distance / double($dbu)}]] um"
}
foreach iterm $macro_pins {
    join_nearest_leaf $iterm
}
set branch_registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name] || [lsearch -exact $leaves $inst] >= 0
        || ![llength [lmap net $band_nets {expr {[string match "*_[$net getName]" $name] || [string match "*_[$net getName]_regs" $name] ? 1 : [continue]}}]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm getIoType] eq "INPUT" && [$master isSequential] && ![$master isBlock] && ![string match *dlclkp* [$master getName]]} {
            lappend branch_registers $iterm
        }
    }
}
foreach iterm $branch_registers {
    join_nearest_leaf $iterm
}

# The same holds below each clock gate, whose tree is its own: a register on a branch of a gate's tree joins
# the nearest leaf of that tree, so that it stays behind its gate. On release-7's framing revision
# u_enh.u_ldpc.prefix_carry_reg hung on a branch that also drove eleven leaf buffers over 500 um, and read
# 226.5 ps of clock slew at tt against 150.
foreach gated [lrange $tree_nets [llength $band_nets] end] {
    set gate_leaves {}
    set gate_branches {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^clkbuf_leaf_\d+_(.*)$} $name -> root] && $root eq $gated} {
            lappend gate_leaves $inst
        } elseif {[string match clkbuf_* $name] && [string range $name end-[string length $gated] end] eq "_$gated"} {
            lappend gate_branches $inst
        }
    }
    if {![llength $gate_leaves]} {
        continue
    }
    foreach inst $gate_branches {
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm getIoType] eq "INPUT" && [$master isSequential] && ![$master isBlock] && ![string match *dlclkp* [$master getName]]} {
                join_nearest_leaf $iterm $gate_leaves
            }
        }
    }
}

# ROOT BUFFERS
# The SDC drives each clock port with a small buffer, which took 1.5 ns to reach the tree's root at the middle
# of the die. A large buffer at each clock pin drives that wire instead. It goes in after the tree, because
# the tree builder skips a clock net that already has a buffer.
foreach clock {clk ctrl_clk} {
    set bterm [$block findBTerm $clock]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    insert_buffer -net $clock -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $x $y] \
        -buffer_name ${clock}_root -net_name ${clock}_root
}

# TRUNK
# From the clock pin on the south edge one root buffer drove all three band heads over one net. On release-9's
# framing revision that net carried 0.449 pF of wire to the north head 1.75 mm away, and the head's input read
# 1.67 ns of slew at ss on the extracted routes against the 1.5 ns limit (runs/release-9.rst). So every load
# of a root buffer farther than trunk_reach from it is driven by a trunk repeater of its own, halfway along,
# which halves the longest wire of the root net and gives each far head a wire of half the length. Where the
# halfway point falls on a macro or its halo, the repeater moves along the line to the nearest clear point,
# so that no clock buffer stands in a macro row.
# Release-13's base, built without trunk repeaters, read 1.638 ns of slew at the north head's input at ss.
set trunk_file [open $reports/cts_trunk.txt w]
set trunk_reach 600 ;# um
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_clearance 10.0

proc clear_of_macros {x y} {
    global block dbu trunk_clearance
    set margin [expr {round($trunk_clearance * $dbu)}]
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$px > [$box xMin] - $margin && $px < [$box xMax] + $margin &&
            $py > [$box yMin] - $margin && $py < [$box yMax] + $margin} {
            return 0
        }
    }
    return 1
}

proc inst_centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

foreach clock {clk ctrl_clk} {
    set root_inst ""
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            set root_inst [$iterm getInst]
        }
    }
    if {$root_inst eq "" || [[$root_inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
        error "no root buffer on the $clock pin"
    }
    set root_net [[$root_inst findITerm X] getNet]
    lassign [inst_centre $root_inst] rx ry
    set loads {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    set count 0
    foreach iterm $loads {
        set inst [$iterm getInst]
        lassign [inst_centre $inst] lx ly
        set distance [expr {abs($lx - $rx) + abs($ly - $ry)}]
        if {$distance <= $trunk_reach} {
            puts $trunk_file [format "%s: %s at %.0f um, driven by the root" $clock [$inst getName] $distance]
            continue
        }
        set place ""
        foreach fraction {0.50 0.45 0.55 0.40 0.60 0.35 0.65 0.30 0.70 0.25 0.75} {
            set x [expr {$rx + ($lx - $rx) * $fraction}]
            set y [expr {$ry + ($ly - $ry) * $fraction}]
            if {[clear_of_macros $x $y]} {
                set place [list $x $y]
                break
            }
        }
        if {$place eq ""} {
            error "no point clear of the macros between ${clock}'s root and [$inst getName]"
        }
        set name ${clock}_trunk_$count
        insert_buffer -net [$root_net getName] \
            -load_pins [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] \
            -buffer_cell $trunk_buffer -buffer_name $name -net_name ${name}_net -location $place
        puts $trunk_file [format "%s: %s at %.0f um, driven by %s at (%.0f, %.0f) um" \
            $clock [$inst getName] $distance $name {*}$place]
        incr count
    }
}
close $trunk_file

legalize
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK BALANCE
# The three band trees differ in size, the tree builder balances a gated branch against the free registers
# only coarsely (the csr settings behind their gate arrived 0.6 ns early), its leaves differ by up to one
# buffer level, and clk and ctrl_clk are timed together although the ctrl_clk tree is far smaller. So a
# branch whose registers arrive early on average gets delay buffers at its head: first each band's head
# against the latest band, then each gate's output against the mean of its clock, then each leaf more than
# leaf_margin early, and last the ctrl_clk root against clk. Arrivals are late ones at the slow corner.
# A band's delay buffers go ahead of its head buffer, as a leaf's do, so that the head still drives the band
# tree. On release-14's base one clkbuf_4 on the south band's net drove the band's first level, took the band
# from 3.798 to 4.316 ns against a target of 3.927 ns, and its port registers ended 0.533 ns after their mean
# at ss.
set balance_buffer sky130_fd_sc_hd__clkbuf_4
set balance_tolerance 0.10
set balance_limit 12
set leaf_margin 0.10
set leaf_passes 4

# Register clock pins below a clock net, through buffers and clock gates.
proc sinks_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$master isSequential] && ![string match *dlclkp* [$master getName]]} {
            lappend found $iterm
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend found {*}[sinks_below [$output getNet]]
            }
        }
    }
    return $found
}

# Nets of a clock's tree down to its gates.
proc clock_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm getIoType] ne "INPUT" || [$master isBlock] || [$master isSequential]} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend found {*}[clock_nets [$output getNet]]
            }
        }
    }
    return $found
}

# Clock nets that drive registers directly.
proc leaf_nets {net} {
    set found {}
    foreach candidate [clock_nets $net] {
        foreach iterm [$candidate getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm getIoType] eq "INPUT" && [$master isSequential] && ![string match *dlclkp* [$master getName]]} {
                lappend found $candidate
                break
            }
        }
    }
    return $found
}

# Mean late arrival, in ns, at the registers below a net.
proc branch_arrival {net} {
    set total 0.0
    set count 0
    foreach iterm [sinks_below $net] {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$count ? $total / $count : ""}
}

# One delay buffer at the head of a clock net, beside its driver.
proc delay_buffer {net name} {
    global balance_buffer dbu
    set head [[lindex [$net getITerms] 0] getInst]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set head [$iterm getInst]
        }
    }
    lassign [$head getLocation] x y
    insert_buffer -net [$net getName] -buffer_cell $balance_buffer -buffer_name $name -net_name ${name}_net \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# One delay buffer ahead of a leaf buffer, on its input, so that the leaf buffer still drives the registers.
# Put on the leaf net itself, a clkbuf_4 drove up to 25 clock pins at up to 398 ps of slew at tt (release-4).
proc delay_leaf {net name} {
    global balance_buffer dbu
    set head ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set head [$iterm getInst]
        }
    }
    set input [$head findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        delay_buffer $net $name
        return
    }
    lassign [$head getLocation] x y
    insert_buffer -net [[$input getNet] getName] -load_pins [list [get_pins [$head getName]/A]] \
        -buffer_cell $balance_buffer -buffer_name $name -net_name ${name}_net \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc delay_branch {net target name {insert delay_buffer}} {
    global balance_tolerance balance_limit
    for {set step 0} {$step < $balance_limit} {incr step} {
        set arrival [branch_arrival $net]
        if {$arrival eq ""} {
            return
        }
        puts [format "balance %s: %.3f ns against %.3f ns" [$net getName] $arrival $target]
        if {$arrival >= $target - $balance_tolerance} {
            return
        }
        $insert $net ${name}_delay_$step
        estimate_parasitics -placement
    }
    puts "balance [$net getName]: stopped after $balance_limit buffers"
}

set band_target 0.0
foreach net $band_nets {
    set band_target [expr {max($band_target, [branch_arrival $net])}]
}
foreach net $band_nets {
    delay_branch $net $band_target [$net getName] delay_leaf
}

foreach clock {clk ctrl_clk} {
    set root [[$block findBTerm $clock] getNet]
    set target [branch_arrival $root]
    foreach inst [$block getInsts] {
        if {[string match *dlclkp* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] in [clock_nets $root]} {
            set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
            delay_branch [[$inst findITerm GCLK] getNet] $target $name
        }
    }
}

# Early leaves take one buffer a pass, with the arrivals estimated once a pass, since over a hundred of them
# are early and a new estimate after each buffer took most of the stage's time. The targets stay at the means
# before the passes, as the means rise with every buffer.
set targets [dict create]
foreach clock {clk ctrl_clk} {
    dict set targets $clock [branch_arrival [[$block findBTerm $clock] getNet]]
}
for {set pass 0} {$pass < $leaf_passes} {incr pass} {
    set early {}
    foreach clock {clk ctrl_clk} {
        set root [[$block findBTerm $clock] getNet]
        foreach leaf [leaf_nets $root] {
            if {[branch_arrival $leaf] < [dict get $targets $clock] - $leaf_margin} {
                lappend early $leaf
            }
        }
    }
    puts "balance pass $pass: [llength $early] early leaves"
    if {![llength $early]} {
        break
    }
    foreach leaf $early {
        delay_leaf $leaf [regsub -all {[^A-Za-z0-9]+} [$leaf getName] _]_delay_$pass
    }
    estimate_parasitics -placement
}

set core_root [[$block findBTerm clk] getNet]
set ctrl_root [[$block findBTerm ctrl_clk] getNet]
set core_mean [branch_arrival $core_root]
set ctrl_mean [branch_arrival $ctrl_root]
if {$ctrl_mean < $core_mean} {
    delay_branch $ctrl_root $core_mean ctrl_clk
} else {
    delay_branch $core_root $ctrl_mean clk
}

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints $env(SDC)
estimate_parasitics -placement

# Late arrivals over both loaded corners, so these are the slow corner's.
source flow/clock_arrival.tcl

proc clock_summary {file} {
    foreach clock {clk ctrl_clk} {
        puts $file [::clock_arrival::summary $clock late]
    }
}

set summary [open $reports/cts_clocks.txt w]
puts $summary "before timing repair"
clock_summary $summary
timing_summary $summary
flush $summary

# TIMING REPAIR
# Slew and capacitance first, as placement left some nets over their limits. Shift paths get hold repair
# too: with scan_en free, every chain link is timed as a functional path.
unset_case_analysis [get_ports scan_en]
repair_electrical
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.10 -verbose
set_case_analysis 0 [get_ports scan_en]

set_placement_padding -masters $tie_master -left 1 -right 1
legalize
optimize_mirroring
global_connect
check_placement -verbose
check_supplies

write_db $env(OUT)

# REPORTS
estimate_parasitics -placement
puts $summary "after timing repair"
clock_summary $summary
timing_summary $summary
close $summary
report_clock_skew -setup -digits 3 > $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/cts_hold.txt
set summary $reports/cts_summary.txt
file delete $summary
foreach report {
    {report_worst_slack -max -digits 3}
    {report_tns -max -digits 3}
    {report_worst_slack -min -digits 3}
    {report_tns -min -digits 3}
    {report_design_area}
    {report_check_types -max_slew -max_capacitance -max_fanout}
} {
    tee -append -file $summary $report
}
