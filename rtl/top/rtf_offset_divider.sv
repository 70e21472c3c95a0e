// Pipelined restoring division of the two offset numerators by twice the 3x3 total.
module rtf_offset_divider #(
  parameter int NUMERATOR_W = 26,
  parameter int DIVISOR_W   = 21,
  parameter int QUOTIENT_W  = 7
) (
  input  logic                   clk,
  input  logic [NUMERATOR_W-1:0] numerator_x,
  input  logic [NUMERATOR_W-1:0] numerator_y,
  input  logic [DIVISOR_W-1:0]   divisor,
  output logic [QUOTIENT_W-1:0]  quotient_x,
  output logic [QUOTIENT_W-1:0]  quotient_y,
  output logic [DIVISOR_W-1:0]   divisor_out
);

  localparam int SLICE_W = DIVISOR_W + 1;

  logic [NUMERATOR_W-1:0] remainder_x [QUOTIENT_W];
  logic [NUMERATOR_W-1:0] remainder_y [QUOTIENT_W];
  logic [QUOTIENT_W-1:0]  partial_x [QUOTIENT_W];
  logic [QUOTIENT_W-1:0]  partial_y [QUOTIENT_W];
  logic [DIVISOR_W-1:0]   stage_divisor [QUOTIENT_W];

  // ONE QUOTIENT BIT PER STAGE
  // The remainder entering the stage for bit b is below divisor * 2^(b+1), so comparing the slice
  // from bit b upward against the divisor decides the bit.
  for (genvar s = 0; s < QUOTIENT_W; s++) begin : gen_stage
    localparam int BIT = QUOTIENT_W - 1 - s;

    logic [NUMERATOR_W-1:0] in_x;
    logic [NUMERATOR_W-1:0] in_y;
    logic [QUOTIENT_W-1:0]  in_partial_x;
    logic [QUOTIENT_W-1:0]  in_partial_y;
    logic [DIVISOR_W-1:0]   in_divisor;

    logic [SLICE_W-1:0]     slice_x;
    logic [SLICE_W-1:0]     slice_y;
    logic [SLICE_W:0]       difference_x;
    logic [SLICE_W:0]       difference_y;
    logic [NUMERATOR_W-1:0] reduced_x;
    logic [NUMERATOR_W-1:0] reduced_y;

    if (s == 0) begin : gen_first
      assign in_x         = numerator_x;
      assign in_y         = numerator_y;
      assign in_partial_x = '0;
      assign in_partial_y = '0;
      assign in_divisor   = divisor;
    end else begin : gen_next
      assign in_x         = remainder_x[s-1];
      assign in_y         = remainder_y[s-1];
      assign in_partial_x = partial_x[s-1];
      assign in_partial_y = partial_y[s-1];
      assign in_divisor   = stage_divisor[s-1];
    end

    assign slice_x      = SLICE_W'(in_x >> BIT);
    assign slice_y      = SLICE_W'(in_y >> BIT);
    assign difference_x = {1'b0, slice_x} - {2'b00, in_divisor};
    assign difference_y = {1'b0, slice_y} - {2'b00, in_divisor};

    always_comb begin
      reduced_x                    = in_x;
      reduced_y                    = in_y;
      reduced_x[NUMERATOR_W-1:BIT] = (NUMERATOR_W-BIT)'(difference_x[SLICE_W-1:0]);
      reduced_y[NUMERATOR_W-1:BIT] = (NUMERATOR_W-BIT)'(difference_y[SLICE_W-1:0]);
    end

    always_ff @(posedge clk) begin
      stage_divisor[s] <= in_divisor;
      remainder_x[s]   <= difference_x[SLICE_W] ? in_x : reduced_x;
      remainder_y[s]   <= difference_y[SLICE_W] ? in_y : reduced_y;
      partial_x[s]     <= in_partial_x | (QUOTIENT_W'(!difference_x[SLICE_W]) << BIT);
      partial_y[s]     <= in_partial_y | (QUOTIENT_W'(!difference_y[SLICE_W]) << BIT);
    end
  end

  assign quotient_x  = partial_x[QUOTIENT_W-1];
  assign quotient_y  = partial_y[QUOTIENT_W-1];
  assign divisor_out = stage_divisor[QUOTIENT_W-1];

endmodule
