# =============================================================================
# report.tcl : timing, area and picture of the placed block
# =============================================================================

source [file dirname [info script]]/common.tcl

read_stage 3_3_place
read_constraints
set_layers
estimate_parasitics -placement
set block [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set counts [dict create cells 0 flops 0 buffers 0 L 0 R 0 SL 0]
set area 0.0
set tap_area 0.0
set macro_area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getArea] / double($dbu * $dbu)}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + [$master getArea] / double($dbu * $dbu)}]
    continue
  }
  dict incr counts cells
  set area [expr {$area + [$master getArea] / double($dbu * $dbu)}]
  if {[string match DFF* $name] || [string match SDF* $name]} {
    dict incr counts flops
  }
  if {[string match BUF* $name] || [string match INV* $name]} {
    dict incr counts buffers
  }
  regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt
  dict incr counts $vt
}

# The L core is the core rectangle less the notch and its margin.
set die [$block getDieArea]
set core [$block getCoreArea]
set points [[$block getDieAreaPolygon] getPoints]
set xs {}
set ys {}
for {set i 0} {$i < [$points size]} {incr i} {
  lappend xs [[$points get $i] x]
  lappend ys [[$points get $i] y]
}
set notch_x [lindex [lsort -integer -unique $xs] 1]
set notch_y [lindex [lsort -integer -unique $ys] 1]
set core_area [expr {([$core dx] * double([$core dy])
                      - ([$die xMax] - $notch_x) * double([$die yMax] - $notch_y)) / ($dbu * $dbu)}]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set handle [open $report_dir/place.txt w]
puts $handle [format "%-22s %10d" cells [dict get $counts cells]]
puts $handle [format "%-22s %10d" flops [dict get $counts flops]]
puts $handle [format "%-22s %10d" buffers_inverters [dict get $counts buffers]]
puts $handle [format "%-22s %10.1f" cell_area_um2 $area]
foreach vt {L R SL} {
  puts $handle [format "%-22s %10.1f" "vt_${vt}_pct" [expr {100.0 * [dict get $counts $vt] / [dict get $counts cells]}]]
}
puts $handle [format "%-22s %10.1f" wns_ps [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $handle [format "%-22s %10.1f" tns_ps [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $handle [format "%-22s %10.1f" l_core_um2 $core_area]
puts $handle [format "%-22s %10.1f" utilization_pct [expr {100 * ($area + $tap_area + $macro_area) / $core_area}]]
close $handle

with_output_to_variable text { report_design_area }
set handle [open $report_dir/place.txt a]
puts $handle $text
close $handle

# Worst endpoints, one path each, then the full worst paths
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format end
}
set handle [open $report_dir/place_endpoints.txt w]
puts $handle $text
close $handle
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 1
}
set handle [open $report_dir/place_paths.txt w]
puts $handle $text
close $handle

report_failing_registers $report_dir/place_failing.txt

# Scan enable tree: latest arrival at an SE pin, which shift mode must hold
# within its 10 ns period.
unset_case_analysis [get_ports scan_en]
set scan_path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay max] 0]
set handle [open $report_dir/place.txt a]
puts $handle [format "%-22s %10.1f" scan_en_arrival_ps [expr {1e12 * [$scan_path data_arrival_time]}]]
close $handle
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The grid is left out of the picture, so the cells show.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report_dir/place.png

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------

# A global route of the placed block, as an estimate only: nothing is saved.
set_global_routing_layer_adjustment M2-M7 0.25
with_output_to_variable text {
  global_route -allow_congestion -verbose -congestion_report_file $::report_dir/place_congestion.rpt
}
set handle [open $report_dir/place_congestion.txt w]
puts $handle [string range $text [string first "Final congestion report" $text] end]
close $handle
