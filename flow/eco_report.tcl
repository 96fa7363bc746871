# =============================================================================
# eco_report.tcl : slack at the registers of the ECO changes
# =============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_report.tcl

read_corners
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/6_final.spef
}

# The endpoints whose D input the change rewired
set block [ord::get_db_block]
set endpoints {}
set used [open $flow_dir/6_1_used_spares.csv r]
foreach line [split [read $used] \n] {
  lassign [split $line ,] name cell function register
  if {[string match *dff $function]} {
    lappend endpoints [get_pins $name/D]
  }
}
close $used
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match {u_vote.u_point_?.u_runner.mode_upper\[*} $name]
      || [string match {u_core_regs.hs_rdata\[1\]*} $name]} {
    lappend endpoints [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
  }
}

set handle [open $flow_dir/reports/eco_endpoints.txt w]
puts $handle [format "%-60s %12s %12s %12s" endpoint setup_SS_ps hold_SS_ps hold_FF_ps]
foreach pin $endpoints {
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
  set hold_slow [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner slow] 0] slack]
  set hold_fast [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0] slack]
  puts $handle [format "%-60s %12.1f %12.1f %12.1f" [string map {\\ ""} [get_full_name $pin]] \
                  $setup $hold_slow $hold_fast]
}
close $handle

write_paths $flow_dir/reports/eco_setup_paths.txt -path_delay max -corner slow -through [get_nets eco_*] \
  -group_path_count 3 -endpoint_path_count 1
write_paths $flow_dir/reports/eco_hold_paths.txt -path_delay min -corner fast -through [get_nets eco_*] \
  -group_path_count 3 -endpoint_path_count 1
