set input 3_place.odb
source flow/setup.tcl
read_constraints constraints/func.sdc
estimate_parasitics -placement
set block [ord::get_db_block]

# SRAM clock pins leave their nets while the trees are built, so that the macros get no tree of their own
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# trees from LVT buffers, with the root buffer at the south edge pin
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# each SRAM clock pin hangs on the nearest leaf net below its old net, so it shares the registers' latency
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst getFirstOutput] getNet]
      } elseif {[[$inst getMaster] isSequential]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves $net
    }
  }
  return $leaves
}
foreach entry $macro_clocks {
  lassign $entry iterm root
  set pin [$iterm getBBox]
  set best {}
  foreach net [leaf_nets $root] {
    set driver [[[$net getFirstOutput] getInst] getBBox]
    set distance [expr {abs([$driver xMin] - [$pin xMin]) + abs([$driver yMin] - [$pin yMin])}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  $iterm connect [lindex $best 1]
}

# constraints against the built trees
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
# scan_en is left free here, so that hold repair also covers the shift paths between chained flops
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# timing repair at both corners
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
global_connect

report_clock_skew > $reports/4_cts_skew.txt
write_db $results/4_cts.odb
