source flow/settings.tcl

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach name $env(SRAMS) {
    read_lef $env(KIT_COPY)/$name.lef
}
source flow/kit.tcl
read_verilog $env(NETLIST)
link_design $env(TOP)
setup_design
read_constraints $env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
set site_width 0.46
set row_height 2.72
set x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set x1 [expr {$x0 + round($core_width / $site_width) * $site_width}]
set y1 [expr {$y0 + round($core_height / $row_height) * $row_height}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 [expr {$x1 + $x0}] [expr {$y1 + $y0}]] \
    -core_area [list $x0 $y0 $x1 $y1]
source $env(PLATFORM_DIR)/make_tracks.tcl

# MACROS
# Each macro is found by its master and named by its wrapper.
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        if {$master ni $macro_masters} {
            error "unexpected macro [$inst getName] ($master)"
        }
        set wrapper [regsub "\\.$macro_cell\$" [$inst getName] ""]
        dict set macros $wrapper $inst
    }
}
if {[dict size $macros] != [llength $south_row] / 2 + [llength $north_row] / 2} {
    error "found macros [dict keys $macros], expected the wrappers of both rows"
}

proc snap {value step {offset 0.0}} {
    expr {round(($value - $offset) / $step) * $step + $offset}
}

proc snap_down {value step {offset 0.0}} {
    expr {floor(($value - $offset) / $step + 1e-9) * $step + $offset}
}

# The gap after a macro. A chain's two buffers stand further apart, because its encoder reads one edge of
# both and writes the other, and that traffic passes between them.
proc gap_after {wrapper} {
    upvar macro_gap macro_gap buffer_gap buffer_gap
    expr {[string match *.u_buf0 $wrapper] ? $buffer_gap : $macro_gap}
}

# Lay one row from its west end, with every macro's top edge on the same grid line.
proc place_row {row west top} {
    upvar macros macros dbu dbu macro_gap macro_gap buffer_gap buffer_gap
    set x $west
    foreach {wrapper orient} $row {
        set inst [dict get $macros $wrapper]
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round(($top - $height) * $dbu)}]
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width + [gap_after $wrapper]}]
    }
}

proc row_width {row} {
    upvar macros macros dbu dbu macro_gap macro_gap buffer_gap buffer_gap
    set width 0.0
    foreach {wrapper orient} [lrange $row 0 end-2] {
        set width [expr {$width + [[[dict get $macros $wrapper] getMaster] getWidth] / double($dbu) + [gap_after $wrapper]}]
    }
    set last [dict get $macros [lindex $row end-1]]
    expr {$width + [[$last getMaster] getWidth] / double($dbu)}
}

proc row_height {row} {
    upvar macros macros dbu dbu
    set height 0
    foreach {wrapper orient} $row {
        set height [expr {max($height, [[[dict get $macros $wrapper] getMaster] getHeight] / double($dbu))}]
    }
    return $height
}

# The south row ends one keep-out short of the east edge and leaves the west band to the input logic.
set south_west [snap_down [expr {$x1 - $macro_keepout - [row_width $south_row]}] $site_width $x0]
set south_top [snap [expr {$y0 + $south_band + [row_height $south_row]}] $macro_grid $macro_grid_offset]
place_row $south_row $south_west $south_top

# The north row is centred, which leaves more than a keep-out at both ends.
set north_west [snap [expr {($x0 + $x1 - [row_width $north_row]) / 2}] $site_width $x0]
set north_top [snap [expr {$y1 - $north_band}] $macro_grid $macro_grid_offset]
if {$north_west - $x0 < $macro_keepout || $south_west - $x0 < $macro_keepout} {
    error "a macro row leaves less than $macro_keepout um at the core edge"
}
place_row $north_row $north_west $north_top
check_macros

# CHANNEL
# The capture bus channel sits midway between the rows. It keeps rows only in repeater islands, one at each
# end for the pin buffers and the bus registers and the others evenly spaced between them.
set middle_bottom $south_top
set middle_top [expr {$north_top - [row_height $north_row]}]
set channel_bottom [snap [expr {($middle_bottom + $middle_top - $channel_height) / 2}] $row_height $y0]
set channel_top [expr {$channel_bottom + round($channel_height / $row_height) * $row_height}]
set end_width [expr {round($end_island_width / $site_width) * $site_width}]
set islands [list $x0 [expr {$x0 + $end_width}]]
set pitch [expr {($x1 - $x0) / ($island_count + 1)}]
for {set i 1} {$i <= $island_count} {incr i} {
    set left [snap [expr {$x0 + $i * $pitch - $island_width / 2}] $site_width $x0]
    lappend islands $left [expr {$left + round($island_width / $site_width) * $site_width}]
}
lappend islands [expr {$x1 - $end_width}] $x1

set channel_blocks {}
foreach {left right} [lrange $islands 1 end-1] {
    lappend channel_blocks $left $right
}

foreach row [$block getRows] {
    set origin [$row getOrigin]
    set y [expr {[lindex $origin 1] / double($dbu)}]
    if {$y < $channel_bottom - 0.001 || $y > $channel_top - $row_height + 0.001} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    foreach {island_left island_right} $islands {
        set sites [expr {round(($island_right - $island_left) / $site_width)}]
        odb::dbRow_create $block $name\_island[expr {int($island_left)}] $site \
            [expr {round($island_left * $dbu)}] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
    }
}
foreach {left right} $channel_blocks {
    create_blockage -region [list $left $channel_bottom $right $channel_top]
}

# FRAMING RESERVE
# Kept free for the framing revision's logic at the west edge. The blockage is soft, so the rows keep their taps.
set reserve_left [expr {$x0 + $reserve_inset}]
set reserve_bottom [expr {$y0 + $reserve_inset}]
set reserve [list $reserve_left $reserve_bottom [expr {$reserve_left + $reserve_width}] [expr {$reserve_bottom + $reserve_height}]]
create_blockage -region $reserve -soft

# TAPS
# Rows shorter than a tap pitch beside a macro are removed, since they would get no tap.
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# SCAN FLOPS
# scan_replace takes the variants with an inverted output (sdfrbp, sedfxbp), which are up to 12% larger, so each
# flop is swapped for its scan twin here. SCD and SCE stay open until the chains are stitched after placement.
set db [ord::get_db]
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || [string match *dlclkp* $plain] || [regexp {__s(e)?df} $plain]} {
        continue
    }
    if {![dict exists $scan_twins $plain]} {
        error "flop [$inst getName] ($plain) has no scan twin in the settings"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
}

# PINS
# Each group is spread over the part of its edge that faces its logic.
proc wrapper_span {pattern axis} {
    upvar macros macros dbu dbu
    set low {}
    set high {}
    dict for {wrapper inst} $macros {
        if {[string match $pattern $wrapper]} {
            set box [$inst getBBox]
            set from [expr {[$box ${axis}Min] / double($dbu)}]
            set to [expr {[$box ${axis}Max] / double($dbu)}]
            set low [expr {$low eq "" ? $from : min($low, $from)}]
            set high [expr {$high eq "" ? $to : max($high, $to)}]
        }
    }
    list $low $high
}

set spans [dict create \
    pkt     [list [lindex $reserve 3] $south_top] \
    channel [list [expr {$channel_bottom - $channel_pin_margin}] [expr {$channel_top + $channel_pin_margin}]] \
    cell    [list $south_top $channel_bottom] \
    fifo    [wrapper_span u_cti.* x] \
    points  [wrapper_span *.u_points x] \
    clock   [list [lindex [wrapper_span u_core.u_buf1 x] 1] [lindex [wrapper_span u_core.u_points x] 0]] \
    core    [wrapper_span u_core.u_buf* x]]
set sides [dict create west left east right north top south bottom]

foreach {edge patterns span} $pin_groups {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    if {![llength $names]} {
        error "pin group $patterns matches no port"
    }
    lassign [dict get $spans $span] from to
    set_io_pin_constraint -pin_names $names -region [dict get $sides $edge]:[format %.2f $from]-[format %.2f $to]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

write_db $env(OUT)
