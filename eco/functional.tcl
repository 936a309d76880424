set input eco_start.odb
set output $::env(ECO_OUTPUT)
source flow/setup.tcl
source eco/netlist.tcl
set block [ord::get_db_block]
set prefix eco1_

# netlists of the start database and of the patched copy
read_netlist before $::env(ECO_NETLIST_BEFORE)
read_netlist after $::env(ECO_NETLIST_AFTER)
foreach tag {before after} {
  set registers($tag) {}
  foreach cell $cells($tag) {
    if {[master_kind $cell_master($tag,$cell)] ne "state"} continue
    set key [register_key $cell]
    if {[info exists register($tag,$key)]} {
      error "eco: two registers named $key in the $tag netlist"
    }
    set register($tag,$key) $cell
    lappend registers($tag) $key
  }
}

# register by register, every input but the clock, on the same random values at each register output
# and input port; a register whose inputs differ in any pattern is changed
proc data_pins {tag cell} {
  global cell_master cell_pins
  set master $cell_master($tag,$cell)
  set pins {}
  foreach {pin net} $cell_pins($tag,$cell) {
    if {[pin_direction $master $pin] eq "input" && ![is_clock_pin $master $pin]} {
      lappend pins $pin $net
    }
  }
  return $pins
}
proc master_family {master} {
  regsub {x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $master {} family
  return $family
}
set changed {}
set changed_pins {}
set added {}
set removed {}
foreach key $registers(after) {
  set cell $register(after,$key)
  if {![info exists register(before,$key)]} {
    lappend added $key
    continue
  }
  set old $register(before,$key)
  set old_pins [data_pins before $old]
  set new_pins [data_pins after $cell]
  if {[master_family $cell_master(before,$old)] ne [master_family $cell_master(after,$cell)]} {
    error "eco: register $key changes from $cell_master(before,$old) to $cell_master(after,$cell)"
  }
  foreach {pin net} $new_pins {
    if {[net_value after $net] != [net_value before [dict get $old_pins $pin]]} {
      dict lappend changed_pins $key $pin
    }
  }
  if {[dict exists $changed_pins $key]} {
    lappend changed $key
  }
}
foreach key $registers(before) {
  if {![info exists register(after,$key)]} {
    lappend removed $key
  }
}
set changed_ports {}
foreach port $output_ports(after) {
  if {$port ni $output_ports(before)} {
    error "eco: output port $port is new"
  }
  if {[net_value after $port] != [net_value before $port]} {
    lappend changed_ports $port
  }
}
puts "eco: [llength $changed] changed registers: $changed"
puts "eco: [llength $added] added registers: $added"
puts "eco: [llength $removed] removed registers: $removed"
puts "eco: [llength $changed_ports] changed output ports: $changed_ports"
if {![llength $changed] && ![llength $added] && ![llength $removed] && ![llength $changed_ports]} {
  error "eco: the two netlists do not differ"
}
array unset values

# registers of the start database by name
# names of escaped identifiers are stored with their brackets escaped
proc plain_name {name} {
  return [string map {\\ {}} $name]
}
set database_register {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[master_kind [$master getName]] eq "state"} {
    dict set database_register [register_key [plain_name [$inst getName]]] $inst
  }
}
foreach key $registers(before) {
  if {![dict exists $database_register $key]} {
    error "eco: register $key of the start netlist is not in the database"
  }
}

# added registers go on the clock leaf of this port register
set clock_neighbour u_regs.ahb_hreadyout

# the nets of the cones, ending at the changed and added registers and at the changed ports
# buffers at the end of a port's cone give way to the port buffer below
set ends {}
foreach key $added {
  foreach {pin net} [data_pins after $register(after,$key)] {
    lappend ends $net
  }
}
foreach key $changed {
  set pins [data_pins after $register(after,$key)]
  foreach pin [dict get $changed_pins $key] {
    lappend ends [dict get $pins $pin]
  }
}
set port_sources {}
foreach port $changed_ports {
  set net $port
  while {[lindex $net_driver(after,$net) 0] eq "cell"
      && [string match BUF* $cell_master(after,[lindex $net_driver(after,$net) 1])]} {
    set buffer [lindex $net_driver(after,$net) 1]
    set net [dict get $cell_pins(after,$buffer) A]
  }
  dict set port_sources $port $net
  lappend ends $net
}
set cone {}
foreach net $ends {
  lappend cone {*}[cone_cells after $net]
}
puts "eco: [llength $cone] cells in the cones"

# utilization of every standard cell but fill and taps, with the macros, must stay within 0.1% of the
# start database's
proc utilization {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}
set start_utilization [utilization $block]

# the global router follows every change from here on, with the settings of flow/global_route.tcl
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3-M7 0.25
if {![llength [$block getObstructions]]} {
  error "eco: the database has no M7 bands"
}
global_route -start_incremental

# new cells, nets whose pins change, and cells that may be left without loads
set new_insts {}
set dead_drivers {}
set touched {}
set candidates {}
set count 0
proc new_net {} {
  global block prefix count
  return [odb::dbNet_create $block ${prefix}net_[incr count]]
}
proc new_inst {master name} {
  global block new_insts
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name of $master"
  }
  lappend new_insts $inst
  return $inst
}
proc pin_of {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getIoType] eq $direction} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no $direction pin"
}
proc attach {iterm net} {
  global touched candidates
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} return
    $iterm disconnect
    dict set touched [$old getName] 1
    dict set candidates [$old getName] 1
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

# the net of the start database that carries a net of the patched netlist
# a port or register output that also reaches an unchanged pin of a kept register is taken from that pin,
# so that it keeps the layout's own buffering (the hold buffers on hresetn, for one), and preferably from
# the clock neighbour's pin; otherwise an input port is taken behind its port buffer; a constant gets a
# tie cell of its own for each pin
set register_loads {}
foreach key $registers(after) {
  if {$key in $added} continue
  set replaced [expr {[dict exists $changed_pins $key] ? [dict get $changed_pins $key] : {}}]
  foreach {pin net} [data_pins after $register(after,$key)] {
    if {$pin ni $replaced} {
      dict lappend register_loads $net [list $key $pin]
    }
  }
}
set database_nets {}
proc database_net {net} {
  global database_nets net_driver cell_master block prefix count new_registers database_register register_loads \
    clock_neighbour
  if {[dict exists $database_nets $net]} {
    return [dict get $database_nets $net]
  }
  set driver $net_driver(after,$net)
  set leaf [expr {[lindex $driver 0] eq "port" || [master_kind $cell_master(after,[lindex $driver 1])] eq "state"}]
  if {$leaf && [dict exists $register_loads $net]} {
    set loads [dict get $register_loads $net]
    set choice [lsearch -inline -index 0 $loads $clock_neighbour]
    lassign [expr {$choice eq "" ? [lindex $loads 0] : $choice}] key pin
    set found [[[dict get $database_register $key] findITerm $pin] getNet]
    if {$found ne "NULL"} {
      dict set database_nets $net $found
      return $found
    }
  }
  if {[lindex $driver 0] eq "port"} {
    set bterm [$block findBTerm [lindex $driver 1]]
    set found [$bterm getNet]
    set loads [lmap iterm [$found getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set found [[pin_of [[lindex $loads 0] getInst] OUTPUT] getNet]
    }
  } else {
    lassign $driver - cell pin
    switch [master_kind $cell_master(after,$cell)] {
      state {
        set key [register_key $cell]
        set inst [expr {[dict exists $new_registers $key] ? [dict get $new_registers $key] : [dict get $database_register $key]}]
        set iterm [$inst findITerm $pin]
        set found [$iterm getNet]
        if {$found eq "NULL"} {
          set found [new_net]
          $iterm connect $found
        }
      }
      logic {
        set found [new_net]
      }
      low - high {
        set tie [new_inst $cell_master(after,$cell) ${prefix}tie_[incr count]]
        set found [new_net]
        [pin_of $tie OUTPUT] connect $found
        return $found
      }
    }
  }
  dict set database_nets $net $found
  return $found
}

# added registers, on the hclk leaf of the ahb_hreadyout register
set neighbour_clock [[[dict get $database_register $clock_neighbour] findITerm CLK] getNet]
set new_registers {}
foreach key $added {
  set cell $register(after,$key)
  set clock_pins [lmap {pin net} $cell_pins(after,$cell) { expr {[is_clock_pin $cell_master(after,$cell) $pin] ? $net : [continue]} }]
  if {$clock_pins ne [list [dict get $cell_pins(after,$register(after,$clock_neighbour)) CLK]]} {
    error "eco: added register $key is not clocked as $clock_neighbour"
  }
  set inst [new_inst $cell_master(after,$cell) $cell]
  [$inst findITerm CLK] connect $neighbour_clock
  dict set touched [$neighbour_clock getName] 1
  dict set new_registers $key $inst
}

# the cones, each cell named with the prefix
set cone_inst {}
foreach cell $cone {
  dict set cone_inst $cell [new_inst $cell_master(after,$cell) ${prefix}cell_[incr count]]
}
foreach cell $cone {
  set inst [dict get $cone_inst $cell]
  foreach {pin net} $cell_pins(after,$cell) {
    if {[pin_direction $cell_master(after,$cell) $pin] eq "output"} {
      [$inst findITerm $pin] connect [database_net $net]
    }
  }
}
foreach cell $cone {
  set inst [dict get $cone_inst $cell]
  foreach {pin net} $cell_pins(after,$cell) {
    if {[pin_direction $cell_master(after,$cell) $pin] eq "input"} {
      attach [$inst findITerm $pin] [database_net $net]
    }
  }
}

# inputs of the changed and added registers
foreach key $added {
  foreach {pin net} [data_pins after $register(after,$key)] {
    attach [[dict get $new_registers $key] findITerm $pin] [database_net $net]
  }
}
foreach key $changed {
  set pins [data_pins after $register(after,$key)]
  foreach pin [dict get $changed_pins $key] {
    attach [[dict get $database_register $key] findITerm $pin] [database_net [dict get $pins $pin]]
  }
}

# changed output ports, each through a port buffer of the master that buffers ahb_hreadyout
set port_buffer_master [[[[[$block findBTerm ahb_hreadyout] getNet] getFirstOutput] getInst] getMaster]
foreach port $changed_ports {
  set port_net [[$block findBTerm $port] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set candidates [$port_net getName] 1
      set old_driver [$iterm getInst]
      $iterm disconnect
      foreach input [$old_driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          dict set candidates [[$input getNet] getName] 1
        }
      }
      lappend dead_drivers $old_driver
    }
  }
  set buffer [new_inst [$port_buffer_master getName] ${prefix}output_[regsub -all {\W} $port _]]
  [pin_of $buffer INPUT] connect [database_net [dict get $port_sources $port]]
  [pin_of $buffer OUTPUT] connect $port_net
  dict set touched [$port_net getName] 1
}

# removed registers leave the chains as they are, so a register on a chain cannot go
foreach key $removed {
  set inst [dict get $database_register $key]
  set scan_in [$inst findITerm SI]
  if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
    error "eco: removed register $key is on a scan chain"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
      dict set candidates [[$iterm getNet] getName] 1
    }
  }
  lappend dead_drivers $inst
}

# sweep: a logic cell none of whose outputs has a load goes, and so in turn do its drivers
proc has_load {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
set removed_cells {}
set queue [dict keys $candidates]
foreach inst $dead_drivers {
  lappend removed_cells "[plain_name [$inst getName]] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [has_load $net] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
  set dead 1
  foreach inst $drivers {
    if {[master_kind [[$inst getMaster] getName]] eq "state" || [$inst isDoNotTouch]} {
      set dead 0
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
        set dead 0
      }
    }
  }
  if {!$dead} continue
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [[$iterm getNet] getName]
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    lappend removed_cells "[plain_name [$inst getName]] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
  dict unset touched $name
  odb::dbNet_destroy $net
}
puts "eco: [llength $new_insts] cells added, [llength $removed_cells] removed"

# places: each new cell starts at the mean of the placed cells it connects, a port buffer at its pin,
# and a cell that joins only new cells at the mean of theirs
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set is_new {}
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set target {}
foreach inst $new_insts {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK" || [string match CLK [[$iterm getMTerm] getName]]} continue
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [dict exists $is_new [$neighbour getName]]} continue
      lappend points [centre $neighbour]
    }
  }
  if {[llength $points]} {
    dict set target [$inst getName] [list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]]
  }
}
set fallback [centre [dict get $database_register $clock_neighbour]]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    if {[dict exists $target [$inst getName]]} continue
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {$name ne [$inst getName] && [dict exists $target $name]} {
          lappend points [dict get $target $name]
        }
      }
    }
    if {[llength $points]} {
      dict set target [$inst getName] [list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]]
    }
  }
}

# fill and decap go around each place, so that the legaliser finds free sites there; they come back
# into the gaps afterwards
set core [$block getCoreArea]
set window 3000
set windows {}
foreach inst $new_insts {
  if {![dict exists $target [$inst getName]]} {
    dict set target [$inst getName] $fallback
  }
  set master [$inst getMaster]
  lassign [dict get $target [$inst getName]] x y
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend windows [list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]
}
set fill_removed 0
set fill_masters {}
foreach fill [$block getInsts] {
  if {[[$fill getMaster] getType] ne "CORE_SPACER"} continue
  dict set fill_masters [[$fill getMaster] getName] 1
  set box [$fill getBBox]
  foreach area $windows {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $fill
      incr fill_removed
      break
    }
  }
}
puts "eco: $fill_removed fill cells taken out around the new cells"

# only the new cells move; every start cell is locked for the legaliser
set placed [lmap inst [$block getInsts] { expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]} }]
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
foreach inst $new_insts {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
set moves {}
foreach inst $new_insts {
  lassign [dict get $target [$inst getName]] x y
  lassign [centre $inst] cx cy
  lappend moves [expr {(abs($cx - $x) + abs($cy - $y)) / 1000.0}]
}
puts [format "eco: new cells placed %.1f um from their targets at most" [tcl::mathfunc::max {*}$moves]]

# the changed nets lose their wires and are routed again, globally here and in detail by
# flow/eco_route.sh
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -verbose

# fill and decap in the gaps, of the masters that the start database uses
filler_placement -prefix ${prefix}FILLER_ [dict keys $fill_masters]
check_placement -verbose
global_connect
check_supplies

set final_utilization [utilization $block]
puts [format "eco: utilization %.3f%%, %.3f%% at the start" $final_utilization $start_utilization]
if {$final_utilization >= $start_utilization + 0.1} {
  error "eco: utilization grew by 0.1% or more"
}

# change list
set changes [open $reports/${output}_functional.txt w]
puts $changes "changed registers: $changed"
puts $changes "added registers: $added"
puts $changes "removed registers: $removed"
puts $changes "changed output ports: $changed_ports"
foreach inst $new_insts {
  puts $changes [format "add %s %s %.3f %.3f" [plain_name [$inst getName]] [[$inst getMaster] getName] \
    {*}[lmap v [$inst getLocation] { expr {$v / 1000.0} }]]
}
foreach cell $removed_cells {
  puts $changes "remove $cell"
}
puts $changes "nets routed again: $rerouted"
close $changes

write_db $results/${output}_placed.odb
