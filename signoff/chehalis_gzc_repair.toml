# Chehalis-GZC repair release sign-off configuration

include = "signoff/chehalis_gzc_repair.limits.toml"
design = "repair/design.json"
name = "chehalis_gzc_repair"

# Release 1.1's routed database, whose pins and outline the repair keeps
[vars]
release = "build/flow/saturation/results"

# The repaired RTL's synthesis and layout
[files]
synth = "build/flow/repair/results/1_2_yosys.v"
odb = "build/flow/repair_eco/results/6_final.odb"
gds = "build/flow/repair_eco/results/6_final.gds"

# What the new layout keeps from release 1.1
[frozen]
start = "$release/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "both resets assert asynchronously and are released through their own synchronizers"

# Core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_ack", "u_ring.status_ack", "u_ring.cfg_wanted"]
reason = "handshake acknowledges and the configuration-wanted level, each a single flop"

# Ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_request", "u_ring.status_request"]
reason = "handshake requests, each a single flop"

# Shadow into the core
[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow"]
reason = "the shadow is held while the request is high, and the core loads it only on the synchronized request"

# Status into the ring
[[crossing]]
scheme = "qualified"
from = ["u_ring.status_hold"]
reason = "the status snapshot is held while the acknowledge is high, and the ring loads it only on the synchronized acknowledge"

# Port drivers and loads
# A neighbouring block launches from a 4x buffer and each output sees about
# 10 fF of wire and receiver pins; the clock sources are 8x buffers.
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports, timed against the tester's 2 ns in both modes
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "scan_mode"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Functional ports in the shift mode keep their functional budgets
[[timing.port]]
name = ["evt*", "dsc*"]
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

# Result order: a formatter that takes the same lane again fails the bench
[[fault]]
patch = "tests/cases/repair_faults/reverse_round_robin.patch"
fails = "bench:run/test=core_reset"

# Saturation flags published at the final marker, or kept through a core reset
[[fault]]
patch = "tests/cases/repair_faults/publish_at_final_marker.patch"
fails = "bench:run/test=saturation_edges"

[[fault]]
patch = "tests/cases/repair_faults/collecting_kept_in_reset.patch"
fails = "bench:run/test=saturation_resets"

# A zoom peak 32768 counts over the threshold lost, and the reset bypass of
# scan mode inverted
[[fault]]
patch = "tests/cases/repair_faults/finder_margin_bit.patch"
fails = "bench:run/test=saturation_edges"

[[fault]]
patch = "tests/cases/repair_faults/scan_bypass_inverted.patch"
fails = "bench:run/test=ring_reset"

# The core side of the status handshake reset by the core reset again, so
# the ring's copy of the status stops refreshing while rst_n is low
[[fault]]
patch = "tests/cases/repair_faults/status_core_reset.patch"
fails = "bench:run/test=core_reset"
