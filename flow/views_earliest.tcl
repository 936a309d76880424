# write_timing_model keeps only the latest arrival at each output, which makes a hold check at the top
# level optimistic. The fast view serves hold, so each output's clock-to-output tables are moved by the
# block's earliest less its latest arrival, both nominal as in the model.
unset_timing_derate
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# arrivals by output, clock edge and output transition
set clock_pins {}
foreach clock [all_clocks] {
  dict set clock_pins [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
}
set arrivals {}
foreach port [all_outputs] {
  set name [string map {\\ {}} [get_full_name $port]]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock edge]} continue
        set type [expr {$edge eq "^" ? "rising_edge" : "falling_edge"}]
        set key [list $name [dict get $clock_pins $clock] $type $transition $side]
        set time [expr {[$path arrival] * 1e12}]
        if {[dict exists $arrivals {*}$key]} {
          set time [tcl::mathfunc::$side $time [dict get $arrivals {*}$key]]
        }
        dict set arrivals {*}$key $time
      }
      $paths finish
    }
  }
}

# shift of each clock-to-output table
set file [open $liberty]
set lines [split [read $file] "\n"]
close $file
if {![regexp {time_unit\s*:\s*"1ps"} [join [lrange $lines 0 20] "\n"]]} {
  error "views: $liberty is not in ps"
}
set pin ""
set related ""
set type ""
set table ""
set shifts {}
set moved {}
set text {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type]} {
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    set table ""
  } elseif {$table ne "" && $type in {rising_edge falling_edge}
            && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
    set key [list $pin $related $type $table]
    if {![dict exists $arrivals {*}$key min] || ![dict exists $arrivals {*}$key max]} {
      error "views: no earliest and latest arrival at $pin for the $table $type of $related"
    }
    set shift [expr {[dict get $arrivals {*}$key min] - [dict get $arrivals {*}$key max]}]
    set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value + $shift}]}] ,]$tail
    lappend shifts $shift
    dict set moved $pin 1
    set table ""
  }
  lappend text $line
}
if {![llength $shifts]} {
  error "views: $liberty has no clock-to-output table"
}
set file [open $liberty w]
puts -nonewline $file [join $text "\n"]
close $file
puts [format "views: clock-to-output of %d outputs moved to the earliest arrival, by %.2f to %.2f ps" \
  [dict size $moved] [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
