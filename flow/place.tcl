set input 2_floorplan.odb
source flow/setup.tcl
source flow/scan.tcl
read_constraints constraints/func.sdc

# global placement
# the placer's own timing mode runs the resizer at every reweighting, which took over half an hour here
set_placement_padding -global -left 1 -right 1
global_placement -routability_driven -density 0.62

# scan chains
stitch_scan_chains 16

# electrical repair
# scan_en is held by case analysis in both modes, so it is freed here to get its buffer tree
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# synthesis leaves one tie cell for each constant, and each load gets its own here
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L

# legalization
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
global_connect
check_supplies

write_db $results/3_1_place.odb
