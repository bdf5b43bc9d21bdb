read_db $env(IN)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $env(LEF)

# NETLISTS
# Filler and tap cells hold no devices, so both netlists leave them out, as the flow's own netlist does.
set physical_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1}
write_verilog -remove_cells $physical_cells $env(NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical_cells $env(SUPPLY_NETLIST)
