source flow/settings.tcl

read_db $env(IN)
source flow/kit.tcl
setup_design
set ::clock_tree_built 1
read_constraints $env(SDC)

set reports $env(REPORTS)

# FILL
# Plain filler cells only: decap cells placed after routing can break spacing to the wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
check_supplies

# CHECKS
check_antennas -report_file $reports/final_antennas.txt

# OUTPUTS
# The database and DEF are written before any extraction, which would drop the router's patches.
write_db $env(OUT)
write_def $env(DEF)
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $env(NETLIST)

# REPORTS
# Parasitics from the kit's rules for each corner's process. The slow corner's SPEF is kept.
define_process_corner -ext_model_index 0 X
foreach corner $::corners {
    set spef [expr {$corner eq "slow" ? $env(SPEF) : "[file rootname $env(SPEF)]_$corner.spef"}]
    extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
    write_spef $spef
    read_spef -corner $corner $spef
    if {$corner ne "slow"} {
        file delete $spef
    }
}
set summary [open $reports/final_summary.txt w]
timing_summary $summary
close $summary
tee -append -file $reports/final_summary.txt report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/final_hold.txt
