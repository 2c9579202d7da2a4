module ptrk_derotator (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        rot_valid,
  input  wire [11:0] rot_i,
  input  wire [11:0] rot_q,
  input  wire [15:0] rot_angle,
  input  wire        rot_start,
  input  wire        rot_acq,

  output wire        der_valid,
  output wire [11:0] der_i,
  output wire [11:0] der_q,
  output wire        der_start,
  output wire        der_acq,
  output wire        der_pilot,
  output wire        der_predicted,
  output wire [25:0] der_index
);

  wire [1:0] tag_out;

  ptrk_rotator #(
    .TAG_W (2)
  ) u_rotator (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rot_valid),
    .in_x      (rot_i),
    .in_y      (rot_q),
    .in_angle  (rot_angle),
    .in_tag    ({rot_start, rot_acq}),
    .out_valid (der_valid),
    .out_x     (der_i),
    .out_y     (der_q),
    .out_tag   (tag_out)
  );

  // The index and pilot flags of the next symbol are registered, so that
  // each output leaves through one gate.
  reg  [25:0] index_next;
  reg         pilot_next;
  reg         predicted_next;

  wire        start_out = tag_out[1];
  wire [25:0] index_now = start_out ? 26'd0 : index_next;
  wire [25:0] index_after = index_now + 26'd1;

  // header 0 to 63, blocks of 32 at every multiple of 512
  wire header_after = index_after < 26'd64;
  wire block_after = index_after >= 26'd512 && index_after[8:5] == 4'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_next <= 26'd0;
      pilot_next <= 1'b0;
      predicted_next <= 1'b0;
    end else if (der_valid) begin
      index_next <= index_after;
      pilot_next <= header_after || block_after;
      predicted_next <= index_after < 26'd192;
    end
  end

  assign der_start = der_valid && start_out;
  assign der_acq = der_valid && tag_out[0];
  assign der_pilot = der_valid && (start_out || pilot_next);
  assign der_predicted = der_valid && (start_out || predicted_next);
  assign der_index = index_now;

endmodule
