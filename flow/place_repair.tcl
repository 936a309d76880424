set input 3_1_place.odb
source flow/setup.tcl
read_constraints constraints/func.sdc

# setup repair against ideal clocks
# one endpoint at a time: the worst paths share their fan-out, and a second call made them worse
# the closing swap of critical cells to SLVT loads the wide fan-out of the solve state and lost 70 ps on it
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 800 -skip_crit_vt_swap
repair_design -slew_margin 20 -cap_margin 10

# legalization
# optimize_mirroring is left out: from one input, three runs of it flipped a few different cells each,
# so no two builds had one layout
detailed_placement
check_placement -verbose
global_connect
check_supplies

write_db $results/3_place.odb
