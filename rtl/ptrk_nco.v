module ptrk_nco (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        ahead_valid,
  input  wire        ahead_start,
  input  wire        ahead_apply,

  input  wire        sym_valid,
  input  wire [11:0] sym_i,
  input  wire [11:0] sym_q,
  input  wire        sym_start,
  input  wire        sym_acq,

  input  wire [23:0] hold_theta,
  input  wire [19:0] hold_freq,

  input  wire        carrier_corr_valid,
  input  wire [31:0] corr_phase,
  input  wire [19:0] carrier_corr_freq,
  input  wire        corr_flush,
  output reg         carrier_corr_applied,

  output wire [23:0] live_theta,
  output wire [19:0] live_freq,

  output wire        rot_valid,
  output wire [11:0] rot_i,
  output wire [11:0] rot_q,
  output wire [15:0] rot_angle,
  output wire        rot_start,
  output wire        rot_acq
);

  // the accumulator runs on the tap stream, two cycles ahead of the interpolated symbol
  reg next_valid;
  reg next_apply;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      next_valid <= 1'b0;
    else
      next_valid <= ahead_valid;
  end

  // The timing accumulator compares the symbol's index with the apply index
  // two cycles earlier. The apply index changes only when a pilot block is
  // taken, before its correction is posted and long before its symbol, so
  // the result is the same.
  always @(posedge clk) begin
    next_apply <= ahead_apply;
  end

  // theta_now and freq_now are the accumulator as the next symbol sees it,
  // loaded with the holding values at a start. The start select sits in front
  // of these registers instead of inside the loop.
  reg [23:0] theta_now;
  reg [19:0] freq_now;

  wire due = next_valid && carrier_corr_valid && !corr_flush && next_apply;

  wire signed [20:0] freq_sum = $signed({freq_now[19], freq_now}) + $signed({carrier_corr_freq[19], carrier_corr_freq});
  reg  [19:0] freq_corrected;

  always @* begin
    if (freq_sum > 21'sd524287)
      freq_corrected = 20'h7ffff;
    else if (freq_sum < -21'sd524288)
      freq_corrected = 20'h80000;
    else
      freq_corrected = freq_sum[19:0];
  end

  wire [19:0] freq_used = due ? freq_corrected : freq_now;

  // The next theta is summed for every outcome of the correction and of the
  // frequency saturation before due is known, so the loop holds one adder and
  // the decisions only select.
  wire [23:0] freq_wide = {{4{freq_now[19]}}, freq_now};
  wire [23:0] corr_freq_wide = {{4{carrier_corr_freq[19]}}, carrier_corr_freq};

  wire [23:0] theta_kept = theta_now + freq_wide;
  wire [23:0] theta_corrected = theta_now + corr_phase[31:8] + freq_wide + corr_freq_wide;
  wire [23:0] theta_high = theta_now + corr_phase[31:8] + 24'h07ffff;
  wire [23:0] theta_low = theta_now + corr_phase[31:8] + 24'hf80000;

  reg [23:0] theta_next;

  always @* begin
    if (!due)
      theta_next = theta_kept;
    else if (freq_sum > 21'sd524287)
      theta_next = theta_high;
    else if (freq_sum < -21'sd524288)
      theta_next = theta_low;
    else
      theta_next = theta_corrected;
  end

  always @(posedge clk) begin
    if (ahead_start) begin
      theta_now <= hold_theta;
      freq_now <= hold_freq;
    end else if (next_valid) begin
      theta_now <= theta_next;
      freq_now <= freq_used;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      carrier_corr_applied <= 1'b0;
    else
      carrier_corr_applied <= due;
  end

  // rotation angle a = -phi, aligned with the interpolator output
  wire [23:0] theta_phase = theta_now + corr_phase[31:8];

  reg [15:0] angle_early;
  reg [15:0] angle;

  always @(posedge clk) begin
    if (due)
      angle_early <= 16'd0 - theta_phase[23:8];
    else
      angle_early <= 16'd0 - theta_now[23:8];
    angle <= angle_early;
  end

  // The start tag falls only after a symbol has left with it, so the loaded
  // value is never overwritten before it is used. The outgoing context is taken
  // at least 256 words after its burst's start, when no start is near.
  assign live_theta = theta_now;
  assign live_freq = freq_now;

  assign rot_valid = sym_valid;
  assign rot_i = sym_i;
  assign rot_q = sym_q;
  assign rot_angle = angle;
  assign rot_start = sym_start;
  assign rot_acq = sym_acq;

endmodule
