set input $::env(STAGE).odb
source flow/setup.tcl
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set block [ord::get_db_block]

set failures 0
proc fail {message} {
  global failures
  puts "check functional: $message"
  incr failures
}

# the change list of eco/functional.tcl names the added registers, the changed ports and the new cells
set handle [open $::env(ECO_CHANGES)]
set added {}
set ports {}
set new_cells {}
foreach line [split [read $handle] "\n"] {
  regexp {^added registers: (.*)$} $line -> added
  regexp {^changed output ports: (.*)$} $line -> ports
  if {[regexp {^add (\S+) } $line -> name]} {
    lappend new_cells $name
  }
}
close $handle

# legal placement
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}

# each changed port is driven by a buffer of the master on ahb_hreadyout, behind which lie registers
set sequential {}
foreach cell [all_registers] {
  dict set sequential [get_full_name $cell] 1
}
proc find_register {key} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {} name
    if {$name eq $key} {
      lappend found $inst
    }
  }
  return $found
}
set port_buffer_master [[[[[$block findBTerm ahb_hreadyout] getNet] getFirstOutput] getInst] getMaster]
foreach port $ports {
  set driver [[[$block findBTerm $port] getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getMaster] ne $port_buffer_master} {
    fail "$port is not driven by a [$port_buffer_master getName]"
    continue
  }
  set starts [get_fanin -to [get_ports $port] -startpoints_only -flat]
  set registers [lmap pin $starts { expr {[$pin instance] ne "NULL" && [dict exists $sequential [get_full_name [$pin instance]]] ? $pin : [continue]} }]
  if {![llength $registers] || [llength $registers] != [llength $starts]} {
    fail "$port does not start only at registers: [lmap pin $starts { get_full_name $pin }]"
  }
}

# each added register hangs on the hclk leaf of ahb_hreadyout, and arrives within the port-register
# bar of ASAP7 (5% of the 2.5 ns period from the mean of the hclk port registers) at both corners
set neighbour [lindex [find_register u_regs.ahb_hreadyout] 0]
set port_registers {}
foreach pin [concat [get_fanout -from [get_ports ahb_*] -endpoints_only -flat] \
    [get_fanin -to [get_ports ahb_*] -startpoints_only -flat]] {
  if {[$pin instance] ne "NULL"} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach key $added {
  set insts [find_register $key]
  if {[llength $insts] != 1} {
    fail "added register $key is not in the database"
    continue
  }
  set inst [lindex $insts 0]
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || $neighbour eq "" || $clock ne [[$neighbour findITerm CLK] getNet]} {
    fail "added register $key is not on the clock leaf of ahb_hreadyout"
  }
  if {![dict exists $port_registers [$inst getName]]} {
    fail "added register $key is not on a port path"
  }
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set arrivals {}
    foreach name [dict keys $port_registers] {
      set pin [get_pins -quiet "$name/CLK"]
      if {$pin ne ""} {
        lappend arrivals [get_property $pin $property]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set arrival [get_property [get_pins "[$inst getName]/CLK"] $property]
    puts [format "check functional: %s clock at %s %.1f ps, port registers %.1f to %.1f ps, mean %.1f ps" $key $corner \
      $arrival [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
    if {abs($arrival - $mean) > 125.0} {
      fail "added register $key arrives [expr {$arrival - $mean}] ps from the mean at $corner"
    }
  }
}

# timing of the paths through the new cells, setup at SS and hold at FF, on placement estimates
# the post-route stage's bars and sign-off judge them on the extraction, so they are reported here
set through [get_pins -quiet -of_objects [get_cells -quiet $new_cells]]
if {![llength $new_cells] || ![llength $through]} {
  fail "no new cells in the database"
} else {
  report_checks -path_delay max -through $through -scenes slow -fields {slew capacitance fanout}
  report_checks -path_delay min -through $through -scenes fast
  set setup [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -through $through -scenes slow] { get_property $path slack }]]
  set hold [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay min -through $through -scenes fast] { get_property $path slack }]]
  puts [format "check functional: new paths, setup %.1f ps at SS, hold %.1f ps at FF" $setup $hold]
}

if {$failures} {
  error "check functional: $failures failures"
}
puts "check functional: passed"
