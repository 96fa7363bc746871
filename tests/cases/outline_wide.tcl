# =============================================================================
# outline_wide.tcl : placement on an outline eight sites wider
# =============================================================================

source flow/common.tcl

read_stage 3_3_place
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The east edge and the notch corner move out by eight sites.
set shift [expr {round(8 * 0.054 * $dbu)}]
set points [[$block getDieAreaPolygon] getPoints]
set xs {}
for {set i 0} {$i < [$points size]} {incr i} {
  lappend xs [[$points get $i] x]
}
set width [tcl::mathfunc::max {*}$xs]
set moved [odb::new_Points]
for {set i 0} {$i < [$points size]} {incr i} {
  set x [[$points get $i] x]
  if {$x == $width} {
    incr x $shift
  }
  $moved push [odb::new_Point $x [[$points get $i] y]]
}
set polygon [$block getDieAreaPolygon]
$polygon setPoints $moved
$block setDieArea $polygon
puts "east edge moved from [expr {$width / double($dbu)}] to [expr {($width + $shift) / double($dbu)}] um"

file mkdir $flow_dir/tests
write_db $flow_dir/tests/outline_wide.odb
