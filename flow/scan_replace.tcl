# Chehalis-GZC scan flops

# Swap every flop for its scan twin
# This runs before the grid, because scan_replace crashes on this kit once
# the grid is built. The chains are stitched after global placement.
scan_replace
