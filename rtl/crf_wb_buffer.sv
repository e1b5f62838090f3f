// ============================================================================
// crf_wb_buffer.sv: two-entry writeback input buffer
// ============================================================================

module crf_wb_buffer
  import crf_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                reset_early,
  input  logic                scan_en,

  input  logic                wb_valid,
  output logic                wb_ready,
  input  logic [ROW_BITS-1:0] wb_data,
  input  logic [15:0]         wb_mask,
  input  logic [2:0]          wb_warp,
  input  logic [4:0]          wb_reg,

  input  logic [1:0]          cfg_swizzle,

  input  logic                issue,
  input  logic                discard,
  input  logic                pop,

  output logic                cand_valid,
  output logic                cand_alone,
  output logic                cand_aged,
  output logic [2:0]          cand_warp,
  output logic [4:0]          cand_reg,
  output logic [1:0]          cand_bank,
  output logic [1:0]          cand_active,
  output logic [1:0]          cand_partial,

  output logic [ROW_BITS-1:0] head_data,
  output logic [15:0]         head_mask
);

  localparam int AGED = 4;

  typedef struct packed {
    logic [15:0] mask;
    logic [2:0]  warp;
    logic [4:0]  destination;
    logic [1:0]  bank;
    logic [1:0]  active;
    logic [1:0]  partial;
  } tag_t;

  function automatic logic [1:0] bank_of(input logic [1:0] warp, input logic [1:0] group,
                                         input logic [1:0] swizzle);
    case (swizzle)
      2'd0:    bank_of = group;
      2'd1:    bank_of = group + warp;
      2'd2:    bank_of = group ^ warp;
      default: bank_of = group ^ {warp[0], warp[1]};
    endcase
  endfunction

  tag_t                incoming;
  tag_t                tags [WB_DEPTH];
  tag_t                cand_tag;
  tag_t                head_tag;
  logic [ROW_BITS-1:0] rows [WB_DEPTH];
  logic [WB_DEPTH-1:0] valid;
  logic [WB_DEPTH-1:0] issued;
  logic [2:0]          age [WB_DEPTH];
  logic                head;
  logic                cand;
  logic                push;
  logic                push_slot;
  logic                leave;
  logic [1:0]          count;
  logic [1:0]          next_count;

  // --------------------------------------------------------------------------
  // Predecode
  // --------------------------------------------------------------------------

  always_comb begin
    incoming.mask        = wb_mask;
    incoming.warp        = wb_warp;
    incoming.destination = wb_reg;
    incoming.bank        = bank_of(wb_warp[1:0], wb_reg[1:0], cfg_swizzle);
    incoming.active[0]   = wb_mask[0 +: HALF] != '0;
    incoming.active[1]   = wb_mask[HALF +: HALF] != '0;
    incoming.partial[0]  = incoming.active[0] && (wb_mask[0 +: HALF] != '1);
    incoming.partial[1]  = incoming.active[1] && (wb_mask[HALF +: HALF] != '1);
  end

  // --------------------------------------------------------------------------
  // Order and state
  // --------------------------------------------------------------------------

  // Writebacks issue and leave in arrival order, so the head is both the next to leave and,
  // unless it is already in flight, the candidate.
  assign push      = wb_valid && wb_ready;
  assign push_slot = valid[head] ? !head : head;
  assign leave     = pop || discard;
  assign cand      = issued[head] ? !head : head;

  assign count      = {1'b0, valid[0]} + {1'b0, valid[1]};
  assign next_count = count + {1'b0, push} - {1'b0, leave};

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 1'b0;
    end else if (leave) begin
      head <= !head;
    end
  end

  for (genvar i = 0; i < WB_DEPTH; i++) begin : gen_state
    always_ff @(posedge clk) begin
      if (reset) begin
        valid[i]  <= 1'b0;
        issued[i] <= 1'b0;
      end else begin
        if (push && (push_slot == i[0])) begin
          valid[i] <= 1'b1;
        end else if (leave && (head == i[0])) begin
          valid[i] <= 1'b0;
        end
        if (issue && (cand == i[0])) begin
          issued[i] <= 1'b1;
        end else if (leave && (head == i[0])) begin
          issued[i] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset || (push && (push_slot == i[0]))) begin
        age[i] <= '0;
      end else if (valid[i] && !issued[i] && (age[i] != 3'(AGED))) begin
        age[i] <= age[i] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    wb_ready <= !reset_early && (reset || (next_count < 2'(WB_DEPTH)));
  end

  // --------------------------------------------------------------------------
  // Payload
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < WB_DEPTH; i++) begin : gen_payload
    logic                payload_clk;
    tag_t                tag;
    logic [ROW_BITS-1:0] row;

    crf_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (push_slot == i[0])),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      tag <= incoming;
      row <= wb_data;
    end

    assign tags[i] = tag;
    assign rows[i] = row;
  end

  // --------------------------------------------------------------------------
  // Candidate and head
  // --------------------------------------------------------------------------

  assign cand_tag     = tags[cand];
  assign cand_valid   = valid[cand] && !issued[cand];
  assign cand_alone   = issued == '0;
  assign cand_aged    = age[cand] == 3'(AGED);
  assign cand_warp    = cand_tag.warp;
  assign cand_reg     = cand_tag.destination;
  assign cand_bank    = cand_tag.bank;
  assign cand_active  = cand_tag.active;
  assign cand_partial = cand_tag.partial;

  assign head_tag  = tags[head];
  assign head_data = rows[head];
  assign head_mask = head_tag.mask;

endmodule
