source flow/settings.tcl

read_db $env(IN)
source flow/kit.tcl
setup_design
read_constraints $env(SDC)

# TIE CELLS
# Synthesis leaves one tie cell for the whole block, so each load gets its own.
repair_tie_fanout -separation 5 $tie_master/LO
repair_tie_fanout -separation 5 $tie_master/HI

# PORT BUFFERS
# buffer_ports and repair_design pass over nets that case analysis holds, so the test inputs are freed here and
# their nets get buffers and slew repair like any other.
unset_case_analysis [get_ports $held_inputs]
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_electrical

# SETUP REPAIR
# Sizing on placed wires before legalisation. The clock tree stage repairs again with the tree's latencies.
repair_timing -setup -skip_pin_swap -repair_tns 100 -max_passes 10
global_connect

write_db $env(OUT)
