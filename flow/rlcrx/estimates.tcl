# Top level wire estimates

# Estimate signal wires on M4 and M5
# The kit's average over all layers had repair space small repeaters about
# 20 um apart on the spine's long nets, which global routing then read 145 ps
# slower than the placement did. On M4 and M5 the estimate read the 1,000 um
# bank paths 80 to 100 ps faster than global routes, which put about a third of
# their length on M3, so setup repair keeps a margin for them. Clock wires keep
# the kit's value.
set_wire_rc -signal -layers {M4 M5}
