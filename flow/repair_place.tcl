# Chehalis-GZC placement repair

source [file join [file dirname [info script]] tie_share.tcl]

# Size and buffer for setup after global placement
# Synthesis buffers are stripped at the floorplan and repair_design only
# mends slew, capacitance and fanout, so without this the placed netlist
# keeps minimum drives on long wires until the clock tree step.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
