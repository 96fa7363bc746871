# =============================================================================
# notch_cell.tcl : placement with one cell moved into the notch
# =============================================================================

source flow/common.tcl

read_stage 3_3_place
set block [ord::get_db_block]

# The first scan flop by name goes to the middle of the notch.
set points [[$block getDieAreaPolygon] getPoints]
set xs {}
set ys {}
for {set i 0} {$i < [$points size]} {incr i} {
  lappend xs [[$points get $i] x]
  lappend ys [[$points get $i] y]
}
set notch_x [lindex [lsort -integer -unique $xs] 1]
set notch_y [lindex [lsort -integer -unique $ys] 1]
set width   [tcl::mathfunc::max {*}$xs]
set height  [tcl::mathfunc::max {*}$ys]

set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_cell} {
    lappend names [$inst getName]
  }
}
set inst [$block findInst [lindex [lsort $names] 0]]
$inst setLocation [expr {($notch_x + $width) / 2}] [expr {($notch_y + $height) / 2}]
puts "moved [$inst getName] into the notch"

file mkdir $flow_dir/tests
write_db $flow_dir/tests/notch_cell.odb
