# Chehalis-GZC view corners

set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
set libraries [dict create \
  slow [list ${cells}_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
  typ [list ${cells}_typ_1p20V_25C.lib ${sram}_typ_1p20V_25C.lib] \
  fast [list ${cells}_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]]

# Name each corner as sign-off does
set signoff_corners [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]

# Scale capacitance to the corner
# The platform rules are nominal. The slow corner takes 12% more and the
# fast corner 12% less capacitance, as an allowance for interconnect spread.
set capacitance_scales [dict create slow 1.12 typ 1.0 fast 0.88]
