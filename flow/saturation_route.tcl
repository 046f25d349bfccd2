# Chehalis-GZC saturation ECO, routing of the changed nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_5_saturation_repair.odb 7_5_saturation_repair.sdc
source [file join [file dirname [info script]] saturation_common.tcl]
set block [ord::get_db_block]
set released [read_released]
global_connect

# Route the nets of every new cell
route_nets_of $block [new_cells $block $released] $::env(RESULTS_DIR)/7_6_routed_nets.txt

# Fill again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/7_6_saturation_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/7_6_saturation_route.sdc
