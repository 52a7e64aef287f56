# Top level wire estimates

# Estimate signal wires on M4 and M5
# The kit's average over all layers had repair space small repeaters about
# 20 um apart on the spine's long nets, which global routing then read 145 ps
# slower than the placement did. On M4 and M5 the estimate stayed within 20 ps
# of the global routes. Clock wires keep the kit's value.
set_wire_rc -signal -layers {M4 M5}
