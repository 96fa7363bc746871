# =============================================================================
# ports.tcl : port budgets and crossings shared by every mode
# =============================================================================

set core_edge [at_mean_arrival clk_core]
set ring_edge [at_mean_arrival clk_ring]

# -----------------------------------------------------------------------------
# clk_core interfaces
# -----------------------------------------------------------------------------

# West edge, source from frame fetch
set src_inputs [get_ports {src_valid src_tag src_data[*]}]
set_input_delay  {*}$core_edge -max $budget(src) $src_inputs
set_input_delay  {*}$core_edge -min 0 $src_inputs
set_output_delay {*}$core_edge -max $budget(src) [get_ports src_ready]
set_output_delay {*}$core_edge -min 0 [get_ports src_ready]

# West edge, CU requests
set cu_inputs [get_ports {cu_valid cu_data[*]}]
set_input_delay  {*}$core_edge -max $budget(cu) $cu_inputs
set_input_delay  {*}$core_edge -min 0 $cu_inputs
set_output_delay {*}$core_edge -max $budget(cu) [get_ports cu_ready]
set_output_delay {*}$core_edge -min 0 [get_ports cu_ready]

# Notch edge, predictions from motion compensation
set pred_inputs [get_ports {pred_valid pred_tag[*] pred_data[*]}]
set_input_delay  {*}$core_edge -max $budget(pred) $pred_inputs
set_input_delay  {*}$core_edge -min 0 $pred_inputs
set_output_delay {*}$core_edge -max $budget(pred) [get_ports pred_ready]
set_output_delay {*}$core_edge -min 0 [get_ports pred_ready]

# South edge, results to mode decision
set res_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_edge -max $budget(res) $res_outputs
set_output_delay {*}$core_edge -min 0 $res_outputs
set_input_delay  {*}$core_edge -max $budget(res) [get_ports res_ready]
set_input_delay  {*}$core_edge -min 0 [get_ports res_ready]

# Test pins, with chains 0 to 14 on clk_core
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set test_inputs [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay  {*}$core_edge -max $budget(test) $test_inputs
set_input_delay  {*}$core_edge -min 0 $test_inputs
set_output_delay {*}$core_edge -max $budget(test) [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]

# -----------------------------------------------------------------------------
# clk_ring interfaces
# -----------------------------------------------------------------------------

set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready ring_node_id[*]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_edge -max 4000 $ring_inputs
set_input_delay  {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Scan chain 15 holds the clk_ring flops
set ring_scan_in  [get_ports {scan_in[15]}]
set ring_scan_out [get_ports {scan_out[15]}]
set_input_delay  {*}$ring_edge -max 4000 $ring_scan_in
set_input_delay  {*}$ring_edge -min 0 $ring_scan_in
set_output_delay {*}$ring_edge -max 4000 $ring_scan_out
set_output_delay {*}$ring_edge -min 0 $ring_scan_out

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through its own
# synchroniser, so its port keeps only a one-period bound.
set_input_delay {*}$core_edge 0 [get_ports rst_core_n]
set_input_delay {*}$ring_edge 0 [get_ports rst_ring_n]
set reset_ports [get_ports {rst_core_n rst_ring_n}]
set_max_delay 943 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# -----------------------------------------------------------------------------
# Crossings between clk_core and clk_ring
# -----------------------------------------------------------------------------

# Every register-to-register path between the two clocks is a crossing of the
# ring handshake: the request, the command held under it, the acknowledge, the
# response held under it and the core-active level. Each is bounded to one
# clk_core period.
set ring_registers [all_registers -clock clk_ring]
set core_registers [all_registers -clock clk_core]
set_max_delay 943 -ignore_clock_latency -from $ring_registers -to $core_registers
set_max_delay 943 -ignore_clock_latency -from $core_registers -to $ring_registers
set_false_path -hold -from $ring_registers -to $core_registers
set_false_path -hold -from $core_registers -to $ring_registers
