source flow/settings.tcl

read_db $env(IN)
source flow/kit.tcl
setup_design
set ::clock_tree_built 1

# The parasitics come first, so that the port budgets refer to the register nearest the clock's mean extracted
# arrival, and write_sdc then names that register's pin in place of the sign-off command's helper.
read_spef $env(SPEF)
read_constraints $env(SDC)
write_sdc -no_timestamp $env(SDC_OUT)
