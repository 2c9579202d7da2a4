`timescale 1ns/1ps

module ptrk_range_tb;

  // bounds of the narrowed stages
  localparam longint CUBIC_BOUND = 24570;
  localparam longint SQUARE_BOUND = 27643;
  localparam longint TOTAL_BOUND = 2560;
  localparam longint GAIN_BOUND = 38170;
  localparam longint PILOT_BOUND = 262144;
  localparam longint DETECTOR_BOUND = 176128;

  // Each stimulus must come within this many codes of its bound, so that a
  // drive which misses the edge of a range fails instead of passing quietly.
  // The positive full-scale sample is one code short of the negative one, so a
  // sum over n samples can stay up to n codes below a bound taken at -2048.
  localparam longint REACH = 64;

  // Full-scale samples are -amplitude and amplitude - 1. A smaller amplitude
  // must fail every reach check.
  longint amplitude;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #5 clk = !clk;

  initial begin
    if (!$value$plusargs("amplitude=%d", amplitude))
      amplitude = 2048;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  end

  function automatic longint corner(input longint sign);
    corner = sign > 0 ? amplitude - 1 : -amplitude;
  endfunction

  function automatic longint magnitude(input longint value);
    magnitude = value < 0 ? -value : value;
  endfunction

  function automatic longint saturate(input longint value);
    if (value > 2047)
      saturate = 2047;
    else if (value < -2048)
      saturate = -2048;
    else
      saturate = value;
  endfunction

  function automatic longint sample_value(input logic [11:0] code);
    sample_value = $signed(code);
  endfunction

  // Farrow interpolator
  reg        farrow_valid = 1'b0;
  reg [83:0] window_i = 84'd0;
  reg [83:0] window_q = 84'd0;
  reg [1:0]  farrow_base = 2'd0;
  reg [15:0] farrow_mu = 16'd0;

  wire        farrow_lead_valid;
  wire        farrow_lead_start;
  wire        farrow_lead_apply;
  wire        farrow_out_valid;
  wire [11:0] farrow_out_i;
  wire [11:0] farrow_out_q;
  wire        farrow_out_start;
  wire        farrow_out_acq;

  ptrk_farrow u_farrow (
    .clk          (clk),
    .rst_n        (rst_n),
    .tap_valid    (farrow_valid),
    .tap_window_i (window_i),
    .tap_window_q (window_q),
    .tap_base     (farrow_base),
    .tap_mu       (farrow_mu),
    .tap_start    (1'b0),
    .tap_acq      (1'b0),
    .tap_apply    (1'b0),
    .lead_valid   (farrow_lead_valid),
    .lead_start   (farrow_lead_start),
    .lead_apply   (farrow_lead_apply),
    .sym_valid    (farrow_out_valid),
    .sym_i        (farrow_out_i),
    .sym_q        (farrow_out_q),
    .sym_start    (farrow_out_start),
    .sym_acq      (farrow_out_acq)
  );

  longint cubic_peak = 0;
  longint square_peak = 0;
  longint total_peak = 0;

  function automatic longint farrow_reference(input longint x_m1, input longint x_0, input longint x_1, input longint x_2, input longint mu);
    longint c1;
    longint c2;
    longint c3;
    longint mu6;
    longint cubic;
    longint square;
    longint total;
    begin
      c1 = -2 * x_m1 - 3 * x_0 + 6 * x_1 - x_2;
      c2 = 3 * x_m1 - 6 * x_0 + 3 * x_1;
      c3 = -x_m1 + 3 * x_0 - 3 * x_1 + x_2;
      mu6 = (mu * 10923) >>> 16;
      cubic = ((c3 * mu) >>> 16) + c2;
      square = ((cubic * mu) >>> 16) + c1;
      total = ((square * mu6) >>> 16) + x_0;
      if (magnitude(cubic) > cubic_peak)
        cubic_peak = magnitude(cubic);
      if (magnitude(square) > square_peak)
        square_peak = magnitude(square);
      if (magnitude(total) > total_peak)
        total_peak = magnitude(total);
      farrow_reference = saturate(total);
    end
  endfunction

  // four samples at a corner of the range, the other three of the window free
  function automatic logic [83:0] corner_window(input int index, input int base, input logic [83:0] fill);
    logic [83:0] window;
    int tap;
    longint value;
    begin
      window = fill;
      for (tap = 0; tap < 4; tap = tap + 1) begin
        value = corner(index[tap] ? 1 : -1);
        window[12 * (base + tap) +: 12] = value[11:0];
      end
      corner_window = window;
    end
  endfunction

  longint farrow_expect_i [$];
  longint farrow_expect_q [$];
  longint farrow_count = 0;
  longint farrow_errors = 0;
  bit     farrow_done = 1'b0;

  // The timing accumulator takes mu from bits 30:15 of a free 34-bit offset,
  // so every code of mu occurs, and each channel sees all 16 corners at each.
  initial begin : farrow_drive
    int mu;
    int index;
    int base;
    longint sample_i [0:3];
    longint sample_q [0:3];
    @(posedge rst_n);
    for (mu = 0; mu < 65536; mu = mu + 1) begin
      for (index = 0; index < 16; index = index + 1) begin
        @(negedge clk);
        base = (mu + index) % 4;
        window_i = corner_window(index, base, {$urandom, $urandom, $urandom});
        window_q = corner_window(15 - index, base, {$urandom, $urandom, $urandom});
        farrow_base = base;
        farrow_mu = mu;
        farrow_valid = 1'b1;
        farrow_expect_i.push_back(farrow_reference(sample_value(window_i[12 * base +: 12]), sample_value(window_i[12 * (base + 1) +: 12]),
                                                   sample_value(window_i[12 * (base + 2) +: 12]), sample_value(window_i[12 * (base + 3) +: 12]), mu));
        farrow_expect_q.push_back(farrow_reference(sample_value(window_q[12 * base +: 12]), sample_value(window_q[12 * (base + 1) +: 12]),
                                                   sample_value(window_q[12 * (base + 2) +: 12]), sample_value(window_q[12 * (base + 3) +: 12]), mu));
      end
    end
    @(negedge clk);
    farrow_valid = 1'b0;
    repeat (8) @(negedge clk);
    farrow_done = 1'b1;
  end

  always @(negedge clk) begin
    if (rst_n && farrow_out_valid) begin
      longint want_i;
      longint want_q;
      if (farrow_expect_i.size() == 0) begin
        farrow_errors = farrow_errors + 1;
        $display("farrow: symbol without a stimulus");
      end else begin
        want_i = farrow_expect_i.pop_front();
        want_q = farrow_expect_q.pop_front();
        farrow_count = farrow_count + 1;
        if (sample_value(farrow_out_i) != want_i || sample_value(farrow_out_q) != want_q) begin
          farrow_errors = farrow_errors + 1;
          if (farrow_errors <= 4)
            $display("farrow: symbol %0d gave %0d %0d, reference %0d %0d", farrow_count, sample_value(farrow_out_i), sample_value(farrow_out_q), want_i, want_q);
        end
      end
    end
  end

  // rotators, as the derotator and the output stage use them
  reg        rotate_valid = 1'b0;
  reg [11:0] rotate_x = 12'd0;
  reg [11:0] rotate_y = 12'd0;
  reg [15:0] rotate_angle = 16'd0;
  reg [7:0]  rotate_flags = 8'd0;

  wire        derotate_out_valid;
  wire [11:0] derotate_out_x;
  wire [11:0] derotate_out_y;
  wire [1:0]  derotate_out_tag;
  wire        turn_out_valid;
  wire [11:0] turn_out_x;
  wire [11:0] turn_out_y;
  wire [7:0]  turn_out_tag;

  ptrk_rotator #(
    .TAG_W (2)
  ) u_derotate (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rotate_valid),
    .in_x      (rotate_x),
    .in_y      (rotate_y),
    .in_angle  (rotate_angle),
    .in_tag    (rotate_flags[1:0]),
    .out_valid (derotate_out_valid),
    .out_x     (derotate_out_x),
    .out_y     (derotate_out_y),
    .out_tag   (derotate_out_tag)
  );

  ptrk_rotator #(
    .TAG_W    (8),
    .TURN_BIT (2)
  ) u_turn (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rotate_valid),
    .in_x      (rotate_x),
    .in_y      (rotate_y),
    .in_angle  (rotate_angle),
    .in_tag    (rotate_flags),
    .out_valid (turn_out_valid),
    .out_x     (turn_out_x),
    .out_y     (turn_out_y),
    .out_tag   (turn_out_tag)
  );

  longint gain_peak = 0;

  function automatic longint atan_rotate(input int step);
    case (step)
      3:       atan_rotate = 5188;
      4:       atan_rotate = 2604;
      5:       atan_rotate = 1303;
      6:       atan_rotate = 652;
      7:       atan_rotate = 326;
      8:       atan_rotate = 163;
      9:       atan_rotate = 81;
      10:      atan_rotate = 41;
      default: atan_rotate = 20;
    endcase
  endfunction

  // Iterations 0 and 1 are taken as one turn by atan(1/3), as in the RTL,
  // and with iteration 2 they scale the input by 8 without a floor.
  function automatic logic [23:0] rotate_reference(input longint x, input longint y, input logic [15:0] angle);
    longint u;
    longint v;
    longint z;
    longint first;
    longint third;
    longint big_x;
    longint big_y;
    longint next_x;
    longint scaled;
    longint out_x;
    longint out_y;
    int step;
    begin
      case (2'(angle[15:14] + {1'b0, angle[13]}))
        2'd0: begin u = x; v = y; end
        2'd1: begin u = -y; v = x; end
        2'd2: begin u = -x; v = -y; end
        default: begin u = y; v = -x; end
      endcase

      z = 4 * longint'($signed(angle[13:0]));
      first = z >= 0 ? 1 : -1;
      z = z - first * 13424;
      third = z >= 0 ? 1 : -1;
      z = z - third * 10221;
      big_x = (12 - first * third) * u - (4 * first + 3 * third) * v;
      big_y = (4 * first + 3 * third) * u + (12 - first * third) * v;

      for (step = 3; step < 12; step = step + 1) begin
        if (z >= 0) begin
          next_x = big_x - (big_y >>> step);
          big_y = big_y + (big_x >>> step);
          z = z - atan_rotate(step);
        end else begin
          next_x = big_x + (big_y >>> step);
          big_y = big_y - (big_x >>> step);
          z = z + atan_rotate(step);
        end
        big_x = next_x;
        if (magnitude(big_x) > gain_peak)
          gain_peak = magnitude(big_x);
        if (magnitude(big_y) > gain_peak)
          gain_peak = magnitude(big_y);
      end

      out_x = saturate((big_x * 19898 + 131072) >>> 18);
      out_y = saturate((big_y * 19898 + 131072) >>> 18);
      rotate_reference = {out_y[11:0], out_x[11:0]};
    end
  endfunction

  logic [23:0] derotate_expect [$];
  logic [31:0] turn_expect [$];
  longint rotate_count = 0;
  longint rotate_errors = 0;
  bit     rotate_done = 1'b0;

  task automatic rotate_one(input longint x, input longint y, input logic [15:0] angle, input logic [7:0] flags);
    logic [23:0] turned;
    begin
      @(negedge clk);
      rotate_x = x[11:0];
      rotate_y = y[11:0];
      rotate_angle = angle;
      rotate_flags = flags;
      rotate_valid = 1'b1;
      turned = rotate_reference(x, y, angle);
      derotate_expect.push_back(turned);
      turn_expect.push_back(flags[2] ? {flags, turned} : {flags, y[11:0], x[11:0]});
    end
  endtask

  // every angle at the four corners, then a mix of turned and unturned symbols
  initial begin : rotate_drive
    int angle;
    int index;
    longint x;
    longint y;
    @(posedge rst_n);
    for (angle = 0; angle < 65536; angle = angle + 1)
      for (index = 0; index < 4; index = index + 1)
        rotate_one(corner(index[0] ? 1 : -1), corner(index[1] ? 1 : -1), angle, 8'h04 | 8'($urandom));
    for (index = 0; index < 65536; index = index + 1) begin
      x = $urandom % 4 == 0 ? corner($urandom % 2 ? 1 : -1) : longint'($urandom % (2 * amplitude)) - amplitude;
      y = $urandom % 4 == 0 ? corner($urandom % 2 ? 1 : -1) : longint'($urandom % (2 * amplitude)) - amplitude;
      rotate_one(x, y, 16'($urandom), 8'($urandom));
    end
    @(negedge clk);
    rotate_valid = 1'b0;
    repeat (10) @(negedge clk);
    rotate_done = 1'b1;
  end

  always @(negedge clk) begin
    if (rst_n && derotate_out_valid) begin
      logic [23:0] want;
      logic [31:0] want_turn;
      if (derotate_expect.size() == 0) begin
        rotate_errors = rotate_errors + 1;
        $display("rotator: symbol without a stimulus");
      end else begin
        want = derotate_expect.pop_front();
        want_turn = turn_expect.pop_front();
        rotate_count = rotate_count + 1;
        if ({derotate_out_y, derotate_out_x} !== want || derotate_out_tag !== want_turn[25:24]
            || !turn_out_valid || {turn_out_tag, turn_out_y, turn_out_x} !== want_turn) begin
          rotate_errors = rotate_errors + 1;
          if (rotate_errors <= 4)
            $display("rotator: symbol %0d gave %h and %h, reference %h and %h", rotate_count,
                     {derotate_out_y, derotate_out_x}, {turn_out_tag, turn_out_y, turn_out_x}, want, want_turn);
        end
      end
    end
  end

  // pilot correlator and vectoring CORDIC
  reg        pilot_valid = 1'b0;
  reg [11:0] pilot_i = 12'd0;
  reg [11:0] pilot_q = 12'd0;
  reg        pilot_start = 1'b0;
  reg [25:0] pilot_index = 26'd0;

  wire        block_valid;
  wire        block_header;
  wire [15:0] block_eps;
  wire [21:0] block_mag;
  wire [22:0] block_ted;
  wire [16:0] block_number;

  ptrk_pilot_corr u_pilot_corr (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .der_valid         (pilot_valid),
    .der_i             (pilot_i),
    .der_q             (pilot_q),
    .der_start         (pilot_start),
    .der_index         (pilot_index),
    .block_valid       (block_valid),
    .block_header      (block_header),
    .block_eps         (block_eps),
    .block_mag         (block_mag),
    .block_ted         (block_ted),
    .block_number      (block_number)
  );

  longint pilot_peak = 0;
  longint detector_peak = 0;
  longint header_detector_peak = 0;
  longint vector_peak = 0;
  longint turned_peak = 0;

  function automatic longint atan_vector(input int step);
    case (step)
      0:       atan_vector = 32768;
      1:       atan_vector = 19344;
      2:       atan_vector = 10221;
      12:      atan_vector = 10;
      13:      atan_vector = 5;
      default: atan_vector = atan_rotate(step);
    endcase
  endfunction

  function automatic logic [59:0] vector_reference(input longint x, input longint y, input longint u, input longint v);
    longint z;
    longint next_x;
    longint next_u;
    logic [17:0] phase;
    int step;
    begin
      z = 0;
      if (x < 0) begin
        x = -x;
        y = -y;
        u = -u;
        v = -v;
        z = 131072;
      end
      for (step = 0; step < 14; step = step + 1) begin
        if (y < 0) begin
          next_x = x - (y >>> step);
          y = y + (x >>> step);
          next_u = u - (v >>> step);
          v = v + (u >>> step);
          z = z - atan_vector(step);
        end else begin
          next_x = x + (y >>> step);
          y = y - (x >>> step);
          next_u = u + (v >>> step);
          v = v - (u >>> step);
          z = z + atan_vector(step);
        end
        x = next_x;
        u = next_u;
        if (magnitude(x) > vector_peak)
          vector_peak = magnitude(x);
        if (magnitude(y) > vector_peak)
          vector_peak = magnitude(y);
        if (magnitude(u) > turned_peak)
          turned_peak = magnitude(u);
        if (magnitude(v) > turned_peak)
          turned_peak = magnitude(v);
      end
      phase = 18'(z + 2);
      vector_reference = {phase[17:2], x[21:0], u[21:0]};
    end
  endfunction

  // pilot sequence of the specification
  logic [14:0] sequence_state;

  function automatic logic [1:0] next_pilot();
    logic sign_i;
    logic sign_q;
    begin
      sign_i = sequence_state[14] ^ sequence_state[13];
      sign_q = sequence_state[13] ^ sequence_state[12];
      sequence_state = {sequence_state[12:0], sign_i, sign_q};
      next_pilot = {sign_i, sign_q};
    end
  endfunction

  // X times (-j)^quarter, as {real, imaginary}
  function automatic void turn_back(input longint real_part, input longint imag_part, input int quarter, output longint turned_real, output longint turned_imag);
    case (quarter)
      0: begin turned_real = real_part; turned_imag = imag_part; end
      1: begin turned_real = imag_part; turned_imag = -real_part; end
      2: begin turned_real = -real_part; turned_imag = -imag_part; end
      default: begin turned_real = -imag_part; turned_imag = real_part; end
    endcase
  endfunction

  logic [59:0] vector_expect [$];
  longint vector_count = 0;
  longint vector_errors = 0;
  bit     vector_done = 1'b0;

  // The detector sum D takes symbol m with the weight conj(p[m+1]) - conj(p[m-1]).
  // Each symbol drives D as far as it can towards the chosen quarter, and the
  // components that D does not weigh drive C the same way, so that the CORDIC
  // turns D onto an axis. With only_pilot set every symbol drives C.
  task automatic drive_block(input int block, input int length, input int quarter, input bit only_pilot);
    longint sign_real [0:63];
    longint sign_imag [0:63];
    longint weight_real;
    longint weight_imag;
    longint pilot_real;
    longint pilot_imag;
    longint value_i;
    longint value_q;
    longint sum_c_real;
    longint sum_c_imag;
    longint sum_d_real;
    longint sum_d_imag;
    longint drive_real;
    longint drive_imag;
    logic [1:0] signs;
    int position;
    begin
      if (block == 0)
        sequence_state = 15'h7fff;
      for (position = 0; position < length; position = position + 1) begin
        signs = next_pilot();
        sign_real[position] = signs[1] ? -1 : 1;
        sign_imag[position] = signs[0] ? -1 : 1;
      end

      sum_c_real = 0;
      sum_c_imag = 0;
      sum_d_real = 0;
      sum_d_imag = 0;
      for (position = 0; position < length; position = position + 1) begin
        weight_real = 0;
        weight_imag = 0;
        if (position + 1 < length) begin
          weight_real = weight_real + sign_real[position + 1];
          weight_imag = weight_imag - sign_imag[position + 1];
        end
        if (position > 0) begin
          weight_real = weight_real - sign_real[position - 1];
          weight_imag = weight_imag + sign_imag[position - 1];
        end

        // Re(c z) = c_re I - c_im Q
        turn_back(weight_real, weight_imag, quarter, drive_real, drive_imag);
        turn_back(sign_real[position], -sign_imag[position], quarter, pilot_real, pilot_imag);
        value_i = corner(!only_pilot && drive_real != 0 ? drive_real : pilot_real);
        value_q = corner(!only_pilot && drive_imag != 0 ? -drive_imag : -pilot_imag);

        sum_c_real = sum_c_real + sign_real[position] * value_i + sign_imag[position] * value_q;
        sum_c_imag = sum_c_imag + sign_real[position] * value_q - sign_imag[position] * value_i;
        sum_d_real = sum_d_real + weight_real * value_i - weight_imag * value_q;
        sum_d_imag = sum_d_imag + weight_real * value_q + weight_imag * value_i;

        @(negedge clk);
        pilot_valid = 1'b1;
        pilot_start = block == 0 && position == 0;
        pilot_index = block * 512 + position;
        pilot_i = value_i[11:0];
        pilot_q = value_q[11:0];
      end

      if (magnitude(sum_c_real) > pilot_peak)
        pilot_peak = magnitude(sum_c_real);
      if (magnitude(sum_c_imag) > pilot_peak)
        pilot_peak = magnitude(sum_c_imag);
      if (block == 0) begin
        if (magnitude(sum_d_real) > header_detector_peak)
          header_detector_peak = magnitude(sum_d_real);
        if (magnitude(sum_d_imag) > header_detector_peak)
          header_detector_peak = magnitude(sum_d_imag);
      end else begin
        if (magnitude(sum_d_real) > detector_peak)
          detector_peak = magnitude(sum_d_real);
        if (magnitude(sum_d_imag) > detector_peak)
          detector_peak = magnitude(sum_d_imag);
      end
      vector_expect.push_back(vector_reference(sum_c_real, sum_c_imag, sum_d_real, sum_d_imag));
    end
  endtask

  // The sequence has period 32,767 and a block takes 64 of its bits, so
  // blocks 1 to 32,767 of one burst start at every state once.
  initial begin : vector_drive
    int quarter;
    int block;
    @(posedge rst_n);
    for (quarter = 0; quarter < 4; quarter = quarter + 1) begin
      drive_block(0, 64, quarter, 1'b1);
      drive_block(0, 64, quarter, 1'b0);
      for (block = 1; block <= 32767; block = block + 1)
        drive_block(block, 32, quarter, 1'b0);
    end
    @(negedge clk);
    pilot_valid = 1'b0;
    pilot_start = 1'b0;
    repeat (40) @(negedge clk);
    vector_done = 1'b1;
  end

  always @(negedge clk) begin
    if (rst_n && block_valid) begin
      logic [59:0] want;
      longint want_mag;
      longint want_ted;
      if (vector_expect.size() == 0) begin
        vector_errors = vector_errors + 1;
        $display("atan: block without a stimulus");
      end else begin
        want = vector_expect.pop_front();
        want_mag = $signed(want[43:22]);
        want_ted = $signed(want[21:0]);
        vector_count = vector_count + 1;
        if (block_eps !== want[59:44] || longint'($signed(block_mag)) != want_mag || longint'($signed(block_ted)) != want_ted) begin
          vector_errors = vector_errors + 1;
          if (vector_errors <= 4)
            $display("atan: block %0d gave eps %h, M %0d, D %0d, reference %h, %0d, %0d", vector_count,
                     block_eps, $signed(block_mag), $signed(block_ted), want[59:44], want_mag, want_ted);
        end
      end
    end
  end

  // results
  function automatic string reach(input string name, input longint peak, input longint bound, inout bit failed);
    if (peak > bound || peak < bound - REACH)
      failed = 1'b1;
    reach = $sformatf("%s reached %0d of %0d", name, peak, bound);
  endfunction

  task automatic report(input string unit, input longint count, input longint expected, input longint errors, input longint left, input string peaks, input bit missed, inout bit failed);
    bit unit_failed;
    begin
      unit_failed = errors != 0 || left != 0 || count != expected || missed;
      failed = failed || unit_failed;
      $display("%s %s: %0d of %0d compared, %0d differ, %0d missing; %s", unit, unit_failed ? "FAIL" : "PASS", count, expected, errors, left, peaks);
    end
  endtask

  initial begin : summary
    bit failed;
    bit missed;
    string peaks;
    failed = 1'b0;
    wait (farrow_done && rotate_done && vector_done);

    missed = 1'b0;
    peaks = {reach("t3 + c2", cubic_peak, CUBIC_BOUND, missed), ", ",
             reach("t2 + c1", square_peak, SQUARE_BOUND, missed), ", ",
             reach("x_0 + t1", total_peak, TOTAL_BOUND, missed)};
    report("farrow", farrow_count, 65536 * 16, farrow_errors, farrow_expect_i.size(), peaks, missed, failed);

    missed = 1'b0;
    peaks = reach("X and Y", gain_peak, GAIN_BOUND, missed);
    report("rotator", rotate_count, 65536 * 5, rotate_errors, derotate_expect.size(), peaks, missed, failed);

    missed = 1'b0;
    peaks = {reach("C", pilot_peak, PILOT_BOUND, missed), ", ",
             reach("D", detector_peak, DETECTOR_BOUND, missed),
             $sformatf(", D of the header %0d, x and y %0d, u and v %0d", header_detector_peak, vector_peak, turned_peak)};
    report("atan", vector_count, 4 * 32769, vector_errors, vector_expect.size(), peaks, missed, failed);

    if (failed)
      $display("RANGE FAIL");
    else
      $display("RANGE PASS");
    $finish;
  end

endmodule
