# Chehalis-GZC saturation ECO, parasitics of the routed ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_6_saturation_route.odb 7_6_saturation_route.sdc

# Extract at each corner as the sign-off timing does
# The extraction rules are nominal, so the slow corner takes 12% more and the
# fast corner 12% less capacitance. Each factor applies to the extracted
# values. Extraction changes the wires it reads, so this session never writes
# the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/7_6_saturation_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(RESULTS_DIR)/7_6_saturation_fast.spef
