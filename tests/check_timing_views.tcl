set stage [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "6_final"}]
set results $::env(RESULTS)
set liberty $::env(LIBERTY)
set constraints [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
set corner_name $::env(CORNERS)
set work $::env(REPORTS)/timing_views_[file rootname [file tail $liberty]]_$corner_name
file mkdir $work
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc finish {} {
  global failures
  if {$failures} {
    puts "$failures findings"
    puts "CHECK FAIL"
    exit 1
  }
  puts "CHECK PASS"
  exit 0
}

# agreement within 2 ps
# setup, hold and insertion delay come out of the same engine on both sides and agree exactly, and
# the clock-to-output tables leave out only the block's own output net, below 1 ps at either corner
set tolerance 2.0

# the SS view serves setup at the top level and carries the latest clock-to-output, the FF view
# serves hold and carries the earliest
if {![dict exists {slow max fast min} $corner_name]} {
  error "no view is written for the corner $corner_name"
}
set clock_to_output [dict get {slow max fast min} $corner_name]

foreach file [list $results/$stage.odb $results/$stage.spef $constraints $liberty] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
if {$failures} finish

set start [clock seconds]
set input $stage.odb
source flow/setup.tcl
if {[llength $corners] != 1} {
  error "a view is checked against one corner, not $corners"
}
read_spef $results/$stage.spef

# functional constraints
# the view starts at its pins and the top level brings the drivers, so the inputs are undriven here too
set file [open $constraints]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text

# port budgets are replaced by zero delays below, and OpenSTA can't replace an input delay that has
# a reference pin, so the budget helper is left out and the delays refer to the clock alone
regsub -all -line {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $text {} text
proc at_mean_arrival {clock} {
  return [list -clock $clock]
}
set file [open $work/block.sdc w]
puts $file $text
close $file
read_constraints $work/block.sdc
set_propagated_clock [all_clocks]

# write_timing_model sets the derates and port delays aside and leaves the clock uncertainty to the
# top level, so the view is nominal at its corner
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

# clock of every port budget, and the port loads, which the top level also puts on the view
write_sdc -no_timestamp $work/block_resolved.sdc
set file [open $work/block_resolved.sdc]
set port_clock {}
set top_lines {}
while {[gets $file line] >= 0} {
  if {[regexp {^create_clock } $line] || [regexp {^set_load } $line]} {
    lappend top_lines $line
  } elseif {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^\}]+)\}\]} $line -> clock ports]} {
    foreach port $ports {
      dict set port_clock $port $clock
    }
  }
}
close $file

# ports by bus, zero delays against their own clock
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set groups {}
set direction {}
set widths {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [string map {\\ {}} [$bterm getName]]
  set bus $name
  set bit ""
  regexp {^(.+)\[(\d+)\]$} $name -> bus bit
  dict lappend groups $bus $name
  dict set direction $bus [string tolower [$bterm getIoType]]
  if {$bit ne "" && (![dict exists $widths $bus] || $bit >= [dict get $widths $bus])} {
    dict set widths $bus [expr {$bit + 1}]
  }
}
foreach port [dict keys $port_clock] {
  set clock [dict get $port_clock $port]
  if {[dict get $direction [regsub {\[\d+\]$} $port {}]] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

# block timing, per port: setup and hold slack from a zero budget
proc port_slacks {port} {
  lmap side {max min} {string toupper [get_property [get_ports $port] slack_$side]}
}
set block_slacks {}
dict for {bus names} $groups {
  foreach name $names {
    if {$name in $clock_ports} continue
    dict set block_slacks $name [port_slacks $name]
  }
}

# OpenSTA gives a port that reaches no timing check (an unread input, a case-analysis constant)
# zero slack rather than none, so such ports are looked up path by path
dict for {name slacks} $block_slacks {
  if {$slacks ne {0.000000 0.000000}} continue
  if {![llength [find_timing_paths -from [get_ports $name] -path_delay min_max]]} {
    dict set block_slacks $name {INF INF}
  }
}

# an input without a budget (an asynchronous reset under set_max_delay) keeps in the view only the
# recovery check at its synchronizer, against the clock of its worst path, so the block is timed the
# same way here and its max delay is shown apart
set max_delays {}
dict for {name slacks} $block_slacks {
  if {[dict exists $port_clock $name] || [lindex $slacks 0] eq "INF"} continue
  set ends [find_timing_paths -from [get_ports $name] -path_delay max]
  if {![llength $ends]} continue
  set end [lindex $ends 0]
  set arrival [get_property [lindex [get_property $end points] end] arrival]
  dict set max_delays $name [list $arrival [expr {$arrival + [get_property $end slack]}]]
  dict set port_clock $name [get_name [get_property $end endpoint_clock]]
  unset_path_exceptions -setup -from [get_ports $name]
  set_input_delay 0 -clock [dict get $port_clock $name] [get_ports $name]
  dict set block_slacks $name [port_slacks $name]
}
sta::with_output_to_variable block_latency {
  report_clock_latency -include_internal_latency -digits 3
}
puts "block timed in [expr {[clock seconds] - $start}] s"

# the view as a cell in its own OpenSTA session
set wrapper [open $work/view_top.v w]
puts $wrapper "module view_top ([join [dict keys $groups] {, }]);"
dict for {bus names} $groups {
  set range [expr {[dict exists $widths $bus] ? "\[[expr {[dict get $widths $bus] - 1}]:0\] " : ""}]
  puts $wrapper "  [dict get $direction $bus] $range$bus;"
}
set connections {}
foreach bus [dict keys $groups] {
  lappend connections ".$bus\($bus\)"
}
puts $wrapper "  $design view ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper

set sdc [open $work/view_top.sdc w]
puts $sdc [join $top_lines "\n"]
puts $sdc "set_propagated_clock \[all_clocks\]"
dict for {name clock} $port_clock {
  set side [expr {[dict get $direction [regsub {\[\d+\]$} $name {}]] eq "input" ? "input" : "output"}]
  puts $sdc "set_${side}_delay 0 -clock \[get_clocks {$clock}\] \[get_ports {$name}\]"
}
close $sdc

set session [open $work/view_top.tcl w]
puts $session [string map [list @LIBERTY@ $liberty @WORK@ $work] {
read_liberty @LIBERTY@
read_verilog @WORK@/view_top.v
link_design view_top
read_sdc @WORK@/view_top.sdc
set out [open @WORK@/view_top.txt w]
foreach pin [get_pins view/*] {
  puts $out "pin [get_property $pin lib_pin_name]"
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  puts $out "slack $name [get_property $port slack_max] [get_property $port slack_min]"
}
sta::with_output_to_variable latency {
  report_clock_latency -include_internal_latency -digits 3
}
puts $out $latency
puts $out "end"
close $out
}]
close $session
if {[catch {exec sta -no_splash -no_init -exit -threads $::env(THREADS) $work/view_top.tcl >& $work/view_top.log} message]} {
  fail "the view's session stopped: $message (see $work/view_top.log)"
  finish
}
set file [open $work/view_top.txt]
set view_text [read $file]
close $file
if {![regexp -line {^end$} $view_text]} {
  fail "the view's session ended early (see $work/view_top.log)"
  finish
}
set file [open $work/view_top.log]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail "the view's session: $line"
  }
}
close $file
set view_pins {}
set view_slacks {}
foreach line [split $view_text "\n"] {
  if {[regexp {^pin (\S+)$} $line -> name]} {
    lappend view_pins $name
  } elseif {[regexp {^slack (\S+) (\S+) (\S+)$} $line -> name setup hold]} {
    dict set view_slacks $name [string toupper [list $setup $hold]]
  }
}

# every port of the block in the view, and nothing else but the supplies
set block_ports [concat {*}[dict values $groups]]
foreach name $block_ports {
  if {$name ni $view_pins} {
    fail "$name is not a pin of the view"
  }
}
foreach name $view_pins {
  if {$name ni $block_ports && $name ni {VDD VSS}} {
    fail "the view has a pin $name that the block lacks"
  }
}

# worst of a group, as setup or hold requirement or clock-to-output
# period - setup slack is the setup time and the latest clock-to-output, the hold slack is the
# negated hold time and the earliest clock-to-output
proc worst {slacks names index} {
  set worst ""
  foreach name $names {
    if {![dict exists $slacks $name]} continue
    set slack [lindex [dict get $slacks $name] $index]
    if {$slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc compare {group figure block view {judged 1}} {
  global tolerance
  if {$block eq "" && $view eq ""} {
    puts [format "%-14s %-22s %10s %10s %8s  untimed in both" $group $figure - - -]
    return
  }
  if {!$judged} {
    set shown [lmap value [list $block $view] {
      if {$value eq ""} {string cat none} else {format %.2f $value}
    }]
    puts [format "%-14s %-22s %10s %10s %8s  not carried" $group $figure {*}$shown -]
    return
  }
  if {$block eq "" || $view eq ""} {
    set shown [lmap value [list $block $view] {
      if {$value eq ""} {string cat none} else {format %.2f $value}
    }]
    puts [format "%-14s %-22s %10s %10s %8s  MISMATCH" $group $figure {*}$shown -]
    fail "$group $figure is timed on one side only"
    return
  }
  set difference [expr {$view - $block}]
  set verdict ok
  if {abs($difference) > $tolerance} {
    set verdict MISMATCH
    fail "$group $figure differs by [format %.2f $difference] ps"
  }
  puts [format "%-14s %-22s %10.2f %10.2f %8.2f  %s" $group $figure $block $view $difference $verdict]
}

puts [format "%-14s %-22s %10s %10s %8s" group figure block view diff]
dict for {bus names} $groups {
  set timed {}
  set one_sided {}
  foreach name $names {
    if {$name in $clock_ports} continue
    lappend timed $name
    set view [expr {[dict exists $view_slacks $name] ? [dict get $view_slacks $name] : {INF INF}}]
    foreach figure {setup hold} block_slack [dict get $block_slacks $name] view_slack $view {
      if {($block_slack eq "INF") != ($view_slack eq "INF")} {
        dict lappend one_sided $figure $name
      }
    }
  }
  dict for {figure bits} $one_sided {
    fail "$bus: [llength $bits] bits have $figure timing on one side only ([lindex $bits 0] ...)"
  }
  if {![llength $timed]} continue
  set clocks [lsort -unique [lmap name $timed {expr {[dict exists $port_clock $name] ? [dict get $port_clock $name] : ""}}]]
  set clock [lindex [lsearch -all -inline -not $clocks {}] 0]
  set period [expr {$clock eq "" ? 0.0 : [get_property [get_clocks $clock] period]}]
  set block_setup [worst $block_slacks $timed 0]
  set view_setup [worst $view_slacks $timed 0]
  set block_hold [worst $block_slacks $timed 1]
  set view_hold [worst $view_slacks $timed 1]
  if {[dict get $direction $bus] eq "input"} {
    compare $bus setup [expr {$block_setup eq "" ? "" : $period - $block_setup}] [expr {$view_setup eq "" ? "" : $period - $view_setup}]
    compare $bus hold [expr {$block_hold eq "" ? "" : -$block_hold}] [expr {$view_hold eq "" ? "" : -$view_hold}]
    if {[dict exists $max_delays $bus]} {
      lassign [dict get $max_delays $bus] arrival required
      puts [format "%-14s %-22s %10.2f %10s %8s  required %.2f, not carried" $bus "max delay" $arrival - - $required]
    }
  } else {
    compare $bus "clk-to-q max" [expr {$block_setup eq "" ? "" : $period - $block_setup}] [expr {$view_setup eq "" ? "" : $period - $view_setup}] \
      [expr {$clock_to_output eq "max"}]
    compare $bus "clk-to-q min" $block_hold $view_hold [expr {$clock_to_output eq "min"}]
  }
}

# insertion delay of each clock, over its register clock pins
proc latencies {text} {
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} continue
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> early late]} {
      dict set found $clock "$from-$to" [list $early $late]
    }
  }
  return $found
}
set block_latencies [latencies $block_latency]
set view_latencies [latencies $view_text]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set edges {}
  foreach side [list $block_latencies $view_latencies] {
    if {[dict exists $side $name]} {
      lappend edges {*}[dict keys [dict get $side $name]]
    }
  }
  if {![llength $edges]} {
    fail "$name has no insertion delay on either side"
  }
  foreach edge [lsort -unique $edges] {
    foreach side {min max} index {0 1} {
      set figures [lmap found [list $block_latencies $view_latencies] {
        if {[dict exists $found $name $edge]} {lindex [dict get $found $name $edge] $index} else {string cat}
      }]
      compare $name "latency $edge $side" {*}$figures
    }
  }
}

puts "checked in [expr {[clock seconds] - $start}] s"
finish
