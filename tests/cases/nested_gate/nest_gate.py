#!/usr/bin/env python3
"""Clock one inferred gate from a configuration copy's gate."""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

# Find the output net of the first lane copy's gate
copy_gate = re.search(r"sg13g2_slgcp_1\s+\\u_frame_seq\.g_current\[1\]\S*\s*\((.*?)\);", text, re.S)
if copy_gate is None:
    sys.exit("nest_gate: no gate on lane 1's configuration copy")
copy_clock = re.search(r"\.GCLK\(\s*(.*?)\s*\)", copy_gate.group(1), re.S).group(1)

# Move the first inferred gate on clk behind it
inferred = re.compile(r"(sg13g2_slgcp_1\s+_\d+_\s*\(.*?\.CLK\()\s*clk\s*(\).*?\);)", re.S)
text, count = inferred.subn(lambda match: match.group(1) + copy_clock + " " + match.group(2), text, count=1)
if count != 1:
    sys.exit("nest_gate: no inferred gate on clk")
with open(target, "w") as handle:
    handle.write(text)
print(f"nest_gate: wrote {target}, one inferred gate clocked by {copy_clock}")
