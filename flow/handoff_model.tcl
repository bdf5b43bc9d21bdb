source flow/settings.tcl

read_db $env(IN)
source flow/kit.tcl
setup_design
set ::clock_tree_built 1
read_spef $env(SPEF)
read_constraints $env(SDC)

write_timing_model -scene $::corners -library_name $env(LIBRARY) $env(LIBERTY)
