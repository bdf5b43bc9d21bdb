source flow/settings.tcl

read_db $env(IN)
source flow/kit.tcl
setup_design
read_constraints $env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CHAINS
# Chains 0 to 6 share the clk registers and chain 7 takes the ctrl_clk registers, so no chain changes clock
# and none needs a lockup latch.
set chains_of_clock {clk {0 1 2 3 4 5 6} ctrl_clk {7}}
set band_height 20.0
set port_buffer_master [$db findMaster $port_buffer]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Follows a clock net back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
    global clock_root
    set name [$net getName]
    if {[info exists clock_root($name)]} {
        return $clock_root($name)
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
        set root [[lindex $bterms 0] getName]
    } else {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "clock net $name has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *dlclkp* $master]} {
            set input [$inst findITerm CLK]
        } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
            set input [$inst findITerm A]
        } else {
            error "clock net $name is driven by [$inst getName] ($master)"
        }
        set root [clock_port [$input getNet]]
    }
    set clock_root($name) $root
    return $root
}

proc location {inst} {
    upvar dbu dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Orders flops in bands of band_height, alternating direction from band to band, upwards or downwards.
proc serpentine {flops upward} {
    global band_height
    set bands {}
    foreach flop $flops {
        lassign $flop name x y
        dict lappend bands [expr {int(floor($y / $band_height))}] $flop
    }
    set order [lsort -integer [dict keys $bands]]
    if {!$upward} {
        set order [lreverse $order]
    }
    set result {}
    set eastward 1
    foreach band $order {
        set sorted [lsort -real -index 1 [dict get $bands $band]]
        lappend result {*}[expr {$eastward ? $sorted : [lreverse $sorted]}]
        set eastward [expr {!$eastward}]
    }
    return $result
}

# A chain starts and ends at the south edge, where its pins are: north through the west half of its strip,
# south through the east half.
proc chain_order {flops} {
    set sorted [lsort -real -index 1 $flops]
    set half [expr {[llength $sorted] / 2}]
    concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] 1] [serpentine [lrange $sorted $half end] 0]
}

# SCAN FLOPS
# The second stage of each reset synchroniser is chained right behind its first stage, so the first stage
# feeds nothing but the next flop of its synchroniser, in shift as in function.
set flops_of_clock {}
set second_stage {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm SCD] eq "NULL"} {
        continue
    }
    lappend scan_flops $inst
    set name [$inst getName]
    if {[regexp {^(.*)sync_q\\\[1\\\]_reg$} $name]} {
        continue
    }
    if {[regexp {^(.*)sync_q\\\[0\\\]_reg$} $name -> prefix]} {
        set partner [$block findInst "${prefix}sync_q\\\[1\\\]_reg"]
        if {$partner eq "NULL"} {
            error "synchroniser stage $name has no second stage"
        }
        dict set second_stage $name $partner
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $chains_of_clock $clock]} {
        error "scan flop $name is clocked from $clock, which has no chain"
    }
    dict lappend flops_of_clock $clock [list $name {*}[location $inst]]
}

# PORT BUFFERS
# The chain ports are unused in the RTL: scan_in has no load and scan_out is tied low, so the ties go and
# each port gets its own buffer.
proc port_buffer {bterm} {
    global block dbu port_buffer_master
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$port_buffer_master getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$port_buffer_master getHeight], [$box yMin]))}]
    set name [regsub -all {[\[\]]} [$bterm getName] _]
    set inst [odb::dbInst_create $block $port_buffer_master ${name}buffer]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc chain_input {index} {
    global block
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::port_buffer && [[$iterm getMTerm] getName] eq "A"} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }
    if {[llength [$net getITerms]]} {
        error "scan_in\[$index\] already has loads"
    }
    set buffer [port_buffer $bterm]
    [$buffer findITerm A] connect $net
    set inner [odb::dbNet_create $block "scan_in_buffered\[$index\]"]
    [$buffer findITerm X] connect $inner
    return $inner
}

proc remove_tie {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match *conb* [[[$driver getInst] getMaster] getName]]} {
        error "[$net getName] is not driven by a tie cell"
    }
    set tie [$driver getInst]
    $driver disconnect
    foreach iterm [$tie getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            return
        }
    }
    odb::dbInst_destroy $tie
}

proc chain_output {index source} {
    global block
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set net [$bterm getNet]
    set driver [driver_of $net]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $::port_buffer} {
        set input [[$driver getInst] findITerm A]
        set tied [$input getNet]
        $input disconnect
        remove_tie $tied
        if {![llength [$tied getITerms]]} {
            odb::dbNet_destroy $tied
        }
        $input connect $source
        return
    }
    remove_tie $net
    set buffer [port_buffer $bterm]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
}

proc output_net {inst} {
    global block
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    return [$q getNet]
}

# SCAN ENABLE
set scan_en_net [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_en_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} {
        set scan_en_net [[[$iterm getInst] findITerm X] getNet]
    }
}
foreach inst $scan_flops {
    [$inst findITerm SCE] connect $scan_en_net
}

# STITCHING
# Each clock's registers are cut into equal strips from west to east, one chain a strip, and the chains take
# their pins in the same order.
set report {}
set lengths {}
dict for {clock chains} $chains_of_clock {
    set flops [lsort -real -index 1 [dict get $flops_of_clock $clock]]
    set pins [lsort -real -index 1 [lmap index $chains {
        list $index [expr {[[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin] / double($dbu)}]
    }]]
    set count [llength $chains]
    set total [llength $flops]
    for {set strip 0} {$strip < $count} {incr strip} {
        set index [lindex $pins $strip 0]
        set first [expr {$strip * $total / $count}]
        set last [expr {($strip + 1) * $total / $count - 1}]
        set order {}
        foreach flop [chain_order [lrange $flops $first $last]] {
            set name [lindex $flop 0]
            lappend order [$block findInst $name]
            if {[dict exists $second_stage $name]} {
                lappend order [dict get $second_stage $name]
            }
        }
        set source [chain_input $index]
        foreach inst $order {
            [$inst findITerm SCD] connect $source
            set source [output_net $inst]
        }
        chain_output $index $source
        dict set lengths $index [llength $order]
        lappend report [list $index $clock [lmap inst $order {$inst getName}]]
    }
}

# ELECTRICAL REPAIR
# scan_en now fans out to every scan flop, so it is freed from case analysis for repair_design to buffer it.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_electrical

# LEGALISATION
set_placement_padding -masters $tie_master -left 1 -right 1
legalize
optimize_mirroring
global_connect
check_placement -verbose
check_supplies

write_db $env(OUT)

# REPORTS
set out [open $env(REPORTS)/scan_chains.txt w]
foreach chain [lsort -integer -index 0 $report] {
    lassign $chain index clock names
    puts $out "chain $index clock $clock length [llength $names] in scan_in\[$index\] out scan_out\[$index\]"
}
foreach chain [lsort -integer -index 0 $report] {
    lassign $chain index clock names
    puts $out ""
    puts $out "chain $index"
    foreach name $names {
        puts $out "  $name"
    }
}
close $out
dict for {index length} $lengths {
    puts "chain $index: $length flops"
}

# Ideal clocks until the tree is built.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set summary [open $env(REPORTS)/scan_summary.txt w]
timing_summary $summary
close $summary
tee -append -file $env(REPORTS)/scan_summary.txt report_design_area
