module ptrk_context_beams (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        enable_write,
  input  wire [2:0]  enable_index,
  input  wire [31:0] enable_data,

  input  wire        set_valid,
  input  wire [7:0]  set_beam,

  input  wire [7:0]  strobe_beam,
  output wire        strobe_enabled,
  output wire        strobe_state_valid
);

  wire [255:0] enabled;
  wire [255:0] state_valid;

  genvar word;
  generate
    for (word = 0; word < 8; word = word + 1) begin : g_word
      wire enable_hit = enable_write && enable_index == word;
      wire set_hit = set_valid && set_beam[7:5] == word;
      wire [31:0] set_mask = set_hit ? (32'd1 << set_beam[4:0]) : 32'd0;
      wire [31:0] clear_mask = enable_hit ? ~enable_data : 32'd0;
      wire enable_clk;
      wire valid_clk;
      reg [31:0] enabled_word;
      reg [31:0] valid_word;

      ptrk_clock_gate u_enable_gate (
        .clk         (clk),
        .enable      (enable_hit),
        .test_enable (scan_en),
        .gated_clk   (enable_clk)
      );

      ptrk_clock_gate u_valid_gate (
        .clk         (clk),
        .enable      (enable_hit | set_hit),
        .test_enable (scan_en),
        .gated_clk   (valid_clk)
      );

      always @(posedge enable_clk or negedge rst_n) begin
        if (!rst_n)
          enabled_word <= 32'd0;
        else
          enabled_word <= enable_data;
      end

      // a disable in the same cycle as a write-back leaves the state invalid
      always @(posedge valid_clk or negedge rst_n) begin
        if (!rst_n)
          valid_word <= 32'd0;
        else
          valid_word <= (valid_word | set_mask) & ~clear_mask;
      end

      assign enabled[32*word+31:32*word] = enabled_word;
      assign state_valid[32*word+31:32*word] = valid_word;
    end
  endgenerate

  assign strobe_enabled = enabled[strobe_beam];
  assign strobe_state_valid = state_valid[strobe_beam];

endmodule
