source flow/padding.tcl

# Lower capacity on the lower layers spreads the global routes, so that
# detailed routing finishes. The placer reads these figures too, so they are
# set only here, after placement.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4

# The flow's incremental route after its power recovery takes nothing from
# GLOBAL_ROUTE_ARGS, so it stopped on the overflow that the main route had
# allowed (run route-2). Its calls get the same allowance here.
if {[info commands ::ptrk_global_route] eq ""} {
  rename ::global_route ::ptrk_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::ptrk_global_route {*}$args
  }
}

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
