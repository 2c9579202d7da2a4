module ptrk_engine_multiply (
  input  wire        clk,
  input  wire [22:0] a,
  input  wire [20:0] b,
  input  wire [1:0]  shift,
  input  wire        accumulate,
  output reg  [55:0] product
);

  // operands
  reg [22:0] a_q;
  reg [20:0] b_q;
  reg [1:0]  shift_q;
  reg        accumulate_q;

  always @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    shift_q <= shift;
    accumulate_q <= accumulate;
  end

  // two half products, the upper half of b taken signed
  wire signed [22:0] a_signed = a_q;
  wire signed [9:0]  b_high = b_q[20:11];
  wire signed [11:0] b_low = {1'b0, b_q[10:0]};

  reg signed [32:0] high_part;
  reg signed [34:0] low_part;
  reg [1:0]         shift_qq;
  reg               accumulate_qq;

  always @(posedge clk) begin
    high_part <= a_signed * b_high;
    low_part <= a_signed * b_low;
    shift_qq <= shift_q;
    accumulate_qq <= accumulate_q;
  end

  // halves moved up for the upper pass of a wide product
  wire [55:0] high_wide = {{12{high_part[32]}}, high_part, 11'b0};
  wire [55:0] low_wide = {{21{low_part[34]}}, low_part};

  reg [55:0] high_shifted;
  reg [55:0] low_shifted;

  always @(*) begin
    case (shift_qq)
      2'd1: begin
        high_shifted = {high_wide[35:0], 20'b0};
        low_shifted = {low_wide[35:0], 20'b0};
      end
      default: begin
        high_shifted = high_wide;
        low_shifted = low_wide;
      end
    endcase
  end

  // one carry-save level ahead of a single adder
  wire [55:0] previous = accumulate_qq ? product : 56'd0;
  wire [55:0] save_sum = previous ^ high_shifted ^ low_shifted;
  wire [55:0] save_carry = (previous & high_shifted) | (previous & low_shifted) | (high_shifted & low_shifted);

  always @(posedge clk) begin
    product <= save_sum + {save_carry[54:0], 1'b0};
  end

endmodule
