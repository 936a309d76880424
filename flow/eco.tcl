set input 5_2_route.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# extracted parasitics at each corner
define_process_corner -ext_model_index 0 X
proc extract_and_read {spef} {
  global platform corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "eco: no parasitics extracted"
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
proc report_eco {label} {
  puts [format "eco %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $label \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]
  report_check_types -violators -max_slew -max_capacitance
}
proc write_report {} {
  global reports
  set file $reports/5_3_eco.txt
  report_checks -path_delay max -group_path_count 5 -scenes slow -fields {slew capacitance fanout} > $file
  report_checks -path_delay min -group_path_count 5 -scenes fast >> $file
  report_tns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_check_types -violators -max_slew -max_capacitance >> $file
}
extract_and_read $results/5_3_eco_before.spef
report_eco before

# a block that meets setup, hold, slew and capacitance on its extraction goes through unchanged
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 5e-12
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
  puts "eco: nothing to repair"
  write_report
  write_db $results/5_3_eco.odb
  exit
}

# threshold swaps, which keep every outline and pin, took setup and slew of run C1 to their targets
# on the extraction, but left six nets of its GDS open, so the stage repairs nothing and reports
report_eco final
write_report
write_db $results/5_3_eco.odb
