// ============================================================================
// crf_inst_buffer.sv: input register and predecoded instruction buffer
// ============================================================================

module crf_inst_buffer
  import crf_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_early,

  input  logic        inst_valid,
  output logic        inst_ready,
  input  logic [4:0]  inst_opcode,
  input  logic [2:0]  inst_warp,
  input  logic [4:0]  inst_dst,
  input  logic [4:0]  inst_src1,
  input  logic [4:0]  inst_src2,
  input  logic [15:0] inst_mask,

  input  logic        cfg_compact,
  input  logic [1:0]  cfg_swizzle,
  input  logic        cfg_drain,
  input  logic        cfg_apply,

  input  logic        pop,
  output logic        filling,
  output logic        head_valid,
  output logic        head_alu,
  output logic        head_export,
  output logic [3:0]  head_op,
  output logic [2:0]  head_warp,
  output logic [4:0]  head_dst,
  output logic [4:0]  head_src1,
  output logic [4:0]  head_src2,
  output logic [15:0] head_mask,
  output logic [1:0]  head_bank_src1,
  output logic [1:0]  head_bank_src2,
  output logic [1:0]  head_bank_dst,
  output logic [1:0]  head_active,
  output logic [1:0]  head_partial,
  output logic [1:0]  head_passes,
  output logic [4:0]  head_count,
  output logic        head_clash12,
  output logic        head_clash1d,
  output logic        head_clash2d,
  output logic        head_compact
);

  typedef struct packed {
    logic        alu;
    logic        export_op;
    logic [3:0]  op;
    logic [2:0]  warp;
    logic [4:0]  dst;
    logic [4:0]  src1;
    logic [4:0]  src2;
    logic [15:0] mask;
    logic [1:0]  bank_src1;
    logic [1:0]  bank_src2;
    logic [1:0]  bank_dst;
    logic [1:0]  active;
    logic [1:0]  partial;
    logic [1:0]  passes;
    logic [4:0]  count;
    logic        clash12;
    logic        clash1d;
    logic        clash2d;
    logic        compact;
  } entry_t;

  function automatic logic [1:0] bank_of(input logic [1:0] warp, input logic [1:0] group,
                                         input logic [1:0] swizzle);
    case (swizzle)
      2'd0:    bank_of = group;
      2'd1:    bank_of = group + warp;
      2'd2:    bank_of = group ^ warp;
      default: bank_of = group ^ {warp[0], warp[1]};
    endcase
  endfunction

  logic        arrival_valid;
  logic [4:0]  arrival_opcode;
  logic [2:0]  arrival_warp;
  logic [4:0]  arrival_dst;
  logic [4:0]  arrival_src1;
  logic [4:0]  arrival_src2;
  logic [15:0] arrival_mask;
  logic        advance;
  logic        next_arrival;

  entry_t     incoming;
  entry_t     entry0;
  entry_t     entry1;
  logic       valid0;
  logic       valid1;
  logic       push;
  logic       kept_valid0;
  logic       kept_valid1;
  entry_t     kept_entry0;
  logic       next_valid0;
  logic       next_valid1;
  logic [4:0] count;
  logic [1:0] passes;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  // The port lands in plain flops, and decode works from them a cycle later, so the north
  // input budget leaves the whole cycle to the predecode.
  assign push         = inst_valid && inst_ready;
  assign advance      = arrival_valid && !kept_valid1;
  assign next_arrival = !reset && (push || (arrival_valid && !advance));

  always_ff @(posedge clk) begin
    arrival_valid <= next_arrival;
  end

  always_ff @(posedge clk) begin
    if (push) begin
      arrival_opcode <= inst_opcode;
      arrival_warp   <= inst_warp;
      arrival_dst    <= inst_dst;
      arrival_src1   <= inst_src1;
      arrival_src2   <= inst_src2;
      arrival_mask   <= inst_mask;
    end
  end

  assign filling = inst_ready || arrival_valid;

  // --------------------------------------------------------------------------
  // Predecode
  // --------------------------------------------------------------------------

  always_comb begin
    count = '0;
    for (int t = 0; t < THREADS; t++) begin
      count = count + {4'd0, arrival_mask[t]};
    end
  end

  always_comb begin
    passes = 2'd1;
    for (int p = 1; p < FULL_PASSES; p++) begin
      if (!cfg_compact || (count > 5'(p * LANES))) begin
        passes = 2'(p + 1);
      end
    end
  end

  always_comb begin
    incoming.alu       = (arrival_opcode <= OP_SRA) && (arrival_mask != '0);
    incoming.export_op = arrival_opcode[4:2] == OP_EXP0[4:2];
    incoming.op        = arrival_opcode[3:0];
    incoming.warp      = arrival_warp;
    incoming.dst       = arrival_dst;
    incoming.src1      = arrival_src1;
    incoming.src2      = arrival_src2;
    incoming.mask      = arrival_mask;
    incoming.bank_src1 = bank_of(arrival_warp[1:0], arrival_src1[1:0], cfg_swizzle);
    incoming.bank_src2 = bank_of(arrival_warp[1:0], arrival_src2[1:0], cfg_swizzle);
    incoming.bank_dst  = bank_of(arrival_warp[1:0], arrival_dst[1:0], cfg_swizzle);
    incoming.active[0]  = arrival_mask[0 +: HALF] != '0;
    incoming.active[1]  = arrival_mask[HALF +: HALF] != '0;
    incoming.partial[0] = incoming.active[0] && (arrival_mask[0 +: HALF] != '1);
    incoming.partial[1] = incoming.active[1] && (arrival_mask[HALF +: HALF] != '1);
    incoming.passes    = passes;
    incoming.count     = count;
    incoming.clash12   = (incoming.bank_src1 == incoming.bank_src2) && (arrival_src1 != arrival_src2);
    incoming.clash1d   = (incoming.bank_src1 == incoming.bank_dst) && (arrival_src1 != arrival_dst);
    incoming.clash2d   = (incoming.bank_src2 == incoming.bank_dst) && (arrival_src2 != arrival_dst);
    incoming.compact   = cfg_compact;
  end

  // --------------------------------------------------------------------------
  // Two entries, head in entry 0
  // --------------------------------------------------------------------------

  assign kept_valid0 = pop ? valid1 : valid0;
  assign kept_valid1 = pop ? 1'b0 : valid1;
  assign kept_entry0 = pop ? entry1 : entry0;
  assign next_valid0 = !reset && (kept_valid0 || advance);
  assign next_valid1 = !reset && (kept_valid1 || (advance && kept_valid0));

  always_ff @(posedge clk) begin
    valid0 <= next_valid0;
    valid1 <= next_valid1;
  end

  always_ff @(posedge clk) begin
    if (pop || !valid0) begin
      entry0 <= kept_valid0 ? kept_entry0 : incoming;
    end
    if (advance && kept_valid0) begin
      entry1 <= incoming;
    end
  end

  // Ready looks one cycle ahead, so it falls one cycle after the drain starts and rises in the
  // cycle after the change is applied. The input register and both entries make three places.
  // In a reset cycle it looks at neither the drain nor the entries, which the reset clears, so it
  // is high in the first cycle after the reset.
  always_ff @(posedge clk) begin
    inst_ready <= !reset_early && (reset || (!(cfg_drain && !cfg_apply)
                                             && !(next_arrival && next_valid0 && next_valid1)));
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------

  assign head_valid     = valid0;
  assign head_alu       = entry0.alu;
  assign head_export    = entry0.export_op;
  assign head_op        = entry0.op;
  assign head_warp      = entry0.warp;
  assign head_dst       = entry0.dst;
  assign head_src1      = entry0.src1;
  assign head_src2      = entry0.src2;
  assign head_mask      = entry0.mask;
  assign head_bank_src1 = entry0.bank_src1;
  assign head_bank_src2 = entry0.bank_src2;
  assign head_bank_dst  = entry0.bank_dst;
  assign head_active    = entry0.active;
  assign head_partial   = entry0.partial;
  assign head_passes    = entry0.passes;
  assign head_count     = entry0.count;
  assign head_clash12   = entry0.clash12;
  assign head_clash1d   = entry0.clash1d;
  assign head_clash2d   = entry0.clash2d;
  assign head_compact   = entry0.compact;

endmodule
