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
set db [ord::get_db]

# BASE FLOORPLAN
# The base's database after pin placement holds the outline, rows, tracks, blockages, macros, grid and pins.
# It is read into a database of its own and passed on as a floorplan DEF, which matches objects by name.
set base [odb::dbDatabase_create]
odb::read_db $base $env(BASE)
set base_block [[$base getChip] getBlock]

# The DEF reader skips cells and nets that the netlist lacks, so the taps and supply nets are made here first.
# It would also connect the macros' pins to the base's nets of the same names, which need not be the framing
# netlist's, so the macros are disconnected in the base's copy and its logic cells go.
foreach inst [$base_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
        odb::dbInst_create $block [$db findMaster [$master getName]] [$inst getName]
    } elseif {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                $iterm disconnect
            }
        }
    } else {
        odb::dbInst_destroy $inst
    }
}
foreach {name type} {VPWR POWER VGND GROUND} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
    set pin [odb::dbBTerm_create $net $name]
    $pin setSigType $type
    $pin setIoType INOUT
}

set def [file rootname $env(OUT)]_base.def
odb::write_def $base_block $def
read_def -floorplan_initialize $def
file delete $def

# Macros and taps keep the base's placement status, and pins are fixed, so pin placement leaves them where the
# base put them.
foreach inst [$base_block getInsts] {
    [$block findInst [$inst getName]] setPlacementStatus [$inst getPlacementStatus]
}
foreach pin [$block getBTerms] {
    if {[$pin getFirstPinPlacementStatus] eq "NONE"} {
        error "pin [$pin getName] has no place in the base"
    }
    foreach shape [$pin getBPins] {
        $shape setPlacementStatus FIRM
    }
}
odb::dbDatabase_destroy $base
check_macros

# FRAMING RESERVE
# The soft blockage over the south-west reserve goes, so the framing logic can be placed there.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reserve_left [expr {[$core xMin] + round($reserve_inset * $dbu)}]
set reserve_bottom [expr {[$core yMin] + round($reserve_inset * $dbu)}]
set lifted 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && abs([$box xMin] - $reserve_left) <= 1 && abs([$box yMin] - $reserve_bottom) <= 1} {
        odb::dbBlockage_destroy $blockage
        incr lifted
    }
}
if {$lifted != 1} {
    error "found $lifted reserve blockages in the base, expected one"
}

# SCAN FLOPS
# Each flop is swapped for its scan twin, as in the base's floorplan.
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

# SUPPLY NETS
# The base's connections, kept in the database for the stages that add cells.
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
check_supplies

write_db $env(OUT)
