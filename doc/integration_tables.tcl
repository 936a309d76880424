if {![info exists ::env(TABLES_DB)]} {
  error "integration tables: set TABLES_DB to a database with pins, supply pins and M7 bands"
}
read_db $::env(TABLES_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
proc rule {widths} {
  set marks {}
  foreach width $widths {
    lappend marks [string repeat = $width]
  }
  puts [join $marks " "]
}
proc row {widths values} {
  set cells {}
  foreach width $widths value $values {
    lappend cells [format "%-${width}s" $value]
  }
  puts [string trimright [join $cells " "]]
}
proc table {widths heading rows} {
  rule $widths
  row $widths $heading
  rule $widths
  foreach values $rows {
    row $widths $values
  }
  rule $widths
  puts ""
}

# signal pins by port
# a pin's place is its centre along its edge, y on the west and east edges and x on the north and south
set ports {}
set shapes_by_edge {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bit 0
  set port $name
  regexp {^(.+)\[([0-9]+)\]$} $name -> port bit
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "integration tables: $name has [llength $boxes] pin shapes, expected one"
  }
  set box [lindex $boxes 0]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set along [expr {([$box yMin] + [$box yMax]) / 2}]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along [expr {([$box yMin] + [$box yMax]) / 2}]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    error "integration tables: $name lies on no edge of the die"
  }
  dict lappend ports $port [list $bit $along $edge [[$box getTechLayer] getName]]
  dict set shapes_by_edge $edge "[um [$box getDX]] x [um [$box getDY]]" 1
}

set pin_rows {}
set edge_counts {}
foreach port [dict keys $ports] {
  set pins [lsort -integer -index 0 [dict get $ports $port]]
  set edges [lsort -unique [lmap pin $pins {lindex $pin 2}]]
  set layers [lsort -unique [lmap pin $pins {lindex $pin 3}]]
  if {[llength $edges] != 1 || [llength $layers] != 1} {
    error "integration tables: $port spreads over edges $edges and layers $layers"
  }
  set places [lmap pin $pins {lindex $pin 1}]
  set low [tcl::mathfunc::min {*}$places]
  set high [tcl::mathfunc::max {*}$places]
  set count [llength $pins]
  set pitch [expr {$count > 1 ? [um [expr {($high - $low) / ($count - 1.0)}]] : ""}]
  set label [expr {$count > 1 ? "$port\[[lindex $pins end 0]:0\]" : $port}]
  set first [um [lindex $pins 0 1]]
  set last [um [lindex $pins end 1]]
  set side [lsearch {west east north south} $edges]
  set along [expr {$edges in {west east} ? -$high : $low}]
  lappend pin_rows [list $side $along $edges $layers $label $count $first $last $pitch]
  dict incr edge_counts $edges $count
}
set pin_rows [lsort -integer -index 0 [lsort -real -index 1 $pin_rows]]

puts "Pin map of [file tail $::env(TABLES_DB)], die [um [$die xMax]] x [um [$die yMax]] um"
puts ""
table {5 5 16 4 10 12 15} {Edge Layer Port Pins "Bit 0 (um)" "Top bit (um)" "Mean pitch (um)"} \
  [lmap pin_row $pin_rows {lrange $pin_row 2 end}]
foreach edge {west east north south} {
  set sizes [join [dict keys [dict get $shapes_by_edge $edge]] ", "]
  puts "$edge edge: [dict get $edge_counts $edge] pins, shapes $sizes um"
}
puts ""

# m7 bands
# a band is an M7 obstruction of the block, and a track counts when its whole wire width lies inside
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set half_width [expr {[$m7 getWidth] / 2}]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  lappend bands [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
if {![llength $bands]} {
  error "integration tables: no M7 band in [file tail $::env(TABLES_DB)]"
}

set band_rows {}
set reserved 0
set index 0
set extents {}
foreach band [lsort -integer -index 0 $bands] {
  lassign $band x0 x1 y0 y1
  set count 0
  foreach track $tracks {
    if {$track - $half_width >= $x0 && $track + $half_width <= $x1} {
      incr count
    }
  }
  incr reserved $count
  incr index
  dict set extents "[um $y0] to [um $y1]" 1
  lappend band_rows [list $index [um $x0] [um $x1] [um [expr {$x1 - $x0}]] $count]
}
set heights [join [dict keys $extents] ", "]
puts "M7 bands: [llength $bands] bands, $reserved of [llength $tracks] tracks, y from $heights um"
puts ""
table {4 9 9 10 6} {Band "From (um)" "To (um)" "Width (um)" Tracks} $band_rows

# supply pins
# a strap's pin is the union of its shapes along the strap, so edge stubs join the strap they end
proc merged {pieces} {
  set joined {}
  foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece low high
    if {[llength $joined] && $low <= [lindex $joined end 1]} {
      lset joined end 1 [expr {max($high, [lindex $joined end 1])}]
    } else {
      lappend joined [list $low $high]
    }
  }
  set text {}
  foreach piece $joined {
    lappend text "[um [lindex $piece 0]] to [um [lindex $piece 1]]"
  }
  return [join $text ", "]
}
proc spread {values} {
  set values [lsort -unique -real $values]
  if {[llength $values] > 1} {
    return "[lindex $values 0] to [lindex $values end]"
  }
  return [lindex $values 0]
}
proc straps_of {boxes vertical} {
  set straps {}
  foreach box $boxes {
    if {$vertical} {
      dict lappend straps [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
    } else {
      dict lappend straps [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
    }
  }
  return $straps
}
proc strap_row {net layer straps} {
  set across [lsort -integer -index 0 [dict keys $straps]]
  set centres [lmap range $across {expr {([lindex $range 0] + [lindex $range 1]) / 2}}]
  set widths [lmap range $across {um [expr {[lindex $range 1] - [lindex $range 0]}]}]
  set pitches {}
  foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
    lappend pitches [um [expr {$right - $left}]]
  }
  set extents [lsort -unique [lmap range $across {merged [dict get $straps $range]}]]
  return [list $net $layer [llength $across] [spread $widths] [spread $pitches] \
    [um [lindex $centres 0]] [um [lindex $centres end]] [join $extents " / "]]
}

set supply_rows {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    error "integration tables: no $net pin"
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend shapes [[$box getTechLayer] getName] $box
    }
  }
  foreach layer [lsort -decreasing [dict keys $shapes]] {
    set vertical [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL"}]
    lappend supply_rows [strap_row $net $layer [straps_of [dict get $shapes $layer] $vertical]]
  }
}
puts "Supply pins, strap centres in x on vertical layers and in y on horizontal ones"
puts ""
set heading {Net Layer Straps "Width (um)" "Pitch (um)" "First (um)" "Last (um)"}
table {4 5 6 10 10 10 10 23} [concat $heading {"Pin along the strap (um)"}] $supply_rows

# supply grid
# the straps of each layer are counted where they cross a line through the widest macro-free gap,
# which leaves out the macros' own straps
proc widest_gap {ranges low high} {
  set best {0 0}
  set edge $low
  foreach range [lsort -integer -index 0 $ranges] {
    lassign $range from to
    if {$from - $edge > [lindex $best 1] - [lindex $best 0]} {
      set best [list $edge $from]
    }
    set edge [expr {max($edge, $to)}]
  }
  if {$high - $edge > [lindex $best 1] - [lindex $best 0]} {
    set best [list $edge $high]
  }
  return [expr {([lindex $best 0] + [lindex $best 1]) / 2}]
}
set macro_x {}
set macro_y {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_x [list [$box xMin] [$box xMax]]
  lappend macro_y [list [$box yMin] [$box yMax]]
}
set line_x [widest_gap $macro_x [$die xMin] [$die xMax]]
set line_y [widest_gap $macro_y [$die yMin] [$die yMax]]

set grid_rows {}
foreach layer {M9 M8 M7 M6 M5} {
  set vertical [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL"}]
  foreach net {VDD VSS} {
    set boxes {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        if {$vertical} {
          set crosses [expr {[$box yMin] <= $line_y && [$box yMax] >= $line_y && [$box getDY] > [$box getDX]}]
        } else {
          set crosses [expr {[$box xMin] <= $line_x && [$box xMax] >= $line_x && [$box getDX] > [$box getDY]}]
        }
        if {$crosses} {
          lappend boxes $box
        }
      }
    }
    if {[llength $boxes]} {
      lappend grid_rows [lrange [strap_row $net $layer [straps_of $boxes $vertical]] 0 end-1]
    }
  }
}
puts "Supply straps, counted across x = [um $line_x] um and y = [um $line_y] um"
puts ""
table {4 5 6 10 10 10 10} $heading $grid_rows
