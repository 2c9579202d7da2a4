read_db $::env(ODB)
set block [ord::get_db_block]
set step [expr {10 * [$block getDefUnits]}]

# dec_valid 10 um north along the east edge
set bpin [lindex [[$block findBTerm dec_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x1 [expr {$y1 + $step}] $x2 [expr {$y2 + $step}]
write_db $::env(FAULT_ODB)
