source flow/padding.tcl

# Lower capacity on the lower layers spreads the global routes, so that
# detailed routing finishes. The placer reads these figures too, so they are
# set only here, after placement.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4

# In a congested layout the router drops the tree's wide-spacing rules a batch
# at a time and starts its overflow passes again after each batch (run
# route-2), so the rules are taken off before routing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "route_layers: wide-spacing rule taken off $cleared nets"
