module ptrk_rotator #(
  parameter TAG_W = 1,
  parameter TURN_BIT = -1
) (
  input  wire             clk,
  input  wire             rst_n,

  input  wire             in_valid,
  input  wire [11:0]      in_x,
  input  wire [11:0]      in_y,
  input  wire [15:0]      in_angle,
  input  wire [TAG_W-1:0] in_tag,

  output wire             out_valid,
  output wire [11:0]      out_x,
  output wire [11:0]      out_y,
  output wire [TAG_W-1:0] out_tag
);

  // The angle path runs one stage ahead of X and Y, so every iteration starts
  // from a registered direction instead of waiting for the sign of z.
  function [17:0] atan_step;
    input integer step;
    begin
      case (step)
        3:       atan_step = 18'd5188;
        4:       atan_step = 18'd2604;
        5:       atan_step = 18'd1303;
        6:       atan_step = 18'd652;
        7:       atan_step = 18'd326;
        8:       atan_step = 18'd163;
        9:       atan_step = 18'd81;
        10:      atan_step = 18'd41;
        default: atan_step = 18'd20;
      endcase
    end
  endfunction

  // three directions and the angle left after them, {z, turns}
  function [20:0] angle_ahead;
    input [17:0]  angle;
    input integer first;
    integer step;
    reg [17:0] rest;
    reg [2:0]  turns;
    begin
      rest = angle;
      for (step = first; step < first + 3; step = step + 1) begin
        turns[step - first] = !rest[17];
        if (turns[step - first])
          rest = rest - atan_step(step);
        else
          rest = rest + atan_step(step);
      end
      angle_ahead = {rest, turns};
    end
  endfunction

  // iterations 0 and 1 fused, then 2 to 5
  function [17:0] fused_step;
    input integer index;
    begin
      case (index)
        0:       fused_step = 18'd13424;
        1:       fused_step = 18'd10221;
        default: fused_step = atan_step(index + 1);
      endcase
    end
  endfunction

  // angle consumed by the first count directions, turns[0] first
  function signed [17:0] angle_consumed;
    input integer count;
    input integer turns;
    integer index;
    begin
      angle_consumed = 18'sd0;
      for (index = 0; index < count; index = index + 1) begin
        if (turns[index])
          angle_consumed = angle_consumed + $signed(fused_step(index));
        else
          angle_consumed = angle_consumed - $signed(fused_step(index));
      end
    end
  endfunction

  // quadrant and the fused direction of iterations 0 and 1
  wire [1:0] quadrant = in_angle[15:14] + {1'b0, in_angle[13]};
  wire       swap = quadrant[0];
  wire       negate_u = quadrant[0] ^ quadrant[1];
  wire       negate_v = quadrant[1];

  wire signed [17:0] angle_rest = {{2{in_angle[13]}}, in_angle[13:0], 2'b00};
  wire               turn_first = !in_angle[13];

  // Each direction up to iteration 5 is a comparison of the angle with one
  // constant per outcome of the directions before it. All comparisons are made
  // at once and the earlier directions select among them, because a chain of
  // five dependent additions took most of the cycle after the angle register.
  wire [1:0]  direction2;
  wire [3:0]  direction3;
  wire [7:0]  direction4;
  wire [15:0] direction5;
  wire [11:0] consumed_ahead [0:31];

  genvar outcome;
  generate
    for (outcome = 0; outcome < 16; outcome = outcome + 1) begin : g_outcome
      if (outcome < 2) begin : g_direction2
        assign direction2[outcome] = angle_rest >= angle_consumed(1, outcome);
      end
      if (outcome < 4) begin : g_direction3
        assign direction3[outcome] = angle_rest >= angle_consumed(2, outcome);
      end
      if (outcome < 8) begin : g_direction4
        assign direction4[outcome] = angle_rest >= angle_consumed(3, outcome);
      end
      assign direction5[outcome] = angle_rest >= angle_consumed(4, outcome);
    end
    for (outcome = 0; outcome < 32; outcome = outcome + 1) begin : g_consumed
      assign consumed_ahead[outcome] = angle_consumed(5, outcome);
    end
  endgenerate

  wire       turn_third = direction2[turn_first];
  wire [2:0] turn_ahead;

  assign turn_ahead[0] = direction3[{turn_third, turn_first}];
  assign turn_ahead[1] = direction4[{turn_ahead[0], turn_third, turn_first}];
  assign turn_ahead[2] = direction5[{turn_ahead[1:0], turn_third, turn_first}];

  // z after iteration 5, low 12 bits
  wire [11:0] rest_ahead = angle_rest[11:0] - consumed_ahead[{turn_ahead, turn_third, turn_first}];

  // Iterations 0 to 2 lose no bits, because X and Y start as multiples of 8, so
  // together with the quadrant they are X = alpha u - beta v and Y = beta u + alpha v,
  // alpha = 12 - d0 d2 (11 or 13) and beta = 4 d0 + 3 d2 (+-1 or +-7).
  wire same = turn_first == turn_third;

  // signs of the four products in X and Y
  wire negate_x_u = negate_u;
  wire negate_x_v = negate_v ^ turn_first;
  wire negate_y_u = negate_u ^ !turn_first;
  wire negate_y_v = negate_v;

  // The multiples of x and y are formed while the angle is decoded, and the
  // quadrant and directions only select and negate them, because the decode
  // ahead of a six-term sum took most of the cycle.
  wire signed [16:0] x_one = {{5{in_x[11]}}, in_x};
  wire signed [16:0] y_one = {{5{in_y[11]}}, in_y};
  wire signed [16:0] x_seven = (x_one <<< 3) - x_one;
  wire signed [16:0] y_seven = (y_one <<< 3) - y_one;
  wire signed [16:0] x_eleven = (x_one <<< 3) + (x_one <<< 1) + x_one;
  wire signed [16:0] y_eleven = (y_one <<< 3) + (y_one <<< 1) + y_one;
  wire signed [16:0] x_thirteen = (x_one <<< 3) + (x_one <<< 2) + x_one;
  wire signed [16:0] y_thirteen = (y_one <<< 3) + (y_one <<< 2) + y_one;

  // u is y and v is x after a swap, and same comes last from the comparisons
  wire [16:0] x_of_x_same = swap ? x_seven : x_eleven;
  wire [16:0] x_of_x_differ = swap ? x_one : x_thirteen;
  wire [16:0] x_of_y_same = swap ? y_eleven : y_seven;
  wire [16:0] x_of_y_differ = swap ? y_thirteen : y_one;
  wire [16:0] y_of_x_same = swap ? x_eleven : x_seven;
  wire [16:0] y_of_x_differ = swap ? x_thirteen : x_one;
  wire [16:0] y_of_y_same = swap ? y_seven : y_eleven;
  wire [16:0] y_of_y_differ = swap ? y_one : y_thirteen;

  wire [16:0] x_term_of_x = same ? x_of_x_same : x_of_x_differ;
  wire [16:0] x_term_of_y = same ? x_of_y_same : x_of_y_differ;
  wire [16:0] y_term_of_x = same ? y_of_x_same : y_of_x_differ;
  wire [16:0] y_term_of_y = same ? y_of_y_same : y_of_y_differ;

  wire negate_x_of_x = swap ? negate_x_v : negate_x_u;
  wire negate_x_of_y = swap ? negate_x_u : negate_x_v;
  wire negate_y_of_x = swap ? negate_y_v : negate_y_u;
  wire negate_y_of_y = swap ? negate_y_u : negate_y_v;

  wire [16:0] x_third = (x_term_of_x ^ {17{negate_x_of_x}}) + (x_term_of_y ^ {17{negate_x_of_y}}) + {16'd0, negate_x_of_x} + {16'd0, negate_x_of_y};
  wire [16:0] y_third = (y_term_of_x ^ {17{negate_y_of_x}}) + (y_term_of_y ^ {17{negate_y_of_y}}) + {16'd0, negate_y_of_x} + {16'd0, negate_y_of_y};

  // z stays within the last angle step, so its register narrows from stage to stage
  reg signed [16:0] x1;
  reg signed [16:0] y1;
  reg signed [11:0] z1;
  reg [2:0] turn1;

  // iterations 3 to 5, directions 6 to 8
  wire signed [16:0] x2_next;
  wire signed [16:0] y2_next;

  ptrk_rotator_steps #(.FIRST(3), .COUNT(3)) u_steps2 (
    .in_x    (x1),
    .in_y    (y1),
    .in_turn (turn1),
    .out_x   (x2_next),
    .out_y   (y2_next)
  );

  wire [20:0] ahead2 = angle_ahead({{6{z1[11]}}, z1}, 6);

  reg signed [16:0] x2;
  reg signed [16:0] y2;
  reg signed [8:0]  z2;
  reg [2:0] turn2;

  // iterations 6 to 8, directions 9 to 11
  wire signed [16:0] x3_next;
  wire signed [16:0] y3_next;

  ptrk_rotator_steps #(.FIRST(6), .COUNT(3)) u_steps3 (
    .in_x    (x2),
    .in_y    (y2),
    .in_turn (turn2),
    .out_x   (x3_next),
    .out_y   (y3_next)
  );

  wire [20:0] ahead3 = angle_ahead({{9{z2[8]}}, z2}, 9);

  reg signed [16:0] x3;
  reg signed [16:0] y3;
  reg [2:0] turn3;

  // iterations 9 and 10
  wire signed [16:0] x4_next;
  wire signed [16:0] y4_next;

  ptrk_rotator_steps #(.FIRST(9), .COUNT(2)) u_steps4 (
    .in_x    (x3),
    .in_y    (y3),
    .in_turn (turn3[1:0]),
    .out_x   (x4_next),
    .out_y   (y4_next)
  );

  reg signed [16:0] x4;
  reg signed [16:0] y4;
  reg turn4;

  // iteration 11, then one gain product per axis, 19898 = 2^9 * 39 - 70, split in
  // two partial sums registered apart
  // X and Y stay within +-38,170 (8 * 2048 * sqrt 2 times the gain K, plus the
  // floor of each step), so X * 19898 + 2^17 fits 31 bits and its rounded value 13.
  wire signed [16:0] x_step11 = {{11{y4[16]}}, y4[16:11]};
  wire signed [16:0] y_step11 = {{11{x4[16]}}, x4[16:11]};
  wire signed [16:0] x12 = turn4 ? x4 - x_step11 : x4 + x_step11;
  wire signed [16:0] y12 = turn4 ? y4 + y_step11 : y4 - y_step11;

  wire signed [21:0] x12_wide = {{5{x12[16]}}, x12};
  wire signed [21:0] y12_wide = {{5{y12[16]}}, y12};
  wire signed [22:0] x12_long = {{6{x12[16]}}, x12};
  wire signed [22:0] y12_long = {{6{y12[16]}}, y12};
  wire signed [21:0] x_major = (x12_wide <<< 5) + (x12_wide <<< 3) - x12_wide;
  wire signed [21:0] y_major = (y12_wide <<< 5) + (y12_wide <<< 3) - y12_wide;
  wire signed [22:0] x_minor = 23'sd131072 - (x12_long <<< 6) - (x12_long <<< 2) - (x12_long <<< 1);
  wire signed [22:0] y_minor = 23'sd131072 - (y12_long <<< 6) - (y12_long <<< 2) - (y12_long <<< 1);

  reg signed [21:0] x_major5;
  reg signed [22:0] x_minor5;
  reg signed [21:0] y_major5;
  reg signed [22:0] y_minor5;

  wire [30:0] x_scaled = {x_major5, 9'd0} + {{8{x_minor5[22]}}, x_minor5};
  wire [30:0] y_scaled = {y_major5, 9'd0} + {{8{y_minor5[22]}}, y_minor5};

  wire signed [12:0] x_rounded = x_scaled[30:18];
  wire signed [12:0] y_rounded = y_scaled[30:18];

  wire x_high = !x_rounded[12] && x_rounded[11];
  wire x_low = x_rounded[12] && !x_rounded[11];
  wire y_high = !y_rounded[12] && y_rounded[11];
  wire y_low = y_rounded[12] && !y_rounded[11];

  reg [11:0] x6;
  reg [11:0] y6;

  // pipeline registers
  reg [5:0] valid_pipe;
  reg [TAG_W-1:0] tag1;
  reg [TAG_W-1:0] tag2;
  reg [TAG_W-1:0] tag3;
  reg [TAG_W-1:0] tag4;
  reg [TAG_W-1:0] tag5;
  reg [TAG_W-1:0] tag6;

  // With TURN_BIT set, a symbol whose tag bit is clear leaves unchanged. It
  // rides in the low 12 bits of the X and Y registers, so that no copy of it
  // follows the pipeline.
  localparam HAS_PASS = TURN_BIT >= 0;
  localparam PASS_INDEX = HAS_PASS ? TURN_BIT : 0;

  wire pass0 = HAS_PASS && !in_tag[PASS_INDEX];
  wire pass1 = HAS_PASS && !tag1[PASS_INDEX];
  wire pass2 = HAS_PASS && !tag2[PASS_INDEX];
  wire pass3 = HAS_PASS && !tag3[PASS_INDEX];
  wire pass4 = HAS_PASS && !tag4[PASS_INDEX];
  wire pass5 = HAS_PASS && !tag5[PASS_INDEX];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_pipe <= 6'd0;
    else
      valid_pipe <= {valid_pipe[4:0], in_valid};
  end

  always @(posedge clk) begin
    x1 <= {x_third[16:12], pass0 ? in_x : x_third[11:0]};
    y1 <= {y_third[16:12], pass0 ? in_y : y_third[11:0]};
    z1 <= rest_ahead;
    turn1 <= turn_ahead;
    tag1 <= in_tag;

    x2 <= {x2_next[16:12], pass1 ? x1[11:0] : x2_next[11:0]};
    y2 <= {y2_next[16:12], pass1 ? y1[11:0] : y2_next[11:0]};
    z2 <= ahead2[11:3];
    turn2 <= ahead2[2:0];
    tag2 <= tag1;

    x3 <= {x3_next[16:12], pass2 ? x2[11:0] : x3_next[11:0]};
    y3 <= {y3_next[16:12], pass2 ? y2[11:0] : y3_next[11:0]};
    turn3 <= ahead3[2:0];
    tag3 <= tag2;

    x4 <= {x4_next[16:12], pass3 ? x3[11:0] : x4_next[11:0]};
    y4 <= {y4_next[16:12], pass3 ? y3[11:0] : y4_next[11:0]};
    turn4 <= turn3[2];
    tag4 <= tag3;

    x_major5 <= {x_major[21:12], pass4 ? x4[11:0] : x_major[11:0]};
    x_minor5 <= x_minor;
    y_major5 <= {y_major[21:12], pass4 ? y4[11:0] : y_major[11:0]};
    y_minor5 <= y_minor;
    tag5 <= tag4;

    if (pass5)
      x6 <= x_major5[11:0];
    else if (x_high)
      x6 <= 12'h7ff;
    else if (x_low)
      x6 <= 12'h800;
    else
      x6 <= x_rounded[11:0];
    if (pass5)
      y6 <= y_major5[11:0];
    else if (y_high)
      y6 <= 12'h7ff;
    else if (y_low)
      y6 <= 12'h800;
    else
      y6 <= y_rounded[11:0];
    tag6 <= tag5;
  end

  assign out_valid = valid_pipe[5];
  assign out_x = x6;
  assign out_y = y6;
  assign out_tag = tag6;

endmodule
