set input $::env(STAGE).odb
source flow/setup.tcl
set mode $::env(MODE)
read_constraints constraints/$mode.sdc
estimate_parasitics -placement

# the unit of a pin is its instance path up to the first module below the top, with generate indices kept
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    return port
  }
  set parts [split $name .]
  if {[string match g_* [lindex $parts 0]] && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  if {[llength $parts] > 1} {
    return [lindex $parts 0]
  }
  return top
}

# a bus bit and its neighbours count as one path
proc bus_of {pin} {
  regsub -all {\[\d+\]} [get_full_name $pin] {[*]} name
  regsub -all {_\d+_} $name {_*_} name
  return $name
}

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack \
  -slack_max 0.0 -scenes slow]

# worst slack and total negative slack by the endpoint's unit
set units {}
foreach end $ends {
  set slack [get_property $end slack]
  set unit [unit_of [get_property $end endpoint]]
  if {![dict exists $units $unit]} {
    dict set units $unit [list $slack 0.0 0]
  }
  lassign [dict get $units $unit] worst total count
  dict set units $unit [list [expr {min($worst, $slack)}] [expr {$total + $slack}] [incr count]]
}

set file [open $reports/$::env(STAGE)_${mode}_units.txt w]
puts $file [format "%-24s %10s %12s %10s" unit "wns (ps)" "tns (ps)" endpoints]
set rows {}
dict for {unit figures} $units {
  lappend rows [list $unit {*}$figures]
}
foreach row [lsort -real -index 1 $rows] {
  lassign $row unit worst total count
  puts $file [format "%-24s %10.1f %12.1f %10d" $unit $worst $total $count]
}

# worst distinct paths, one for each pair of start and end buses
set seen {}
set distinct {}
foreach end $ends {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set key [list [bus_of $start] [bus_of $finish]]
  if {[dict exists $seen $key]} continue
  dict set seen $key 1
  lappend distinct $end
  if {[llength $distinct] == 20} break
}
puts $file ""
puts $file [format "%-4s %9s  %-20s %-20s %s" rank "slack" "start unit" "end unit" "start -> end"]
set rank 0
set pairs {}
foreach end $distinct {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  puts $file [format "%-4d %9.1f  %-20s %-20s %s -> %s" [incr rank] [get_property $end slack] \
    [unit_of $start] [unit_of $finish] [get_full_name $start] [get_full_name $finish]]
  lappend pairs [list $start $finish]
}
close $file

# each report frees the path ends found above, so only their pins are kept
set file $reports/$::env(STAGE)_${mode}_paths.txt
exec rm -f $file
foreach pair $pairs {
  lassign $pair start finish
  report_checks -path_delay max -scenes slow -from $start -to $finish -fields {slew capacitance fanout} \
    -format full_clock >> $file
}
puts "unit timing: [dict size $units] units with failing endpoints, see $reports/$::env(STAGE)_${mode}_units.txt"
