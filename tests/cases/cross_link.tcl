read_db $::env(ODB)
set block [ord::get_db_block]

# twenty scan links inside channel A above u_state4, each with its later flop
# moved south of row 2
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_state4* [$inst getName]]} {
    set macro [$inst getBBox]
  }
}
set moved {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
  set driver NULL
  foreach iterm [[[$inst findITerm SCD] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__sdf* [[$driver getMaster] getName]]} continue
  if {[[$inst findITerm D] getNet] eq [[$inst findITerm SCD] getNet]} continue
  lassign [$driver getLocation] x y
  lassign [$inst getLocation] x1 y1
  set inside [expr {$x > [$macro xMin] + 50000 && $x < [$macro xMax] - 50000 && $y > [$macro yMax] && $y < [$macro yMax] + 100000}]
  if {$inside && abs($x1 - $x) < 20000 && $y1 > [$macro yMax]} {
    $inst setLocation $x1 [expr {[$macro yMin] - 10000}]
    lappend moved [$inst getName]
    if {[llength $moved] == 20} {
      break
    }
  }
}
if {[llength $moved] < 20} {
  utl::error FLW 970 "[llength $moved] scan links found above u_state4, twenty needed"
}
puts "cross_link: [llength $moved] flops moved south of u_state4"
write_db $::env(FAULT_ODB)
