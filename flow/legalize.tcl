source flow/padding.tcl

# The density caps steer global placement only. With them in place the
# legalizer ran for more than an hour on one thread (runs place-3 to place-5);
# without them it takes seconds, so they go before the first legalization.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "legalize: $removed density caps removed"
