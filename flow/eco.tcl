set input $::env(ECO_INPUT).odb
set output $::env(ECO_OUTPUT)
source flow/setup.tcl
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# parasitics from flow/extract.tcl, which runs in a session of its own because extraction drops the
# router's patches from the database in memory
set spef $results/$::env(ECO_INPUT).spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

# hold is repaired to this margin at FF, so that a top level's flat timing keeps at least 5 ps
# ECO_HOLD_MARGIN sets another margin in ps only to try the stage's later rounds, which a margin under
# the bar's 5 ps makes the first round miss
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 8}]
proc report_eco {label} {
  puts [format "eco %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, slew %d, capacitance %d" $label \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
report_eco before

# a block that meets setup, hold, slew and capacitance on its extraction goes through unchanged, with
# its routes; flow/eco_route.tcl then finds no net to route
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 5e-12
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
  puts "eco: nothing to repair, $::env(ECO_INPUT) goes through unchanged"
  set out [open $reports/${output}_changes.txt w]
  close $out
  write_db $results/${output}_placed.odb
  exit
}

# each instance's master and the net on each of its pins, before any change
set before {}
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] $pins]
}

# repair takes only masters that the routed block holds already, so that every cell layout in the
# result has been through the trace before
set in_use {}
foreach inst [$block getInsts] {
  dict set in_use [[$inst getMaster] getName] 1
}
set unused {}
foreach cell [get_lib_cells */*] {
  if {![dict exists $in_use [get_name $cell]]} {
    lappend unused $cell
  }
}
set_dont_use $unused
puts "eco: [dict size $in_use] masters in use, [llength $unused] library cells not used by repair"

# fill and decap leave no room for new cells; they go in again after the new cells are placed
proc fill_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      dict set cells [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] 1
    }
  }
  return $cells
}
set old_fill [fill_cells $block]
remove_fillers
# a master swap outside a global router session crashes the tool
global_route -start_incremental

# placement estimates, then the extraction over them: a net that repair makes or changes is estimated
# again from its pins' places, while every other net keeps its extracted parasitics; the estimates
# follow the changes above, which the estimator would otherwise refuse (EST-0104)
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_eco "on the extraction with estimates for changed nets"

# setup by threshold swaps, which keep each cell's outline and pins and so its routes
repair_timing -setup -setup_margin 5 -sequence "vt_swap" -max_passes 200
report_eco "after setup swaps"

# the driver of each net over the slew limit takes its fastest variant
tee -variable violators -quiet {report_check_types -violators -max_slew}
set slew_swaps 0
foreach line [split $violators "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "eco: slew violator $name is not a pin"
  }
  if {[get_property $pin direction] ne "output"} {
    set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  }
  if {[llength $pin] != 1} continue
  set cell [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [[$cell getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL fastest]} continue
  if {![dict exists $in_use $fastest] || ![llength [get_lib_cells -quiet */$fastest]]} continue
  $cell swapMaster [[ord::get_db] findMaster $fastest]
  incr slew_swaps
}
puts "eco: $slew_swaps threshold swaps for slew"

# a swap made on the database leaves the estimator's state behind, and the hold repair below then stops
# on EST-0104 (run R2), so the estimates and the extraction over them are set up again
if {$slew_swaps} {
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
report_eco "after slew swaps"

# hold by delay buffers on the short paths; their new nets carry placement estimates until the next
# extraction, which the margin covers
repair_timing -hold -hold_margin [expr {$hold_margin}] -setup_margin 0
report_eco "after hold repair"

# a swapped cell must keep every pin on its net, with the same pin shapes
set swapped 0
set changes {}
set added {}
set is_added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
    dict set is_added $name 1
    continue
  }
  lassign [dict get $before $name] master pins
  set new_master [$inst getMaster]
  if {[$new_master getName] eq $master} continue
  incr swapped
  lappend changes "swap $name $master [$new_master getName]"
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    set now [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    if {$now ne $net} {
      error "eco: $name pin $pin moved from net '$net' to '$now' in the swap to [$new_master getName]"
    }
    set shapes {}
    foreach which [list [[ord::get_db] findMaster $master] $new_master] {
      set boxes {}
      foreach mpin [[$which findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend shapes [lsort $boxes]
    }
    if {[lindex $shapes 0] ne [lindex $shapes 1]} {
      error "eco: pin $pin of $master and [$new_master getName] differ in shape"
    }
  }
}
puts "eco: $swapped cells swapped, [llength $added] added"

# only the added cells move into place; every other cell is locked for the legaliser
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_added [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  lappend changes [format "add %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap v [$inst getLocation] { expr {$v / 1000.0} }]]
}
set out [open $reports/${output}_changes.txt w]
puts $out [join $changes "\n"]
close $out

# the nets of the added cells are routed again
set rerouted 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -verbose

# fill and decap in the gaps, as in flow/global_route_shift.tcl
set fill {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill
set new_fill [fill_cells $block]
set kept [llength [lmap cell [dict keys $new_fill] { if {[dict exists $old_fill $cell]} { set cell } else continue }]]
puts "eco: $kept of [dict size $new_fill] fill cells where they were, of [dict size $old_fill] before"
check_placement -verbose
global_connect
check_supplies

# the changed nets lost their wires with the changes, and flow/eco_route.sh routes them in sessions
# of its own
write_db $results/${output}_placed.odb
