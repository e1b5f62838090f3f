// ============================================================================
// crf_export_buffer.sv: four-entry operand export buffer
// ============================================================================

module crf_export_buffer
  import crf_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                reset_early,
  input  logic                scan_en,

  input  logic                push,
  input  logic [ROW_BITS-1:0] push_data,
  input  logic [15:0]         push_mask,
  input  logic [2:0]          push_warp,
  input  logic [4:0]          push_reg,
  input  logic [1:0]          push_kind,

  output logic                exp_valid,
  input  logic                exp_ready,
  output logic [ROW_BITS-1:0] exp_data,
  output logic [15:0]         exp_mask,
  output logic [2:0]          exp_warp,
  output logic [4:0]          exp_reg,
  output logic [1:0]          exp_kind,

  output logic                pop
);

  localparam int STORE = EXPORT_DEPTH - 1;
  localparam int PTR_W = $clog2(STORE);

  typedef struct packed {
    logic [ROW_BITS-1:0] data;
    logic [15:0]         mask;
    logic [2:0]          warp;
    logic [4:0]          destination;
    logic [1:0]          kind;
  } entry_t;

  entry_t           incoming;
  entry_t           store [STORE];
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W:0]   stored;
  logic             out_free;
  logic             from_store;
  logic             out_load;
  logic             store_push;
  logic             out_clk;

  assign incoming.data        = push_data;
  assign incoming.mask        = push_mask;
  assign incoming.warp        = push_warp;
  assign incoming.destination = push_reg;
  assign incoming.kind        = push_kind;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  assign pop        = exp_valid && exp_ready;
  assign out_free   = !exp_valid || pop;
  assign from_store = out_free && (stored != '0);
  assign out_load   = from_store || (out_free && push);
  assign store_push = push && !(out_free && (stored == '0));

  always_ff @(posedge clk) begin
    exp_valid <= !reset_early && !reset && ((exp_valid && !pop) || out_load);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      stored    <= '0;
    end else begin
      if (from_store) begin
        read_ptr <= (read_ptr == PTR_W'(STORE - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (store_push) begin
        write_ptr <= (write_ptr == PTR_W'(STORE - 1)) ? '0 : write_ptr + 1'b1;
      end
      stored <= stored + {{PTR_W{1'b0}}, store_push} - {{PTR_W{1'b0}}, from_store};
    end
  end

  // --------------------------------------------------------------------------
  // Entries 1 to 3
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < STORE; i++) begin : gen_store
    logic   store_clk;
    entry_t entry;

    crf_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_push && (write_ptr == PTR_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      entry <= incoming;
    end

    assign store[i] = entry;
  end

  // --------------------------------------------------------------------------
  // Entry 0, on the port
  // --------------------------------------------------------------------------

  // exp_ready reaches entry 0 only through the gate's enable. The data select depends on
  // registers alone, so the south input budget does not fan out to every payload bit.

  crf_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {exp_data, exp_mask, exp_warp, exp_reg, exp_kind} <= (stored != '0) ? store[read_ptr]
                                                                         : incoming;
  end

endmodule
