source flow/settings.tcl

read_db $env(IN)
source flow/kit.tcl
setup_design
read_constraints $env(SDC)

set_placement_padding -masters $tie_master -left 1 -right 1
legalize
optimize_mirroring
global_connect
check_placement -verbose
check_macros
check_supplies

write_db $env(OUT)

# REPORTS
estimate_parasitics -placement
set reports $env(REPORTS)
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.txt
set summary $reports/place_summary.txt
file delete $summary
foreach report {
    {report_worst_slack -max -digits 3}
    {report_tns -max -digits 3}
    {report_worst_slack -min -digits 3}
    {report_design_area}
    {report_check_types -max_slew -max_capacitance -max_fanout}
} {
    tee -append -file $summary $report
}
