module ptrk_sram_state (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire [7:0]  addr0,
  input  wire        cs0,
  input  wire        we0,
  input  wire [31:0] din0,
  output reg  [31:0] rdata0
);

  // request registers beside the macro
  reg        select0;
  reg        write0;
  reg [7:0]  address0;
  reg [31:0] data0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select0 <= 1'b0;
      write0 <= 1'b0;
    end else begin
      select0 <= cs0;
      write0 <= cs0 & we0;
    end
  end

  always @(posedge clk) begin
    if (cs0)
      address0 <= addr0;
  end

  wire write_data_clk;

  ptrk_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (cs0 & we0),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always @(posedge write_data_clk) begin
    data0 <= din0;
  end

  wire [31:0] macro_dout0;

  // port 1 is unused, and its clock is tied low with its select
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (~select0),
    .web0   (~write0),
    .wmask0 (4'hf),
    .addr0  (address0),
    .din0   (data0),
    .dout0  (macro_dout0),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  // read data settles after the falling edge, so capture at the next rising edge
  reg read0_pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read0_pending <= 1'b0;
    end else begin
      read0_pending <= select0 & ~write0;
    end
  end

  wire capture0_clk;

  ptrk_clock_gate u_capture0_gate (
    .clk         (clk),
    .enable      (read0_pending),
    .test_enable (scan_en),
    .gated_clk   (capture0_clk)
  );

  always @(posedge capture0_clk) begin
    rdata0 <= macro_dout0;
  end

endmodule
