# Chehalis-GZC extraction for correlation

read_db $::env(CORRELATE_ODB)
set folder $::env(CORRELATE_DIR)

# Extract with the kit's nominal rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $folder/typ.spef

# Scale capacitance for the slow and fast corners
# adjust_rc scales the values as extracted, not as last adjusted, so each
# factor is given against nominal.
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $folder/slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $folder/fast.spef
puts "correlate: wrote typ, slow and fast SPEF to $folder"
