source flow/settings.tcl

read_db $env(DB)
source flow/kit.tcl
setup_design
set ::clock_tree_built 1
read_constraints $env(SDC)

if {![file exists $env(SPEF)]} {
    error "no parasitics: $env(SPEF)"
}
read_spef $env(SPEF)

# A database without a tree has no clock buffers, and its arrivals are ideal.
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *clkbuf* [[$inst getMaster] getName]]} {
        incr buffers
    }
}
if {$buffers == 0} {
    error "no clock buffers in $env(DB)"
}
set_propagated_clock [all_clocks]

source flow/clock_arrival.tcl
foreach clock {clk ctrl_clk} {
    puts "CLOCK [::clock_arrival::summary $clock $::corners]"
}
