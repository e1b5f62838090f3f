// ============================================================================
// crf_tb.sv: Quinebaug-CRF self-checking top-level testbench
// ============================================================================

module crf_tb;

  import crf_pkg::*;
  import crf_tb_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real RING_PERIOD_NS    = 10.0;
  localparam real RING_PHASE_NS     = 3.37;
  localparam int  TIME_LIMIT_NS     = 400000;
  localparam int  RING_LIMIT_NS     = 1800000;
  localparam int  STALL_LIMIT       = 3000;
  localparam int  SKIP              = 4;
  localparam int  CONFIG_FALL_LIMIT = 160;
  localparam int  CONFIG_MARGIN     = 24;
  localparam int  IB_DEPTH          = 3;
  localparam int  DISCARD_STREAM    = 1 << 20;

  localparam int RANDOM_SEQUENCE = 0;
  localparam int RANDOM_LSU      = 1;
  localparam int RANDOM_PORT     = 2;
  localparam int RANDOM_PASS     = 3;
  localparam int RANDOM_RING     = 4;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_BURSTS = 3;

  real         clk_period_ns = 1.25;
  string       test_name     = "";
  int          seed          = 1;
  int          max_errors    = 8;
  bit          verbose       = 1'b0;
  int          error_count   = 0;
  longint      cycle         = 0;
  logic [31:0] random_state [5];

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk;
  logic ring_clk;

  initial begin : core_clock
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.25;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The ring phase is not a multiple of the clk half period, so ring edges never coincide with
  // core edges and the bench's sampling of both domains stays free of races.
  initial begin : ring_clock
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_n;
  logic         ring_rst_n;
  logic         inst_valid;
  logic         inst_ready;
  logic [4:0]   inst_opcode;
  logic [2:0]   inst_warp;
  logic [4:0]   inst_dst;
  logic [4:0]   inst_src1;
  logic [4:0]   inst_src2;
  logic [15:0]  inst_mask;
  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;
  logic         exp_valid;
  logic         exp_ready;
  logic [511:0] exp_data;
  logic [15:0]  exp_mask;
  logic [2:0]   exp_warp;
  logic [4:0]   exp_reg;
  logic [1:0]   exp_kind;
  logic         wb_valid;
  logic         wb_ready;
  logic [511:0] wb_data;
  logic [15:0]  wb_mask;
  logic [2:0]   wb_warp;
  logic [4:0]   wb_reg;
  logic         pass_in_valid;
  logic [14:0]  pass_in_tag;
  logic [255:0] pass_in_data;
  logic         pass_out_valid;
  logic [14:0]  pass_out_tag;
  logic [255:0] pass_out_data;
  logic         ring_in_valid;
  logic         ring_in_write;
  logic [7:0]   ring_in_hop;
  logic [3:0]   ring_in_addr;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic [7:0]   ring_out_hop;
  logic [3:0]   ring_out_addr;
  logic [31:0]  ring_out_data;

  crf dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .inst_valid     (inst_valid),
    .inst_ready     (inst_ready),
    .inst_opcode    (inst_opcode),
    .inst_warp      (inst_warp),
    .inst_dst       (inst_dst),
    .inst_src1      (inst_src1),
    .inst_src2      (inst_src2),
    .inst_mask      (inst_mask),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .exp_valid      (exp_valid),
    .exp_ready      (exp_ready),
    .exp_data       (exp_data),
    .exp_mask       (exp_mask),
    .exp_warp       (exp_warp),
    .exp_reg        (exp_reg),
    .exp_kind       (exp_kind),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_data        (wb_data),
    .wb_mask        (wb_mask),
    .wb_warp        (wb_warp),
    .wb_reg         (wb_reg),
    .pass_in_valid  (pass_in_valid),
    .pass_in_tag    (pass_in_tag),
    .pass_in_data   (pass_in_data),
    .pass_out_valid (pass_out_valid),
    .pass_out_tag   (pass_out_tag),
    .pass_out_data  (pass_out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // reset tracking, per domain
  domain_state_t core_state;
  domain_state_t core_previous_state;
  logic [2:0]    core_low_samples;
  longint        core_reset_cycles;
  bit            core_reset_hold;
  longint        core_release_cycle;
  bit            ready_logging;
  logic [2:0]    ready_trace [$];
  domain_state_t ring_state;
  logic [2:0]    ring_low_samples;
  longint        ring_reset_cycles;
  bit            ring_reset_hold;
  bit            scan_test;

  // instruction port
  offer_t        offers [$];
  bit            offer_loaded;
  int            offer_countdown;
  bit            offer_presented;
  longint        offer_since;
  int            first_cycle_accepts;
  int            first_cycle_writebacks;
  longint        accepted_count;
  bit            logging;
  longint        accept_cycles [$];

  // architectural model
  logic [511:0]  model_value [WARPS][REGS];
  logic [15:0]   model_known [WARPS][REGS];
  bit            model_awaiting [WARPS][REGS];
  instruction_t  model_pending [$];
  export_t       export_expected [$];

  // configuration as the model knows it
  logic [2:0]    config_now;
  logic [2:0]    config_next;
  bit            config_pending;
  logic [1:0]    compaction_options;
  bit            swizzle_uncertain;
  bit            config_watched;
  int            config_watch;
  longint        config_write_cycle;
  longint        config_node_cycle;
  longint        core_reset_cycle;
  longint        config_fall_cycle;

  // counters, as ranges where the specification leaves a choice
  longint        count_instructions;
  longint        count_passes_min;
  longint        count_passes_max;
  longint        count_threads_total;
  longint        count_discards;
  logic [31:0]   counter_seen [6];
  logic [31:0]   background_seen [6];

  // export port and load-store unit
  int            exp_ready_mode;
  int            exp_ready_percent;
  int            exp_burst_on;
  int            exp_burst_off;
  int            exp_burst_phase;
  bit            exp_waiting;
  logic [537:0]  exp_waiting_payload;
  longint        export_count;
  longint        export_head_since;
  int            lsu_outstanding [WARPS][REGS];
  writeback_t    wb_plans [$];
  load_preset_t  load_presets [$];
  writeback_t    wb_current;
  bit            wb_presenting;
  longint        wb_present_cycle;
  longint        wb_count;
  bit            wb_logging;
  longint        wb_accept_cycles [$];
  int            wb_delay_min;
  int            wb_delay_max;
  bit            wb_random_order;
  int            wb_gap_percent;
  int            wb_wait_limit;
  int            discards_to_send;

  // pass-through
  int            pass_percent;
  int            pass_history;
  logic [271:0]  pass_latest;
  bit            pass_latest_defined;
  logic [273:0]  pass_stage [2];

  // ring
  ring_word_t    ring_queue [$];
  ring_result_t  ring_results [$];
  ring_word_t    ring_expected;
  bit            ring_expected_armed;
  bit            ring_expected_acted;
  int            ring_traffic_percent;
  bit            background_reads;

  // instruction generator
  logic [7:0]    gen_warps;
  int            gen_export_percent;
  int            gen_load_percent;
  int            gen_nop_percent;
  int            gen_dependency_percent;
  int            gen_register_span;
  logic [3:0]    gen_bank_mask;
  logic [4:0]    gen_recent [WARPS][4];
  instruction_t  stream [$];

  // background traffic and sequence commands
  int            traffic_remaining;
  int            traffic_unmatched;
  command_t      command_code;
  int            command_argument [5];
  string         command_label;
  bit            command_request = 1'b0;
  logic [31:0]   command_result;
  ring_result_t  command_ring;
  real           command_mean;

  // ALU vectors
  logic [31:0]   alu_words [0:1023];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE  %0t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic logic [31:0] draw(int sequence_index);
    random_state[sequence_index] = xorshift(random_state[sequence_index]);
    return random_state[sequence_index];
  endfunction

  function automatic int below(int sequence_index, int limit);
    return int'(draw(sequence_index) % limit);
  endfunction

  function automatic bit chance(int sequence_index, int percent);
    return below(sequence_index, 100) < percent;
  endfunction

  function automatic logic [31:0] draw_value(int sequence_index);
    case (below(sequence_index, 10))
      0:       return 32'h0000_0000;
      1:       return 32'hFFFF_FFFF;
      2:       return 32'h7FFF_FFFF;
      3:       return 32'h8000_0000;
      4:       return {27'd0, draw(sequence_index) % 40};
      default: return draw(sequence_index);
    endcase
  endfunction

  function automatic logic [511:0] draw_row(int sequence_index);
    logic [511:0] row;
    for (int thread = 0; thread < THREADS; thread++)
      row[32*thread +: 32] = draw_value(sequence_index);
    return row;
  endfunction

  function automatic logic [15:0] sparse_mask(int sequence_index, int most);
    logic [15:0] mask;
    int          wanted;
    mask   = 16'h0000;
    wanted = 1 + below(sequence_index, most);
    while (count_threads(mask) < wanted)
      mask[below(sequence_index, THREADS)] = 1'b1;
    return mask;
  endfunction

  function automatic logic [15:0] random_mask(int sequence_index);
    logic [15:0] mask;
    case (below(sequence_index, 9))
      0:       mask = 16'hFFFF;
      1:       mask = 16'h00FF;
      2:       mask = 16'hFF00;
      3:       mask = 16'h0001 << below(sequence_index, THREADS);
      4:       mask = draw(sequence_index);
      5:       mask = 16'h5555 << below(sequence_index, 2);
      default: mask = sparse_mask(sequence_index, LANES);
    endcase
    if (mask == 16'h0000)
      mask = 16'h8000;
    return mask;
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  function automatic void forget_registers();
    for (int warp = 0; warp < WARPS; warp++)
      for (int index = 0; index < REGS; index++)
        model_known[warp][index] = 16'h0000;
  endfunction

  function automatic bit model_blocked(instruction_t inst);
    if (is_operation(inst.opcode) && inst.mask != 16'h0000)
      return model_awaiting[inst.warp][inst.src1] || model_awaiting[inst.warp][inst.src2]
          || model_awaiting[inst.warp][inst.dst];
    if (is_export(inst.opcode))
      return model_awaiting[inst.warp][inst.src1]
          || (inst.opcode[1:0] != 2'd0 && model_awaiting[inst.warp][inst.dst]);
    return 1'b0;
  endfunction

  function automatic void model_execute(instruction_t inst);
    logic [511:0] first;
    logic [511:0] second;
    logic [15:0]  known;
    export_t      expected;
    if (is_operation(inst.opcode) && inst.mask != 16'h0000) begin
      first  = model_value[inst.warp][inst.src1];
      second = model_value[inst.warp][inst.src2];
      known  = model_known[inst.warp][inst.src1] & model_known[inst.warp][inst.src2];
      if (swizzle_uncertain)
        known = 16'h0000;
      for (int thread = 0; thread < THREADS; thread++) begin
        if (inst.mask[thread]) begin
          model_value[inst.warp][inst.dst][32*thread +: 32] =
            alu_result(inst.opcode, first[32*thread +: 32], second[32*thread +: 32]);
          model_known[inst.warp][inst.dst][thread] = known[thread];
        end
      end
    end else if (is_export(inst.opcode)) begin
      expected.warp  = inst.warp;
      expected.dst   = inst.dst;
      expected.kind  = inst.opcode[1:0];
      expected.mask  = inst.mask;
      expected.data  = model_value[inst.warp][inst.src1];
      expected.known = swizzle_uncertain ? 16'h0000 : model_known[inst.warp][inst.src1] & inst.mask;
      if (export_expected.size() == 0)
        export_head_since = cycle;
      export_expected.push_back(expected);
      if (inst.opcode[1:0] != 2'd0)
        model_awaiting[inst.warp][inst.dst] = 1'b1;
    end
  endfunction

  function automatic void model_step();
    while (model_pending.size() > 0 && !model_blocked(model_pending[0]))
      model_execute(model_pending.pop_front());
  endfunction

  function automatic void count_instruction(instruction_t inst);
    count_instructions++;
    count_threads_total += count_threads(inst.mask);
    if (!is_operation(inst.opcode))
      return;
    if (inst.mask == 16'h0000) begin
      // An empty operation behaves as a NOP, which may or may not be counted as lane passes.
      count_passes_max += FULL_PASSES;
    end else begin
      count_passes_min += compaction_options[1] ? passes_of(inst.mask, 1'b1) : FULL_PASSES;
      count_passes_max += compaction_options[0] ? FULL_PASSES : passes_of(inst.mask, 1'b1);
    end
  endfunction

  function automatic void clear_counts();
    count_instructions = 0;
    count_passes_min   = 0;
    count_passes_max   = 0;
    count_threads_total = 0;
    count_discards     = 0;
    for (int address = 0; address < 6; address++)
      background_seen[address] = 32'd0;
  endfunction

  // A CONFIG write seen by the ring node opens a window in which the configuration of an
  // accepted instruction is uncertain. It closes when a ring read returns the new value.
  function automatic void note_config_write(logic [2:0] value);
    if (core_state != DOMAIN_RUNNING)
      return;
    if (!config_pending && value == config_now)
      return;
    if (config_watched) begin
      if (config_watch != 0)
        fail("bench: a second CONFIG write during a watched change");
      config_pending     = 1'b1;
      config_next        = value;
      config_watch       = 1;
      config_write_cycle = cycle;
      return;
    end
    config_pending        = 1'b1;
    config_next           = value;
    compaction_options[value[0]] = 1'b1;
    if (value[2:1] != config_now[2:1] || swizzle_uncertain) begin
      swizzle_uncertain = 1'b1;
      forget_registers();
    end
  endfunction

  // In a watched change the traffic is too sparse to fill the instruction buffer, so inst_ready
  // falls only for the drain. Instructions taken before the fall run under the old
  // configuration, those taken after it rises under the new one.
  function automatic void watch_config();
    if (config_watch == 1) begin
      if (inst_ready === 1'b0) begin
        config_watch      = 2;
        config_fall_cycle = cycle;
      end else if (cycle - config_write_cycle > CONFIG_FALL_LIMIT) begin
        fail($sformatf("inst_ready did not fall within %0d cycles of a CONFIG write",
                       CONFIG_FALL_LIMIT));
        config_watch = 0;
      end
    end else if (config_watch == 2 && inst_ready === 1'b1) begin
      note($sformatf("CONFIG %h to %h: written in cycle %0d, inst_ready low from %0d to %0d",
                     config_now, config_next, config_write_cycle, config_fall_cycle, cycle));
      if (config_next[2:1] != config_now[2:1])
        forget_registers();
      confirm_config(config_next);
      config_watch = 0;
    end
  endfunction

  function automatic void confirm_config(logic [2:0] value);
    config_now         = value;
    config_next        = value;
    config_pending     = 1'b0;
    compaction_options = 2'b00;
    compaction_options[value[0]] = 1'b1;
    swizzle_uncertain  = 1'b0;
  endfunction

  function automatic void reset_model();
    model_pending.delete();
    export_expected.delete();
    for (int warp = 0; warp < WARPS; warp++) begin
      for (int index = 0; index < REGS; index++) begin
        model_known[warp][index]     = 16'h0000;
        model_value[warp][index]     = '0;
        model_awaiting[warp][index]  = 1'b0;
        lsu_outstanding[warp][index] = 0;
      end
    end
    confirm_config(3'b001);
    config_watch = 0;
    clear_counts();
    exp_waiting = 1'b0;
  endfunction

  // ==========================================================================
  // Core domain: reset tracking
  // ==========================================================================

  function automatic void enter_core_reset();
    writeback_t kept [$];
    offer_t     head;
    reset_model();
    foreach (wb_plans[i])
      if (wb_plans[i].unmatched)
        kept.push_back(wb_plans[i]);
    wb_plans = kept;
    if (wb_presenting)
      wb_current.unmatched = 1'b1;
    load_presets.delete();
    if (offer_loaded && offer_countdown == 0) begin
      head = offers[0];
      offers.delete();
      offers.push_back(head);
    end else begin
      offers.delete();
      offer_loaded    = 1'b0;
      offer_presented = 1'b0;
    end
  endfunction

  // The pin value seen here was driven at the previous falling edge, so it is what the rising
  // edge just passed sampled. The internal reset repeats each sample two edges later, so a pulse
  // of n samples resets the domain for n cycles, however short. With scan_mode high the pin
  // bypasses the synchronizer and acts at once.
  function automatic int reset_delay();
    return (scan_mode === 1'b1) ? 0 : 2;
  endfunction

  function automatic void track_core_reset();
    core_previous_state = core_state;
    core_low_samples    = {core_low_samples[1:0], rst_n === 1'b0};
    if (core_low_samples[reset_delay()])
      core_state = DOMAIN_IN_RESET;
    else if (core_state == DOMAIN_IN_RESET)
      core_state = DOMAIN_RUNNING;
    if (core_state == DOMAIN_IN_RESET)
      core_reset_cycles++;
    if (core_state == DOMAIN_IN_RESET && core_previous_state != DOMAIN_IN_RESET) begin
      core_reset_cycle = cycle;
      enter_core_reset();
    end
    if (core_state == DOMAIN_RUNNING && core_previous_state == DOMAIN_IN_RESET)
      core_release_cycle = cycle;
  endfunction

  // ==========================================================================
  // Core domain: checks of the outputs in this cycle
  // ==========================================================================

  function automatic void check_core_outputs();
    if (core_state == DOMAIN_IN_RESET) begin
      if (inst_ready !== 1'b0)
        fail("inst_ready is not low while the core is in reset");
      if (wb_ready !== 1'b0)
        fail("wb_ready is not low while the core is in reset");
      if (exp_valid !== 1'b0)
        fail("exp_valid is not low while the core is in reset");
    end
    if (core_state == DOMAIN_RUNNING && core_previous_state == DOMAIN_IN_RESET) begin
      if (inst_ready !== 1'b1)
        fail("inst_ready is not high in the first cycle after the core reset");
      if (wb_ready !== 1'b1)
        fail("wb_ready is not high in the first cycle after the core reset");
    end
    if (core_state != DOMAIN_RUNNING)
      return;
    if ($isunknown({inst_ready, wb_ready, exp_valid}))
      fail("a control output of the core is unknown");
    if (exp_waiting) begin
      if (exp_valid !== 1'b1)
        fail("exp_valid fell before the export was taken");
      else if ({exp_data, exp_mask, exp_warp, exp_reg, exp_kind} !== exp_waiting_payload)
        fail("the export payload changed before it was taken");
    end
  endfunction

  // ==========================================================================
  // Core domain: instruction port
  // ==========================================================================

  function automatic void accept_instruction(instruction_t inst);
    accepted_count++;
    if (cycle == core_release_cycle)
      first_cycle_accepts++;
    if (logging)
      accept_cycles.push_back(cycle);
    count_instruction(inst);
    if (verbose)
      $display("TRACE %0d accept op %h warp %0d dst r%0d src r%0d r%0d mask %h", cycle, inst.opcode,
               inst.warp, inst.dst, inst.src1, inst.src2, inst.mask);
    model_pending.push_back(inst);
    model_step();
  endfunction

  function automatic void generate_traffic();
    instruction_t inst;
    offer_t       offer;
    if (traffic_remaining == 0 || offers.size() >= 2 || core_state != DOMAIN_RUNNING)
      return;
    inst        = random_instruction();
    offer.inst  = inst;
    offer.delay = chance(RANDOM_SEQUENCE, 10) ? 16'(below(RANDOM_SEQUENCE, 5)) : 16'd0;
    offers.push_back(offer);
    traffic_remaining--;
    if (chance(RANDOM_SEQUENCE, traffic_unmatched))
      send_unmatched(random_warp(), 5'd31, random_mask(RANDOM_SEQUENCE));
  endfunction

  function automatic void drive_instruction();
    bit present;
    present = 1'b0;
    generate_traffic();
    if (core_state != DOMAIN_UNKNOWN) begin
      if (!offer_loaded && offers.size() > 0) begin
        offer_loaded    = 1'b1;
        offer_countdown = offers[0].delay;
      end
      if (offer_loaded && offer_countdown > 0)
        offer_countdown--;
      else if (offer_loaded)
        present = 1'b1;
    end
    inst_valid = present;
    if (present && !offer_presented) begin
      offer_presented = 1'b1;
      offer_since     = cycle;
    end
    if (present) begin
      {inst_opcode, inst_warp, inst_dst, inst_src1, inst_src2, inst_mask} = offers[0].inst;
    end else begin
      {inst_opcode, inst_warp, inst_dst, inst_src1, inst_src2} = draw(RANDOM_PORT);
      inst_mask = draw(RANDOM_PORT);
    end
    if (present && inst_ready === 1'b1 && core_state == DOMAIN_RUNNING) begin
      accept_instruction(offers.pop_front().inst);
      offer_loaded    = 1'b0;
      offer_presented = 1'b0;
    end
    if (offer_presented && core_state == DOMAIN_RUNNING && cycle - offer_since > STALL_LIMIT
        && cycle - core_release_cycle > STALL_LIMIT)
      fail($sformatf("no instruction accepted for %0d cycles (model holds %0d, exports due %0d)",
                     STALL_LIMIT, model_pending.size(), export_expected.size()));
  endfunction

  // ==========================================================================
  // Core domain: export port and load-store unit
  // ==========================================================================

  function automatic void plan_writeback(logic [2:0] warp, logic [4:0] index, logic [15:0] mask);
    writeback_t plan;
    int         found;
    plan             = '0;
    plan.warp        = warp;
    plan.dst         = index;
    plan.mask        = mask;
    plan.random_data = 1'b1;
    plan.due         = 32'(cycle + wb_delay_min
                           + below(RANDOM_LSU, wb_delay_max - wb_delay_min + 1));
    found = -1;
    foreach (load_presets[i])
      if (found < 0 && load_presets[i].warp == warp && load_presets[i].dst == index)
        found = i;
    if (found >= 0) begin
      plan.data        = load_presets[found].data;
      plan.random_data = load_presets[found].random_data;
      plan.held        = load_presets[found].held;
      plan.due         = 32'(cycle + load_presets[found].delay);
      load_presets.delete(found);
    end
    wb_plans.push_back(plan);
  endfunction

  function automatic void take_export();
    export_t expected;
    export_count++;
    export_head_since = cycle;
    if (export_expected.size() == 0) begin
      fail($sformatf("export of warp %0d r%0d kind %0d mask %h with none expected",
                     exp_warp, exp_reg, exp_kind, exp_mask));
      return;
    end
    expected = export_expected.pop_front();
    if (verbose)
      $display("TRACE %0d export warp %0d r%0d kind %0d mask %h", cycle, exp_warp, exp_reg,
               exp_kind, exp_mask);
    if (exp_warp !== expected.warp || exp_reg !== expected.dst || exp_kind !== expected.kind
        || exp_mask !== expected.mask) begin
      fail($sformatf("export %0d is w%0d r%0d kind %0d mask %h, expected w%0d r%0d kind %0d %h",
                     export_count, exp_warp, exp_reg, exp_kind, exp_mask,
                     expected.warp, expected.dst, expected.kind, expected.mask));
      return;
    end
    for (int thread = 0; thread < THREADS; thread++) begin
      if (expected.known[thread] && exp_data[32*thread +: 32] !== expected.data[32*thread +: 32])
        fail($sformatf("export %0d warp %0d r%0d thread %0d is %h, expected %h",
                       export_count, exp_warp, exp_reg, thread, exp_data[32*thread +: 32],
                       expected.data[32*thread +: 32]));
    end
    if (exp_kind != 2'd0) begin
      if (lsu_outstanding[exp_warp][exp_reg] > 0)
        fail($sformatf("export to warp %0d r%0d left before the writeback of the one ahead",
                       exp_warp, exp_reg));
      lsu_outstanding[exp_warp][exp_reg]++;
      plan_writeback(exp_warp, exp_reg, exp_mask);
    end
  endfunction

  function automatic void drive_export_ready();
    bit ready;
    case (exp_ready_mode)
      READY_ALWAYS: ready = 1'b1;
      READY_RANDOM: ready = chance(RANDOM_PORT, exp_ready_percent);
      READY_LOW:    ready = 1'b0;
      default: begin
        exp_burst_phase = (exp_burst_phase + 1) % (exp_burst_on + exp_burst_off);
        ready = exp_burst_phase < exp_burst_on;
      end
    endcase
    if (core_state == DOMAIN_UNKNOWN)
      ready = 1'b0;
    exp_ready = ready;
    if (core_state != DOMAIN_RUNNING) begin
      exp_waiting = 1'b0;
      return;
    end
    if (exp_valid === 1'b1 && ready)
      take_export();
    exp_waiting         = exp_valid === 1'b1 && !ready;
    exp_waiting_payload = {exp_data, exp_mask, exp_warp, exp_reg, exp_kind};
    if (export_expected.size() > 0 && exp_ready_mode != READY_LOW
        && cycle - export_head_since > STALL_LIMIT && cycle - core_release_cycle > STALL_LIMIT)
      fail($sformatf("no export for %0d cycles while %0d are due", STALL_LIMIT,
                     export_expected.size()));
  endfunction

  function automatic void accept_writeback(writeback_t plan);
    wb_count++;
    if (wb_logging)
      wb_accept_cycles.push_back(cycle);
    if (verbose)
      $display("TRACE %0d writeback warp %0d r%0d mask %h%s", cycle, plan.warp, plan.dst, plan.mask,
               plan.unmatched ? " unmatched" : "");
    if (cycle == core_release_cycle)
      first_cycle_writebacks++;
    if (plan.unmatched) begin
      count_discards++;
      return;
    end
    if (lsu_outstanding[plan.warp][plan.dst] > 0)
      lsu_outstanding[plan.warp][plan.dst]--;
    if (!model_awaiting[plan.warp][plan.dst])
      fail($sformatf("bench: writeback to warp %0d r%0d that the model does not hold as awaiting",
                     plan.warp, plan.dst));
    for (int thread = 0; thread < THREADS; thread++) begin
      if (plan.mask[thread]) begin
        model_value[plan.warp][plan.dst][32*thread +: 32] = plan.data[32*thread +: 32];
        model_known[plan.warp][plan.dst][thread]          = !swizzle_uncertain;
      end
    end
    model_awaiting[plan.warp][plan.dst] = 1'b0;
    model_step();
  endfunction

  function automatic void drive_writeback();
    int eligible [$];
    int pick;
    if (core_state != DOMAIN_UNKNOWN && !wb_presenting && !chance(RANDOM_LSU, wb_gap_percent)) begin
      foreach (wb_plans[i])
        if (!wb_plans[i].held && longint'(wb_plans[i].due) <= cycle)
          eligible.push_back(i);
      if (eligible.size() > 0) begin
        pick             = wb_random_order ? eligible[below(RANDOM_LSU, eligible.size())]
                                           : eligible[0];
        wb_current       = wb_plans[pick];
        if (wb_current.random_data)
          wb_current.data = draw_row(RANDOM_LSU);
        wb_presenting    = 1'b1;
        wb_present_cycle = cycle;
        wb_plans.delete(pick);
      end else if (discards_to_send > 0) begin
        // Streamed unmatched writebacks carry cheap data, so a run of a million stays short.
        wb_current           = '0;
        wb_current.warp      = 3'(discards_to_send);
        wb_current.dst       = 5'd31;
        wb_current.mask      = 16'(discards_to_send) | 16'h0001;
        wb_current.data      = {16{32'(discards_to_send)}};
        wb_current.unmatched = 1'b1;
        wb_presenting        = 1'b1;
        wb_present_cycle     = cycle;
        discards_to_send--;
      end
    end
    wb_valid = wb_presenting && core_state != DOMAIN_UNKNOWN;
    if (wb_presenting) begin
      wb_data = wb_current.data;
      wb_mask = wb_current.mask;
      wb_warp = wb_current.warp;
      wb_reg  = wb_current.dst;
    end else begin
      wb_data = {16{draw(RANDOM_PORT)}};
      {wb_mask, wb_warp, wb_reg} = draw(RANDOM_PORT);
    end
    if (wb_valid && wb_ready === 1'b1 && core_state == DOMAIN_RUNNING) begin
      accept_writeback(wb_current);
      wb_presenting = 1'b0;
    end
    if (wb_presenting && core_state == DOMAIN_RUNNING && cycle - wb_present_cycle > wb_wait_limit
        && cycle - core_release_cycle > wb_wait_limit)
      fail($sformatf("writeback to warp %0d r%0d waited over %0d cycles", wb_current.warp,
                     wb_current.dst, wb_wait_limit));
  endfunction

  // ==========================================================================
  // Core domain: pass-through
  // ==========================================================================

  // pass_stage holds {valid, tag and data defined, latest tag and data} of the beats driven at
  // the last two falling edges. pass_out shows the older one.
  function automatic void check_pass_through();
    if (pass_history >= 2) begin
      if (pass_out_valid !== pass_stage[1][273])
        fail($sformatf("pass_out_valid is %b, the beat of two cycles earlier had %b",
                       pass_out_valid, pass_stage[1][273]));
      if (pass_stage[1][272] && {pass_out_tag, pass_out_data} !== pass_stage[1][271:0])
        fail($sformatf("pass_out tag %h, expected %h (data %s)", pass_out_tag,
                       pass_stage[1][270:256],
                       pass_out_data === pass_stage[1][255:0] ? "equal" : "differs"));
    end
  endfunction

  function automatic void drive_pass_through();
    pass_in_valid = chance(RANDOM_PASS, pass_percent);
    pass_in_tag   = draw(RANDOM_PASS);
    for (int word = 0; word < 8; word++)
      pass_in_data[32*word +: 32] = draw(RANDOM_PASS);
    if (pass_in_valid) begin
      pass_latest         = {pass_in_tag, pass_in_data};
      pass_latest_defined = 1'b1;
    end
    pass_stage[1] = pass_stage[0];
    pass_stage[0] = {pass_in_valid, pass_latest_defined, pass_latest};
    pass_history++;
  endfunction

  // ==========================================================================
  // Core domain: every falling edge of clk
  // ==========================================================================

  // A falling edge at time 0 comes from the clock's initial value, which a random or all-ones
  // start sets to 1; no rising edge has gone before it and the design has sampled nothing, so it
  // is not a cycle. Counting it would put the reset model one cycle ahead of the design.
  always @(negedge clk) if ($time > 0) begin
    cycle++;
    track_core_reset();
    check_core_outputs();
    if (ready_logging)
      ready_trace.push_back({core_state == DOMAIN_IN_RESET, inst_ready, wb_ready});
    if (core_state == DOMAIN_RUNNING)
      watch_config();
    check_pass_through();
    drive_instruction();
    drive_export_ready();
    drive_writeback();
    drive_pass_through();
    rst_n     = !core_reset_hold;
    scan_mode = scan_test;
  end

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  function automatic void track_ring_reset();
    ring_low_samples = {ring_low_samples[1:0], ring_rst_n === 1'b0};
    if (ring_low_samples[reset_delay()])
      ring_state = DOMAIN_IN_RESET;
    else if (ring_state == DOMAIN_IN_RESET)
      ring_state = DOMAIN_RUNNING;
    if (ring_state == DOMAIN_IN_RESET)
      ring_reset_cycles++;
  endfunction

  function automatic longint counter_bound(int address);
    case (address)
      1:       return count_instructions;
      2:       return count_passes_max;
      3:       return count_threads_total;
      4:       return cycle;
      default: return count_discards;
    endcase
  endfunction

  function automatic void check_ring_output();
    ring_result_t result;
    logic [31:0]  data;
    if (!ring_expected_armed)
      return;
    if ($isunknown(ring_out_valid))
      fail("ring_out_valid is unknown");
    if (ring_out_valid !== ring_expected.valid || ring_out_write !== ring_expected.write
        || ring_out_hop !== ring_expected.hop || ring_out_addr !== ring_expected.addr)
      fail($sformatf("ring word out v%b w%b hop %h addr %h, expected v%b w%b hop %h addr %h",
                     ring_out_valid, ring_out_write, ring_out_hop, ring_out_addr,
                     ring_expected.valid, ring_expected.write, ring_expected.hop,
                     ring_expected.addr));
    data = ring_out_data;
    if (ring_expected_acted && !ring_expected.write) begin
      if (ring_expected.addr >= 4'h6 && data !== 32'd0)
        fail($sformatf("ring read of unused address %h returned %h", ring_expected.addr, data));
      if (ring_expected.addr == RING_CONFIG && data[31:3] !== 29'd0)
        fail($sformatf("ring read of CONFIG returned %h with unused bits set", data));
      if (background_reads && !ring_expected.wanted && ring_expected.addr >= 4'h1
          && ring_expected.addr <= 4'h5) begin
        if (data < background_seen[ring_expected.addr])
          fail($sformatf("counter %0d fell from %0d to %0d", ring_expected.addr,
                         background_seen[ring_expected.addr], data));
        if (longint'(data) > counter_bound(ring_expected.addr))
          fail($sformatf("counter %0d reads %0d, above its bound %0d", ring_expected.addr, data,
                         counter_bound(ring_expected.addr)));
        background_seen[ring_expected.addr] = data;
      end
    end else if (data !== ring_expected.data) begin
      fail($sformatf("ring data out %h, expected %h unchanged (v%b w%b hop %h addr %h)", data,
                     ring_expected.data, ring_expected.valid, ring_expected.write,
                     ring_expected.hop, ring_expected.addr));
    end
    if (ring_expected_acted && ring_expected.write && ring_expected.addr == RING_CONFIG) begin
      config_node_cycle = cycle;
      note_config_write(ring_expected.data[2:0]);
    end
    if (ring_expected.wanted) begin
      result.data  = data;
      result.acted = ring_expected_acted;
      ring_results.push_back(result);
    end
  endfunction

  function automatic ring_word_t background_word();
    ring_word_t word;
    word.valid       = chance(RANDOM_RING, ring_traffic_percent);
    word.write       = draw(RANDOM_RING) % 2;
    word.hop         = draw(RANDOM_RING);
    word.addr        = draw(RANDOM_RING);
    word.data        = draw(RANDOM_RING);
    word.wanted      = 1'b0;
    if (word.valid && word.hop == 8'd0)
      word.hop = 8'd1 + 8'(below(RANDOM_RING, 255));
    if (background_reads && ring_state == DOMAIN_RUNNING && chance(RANDOM_RING, 8)) begin
      word.valid = 1'b1;
      word.write = 1'b0;
      word.hop   = 8'd0;
    end
    return word;
  endfunction

  function automatic void drive_ring();
    ring_word_t word;
    if (ring_state != DOMAIN_UNKNOWN && ring_queue.size() > 0)
      word = ring_queue.pop_front();
    else
      word = background_word();
    ring_in_valid        = word.valid;
    ring_in_write        = word.write;
    ring_in_hop          = word.hop;
    ring_in_addr         = word.addr;
    ring_in_data         = word.data;
    ring_expected        = word;
    ring_expected.hop    = word.hop - 8'd1;
    ring_expected_acted  = ring_state == DOMAIN_RUNNING && word.valid && word.hop == 8'd0;
    ring_expected_armed  = 1'b1;
  endfunction

  // As for clk, a falling edge of ring_clk at time 0 is not a cycle.
  always @(negedge ring_clk) if ($time > 0) begin
    track_ring_reset();
    check_ring_output();
    drive_ring();
    ring_rst_n = !ring_reset_hold;
  end

  // ==========================================================================
  // Sequence tasks
  // ==========================================================================

  // Every call of a task is expanded in place when the bench is built, so the sequence calls
  // only small tasks. Long waits and loops run once, in the command server below.

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  function automatic int plans_due();
    int count;
    count = 0;
    foreach (wb_plans[i])
      if (!wb_plans[i].held)
        count++;
    return count;
  endfunction

  function automatic bit bench_idle();
    return offers.size() == 0 && model_pending.size() == 0 && export_expected.size() == 0
        && plans_due() == 0 && !wb_presenting && traffic_remaining == 0;
  endfunction

  task automatic wait_offers();
    while (offers.size() > 0)
      @(posedge clk);
  endtask

  function automatic void issue_stream(input int delay = 0);
    foreach (stream[i])
      offers.push_back('{inst: stream[i], delay: 16'(delay)});
  endfunction

  task automatic wait_offers_below(input int count);
    while (offers.size() >= count)
      @(posedge clk);
  endtask

  function automatic void issue(input logic [4:0] opcode, input logic [2:0] warp,
                                input logic [4:0] dst, input logic [4:0] src1,
                                input logic [4:0] src2, input logic [15:0] mask,
                                input int delay = 0);
    offer_t offer;
    offer.inst  = '{opcode: opcode, warp: warp, dst: dst, src1: src1, src2: src2, mask: mask};
    offer.delay = 16'(delay);
    offers.push_back(offer);
  endfunction

  // A load is an export of kind 1 to 3 whose writeback carries the value. Without a preset the
  // load-store unit returns random data.
  function automatic void load_preset(input logic [2:0] warp, input logic [4:0] index,
                                      input bit random_data, input logic [511:0] data,
                                      input logic [15:0] mask, input int delay, input bit held,
                                      input logic [1:0] kind);
    load_preset_t preset;
    preset.warp        = warp;
    preset.dst         = index;
    preset.data        = data;
    preset.random_data = random_data;
    preset.delay       = 16'(delay);
    preset.held        = held;
    load_presets.push_back(preset);
    issue({3'b100, kind}, warp, index, index, 5'd0, mask);
  endfunction

  function automatic void load_value(input logic [2:0] warp, input logic [4:0] index,
                                     input logic [15:0] mask = 16'hFFFF, input int delay = 4,
                                     input bit held = 1'b0, input logic [1:0] kind = 2'd1);
    load_preset(warp, index, 1'b1, '0, mask, delay, held, kind);
  endfunction

  function automatic int find_plan(logic [2:0] warp, logic [4:0] index);
    foreach (wb_plans[i])
      if (wb_plans[i].warp == warp && wb_plans[i].dst == index)
        return i;
    return -1;
  endfunction

  task automatic wait_plan(input logic [2:0] warp, input logic [4:0] index);
    int waited;
    waited = 0;
    while (find_plan(warp, index) < 0 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 5000)
      fail($sformatf("the export of warp %0d r%0d never left", warp, index));
  endtask

  function automatic void release_writeback(input logic [2:0] warp, input logic [4:0] index);
    int found;
    found = find_plan(warp, index);
    if (found < 0) begin
      fail($sformatf("bench: no held writeback for warp %0d r%0d", warp, index));
      return;
    end
    wb_plans[found].held = 1'b0;
    wb_plans[found].due  = 32'(cycle);
  endfunction

  function automatic void send_unmatched(input logic [2:0] warp, input logic [4:0] index,
                                         input logic [15:0] mask);
    writeback_t plan;
    plan             = '0;
    plan.warp        = warp;
    plan.dst         = index;
    plan.mask        = mask;
    plan.random_data = 1'b1;
    plan.unmatched   = 1'b1;
    plan.due         = 32'(cycle);
    wb_plans.push_back(plan);
  endfunction

  task automatic wait_accepted(input longint count);
    while (accepted_count < count)
      @(posedge clk);
  endtask

  function automatic void ring_send(input logic write, input logic [3:0] addr,
                                    input logic [31:0] data, input bit wanted);
    ring_word_t word;
    word.valid       = 1'b1;
    word.write       = write;
    word.hop         = 8'd0;
    word.addr        = addr;
    word.data        = data;
    word.wanted      = wanted;
    ring_queue.push_back(word);
  endfunction

  // Random traffic comes from the instruction driver, a few instructions ahead of the port.
  task automatic random_traffic(input int count, input int unmatched_percent = 0);
    traffic_unmatched = unmatched_percent;
    traffic_remaining = count;
    while (traffic_remaining > 0)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Sequence commands
  // ==========================================================================

  task automatic call(input command_t code, input int first = 0, input int second = 0,
                      input int third = 0, input int fourth = 0, input int fifth = 0,
                      input string label = "");
    command_code        = code;
    command_argument[0] = first;
    command_argument[1] = second;
    command_argument[2] = third;
    command_argument[3] = fourth;
    command_argument[4] = fifth;
    command_label       = label;
    command_request     = 1'b1;
    wait (command_request == 1'b0);
  endtask

  task automatic quiesce();
    call(COMMAND_QUIESCE);
  endtask

  task automatic ring_read(input logic [3:0] addr, output ring_result_t result);
    call(COMMAND_RING_READ, int'(addr));
    result = command_ring;
  endtask

  task automatic ring_write(input logic [3:0] addr, input logic [31:0] data);
    call(COMMAND_RING_WRITE, int'(addr), int'(data));
  endtask

  task automatic set_config(input logic [2:0] value);
    call(COMMAND_SET_CONFIG, int'(value));
  endtask

  task automatic wait_config(input logic [2:0] value);
    call(COMMAND_WAIT_CONFIG, int'(value));
  endtask

  task automatic read_counters();
    call(COMMAND_READ_COUNTERS);
  endtask

  task automatic check_counters(input string label, input int stalls_most = -1);
    call(COMMAND_CHECK_COUNTERS, stalls_most, 0, 0, 0, 0, label);
  endtask

  task automatic read_stalls(output longint stalls);
    call(COMMAND_READ_STALLS);
    stalls = command_result;
  endtask

  task automatic measure_stream(input string label, input real expected, output real mean,
                                input real most = 0.0);
    call(COMMAND_MEASURE, int'(expected * 1000.0), int'(most * 1000.0), 0, 0, 0, label);
    mean = command_mean;
  endtask

  task automatic load_warps(input logic [7:0] warps);
    call(COMMAND_LOAD_WARPS, int'(warps));
  endtask

  task automatic dump_warps(input logic [7:0] warps, input logic [15:0] mask = 16'hFFFF);
    call(COMMAND_DUMP_WARPS, int'(warps), int'(mask));
  endtask

  task automatic build_chain(input int warps, input int distance, input logic [15:0] mask,
                             input int count, input logic [4:0] opcode = OP_ADD);
    call(COMMAND_BUILD_CHAIN, warps, distance, int'(mask), count, int'(opcode));
  endtask

  task automatic build_compact_window(input int count, input logic [1:0] swizzle,
                                      input logic [7:0] warps = 8'hFF, input int spacing = 1,
                                      input int export_percent = 0);
    call(COMMAND_BUILD_COMPACT, count, int'(swizzle), int'(warps), spacing, export_percent);
  endtask

  task automatic build_full_window(input int count, input logic [1:0] swizzle,
                                   input logic [7:0] warps = 8'hFF);
    call(COMMAND_BUILD_FULL, count, int'(swizzle), int'(warps));
  endtask

  // ==========================================================================
  // Command server
  // ==========================================================================

  task automatic serve_quiesce();
    int waited;
    int calm;
    waited = 0;
    calm   = 0;
    while (calm < 16 && waited <= 30000) begin
      @(posedge clk);
      waited++;
      calm = bench_idle() ? calm + 1 : 0;
    end
    if (calm < 16)
      fail($sformatf("bench not idle after %0d cycles: %0d offered, %0d held, %0d exports, %0d wbs",
                     waited, offers.size(), model_pending.size(), export_expected.size(),
                     plans_due()));
  endtask

  task automatic serve_ring_read(input logic [3:0] addr, output ring_result_t result);
    int waited;
    ring_send(1'b0, addr, draw(RANDOM_SEQUENCE), 1'b1);
    waited = 0;
    while (ring_results.size() == 0 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (ring_results.size() == 0) begin
      fail($sformatf("ring read of address %h did not come back", addr));
      result = '0;
    end else begin
      result = ring_results.pop_front();
    end
  endtask

  task automatic serve_ring_write(input logic [3:0] addr, input logic [31:0] data);
    ring_send(1'b1, addr, data, 1'b0);
    while (ring_queue.size() > 0)
      @(posedge clk);
    wait_ring_cycles(2);
  endtask

  task automatic serve_wait_config(input logic [2:0] value);
    ring_result_t result;
    int           attempt;
    result  = '0;
    attempt = 0;
    while (attempt < 200) begin
      serve_ring_read(RING_CONFIG, result);
      if (result.data[2:0] == value && config_watch == 0)
        break;
      wait_ring_cycles(1);
      attempt++;
    end
    if (attempt < 200)
      confirm_config(value);
    else
      fail($sformatf("CONFIG never read back %h (last %h)", value, result.data));
  endtask

  task automatic serve_read_counters();
    ring_result_t result;
    for (int address = 0; address <= 5; address++) begin
      serve_ring_read(4'(address), result);
      counter_seen[address] = result.data;
    end
  endtask

  // Counters are compared after the core has been idle for 40 ring cycles, which covers
  // several handshakes and so the lag of the ring node's copy.
  task automatic serve_check_counters(input string label, input int stalls_most);
    serve_quiesce();
    wait_ring_cycles(40);
    serve_read_counters();
    if (counter_seen[1] !== 32'(count_instructions))
      fail($sformatf("%s: INSTRUCTIONS reads %0d, expected %0d", label, counter_seen[1],
                     count_instructions));
    if (longint'(counter_seen[2]) < count_passes_min
        || longint'(counter_seen[2]) > count_passes_max)
      fail($sformatf("%s: PASSES reads %0d, expected %0d to %0d", label, counter_seen[2],
                     count_passes_min, count_passes_max));
    if (counter_seen[3] !== 32'(count_threads_total))
      fail($sformatf("%s: THREADS reads %0d, expected %0d", label, counter_seen[3],
                     count_threads_total));
    if (stalls_most >= 0 && longint'(counter_seen[4]) > longint'(stalls_most))
      fail($sformatf("%s: STALLS reads %0d, expected at most %0d", label, counter_seen[4],
                     stalls_most));
    if (counter_seen[5] !== 32'(count_discards))
      fail($sformatf("%s: DISCARDS reads %0d, expected %0d", label, counter_seen[5],
                     count_discards));
    if (!config_pending && counter_seen[0] !== {29'd0, config_now})
      fail($sformatf("%s: CONFIG reads %h, expected %h", label, counter_seen[0], config_now));
    note($sformatf("%s: instructions %0d passes %0d threads %0d stalls %0d discards %0d config %h",
                   label, counter_seen[1], counter_seen[2], counter_seen[3], counter_seen[4],
                   counter_seen[5], counter_seen[0]));
  endtask

  // Instructions are offered back to back with inst_valid held high. The instruction buffer
  // fills during the first few, which are left out of the mean.
  // With a non-zero upper bound the interval may lie anywhere from expected to most.
  task automatic serve_measure(input string label, input real expected, input real most);
    real mean;
    serve_quiesce();
    accept_cycles.delete();
    logging = 1'b1;
    foreach (stream[i])
      issue(stream[i].opcode, stream[i].warp, stream[i].dst, stream[i].src1, stream[i].src2,
            stream[i].mask);
    while (offers.size() > 0)
      @(posedge clk);
    logging = 1'b0;
    mean    = 0.0;
    if (accept_cycles.size() < SKIP + 2) begin
      fail($sformatf("rate %s: only %0d instructions accepted", label, accept_cycles.size()));
    end else begin
      mean = real'(accept_cycles[$] - accept_cycles[SKIP]) / real'(accept_cycles.size() - 1 - SKIP);
      if (most == 0.0)
        most = expected;
      $display("RATE  %-44s mean interval %6.3f cycles, specified %6.3f to %6.3f", label, mean,
               expected, most);
      if (mean > most * 1.02 + 0.005 || mean < expected * 0.98 - 0.005)
        fail($sformatf("rate %s: mean issue interval %.3f cycles, specified %.3f to %.3f", label,
                       mean, expected, most));
    end
    command_mean = mean;
  endtask

  task automatic serve_load_warps(input logic [7:0] warps);
    for (int warp = 0; warp < WARPS; warp++) begin
      if (!warps[warp])
        continue;
      for (int index = 0; index < REGS; index++) begin
        while (offers.size() >= 8)
          @(posedge clk);
        issue({3'b100, 2'(1 + below(RANDOM_SEQUENCE, 3))}, 3'(warp), 5'(index), 5'(index), 5'd0,
              16'hFFFF);
      end
    end
    serve_quiesce();
  endtask

  task automatic serve_dump_warps(input logic [7:0] warps, input logic [15:0] mask);
    for (int warp = 0; warp < WARPS; warp++) begin
      if (!warps[warp])
        continue;
      for (int index = 0; index < REGS; index++) begin
        while (offers.size() >= 8)
          @(posedge clk);
        issue(OP_EXP0, 3'(warp), 5'd0, 5'(index), 5'd0, mask);
      end
    end
    serve_quiesce();
  endtask

  task automatic serve();
    ring_result_t result;
    longint       stalls;
    case (command_code)
      COMMAND_QUIESCE:
        serve_quiesce();
      COMMAND_RING_READ: begin
        serve_ring_read(4'(command_argument[0]), result);
        command_ring = result;
      end
      COMMAND_RING_WRITE:
        serve_ring_write(4'(command_argument[0]), 32'(command_argument[1]));
      COMMAND_SET_CONFIG: begin
        serve_ring_write(RING_CONFIG, (draw(RANDOM_SEQUENCE) & 32'hFFFF_FFF8)
                                      | 32'(command_argument[0] & 7));
        serve_wait_config(3'(command_argument[0]));
      end
      COMMAND_WAIT_CONFIG:
        serve_wait_config(3'(command_argument[0]));
      COMMAND_READ_COUNTERS:
        serve_read_counters();
      COMMAND_CHECK_COUNTERS:
        serve_check_counters(command_label, command_argument[0]);
      COMMAND_READ_STALLS: begin
        serve_quiesce();
        wait_ring_cycles(40);
        serve_ring_read(RING_STALLS, result);
        command_result = result.data;
      end
      COMMAND_MEASURE:
        serve_measure(command_label, real'(command_argument[0]) / 1000.0,
                      real'(command_argument[1]) / 1000.0);
      COMMAND_LOAD_WARPS:
        serve_load_warps(8'(command_argument[0]));
      COMMAND_DUMP_WARPS:
        serve_dump_warps(8'(command_argument[0]), 16'(command_argument[1]));
      COMMAND_BUILD_CHAIN:
        make_chain(command_argument[0], command_argument[1], 16'(command_argument[2]),
                   command_argument[3], 5'(command_argument[4]));
      COMMAND_BUILD_COMPACT:
        make_compact_window(command_argument[0], 2'(command_argument[1]), 8'(command_argument[2]),
                            command_argument[3], command_argument[4]);
      default:
        make_full_window(command_argument[0], 2'(command_argument[1]), 8'(command_argument[2]));
    endcase
  endtask

  initial begin : command_server
    forever begin
      wait (command_request == 1'b1);
      serve();
      command_request = 1'b0;
    end
  end

  // ==========================================================================
  // Instruction generators
  // ==========================================================================

  function automatic logic [2:0] random_warp();
    logic [2:0] warp;
    do
      warp = 3'(draw(RANDOM_SEQUENCE));
    while (!gen_warps[warp]);
    return warp;
  endfunction

  function automatic logic [4:0] random_source(logic [2:0] warp);
    if (chance(RANDOM_SEQUENCE, gen_dependency_percent))
      return gen_recent[warp][below(RANDOM_SEQUENCE, 4)];
    return 5'(below(RANDOM_SEQUENCE, gen_register_span));
  endfunction

  function automatic logic [4:0] crowded_register(logic [2:0] warp);
    logic [1:0] bank;
    do
      bank = 2'(draw(RANDOM_SEQUENCE));
    while (!gen_bank_mask[bank]);
    return register_in_bank(config_now[2:1], warp, bank, 3'(draw(RANDOM_SEQUENCE)));
  endfunction

  // r31 of every warp is kept for unmatched writebacks, so no load ever targets it.
  function automatic instruction_t random_instruction();
    instruction_t inst;
    int           roll;
    inst.warp = random_warp();
    inst.src1 = random_source(inst.warp);
    inst.src2 = random_source(inst.warp);
    inst.dst  = 5'(below(RANDOM_SEQUENCE, gen_register_span));
    if (gen_bank_mask != 4'b0000) begin
      inst.src1 = crowded_register(inst.warp);
      inst.src2 = crowded_register(inst.warp);
      inst.dst  = crowded_register(inst.warp);
    end
    inst.mask = random_mask(RANDOM_SEQUENCE);
    roll      = below(RANDOM_SEQUENCE, 100);
    if (roll < gen_nop_percent) begin
      inst.opcode = chance(RANDOM_SEQUENCE, 50) ? 5'(OP_SRA + 1 + below(RANDOM_SEQUENCE, 2))
                                                : 5'(OP_EXP3 + 1 + below(RANDOM_SEQUENCE, 12));
    end else if (roll < gen_nop_percent + 2) begin
      inst.opcode = 5'(below(RANDOM_SEQUENCE, 14));
      inst.mask   = 16'h0000;
    end else if (roll < gen_nop_percent + 2 + gen_load_percent) begin
      inst.opcode = 5'(OP_EXP1 + below(RANDOM_SEQUENCE, 3));
      if (inst.dst == 5'd31)
        inst.dst = 5'd30;
    end else if (roll < gen_nop_percent + 2 + gen_load_percent + gen_export_percent) begin
      inst.opcode = OP_EXP0;
    end else begin
      inst.opcode = 5'(below(RANDOM_SEQUENCE, 14));
    end
    if (is_operation(inst.opcode) || (is_export(inst.opcode) && inst.opcode != OP_EXP0)) begin
      gen_recent[inst.warp][below(RANDOM_SEQUENCE, 4)] = inst.dst;
    end
    return inst;
  endfunction

  // Streams that meet the issue conditions of the interface specification, section 5. A
  // compacted operation reads in the cycle in which the operation four ahead of it writes, so
  // its reads avoid that bank. Full warps read on odd and write on even cycles of their slots.
  function automatic logic [2:0] warp_from(logic [7:0] warps);
    logic [2:0] warp;
    do
      warp = 3'(draw(RANDOM_SEQUENCE));
    while (!warps[warp]);
    return warp;
  endfunction

  // With a spacing of s cycles between offers, the write that meets a read comes from the
  // operation 4/s places back.
  function automatic void make_compact_window(int count, logic [1:0] swizzle, logic [7:0] warps,
                                              int spacing, int export_percent);
    instruction_t inst;
    logic [1:0]   excluded;
    logic [1:0]   order [$];
    int           back;
    back = (4 % spacing == 0) ? 4 / spacing : 0;
    stream.delete();
    for (int i = 0; i < count; i++) begin
      inst.warp   = warp_from(warps);
      inst.opcode = 5'(below(RANDOM_SEQUENCE, 14));
      case (below(RANDOM_SEQUENCE, 4))
        0:       inst.mask = chance(RANDOM_SEQUENCE, 50) ? 16'h00FF : 16'hFF00;
        default: inst.mask = sparse_mask(RANDOM_SEQUENCE, LANES);
      endcase
      excluded = (back > 0 && i >= back) ? bank_of(swizzle, stream[i-back].warp, stream[i-back].dst)
                                         : 2'(below(RANDOM_SEQUENCE, 4));
      order.delete();
      for (int bank = 0; bank < BANKS; bank++)
        if (2'(bank) != excluded)
          order.insert(below(RANDOM_SEQUENCE, order.size() + 1), 2'(bank));
      do begin
        inst.src1 = register_in_bank(swizzle, inst.warp, order[0], 3'(draw(RANDOM_SEQUENCE)));
        inst.src2 = register_in_bank(swizzle, inst.warp, order[1], 3'(draw(RANDOM_SEQUENCE)));
        inst.dst  = register_in_bank(swizzle, inst.warp, order[2], 3'(draw(RANDOM_SEQUENCE)));
      end while (i > 0 && stream[i-1].warp == inst.warp
                 && (stream[i-1].dst == inst.src1 || stream[i-1].dst == inst.src2
                     || stream[i-1].dst == inst.dst));
      if (chance(RANDOM_SEQUENCE, export_percent))
        inst.opcode = OP_EXP0;
      stream.push_back(inst);
    end
  endfunction

  function automatic void make_full_window(int count, logic [1:0] swizzle, logic [7:0] warps);
    instruction_t inst;
    logic [1:0]   first;
    logic [1:0]   second;
    stream.delete();
    for (int i = 0; i < count; i++) begin
      inst.warp   = warp_from(warps);
      inst.opcode = 5'(below(RANDOM_SEQUENCE, 14));
      inst.mask   = 16'hFFFF;
      first       = 2'(below(RANDOM_SEQUENCE, 4));
      second      = first + 2'(1 + below(RANDOM_SEQUENCE, 3));
      do begin
        inst.src1 = register_in_bank(swizzle, inst.warp, first, 3'(draw(RANDOM_SEQUENCE)));
        inst.src2 = register_in_bank(swizzle, inst.warp, second, 3'(draw(RANDOM_SEQUENCE)));
        inst.dst  = 5'(draw(RANDOM_SEQUENCE));
      end while (i > 0 && stream[i-1].warp == inst.warp
                 && (stream[i-1].dst == inst.src1 || stream[i-1].dst == inst.src2));
      stream.push_back(inst);
    end
  endfunction

  // A dependent chain under swizzle 0: each operation adds r3 (bank 3) to the result of the
  // operation `distance` places back in its own warp. With two warps the chains interleave.
  // Destinations rotate over banks 0 to 2 so that no source read from a bank meets a write.
  function automatic void make_chain(int warps, int distance, logic [15:0] mask, int count,
                                      logic [4:0] opcode = OP_ADD);
    instruction_t inst;
    logic [1:0]   bank_used [$];
    logic [2:0]   next_row [WARPS][4];
    int           gap;
    logic [1:0]   bank;
    logic [3:0]   excluded;
    bit           partial;
    stream.delete();
    for (int warp = 0; warp < WARPS; warp++)
      for (int b = 0; b < 4; b++)
        next_row[warp][b] = 3'd1;
    gap     = distance * warps;
    partial = (mask[7:0] != 8'h00 && mask[7:0] != 8'hFF)
           || (mask[15:8] != 8'h00 && mask[15:8] != 8'hFF);
    for (int i = 0; i < count; i++) begin
      excluded = 4'b1000;
      if (gap >= 5 && i >= gap - 4)
        excluded[bank_used[i-(gap-4)]] = 1'b1;
      if (partial && i >= 4)
        excluded[bank_used[i-4]] = 1'b1;
      do
        bank = 2'(below(RANDOM_SEQUENCE, 3));
      while (excluded[bank]);
      bank_used.push_back(bank);
      inst.warp   = 3'(warps == 2 ? (i % 2) + 4 : 4);
      inst.opcode = opcode;
      inst.mask   = mask;
      inst.src2   = 5'd3;
      inst.dst    = {next_row[inst.warp][bank], bank};
      next_row[inst.warp][bank] = next_row[inst.warp][bank] + 3'd1;
      if (i >= gap) begin
        inst.src1 = stream[i-gap].dst;
      end else begin
        excluded = 4'b1000;
        if (i >= 4)
          excluded[bank_used[i-4]] = 1'b1;
        if (partial)
          excluded[bank] = 1'b1;
        do
          inst.src1 = 5'({3'd0, 2'(below(RANDOM_SEQUENCE, 3))});
        while (excluded[inst.src1[1:0]]);
      end
      stream.push_back(inst);
    end
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  `include "crf_tb_tests.svh"

  // ==========================================================================
  // Start-up and sequence
  // ==========================================================================

  task automatic initialise();
    core_state           = DOMAIN_UNKNOWN;
    core_previous_state  = DOMAIN_UNKNOWN;
    core_low_samples     = 3'b000;
    core_reset_cycles    = 0;
    core_reset_hold      = 1'b1;
    core_release_cycle   = 0;
    ready_logging        = 1'b0;
    ready_trace.delete();
    ring_state           = DOMAIN_UNKNOWN;
    ring_low_samples     = 3'b000;
    ring_reset_cycles    = 0;
    ring_reset_hold      = 1'b1;
    scan_test            = 1'b0;
    offers.delete();
    offer_loaded         = 1'b0;
    offer_countdown      = 0;
    accepted_count       = 0;
    logging              = 1'b0;
    exp_ready_mode       = READY_ALWAYS;
    exp_ready_percent    = 100;
    exp_burst_on         = 4;
    exp_burst_off        = 4;
    exp_burst_phase      = 0;
    export_count         = 0;
    export_head_since    = 0;
    offer_presented      = 1'b0;
    offer_since          = 0;
    first_cycle_accepts  = 0;
    first_cycle_writebacks = 0;
    wb_plans.delete();
    load_presets.delete();
    wb_current           = '0;
    wb_presenting        = 1'b0;
    wb_present_cycle     = 0;
    wb_count             = 0;
    wb_logging           = 1'b0;
    wb_accept_cycles.delete();
    wb_delay_min         = 2;
    wb_delay_max         = 12;
    wb_random_order      = 1'b0;
    wb_gap_percent       = 0;
    wb_wait_limit        = 400;
    discards_to_send     = 0;
    pass_percent         = 50;
    pass_history         = 0;
    pass_latest          = '0;
    pass_latest_defined  = 1'b0;
    pass_stage[0]        = '0;
    pass_stage[1]        = '0;
    ring_queue.delete();
    ring_results.delete();
    ring_expected        = '0;
    ring_expected_armed  = 1'b0;
    ring_expected_acted  = 1'b0;
    ring_traffic_percent = 50;
    background_reads     = 1'b0;
    gen_warps            = 8'hFF;
    gen_export_percent   = 10;
    gen_load_percent     = 10;
    gen_nop_percent      = 3;
    gen_dependency_percent = 40;
    gen_register_span    = 32;
    gen_bank_mask        = 4'b0000;
    traffic_remaining    = 0;
    traffic_unmatched    = 0;
    config_watched       = 1'b0;
    config_watch         = 0;
    config_write_cycle   = 0;
    for (int warp = 0; warp < WARPS; warp++)
      for (int slot = 0; slot < 4; slot++)
        gen_recent[warp][slot] = 5'(slot);
    for (int address = 0; address < 6; address++)
      counter_seen[address] = 32'd0;
    reset_model();
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    inst_valid    = 1'b0;
    inst_opcode   = '0;
    inst_warp     = '0;
    inst_dst      = '0;
    inst_src1     = '0;
    inst_src2     = '0;
    inst_mask     = '0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
    exp_ready     = 1'b0;
    wb_valid      = 1'b0;
    wb_data       = '0;
    wb_mask       = '0;
    wb_warp       = '0;
    wb_reg        = '0;
    pass_in_valid = 1'b0;
    pass_in_tag   = '0;
    pass_in_data  = '0;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_hop   = 8'd1;
    ring_in_addr  = '0;
    ring_in_data  = '0;
  endtask

  initial begin : main_sequence
    initialise();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "alu";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 8;
    verbose = $test$plusargs("verbose");
    for (int index = 0; index < 5; index++)
      random_state[index] = 32'h9E37_79B9 * (32'(seed) * 8 + 32'(index) + 1);

    // Power-on: both resets are held from time 0, and rst_n is released only after ring_rst_n
    // has been sampled low at four rising edges of ring_clk, when the ring node is in reset
    // (interface specification, section 9). The ring reset is released after the core's.
    wait_ring_cycles(4);
    wait_cycles(2);
    core_reset_hold = 1'b0;
    wait_ring_cycles(3);
    ring_reset_hold = 1'b0;
    wait_ring_cycles(8);

    case (test_name)
      "alu":        test_alu();
      "chains":     test_chains();
      "conflicts":  test_conflicts();
      "exports":    test_exports();
      "random":     test_random();
      "config":     test_config();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring":       test_ring();
      "workload":   test_workload();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    quiesce();
    if (error_count == 0 && core_state == DOMAIN_RUNNING && ring_state == DOMAIN_RUNNING) begin
      $display("test %s: %0d cycles, %0d instructions, %0d exports, %0d writebacks", test_name,
               cycle, accepted_count, export_count, wb_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  end

  // The ring test streams a million discarded writebacks, so it gets a longer limit.
  initial begin : watchdog
    string name;
    int    limit_ns;
    name = "";
    void'($value$plusargs("test=%s", name));
    limit_ns = (name == "ring") ? RING_LIMIT_NS : TIME_LIMIT_NS;
    #(limit_ns * 1.0);
    $display("BENCH FAIL: watchdog after %0d ns in test %s", limit_ns, test_name);
    $finish;
  end

endmodule
