# Chehalis-GZC saturation ECO, placement of the new cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_1_saturation_add.odb 7_1_saturation_add.sdc
source [file join [file dirname [info script]] saturation_common.tcl]
set block [ord::get_db_block]
set released [read_released]

# Free the filled sites and legalize
# Fill goes back in after routing.
remove_fillers
legalize_new $block $released

# Report how far each new cell went from its first spot
foreach inst [new_cells $block $released] {
  lassign [$inst getLocation] x y
  puts [format "Placed %-48s %-18s at %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
check_placement

orfs_write_db $::env(RESULTS_DIR)/7_2_saturation_place.odb
orfs_write_sdc $::env(RESULTS_DIR)/7_2_saturation_place.sdc
