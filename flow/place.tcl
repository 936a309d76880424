set input 2_floorplan.odb
source flow/setup.tcl
source flow/scan.tcl
read_constraints constraints/func.sdc
set block [ord::get_db_block]

# global placement
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -routability_driven -density 0.62

# scan chains
stitch_scan_chains 16

# electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# legalization
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
optimize_mirroring
global_connect

# supplies
# every supply pin, taps, macros and the cells added here included, must be on its net and the grid must reach it
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne [[$iterm getMTerm] getSigType]} {
      puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "place: $open_supplies unconnected supply pins"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $results/3_place.odb
