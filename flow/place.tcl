# =============================================================================
# place.tcl : port buffers and timing-driven global placement
# =============================================================================

source [file dirname [info script]]/common.tcl

read_stage 2_3_pdn
read_constraints
set_layers

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every port gets one buffer. buffer_ports passes over inputs held by case
# analysis, so those are buffered by name.
set port_buffer BUFx4_ASAP7_75t_$vt_main
buffer_ports -inputs -outputs -buffer_cell $port_buffer

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk_core clk_ring}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] eq [[ord::get_db] findMaster $port_buffer]} {
    continue
  }
  set name [string map {[ _ ] ""} [$bterm getName]]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] \
    -buffer_name input_$name -net_name ${name}_buffered
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

set density [env_or FLOW_PLACE_DENSITY 0.60]
global_placement -timing_driven -routability_driven -density $density
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
file mkdir $flow_dir/reports
report_failing_registers $flow_dir/reports/place_gp_failing.txt

save_stage 3_1_place_gp
