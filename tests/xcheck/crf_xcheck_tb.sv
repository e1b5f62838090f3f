// ============================================================================
// crf_xcheck_tb.sv: four-state reset check of crf
// ============================================================================

`timescale 1ps/1ps

module crf_xcheck_tb;

  import crf_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int CLK_HALF_PS    = 625;
  localparam int RING_HALF_PS   = 5000;
  localparam int RING_PHASE_PS  = 3700;
  localparam int UNKNOWN_CYCLES = 24;
  localparam int TIME_LIMIT_PS  = 10_000_000;
  localparam int MISS_PRINTS    = 20;
  localparam int FIFO_DEPTH     = 256;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk;
  logic ring_clk;

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_PS) clk = !clk;
  end

  // The ring phase is not a multiple of the clk half period, so that no ring edge meets a
  // clk edge and the sampling of the two domains stays free of races.
  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_PS);
    forever #(RING_HALF_PS) ring_clk = !ring_clk;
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
  // Miss accounting
  // ==========================================================================

  int core_samples;
  int ring_samples;
  int misses;

  task automatic miss(input string domain, input string what);
    misses++;
    if (misses <= MISS_PRINTS) begin
      $display("xcheck: miss at %0t ps, %s domain: %s", $time, domain, what);
    end
  endtask

  task automatic expect_known(input string domain, input string name, input bit unknown);
    if (domain == "core") begin
      core_samples++;
    end else begin
      ring_samples++;
    end
    if (unknown) begin
      miss(domain, {name, " is unknown"});
    end
  endtask

  task automatic expect_level(input string name, input logic value, input logic level,
                              input string when);
    core_samples++;
    if (value !== level) begin
      miss("core", $sformatf("%s is %b %s, must be %b", name, value, when, level));
    end
  endtask

  // ==========================================================================
  // Core domain: internal reset and control outputs
  // ==========================================================================

  // The internal reset asserts at the third rising edge at which the pin is sampled low and
  // releases at the third at which it is sampled high. Each edge first checks the cycle that
  // it ends, then updates the state for the cycle that it starts.
  int core_low_run;
  int core_high_run;
  bit core_armed;
  bit core_in_reset;
  bit core_first_cycle;
  int core_resets;
  int core_releases;
  int first_cycle_accepts;

  always @(posedge clk) begin
    if (core_armed) begin
      expect_known("core", "inst_ready", $isunknown(inst_ready));
      expect_known("core", "wb_ready", $isunknown(wb_ready));
      expect_known("core", "exp_valid", $isunknown(exp_valid));
      expect_known("core", "pass_out_valid", $isunknown(pass_out_valid));
      expect_known("core", "scan_out[7:0]", $isunknown(scan_out[7:0]));
    end

    if (core_in_reset) begin
      expect_level("inst_ready", inst_ready, 1'b0, "in reset");
      expect_level("wb_ready", wb_ready, 1'b0, "in reset");
      expect_level("exp_valid", exp_valid, 1'b0, "in reset");
    end

    if (core_first_cycle) begin
      expect_level("inst_ready", inst_ready, 1'b1, "in the first cycle after reset");
      expect_level("wb_ready", wb_ready, 1'b1, "in the first cycle after reset");
      first_cycle_accepts += (inst_valid === 1'b1) && (inst_ready === 1'b1);
      core_first_cycle = 1'b0;
    end

    if (rst_n === 1'b0) begin
      core_high_run = 0;
      core_low_run++;
      if (core_low_run == 3) begin
        core_in_reset = 1'b1;
        core_armed    = 1'b1;
        core_resets++;
      end
    end else if (rst_n === 1'b1) begin
      core_low_run = 0;
      core_high_run++;
      if (core_high_run == 3 && core_in_reset) begin
        core_in_reset    = 1'b0;
        core_first_cycle = 1'b1;
        core_releases++;
      end
    end else begin
      core_low_run  = 0;
      core_high_run = 0;
    end
  end

  // ==========================================================================
  // Ring domain: internal reset and control outputs
  // ==========================================================================

  int ring_low_run;
  int ring_high_run;
  bit ring_armed;
  bit ring_in_reset;
  int ring_resets;

  always @(posedge ring_clk) begin
    if (ring_armed) begin
      expect_known("ring", "ring_out_valid", $isunknown(ring_out_valid));
      expect_known("ring", "ring_out_write", $isunknown(ring_out_write));
      expect_known("ring", "scan_out[8]", $isunknown(scan_out[8]));
    end

    if (ring_rst_n === 1'b0) begin
      ring_high_run = 0;
      ring_low_run++;
      if (ring_low_run == 3) begin
        ring_in_reset = 1'b1;
        ring_armed    = 1'b1;
        ring_resets++;
      end
    end else if (ring_rst_n === 1'b1) begin
      ring_low_run = 0;
      ring_high_run++;
      if (ring_high_run == 3) begin
        ring_in_reset = 1'b0;
      end
    end else begin
      ring_low_run  = 0;
      ring_high_run = 0;
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  bit core_traffic;
  bit ring_traffic;

  int instructions;
  int instructions_after [4];
  int exports;
  int exports_held;
  int writebacks;
  int beats;
  int ring_words;
  int config_writes;
  int fifo_overflows;

  function automatic logic [511:0] random_row();
    for (int word = 0; word < 16; word++) begin
      random_row[32*word +: 32] = $urandom;
    end
  endfunction

  // Sparse, single-half and full masks all occur, as do empty ones.
  function automatic logic [15:0] random_mask();
    case ($urandom % 6)
      0:       random_mask = 16'hFFFF;
      1:       random_mask = 16'h0001 << ($urandom % 16);
      2:       random_mask = {8'h00, 8'($urandom)};
      3:       random_mask = {8'($urandom), 8'h00};
      4:       random_mask = 16'($urandom) & 16'($urandom);
      default: random_mask = 16'($urandom);
    endcase
  endfunction

  function automatic logic [4:0] random_opcode();
    int pick;
    pick = $urandom % 20;
    if (pick < 12) begin
      random_opcode = 5'($urandom % 14);
    end else if (pick < 18) begin
      random_opcode = OP_EXP0 + 5'($urandom % 4);
    end else if (pick < 19) begin
      random_opcode = 5'h0E;
    end else begin
      random_opcode = 5'h1F;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Instructions
  // --------------------------------------------------------------------------

  // Four warps and twelve registers keep clashes, dependencies and awaited registers frequent.
  always @(posedge clk) begin
    if (core_traffic) begin
      if (inst_valid === 1'b1 && inst_ready === 1'b1) begin
        instructions++;
        instructions_after[core_resets]++;
      end
      if (inst_valid !== 1'b1 || inst_ready === 1'b1) begin
        inst_valid  <= ($urandom % 4) != 0;
        inst_opcode <= random_opcode();
        inst_warp   <= 3'($urandom % 4);
        inst_dst    <= 5'($urandom % 12);
        inst_src1   <= 5'($urandom % 12);
        inst_src2   <= 5'($urandom % 12);
        inst_mask   <= random_mask();
      end
    end
  end

  // --------------------------------------------------------------------------
  // Exports and writebacks
  // --------------------------------------------------------------------------

  logic [2:0]  fifo_warp [FIFO_DEPTH];
  logic [4:0]  fifo_reg  [FIFO_DEPTH];
  logic [15:0] fifo_mask [FIFO_DEPTH];
  int          fifo_head;
  int          fifo_tail;
  bit          wb_from_fifo;
  int          ready_low_left;
  bit          exp_waiting;

  // Every export of kind 1 to 3 gets its writeback, so that no awaited register holds the
  // stream for good. A few unmatched writebacks go in as well and are discarded.
  always @(posedge clk) begin
    if (core_traffic) begin
      if (exp_valid === 1'b1 && exp_ready === 1'b1) begin
        exports++;
        exports_held += exp_waiting;
        if (exp_kind !== 2'd0 && !$isunknown({exp_kind, exp_warp, exp_reg, exp_mask})) begin
          if (fifo_tail - fifo_head < FIFO_DEPTH) begin
            fifo_warp[fifo_tail % FIFO_DEPTH] = exp_warp;
            fifo_reg[fifo_tail % FIFO_DEPTH]  = exp_reg;
            fifo_mask[fifo_tail % FIFO_DEPTH] = exp_mask;
            fifo_tail++;
          end else begin
            fifo_overflows++;
          end
        end
      end
      exp_waiting = (exp_valid === 1'b1) && (exp_ready !== 1'b1);

      if (ready_low_left > 0) begin
        exp_ready <= 1'b0;
        ready_low_left--;
      end else if ($urandom % 48 == 0) begin
        exp_ready      <= 1'b0;
        ready_low_left = 12;
      end else begin
        exp_ready <= ($urandom % 3) != 0;
      end

      if (wb_valid === 1'b1 && wb_ready === 1'b1) begin
        writebacks++;
        if (wb_from_fifo) begin
          fifo_head++;
        end
      end
      if (wb_valid !== 1'b1 || wb_ready === 1'b1) begin
        wb_data <= random_row();
        if (fifo_tail > fifo_head && ($urandom % 4) != 0) begin
          wb_valid     <= 1'b1;
          wb_warp      <= fifo_warp[fifo_head % FIFO_DEPTH];
          wb_reg       <= fifo_reg[fifo_head % FIFO_DEPTH];
          wb_mask      <= fifo_mask[fifo_head % FIFO_DEPTH];
          wb_from_fifo = 1'b1;
        end else begin
          wb_valid     <= ($urandom % 16) == 0;
          wb_warp      <= 3'($urandom);
          wb_reg       <= 5'($urandom);
          wb_mask      <= random_mask();
          wb_from_fifo = 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pass-through beats
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (core_traffic) begin
      beats += pass_in_valid === 1'b1;
      pass_in_valid <= $urandom % 2;
      pass_in_tag   <= 15'($urandom);
      pass_in_data  <= random_row();
    end
  end

  // --------------------------------------------------------------------------
  // Ring words
  // --------------------------------------------------------------------------

  bit         config_request;
  logic [2:0] config_value;

  // A write addressed to this node goes to CONFIG only when one is requested.
  always @(posedge ring_clk) begin
    if (ring_traffic) begin
      ring_words += ring_in_valid === 1'b1;
      ring_in_data <= $urandom;
      if (config_request) begin
        ring_in_valid  <= 1'b1;
        ring_in_write  <= 1'b1;
        ring_in_hop    <= 8'd0;
        ring_in_addr   <= RING_CONFIG;
        ring_in_data   <= {29'd0, config_value};
        config_request = 1'b0;
        config_writes++;
      end else begin
        ring_in_valid <= ($urandom % 4) != 0;
        ring_in_write <= $urandom % 2;
        ring_in_hop   <= (($urandom % 2) != 0) ? 8'd0 : 8'($urandom);
        ring_in_addr  <= 4'd1 + 4'($urandom % 15);
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic write_config(input logic [2:0] value);
    @(negedge ring_clk);
    config_value   = value;
    config_request = 1'b1;
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  initial begin
    $display("xcheck: inputs unknown for %0d clk cycles", UNKNOWN_CYCLES);
    repeat (UNKNOWN_CYCLES) @(posedge clk);

    // Known, idle inputs
    @(negedge clk);
    rst_n         = 1'b1;
    ring_rst_n    = 1'b1;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
    inst_valid    = 1'b0;
    inst_opcode   = '0;
    inst_warp     = '0;
    inst_dst      = '0;
    inst_src1     = '0;
    inst_src2     = '0;
    inst_mask     = '0;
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
    ring_in_hop   = '0;
    ring_in_addr  = '0;
    ring_in_data  = '0;
    ring_cycles(2);

    // Both resets, then traffic
    $display("xcheck: both resets at %0t ps", $time);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (6) @(negedge clk);
        // rst_n is released only after ring_rst_n has been sampled low at four ring_clk edges
        // (interface specification, section 9)
        wait (ring_low_run >= 4);
        @(negedge clk);
        rst_n        = 1'b1;
        core_traffic = 1'b1;
      end
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (5) @(negedge ring_clk);
        ring_rst_n   = 1'b1;
        ring_traffic = 1'b1;
      end
    join

    ring_cycles(10);
    write_config(3'b000);
    ring_cycles(30);
    write_config(3'b101);
    ring_cycles(30);
    write_config(3'b001);
    ring_cycles(25);

    // Core reset alone, with a configuration change under way
    write_config(3'b011);
    ring_cycles(2);
    $display("xcheck: core reset alone at %0t ps", $time);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (7) @(negedge clk);
    rst_n = 1'b1;

    ring_cycles(30);
    write_config(3'b111);
    ring_cycles(30);

    // Ring reset alone, with a CONFIG write that the node in reset must ignore
    $display("xcheck: ring reset alone at %0t ps", $time);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    write_config(3'b010);
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;

    ring_cycles(40);
    finish_run();
  end

  initial begin
    #(TIME_LIMIT_PS);
    $display("xcheck: error: time limit of %0d ps reached", TIME_LIMIT_PS);
    $display("xcheck: result fail");
    $finish;
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  string problems = "";

  task automatic require(input bit condition, input string what);
    if (!condition) begin
      problems = {problems, " ", what};
    end
  endtask

  task automatic finish_run();
    require(core_resets == 2 && core_releases == 2, "core resets");
    require(ring_resets == 2, "ring resets");
    require(core_samples > 0 && ring_samples > 0, "samples");
    require(instructions_after[1] > 0 && instructions_after[2] > 0, "instructions after reset");
    require(exports_held > 0, "export under back-pressure");
    require(writebacks > 0, "writebacks");
    require(beats > 0, "pass-through beats");
    require(ring_words > 0 && config_writes == 6, "ring words");
    require(fifo_overflows == 0, "writeback queue overflow");

    $display("xcheck: samples      core %0d, ring %0d", core_samples, ring_samples);
    $display("xcheck: resets       core %0d (released %0d), ring %0d", core_resets,
             core_releases, ring_resets);
    $display("xcheck: instructions %0d (%0d after the first reset, %0d after the second)",
             instructions, instructions_after[1], instructions_after[2]);
    $display("xcheck: accepted in the first cycle after a core reset: %0d", first_cycle_accepts);
    $display("xcheck: exports      %0d (%0d held by exp_ready)", exports, exports_held);
    $display("xcheck: writebacks   %0d", writebacks);
    $display("xcheck: beats        %0d", beats);
    $display("xcheck: ring words   %0d (%0d CONFIG writes)", ring_words, config_writes);
    $display("xcheck: misses       %0d", misses);
    if (problems != "") begin
      $display("xcheck: error: run incomplete, missing:%s", problems);
    end
    if (misses == 0 && problems == "") begin
      $display("xcheck: result pass");
    end else begin
      $display("xcheck: result fail");
    end
    $finish;
  endtask

endmodule
