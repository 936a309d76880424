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

# the global router follows every change from here on; a master swap without it crashes the tool
global_route -start_incremental

# repair by threshold swaps alone, which keep each cell's outline and pins and so every route
# new or resized cells would need the whole block routed again: with the untouched wires kept, the
# router reported broken connectivity on 14,391 nets of F1 and crashed
# setup and slew take faster variants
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

# hold by slower variants of the simple gates on each short path (SLVT to LVT to RVT), each swap
# kept only where setup stays met
# XOR, XNOR and adder cells are left alone, because their timing arcs differ between the corners'
# libraries
proc slower_variant {master} {
  if {![regexp {^(INV|BUF|AND|OR|NAND|NOR|AO|OA|AOI|OAI)[0-9x]} $master]} {
    return ""
  }
  foreach {from to} {_SL _L _L _R} {
    if {[regsub "_ASAP7_75t${from}\$" $master "_ASAP7_75t${to}" other]} {
      if {[[ord::get_db] findMaster $other] ne "NULL" && [llength [get_lib_cells -quiet */$other]]} {
        return $other
      }
      return ""
    }
  }
  return ""
}
set hold_swaps 0
for {set round 1} {$round <= 8} {incr round} {
  # the paths go stale with the first swap, so each round first lists every candidate cell
  set candidates {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 5] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq ""} continue
      set cell [sta::sta_to_db_inst $inst]
      if {[[$cell getMaster] isSequential]} continue
      # the path starts with the clock tree, whose buffers are no candidates
      set net [[$cell findITerm [get_property $pin lib_pin_name]] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      set other [slower_variant [[$cell getMaster] getName]]
      if {$other eq ""} continue
      dict set candidates [get_full_name $inst] [list $inst [get_full_name $pin] [[$cell getMaster] getName] $other]
      break
    }
  }
  set swapped 0
  dict for {name candidate} $candidates {
    lassign $candidate inst pin master other
    set cell [sta::sta_to_db_inst $inst]
    $cell swapMaster [[ord::get_db] findMaster $other]
    if {[sta::worst_slack_cmd max] < 0} {
      $cell swapMaster [[ord::get_db] findMaster $master]
    } else {
      incr swapped
    }
  }
  incr hold_swaps $swapped
  puts [format "eco: hold round %d, %d swaps, hold wns %.1f ps" $round $swapped [expr {1e12 * [sta::worst_slack_cmd min]}]]
  if {!$swapped} break
}

report_eco swapped
write_report
write_db $results/5_3_eco.odb

