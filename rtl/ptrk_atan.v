module ptrk_atan (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        in_valid,
  input  wire [19:0] in_x,
  input  wire [19:0] in_y,
  input  wire [18:0] in_u,
  input  wire [18:0] in_v,

  output reg         out_valid,
  output wire [15:0] out_eps,
  output wire [21:0] out_mag,
  output wire [20:0] out_ted
);

  function [17:0] atan_step;
    input [3:0] step;
    begin
      case (step)
        4'd0:    atan_step = 18'd32768;
        4'd1:    atan_step = 18'd19344;
        4'd2:    atan_step = 18'd10221;
        4'd3:    atan_step = 18'd5188;
        4'd4:    atan_step = 18'd2604;
        4'd5:    atan_step = 18'd1303;
        4'd6:    atan_step = 18'd652;
        4'd7:    atan_step = 18'd326;
        4'd8:    atan_step = 18'd163;
        4'd9:    atan_step = 18'd81;
        4'd10:   atan_step = 18'd41;
        4'd11:   atan_step = 18'd20;
        4'd12:   atan_step = 18'd10;
        default: atan_step = 18'd5;
      endcase
    end
  endfunction

  // load, then one iteration a cycle
  reg       busy;
  reg [3:0] step;

  wire last = step == 4'd13;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 4'd0;
      out_valid <= 1'b0;
    end else begin
      if (in_valid) begin
        busy <= 1'b1;
        step <= 4'd0;
      end else if (busy) begin
        busy <= !last;
        step <= step + 4'd1;
      end
      out_valid <= busy && last && !in_valid;
    end
  end

  // (u, v) turned with the decisions of (x, y)
  // The pilot sums stay within 262,144 (C) and 176,128 (D, for every block of
  // the pilot sequence), so after the gain K the vectors stay within 610,600
  // and 410,300 in magnitude. x and y are held in 21 bits, u and v in 20, and
  // the top bit of the steps of u and v is dropped.
  reg [20:0] x;
  reg [20:0] y;
  reg [17:0] z;
  reg [19:0] u;
  reg [19:0] v;

  wire down = y[20];

  wire signed [20:0] x_signed = x;
  wire signed [20:0] y_signed = y;
  wire signed [20:0] u_signed = {u[19], u};
  wire signed [20:0] v_signed = {v[19], v};

  wire [20:0] x_shifted = y_signed >>> step;
  wire [20:0] y_shifted = x_signed >>> step;
  wire [20:0] u_shifted = v_signed >>> step;
  wire [20:0] v_shifted = u_signed >>> step;

  // one adder each, the decision choosing add or subtract through the carry in
  wire [21:0] x_sum = {x, 1'b1} + {x_shifted ^ {21{down}}, down};
  wire [21:0] y_sum = {y, 1'b1} + {y_shifted ^ {21{!down}}, !down};
  wire [21:0] u_sum = {u_signed, 1'b1} + {u_shifted ^ {21{down}}, down};
  wire [21:0] v_sum = {v_signed, 1'b1} + {v_shifted ^ {21{!down}}, !down};
  wire [17:0] z_next = z + (atan_step(step) ^ {18{down}}) + {17'd0, down};

  // right half plane
  wire [20:0] x_wide = {in_x[19], in_x};
  wire [20:0] y_wide = {in_y[19], in_y};
  wire [19:0] u_wide = {in_u[18], in_u};
  wire [19:0] v_wide = {in_v[18], in_v};

  wire vector_clk;

  ptrk_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (in_valid || busy),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always @(posedge vector_clk) begin
    if (in_valid) begin
      x <= x_wide[20] ? -x_wide : x_wide;
      y <= x_wide[20] ? -y_wide : y_wide;
      z <= x_wide[20] ? 18'h20000 : 18'h00000;
      u <= x_wide[20] ? -u_wide : u_wide;
      v <= x_wide[20] ? -v_wide : v_wide;
    end else begin
      x <= x_sum[21:1];
      y <= y_sum[21:1];
      z <= z_next;
      u <= u_sum[20:1];
      v <= v_sum[20:1];
    end
  end

  // phase rounded to 2^-16 cycle
  wire [17:0] z_rounded = z + 18'd2;

  assign out_eps = z_rounded[17:2];
  assign out_mag = {x[20], x};
  assign out_ted = {u[19], u};

endmodule
