module ptrk_farrow (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        tap_valid,
  input  wire [83:0] tap_window_i,
  input  wire [83:0] tap_window_q,
  input  wire [1:0]  tap_base,
  input  wire [15:0] tap_mu,
  input  wire        tap_start,
  input  wire        tap_acq,
  input  wire        tap_apply,

  output wire        lead_valid,
  output wire        lead_start,
  output wire        lead_apply,

  output wire        sym_valid,
  output wire [11:0] sym_i,
  output wire [11:0] sym_q,
  output wire        sym_start,
  output wire        sym_acq
);

  // mu for each product, and mu / 6 for the last, as mu * 10923 = mu * 42 * 2^8 + mu * 171
  reg [15:0] mu_first;
  reg [15:0] mu_second;
  reg [21:0] sixth_high;
  reg [23:0] sixth_low;
  reg [13:0] mu_sixth;

  wire [21:0] mu_first_high = {6'd0, mu_first};
  wire [23:0] mu_first_low = {8'd0, mu_first};
  wire [29:0] mu_scaled = {sixth_high, 8'd0} + {6'd0, sixth_low};

  always @(posedge clk) begin
    mu_first <= tap_mu;
    mu_second <= mu_first;
    sixth_high <= (mu_first_high << 5) + (mu_first_high << 3) + (mu_first_high << 1);
    sixth_low <= (mu_first_low << 7) + (mu_first_low << 5) + (mu_first_low << 3) + (mu_first_low << 1) + mu_first_low;
    mu_sixth <= mu_scaled[29:16];
  end

  ptrk_farrow_channel u_channel_i (
    .clk       (clk),
    .window    (tap_window_i),
    .base      (tap_base),
    .mu_first  (mu_first),
    .mu_second (mu_second),
    .mu_sixth  (mu_sixth),
    .sample    (sym_i)
  );

  ptrk_farrow_channel u_channel_q (
    .clk       (clk),
    .window    (tap_window_q),
    .base      (tap_base),
    .mu_first  (mu_first),
    .mu_second (mu_second),
    .mu_sixth  (mu_sixth),
    .sample    (sym_q)
  );

  // tags
  reg [3:0]  valid_pipe;
  reg [2:0] tag_first;
  reg [1:0] tag_second;
  reg [1:0] tag_third;
  reg [1:0] tag_fourth;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_pipe <= 4'd0;
    else
      valid_pipe <= {valid_pipe[2:0], tap_valid};
  end

  always @(posedge clk) begin
    tag_first <= {tap_apply, tap_start, tap_acq};
    tag_second <= tag_first[1:0];
    tag_third <= tag_second;
    tag_fourth <= tag_third;
  end

  assign lead_valid = valid_pipe[0];
  assign lead_start = tag_first[1];
  assign lead_apply = tag_first[2];

  assign sym_valid = valid_pipe[3];
  assign sym_start = sym_valid && tag_fourth[1];
  assign sym_acq = sym_valid && tag_fourth[0];

endmodule
