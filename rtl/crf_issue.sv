// ============================================================================
// crf_issue.sv: issue, half-bank arbiter and pipeline control
// ============================================================================

module crf_issue
  import crf_pkg::*;
#(
  localparam int MACROS   = BANKS * 2,
  localparam int ROW_W    = $clog2(ROWS),
  localparam int SOURCES  = BANKS + 3,
  localparam int OPERANDS = 6
)
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        cfg_apply,

  // instruction buffer head
  input  logic                        accepting,
  input  logic                        head_valid,
  input  logic                        head_alu,
  input  logic                        head_export,
  input  logic [3:0]                  head_op,
  input  logic [2:0]                  head_warp,
  input  logic [4:0]                  head_dst,
  input  logic [4:0]                  head_src1,
  input  logic [4:0]                  head_src2,
  input  logic [15:0]                 head_mask,
  input  logic [1:0]                  head_bank_src1,
  input  logic [1:0]                  head_bank_src2,
  input  logic [1:0]                  head_bank_dst,
  input  logic [1:0]                  head_active,
  input  logic [1:0]                  head_partial,
  input  logic [1:0]                  head_passes,
  input  logic [4:0]                  head_count,
  input  logic                        head_clash12,
  input  logic                        head_clash1d,
  input  logic                        head_clash2d,
  input  logic                        head_compact,
  output logic                        head_pop,

  // writeback candidate
  input  logic                        cand_valid,
  input  logic                        cand_alone,
  input  logic                        cand_aged,
  input  logic [2:0]                  cand_warp,
  input  logic [4:0]                  cand_reg,
  input  logic [1:0]                  cand_bank,
  input  logic [1:0]                  cand_active,
  input  logic [1:0]                  cand_partial,
  output logic                        wb_issue,
  output logic                        wb_discard,
  output logic                        wb_pop,

  // register file
  output logic [MACROS-1:0]           read_enable,
  output logic [MACROS*ROW_W-1:0]     read_row,
  output logic [MACROS-1:0]           write_enable,
  output logic [ROW_W-1:0]            write_row,

  // collector
  output logic [OPERANDS*SOURCES-1:0] operand_select,
  output logic [OPERANDS-1:0]         operand_load,

  // lanes
  output logic [LANES*THREADS-1:0]    thread_select,
  output logic                        bypass1,
  output logic                        bypass2,
  output logic [3:0]                  alu_op,
  output logic                        lane_load,

  // merge
  output logic [LANES*THREADS-1:0]    scatter_select,
  output logic [THREADS-1:0]          scatter_take,
  output logic                        merge_load,
  output logic                        merge_first,
  output logic                        old_load,
  output logic [1:0]                  old_late,
  output logic [1:0]                  last_load,

  // export
  input  logic                        export_pop,
  output logic                        export_push,
  output logic [15:0]                 export_mask,
  output logic [2:0]                  export_warp,
  output logic [4:0]                  export_reg,
  output logic [1:0]                  export_kind,

  // status and counters
  output logic                        pipe_idle,
  output logic                        inc_instructions,
  output logic [1:0]                  inc_passes,
  output logic [4:0]                  inc_threads,
  output logic                        inc_stalls,
  output logic                        inc_discards
);

  // Slot d of the schedule holds the operation that writes its row d cycles from now. Write
  // cycles are distinct, so the slot index is also the age order. Only slots 1 to 4 can hold a
  // producer when anything issues, because a later write still occupies the lanes.
  localparam int DEPTH = 3 + FULL_PASSES;

  typedef struct packed {
    logic [2:0] warp;
    logic [4:0] destination;
    logic [1:0] bank;
    logic [1:0] half;
    logic       single;
  } slot_t;

  // ==========================================================================
  // State
  // ==========================================================================

  logic [DEPTH:1]          slot_valid;
  slot_t [DEPTH:1]         slot;
  logic [1:0]              slot_half    [1:DEPTH];
  logic [15:0]             bypass_mask;
  logic [2:0][1:0]         held;
  logic [1:0]              busy;
  logic [2:0]              credits;
  logic [WARPS*REGS-1:0]   awaiting;

  // ==========================================================================
  // IS: operands of the head
  // ==========================================================================

  logic [4:0]              operand_reg  [3];
  logic [1:0]              operand_bank [3];
  logic [1:0]              need         [3];
  logic [4:1]              same         [3];
  logic [4:1]              youngest     [3][2];
  logic [1:0]              from_sram    [3];
  logic [1:0]              pending      [3];
  logic [1:0]              blocked      [3];
  logic [1:0]              sram         [3];
  logic [1:0]              write_clash  [3];
  logic [1:0]              take         [3];
  logic [1:0]              capture      [3];
  logic                    capturing;
  logic [1:0]              bypass;
  logic [1:0]              late;
  logic                    conflict;
  logic                    available;
  logic                    writes_dst;
  logic                    waits;

  assign operand_reg[0]  = head_src1;
  assign operand_reg[1]  = head_src2;
  assign operand_reg[2]  = head_dst;
  assign operand_bank[0] = head_bank_src1;
  assign operand_bank[1] = head_bank_src2;
  assign operand_bank[2] = head_bank_dst;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      need[0][h] = (head_alu || head_export) && head_active[h];
      need[1][h] = head_alu && head_active[h];
      need[2][h] = head_alu && head_partial[h];
    end
  end

  // Icarus rejects a bit select that follows a member select, so the half masks of the
  // schedule are copied out before they are indexed.
  always_comb begin
    for (int d = 1; d <= DEPTH; d++) begin
      slot_half[d] = slot[d].half;
    end
  end

  // Youngest producer of each operand half
  always_comb begin
    for (int o = 0; o < 3; o++) begin
      for (int d = 1; d <= 4; d++) begin
        same[o][d] = slot_valid[d] && (slot[d].warp == head_warp)
                     && (slot[d].destination == operand_reg[o]);
      end
      for (int h = 0; h < 2; h++) begin
        from_sram[o][h] = 1'b1;
        for (int d = 4; d >= 1; d--) begin
          youngest[o][h][d] = from_sram[o][h] && same[o][d] && slot_half[d][h];
          from_sram[o][h]   = from_sram[o][h] && !youngest[o][h][d];
        end
      end
    end
  end

  // Lane bypass from a single-pass producer issued in the last cycle
  always_comb begin
    for (int o = 0; o < 2; o++) begin
      bypass[o] = head_alu && (head_passes == 2'd1) && same[o][4] && slot[4].single
                  && (bypass_mask == head_mask);
    end
  end

  // Sources, reads and clashes
  always_comb begin
    for (int o = 0; o < 3; o++) begin
      pending[o] = need[o] & ~held[o];
      for (int h = 0; h < 2; h++) begin
        blocked[o][h]     = pending[o][h] && youngest[o][h][4] && !((o == 2) || bypass[o]);
        sram[o][h]        = pending[o][h] && from_sram[o][h];
        write_clash[o][h] = sram[o][h] && slot_valid[1] && (slot[1].bank == operand_bank[o])
                            && slot_half[1][h];
      end
    end
    for (int h = 0; h < 2; h++) begin
      take[0][h] = sram[0][h] && !write_clash[0][h];
      take[1][h] = sram[1][h] && !write_clash[1][h] && !(take[0][h] && head_clash12);
      take[2][h] = sram[2][h] && !write_clash[2][h] && !(take[0][h] && head_clash1d)
                   && !(take[1][h] && head_clash2d);
      late[h]    = pending[2][h] && youngest[2][h][4];
    end
    for (int o = 0; o < 3; o++) begin
      for (int h = 0; h < 2; h++) begin
        capture[o][h] = pending[o][h] && (youngest[o][h][3] || youngest[o][h][2]
                                          || youngest[o][h][1] || take[o][h]);
      end
    end
    conflict  = 1'b0;
    available = 1'b1;
    capturing = 1'b0;
    for (int o = 0; o < 3; o++) begin
      conflict  = conflict || ((sram[o] & ~take[o]) != '0);
      available = available && (blocked[o] == '0);
      capturing = capturing || (capture[o] != '0);
    end
  end

  // Awaited results
  logic [REGS-1:0] warp_awaiting;

  assign warp_awaiting = awaiting[head_warp*REGS +: REGS];
  assign writes_dst    = head_alu || (head_export && (head_op[1:0] != 2'd0));
  assign waits         = ((need[0] != '0) && warp_awaiting[head_src1])
                         || ((need[1] != '0) && warp_awaiting[head_src2])
                         || (writes_dst && warp_awaiting[head_dst]);

  // ==========================================================================
  // IS: writeback candidate
  // ==========================================================================

  logic cand_busy;
  logic cand_awaits;
  logic cand_clash;

  always_comb begin
    cand_busy = 1'b0;
    for (int d = 1; d <= 4; d++) begin
      cand_busy = cand_busy || (slot_valid[d] && (slot[d].warp == cand_warp)
                                && (slot[d].destination == cand_reg));
    end
    cand_clash = slot_valid[1] && (slot[1].bank == cand_bank)
                 && ((slot[1].half & cand_partial) != '0);
  end

  assign cand_awaits = awaiting[{cand_warp, cand_reg}];

  // ==========================================================================
  // IS: decision
  // ==========================================================================

  logic free;
  logic head_clear;
  logic inst_can;
  logic conflict_hold;
  logic preread_can;
  logic wb_can;
  logic wb_first;
  logic inst_go;
  logic wb_go;
  logic preread_go;
  logic read_go;

  assign free          = (busy == '0) && !cfg_apply;
  assign head_clear    = head_valid && free && !waits && available
                         && !(head_export && (credits == 3'(EXPORT_DEPTH)));
  assign inst_can      = head_clear && !conflict;
  assign conflict_hold = head_clear && conflict;
  assign preread_can   = conflict_hold && head_alu && capturing;

  assign wb_can        = cand_valid && free && (held == '0) && cand_awaits && !cand_busy
                         && !cand_clash;
  assign wb_discard    = cand_valid && cand_alone && !cand_awaits && !cfg_apply;

  // Aged writeback first. Once a matched writeback has waited four cycles, no instruction issues
  // and no pre-read starts until it has issued, so the lanes, the schedule and a clash of its
  // partial halves drain within a few cycles. An instruction that already holds pre-read operands
  // still issues first, and the writeback waits for it (wb_can requires no held operand).
  assign wb_first   = cand_valid && cand_aged && cand_awaits && (held == '0);
  assign inst_go    = inst_can && !wb_first;
  assign wb_go      = wb_can && !inst_go;
  assign preread_go = preread_can && !wb_go && !wb_first;
  assign read_go    = inst_go || preread_go;

  assign head_pop = inst_go;
  assign wb_issue = wb_go;

  // ==========================================================================
  // Schedule, holds, spacing, credits and awaited results
  // ==========================================================================

  logic       insert;
  slot_t      inserted;
  logic [2:0] insert_at;

  assign insert            = (inst_go && head_alu) || (wb_go && (cand_active != '0));
  assign inserted.warp     = wb_go ? cand_warp : head_warp;
  assign inserted.destination = wb_go ? cand_reg : head_dst;
  assign inserted.bank     = wb_go ? cand_bank : head_bank_dst;
  assign inserted.half     = wb_go ? cand_active : head_active;
  assign inserted.single   = !wb_go && (head_passes == 2'd1);
  assign insert_at         = wb_go ? 3'd4 : 3'd3 + {1'b0, head_passes};

  always_ff @(posedge clk) begin
    for (int d = 1; d <= DEPTH; d++) begin
      if (reset) begin
        slot_valid[d] <= 1'b0;
      end else if (insert && (insert_at == 3'(d))) begin
        slot_valid[d] <= 1'b1;
      end else begin
        slot_valid[d] <= (d < DEPTH) ? slot_valid[(d < DEPTH) ? d + 1 : d] : 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 1; d <= DEPTH; d++) begin
      if (insert && (insert_at == 3'(d))) begin
        slot[d] <= inserted;
      end else if (d < DEPTH) begin
        slot[d] <= slot[(d < DEPTH) ? d + 1 : d];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inst_go && head_alu && (head_passes == 2'd1)) begin
      bypass_mask <= head_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || inst_go) begin
      held <= '0;
    end else if (preread_go) begin
      for (int o = 0; o < 3; o++) begin
        held[o] <= held[o] | capture[o];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
    end else if (inst_go && head_alu) begin
      busy <= head_passes - 2'd1;
    end else if (busy != '0) begin
      busy <= busy - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= '0;
    end else begin
      credits <= credits + {2'd0, inst_go && head_export} - {2'd0, export_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      awaiting <= '0;
    end else begin
      if (inst_go && head_export && (head_op[1:0] != 2'd0)) begin
        awaiting[{head_warp, head_dst}] <= 1'b1;
      end
      if (wb_go) begin
        awaiting[{cand_warp, cand_reg}] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // IS registers: SRAM controls and the RD record
  // ==========================================================================

  logic [MACROS-1:0]   read_next;
  logic [ROW_W-1:0]    row_next [MACROS];

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      read_next[m] = wb_go && cand_partial[m % 2] && (cand_bank == 2'(m / 2));
      row_next[m]  = wb_go ? {cand_warp, cand_reg[4:2]} : '0;
      for (int o = 0; o < 3; o++) begin
        if (read_go && take[o][m % 2] && (operand_bank[o] == 2'(m / 2))) begin
          read_next[m] = 1'b1;
          row_next[m]  = row_next[m] | {head_warp, operand_reg[o][4:2]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (reset) begin
        read_enable[m]  <= 1'b0;
        write_enable[m] <= 1'b0;
      end else begin
        read_enable[m]  <= read_next[m];
        write_enable[m] <= slot_valid[1] && (slot[1].bank == 2'(m / 2)) && slot_half[1][m % 2];
      end
      read_row[m*ROW_W +: ROW_W] <= row_next[m];
    end
    write_row <= {slot[1].warp, slot[1].destination[4:2]};
  end

  logic                    rd_alu;
  logic                    rd_export;
  logic                    rd_wb;
  logic [OPERANDS-1:0]     rd_load;
  logic [OPERANDS-1:0]     rd_forward1;
  logic [OPERANDS-1:0]     rd_forward2;
  logic [OPERANDS-1:0]     rd_forward3;
  logic [1:0]              rd_bank [3];
  logic [1:0]              rd_late;
  logic [1:0]              rd_bypass;
  logic [3:0]              rd_op;
  logic [1:0]              rd_passes;
  logic [15:0]             rd_mask;
  logic                    rd_compact;
  logic [2:0]              rd_warp;
  logic [4:0]              rd_dst;

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_alu    <= 1'b0;
      rd_export <= 1'b0;
      rd_wb     <= 1'b0;
      rd_load   <= '0;
    end else begin
      rd_alu    <= inst_go && head_alu;
      rd_export <= inst_go && head_export;
      rd_wb     <= wb_go;
      for (int o = 0; o < 3; o++) begin
        for (int h = 0; h < 2; h++) begin
          rd_load[2*o+h] <= (read_go && head_alu && capture[o][h])
                            || (wb_go && (o == 2) && cand_active[h]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 3; o++) begin
      for (int h = 0; h < 2; h++) begin
        rd_forward1[2*o+h] <= !wb_go && youngest[o][h][1];
        rd_forward2[2*o+h] <= !wb_go && youngest[o][h][2];
        rd_forward3[2*o+h] <= !wb_go && youngest[o][h][3];
      end
      rd_bank[o] <= wb_go ? cand_bank : operand_bank[o];
    end
    rd_late    <= {2{inst_go}} & late;
    rd_bypass  <= {2{inst_go}} & bypass;
    rd_op      <= head_op;
    rd_passes  <= head_passes;
    rd_mask    <= head_mask;
    rd_compact <= head_compact;
    rd_warp    <= head_warp;
    rd_dst     <= head_dst;
  end

  // ==========================================================================
  // RD: source selects and the thread plan
  // ==========================================================================

  logic [OPERANDS-1:0]         oc_load;
  logic [OPERANDS*SOURCES-1:0] select_next;
  logic [OPERANDS*SOURCES-1:0] oc_select;
  logic                        oc_alu;
  logic                        oc_export;
  logic                        oc_wb;
  logic [1:0]                  oc_late;
  logic [1:0]                  oc_bypass;
  logic [3:0]                  oc_op;
  logic [1:0]                  oc_passes;
  logic [15:0]                 oc_mask;
  logic [2:0]                  oc_warp;
  logic [4:0]                  oc_dst;
  logic [3:0]                  plan_index [THREADS];
  logic [THREADS-1:0]          plan_active;
  logic [3:0]                  index_next [THREADS];

  always_ff @(posedge clk) begin
    if (reset) begin
      oc_load   <= '0;
      oc_alu    <= 1'b0;
      oc_export <= 1'b0;
      oc_wb     <= 1'b0;
    end else begin
      oc_load   <= rd_load;
      oc_alu    <= rd_alu;
      oc_export <= rd_export;
      oc_wb     <= rd_wb;
    end
  end

  always_comb begin
    for (int q = 0; q < OPERANDS; q++) begin
      for (int b = 0; b < BANKS; b++) begin
        select_next[q*SOURCES+b] = !rd_forward1[q] && !rd_forward2[q] && !rd_forward3[q]
                                   && (rd_bank[q/2] == 2'(b));
      end
      select_next[q*SOURCES+BANKS]   = rd_forward1[q];
      select_next[q*SOURCES+BANKS+1] = rd_forward2[q];
      select_next[q*SOURCES+BANKS+2] = rd_forward3[q];
    end
  end

  always_ff @(posedge clk) begin
    oc_select <= select_next;
    oc_late   <= rd_late;
    oc_bypass <= rd_bypass;
    oc_op     <= rd_op;
    oc_passes <= rd_passes;
    oc_mask   <= rd_mask;
    oc_warp   <= rd_warp;
    oc_dst    <= rd_dst;
  end

  // Thread index, compacted or not
  always_comb begin
    logic [3:0] below;
    below = '0;
    for (int t = 0; t < THREADS; t++) begin
      index_next[t] = rd_compact ? below : 4'(t);
      below         = below + {3'd0, rd_mask[t]};
    end
  end

  // The plan must hold through every pass, so it loads for lane operations only.
  always_ff @(posedge clk) begin
    if (rd_alu) begin
      for (int t = 0; t < THREADS; t++) begin
        plan_index[t] <= index_next[t];
      end
      plan_active <= rd_mask;
    end
  end

  assign operand_select = oc_select;
  assign operand_load   = oc_load;
  assign wb_pop         = oc_wb;
  assign export_push    = oc_export;
  assign export_mask    = oc_mask;
  assign export_warp    = oc_warp;
  assign export_reg     = oc_dst;
  assign export_kind    = oc_op[1:0];

  // ==========================================================================
  // OC and EX: pass sequence and crossbar selects
  // ==========================================================================

  logic [1:0]               ex_left;
  logic [1:0]               ex_index;
  logic                     ex_first;
  logic                     ex_wb;
  logic                     ex_active;
  logic [1:0]               ex_late;
  logic [1:0]               ex_bypass;
  logic [3:0]               ex_op;
  logic [1:0]               pass;
  logic [LANES*THREADS-1:0] thread_next;
  logic [LANES*THREADS-1:0] ex_select;

  assign ex_active = ex_left != '0;
  assign pass      = oc_alu ? 2'd0 : ex_index;

  always_comb begin
    thread_next = '0;
    for (int s = 0; s < LANES; s++) begin
      for (int t = s; t < THREADS; t++) begin
        thread_next[s*THREADS+t] = plan_active[t]
                                   && ({1'b0, plan_index[t]} == 5'(pass * LANES + s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ex_left  <= '0;
      ex_index <= '0;
      ex_first <= 1'b0;
      ex_wb    <= 1'b0;
    end else begin
      if (oc_alu) begin
        ex_left  <= oc_passes;
        ex_index <= 2'd1;
        ex_first <= 1'b1;
      end else if (ex_active) begin
        ex_left  <= ex_left - 2'd1;
        ex_index <= ex_index + 2'd1;
        ex_first <= 1'b0;
      end
      ex_wb <= oc_wb;
    end
  end

  always_ff @(posedge clk) begin
    if (oc_alu || ex_active) begin
      ex_select <= thread_next;
    end
    if (oc_alu) begin
      ex_op <= oc_op;
    end
    ex_late   <= {2{oc_alu}} & oc_late;
    ex_bypass <= {2{oc_alu}} & oc_bypass;
  end

  assign thread_select = ex_select;
  assign bypass1       = ex_bypass[0];
  assign bypass2       = ex_bypass[1];
  assign alu_op        = ex_op;
  assign lane_load     = ex_active;
  assign old_load      = (ex_active && ex_first) || ex_wb;
  assign old_late      = ex_late;

  // ==========================================================================
  // MG and write
  // ==========================================================================

  logic                     mg_valid;
  logic                     mg_first;
  logic [LANES*THREADS-1:0] mg_select;
  logic [THREADS-1:0]       mg_take;
  logic [THREADS-1:0]       taken;

  always_comb begin
    taken = '0;
    for (int s = 0; s < LANES; s++) begin
      taken = taken | ex_select[s*THREADS +: THREADS];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mg_valid <= 1'b0;
      mg_first <= 1'b0;
      mg_take  <= '0;
    end else begin
      mg_valid <= ex_active || ex_wb;
      mg_first <= (ex_active && ex_first) || ex_wb;
      mg_take  <= {THREADS{ex_active}} & taken;
    end
  end

  always_ff @(posedge clk) begin
    if (ex_active) begin
      mg_select <= ex_select;
    end
  end

  assign scatter_select = mg_select;
  assign scatter_take   = mg_take;
  assign merge_load     = mg_valid;
  assign merge_first    = mg_first;

  always_comb begin
    last_load = '0;
    for (int m = 0; m < MACROS; m++) begin
      last_load[m % 2] = last_load[m % 2] || write_enable[m];
    end
  end

  // ==========================================================================
  // Status and counters
  // ==========================================================================

  assign pipe_idle = !head_valid && !accepting && (slot_valid == '0) && !rd_alu && !rd_export
                     && !rd_wb && !oc_alu && !oc_export && !oc_wb && !ex_active && !ex_wb
                     && !mg_valid && (write_enable == '0) && (held == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      inc_instructions <= 1'b0;
      inc_passes       <= '0;
      inc_threads      <= '0;
      inc_stalls       <= 1'b0;
      inc_discards     <= 1'b0;
    end else begin
      inc_instructions <= inst_go;
      inc_passes       <= (inst_go && head_alu) ? head_passes : 2'd0;
      inc_threads      <= inst_go ? head_count : 5'd0;
      inc_stalls       <= conflict_hold;
      inc_discards     <= wb_discard;
    end
  end

endmodule
