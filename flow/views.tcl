source flow/settings.tcl

read_db $env(IN)
source flow/kit.tcl
setup_design
set ::clock_tree_built 1
read_constraints $env(SDC)
read_spef $env(SPEF)
set_propagated_clock [all_clocks]

# One corner a session, because with both loaded the fast view would take the slow clock-to-output.
write_timing_model -scene $::corners -library_name $env(TOP)_$::corners $env(LIBERTY)
if {[info exists env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $env(LEF)
    write_sdc -no_timestamp $env(SDC_OUT)
}
