set input $::env(ECO_OUTPUT)_placed.odb
source flow/setup.tcl
set block [ord::get_db_block]

# nets of pins on which an earlier attempt stopped with no access point
foreach name [regexp -all -inline {\S+} $::env(ECO_REROUTE_PINS)] {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco route: no pin $name with a net"
  }
  set net [$iterm getNet]
  puts "eco route: pin $name, net [$net getName] is routed again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# signal nets with pins on two or more cells or ports and no wire
proc unrouted_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend names [$net getName]
  }
  return $names
}
set unrouted [unrouted_nets $block]
puts "eco route: [llength $unrouted] nets without wires: [lrange $unrouted 0 99]"

# a block that the stage did not change goes through with the router's wires as they were
if {[llength $unrouted]} {
  detailed_route -output_drc $reports/$::env(ECO_OUTPUT)_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
  set unrouted [unrouted_nets $block]
  if {[llength $unrouted]} {
    error "eco route: [llength $unrouted] nets left without wires: [lrange $unrouted 0 19]"
  }
}
write_db $results/$::env(ECO_OUTPUT).odb
