read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]

proc micron {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}
proc move_by {inst dx dy} {
  lassign [$inst getLocation] x y
  move_to $inst [expr {$x + [micron $dx]}] [expr {$y + [micron $dy]}]
}
# a fixed macro must be released to move, and is fixed again after
proc move_to {inst x y} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}
proc scan_port {direction bit} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^scan_${direction}\\\\?\\\[${bit}\\\\?\\\]\$" [$bterm getName]]} {
      return $bterm
    }
  }
  error "no scan_${direction}\[$bit\]"
}

# one fault a run, in memory only
set fault $::env(FAULT)
puts "fault: $fault"
switch $fault {
  outline {
    set die [$block getDieArea]
    set rect [odb::Rect]
    $rect init [$die xMin] [$die yMin] [expr {[$die xMax] + [micron 10]}] [$die yMax]
    $block setDieArea $rect
  }
  utilization {
    set removed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst getSourceType] ne "NONE" || [$master isSequential]} continue
      odb::dbInst_destroy $inst
      if {[incr removed] == 6000} break
    }
  }
  final_utilization {
    set core [$block getCoreArea]
    set rect [odb::Rect]
    $rect init [$core xMin] [$core yMin] [$core xMax] [expr {([$core yMin] + [$core yMax]) / 2}]
    $block setCoreArea $rect
  }
  macro_status {
    [$block findInst u_nzmem0.u_macro] setPlacementStatus PLACED
  }
  macro_edge {
    move_by [$block findInst u_rowstate_bank3.u_macro] 0 5
  }
  macro_halo {
    [$block findInst u_rowstate_bank0.u_macro] setHalo 0 0 0 0 0
  }
  macro_overlap {
    set bank0 [$block findInst u_rowstate_bank0.u_macro]
    set bank1 [$block findInst u_rowstate_bank1.u_macro]
    move_to $bank1 {*}[$bank0 getLocation]
  }
  macro_orientation {
    set nzmem [$block findInst u_nzmem0.u_macro]
    $nzmem setPlacementStatus PLACED
    $nzmem setOrient R0
    $nzmem setPlacementStatus FIRM
  }
  macro_channel {
    move_by [$block findInst u_rowstate_bank1.u_macro] -4 0
  }
  queue {
    move_by [$block findInst u_ready_queue.u_macro] -1 0
  }
  keepout {
    set bank [[$block findInst u_rowstate_bank2.u_macro] getBBox]
    foreach inst [$block getInsts] {
      if {[$inst getSourceType] eq "NONE" && ![[$inst getMaster] isBlock]} break
    }
    $inst setLocation [expr {[$bank xMax] + [micron 0.5]}] [expr {[$bank yMin] + [micron 5]}]
  }
  pin_side {
    set pin [lindex [[$block findBTerm mat_tvalid] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set die [$block getDieArea]
    set x [expr {[$die xMax] / 2}]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $x [expr {[$die yMax] - [micron 0.4]}] [expr {$x + [micron 0.024]}] [$die yMax]
  }
  routing_layer {
    $block setMaxRoutingLayer [[$tech findLayer M8] getRoutingLevel]
  }
  signal_layer {
    set net [[$block findBTerm mat_tvalid] getNet]
    set box [[[lindex [$net getITerms] 0] getInst] getBBox]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer M8] ROUTED
    $encoder addPoint [$box xMin] [$box yMin]
    $encoder addPoint [expr {[$box xMin] + [micron 20]}] [$box yMin]
    $encoder end
  }
  band_count {
    foreach obstruction [$block getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        odb::dbObstruction_destroy $obstruction
        break
      }
    }
  }
  band_centre {
    set west [[$block findInst u_nzmem1.u_macro] getBBox]
    set die [$block getDieArea]
    set x [expr {[$west xMax] + [micron 10]}]
    odb::dbObstruction_create $block [$tech findLayer M7] $x 0 [expr {$x + [micron 0.672]}] [$die yMax]
  }
  band_shape {
    set band [lindex [$block getObstructions] 0]
    set box [$band getBBox]
    set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    odb::dbSBox_create $swire [$tech findLayer M7] $x [micron 20] [expr {$x + [micron 0.032]}] [micron 40] STRIPE
  }
  band_wire {
    set band [[lindex [$block getObstructions] 0] getBBox]
    set net [[$block findBTerm mat_tvalid] getNet]
    set x [expr {([$band xMin] + [$band xMax]) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer M7] ROUTED
    $encoder addPoint $x [micron 20]
    $encoder addPoint $x [micron 40]
    $encoder end
  }
  scan_enable {
    set flop [lindex [scan_flops] 200]
    set enable [$flop findITerm SE]
    $enable disconnect
    $enable connect [[$flop findITerm D] getNet]
  }
  clock_gate {
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] disconnect
      }
    }
  }
  chain_break {
    set flop [lindex [scan_flops] 100]
    [$flop findITerm SI] disconnect
  }
  chain_balance {
    # the first flop of chain 1 moves to the end of chain 0
    set out0 [scan_port out 0]
    set in1 [scan_port in 1]
    set last0 [$out0 getNet]
    set net [$in1 getNet]
    set first1 {}
    while {$first1 eq ""} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set first1 [$iterm getInst]
        } else {
          set net [[[$iterm getInst] getFirstOutput] getNet]
        }
      }
    }
    set start [[$first1 findITerm SI] getNet]
    set after [[$first1 findITerm QN] getNet]
    foreach iterm [$after getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        $iterm connect $start
      }
    }
    $out0 disconnect
    [$first1 findITerm SI] disconnect
    [$first1 findITerm SI] connect $last0
    $out0 connect $after
  }
  chain_end {
    set out0 [scan_port out 0]
    set out1 [scan_port out 1]
    set net0 [$out0 getNet]
    set net1 [$out1 getNet]
    $out0 disconnect
    $out1 disconnect
    $out0 connect $net1
    $out1 connect $net0
  }
  chain_swap {
    # chains 0 and 1 trade ports at both ends, so each stays whole but holds the other's flops
    foreach direction {in out} {
      set port0 [scan_port $direction 0]
      set port1 [scan_port $direction 1]
      set net0 [$port0 getNet]
      set net1 [$port1 getNet]
      $port0 disconnect
      $port1 disconnect
      $port0 connect $net1
      $port1 connect $net0
    }
  }
  off_chain {
    odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] fault_flop
  }
  slvt_share {
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![string match INVx1_ASAP7_75t_* $name] && ![string match BUFx2_ASAP7_75t_* $name]} continue
      set master [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} $name _ASAP7_75t_SL]]
      $inst swapMaster $master
      if {[incr swapped] == 4000} break
    }
  }
  default {
    error "unknown fault $fault"
  }
}

source tests/check_floorplan.tcl
