set input 5_3_eco.odb
source flow/setup.tcl
global_connect
check_supplies
write_db $results/6_final.odb
