set input 2_1_floorplan.odb
source flow/setup.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
# M5 lifts the rails and M6 carries them sideways, and every M5 column is stacked up to each M8 strap
# columns every 5.4 um halve the drop beside the memories, and one runs down the middle of each 12 um edge strip
# M8 every 5.4 um doubles the stacks on the memories' pin strips, which carry each memory's whole current
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.444
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 5.4 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 4.02 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# four rows of cuts keep the stack's M6 landing under the deck's 640 nm height limit
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# two strap pairs within 1.2 um of the pin edge take the M4 supply pins up to M8
foreach master $macros {
  set width [expr {double([[[ord::get_db] findMaster $master] getWidth]) / $dbu}]
  foreach {orientation offset} [list R0 0.2 MY [expr {$width - 1.2}]] {
    set grid ${master}_$orientation
    define_pdn_grid -name $grid -macro -cells $master -orient $orientation -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
    add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 0.6 -offset $offset -number_of_straps 2
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
  }
}

pdngen

# M7 bands for the top level's fabric buses
# a third of the tracks, full height, over the south memories and then the east strip, never over the centre
# the bands open around every supply shape on M7, so that no stack column of the grid is lost under them
proc macro_of {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "bands: no macro matches $pattern"
}
proc edges_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set pin_strip 1.4
set candidates {}
foreach {pattern pin_edge} {*nzmem0* east *nzmem1* west *rowstate_bank0* east} {
  lassign [edges_of [macro_of $pattern]] x0 x1
  if {$pin_edge eq "east"} {
    lappend candidates [list $x0 [expr {$x1 - $pin_strip}]]
  } else {
    lappend candidates [list [expr {$x0 + $pin_strip}] $x1]
  }
}
lassign [edges_of [macro_of *rowstate_bank1*]] x0
lassign [edges_of [macro_of *rowstate_bank2*]] - x1
lappend candidates [list [expr {$x0 + $pin_strip}] [expr {$x1 - $pin_strip}]]
lassign [edges_of [macro_of *rowstate_bank3*]] x0
lappend candidates [list [expr {$x0 + $pin_strip}] $die_width]

# supply shapes on M7, widened by the M7 spacing
set m7 [$tech findLayer M7]
set clearance 0.1
set keepouts {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[$via getTopLayer] ne $m7 && [$via getBottomLayer] ne $m7} continue
      } elseif {[$box getTechLayer] ne $m7} {
        continue
      }
      lappend keepouts [list [expr {double([$box xMin]) / $dbu - $clearance}] [expr {double([$box xMax]) / $dbu + $clearance}]]
    }
  }
}
set keepouts [lsort -real -index 0 $keepouts]

# whole tracks between the keep-outs, taken in order until a third of the tracks is reserved
set m7_pitch 0.064
set m7_offset 0.016
set m7_half_width [expr {[$m7 getWidth] / (2.0 * $dbu)}]
set m7_tracks [expr {int(($die_width - $m7_offset) / $m7_pitch) + 1}]
set band_tracks [expr {int(round($m7_tracks / 3.0))}]
set minimum_tracks 8
set track_bands {}
set reserved 0
foreach candidate $candidates {
  lassign $candidate from to
  set pieces [list [list $from $to]]
  foreach keepout $keepouts {
    lassign $keepout k0 k1
    set next {}
    foreach piece $pieces {
      lassign $piece p0 p1
      if {$k1 <= $p0 || $k0 >= $p1} {
        lappend next $piece
        continue
      }
      if {$k0 > $p0} {
        lappend next [list $p0 $k0]
      }
      if {$k1 < $p1} {
        lappend next [list $k1 $p1]
      }
    }
    set pieces $next
  }
  foreach piece $pieces {
    lassign $piece p0 p1
    set first [expr {int(ceil(($p0 + $m7_half_width - $m7_offset) / $m7_pitch))}]
    set last [expr {min(int(floor(($p1 - $m7_half_width - $m7_offset) / $m7_pitch)), $m7_tracks - 1)}]
    if {$last - $first + 1 < $minimum_tracks || $reserved >= $band_tracks} continue
    set last [expr {min($last, $first + $band_tracks - $reserved - 1)}]
    lappend track_bands [list $first $last]
    incr reserved [expr {$last - $first + 1}]
  }
}
if {$reserved < $band_tracks} {
  error "bands: only $reserved of the $band_tracks M7 tracks are clear of the grid"
}

set die_height [$die yMax]
set band_file [open $reports/m7_bands.txt w]
foreach band $track_bands {
  lassign $band first last
  set x0 [expr {round(($m7_offset + $first * $m7_pitch - $m7_half_width) * $dbu)}]
  set x1 [expr {round(($m7_offset + $last * $m7_pitch + $m7_half_width) * $dbu)}]
  odb::dbObstruction_create $block $m7 $x0 0 $x1 $die_height
  puts $band_file [format "%.3f %.3f %d" [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {$last - $first + 1}]]
}
close $band_file
puts "bands: [llength $track_bands] M7 bands, $reserved of $m7_tracks tracks"

# macro body straps
# M5 straps across each macro tie its M4 supply rows together, so that the current reaches the pin strip over
# every row; they are added once the bands exist, so that no stack rises inside a band
pdngen -ripup
foreach master $macros {
  set width [expr {double([[[ord::get_db] findMaster $master] getWidth]) / $dbu}]
  set count [expr {int(($width - 1.9) / 1.6)}]
  foreach {orientation offset} {R0 1.6 MY 0.4} {
    add_pdn_stripe -grid ${master}_$orientation -layer M5 -width 0.12 -spacing 0.072 -pitch 1.6 -offset $offset \
      -number_of_straps $count
  }
}
pdngen

write_db $results/2_floorplan.odb
