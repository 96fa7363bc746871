# =============================================================================
# views.tcl : timing model, parasitics and clock figures of one corner
# =============================================================================

source [file dirname [info script]]/common.tcl

# One corner a session: with several loaded, the fast model takes the slow
# clock-to-output.
set corner    [env_or VIEW_CORNER TT]
set views_dir [env_or VIEWS_DIR build/views]
set out_dir   $views_dir/[string tolower $corner]
file mkdir $out_dir

source $platform/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs $corner] [macro_libs]] {
  read_liberty $lib
}
set_thread_count $threads
read_db $flow_dir/6_final.odb

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one extraction corner, which serves every timing corner.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $views_dir/${design}_[string tolower $corner].spef
write_spef $spef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
set ::timing_model 1
read_sdc constraints/func.sdc
read_spef $spef
read_sdc constraints/func.sdc
read_spef $spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

set library ${design}_[string tolower $corner]
write_timing_model -library_name $library -cell_name $design $views_dir/$library.lib

# ------------------------------------------------------------------------------
# Clock insertion by port group
# ------------------------------------------------------------------------------

# Measured from the clock port, without a driving cell, as the model sees it

# Registers that a port reaches in one stage, or that reach a port
proc port_registers {ports direction} {
  set names {}
  if {$direction eq "in"} {
    set cells [get_fanout -from $ports -flat -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $ports -flat -startpoints_only -only_cells]
  }
  foreach cell $cells {
    dict set names [get_full_name $cell] 1
  }
  return $names
}

set groups {
  src   {src_valid src_tag src_data[*] src_ready}
  cu    {cu_valid cu_data[*] cu_ready}
  pred  {pred_valid pred_tag[*] pred_data[*] pred_ready}
  res   {res_valid res_data[*] res_ready}
  test  {scan_en test_mode scan_in[*] scan_out[*]}
  ring  {ring_in_valid ring_in_data[*] ring_in_ready ring_out_valid ring_out_data[*] ring_out_ready ring_node_id[*]}
}

set handle [open $out_dir/clock.txt w]
puts $handle [format "%-10s %-6s %9s %9s %9s %9s %6s" clock group mean_ps min_ps max_ps spread_ps pins]
foreach clock {clk_core clk_ring} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [expr {1e12 * [lindex [dict values $means] 0]}]
  set all {}
  dict for {pin corners} $pins {
    lappend all [expr {1e12 * [lindex [dict values $corners] 0]}]
  }
  set all [lsort -real $all]
  puts $handle [format "%-10s %-6s %9.1f %9.1f %9.1f %9.1f %6d" $clock all $mean \
    [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}] [llength $all]]
  foreach {group patterns} $groups {
    set ports [get_ports $patterns]
    set registers [dict merge [port_registers [get_ports -quiet $patterns -filter "direction == input"] in] \
                     [port_registers [get_ports -quiet $patterns -filter "direction == output"] out]]
    set times {}
    dict for {pin corners} $pins {
      if {[dict exists $registers [get_full_name [$pin instance]]]} {
        lappend times [expr {1e12 * [lindex [dict values $corners] 0]}]
      }
    }
    if {![llength $times]} {
      continue
    }
    set times [lsort -real $times]
    set sum [tcl::mathop::+ {*}$times]
    puts $handle [format "%-10s %-6s %9.1f %9.1f %9.1f %9.1f %6d" $clock $group \
      [expr {$sum / [llength $times]}] [lindex $times 0] [lindex $times end] \
      [expr {[lindex $times end] - [lindex $times 0]}] [llength $times]]
  }
}
close $handle

# ------------------------------------------------------------------------------
# Worst paths by interface
# ------------------------------------------------------------------------------

# The interfaces are timed with the ports driven as at sign-off.
unset ::timing_model
read_sdc constraints/func.sdc
read_spef $spef

set handle [open $out_dir/interfaces.txt w]
puts $handle [format "%-6s %-6s %-5s %10s  %-50s %s" group dir check slack_ps startpoint endpoint]
foreach {group patterns} $groups {
  foreach dir {in out} {
    set ports [get_ports -quiet $patterns -filter "direction == [expr {$dir eq {in} ? {input} : {output}}]"]
    if {![llength $ports]} {
      continue
    }
    foreach check {max min} {
      if {$dir eq "in"} {
        set path [find_timing_paths -from $ports -path_delay $check -group_path_count 1]
      } else {
        set path [find_timing_paths -to $ports -path_delay $check -group_path_count 1]
      }
      if {![llength $path]} {
        puts $handle [format "%-6s %-6s %-5s %10s  %s" $group $dir $check - "no constrained path"]
        continue
      }
      set path [lindex $path 0]
      puts $handle [format "%-6s %-6s %-5s %10.1f  %-50s %s" $group $dir \
        [expr {$check eq "max" ? "setup" : "hold"}] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $handle
