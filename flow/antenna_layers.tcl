source flow/settings.tcl

read_db $env(IN)
source flow/kit.tcl
setup_design
set block [ord::get_db_block]
set reports $env(REPORTS)
set summary [open $reports/antenna_layers.txt w]

# NETS STILL OVER THE RULE
# The ECO's antenna repair adds no diode to a net that already has some (GRT-0243), and giving such a net new
# global routes from met2 up did not help when the piece over the rule is on met3: release-13's base kept
# net12162 at a side-area ratio of 5,091 against 3,652 on met3 from round 4 to its last round. A net over the
# rule on met1 to met3 alone loses its wires and is routed on met4 and met5, so that the only met1 to met3 on a
# gate is its via stack. On met4 or met5 more diode area is what helps, as on release-13's net15956, an SRAM
# address net with a tiny gate area: rerouted on met4 and met5, it went from a ratio of
# 16,688 to 19,337 on met5, and the antenna repair, which cannot be held to named nets, put 8,179 diodes on the
# whole design with a wider margin. Such a net is left over the rule, and sign-off's antenna check shows it.
tee -quiet -variable text [list check_antennas -report_file $reports/antenna_layers_before.txt]
if {![regexp {Found (\d+) net violations} $text -> count]} {
    error "no net count in check_antennas output"
}
set names {}
set upper {}
set file [open $reports/antenna_layers_before.txt]
set current ""
set layer ""
foreach line [split [read $file] \n] {
    regexp {^Net: (\S+)} $line -> current
    regexp {Layer: (\S+)} $line -> layer
    if {[string match *VIOLATED* $line] && $current ne ""} {
        lappend names $current
        if {$layer in {met4 via4 met5}} {
            lappend upper $current
        }
    }
}
close $file
set names [lsort -unique $names]
set upper [lsort -unique $upper]
set lower [lmap name $names {expr {$name in $upper ? [continue] : $name}}]
if {[llength $names] != $count} {
    error "check_antennas counts $count nets, the report names [llength $names]"
}
puts $summary "antenna nets after the ECO: $count [join $names {, }]"

# Routes the nets without wires, with signal layers from the one given, and fails on a marker.
proc route_unwired {bottom name} {
    global reports summary min_routing_layer max_routing_layer min_clock_layer repair_route_iterations
    global detailed_route_passes
    set_routing_layers -signal $bottom-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    global_route -congestion_iterations $repair_route_iterations -allow_congestion
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    set begun [clock seconds]
    tee -file $reports/antenna_layers_$name.log [list detailed_route -output_drc $reports/antenna_layers_$name.rpt \
        -droute_end_iter $detailed_route_passes -verbose 1]
    set file [open $reports/antenna_layers_$name.rpt]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
    puts $summary "$name: $markers markers, [expr {[clock seconds] - $begun}] s"
    if {$markers} {
        error "the route left $markers markers"
    }
}

proc destroy_wires {names} {
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

foreach name $names {
    if {[[$block findNet $name] getSigType] eq "CLOCK"} {
        error "clock net $name is over the antenna rule"
    }
}

# NETS LEFT TO THE ECO'S DIODES
if {[llength $upper]} {
    puts $summary "left over the rule on met4 or met5: [join $upper {, }]"
}

# MET4 AND MET5 FOR THE REST
if {[llength $lower]} {
    destroy_wires $lower
    route_unwired met4 met4_met5
    puts $summary "on met4 and met5: [join $lower {, }]"
}

if {$count > 0} {
    tee -quiet -variable text [list check_antennas -report_file $reports/antenna_layers_after.txt]
    regexp {Found (\d+) net violations} $text -> count
    puts $summary "antenna nets after the route: $count"
}
close $summary
write_db $env(OUT)
