// ============================================================================
// crf_collector.sv: operand collector and writeback merge
// ============================================================================

module crf_collector
  import crf_pkg::*;
#(
  localparam int MACROS   = BANKS * 2,
  localparam int SOURCES  = BANKS + 3,
  localparam int OPERANDS = 6
)
(
  input  logic                        clk,
  input  logic                        scan_en,

  input  logic [MACROS*HALF_BITS-1:0] read_data,
  input  logic [ROW_BITS-1:0]         last_row,
  input  logic [ROW_BITS-1:0]         merge_row,
  input  logic [ROW_BITS-1:0]         merge_next,

  input  logic [OPERANDS*SOURCES-1:0] select,
  input  logic [OPERANDS-1:0]         load,
  input  logic                        wb_merge,
  input  logic [ROW_BITS-1:0]         wb_data,
  input  logic [15:0]                 wb_mask,

  output logic [ROW_BITS-1:0]         src1_row,
  output logic [ROW_BITS-1:0]         src2_row,
  output logic [ROW_BITS-1:0]         old_row,
  output logic [ROW_BITS-1:0]         export_row
);

  // Operand half q is operand q/2 (src1, src2, old value) in half q%2. Its sources are the four
  // banks, the last-written register, the merge register and the merge input, in that order.
  logic [HALF_BITS-1:0] selected [OPERANDS];
  logic [HALF_BITS-1:0] captured [OPERANDS];
  logic [HALF_BITS-1:0] held     [OPERANDS];

  for (genvar q = 0; q < OPERANDS; q++) begin : gen_operand
    localparam int H = q % 2;

    logic [HALF_BITS-1:0] source [SOURCES];
    logic                 operand_clk;
    logic [HALF_BITS-1:0] operand;

    for (genvar b = 0; b < BANKS; b++) begin : gen_bank
      assign source[b] = read_data[(2*b+H)*HALF_BITS +: HALF_BITS];
    end
    assign source[BANKS]   = last_row[H*HALF_BITS +: HALF_BITS];
    assign source[BANKS+1] = merge_row[H*HALF_BITS +: HALF_BITS];
    assign source[BANKS+2] = merge_next[H*HALF_BITS +: HALF_BITS];

    // AND-OR selection
    always_comb begin
      selected[q] = '0;
      for (int k = 0; k < SOURCES; k++) begin
        selected[q] = selected[q] | ({HALF_BITS{select[q*SOURCES+k]}} & source[k]);
      end
    end

    // Writeback data over the old row
    if (q / 2 == 2) begin : gen_old
      always_comb begin
        for (int t = 0; t < HALF; t++) begin
          captured[q][t*WIDTH +: WIDTH] = (wb_merge && wb_mask[H*HALF+t])
                                        ? wb_data[(H*HALF+t)*WIDTH +: WIDTH]
                                        : selected[q][t*WIDTH +: WIDTH];
        end
      end
    end else begin : gen_source
      always_comb captured[q] = selected[q];
    end

    crf_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[q]),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      operand <= captured[q];
    end

    assign held[q] = operand;
  end

  assign src1_row   = {held[1], held[0]};
  assign src2_row   = {held[3], held[2]};
  assign old_row    = {held[5], held[4]};
  assign export_row = {selected[1], selected[0]};

endmodule
