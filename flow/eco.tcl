set input 5_2_route.odb
source flow/setup.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# extracted parasitics at each corner
# repair keeps the extraction for every net it does not touch; the nets it builds have no estimate,
# because an estimate mixed with a read SPEF stops repair with EST-0104, so the margins cover them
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

# a block that meets setup, hold, slew and capacitance on its extraction keeps its routes
proc routes_kept {label} {
  global results
  if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
      && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
    puts "eco: $label, routes kept"
    write_report
    write_db $results/5_3_eco.odb
    exit
  }
}
routes_kept "nothing to repair"

# the global router follows every change from here on; a master swap without it crashes the tool
global_route -start_incremental

# threshold swaps keep each cell's outline and pins, so setup and slew are first repaired by faster
# variants alone
repair_timing -setup -setup_margin 5 -sequence "vt_swap" -max_passes 200

# the driver of each net over the slew limit takes its fastest variant
tee -variable violators -quiet {report_check_types -violators -max_slew}
set slew_swaps 0
foreach line [split $violators "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  if {[get_property $pin direction] ne "output"} {
    set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  }
  if {[llength $pin] != 1} continue
  set inst [get_cells -quiet -of_objects $pin]
  if {$inst eq ""} continue
  set master [get_property $inst ref_name]
  if {![regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL fastest]} continue
  if {[[ord::get_db] findMaster $fastest] eq "NULL" || ![llength [get_lib_cells -quiet */$fastest]]} continue
  [sta::sta_to_db_inst $inst] swapMaster [[ord::get_db] findMaster $fastest]
  incr slew_swaps
}
puts "eco: $slew_swaps threshold swaps for slew"

report_eco swapped
routes_kept "threshold swaps only"

# cells present before the repair keep their places
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# repair on the extracted routes
# the fill goes out for the new cells and comes back afterwards with the masters it had
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fill [[$inst getMaster] getName]
  }
}
set fill [lsort -unique $fill]
remove_fillers
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 15 -max_passes 200 -skip_crit_vt_swap
repair_timing -hold -hold_margin 8
report_eco repaired

# only new and resized cells move
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    incr changed
  }
}
puts "eco: $changed new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

# with the untouched wires kept, the router reported broken connectivity on 14,391 nets of F1 and
# crashed, so every signal wire goes and the whole block is routed again from the global routes
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"

# fill, then detailed routing
filler_placement $fill
check_placement -verbose
global_connect
check_supplies
detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1

# timing of the repaired routes
extract_and_read $results/5_3_eco.spef
report_eco after
write_report

write_db $results/5_3_eco.odb
