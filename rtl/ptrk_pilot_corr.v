module ptrk_pilot_corr (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        der_valid,
  input  wire [11:0] der_i,
  input  wire [11:0] der_q,
  input  wire        der_start,
  input  wire [25:0] der_index,

  output wire        block_valid,
  output reg         block_header,
  output wire [15:0] block_eps,
  output wire [21:0] block_mag,
  output wire [22:0] block_ted,
  output reg  [16:0] block_number
);

  // pilot positions from the symbol index
  wire in_header = der_index[25:6] == 20'd0;
  wire in_block = (der_index[25:9] != 17'd0) && (der_index[8:5] == 4'd0);
  wire pilot = der_valid && (in_header || in_block);
  wire first = der_index[8:0] == 9'd0;
  wire last = in_header ? (der_index[5:0] == 6'd63) : (der_index[4:0] == 5'd31);

  // pilot sequence, restarted by the start tag
  reg [14:0] lfsr;

  wire [14:0] lfsr_now = der_start ? 15'h7fff : lfsr;
  wire sign_i = lfsr_now[14] ^ lfsr_now[13];
  wire sign_q = lfsr_now[13] ^ lfsr_now[12];

  // every product of a symbol with a conjugate pilot is plus or minus zI + zQ or zQ - zI.
  // only these two sums are registered, for the current and the last pilot symbol.
  wire signed [12:0] wide_i = {der_i[11], der_i};
  wire signed [12:0] wide_q = {der_q[11], der_q};
  wire signed [12:0] pair_sum = wide_i + wide_q;
  wire signed [12:0] pair_diff = wide_q - wide_i;

  // pilot symbol registers
  wire pilot_clk;

  ptrk_clock_gate u_pilot_gate (
    .clk         (clk),
    .enable      (pilot),
    .test_enable (scan_en),
    .gated_clk   (pilot_clk)
  );

  reg signed [12:0] sym_sum;
  reg signed [12:0] sym_diff;
  reg sym_sign_i;
  reg sym_sign_q;
  reg sym_first;
  reg sym_last;
  reg signed [12:0] prev_sum;
  reg signed [12:0] prev_diff;
  reg prev_sign_i;
  reg prev_sign_q;

  always @(posedge pilot_clk) begin
    lfsr <= {lfsr_now[12:0], sign_i, sign_q};
    sym_sum <= pair_sum;
    sym_diff <= pair_diff;
    sym_sign_i <= sign_i;
    sym_sign_q <= sign_q;
    sym_first <= first;
    sym_last <= last;
    prev_sum <= sym_sum;
    prev_diff <= sym_diff;
    prev_sign_i <= sym_sign_i;
    prev_sign_q <= sym_sign_q;
  end

  reg sym_valid;
  reg term_valid;
  reg term_last;
  reg sums_done;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      term_valid <= 1'b0;
      sums_done <= 1'b0;
    end else begin
      sym_valid <= pilot;
      term_valid <= sym_valid;
      sums_done <= term_valid && term_last;
    end
  end

  // symbol times conjugate pilot
  wire sym_same = sym_sign_i == sym_sign_q;
  wire prev_same = prev_sign_i == prev_sign_q;

  wire signed [13:0] sym_sum_wide = {sym_sum[12], sym_sum};
  wire signed [13:0] sym_diff_wide = {sym_diff[12], sym_diff};
  wire signed [13:0] prev_sum_wide = {prev_sum[12], prev_sum};
  wire signed [13:0] prev_diff_wide = {prev_diff[12], prev_diff};

  wire signed [13:0] real_pick = sym_same ? sym_sum_wide : sym_diff_wide;
  wire signed [13:0] imag_pick = sym_same ? sym_diff_wide : sym_sum_wide;
  wire signed [13:0] term_i = sym_sign_q ? -real_pick : real_pick;
  wire signed [13:0] term_q = sym_sign_i ? -imag_pick : imag_pick;

  // timing detector terms
  wire signed [13:0] late_real_pick = sym_same ? prev_sum_wide : prev_diff_wide;
  wire signed [13:0] late_imag_pick = sym_same ? prev_diff_wide : prev_sum_wide;
  wire signed [13:0] early_real_pick = prev_same ? sym_sum_wide : sym_diff_wide;
  wire signed [13:0] early_imag_pick = prev_same ? sym_diff_wide : sym_sum_wide;

  wire signed [13:0] late_i = sym_sign_q ? -late_real_pick : late_real_pick;
  wire signed [13:0] late_q = sym_sign_i ? -late_imag_pick : late_imag_pick;
  wire signed [13:0] early_i = prev_sign_q ? -early_real_pick : early_real_pick;
  wire signed [13:0] early_q = prev_sign_i ? -early_imag_pick : early_imag_pick;

  wire signed [14:0] term_ted_i = {late_i[13], late_i} - {early_i[13], early_i};
  wire signed [14:0] term_ted_q = {late_q[13], late_q} - {early_q[13], early_q};

  // terms registered ahead of the sums
  wire term_clk;

  ptrk_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (sym_valid),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  reg signed [13:0] pilot_term_i;
  reg signed [13:0] pilot_term_q;
  reg signed [14:0] pilot_ted_i;
  reg signed [14:0] pilot_ted_q;
  reg term_first;

  always @(posedge term_clk) begin
    pilot_term_i <= term_i;
    pilot_term_q <= term_q;
    pilot_ted_i <= term_ted_i;
    pilot_ted_q <= term_ted_q;
    term_first <= sym_first;
    term_last <= sym_last;
  end

  // block sums
  wire sum_clk;

  ptrk_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  reg signed [19:0] sum_i;
  reg signed [19:0] sum_q;
  reg signed [18:0] sum_ted_i;
  reg signed [18:0] sum_ted_q;

  // the pilot sequence bounds both detector sums to 176087 in magnitude for any symbol
  // values. they are kept in 19 bits, where a partial sum may wrap but the final one cannot.
  always @(posedge sum_clk) begin
    sum_i <= (term_first ? 20'sd0 : sum_i) + {{6{pilot_term_i[13]}}, pilot_term_i};
    sum_q <= (term_first ? 20'sd0 : sum_q) + {{6{pilot_term_q[13]}}, pilot_term_q};
    sum_ted_i <= term_first ? 19'sd0 : sum_ted_i + {{4{pilot_ted_i[14]}}, pilot_ted_i};
    sum_ted_q <= term_first ? 19'sd0 : sum_ted_q + {{4{pilot_ted_q[14]}}, pilot_ted_q};
  end

  // block result, held until the next block ends
  // Taken from the last pilot symbol itself, since the context engine reads it
  // only with the block's result, many cycles later.
  wire result_clk;

  ptrk_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (pilot && last),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk) begin
    block_header <= in_header;
    block_number <= der_index[25:9];
  end

  // phase, magnitude and turned detector
  wire [20:0] atan_ted;

  ptrk_atan u_atan (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (sums_done),
    .in_x      (sum_i),
    .in_y      (sum_q),
    .in_u      (sum_ted_i),
    .in_v      (sum_ted_q),
    .out_valid (block_valid),
    .out_eps   (block_eps),
    .out_mag   (block_mag),
    .out_ted   (atan_ted)
  );

  assign block_ted = {{2{atan_ted[20]}}, atan_ted};

endmodule
