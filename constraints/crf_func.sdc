# ============================================================================
# crf_func.sdc: Quinebaug-CRF functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 1250  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]
set_load 3  [get_ports {pass_in_* pass_out_* ring_in_* ring_out_*}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# West and east, shared-memory return path
set_input_delay  {*}$core -max 438 [get_ports pass_in_*]
set_input_delay  {*}$core -min 0   [get_ports pass_in_*]
set_output_delay {*}$core -max 438 [get_ports pass_out_*]
set_output_delay {*}$core -min 0   [get_ports pass_out_*]

# West and east, register ring
set_input_delay  {*}$ring -max 3500 [get_ports ring_in_*]
set_input_delay  {*}$ring -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring -max 3500 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0    [get_ports ring_out_*]

# North, instruction port
set_input_delay  {*}$core -max 563 [get_ports {inst_valid inst_opcode* inst_warp* inst_dst*
                                                inst_src1* inst_src2* inst_mask*}]
set_input_delay  {*}$core -min 0   [get_ports {inst_valid inst_opcode* inst_warp* inst_dst*
                                                inst_src1* inst_src2* inst_mask*}]
set_output_delay {*}$core -max 563 [get_ports inst_ready]
set_output_delay {*}$core -min 0   [get_ports inst_ready]

# North, scan: chains 0 to 7 shift on clk and chain 8 on ring_clk
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                              scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                              scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 563 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 563 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out
set_input_delay  {*}$ring -max 563 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring -min 0   [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 563 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0   [get_ports {scan_out[8]}]

# scan_en and scan_mode reach registers and clock gates of both domains.
set_input_delay  {*}$core -max 563 [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core -min 0   [get_ports {scan_en scan_mode}]
set_input_delay  {*}$ring -max 563 [get_ports {scan_en scan_mode}] -add_delay
set_input_delay  {*}$ring -min 0   [get_ports {scan_en scan_mode}] -add_delay

# The ring budget reaches the core's registers and the core budget the ring's.
# Those crossings are bounded at one core period with both clocks' arrivals,
# since each register is timed from its own clock's mean arrival by its own
# clock's budget as well.
set_max_delay 1250 -from [get_clocks ring_clk] -through [get_ports {scan_en scan_mode}] \
              -to [get_clocks clk]
set_max_delay 1250 -from [get_clocks clk] -through [get_ports {scan_en scan_mode}] \
              -to [get_clocks ring_clk]

# South, export and writeback
set_input_delay  {*}$core -max 625 [get_ports {exp_ready wb_valid wb_data* wb_mask* wb_warp*
                                                wb_reg*}]
set_input_delay  {*}$core -min 0   [get_ports {exp_ready wb_valid wb_data* wb_mask* wb_warp*
                                                wb_reg*}]
set_output_delay {*}$core -max 625 [get_ports {exp_valid exp_data* exp_mask* exp_warp* exp_reg*
                                                exp_kind* wb_ready}]
set_output_delay {*}$core -min 0   [get_ports {exp_valid exp_data* exp_mask* exp_warp* exp_reg*
                                                exp_kind* wb_ready}]

# ----------------------------------------------------------------------------
# Resets and crossings
# ----------------------------------------------------------------------------
# Each reset is launched in its own domain, so that its path to the
# synchronizer has a clock.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]

# rst_n is asynchronous and enters a two-flop synchronizer on clk: its delay
# to the first stage is bounded at one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves any arrival of rst_n, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous and enters a two-flop synchronizer on ring_clk,
# bounded at one core period like rst_n.
set_max_delay 1250 -ignore_clock_latency -from [get_ports ring_rst_n]
# The synchronizer resolves any arrival of ring_rst_n, so it has no hold check.
set_false_path -hold -from [get_ports ring_rst_n]

# Ring to core: the request enters a two-flop synchronizer on clk and its data
# is sampled only after the synchronized request, so every path from ring_clk
# to clk is bounded at one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring: the acknowledge and its data, bounded like the request.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
