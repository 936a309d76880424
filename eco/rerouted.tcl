set stage $::env(STAGE)
read_db $::env(RESULTS)/$stage.odb
set start [odb::dbDatabase_create]
odb::read_db $start $::env(ECO_START)

# each signal net's route, element by element
proc routes {block} {
  set routes {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set routes [$net getName] {}
      continue
    }
    set elements {}
    for {set i 0} {$i < [$wire count]} {incr i} {
      lappend elements [$wire getOpcode $i] [$wire getData $i]
    }
    dict set routes [$net getName] $elements
  }
  return $routes
}
set before [routes [[$start getChip] getBlock]]
set after [routes [ord::get_db_block]]

# nets of both databases whose routes differ, nets that are new, and nets that are gone
set out [open $::env(REPORTS)/${stage}_rerouted.txt w]
set counts {rerouted 0 new 0 removed 0}
dict for {name route} $after {
  if {![dict exists $before $name]} {
    puts $out "new $name"
    dict incr counts new
  } elseif {[dict get $before $name] ne $route} {
    puts $out "rerouted $name"
    dict incr counts rerouted
  }
}
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    puts $out "removed $name"
    dict incr counts removed
  }
}
close $out
puts "rerouted: $stage against the start, [dict get $counts rerouted] nets rerouted, [dict get $counts new] new, [dict get $counts removed] removed"
