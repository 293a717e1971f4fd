# GLOBAL ROUTE CAPACITY
# Pin access in the spine's rows takes most of M2 and M3 there, and the detailed router left its end-of-line
# and spacing markers on those two layers. Global routing keeps half of M2 and a third of M3 in reserve, so
# that the spine's longer connections climb to M4 and M5. The placer keeps the flat 0.25 of the floorplan.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35

# The grid's via stacks already block M6 and M7 every 2.16 um over the lanes, and with the flat 0.25 as well
# a few gcells at the lanes' spine-side edges were left with one track or none.
set_global_routing_layer_adjustment M6 0.1
set_global_routing_layer_adjustment M7 0.1
