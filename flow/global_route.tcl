set input 4_cts.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# capacity held back for the router's detours, more on the crowded lower layers
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3-M7 0.25

# any overflow stops the stage, with the database kept for the congestion map
pin_access
if {[catch {global_route -verbose -congestion_iterations 100 -congestion_report_file $reports/5_1_grt_congestion.rpt} message]} {
  write_db $results/5_1_grt-failed.odb
  error $message
}

# repair against the global routes, then route the changed nets again
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 20 -max_passes 200 -skip_crit_vt_swap
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
check_placement -verbose
global_connect
check_supplies
write_db $results/5_1_grt.odb
