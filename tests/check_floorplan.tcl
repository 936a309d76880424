# a fault script may load and alter the database first
if {[ord::get_db_block] eq "NULL"} {
  read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/kielder_sptrsv/3_place.odb"}]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# outline
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {abs(3 * $die_width - 4 * $die_height) > 0.01} {
  fail [format "outline %.2f x %.2f um is not 4:3" $die_width $die_height]
}

# utilization of the synthesized netlist, scan flops included, over the core
# fill, taps and end caps are told apart by their LEF class, whatever stage placed them
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]}]
}
set cell_area 0.0
set macro_area 0.0
set final_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[physical_only $master]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set final_area [expr {$final_area + $area}]
    if {[$inst getSourceType] eq "NONE"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
if {$utilization < 51.0 || $utilization > 53.0} {
  fail [format "utilization %.1f%% is not 52%%" $utilization]
}

# utilization now, from every standard cell but fill, taps and end caps, and with them
set final_utilization [expr {100 * ($final_area + $macro_area) / $core_area}]
set filled_utilization [expr {100 * ($final_area + $fill_area + $macro_area) / $core_area}]
if {$final_utilization <= 0 || $filled_utilization > 100.0} {
  fail [format "final utilization %.1f%%, %.1f%% with fill, does not fit the core" $final_utilization $filled_utilization]
}

# macro groups
proc group {pattern master count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    fail "$pattern: [llength $found] instances of $master, expected $count"
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}
set nzmem [group *nzmem* fakeram_256x128 2]
set banks [group *rowstate* fakeregfile_128x64 4]
set queue [group *ready*queue* fakeregfile_128x64 1]
set coltabs [group *coltab* fakeram7_256x32 2]
set macros [concat $nzmem $banks $queue $coltabs]

# macro legality, edges and halos
set keepouts {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$box yMin] - [$core yMin]}] \
      [expr {[$core xMax] - [$box xMax]}] [expr {[$core yMax] - [$box yMax]}]] {
    if {[um $gap] > 0.1 && [um $gap] < 10.0} {
      fail [format "%s stands %.2f um from the core edge" $name [um $gap]]
    }
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [um [$halo xMin]] < 2.0 || [um [$halo yMin]] < 2.0 || [um [$halo xMax]] < 2.0 || [um [$halo yMax]] < 2.0} {
    fail "$name has no 2 um halo"
  }
  lappend keepouts [list $name [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - 2 * $dbu}] \
    [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]]
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getSourceType] eq "DIST" || [physical_only [$inst getMaster]]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      incr intruders
      break
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside macro halos"
}

# arrangement: facing pairs, west macro mirrored, flush with the south or north edge
proc orientations {insts} {
  set found {}
  foreach inst $insts {
    lappend found [$inst getOrient]
  }
  return $found
}
proc flush {insts edge} {
  global core dbu
  foreach inst $insts {
    set box [$inst getBBox]
    set gap [expr {$edge eq "south" ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]
    if {$gap > 0.1 * $dbu} {
      fail "[$inst getName] is not flush with the $edge edge"
    }
  }
}
proc channel {west east minimum} {
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$gap < $minimum} {
    fail [format "%s and %s face a channel of %.2f um" [$west getName] [$east getName] $gap]
  }
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
if {[orientations $nzmem] ne {MY R0}} {
  fail "nonzero memories are [orientations $nzmem], expected MY R0"
}
flush $nzmem south
channel {*}$nzmem 10
if {[[[lindex $nzmem 1] getBBox] xMax] > $middle} {
  fail "nonzero memories reach past the middle of the core"
}
if {[orientations $banks] ne {MY R0 MY R0}} {
  fail "row-state banks are [orientations $banks], expected MY R0 MY R0"
}
flush $banks south
channel [lindex $banks 0] [lindex $banks 1] 8
channel [lindex $banks 2] [lindex $banks 3] 8
if {[[[lindex $banks 0] getBBox] xMin] < $middle} {
  fail "row-state banks reach west of the middle of the core"
}
if {[orientations $coltabs] ne {MY R0}} {
  fail "column tables are [orientations $coltabs], expected MY R0"
}
flush $coltabs north
channel {*}$coltabs 8
flush $queue north
if {[$queue getOrient] ne "R0" || [[$queue getBBox] xMax] != [[[lindex $coltabs 0] getBBox] xMin]} {
  fail "the ready queue does not stand upright against the back of the west column table"
}

# pins
set sides {mat_* west sol_* east ahb_* north hclk north hresetn north core_clk south core_rst_n south scan_* south}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  set pins [$bterm getBPins]
  if {$side eq "" || ![llength $pins]} {
    fail "pin $name has no side or no placement"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  switch $side {
    west {set ok [expr {[$box xMin] == [$die xMin] && $layer eq "M4"}]}
    east {set ok [expr {[$box xMax] == [$die xMax] && $layer eq "M4"}]}
    south {set ok [expr {[$box yMin] == [$die yMin] && $layer eq "M5"}]}
    north {set ok [expr {[$box yMax] == [$die yMax] && $layer eq "M5"}]}
  }
  if {!$ok} {
    fail "pin $name is not on the $side edge on its layer ($layer)"
  }
}

# routing layers
if {[[[$block getTech] findRoutingLayer [$block getMinRoutingLayer]] getName] ne "M2" ||
    [[[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName] ne "M7"} {
  fail "signal routing is not limited to M2 to M7"
}
set setup [open flow/setup.tcl]
set text [read $setup]
close $setup
if {![regexp {set_routing_layers -signal M2-M7 -clock M4-M7} $text]} {
  fail "flow/setup.tcl does not limit routing to M2 to M7"
}

# M7 bands: a third of the tracks, full height, clear of the centre, and free of block shapes
set m7 [[$block getTech] findLayer M7]
set tracks [expr {int(([um [$die dx]] - 0.016) / 0.064) + 1}]
set reserved 0
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
    fail "an M7 band does not run the full height"
  }
  incr reserved [expr {int(round(([um [$box xMax]] - [um [$box xMin]] - 0.032) / 0.064)) + 1}]
  lappend bands [list [$box xMin] [$box xMax]]
}
if {abs($reserved - $tracks / 3.0) > 1} {
  fail "M7 bands reserve $reserved of $tracks tracks, not a third"
}
set centre_west [[[lindex $nzmem 1] getBBox] xMax]
set centre_east [[[lindex $banks 0] getBBox] xMin]
foreach band $bands {
  lassign $band x0 x1
  if {$x0 < $centre_east && $centre_west < $x1} {
    fail [format "an M7 band at %.2f um crosses the centre" [um $x0]]
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set pin_edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] - round(1.2 * $dbu) : [$box xMin]}]
  set strip [list $pin_edge [expr {$pin_edge + round(1.2 * $dbu)}]]
  foreach band $bands {
    lassign $band x0 x1
    if {$x0 < [lindex $strip 1] && [lindex $strip 0] < $x1} {
      fail "an M7 band covers the supply strip of [$inst getName]"
    }
  }
}

# wires of every net: signal routing never on M8 or M9, and nothing on M7 inside the bands
# a routed wire is read path by path, because its shapes are not listed directly in Tcl
proc layers_of {shape block_via} {
  if {![$shape isVia]} {
    return [list [[$shape getTechLayer] getName]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape $block_via]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
proc band_hits {shape layers} {
  global bands
  if {"M7" ni $layers} {
    return 0
  }
  set hits 0
  foreach band $bands {
    lassign $band x0 x1
    if {[$shape xMin] < $x1 && $x0 < [$shape xMax]} {
      incr hits
    }
  }
  return $hits
}
set in_bands 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr in_bands [band_hits $box [layers_of $box getBlockVia]]
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set signal [expr {[$net getSigType] ni {POWER GROUND}}]
  set high ""
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      set layers [layers_of $shape getVia]
      incr in_bands [band_hits $shape $layers]
      foreach layer $layers {
        if {$signal && $high eq "" && $layer in {M8 M9 Pad}} {
          set high $layer
        }
      }
    }
  }
  if {$high ne ""} {
    fail "net [$net getName] is routed on $high"
  }
}
if {$in_bands} {
  fail "$in_bands block shapes on M7 inside the bands"
}

# scan chains, traced from scan_in through buffers, scan inputs and lock-up latches to scan_out
proc scan_load {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set term [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $term eq "SI"} {
        return [list flop $inst]
      }
      if {[string match DLL* $master] && $term eq "D"} {
        lappend queue [[$inst findITerm Q] getNet]
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
  }
  return {}
}
set on_chain {}
set chain_flops {}
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\\?\[(\d+)\\?\]$} [$bterm getName] -> bit]} continue
  set length 0
  set net [$bterm getNet]
  while {1} {
    lassign [scan_load $net] kind object
    if {$kind eq "flop"} {
      if {[dict exists $on_chain [$object getName]]} {
        fail "chain $bit loops at [$object getName]"
        break
      }
      dict set on_chain [$object getName] $bit
      dict lappend chain_flops $bit [$object getName]
      incr length
      set net [[$object findITerm QN] getNet]
    } elseif {$kind eq "port"} {
      if {![regexp {^scan_out\\?\[(\d+)\\?\]$} [$object getName] -> end] || $end != $bit} {
        fail "chain $bit ends on [$object getName]"
      }
      break
    } else {
      fail "chain $bit is broken after $length flops"
      break
    }
  }
  lappend lengths $length
}
# chain order, written for a later revision and compared with an earlier one
set chain_lines {}
foreach bit [lsort -integer [dict keys $chain_flops]] {
  lappend chain_lines "$bit [dict get $chain_flops $bit]"
}
if {[info exists ::env(CHAIN_LIST)]} {
  set listing [open $::env(CHAIN_LIST) w]
  puts $listing [join $chain_lines \n]
  close $listing
}
if {[info exists ::env(CHAIN_REFERENCE)]} {
  set listing [open $::env(CHAIN_REFERENCE)]
  set reference [split [string trim [read $listing]] \n]
  close $listing
  if {[llength $reference] != [llength $chain_lines]} {
    fail "[llength $chain_lines] chains, [llength $reference] in the reference"
  }
  foreach line $chain_lines expected $reference {
    if {$line ne $expected} {
      fail "chain [lindex [concat $line $expected] 0] differs from the reference"
    }
  }
}

# scan enable, through its buffer tree, at every scan flop and at the clock gates' test enable
set enable_nets {}
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $enable_nets [$net getName]]} continue
  dict set enable_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend queue [[[$iterm getInst] getFirstOutput] getNet]
    }
  }
}
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match ICG* $master]} continue
  if {[string match ICG* $master]} {
    incr gates
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]]} {
    fail "[$inst getName]/SE is not driven by scan_en"
  }
}
if {!$gates} {
  fail "the netlist has no clock gate"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      fail "[$inst getName] is on no chain"
    }
  }
}
if {[llength $lengths] != 16} {
  fail "[llength $lengths] chains, expected 16"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths [lsort -unique -integer $lengths] differ by more than one"
}

# flops off the chains: the asynchronously cleared port flops and the synchronizers' first stages
if {![info exists ::env(OFF_CHAIN_FLOPS)]} {
  fail "OFF_CHAIN_FLOPS is not set"
}
set off_chain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF)} $master]} {
    incr off_chain
  }
}
if {[info exists ::env(OFF_CHAIN_FLOPS)] && $off_chain != $::env(OFF_CHAIN_FLOPS)} {
  fail "$off_chain flops off the chains, expected $::env(OFF_CHAIN_FLOPS)"
}

# threshold voltage mix: SLVT at most a quarter of the logic cells, fill, taps and end cells left out
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]
if {$slvt_share > 25.0} {
  fail [format "SLVT cells are %.1f%% of %d logic cells, above 25%%" $slvt_share $logic_cells]
}

puts [format "floorplan: die %.2f x %.2f um, utilization %.1f%% synthesized, %.1f%% final, %.1f%% with fill, %d of %d M7 tracks reserved, %d scan flops on %d chains of %s, %d flops off the chains, SLVT %.1f%% of %d cells" \
  $die_width $die_height $utilization $final_utilization $filled_utilization $reserved $tracks $scan_flops [llength $lengths] \
  [lsort -unique -integer $lengths] $off_chain $slvt_share $logic_cells]
if {$failures} {
  puts "CHECK FAIL: $failures findings"
  exit 1
}
puts "CHECK PASS"
