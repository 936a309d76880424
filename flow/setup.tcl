set design $::env(DESIGN)
set results $::env(RESULTS)
set reports $::env(REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32}
set_thread_count $::env(THREADS)

# physical views
# a stage names its input before sourcing this file
if {[file extension $input] eq ".odb"} {
  read_db $results/$input
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
}

# corners
# the standard cells come first, so constraints are read in ps and fF
# the SRAM views are typical only and serve both corners
# CORNERS can name one of them for a session that writes that corner's timing view
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
set releases {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib}
foreach {corner tag} {slow SS fast FF} {
  if {$corner ni $corners} continue
  foreach vt {LVT RVT SLVT} {
    dict for {group release} $releases {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

if {[file extension $input] eq ".v"} {
  read_verilog $results/$input
  link_design $design
}

# cells kept out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# parasitic estimates
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# the platform's clock estimate has the resistance of thin layers, but the trees are routed on M5
set_wire_rc -clock -layer M5
# signal capacitance fitted to the extracted routes of run F1, about 7% above the platform's and 27% on M7
# the clock keeps the platform's M5 value set above, because its double-spaced trunks couple less
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.993E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.684E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.029E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.807E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.781E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.870E-01
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.855E-01
if {[file extension $input] eq ".odb"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# a missing object in a constraint stops the stage
proc read_constraints {file} {
  tee -variable messages -quiet [list read_sdc $file]
  foreach line [split $messages "\n"] {
    if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
      error "$file: $line"
    }
  }
}

# every supply pin, taps, macros and added cells included, must be on its net and the grid must reach it
proc check_supplies {} {
  set open_supplies 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne [[$iterm getMTerm] getSigType]} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open_supplies
      }
    }
  }
  if {$open_supplies} {
    error "$open_supplies unconnected supply pins"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
