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
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] SRAM clock pins taken off the trees"

# trees from LVT buffers, with double spacing on the trunk
# the dummy loads that balance the tree would come from a clock inverter that has no layout here
# M4 and M5 have about 20 ohm/um, so tree segments get a buffer every 50 um
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr root_only -dont_use_dummy_load -repair_clock_nets \
  -distance_between_buffers 50

# each SRAM gets a leaf buffer of its own, driven from the parent of the nearest register leaf, so
# that it shares the registers' latency
# its clock pins take 25 fF each, which on a register leaf raised that leaf's slew to 125 ps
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
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sram_pins {}
foreach entry $macro_clocks {
  dict lappend sram_pins [[lindex $entry 0] getInst] $entry
}
dict for {macro entries} $sram_pins {
  lassign [lindex $entries 0] iterm root
  set pin [$iterm getBBox]
  set best {}
  foreach net [leaf_nets $root] {
    set driver [[[$net getFirstOutput] getInst] getBBox]
    set distance [expr {abs([$driver xMin] - [$pin xMin]) + abs([$driver yMin] - [$pin yMin])}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {![llength $best]} {
    error "cts: no leaf net for [$macro getName]"
  }
  set parent [[[[[lindex $best 1] getFirstOutput] getInst] findITerm A] getNet]

  # the buffer stands just outside the macro edge that has the pins, level with them, and is legalised below
  set name [string map {. _} [$macro getName]]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  set outline [$macro getBBox]
  if {[$pin xMin] < ([$outline xMin] + [$outline xMax]) / 2} {
    set x [expr {[$outline xMin] - 4000}]
  } else {
    set x [expr {[$outline xMax] + 1000}]
  }
  set y [expr {[$pin yMin] / 270 * 270}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
}
detailed_placement

# port budgets now count from the trees' mean arrival
set ::clock_tree_built 1
read_constraints constraints/func.sdc
# scan_en is left free here, so that hold repair also covers the shift paths between chained flops
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# timing repair at both corners
repair_timing -setup -setup_margin 15 -max_passes 400 -skip_crit_vt_swap
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db $results/4_cts.odb
