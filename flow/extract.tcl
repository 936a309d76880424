set input $::env(EXTRACT_STAGE).odb
set spef $::env(EXTRACT_SPEF)
source flow/setup.tcl
set ::clock_tree_built 1

# extract_parasitics drops the router's patches from the database it works on, and a database written
# after it breaks the routing rules (run C1), so this session writes parasitics and reports only
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file delete $spef
write_spef $spef
if {![file exists $spef]} {
  error "extract: no parasitics written"
}
foreach corner $corners {
  read_spef -corner $corner $spef
}

# timing on the extraction in the functional mode with the scan enable free, so that shift paths are
# timed too, setup at the slow corner and hold at the fast one
read_constraints constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set file $reports/$::env(EXTRACT_STAGE)_extracted.txt
set line [format "%s extracted: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, slew %d, capacitance %d" \
  $::env(EXTRACT_STAGE) [expr {1e12 * [sta::worst_slack_cmd max]}] \
  [expr {1e12 * [sta::total_negative_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts $line
set out [open $file w]
puts $out $line
close $out
report_checks -path_delay max -group_path_count 5 -scenes slow -fields {slew capacitance fanout} >> $file
report_checks -path_delay min -group_path_count 5 -scenes fast -fields {slew capacitance fanout} >> $file
report_tns >> $file
report_check_types -violators -max_slew -max_capacitance >> $file
