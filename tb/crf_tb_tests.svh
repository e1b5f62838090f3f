// ============================================================================
// crf_tb_tests.svh: test sequences of the crf testbench
// ============================================================================

  // ==========================================================================
  // alu: every opcode at its limits, both compaction settings
  // ==========================================================================

  task automatic test_alu();
    logic [511:0] first;
    logic [511:0] second;
    logic [15:0]  masks [8];
    logic [2:0]   warp;
    logic [4:0]   base;
    int           vector;

    masks = '{16'hFFFF, 16'h5A3C, 16'h8001, 16'h00FF, 16'hFF00, 16'hF7EF, 16'h0100, 16'h0000};

    // vectors and the bench's own reference
    for (int word = 0; word < 1024; word++)
      alu_words[word] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/lane_edge_vectors.hex", alu_words);
    for (vector = 0; vector < 14 * THREADS; vector++) begin
      if (alu_words[4*vector] !== 32'(vector / THREADS))
        fail($sformatf("lane_edge_vectors.hex: line %0d has opcode %h, expected %h", vector,
                       alu_words[4*vector], vector / THREADS));
      else if (alu_result(alu_words[4*vector][4:0], alu_words[4*vector+1], alu_words[4*vector+2])
               !== alu_words[4*vector+3])
        fail($sformatf("bench reference disagrees with lane_edge_vectors.hex line %0d", vector));
    end
    if (alu_words[4*vector] !== 32'hFFFF_FFFF)
      fail("lane_edge_vectors.hex holds more vectors than expected");

    for (int compaction = 1; compaction >= 0; compaction--) begin
      set_config({2'b00, 1'(compaction)});
      for (int opcode = 0; opcode < 14; opcode++) begin
        warp = 3'(opcode % WARPS);
        base = 5'((opcode / WARPS) * 8);
        for (int thread = 0; thread < THREADS; thread++) begin
          first[32*thread +: 32]  = alu_words[4*(opcode*THREADS + thread) + 1];
          second[32*thread +: 32] = alu_words[4*(opcode*THREADS + thread) + 2];
        end
        load_preset(warp, base, 1'b0, first, 16'hFFFF, 4, 1'b0, 2'd1);
        load_preset(warp, base + 5'd1, 1'b0, second, 16'hFFFF, 4, 1'b0, 2'd2);
        load_value(warp, base + 5'd2);

        // each mask over the same operands, exported whole after each
        foreach (masks[m]) begin
          issue(5'(opcode), warp, base + 5'd2, base, base + 5'd1, masks[m]);
          issue(OP_EXP0, warp, 5'd0, base + 5'd2, 5'd0, 16'hFFFF);
        end

        // swapped operands, one source twice, destination equal to a source
        issue(5'(opcode), warp, base + 5'd3, base + 5'd1, base, 16'hFFFF);
        issue(OP_EXP0, warp, 5'd0, base + 5'd3, 5'd0, 16'hFFFF);
        issue(5'(opcode), warp, base + 5'd3, base + 5'd1, base + 5'd1, 16'hC3A5);
        issue(OP_EXP0, warp, 5'd0, base + 5'd3, 5'd0, 16'hFFFF);
        issue(5'(opcode), warp, base, base, base + 5'd1, 16'h0FF0);
        issue(OP_EXP0, warp, 5'd0, base, 5'd0, 16'hFFFF);
        wait_offers_below(4);
      end
      quiesce();

      // NOP opcodes leave their destination as it was
      for (int opcode = OP_SRA + 1; opcode < 32; opcode++) begin
        if (is_export(5'(opcode)))
          continue;
        issue(5'(opcode), 3'd0, 5'd2, 5'd0, 5'd1, 16'hFFFF);
        issue(OP_EXP0, 3'd0, 5'd0, 5'd2, 5'd0, 16'hFFFF);
      end
      quiesce();
    end
    check_counters("alu");
  endtask

  // ==========================================================================
  // chains: dependent instructions and forwarding
  // ==========================================================================

  task automatic chain_rate(input int warps, input int distance, input logic [15:0] mask);
    real mean;
    build_chain(warps, distance, mask, 40);
    measure_stream($sformatf("chain, %0d warp(s), distance %0d, mask %h", warps, distance, mask),
                   1.0, mean);
    dump_warps(warps == 2 ? 8'h30 : 8'h10, mask);
  endtask

  task automatic test_chains();
    real    mean;
    longint mark;

    set_config(3'b001);
    load_warps(8'hFF);

    // O3 and the second review's sixth case (distance 2 is two interleaved chains)
    for (int distance = 1; distance <= 5; distance++)
      chain_rate(1, distance, 16'h00FF);
    for (int distance = 1; distance <= 5; distance++)
      chain_rate(2, distance, 16'h00FF);
    for (int distance = 1; distance <= 4; distance++)
      chain_rate(1, distance, 16'h0F0F);

    // dependent full warps: P + 1 at distance 1, P at distance 2
    build_chain(1, 1, 16'hFFFF, 32);
    measure_stream("full-warp chain, distance 1", real'(FULL_PASSES + 1), mean);
    build_chain(1, 2, 16'hFFFF, 32);
    measure_stream("full-warp chain, distance 2", real'(FULL_PASSES), mean);

    // distance 1 with masks that differ, and other opcodes along a chain
    build_chain(1, 1, 16'h00FF, 24);
    foreach (stream[i])
      if (i % 2)
        stream[i].mask = 16'h00F0;
    issue_stream();
    for (int opcode = 1; opcode < 14; opcode++) begin
      build_chain(1, 1 + opcode % 3, 16'h0F0F, 6, 5'(opcode));
      issue_stream();
    end
    dump_warps(8'h10);

    // O2: r3 = r3 + r2 twice, a writeback to bank 3 in flight, then a reader at distance d
    for (int distance = 1; distance <= 5; distance++) begin
      for (int offset = 0; offset < 5; offset++) begin
        quiesce();
        load_value(3'd1, 5'd7, 16'h00FF, 0, 1'b1);
        wait_plan(3'd1, 5'd7);
        mark = accepted_count;
        issue(OP_ADD, 3'd1, 5'd3, 5'd3, 5'd2, 16'h00FF);
        issue(OP_ADD, 3'd1, 5'd3, 5'd3, 5'd2, 16'h00FF);
        for (int filler = 1; filler < distance; filler++)
          issue(OP_XOR, 3'd2, 5'd8, 5'd1, 5'd2, 16'h00FF);
        if (offset % 2)
          issue(OP_EXP0, 3'd1, 5'd0, 5'd3, 5'd0, 16'h00FF);
        else
          issue(OP_ADD, 3'd1, 5'd4, 5'd3, 5'd1, 16'h00FF);
        wait_accepted(mark + 1);
        wait_cycles(offset);
        release_writeback(3'd1, 5'd7);
        issue(OP_EXP0, 3'd1, 5'd0, 5'd4, 5'd0, 16'hFFFF);
        issue(OP_EXP0, 3'd1, 5'd0, 5'd3, 5'd0, 16'hFFFF);
        issue(OP_EXP0, 3'd1, 5'd0, 5'd7, 5'd0, 16'hFFFF);
      end
    end
    quiesce();

    // second review, case 2: each half keeps its own latest write
    for (int gap = 0; gap < 6; gap++) begin
      issue(OP_ADD, 3'd1, 5'd4, 5'd1, 5'd2, 16'h00FF);
      issue(OP_ADD, 3'd1, 5'd9, 5'd4, 5'd1, 16'hFF00, gap);
      issue(OP_EXP0, 3'd1, 5'd0, 5'd9, 5'd0, 16'hFF00);
      issue(OP_EXP0, 3'd1, 5'd0, 5'd4, 5'd0, 16'hFFFF);
    end
    for (int gap = 0; gap < 3; gap++) begin
      issue(OP_ADD, 3'd1, 5'd4, 5'd1, 5'd2, 16'hFF00);
      issue(OP_SUB, 3'd1, 5'd4, 5'd1, 5'd2, 16'h00FF, gap);
      issue(OP_XOR, 3'd1, 5'd10, 5'd4, 5'd3, 16'hFFFF, gap);
      issue(OP_EXP0, 3'd1, 5'd0, 5'd10, 5'd0, 16'hFFFF);
      issue(OP_EXP0, 3'd1, 5'd0, 5'd4, 5'd0, 16'hFFFF);
    end
    quiesce();

    dump_warps(8'hFF);
    check_counters("chains");
  endtask

  // ==========================================================================
  // conflicts: half-bank clashes, issue intervals and the stall counter
  // ==========================================================================

  task automatic test_conflicts();
    real    mean;
    longint base;
    longint stalls;
    longint mark;

    set_config(3'b001);
    load_warps(8'hFF);
    read_stalls(base);

    // O1: r6 = r4 + r5 over warps 0 to 7, one active half
    stream.delete();
    for (int i = 0; i < 48; i++)
      stream.push_back('{opcode: OP_ADD, warp: 3'(i % 8), dst: 5'd6, src1: 5'd4, src2: 5'd5,
                         mask: 16'h00FF});
    measure_stream("O1 r6 = r4 + r5, mask 00FF", real'((8 + LANES - 1) / LANES), mean);

    // full and compacted warps with their banks apart
    build_full_window(48, 2'd0);
    measure_stream("full warps, banks apart", real'(FULL_PASSES), mean);
    build_compact_window(64, 2'd0);
    measure_stream("at most L threads, banks apart", 1.0, mean);

    read_stalls(stalls);
    if (stalls != base)
      fail($sformatf("STALLS rose by %0d over streams without a half-bank clash", stalls - base));

    // compaction disabled: every operation takes ceil(16/L) passes
    set_config(3'b000);
    build_compact_window(48, 2'd0);
    measure_stream("compaction off, at most L threads", real'(FULL_PASSES), mean);
    set_config(3'b001);

    // O1 with partial halves: one read and one write of bank 2 for each operation
    stream.delete();
    for (int i = 0; i < 48; i++)
      stream.push_back('{opcode: OP_ADD, warp: 3'(i % 8), dst: 5'd6, src1: 5'd4, src2: 5'd5,
                         mask: 16'h5555});
    measure_stream("O1 r6 = r4 + r5, mask 5555", 2.0, mean);

    // O6: r8 = r0 + r4, full warps, all in bank 0. Three accesses of each half-bank bound the
    // interval at 3 cycles. The pre-read waits for free lanes and meets every other write, so
    // the rules of section 5 give 3 and 4 in turn, and both ends are accepted.
    stream.delete();
    for (int i = 0; i < 30; i++)
      stream.push_back('{opcode: OP_ADD, warp: 3'd0, dst: 5'd8, src1: 5'd0, src2: 5'd4,
                         mask: 16'hFFFF});
    if (LANES == 8)
      measure_stream("O6 r8 = r0 + r4, full warps", 3.0, mean, 3.5);
    dump_warps(8'hFF);

    read_stalls(base);

    // isolated clashes of two sources, one extra cycle each
    issue(OP_ADD, 3'd0, 5'd8, 5'd0, 5'd4, 16'h00FF);
    quiesce();
    issue(OP_SUB, 3'd1, 5'd8, 5'd0, 5'd4, 16'hFFFF);
    quiesce();
    issue(OP_XOR, 3'd2, 5'd9, 5'd1, 5'd5, 16'hFF00);
    quiesce();
    issue(OP_OR, 3'd3, 5'd1, 5'd0, 5'd4, 16'h0F0F);
    quiesce();
    issue(OP_ADD, 3'd0, 5'd0, 5'd0, 5'd4, 16'h000F);
    quiesce();
    issue(OP_AND, 3'd1, 5'd1, 5'd1, 5'd1, 16'h0F0F);
    quiesce();
    issue(OP_ADD, 3'd2, 5'd2, 5'd0, 5'd1, 16'h00F0);
    quiesce();
    read_stalls(stalls);
    if (stalls - base != 5)
      fail($sformatf("STALLS rose by %0d over five isolated two-source clashes", stalls - base));
    base = stalls;

    // three registers in one half-bank take two extra cycles
    issue(OP_ADD, 3'd3, 5'd8, 5'd0, 5'd4, 16'h000F);
    read_stalls(stalls);
    if (stalls - base != 2)
      fail($sformatf("STALLS rose by %0d for three registers in one half-bank, expected 2",
                     stalls - base));
    base = stalls;

    // a read in the cycle in which its half-bank is written waits one cycle
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      issue(OP_ADD, 3'd0, 5'd8, 5'd1, 5'd2, 16'h00FF);
      issue(OP_ADD, 3'd1, 5'd3, 5'd1, 5'd2, 16'h00FF);
      issue(OP_ADD, 3'd2, 5'd7, 5'd1, 5'd2, 16'h00FF);
      issue(OP_ADD, 3'd3, 5'd11, 5'd1, 5'd2, 16'h00FF);
      issue(OP_ADD, 3'd0, 5'd12, 5'd0, 5'd5, 16'h00FF);
      quiesce();
    end
    read_stalls(stalls);
    if (stalls - base != 3)
      fail($sformatf("STALLS rose by %0d over three reads that met a write, expected 3",
                     stalls - base));

    // A writeback taken in cycle c while the port is idle issues in c + 1 and writes its row in
    // c + 6. Of three exports of the same bank, taken in c + 2, c + 3 and c + 4, only the one
    // that reads in c + 6 waits.
    for (int offset = 2; offset <= 4; offset++) begin
      load_value(3'd1, 5'd5, 16'hFFFF, 0, 1'b1);
      wait_plan(3'd1, 5'd5);
      read_stalls(base);
      mark = wb_count;
      release_writeback(3'd1, 5'd5);
      while (wb_count == mark)
        @(posedge clk);
      wait_cycles(offset - 1);
      issue(OP_EXP0, 3'd0, 5'd0, 5'd1, 5'd0, 16'hFFFF);
      read_stalls(stalls);
      if (stalls - base != ((offset == 3) ? 1 : 0))
        fail($sformatf("STALLS rose by %0d for an export taken %0d cycles after a writeback",
                       stalls - base, offset));
    end
    base = stalls;

    // second review, case 1: three writes to bank 0, then a reader of bank 0 in every cycle
    issue(OP_ADD, 3'd0, 5'd0, 5'd1, 5'd2, 16'h00FF);
    issue(OP_SUB, 3'd0, 5'd4, 5'd5, 5'd6, 16'h00FF);
    issue(OP_XOR, 3'd0, 5'd8, 5'd9, 5'd10, 16'h00FF);
    for (int i = 0; i < 16; i++)
      issue(OP_ADD, 3'd0, 5'(3 + 4 * (i % 6)), 5'd12, 5'd13, 16'h00FF);
    issue(OP_EXP0, 3'd0, 5'd0, 5'd0, 5'd0, 16'h00FF);
    issue(OP_EXP0, 3'd0, 5'd0, 5'd4, 5'd0, 16'h00FF);
    issue(OP_EXP0, 3'd0, 5'd0, 5'd8, 5'd0, 16'h00FF);
    quiesce();

    // C3: a writeback arrives while an instruction holds pre-read operands
    for (int offset = 0; offset < 6; offset++) begin
      load_value(3'd1, 5'd13, 16'h0F0F, 0, 1'b1);
      wait_plan(3'd1, 5'd13);
      mark = accepted_count;
      issue(OP_SUB, 3'd1, 5'd8, 5'd0, 5'd4, 16'h000F);
      issue(OP_ADD, 3'd1, 5'd12, 5'd8, 5'd1, 16'h00FF);
      wait_accepted(mark + 1);
      wait_cycles(offset);
      release_writeback(3'd1, 5'd13);
      issue(OP_EXP0, 3'd1, 5'd0, 5'd8, 5'd0, 16'hFFFF);
      issue(OP_EXP0, 3'd1, 5'd0, 5'd12, 5'd0, 16'hFFFF);
      issue(OP_EXP0, 3'd1, 5'd0, 5'd13, 5'd0, 16'hFFFF);
      quiesce();
    end

    // crowded streams under swizzle 0, then swizzle 3
    gen_warps          = 8'h0F;
    gen_export_percent = 12;
    gen_load_percent   = 6;
    exp_ready_mode     = READY_RANDOM;
    exp_ready_percent  = 85;
    wb_random_order    = 1'b1;
    gen_bank_mask      = 4'b0001;
    random_traffic(300);
    gen_bank_mask      = 4'b0011;
    random_traffic(300);
    quiesce();
    dump_warps(8'h0F);

    set_config(3'b111);
    load_warps(8'h0F);
    gen_bank_mask = 4'b0001;
    random_traffic(300);
    gen_bank_mask = 4'b0110;
    random_traffic(200);
    gen_bank_mask = 4'b0000;
    quiesce();
    dump_warps(8'h0F);
    check_counters("conflicts");
  endtask

  // ==========================================================================
  // exports: export and writeback ports, loads and their results
  // ==========================================================================

  task automatic test_exports();
    real          mean;
    logic [15:0]  masks [4];
    longint       mark;
    longint       wb_mark;
    logic [2:0]   wb_warps [7];
    logic [4:0]   wb_registers [7];
    longint       stream_end;

    set_config(3'b001);
    load_warps(8'hFF);

    // O5: export burst of compacted warps
    stream.delete();
    for (int i = 0; i < 48; i++)
      stream.push_back('{opcode: OP_EXP0, warp: 3'(i % 8), dst: 5'd0, src1: 5'(i % 32),
                         src2: 5'd0, mask: 16'h00FF});
    measure_stream("O5 export burst", 1.0, mean);

    // writebacks inside a stream of compacted warps take one issue cycle each. The stream reads
    // banks 0 and 1 and writes bank 2, and the writebacks go to bank 3, so nothing clashes. Both
    // use warps 0 and 1, so writes of the writebacks' own warps are always in flight.
    for (int i = 0; i < 12; i++)
      load_value(3'(i % 2), 5'(3 + 4 * (i / 2)), 16'hFFFF, 0, 1'b1);
    for (int i = 0; i < 12; i++)
      wait_plan(3'(i % 2), 5'(3 + 4 * (i / 2)));
    stream.delete();
    for (int i = 0; i < 120; i++)
      stream.push_back('{opcode: OP_ADD, warp: 3'(i % 2), dst: 5'd6, src1: 5'd4, src2: 5'd5,
                         mask: 16'h00FF});
    fork
      measure_stream("12 writebacks among 120 operations", 1.0 + 12.0 / real'(119 - SKIP), mean);
      begin
        while (!logging)
          @(posedge clk);
        for (int i = 0; i < 12; i++) begin
          wait_cycles(9);
          release_writeback(3'(i % 2), 5'(3 + 4 * (i / 2)));
        end
      end
    join
    quiesce();

    // the same with every write in flight from one warp and register class. First the stream
    // writes r6 of the writebacks' own warp, then r3 of another warp, the writebacks' register.
    for (int neighbour = 0; neighbour < 2; neighbour++) begin
      for (int i = 0; i < 7; i++) begin
        wb_warps[i]     = (neighbour == 0) ? 3'd0 : 3'(i == 0 ? 0 : i + 1);
        wb_registers[i] = (neighbour == 0) ? 5'(3 + 4 * i) : 5'd3;
        load_value(wb_warps[i], wb_registers[i], 16'hFFFF, 0, 1'b1);
      end
      for (int i = 0; i < 7; i++)
        wait_plan(wb_warps[i], wb_registers[i]);
      stream.delete();
      for (int i = 0; i < 80; i++)
        stream.push_back('{opcode: OP_ADD, warp: 3'(neighbour), dst: (neighbour == 0) ? 5'd6 : 5'd3,
                           src1: 5'd4, src2: 5'd5, mask: 16'h00FF});
      fork
        measure_stream($sformatf("7 writebacks among 80 operations, case %0d", neighbour),
                       1.0 + 7.0 / real'(79 - SKIP), mean);
        begin
          while (!logging)
            @(posedge clk);
          for (int i = 0; i < 7; i++) begin
            wait_cycles(9);
            release_writeback(wb_warps[i], wb_registers[i]);
          end
        end
      join
      for (int i = 0; i < 7; i++)
        issue(OP_EXP0, wb_warps[i], 5'd0, wb_registers[i], 5'd0, 16'hFFFF);
      quiesce();
    end

    // loads back to back, writebacks held off until the burst is over
    wb_delay_min = 200;
    wb_delay_max = 240;
    stream.delete();
    for (int i = 0; i < 32; i++)
      stream.push_back('{opcode: 5'(OP_EXP1 + i % 3), warp: 3'(i % 8), dst: 5'(16 + i / 8),
                         src1: 5'(i % 16), src2: 5'd0, mask: sparse_mask(RANDOM_SEQUENCE, LANES)});
    measure_stream("loads back to back", 1.0, mean);
    quiesce();
    wb_delay_min = 2;
    wb_delay_max = 12;

    // O4: load-use with the writeback delayed, behind a lane result of the same register
    masks = '{16'h00FF, 16'hFFFF, 16'h0F0F, 16'h8421};
    foreach (masks[m]) begin
      for (int delay = 10; delay <= 50; delay += 40) begin
        issue(OP_ADD, 3'd2, 5'd5, 5'd2, 5'd3, masks[m]);
        load_value(3'd2, 5'd5, masks[m], delay);
        issue(OP_ADD, 3'd2, 5'd6, 5'd5, 5'd2, masks[m]);
        issue(OP_EXP0, 3'd2, 5'd0, 5'd6, 5'd0, 16'hFFFF);
        issue(OP_EXP0, 3'd2, 5'd0, 5'd5, 5'd0, 16'hFFFF);
      end
    end
    quiesce();

    // O8: an export that reads and awaits the same register
    issue(OP_EXP2, 3'd3, 5'd5, 5'd5, 5'd0, 16'h00FF);
    issue(OP_EXP0, 3'd3, 5'd0, 5'd5, 5'd0, 16'hFFFF);

    // O9: export of the result just ahead, in thread order
    foreach (masks[m]) begin
      issue(OP_SUB, 3'd3, 5'd9, 5'd1, 5'd2, masks[m]);
      issue(OP_EXP0, 3'd3, 5'd0, 5'd9, 5'd0, masks[m]);
      issue(OP_ADD, 3'd3, 5'd10, 5'd9, 5'd2, masks[m]);
      issue(OP_EXP0, 3'd3, 5'd0, 5'd10, 5'd0, 16'hFFFF);
    end
    quiesce();

    // L5: a writeback followed at once by a reader, behind an older lane result
    for (int gap = 0; gap < 5; gap++) begin
      issue(OP_ADD, 3'd0, 5'd5, 5'd2, 5'd3, 16'h0F0F);
      load_value(3'd0, 5'd5, 16'h0F0F, 0, 1'b1);
      wait_plan(3'd0, 5'd5);
      wait_offers();
      mark = wb_count;
      release_writeback(3'd0, 5'd5);
      while (wb_count == mark)
        @(posedge clk);
      issue(OP_ADD, 3'd0, 5'd6, 5'd5, 5'd1, 16'h0F0F, gap);
      issue(OP_EXP0, 3'd0, 5'd0, 5'd6, 5'd0, 16'hFFFF);
      quiesce();
    end

    // second review, case 3: program order through a register that awaits a result
    load_value(3'd2, 5'd5, 16'h00FF, 20);
    issue(OP_ADD, 3'd2, 5'd5, 5'd1, 5'd2, 16'hFFFF);
    issue(OP_EXP0, 3'd2, 5'd0, 5'd5, 5'd0, 16'hFFFF);
    load_value(3'd2, 5'd5, 16'hFFFF, 8);
    load_value(3'd2, 5'd5, 16'h0FF0, 8, 1'b0, 2'd3);
    issue(OP_EXP0, 3'd2, 5'd0, 5'd5, 5'd0, 16'hFFFF);
    quiesce();

    // with exp_ready low, the export buffer and the instruction buffer fill and stop
    exp_ready_mode = READY_LOW;
    mark = accepted_count;
    for (int i = 0; i < 12; i++)
      issue(OP_EXP0, 3'(i % 2), 5'd0, 5'(i), 5'd0, random_mask(RANDOM_SEQUENCE));
    wait_cycles(200);
    if (accepted_count - mark != EXPORT_DEPTH + IB_DEPTH)
      fail($sformatf("%0d exports accepted while exp_ready was low, expected %0d",
                     accepted_count - mark, EXPORT_DEPTH + IB_DEPTH));
    exp_ready_mode = READY_BURSTS;
    exp_burst_on   = 1;
    exp_burst_off  = 3;
    wait_offers();
    quiesce();

    // random streams under a slow export port and late writebacks
    gen_warps          = 8'h03;
    gen_export_percent = 25;
    gen_load_percent   = 20;
    exp_ready_mode     = READY_RANDOM;
    exp_ready_percent  = 30;
    wb_delay_min       = 1;
    wb_delay_max       = 80;
    wb_random_order    = 1'b1;
    wb_gap_percent     = 30;
    random_traffic(300);
    exp_ready_mode     = READY_BURSTS;
    exp_burst_on       = 3;
    exp_burst_off      = 17;
    random_traffic(200);
    quiesce();

    // a burst of writebacks against a saturated instruction port
    exp_ready_mode = READY_ALWAYS;
    wb_gap_percent = 0;
    for (int i = 0; i < 16; i++)
      load_value(3'(i % 2), 5'(16 + i / 2), random_mask(RANDOM_SEQUENCE), 0, 1'b1);
    for (int i = 0; i < 16; i++)
      wait_plan(3'(i % 2), 5'(16 + i / 2));
    build_compact_window(160, 2'd0, 8'hFC);
    issue_stream();
    wait_cycles(6);
    wb_wait_limit = 24;
    foreach (wb_plans[i])
      wb_plans[i].held = 1'b0;
    wait_offers();
    quiesce();
    wb_wait_limit = 400;

    // matched writebacks back to back, one taken every second cycle
    wb_random_order = 1'b0;
    for (int i = 0; i < 16; i++)
      load_value(3'(2 + i % 2), 5'(16 + i / 2), 16'hFFFF, 0, 1'b1);
    for (int i = 0; i < 16; i++)
      wait_plan(3'(2 + i % 2), 5'(16 + i / 2));
    quiesce();
    wb_accept_cycles.delete();
    wb_logging = 1'b1;
    for (int i = 0; i < 16; i++)
      release_writeback(3'(2 + i % 2), 5'(16 + i / 2));
    quiesce();
    wb_logging = 1'b0;

    // the first two fill the buffer, so the mean starts from the second
    if (wb_accept_cycles.size() != 16) begin
      fail($sformatf("%0d of 16 released writebacks accepted", wb_accept_cycles.size()));
    end else begin
      mean = real'(wb_accept_cycles[15] - wb_accept_cycles[1]) / 14.0;
      $display("RATE  %-44s mean interval %6.3f cycles, specified %6.3f", "matched writebacks",
               mean, 2.0);
      if (mean > 2.0 * 1.02 || mean < 2.0 * 0.98)
        fail($sformatf("matched writebacks taken every %.3f cycles, specified 2", mean));
    end
    for (int i = 0; i < 16; i++)
      issue(OP_EXP0, 3'(2 + i % 2), 5'd0, 5'(16 + i / 2), 5'd0, 16'hFFFF);
    quiesce();

    // The age of a writeback counts from the cycle after its acceptance, also while it waits
    // behind the other entry. Against a NOP issuing in every cycle, writebacks taken in cycles
    // c and c + 1 issue in c + 5 and c + 6, and their entries take the next two in c + 8 and
    // c + 9.
    for (int i = 0; i < 4; i++)
      load_value(3'd4, 5'(2 + 4 * i), 16'hFFFF, 0, 1'b1);
    for (int i = 0; i < 4; i++)
      wait_plan(3'd4, 5'(2 + 4 * i));
    quiesce();
    mark = accepted_count;
    for (int i = 0; i < 40; i++)
      issue(5'h1F, 3'(i % 8), 5'd0, 5'd0, 5'd0, 16'hFFFF);
    wait_accepted(mark + 8);
    wb_accept_cycles.delete();
    wb_logging = 1'b1;
    for (int i = 0; i < 4; i++)
      release_writeback(3'd4, 5'(2 + 4 * i));
    wait_offers();
    wb_logging = 1'b0;
    if (wb_accept_cycles.size() != 4)
      fail($sformatf("%0d of 4 writebacks taken against a stream of NOPs",
                     wb_accept_cycles.size()));
    else if (wb_accept_cycles[1] - wb_accept_cycles[0] != 1
             || wb_accept_cycles[2] - wb_accept_cycles[0] != 8
             || wb_accept_cycles[3] - wb_accept_cycles[0] != 9)
      fail($sformatf("writebacks against NOPs taken in cycles c + %0d, %0d and %0d, expected %s",
                     wb_accept_cycles[1] - wb_accept_cycles[0],
                     wb_accept_cycles[2] - wb_accept_cycles[0],
                     wb_accept_cycles[3] - wb_accept_cycles[0], "1, 8 and 9"));
    for (int i = 0; i < 4; i++)
      issue(OP_EXP0, 3'd4, 5'd0, 5'(2 + 4 * i), 5'd0, 16'hFFFF);
    quiesce();

    // aged writebacks against a steady stream. Stream A writes bank 3 lo in every cycle, which
    // holds the partial writebacks to bank 3 well past four cycles. Stream B then offers an
    // instruction in every cycle, and the aged writebacks must still go first. The last A write
    // lands within 9 cycles of the last A acceptance, so the third writeback is due within 20.
    load_value(3'd0, 5'd3, 16'h000F, 0, 1'b1);
    load_value(3'd0, 5'd7, 16'h00F0, 0, 1'b1);
    load_value(3'd0, 5'd12, 16'hFFFF, 0, 1'b1);
    wait_plan(3'd0, 5'd3);
    wait_plan(3'd0, 5'd7);
    wait_plan(3'd0, 5'd12);
    quiesce();
    stream.delete();
    for (int i = 0; i < 24; i++)
      stream.push_back('{opcode: 5'(i % 14), warp: 3'd1, dst: 5'(11 + 4 * (i % 5)), src1: 5'd0,
                         src2: 5'd1, mask: 16'h00FF});
    for (int i = 0; i < 48; i++)
      stream.push_back('{opcode: 5'(i % 14), warp: 3'd1, dst: 5'(2 + 4 * (i % 5)), src1: 5'd0,
                         src2: 5'd1, mask: 16'h00FF});
    mark    = accepted_count;
    wb_mark = wb_count;
    issue_stream();
    wait_accepted(mark + 8);
    release_writeback(3'd0, 5'd3);
    release_writeback(3'd0, 5'd7);
    release_writeback(3'd0, 5'd12);
    wait_accepted(mark + 24);
    stream_end = cycle;
    while (wb_count < wb_mark + 3 && cycle - stream_end <= 20)
      @(posedge clk);
    if (wb_count < wb_mark + 3)
      fail($sformatf("%0d of 3 aged writebacks taken 20 cycles after the clashing stream",
                     wb_count - wb_mark));
    wait_offers();
    issue(OP_EXP0, 3'd0, 5'd0, 5'd3, 5'd0, 16'hFFFF);
    issue(OP_EXP0, 3'd0, 5'd0, 5'd7, 5'd0, 16'hFFFF);
    issue(OP_EXP0, 3'd0, 5'd0, 5'd12, 5'd0, 16'hFFFF);
    quiesce();

    // A partial writeback against a long stream that writes its half-bank in full in every
    // cycle. Once aged, the writeback taken in cycle c holds the stream off and issues by c + 12,
    // so its entry takes the third writeback by c + 15. The three cost the stream at most ten
    // issue cycles.
    for (int half = 0; half < 2; half++) begin
      load_value(3'd1, 5'd0, half ? 16'h0100 : 16'h0001, 0, 1'b1);
      load_value(3'd1, 5'd1, 16'hFFFF, 0, 1'b1);
      load_value(3'd1, 5'd2, 16'hFFFF, 0, 1'b1);
      for (int index = 0; index < 3; index++)
        wait_plan(3'd1, 5'(index));
      stream.delete();
      for (int i = 0; i < 1500; i++)
        stream.push_back('{opcode: OP_ADD, warp: 3'd0, dst: 5'(4 * (i % 8)),
                           src1: 5'(1 + 4 * (i % 8)), src2: 5'(2 + 4 * (i % 8)),
                           mask: half ? 16'hFF00 : 16'h00FF});
      fork
        measure_stream($sformatf("aged partial writeback in stream, half %0d", half), 1.0, mean,
                       1.0 + 10.0 / real'(1499 - SKIP));
        begin
          while (!logging)
            @(posedge clk);
          while (accept_cycles.size() < 60)
            @(posedge clk);
          wb_accept_cycles.delete();
          wb_logging = 1'b1;
          for (int index = 0; index < 3; index++)
            release_writeback(3'd1, 5'(index));
          while (wb_accept_cycles.size() == 0)
            @(posedge clk);
          while (wb_accept_cycles.size() < 3 && cycle - wb_accept_cycles[0] <= 15)
            @(posedge clk);
          wb_logging = 1'b0;
          if (wb_accept_cycles.size() < 3)
            fail($sformatf("%0d of 3 writebacks taken by c + 15 against a stream of mask %h",
                           wb_accept_cycles.size(), stream[0].mask));
          else if (wb_accept_cycles[1] - wb_accept_cycles[0] != 1)
            fail($sformatf("second writeback behind an aged partial one taken in c + %0d",
                           wb_accept_cycles[1] - wb_accept_cycles[0]));
          else
            note($sformatf("writebacks behind an aged partial one taken in c + 1 and c + %0d",
                           wb_accept_cycles[2] - wb_accept_cycles[0]));
        end
      join
      quiesce();
      for (int index = 0; index < 3; index++)
        issue(OP_EXP0, 3'd1, 5'd0, 5'(index), 5'd0, 16'hFFFF);
      quiesce();
    end

    // unmatched writebacks, some to a register with a write in flight
    for (int i = 0; i < 8; i++) begin
      issue(OP_ADD, 3'(i % 2), 5'd31, 5'd1, 5'd2, random_mask(RANDOM_SEQUENCE));
      send_unmatched(3'(i % 2), 5'd31, random_mask(RANDOM_SEQUENCE));
      wait_cycles(i % 4);
    end
    for (int i = 0; i < 4; i++)
      send_unmatched(3'(i % 2), 5'd31, 16'hFFFF);
    quiesce();

    dump_warps(8'hFF);
    check_counters("exports");
  endtask

  // ==========================================================================
  // random: mixed streams, the seed selects the warps in use
  // ==========================================================================

  task automatic test_random();
    int compaction;
    int swizzle;
    int stress;

    if (!$value$plusargs("compact=%d", compaction))
      compaction = 1;
    if (!$value$plusargs("swizzle=%d", swizzle))
      swizzle = 0;
    if (!$value$plusargs("stress=%d", stress))
      stress = 0;
    case (seed % 3)
      1:       gen_warps = 8'hFF;
      2:       gen_warps = 8'h0F;
      default: gen_warps = 8'h06;
    endcase

    set_config({2'(swizzle), 1'(compaction)});
    load_warps(gen_warps);

    exp_ready_mode       = READY_RANDOM;
    exp_ready_percent    = 75;
    wb_delay_min         = 1;
    wb_delay_max         = 40;
    wb_random_order      = 1'b1;
    wb_gap_percent       = 20;
    background_reads     = 1'b1;
    ring_traffic_percent = 60;
    gen_export_percent   = 12;
    gen_load_percent     = 12;
    gen_register_span    = (gen_warps == 8'h06) ? 12 : 32;
    if (stress) begin
      exp_ready_mode   = READY_BURSTS;
      exp_burst_on     = 5;
      exp_burst_off    = 9;
      wb_delay_max     = 120;
      gen_load_percent = 20;
    end
    random_traffic(4000, 3);
    quiesce();
    check_counters("random");
    dump_warps(gen_warps);
  endtask

  // ==========================================================================
  // config: compaction and swizzle changed in mid-traffic
  // ==========================================================================

  task automatic test_config();
    real        mean;
    logic [1:0] swizzles [4];
    logic [2:0] settings [4];
    longint     mark;

    set_config(3'b001);
    load_warps(8'h0F);

    // O7: the setting changes inside a dependent chain, both ways
    for (int trial = 0; trial < 8; trial++) begin
      set_config({2'b00, 1'(trial % 2 == 0 ? 0 : 1)});
      issue(OP_ADD, 3'(trial % 4), 5'd10, 5'd1, 5'd2, 16'h00FF);
      fork
        begin
          wait_cycles(trial * 3);
          ring_write(RING_CONFIG, {29'd0, 2'b00, 1'(trial % 2 == 0 ? 1 : 0)});
        end
        begin
          for (int i = 0; i < 24; i++)
            issue(OP_ADD, 3'(trial % 4), 5'(11 + (i % 4)), 5'(10 + (i % 4)), 5'd3, 16'h00FF);
          issue(OP_ADD, 3'(trial % 4), 5'd10, 5'd14, 5'd3, 16'h00FF);
        end
      join
      wait_config({2'b00, 1'(trial % 2 == 0 ? 1 : 0)});
      quiesce();
      dump_warps(8'(1 << (trial % 4)));
    end

    // only the issue rate follows the setting
    set_config(3'b000);
    build_compact_window(48, 2'd0);
    measure_stream("compaction off", real'(FULL_PASSES), mean);
    set_config(3'b001);
    build_compact_window(48, 2'd0);
    measure_stream("compaction on", 1.0, mean);
    dump_warps(8'hFF);

    // swizzle changed with traffic flowing, then registers reloaded and checked
    gen_warps          = 8'h0F;
    exp_ready_mode     = READY_RANDOM;
    exp_ready_percent  = 80;
    wb_delay_min       = 2;
    wb_delay_max       = 40;
    wb_random_order    = 1'b1;
    swizzles = '{2'd1, 2'd3, 2'd2, 2'd0};
    foreach (swizzles[s]) begin
      fork
        random_traffic(240);
        begin
          wait_cycles(120);
          ring_write(RING_CONFIG, {29'd0, swizzles[s], 1'b1});
          wait_config({swizzles[s], 1'b1});
        end
      join
      quiesce();
      load_warps(8'h0F);
      random_traffic(150);
      quiesce();
      dump_warps(8'h0F);
    end

    // swizzle and compaction changed under sparse traffic, the boundary taken from inst_ready
    exp_ready_mode = READY_ALWAYS;
    config_watched = 1'b1;
    settings       = '{3'b011, 3'b110, 3'b101, 3'b001};
    foreach (settings[k]) begin
      load_warps(8'hFF);
      build_compact_window(120, config_now[2:1], 8'hFF, 2, 30);
      mark = accepted_count;
      issue_stream(1);
      wait_accepted(mark + 40);
      ring_write(RING_CONFIG, {29'd0, settings[k]});
      wait_offers();
      wait_config(settings[k]);
      quiesce();
      load_warps(8'h0F);
      random_traffic(100);
      quiesce();
      dump_warps(8'h0F);
    end
    config_watched = 1'b0;
    exp_ready_mode = READY_RANDOM;

    // a change waits for an instruction held by a register that awaits a result. The drain
    // cannot end before that instruction issues, so inst_ready stays low until the writeback.
    load_warps(8'h04);
    load_value(3'd2, 5'd9, 16'hFFFF, 0, 1'b1);
    wait_plan(3'd2, 5'd9);
    issue(OP_ADD, 3'd2, 5'd10, 5'd9, 5'd1, 16'h00FF);
    wait_offers();
    config_watched = 1'b1;
    ring_write(RING_CONFIG, 32'h0000_0000);
    wait_cycles(120);
    if (config_watch != 2)
      fail("inst_ready was not held low through a drain that waits for a writeback");
    release_writeback(3'd2, 5'd9);
    wait_config(3'b000);
    config_watched = 1'b0;
    issue(OP_EXP0, 3'd2, 5'd0, 5'd9, 5'd0, 16'hFFFF);
    issue(OP_EXP0, 3'd2, 5'd0, 5'd10, 5'd0, 16'hFFFF);
    quiesce();
    set_config(3'b001);

    // two writes back to back: the later one stands
    ring_send(1'b1, RING_CONFIG, 32'h0000_0000, 1'b0);
    ring_send(1'b1, RING_CONFIG, 32'h0000_0007, 1'b0);
    wait_config(3'b111);
    set_config(3'b001);

    // a write of the configuration in force changes nothing
    load_warps(8'h0F);
    ring_write(RING_CONFIG, 32'h0000_0001);
    random_traffic(100);
    quiesce();
    dump_warps(8'h0F);
    check_counters("config");
  endtask

  // ==========================================================================
  // core_reset: the core reset alone, in mid-traffic and over a CONFIG write
  // ==========================================================================

  // Up to a short core reset in a drain only wb_ready is high, in its cycles neither, and from
  // the first cycle after it both.
  function automatic void check_ready_trace(int length);
    string seen_inst;
    string seen_wb;
    string want_inst;
    string want_wb;
    int    start;
    int    want;
    seen_inst = "";
    seen_wb   = "";
    want_inst = "";
    want_wb   = "";
    start     = -1;
    foreach (ready_trace[i])
      if (start < 0 && ready_trace[i][2])
        start = i;
    foreach (ready_trace[i]) begin
      if (start < 0 || i < start)
        want = 1;
      else if (i < start + length)
        want = 0;
      else
        want = 3;
      seen_inst = $sformatf("%s%b", seen_inst, ready_trace[i][1]);
      seen_wb   = $sformatf("%s%b", seen_wb, ready_trace[i][0]);
      want_inst = $sformatf("%s%0d", want_inst, want / 2);
      want_wb   = $sformatf("%s%0d", want_wb, want % 2);
    end
    if (start < 0 || seen_inst != want_inst || seen_wb != want_wb)
      fail($sformatf("pulse of %0d samples in a drain: inst_ready %s wb_ready %s, expected %s %s",
                     length, seen_inst, seen_wb, want_inst, want_wb));
  endfunction

  task automatic test_core_reset();
    ring_result_t result;
    logic [31:0]  report [6];
    int           found;
    logic [2:0]   stale_warp;
    logic [4:0]   stale_index;
    real          mean;
    longint       lag;
    longint       mark;

    // exports outstanding when the reset asserts
    set_config(3'b100);
    load_warps(8'h0F);
    gen_warps         = 8'h0F;
    exp_ready_mode    = READY_RANDOM;
    exp_ready_percent = 80;
    wb_delay_min      = 40;
    wb_delay_max      = 300;
    random_traffic(150);

    // keep one outstanding writeback to replay after the reset
    found = -1;
    for (int waited = 0; waited < 4000 && found < 0; waited++) begin
      foreach (wb_plans[i])
        if (found < 0 && !wb_plans[i].unmatched)
          found = i;
      if (found < 0) begin
        random_traffic(1);
        @(posedge clk);
      end
    end
    if (found < 0) begin
      fail("no writeback outstanding before the core reset");
      return;
    end
    wb_plans[found].unmatched = 1'b1;
    wb_plans[found].held      = 1'b1;
    stale_warp  = wb_plans[found].warp;
    stale_index = wb_plans[found].dst;

    core_reset_hold = 1'b1;
    while (core_state != DOMAIN_IN_RESET)
      @(posedge clk);
    if (offers.size() == 0)
      issue(OP_EXP1, 3'd0, 5'd7, 5'd7, 5'd0, 16'hFFFF);
    if (!wb_presenting)
      send_unmatched(3'd1, 5'd31, 16'hFFFF);
    exp_ready_mode = READY_ALWAYS;
    wait_cycles(20);
    first_cycle_accepts    = 0;
    first_cycle_writebacks = 0;
    core_reset_hold = 1'b0;
    while (core_state != DOMAIN_RUNNING)
      @(posedge clk);
    wait_cycles(1);
    if (first_cycle_accepts != 1)
      fail("the instruction offered through the core reset was not taken in its first cycle");
    if (first_cycle_writebacks != 1)
      fail("the writeback offered through the core reset was not taken in its first cycle");

    // the reset restores compaction, so compacted warps issue every cycle again
    wb_delay_min = 2;
    wb_delay_max = 12;
    load_warps(8'h0F);
    build_compact_window(40, 2'd0, 8'h0F);
    measure_stream("after a core reset", 1.0, mean);

    // L3: the stale writeback now matches nothing and is discarded
    release_writeback(stale_warp, stale_index);
    quiesce();
    dump_warps(8'h0F);
    check_counters("core reset");

    // L8: ring reads during a core reset return the last report
    quiesce();
    wait_ring_cycles(40);
    read_counters();
    report = counter_seen;
    core_reset_hold = 1'b1;
    while (core_state != DOMAIN_IN_RESET)
      @(posedge clk);
    wait_ring_cycles(2);
    read_counters();
    for (int address = 0; address < 6; address++)
      if (counter_seen[address] !== report[address])
        fail($sformatf("ring read of address %0d during a core reset gave %h, last report %h",
                       address, counter_seen[address], report[address]));
    core_reset_hold = 1'b0;
    while (core_state != DOMAIN_RUNNING)
      @(posedge clk);
    check_counters("after a core reset while idle", 0);

    // second review, case 5: a CONFIG write near a core reset. A write that reaches the node
    // before the internal reset asserts is lost, and one that reaches it while the core is in
    // reset may be lost or applied, so only the first is checked exactly. CONFIG_MARGIN covers
    // the synchronizers, and the write's cycle is taken where its word leaves the node.
    for (int offset = 0; offset <= 160; offset += 6) begin
      quiesce();
      wait_ring_cycles(1);
      fork
        begin
          wait_ring_cycles(3);
          ring_send(1'b1, RING_CONFIG, 32'h0000_0005, 1'b0);
        end
        begin
          wait_cycles(offset);
          core_reset_hold = 1'b1;
          wait_cycles(40);
          core_reset_hold = 1'b0;
        end
      join
      while (core_state != DOMAIN_RUNNING || ring_queue.size() > 0)
        @(posedge clk);
      wait_ring_cycles(40);
      ring_read(RING_CONFIG, result);
      lag = config_node_cycle - core_reset_cycle;
      if (lag < -CONFIG_MARGIN && result.data !== 32'h0000_0001)
        fail($sformatf("CONFIG reads %h after a write %0d cycles before the core reset, expected 1",
                       result.data, -lag));
      if (result.data !== 32'h0000_0001 && result.data !== 32'h0000_0005)
        fail($sformatf("CONFIG reads %h after a write near a core reset", result.data));
      confirm_config(result.data[2:0]);
      forget_registers();
      for (int index = 0; index < 4; index++)
        load_value(3'(1 + index % 2), 5'(index));
      issue(OP_ADD, 3'd1, 5'd4, 5'd0, 5'd2, 16'hFFFF);
      issue(OP_SUB, 3'd2, 5'd5, 5'd1, 5'd3, 16'h0FF0);
      for (int index = 0; index < 6; index++)
        issue(OP_EXP0, 3'(1 + index % 2), 5'd0, 5'(index), 5'd0, 16'hFFFF);
      quiesce();
      if (result.data !== 32'h0000_0001)
        set_config(3'b001);
    end
    check_counters("reset sweep");

    // Pulses of one and two samples reset the core for as many cycles, first in mid-traffic
    // with the configuration away from its reset values, then with an instruction and a
    // writeback offered through the reset.
    exp_ready_mode = READY_RANDOM;
    for (int length = 1; length <= 2; length++) begin
      set_config(3'b100);
      load_warps(8'h0F);
      mark = core_reset_cycles;
      fork
        random_traffic(160);
        begin
          wait_cycles(50 + 11 * length);
          core_reset_hold = 1'b1;
          wait_cycles(length);
          core_reset_hold = 1'b0;
        end
      join
      quiesce();
      if (core_reset_cycles - mark != length)
        fail($sformatf("bench: a pulse of %0d samples held the core in reset for %0d cycles",
                       length, core_reset_cycles - mark));
      check_counters($sformatf("pulse of %0d samples in traffic", length));

      core_reset_hold = 1'b1;
      wait_cycles(length);
      core_reset_hold = 1'b0;
      while (core_state != DOMAIN_IN_RESET)
        @(posedge clk);
      first_cycle_accepts    = 0;
      first_cycle_writebacks = 0;
      issue(OP_EXP1, 3'd0, 5'd7, 5'd7, 5'd0, 16'hFFFF);
      send_unmatched(3'd1, 5'd31, 16'hFFFF);
      while (core_state != DOMAIN_RUNNING)
        @(posedge clk);
      wait_cycles(1);
      if (first_cycle_accepts != 1)
        fail($sformatf("the instruction offered through a pulse of %0d samples was not taken in %s",
                       length, "the first cycle after it"));
      if (first_cycle_writebacks != 1)
        fail($sformatf("the writeback offered through a pulse of %0d samples was not taken in %s",
                       length, "the first cycle after it"));
      quiesce();
      check_counters($sformatf("pulse of %0d samples while idle", length));
    end

    // Pulses of one and two samples while a CONFIG change drains. The drain waits for an
    // instruction held by a load that is never answered, so inst_ready is low up to the reset.
    // The reset drops the change, and an instruction and a writeback are offered through it.
    exp_ready_mode = READY_ALWAYS;
    for (int length = 1; length <= 2; length++) begin
      load_value(3'd0, 5'd4, 16'hFFFF, 0, 1'b1);
      wait_plan(3'd0, 5'd4);
      issue(OP_ADD, 3'd0, 5'd6, 5'd4, 5'd4, 16'hFFFF);
      wait_offers();
      ring_write(RING_CONFIG, 32'h0000_0006);
      wait_cycles(300);

      ready_trace.delete();
      ready_logging   = 1'b1;
      core_reset_hold = 1'b1;
      wait_cycles(length);
      core_reset_hold = 1'b0;
      while (core_state != DOMAIN_IN_RESET)
        @(posedge clk);
      first_cycle_accepts    = 0;
      first_cycle_writebacks = 0;
      issue(OP_EXP1, 3'd0, 5'd7, 5'd7, 5'd0, 16'hFFFF);
      send_unmatched(3'd1, 5'd31, 16'hFFFF);
      while (core_state != DOMAIN_RUNNING)
        @(posedge clk);
      wait_cycles(8);
      ready_logging = 1'b0;
      check_ready_trace(length);
      if (first_cycle_accepts != 1)
        fail($sformatf("the instruction offered through a pulse of %0d samples in a drain %s",
                       length, "was not taken in the first cycle after it"));
      if (first_cycle_writebacks != 1)
        fail($sformatf("the writeback offered through a pulse of %0d samples in a drain %s",
                       length, "was not taken in the first cycle after it"));

      // change dropped, core running
      wait_ring_cycles(40);
      ring_read(RING_CONFIG, result);
      if (result.data !== 32'h0000_0001)
        fail($sformatf("CONFIG reads %h after a pulse of %0d samples in a drain, expected 1",
                       result.data, length));
      load_warps(8'h01);
      issue(OP_ADD, 3'd0, 5'd6, 5'd4, 5'd4, 16'hFFFF);
      issue(OP_EXP0, 3'd0, 5'd0, 5'd6, 5'd0, 16'hFFFF);
      quiesce();
      check_counters($sformatf("pulse of %0d samples in a drain", length));
    end

    // scan_mode: the pin drives the internal reset directly, so one low sample resets the core
    scan_test = 1'b1;
    wait_cycles(4);
    if (inst_ready !== 1'b1 || wb_ready !== 1'b1)
      fail("inst_ready or wb_ready is low with scan_mode high and rst_n high");
    load_warps(8'h0F);
    exp_ready_mode = READY_RANDOM;
    for (int length = 1; length <= 3; length++) begin
      fork
        random_traffic(160);
        begin
          wait_cycles(50 + 11 * length);
          core_reset_hold = 1'b1;
          wait_cycles(length);
          core_reset_hold = 1'b0;
        end
      join
      quiesce();
      load_warps(8'h0F);
      random_traffic(60);
      quiesce();
      dump_warps(8'h0F);
      check_counters($sformatf("scan_mode reset of %0d cycles", length));
    end

    // scan_mode: an instruction and a writeback taken in the first cycle after the reset
    core_reset_hold = 1'b1;
    while (core_state != DOMAIN_IN_RESET)
      @(posedge clk);
    issue(OP_EXP1, 3'd0, 5'd7, 5'd7, 5'd0, 16'hFFFF);
    send_unmatched(3'd1, 5'd31, 16'hFFFF);
    wait_cycles(2);
    first_cycle_accepts    = 0;
    first_cycle_writebacks = 0;
    core_reset_hold = 1'b0;
    while (core_state != DOMAIN_RUNNING)
      @(posedge clk);
    wait_cycles(1);
    if (first_cycle_accepts != 1)
      fail("scan_mode: the instruction offered through the reset was not taken in its first cycle");
    if (first_cycle_writebacks != 1)
      fail("scan_mode: the writeback offered through the reset was not taken in its first cycle");
    quiesce();
    scan_test = 1'b0;
    wait_cycles(4);
    check_counters("after scan_mode resets");
  endtask

  // ==========================================================================
  // ring_reset: the ring reset alone, with swizzle 2 and live registers
  // ==========================================================================

  task automatic test_ring_reset();
    longint mark;

    set_config(3'b101);
    load_warps(8'h0F);
    gen_warps         = 8'h0F;
    exp_ready_mode    = READY_RANDOM;
    exp_ready_percent = 80;
    wb_delay_max      = 40;
    wb_random_order   = 1'b1;

    // L1 and L2: the core runs on and every word is forwarded, a CONFIG write in reset is ignored
    for (int trial = 0; trial < 3; trial++) begin
      fork
        random_traffic(300);
        begin
          for (int i = 0; i < 48; i++)
            ring_send(1'b0, 4'h6 + 4'(i % 10), draw(RANDOM_SEQUENCE), 1'b0);
          wait_ring_cycles(6 + trial);
          ring_reset_hold = 1'b1;
          while (ring_state != DOMAIN_IN_RESET)
            @(posedge clk);
          ring_queue.insert(4, '{valid: 1'b1, write: 1'b1, hop: 8'd0, addr: RING_CONFIG,
                                 data: 32'h0000_0000, wanted: 1'b0});
          wait_ring_cycles(8 + 4 * trial);
          ring_reset_hold = 1'b0;
          while (ring_state != DOMAIN_RUNNING)
            @(posedge clk);
          if (ring_queue.size() == 0)
            fail("bench: ring words ran out before the ring reset ended");
        end
      join
      quiesce();
      dump_warps(8'h0F);
      check_counters($sformatf("ring reset %0d", trial));
    end

    // scan_mode: one low sample of ring_rst_n resets the node
    scan_test = 1'b1;
    for (int length = 1; length <= 2; length++) begin
      for (int i = 0; i < 12; i++)
        ring_send(1'b0, 4'h6 + 4'(i % 10), draw(RANDOM_SEQUENCE), 1'b0);
      wait_ring_cycles(4);
      ring_reset_hold = 1'b1;
      wait_ring_cycles(length);
      ring_reset_hold = 1'b0;
      while (ring_queue.size() > 0)
        @(posedge clk);
      wait_config(3'b101);
    end
    scan_test = 1'b0;
    wait_ring_cycles(4);

    // Pulses of one and two samples reset the node for as many ring cycles. Of the reads
    // addressed to it, those in the reset cycles leave unchanged and the others read 0.
    for (int length = 1; length <= 2; length++) begin
      mark = ring_reset_cycles;
      for (int i = 0; i < 12; i++)
        ring_send(1'b0, 4'h6 + 4'(i % 10), draw(RANDOM_SEQUENCE), 1'b0);
      wait_ring_cycles(4);
      ring_reset_hold = 1'b1;
      wait_ring_cycles(length);
      ring_reset_hold = 1'b0;
      while (ring_queue.size() > 0)
        @(posedge clk);
      wait_ring_cycles(4);
      if (ring_reset_cycles - mark != length)
        fail($sformatf("bench: a ring pulse of %0d samples held the node in reset for %0d cycles",
                       length, ring_reset_cycles - mark));
      wait_config(3'b101);
    end

    // the node takes writes again
    set_config(3'b011);
    load_warps(8'h0F);
    random_traffic(200);
    quiesce();
    dump_warps(8'h0F);
    check_counters("ring_reset");
  endtask

  // ==========================================================================
  // ring: register access, forwarding and counters
  // ==========================================================================

  task automatic test_ring();
    ring_result_t result;
    ring_word_t   word;
    longint       mark;

    check_counters("power-on", 0);

    // unused addresses read 0, writes to read-only addresses change nothing
    for (int address = 6; address < 16; address++) begin
      ring_read(4'(address), result);
      if (!result.acted)
        fail("bench: ring read not acted on");
    end
    for (int address = 1; address < 16; address++)
      ring_write(4'(address), draw(RANDOM_SEQUENCE));
    check_counters("after writes to read-only addresses", 0);

    // CONFIG keeps bits 2:0 only
    set_config(3'b011);
    set_config(3'b001);

    // words for other nodes and invalid words are forwarded and never acted on
    for (int i = 0; i < 24; i++) begin
      word = '{valid: 1'b1, write: 1'(i % 2), hop: 8'(1 + i * 10), addr: RING_CONFIG,
               data: 32'h0000_0006, wanted: 1'b0};
      ring_queue.push_back(word);
      word = '{valid: 1'b0, write: 1'b1, hop: 8'd0, addr: RING_CONFIG, data: 32'h0000_0006,
               wanted: 1'b0};
      ring_queue.push_back(word);
    end
    while (ring_queue.size() > 0)
      @(posedge clk);
    check_counters("after words for other nodes", 0);

    // reads in consecutive ring cycles
    for (int i = 0; i < 16; i++)
      ring_send(1'b0, 4'(i), draw(RANDOM_SEQUENCE), 1'b1);
    while (ring_results.size() < 16)
      @(posedge clk);
    ring_results.delete();

    // counted traffic: loads, passes of each size, exports, NOPs, unmatched writebacks
    load_warps(8'h03);
    check_counters("after loads");
    for (int i = 0; i < 20; i++)
      issue(5'(i % 14), 3'(i % 2), 5'(i % 16), 5'((i + 3) % 16), 5'((i + 6) % 16), 16'h00FF);
    for (int i = 0; i < 10; i++)
      issue(5'(i % 14), 3'(i % 2), 5'(i % 16), 5'((i + 5) % 16), 5'((i + 9) % 16), 16'hFFFF);
    for (int i = 0; i < 6; i++)
      issue(OP_XOR, 3'(i % 2), 5'(20 + i), 5'(i), 5'(i + 1), 16'h8421);
    for (int i = 0; i < 4; i++)
      issue(OP_EXP0, 3'(i % 2), 5'd0, 5'(20 + i), 5'd0, 16'h0F0F);
    for (int i = 0; i < 3; i++)
      issue(5'h0E + 5'(i % 2), 3'd0, 5'd1, 5'd2, 5'd3, 16'h0000);
    send_unmatched(3'd0, 5'd31, 16'hFFFF);
    send_unmatched(3'd1, 5'd31, 16'h00F0);
    check_counters("after counted traffic");
    set_config(3'b000);
    for (int i = 0; i < 5; i++)
      issue(OP_ADD, 3'd0, 5'd12, 5'd13, 5'd14, 16'h0001);
    check_counters("compaction off");
    set_config(3'b001);
    dump_warps(8'h03);
    check_counters("ring");

    // DISCARDS past bit 20, one discarded writeback a cycle
    mark = cycle;
    discards_to_send = DISCARD_STREAM;
    while (discards_to_send > 0 || wb_presenting)
      @(posedge clk);
    if (count_discards < longint'(DISCARD_STREAM))
      fail($sformatf("bench: only %0d writebacks discarded", count_discards));
    note($sformatf("%0d discarded writebacks in %0d cycles", DISCARD_STREAM, cycle - mark));
    check_counters("after a long stream of discards");
  endtask

  // ==========================================================================
  // workload: sustained traffic, issue intervals against the specification
  // ==========================================================================

  task automatic test_workload();
    int  rounds;
    real full_sum;
    real compact_sum;
    real mean;

    set_config(3'b001);
    load_warps(8'hFF);
    background_reads     = 1'b1;
    ring_traffic_percent = 60;
    pass_percent         = 60;
    exp_ready_mode       = READY_RANDOM;
    exp_ready_percent    = 90;
    wb_delay_min         = 4;
    wb_delay_max         = 30;
    wb_random_order      = 1'b1;
    gen_export_percent   = 15;
    gen_load_percent     = 15;
    rounds      = 6;
    full_sum    = 0.0;
    compact_sum = 0.0;
    for (int round = 0; round < rounds; round++) begin
      random_traffic(200, 2);
      build_full_window(40, 2'd0);
      measure_stream("workload full warps", real'(FULL_PASSES), mean);
      full_sum += mean;
      build_compact_window(64, 2'd0);
      measure_stream("workload at most L threads", 1.0, mean);
      compact_sum += mean;
    end
    random_traffic(120, 2);
    quiesce();
    dump_warps(8'hFF);
    check_counters("workload");
    $display("FIGURE full_issue_interval_pct %.2f", 100.0 * full_sum / rounds / FULL_PASSES);
    $display("FIGURE compact_issue_interval_pct %.2f", 100.0 * compact_sum / rounds);
    $display("FIGURE cycles %0d", cycle);
  endtask
