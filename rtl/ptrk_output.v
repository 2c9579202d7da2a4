module ptrk_output #(
  parameter SKID_DEPTH = 12
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        read_issue,
  output wire        read_room,
  input  wire        read_valid,
  input  wire [23:0] read_sym,
  input  wire [7:0]  read_flags,
  input  wire [15:0] read_angle,

  input  wire [1:0]  dec_bp,
  output reg         dec_valid,
  output reg  [23:0] dec_sym,
  output reg  [7:0]  dec_flags
);

  // residual rotation
  wire turned_valid;
  wire [11:0] turned_x;
  wire [11:0] turned_y;
  wire [7:0]  turned_flags;

  // flag bit 2 marks a symbol to be turned, the others leave unchanged
  ptrk_rotator #(
    .TAG_W    (8),
    .TURN_BIT (2)
  ) u_rotator (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (read_valid),
    .in_x      (read_sym[11:0]),
    .in_y      (read_sym[23:12]),
    .in_angle  (read_angle),
    .in_tag    (read_flags),
    .out_valid (turned_valid),
    .out_x     (turned_x),
    .out_y     (turned_y),
    .out_tag   (turned_flags)
  );

  wire [31:0] push_word = {turned_flags, turned_y, turned_x};

  // skid buffer, one entry for each cycle from read issue to dec_valid
  reg [3:0] write_slot;
  reg [3:0] read_slot;
  reg [3:0] held;
  reg [3:0] credits;

  wire [32*SKID_DEPTH-1:0] slots;

  genvar i;

  generate
    for (i = 0; i < SKID_DEPTH; i = i + 1) begin : slot
      wire slot_clk;
      reg [31:0] word;

      ptrk_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (turned_valid && write_slot == i),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        word <= push_word;
      end

      assign slots[32*i +: 32] = word;
    end
  endgenerate

  wire [31:0] head = slots[32*read_slot +: 32];

  // the code shown now governs the next cycle, which leaves no time to register dec_bp
  reg spent;

  wire go = dec_bp == 2'b00;
  wire one_more = dec_bp == 2'b01;
  wire load = (held != 4'd0) && (go || (one_more && !spent));

  // reads pause while the decoder shows stop, which keeps every unread symbol in its buffer
  reg stopped;

  assign read_room = (credits < SKID_DEPTH) && !stopped;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 4'd0;
      read_slot <= 4'd0;
      held <= 4'd0;
      credits <= 4'd0;
      spent <= 1'b0;
      stopped <= 1'b0;
      dec_valid <= 1'b0;
      dec_sym <= 24'd0;
      dec_flags <= 8'd0;
    end else begin
      if (turned_valid)
        write_slot <= (write_slot == SKID_DEPTH - 1) ? 4'd0 : write_slot + 4'd1;
      if (load)
        read_slot <= (read_slot == SKID_DEPTH - 1) ? 4'd0 : read_slot + 4'd1;

      if (turned_valid && !load)
        held <= held + 4'd1;
      else if (load && !turned_valid)
        held <= held - 4'd1;

      if (read_issue && !load)
        credits <= credits + 4'd1;
      else if (load && !read_issue)
        credits <= credits - 4'd1;

      stopped <= dec_bp[1];

      if (go)
        spent <= 1'b0;
      else if (load)
        spent <= 1'b1;

      dec_valid <= load;
      if (load) begin
        dec_sym <= head[23:0];
        dec_flags <= head[31:24];
      end
    end
  end

endmodule
