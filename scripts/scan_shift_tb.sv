// ============================================================================
// scan_shift_tb.sv: scan shift through every chain of crf
// ============================================================================

module scan_shift_tb;

  localparam int CHAINS     = 9;
  localparam int CLK_CHAINS = 8;
  localparam int MARGIN     = 256;
  localparam int MIN_WINDOW = 64;
  localparam int MAX_CYCLES = 16384;
  localparam int HALF_CYCLE = 5;

  logic       clk;
  logic       ring_clk;
  logic       scan_en;
  logic       scan_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  int unsigned traced_length [CHAINS];
  bit          traced_parity [CHAINS];
  int unsigned seed;
  int unsigned state [CHAINS];
  int          cycles   [CHAINS];
  bit          applied  [CHAINS][MAX_CYCLES];
  logic        observed [CHAINS][MAX_CYCLES];
  int          failures;

  crf u_dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (1'b1),
    .ring_rst_n     (1'b1),
    .inst_valid     (1'b0),
    .inst_ready     (),
    .inst_opcode    ('0),
    .inst_warp      ('0),
    .inst_dst       ('0),
    .inst_src1      ('0),
    .inst_src2      ('0),
    .inst_mask      ('0),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .exp_valid      (),
    .exp_ready      (1'b0),
    .exp_data       (),
    .exp_mask       (),
    .exp_warp       (),
    .exp_reg        (),
    .exp_kind       (),
    .wb_valid       (1'b0),
    .wb_ready       (),
    .wb_data        ('0),
    .wb_mask        ('0),
    .wb_warp        ('0),
    .wb_reg         ('0),
    .pass_in_valid  (1'b0),
    .pass_in_tag    ('0),
    .pass_in_data   ('0),
    .pass_out_valid (),
    .pass_out_tag   (),
    .pass_out_data  (),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_hop    ('0),
    .ring_in_addr   ('0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_write (),
    .ring_out_hop   (),
    .ring_out_addr  (),
    .ring_out_data  ()
  );

  // --------------------------------------------------------------------------
  // Pattern source
  // --------------------------------------------------------------------------
  function automatic bit next_bit(int chain);
    int unsigned value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[31];
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // scan_out is sampled before each rising edge, so after k edges it shows the
  // bit applied k - length edges earlier.
  task automatic shift(int first, int last, int count, bit ring);
    if (count > MAX_CYCLES) begin
      $display("scan: error: %0d shift cycles, more than the %0d recorded", count, MAX_CYCLES);
      $finish;
    end
    for (int cycle = 0; cycle < count; cycle++) begin
      for (int chain = first; chain <= last; chain++) begin
        scan_in[chain] = next_bit(chain);
        applied[chain][cycle] = scan_in[chain];
      end
      #HALF_CYCLE;
      for (int chain = first; chain <= last; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        cycles[chain] = cycle + 1;
      end
      if (ring) begin
        ring_clk = 1'b1;
      end else begin
        clk = 1'b1;
      end
      #HALF_CYCLE;
      clk = 1'b0;
      ring_clk = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------
  function automatic int mismatches(int chain, int delay, bit parity, bit first_only);
    int count;
    count = 0;
    for (int cycle = delay; cycle < cycles[chain]; cycle++) begin
      if (observed[chain][cycle] !== (applied[chain][cycle - delay] ^ parity)) begin
        count++;
        if (first_only) begin
          break;
        end
      end
    end
    return count;
  endfunction

  task automatic check(int chain, string clock);
    int    measured;
    bit    measured_parity;
    int    compared;
    int    errors;
    string result;

    measured = -1;
    measured_parity = 1'b0;
    for (int delay = 0; delay <= cycles[chain] - MIN_WINDOW && measured < 0; delay++) begin
      for (int parity = 0; parity < 2 && measured < 0; parity++) begin
        if (mismatches(chain, delay, parity[0], 1'b1) == 0) begin
          measured = delay;
          measured_parity = parity[0];
        end
      end
    end

    compared = cycles[chain] - int'(traced_length[chain]);
    errors = 0;
    if (compared > 0) begin
      errors = mismatches(chain, traced_length[chain], traced_parity[chain], 1'b0);
    end
    result = (compared > 0 && errors == 0 && measured == int'(traced_length[chain])
              && measured_parity == traced_parity[chain]) ? "pass" : "fail";
    if (result != "pass") begin
      failures++;
    end

    $display("scan: chain %0d %s traced %0d/%0d measured %s compared %0d errors %0d %s",
             chain, clock, traced_length[chain], traced_parity[chain],
             measured < 0 ? "none" : $sformatf("%0d/%0d", measured, measured_parity),
             compared, errors, result);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    int longest;

    clk       = 1'b0;
    ring_clk  = 1'b0;
    scan_en   = 1'b1;
    scan_mode = 1'b1;
    scan_in   = '0;
    failures  = 0;
    cycles    = '{default: 0};

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), traced_length[chain])
          || !$value$plusargs($sformatf("parity%0d=%%d", chain), traced_parity[chain])) begin
        $display("scan: error: no traced length or parity for chain %0d", chain);
        $finish;
      end
      state[chain] = seed * 32'h9E37_79B9 + chain * 32'h85EB_CA6B + 32'h2545_F491;
      if (state[chain] == 0) begin
        state[chain] = 32'h1;
      end
    end

    // clock-gate latches open
    #(4 * HALF_CYCLE);

    // chains 0 to 7 on clk
    longest = 0;
    for (int chain = 0; chain < CLK_CHAINS; chain++) begin
      if (traced_length[chain] > longest) begin
        longest = traced_length[chain];
      end
    end
    shift(0, CLK_CHAINS - 1, longest + MARGIN, 1'b0);

    // chain 8 on ring_clk
    shift(CLK_CHAINS, CHAINS - 1, traced_length[CHAINS - 1] + MARGIN, 1'b1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      check(chain, chain < CLK_CHAINS ? "clk" : "ring_clk");
    end
    $display("scan: result %s", failures == 0 ? "pass" : "fail");
    $finish;
  end

endmodule
