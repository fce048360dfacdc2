# Before global routing.
#
# Clock nets are routed on M4 to M7. The platform sets these layers for the
# clock in the floorplan step, but the setting is not kept in the database,
# and the global route of run r18 put clock nets on every layer from M2 up:
# the leaf net with the worst clock slew at sign-off (114.0 ps at TT,
# clknet_2_0__leaf_u_merge.out_clk_clone_4) carried 18.7 fF of wire, most of
# it on M2 at 46 ohm/um, from a buffer whose own output slewed 12 ps. The
# tree builder sizes its branches for M5 (cts_pre.tcl), at 19 ohm/um.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "OCB: clock nets routed on $::env(MIN_CLK_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
