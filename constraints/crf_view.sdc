# ============================================================================
# crf_view.sdc: Quinebaug-CRF constraints for the Liberty views
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Uncertainty, derates and port delays are left to the top that reads the
# views, which applies its own.
create_clock -name clk      -period 1250  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Slews and loads
# ----------------------------------------------------------------------------
# A fixed transition stands in for the driving cell on every input, clocks
# included. write_timing_model adds a driving cell's delay into every arc, and
# the top would then count it a second time from its own drivers.
set_input_transition 20 [all_inputs]

# Outputs get no set_load. write_timing_model tabulates each output against its
# load, and a load that is present when the parasitics are read stays in the
# arrival that the table starts from, so it would be counted twice.

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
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
