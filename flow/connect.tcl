# Chehalis-GZC supply connections

# Connect the supplies of cells added by repair
global_connect
