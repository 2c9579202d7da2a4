module ptrk_farrow_channel (
  input  wire        clk,

  input  wire [83:0] window,
  input  wire [1:0]  base,
  input  wire [15:0] mu_first,
  input  wire [15:0] mu_second,
  input  wire [13:0] mu_sixth,

  output reg  [11:0] sample
);

  // x[2n-5] to x[2n+1]
  wire signed [16:0] s0 = {{5{window[11]}}, window[11:0]};
  wire signed [16:0] s1 = {{5{window[23]}}, window[23:12]};
  wire signed [16:0] s2 = {{5{window[35]}}, window[35:24]};
  wire signed [16:0] s3 = {{5{window[47]}}, window[47:36]};
  wire signed [16:0] s4 = {{5{window[59]}}, window[59:48]};
  wire signed [16:0] s5 = {{5{window[71]}}, window[71:60]};
  wire signed [16:0] s6 = {{5{window[83]}}, window[83:72]};

  // first differences of neighbouring samples, formed before the base is known
  wire signed [12:0] d0 = s0[12:0] - s1[12:0];
  wire signed [12:0] d1 = s1[12:0] - s2[12:0];
  wire signed [12:0] d2 = s2[12:0] - s3[12:0];
  wire signed [12:0] d3 = s3[12:0] - s4[12:0];
  wire signed [12:0] d4 = s4[12:0] - s5[12:0];
  wire signed [12:0] d5 = s5[12:0] - s6[12:0];

  reg signed [16:0] x_0;
  reg signed [12:0] e0;
  reg signed [12:0] e1;
  reg signed [12:0] e2;

  always @* begin
    case (base)
      2'd0: begin
        x_0 = s1;
        e0 = d0;
        e1 = d1;
        e2 = d2;
      end
      2'd1: begin
        x_0 = s2;
        e0 = d1;
        e1 = d2;
        e2 = d3;
      end
      2'd2: begin
        x_0 = s3;
        e0 = d2;
        e1 = d3;
        e2 = d4;
      end
      default: begin
        x_0 = s4;
        e0 = d3;
        e1 = d4;
        e2 = d5;
      end
    endcase
  end

  // c1, c2 and c3 of the specification written in the differences
  wire signed [16:0] c3_sum = (e1 <<< 1) - e0 - e2;
  wire signed [16:0] c2_sum = ((e0 - e1) <<< 1) + (e0 - e1);
  wire signed [16:0] c1_sum = e2 - (e0 <<< 1) - (e1 <<< 2) - e1;

  reg signed [14:0] c3;
  reg signed [15:0] c2;
  reg signed [15:0] c1;
  reg signed [11:0] centre;

  always @(posedge clk) begin
    c3 <= c3_sum[14:0];
    c2 <= c2_sum[15:0];
    c1 <= c1_sum[15:0];
    centre <= x_0[11:0];
  end

  // Each stage folds the next coefficient into its product as c * 2^16, so that
  // the floor of the sum equals the floor of the product plus c and no adder
  // sits between two multipliers.
  // For 12-bit samples and any mu, t3 + c2 stays within +-24,570, t2 + c1
  // within +-27,644 and x_0 + t1 within +-6,656, so the three stages are formed
  // in 32, 32 and 30 bits.

  // t3 + c2
  wire signed [31:0] c3_wide = {{17{c3[14]}}, c3};
  wire signed [31:0] mu_first_wide = {16'd0, mu_first};
  wire signed [31:0] c2_aligned = {c2, 16'd0};
  wire signed [31:0] cubic = c3_wide * mu_first_wide + c2_aligned;

  reg signed [15:0] quadratic;
  reg signed [15:0] c1_late;
  reg signed [11:0] centre_late;

  always @(posedge clk) begin
    quadratic <= cubic[31:16];
    c1_late <= c1;
    centre_late <= centre;
  end

  // t2 + c1
  wire signed [31:0] quadratic_wide = {{16{quadratic[15]}}, quadratic};
  wire signed [31:0] mu_second_wide = {16'd0, mu_second};
  wire signed [31:0] c1_aligned = {c1_late, 16'd0};
  wire signed [31:0] square = quadratic_wide * mu_second_wide + c1_aligned;

  reg signed [15:0] linear;
  reg signed [11:0] centre_last;

  always @(posedge clk) begin
    linear <= square[31:16];
    centre_last <= centre_late;
  end

  // t1 + x_0
  wire signed [29:0] linear_wide = {{14{linear[15]}}, linear};
  wire signed [29:0] mu_sixth_wide = {16'd0, mu_sixth};
  wire signed [29:0] centre_aligned = {{2{centre_last[11]}}, centre_last, 16'd0};
  wire signed [29:0] total = linear_wide * mu_sixth_wide + centre_aligned;

  wire signed [13:0] rounded = total[29:16];

  always @(posedge clk) begin
    if (rounded > 14'sd2047)
      sample <= 12'h7ff;
    else if (rounded < -14'sd2048)
      sample <= 12'h800;
    else
      sample <= rounded[11:0];
  end

endmodule
