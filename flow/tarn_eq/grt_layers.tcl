# Trunk wires keep to the upper layers that the tree was sized on. The router would
# otherwise take them down to M2 and M3 where they cross the spine's logic.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
