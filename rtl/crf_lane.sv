// ============================================================================
// crf_lane.sv: one INT32 lane ALU
// ============================================================================

module crf_lane
  import crf_pkg::*;
(
  input  logic [3:0]       op,
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] result
);

  logic             subtract;
  logic             signed_compare;
  logic             pick_max;
  logic             shift_left;
  logic             shift_arith;
  logic             use_sum;
  logic             use_less;
  logic             use_minmax;
  logic             use_and;
  logic             use_or;
  logic             use_xor;
  logic             use_shift;
  logic [WIDTH-1:0] addend;
  logic [WIDTH:0]   sum;
  logic             less;
  logic [WIDTH-1:0] minmax;
  logic [WIDTH-1:0] a_reversed;
  logic [WIDTH-1:0] shift_in;
  logic [WIDTH-1:0] shift_out;
  logic [WIDTH-1:0] shift_out_reversed;
  logic [WIDTH-1:0] shifted;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  assign subtract       = op != OP_ADD[3:0];
  assign signed_compare = (op == OP_SLT[3:0]) || (op == OP_MIN[3:0]) || (op == OP_MAX[3:0]);
  assign pick_max       = (op == OP_MAX[3:0]) || (op == OP_MAXU[3:0]);
  assign shift_left     = op == OP_SLL[3:0];
  assign shift_arith    = op == OP_SRA[3:0];
  assign use_sum        = (op == OP_ADD[3:0]) || (op == OP_SUB[3:0]);
  assign use_less       = (op == OP_SLT[3:0]) || (op == OP_SLTU[3:0]);
  assign use_minmax     = (op >= OP_MIN[3:0]) && (op <= OP_MAXU[3:0]);
  assign use_and        = op == OP_AND[3:0];
  assign use_or         = op == OP_OR[3:0];
  assign use_xor        = op == OP_XOR[3:0];
  assign use_shift      = op >= OP_SLL[3:0];

  // --------------------------------------------------------------------------
  // Adder, compare and min/max
  // --------------------------------------------------------------------------

  assign addend = subtract ? ~b : b;
  assign sum    = {1'b0, a} + {1'b0, addend} + {{WIDTH{1'b0}}, subtract};

  // Unsigned a < b is a borrow. Signed, it is the sign of a when the signs differ and the
  // sign of the difference otherwise.
  assign less   = signed_compare ? ((a[WIDTH-1] != b[WIDTH-1]) ? a[WIDTH-1] : sum[WIDTH-1])
                                 : !sum[WIDTH];
  assign minmax = (less != pick_max) ? a : b;

  // --------------------------------------------------------------------------
  // Shifter
  // --------------------------------------------------------------------------

  // One right shifter serves all three shifts, with the operand reversed for a left shift.
  for (genvar i = 0; i < WIDTH; i++) begin : gen_reverse
    assign a_reversed[i]         = a[WIDTH-1-i];
    assign shift_out_reversed[i] = shift_out[WIDTH-1-i];
  end

  assign shift_in  = shift_left ? a_reversed : a;
  assign shift_out = WIDTH'($signed({shift_arith && a[WIDTH-1], shift_in}) >>> b[4:0]);
  assign shifted   = shift_left ? shift_out_reversed : shift_out;

  // --------------------------------------------------------------------------
  // Result select
  // --------------------------------------------------------------------------

  assign result = ({WIDTH{use_sum}}    & sum[WIDTH-1:0])
                | ({WIDTH{use_less}}   & {{(WIDTH-1){1'b0}}, less})
                | ({WIDTH{use_minmax}} & minmax)
                | ({WIDTH{use_and}}    & (a & b))
                | ({WIDTH{use_or}}     & (a | b))
                | ({WIDTH{use_xor}}    & (a ^ b))
                | ({WIDTH{use_shift}}  & shifted);

endmodule
