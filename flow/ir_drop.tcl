set stage $::env(STAGE)
set input $stage.odb
set ::env(CORNERS) slow
source flow/setup.tcl
read_constraints constraints/func.sdc
set block [ord::get_db_block]

# cell power from the default activity, macro power as the specification gives it
set limits [open signoff/kielder_sptrsv.limits.toml]
set text [read $limits]
close $limits
if {![regexp {macro_mw\s*=\s*\{([^\}]*)\}} $text -> entries]} {
  error "ir: no macro_mw in the limits"
}
set macro_mw [dict create]
foreach entry [split $entries ,] {
  if {![regexp {^\s*(\S+)\s*=\s*([0-9.]+)\s*$} $entry -> master milliwatts]} {
    error "ir: cannot read macro power '$entry'"
  }
  dict set macro_mw $master $milliwatts
}
if {[scan $stage %d] >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_power_activity -input -activity 0.1
# IR_INSTANCE_POWER can name a file that sets instance_watts, a list of instance names and watts from a workload
set instance_watts {}
if {[info exists ::env(IR_INSTANCE_POWER)]} {
  source $::env(IR_INSTANCE_POWER)
}
set instance_watts [dict create {*}$instance_watts]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $instance_watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $instance_watts $name]
  } elseif {[dict exists $macro_mw $master]} {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {[dict get $macro_mw $master] * 1e-3}]
  }
}

# drop of each rail with its M9 pins as ideal sources
set report [open $reports/${stage}_ir.txt w]
foreach {net volts} {VDD 0.7 VSS 0.0} {
  set_pdnsim_net_voltage -net VDD -voltage 0.7
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  tee -variable log [list analyze_power_grid -net $net -voltage_file $reports/${stage}_ir_$net.csv]
  if {![regexp {Total power\s*:\s*(\S+)} $log -> watts] || ![regexp {Worstcase IR drop\s*:\s*(\S+)} $log -> drop]} {
    error "ir: no result for $net"
  }
  set worst {}
  set csv [open $reports/${stage}_ir_$net.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    set this [expr {abs($voltage - $volts)}]
    if {![llength $worst] || $this > [lindex $worst 0]} {
      set worst [list $this $x $y $name]
    }
  }
  close $csv
  set line [format "%s: %.2f%% (%.1f mV) at %.1f mW, worst at (%s, %s) %s" \
    $net [expr {100 * $drop / 0.7}] [expr {1e3 * $drop}] [expr {1e3 * $watts}] {*}[lrange $worst 1 3]]
  puts $line
  puts $report $line
}
close $report
