set input 1_synth.v
source flow/setup.tcl
source flow/scan.tcl
read_constraints constraints/func.sdc

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# scan flops
# swapped before sizing, so the outline and placed timing both count them
swap_scan_flops

# outline
# a 4:3 die whose height is a whole number of rows once the core is inset by four rows
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set target_utilization 0.52
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set row 0.27
set inset [expr {4 * $row}]
set step [expr {$row / 3}]
set steps [expr {int(sqrt($core_target / 12) / $step)}]
while {(4 * $steps * $step - 2 * $inset) * (3 * $steps * $step - 2 * $inset) < $core_target} {
  incr steps
}
set die_width [expr {4 * $steps * $step}]
set die_height [expr {3 * $steps * $step}]
set core_width [expr {$die_width - 2 * $inset}]
set core_height [expr {$die_height - 2 * $inset}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset $inset [expr {$die_width - $inset}] [expr {$die_height - $inset}]]
source $platform/openRoad/make_tracks.tcl
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area $utilization]

# macro groups, found by instance name and master
proc macro_group {pattern master count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "macro group $pattern: [llength $found] instances of $master, expected $count"
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
lassign [macro_group *nzmem* fakeram_256x128 2] nzmem_west nzmem_east
lassign [macro_group *rowstate* fakeregfile_128x64 4] bank0 bank1 bank2 bank3
lassign [macro_group *ready*queue* fakeregfile_128x64 1] queue
lassign [macro_group *coltab* fakeram7_256x32 2] coltab_west coltab_east

# macro placement, core coordinates
# macro pins sit on the left edge, so the west macro of each facing pair is mirrored (MY) to face the channel
set placement {}
proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [size_of $nzmem_west] nzmem_width nzmem_height
lassign [size_of $bank0] bank_width bank_height
lassign [size_of $coltab_west] coltab_width coltab_height
lassign [size_of $queue] queue_width queue_height

# nonzero memories: south-west, around the walkers' channel
# the west and east strips keep the stream buffers beside their pins
set edge_strip 12.0
set nzmem_channel 16.0
set x $edge_strip
dict set placement $nzmem_west [list $x 0 MY]
set x [expr {$x + $nzmem_width + $nzmem_channel}]
dict set placement $nzmem_east [list $x 0 R0]
set centre_west [expr {$x + $nzmem_width}]

# row-state banks: south-east, two pairs around the crossbar's bank channels, backs abutted
set bank_channel 10.0
set x [expr {$core_width - $edge_strip - $bank_width}]
dict set placement $bank3 [list $x 0 R0]
set x [expr {$x - $bank_channel - $bank_width}]
dict set placement $bank2 [list $x 0 MY]
set x [expr {$x - $bank_width}]
dict set placement $bank1 [list $x 0 R0]
set x [expr {$x - $bank_channel - $bank_width}]
dict set placement $bank0 [list $x 0 MY]
set centre_east $x

# column tables: north-east pair, with the ready queue abutted to its back, facing the centre
set coltab_channel 10.0
set x [expr {$core_width - $edge_strip - $coltab_width}]
dict set placement $coltab_east [list $x [expr {$core_height - $coltab_height}] R0]
set x [expr {$x - $coltab_channel - $coltab_width}]
dict set placement $coltab_west [list $x [expr {$core_height - $coltab_height}] MY]
set x [expr {$x - $queue_width}]
dict set placement $queue [list $x [expr {$core_height - $queue_height}] R0]
set north_east $x

if {$centre_east - $centre_west < 30} {
  error "floorplan: only [format %.1f [expr {$centre_east - $centre_west}]] um between the south macro groups"
}
# the macros' pins fall on M4 tracks when their origin is on a multiple of 0.048 um, rounded into the core
dict for {inst spot} $placement {
  lassign $spot x y orientation
  set y [expr {$inset + $y}]
  set y [expr {0.048 * ($y < $die_height / 2 ? ceil($y / 0.048) : floor($y / 0.048))}]
  place_macro -macro_name [$inst getName] -location [list [expr {$inset + $x}] $y] -orientation $orientation -exact
}

# macro legality
set core [$block getCoreArea]
set boxes {}
foreach inst [dict keys $placement] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $inst setPlacementStatus FIRM
}

# rows and taps, with a keep-out around every macro
set macro_halo 2.0
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [dict keys $placement] {
  $inst setHalo $halo $halo $halo $halo 0
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# buses run in bit order, most significant bit first, evenly along their edge segment
proc edge_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "pins: nothing matches $pattern"
    }
    lappend names {*}[lsort -dictionary -decreasing $matched]
  }
  return $names
}
proc place_edge_pins {names edge from to} {
  global die_width die_height
  set step [expr {($to - $from) / [llength $names]}]
  set i 0
  foreach name $names {
    set along [expr {$from + ($i + 0.5) * $step}]
    set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    switch $edge {
      west {place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.4 0.024} -force_to_die_boundary}
      east {place_pin -pin_name $name -layer M4 -location [list $die_width $along] -pin_size {0.4 0.024} -force_to_die_boundary}
      south {place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.4} -force_to_die_boundary}
      north {place_pin -pin_name $name -layer M5 -location [list $along $die_height] -pin_size {0.024 0.4} -force_to_die_boundary}
    }
    incr i
  }
}
set corner_gap 4.0
place_edge_pins [edge_pins {mat_tvalid mat_tready mat_tlast mat_tuser mat_tdata*}] west \
  [expr {$die_height - $corner_gap}] $corner_gap
place_edge_pins [edge_pins {sol_tvalid sol_tready sol_tlast sol_tdata*}] east \
  [expr {$die_height - $corner_gap}] $corner_gap
place_edge_pins [edge_pins {ahb_haddr* ahb_htrans* ahb_hsize* ahb_hsel ahb_hwrite ahb_hready hclk hresetn
  ahb_hreadyout ahb_hresp ahb_hrdata* ahb_hwdata*}] north \
  [expr {$inset + $centre_west + $macro_halo}] [expr {$inset + $north_east - $macro_halo}]
place_edge_pins [edge_pins {scan_in* scan_en core_rst_n core_clk scan_out*}] south \
  [expr {$inset + $centre_west + $macro_halo}] [expr {$inset + $centre_east - $macro_halo}]

write_db $results/2_1_floorplan.odb
