module ptrk_engine #(
  parameter SERVE_CARRIER = 1,
  parameter SERVE_TIMING = 1,
  parameter SERVE_CONVERT = 1
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // jobs
  input  wire        job_start,
  input  wire [1:0]  job_kind,
  input  wire [4:0]  predict_step,
  input  wire        job_abort,
  output wire        busy,

  // restore and predict operands
  input  wire [23:0] carrier_base,
  input  wire [19:0] restore_freq,
  input  wire [31:0] timing_base,
  input  wire [19:0] restore_rate,
  input  wire [30:0] elapsed,
  input  wire [19:0] post_freq,
  input  wire [15:0] cov_count,

  // outgoing frequency conversion operands
  input  wire [19:0] convert_freq,
  input  wire [19:0] convert_rate,

  // loop covariances and noise parameters
  input  wire [21:0] carrier_p11,
  input  wire [21:0] carrier_p12,
  input  wire [13:0] carrier_p22,
  input  wire [21:0] timing_p11,
  input  wire [21:0] timing_p12,
  input  wire [13:0] timing_p22,
  input  wire [15:0] carrier_q_phase,
  input  wire [15:0] carrier_q_rate,
  input  wire [15:0] carrier_r,
  input  wire [15:0] timing_q_phase,
  input  wire [15:0] timing_q_rate,
  input  wire [15:0] timing_r,
  input  wire [15:0] timing_gain,

  // pilot block measurement
  input  wire        meas_locked,
  input  wire [15:0] meas_eps,
  input  wire [21:0] meas_mag,
  input  wire [22:0] meas_ted,

  // results, valid for one cycle
  output wire        theta_valid,
  output wire [23:0] theta,
  output wire        freq_valid,
  output wire [19:0] freq,
  output wire        psi_valid,
  output wire [31:0] psi,
  output wire        convert_valid,
  output wire [19:0] convert_result,
  output wire [1:0]  cov_valid,
  output wire [21:0] cov_p11,
  output wire [21:0] cov_p12,
  output wire [13:0] cov_p22,
  output wire [1:0]  corr_valid,
  output wire [31:0] corr_apply,
  output wire [19:0] corr_rate
);

  localparam [1:0] JOB_PREDICT = 2'd0;
  localparam [1:0] JOB_CONVERT = 2'd1;
  localparam [1:0] JOB_COV = 2'd2;
  localparam [1:0] JOB_UPDATE = 2'd3;

  // program steps
  // a wide product takes a low and a high pass, the high one added shifted to the low one.
  // a product is posted three cycles after its issue. the order posts every temporary before
  // the step that reads it, except that the carrier loop reaches UPD11 one cycle early and waits.
  localparam [4:0] S_PSI = 5'd0;
  localparam [4:0] S_THETA = 5'd2;
  localparam [4:0] S_FREQ = 5'd3;
  localparam [4:0] S_CONVERT = 5'd4;
  localparam [4:0] S_COUNT2 = 5'd5;
  localparam [4:0] S_ACC_RATE = 5'd6;
  localparam [4:0] S_ACC_NOISE = 5'd7;
  localparam [4:0] S_COV12 = 5'd8;
  localparam [4:0] S_ACC_CURVE_LOW = 5'd9;
  localparam [4:0] S_ACC_CURVE_HIGH = 5'd10;
  localparam [4:0] S_COV22 = 5'd11;
  localparam [4:0] S_COV_DONE = 5'd12;
  localparam [4:0] S_RATIO_LOW = 5'd13;
  localparam [4:0] S_RATIO_HIGH = 5'd14;
  localparam [4:0] S_GAIN1_LOW = 5'd15;
  localparam [4:0] S_GAIN1_HIGH = 5'd16;
  localparam [4:0] S_GAIN2_LOW = 5'd17;
  localparam [4:0] S_GAIN2_HIGH = 5'd18;
  localparam [4:0] S_ERROR_LOW = 5'd19;
  localparam [4:0] S_ERROR_HIGH = 5'd20;
  localparam [4:0] S_UPD11 = 5'd21;
  localparam [4:0] S_UPD12 = 5'd22;
  localparam [4:0] S_UPD22_LOW = 5'd23;
  localparam [4:0] S_UPD22_HIGH = 5'd24;
  localparam [4:0] S_DRATE_LOW = 5'd25;
  localparam [4:0] S_DRATE_HIGH = 5'd26;
  localparam [4:0] S_DPHASE = 5'd27;
  localparam [4:0] S_UPD_DONE = 5'd28;

  localparam [1:0] SHIFT_NONE = 2'd0;
  localparam [1:0] SHIFT_20 = 2'd1;

  // steps that this engine never runs are cut out, so that their operands and posts drop out
  localparam HAS_CARRIER = SERVE_CARRIER != 0;
  localparam HAS_TIMING = SERVE_TIMING != 0;
  localparam HAS_CONVERT = SERVE_CONVERT != 0;
  localparam BOTH_LOOPS = HAS_CARRIER && HAS_TIMING;
  localparam [0:0] FIRST_LOOP = HAS_CARRIER ? 1'b0 : 1'b1;

  // sequencer state
  reg        step_valid;
  reg [4:0]  step;
  reg        step_loop;

  wire       loop = BOTH_LOOPS ? step_loop : FIRST_LOOP;
  wire       issue;

  // reciprocals
  wire        recip_start = job_start && job_kind == JOB_UPDATE && meas_locked;
  wire        carrier_recip_busy;
  wire        timing_recip_busy;
  wire        mag_recip_busy;
  wire [31:0] carrier_inverse;
  wire [31:0] timing_inverse;
  wire [31:0] mag_inverse;
  wire        job_recip_busy;

  // S = P11 + R, clamped to the divider's 22 bits
  wire [22:0] carrier_total = {1'b0, carrier_p11} + {7'b0, carrier_r};
  wire [22:0] timing_total = {1'b0, timing_p11} + {7'b0, timing_r};
  wire [21:0] carrier_sum = carrier_total[22] ? 22'h3fffff : carrier_total[21:0];
  wire [21:0] timing_sum = timing_total[22] ? 22'h3fffff : timing_total[21:0];

  generate
    if (BOTH_LOOPS) begin : g_shared_recip
      // One divider serves both loops. Each sum reciprocal is kept with the sum
      // it was computed for and redone in the background whenever the loop's
      // P11 or R changes, so an update waits only for the magnitude's divide.
      // The magnitude goes ahead of both sums, so that it waits for the divide
      // in progress at most, and its quotient stays in the divider until the
      // ratio steps have read it. The carrier sum goes ahead of the timing sum,
      // because the carrier loop reads its reciprocal first.
      reg         carrier_valid;
      reg         timing_valid;
      reg         carrier_dividing;
      reg         timing_dividing;
      reg  [21:0] carrier_held;
      reg  [21:0] timing_held;
      reg  [31:0] carrier_held_inverse;
      reg  [31:0] timing_held_inverse;
      reg         carrier_ready;
      reg         timing_ready;
      reg         mag_request;
      reg         mag_hold;
      wire        divider_busy;
      wire [31:0] divider_quotient;

      wire carrier_current = carrier_valid && carrier_held == carrier_sum;
      wire timing_current = timing_valid && timing_held == timing_sum;
      wire carrier_stale = !carrier_current && !carrier_dividing;
      wire timing_stale = !timing_current && !timing_dividing;
      wire mag_wanted = mag_request || recip_start;
      wire divider_free = !divider_busy && !mag_hold;
      wire mag_start = divider_free && mag_wanted;
      wire carrier_start = divider_free && !mag_wanted && carrier_stale;
      wire timing_start = divider_free && !mag_wanted && !carrier_stale && timing_stale;
      wire carrier_done = carrier_dividing && !divider_busy;
      wire timing_done = timing_dividing && !divider_busy;
      wire ratio_read = issue && step == S_RATIO_HIGH;

      // A carrier result that lands between the carrier loop's first and last gain step is
      // dropped and the sum divided again, because K1 and K2 read the reciprocal in two passes
      // each and must not take them from two different reciprocals.
      wire carrier_reading = step_valid && !loop && ((step == S_GAIN1_LOW && issue) || step == S_GAIN1_HIGH || step == S_GAIN2_LOW);
      wire carrier_kept = carrier_done && !carrier_reading;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          carrier_valid <= 1'b0;
          timing_valid <= 1'b0;
          carrier_dividing <= 1'b0;
          timing_dividing <= 1'b0;
          mag_request <= 1'b0;
          mag_hold <= 1'b0;
          carrier_ready <= 1'b0;
          timing_ready <= 1'b0;
        end else begin
          if (carrier_kept)
            carrier_ready <= 1'b1;

          if (timing_done)
            timing_ready <= 1'b1;

          if (carrier_start)
            carrier_valid <= 1'b0;
          else if (carrier_kept)
            carrier_valid <= 1'b1;

          if (timing_start)
            timing_valid <= 1'b0;
          else if (timing_done)
            timing_valid <= 1'b1;

          if (carrier_start)
            carrier_dividing <= 1'b1;
          else if (carrier_done)
            carrier_dividing <= 1'b0;

          if (timing_start)
            timing_dividing <= 1'b1;
          else if (timing_done)
            timing_dividing <= 1'b0;

          if (job_abort || mag_start)
            mag_request <= 1'b0;
          else if (recip_start)
            mag_request <= 1'b1;

          if (job_abort || ratio_read)
            mag_hold <= 1'b0;
          else if (mag_start)
            mag_hold <= 1'b1;
        end
      end

      // sums taken at the start of their divide, inverses at its end
      wire carrier_held_clk;
      wire timing_held_clk;

      ptrk_clock_gate u_carrier_held_gate (
        .clk         (clk),
        .enable      (carrier_start || carrier_kept),
        .test_enable (scan_en),
        .gated_clk   (carrier_held_clk)
      );

      ptrk_clock_gate u_timing_held_gate (
        .clk         (clk),
        .enable      (timing_start || timing_done),
        .test_enable (scan_en),
        .gated_clk   (timing_held_clk)
      );

      always @(posedge carrier_held_clk or negedge rst_n) begin
        if (!rst_n) begin
          carrier_held <= 22'd0;
        end else if (carrier_start) begin
          carrier_held <= carrier_sum;
        end
      end

      always @(posedge carrier_held_clk) begin
        if (carrier_kept)
          carrier_held_inverse <= divider_quotient;
      end

      always @(posedge timing_held_clk or negedge rst_n) begin
        if (!rst_n) begin
          timing_held <= 22'd0;
        end else if (timing_start) begin
          timing_held <= timing_sum;
        end
      end

      always @(posedge timing_held_clk) begin
        if (timing_done)
          timing_held_inverse <= divider_quotient;
      end

      wire [21:0] divider_operand = carrier_start ? carrier_sum : (mag_start ? meas_mag : timing_sum);

      // a divide runs on through a strobe, since its result still belongs to the loop's state
      ptrk_engine_recip u_recip (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .start    (carrier_start || mag_start || timing_start),
        .abort    (1'b0),
        .operand  (divider_operand),
        .busy     (divider_busy),
        .quotient (divider_quotient)
      );

      // A gain step takes the inverse last computed, even while a newer sum is being divided.
      // Only an R write can leave it stale at an update, which the order-free rule for
      // parameter writes allows, and a stall there could wait on the magnitude forever.
      assign carrier_recip_busy = !carrier_ready;
      assign carrier_inverse = carrier_held_inverse;
      assign mag_recip_busy = mag_request || (mag_hold && divider_busy);
      assign mag_inverse = divider_quotient;
      assign timing_recip_busy = !timing_ready;
      assign timing_inverse = timing_held_inverse;
      assign job_recip_busy = mag_recip_busy;
    end else begin : g_own_recip
      if (HAS_CARRIER) begin : g_carrier_recip
        ptrk_engine_recip u_carrier_recip (
          .clk      (clk),
          .rst_n    (rst_n),
          .scan_en  (scan_en),
          .start    (recip_start),
          .abort    (job_abort),
          .operand  (carrier_sum),
          .busy     (carrier_recip_busy),
          .quotient (carrier_inverse)
        );
      end else begin : g_no_carrier_recip
        assign carrier_recip_busy = 1'b0;
        assign carrier_inverse = 32'd0;
      end

      if (HAS_TIMING) begin : g_timing_recip
        ptrk_engine_recip u_timing_recip (
          .clk      (clk),
          .rst_n    (rst_n),
          .scan_en  (scan_en),
          .start    (recip_start),
          .abort    (job_abort),
          .operand  (timing_sum),
          .busy     (timing_recip_busy),
          .quotient (timing_inverse)
        );

        ptrk_engine_recip u_mag_recip (
          .clk      (clk),
          .rst_n    (rst_n),
          .scan_en  (scan_en),
          .start    (recip_start),
          .abort    (job_abort),
          .operand  (meas_mag),
          .busy     (mag_recip_busy),
          .quotient (mag_inverse)
        );
      end else begin : g_no_timing_recip
        assign timing_recip_busy = 1'b0;
        assign mag_recip_busy = 1'b0;
        assign timing_inverse = 32'd0;
        assign mag_inverse = 32'd0;
      end

      assign job_recip_busy = carrier_recip_busy || timing_recip_busy || mag_recip_busy;
    end
  endgenerate

  wire [31:0] sum_inverse = loop ? timing_inverse : carrier_inverse;
  wire        sum_recip_busy = loop ? timing_recip_busy : carrier_recip_busy;

  // loop operands
  wire [21:0] p11 = loop ? timing_p11 : carrier_p11;
  wire [21:0] p12 = loop ? timing_p12 : carrier_p12;
  wire [13:0] p22 = loop ? timing_p22 : carrier_p22;
  wire [15:0] q_phase = loop ? timing_q_phase : carrier_q_phase;
  wire [15:0] q_rate = loop ? timing_q_rate : carrier_q_rate;

  // temporaries
  reg [15:0] gain1;
  reg [29:0] gain2;
  reg [27:0] ratio;
  reg [15:0] timing_error;
  reg [44:0] delta_apply;
  reg [35:0] delta_rate;
  reg [21:0] upd_p11;
  reg [21:0] upd_p12;
  reg [13:0] upd_p22;
  reg [31:0] count2;
  reg [30:0] accumulator;
  reg [21:0] cov_next_p12;
  reg [13:0] cov_next_p22;

  wire [15:0] error = (HAS_TIMING && loop) ? timing_error : meas_eps;

  // issue
  reg        stage1_valid;
  reg [4:0]  stage1_step;
  reg        stage1_loop;
  reg        stage2_valid;
  reg [4:0]  stage2_step;
  reg        stage2_loop;
  reg        stage3_valid;
  reg [4:0]  stage3_step;
  reg        stage3_loop;

  wire gain1_waiting = stage3_valid && stage3_step == S_GAIN1_HIGH;
  wire stall = (step == S_RATIO_LOW && mag_recip_busy) || (step == S_GAIN1_LOW && sum_recip_busy) || (step == S_UPD11 && gain1_waiting);
  assign issue = step_valid && !stall;
  wire multiply = issue && step != S_COV_DONE && step != S_UPD_DONE;

  reg [22:0] operand_a;
  reg [20:0] operand_b;
  reg [1:0]  operand_shift;
  reg        operand_accumulate;

  always @(*) begin
    operand_a = 23'd0;
    operand_b = 21'd0;
    operand_shift = SHIFT_NONE;
    operand_accumulate = 1'b0;
    if (multiply) begin
      case (step)
        S_PSI: if (HAS_TIMING) begin
          operand_a = {1'b0, elapsed[21:0]};
          operand_b = {restore_rate[19], restore_rate};
        end
        S_THETA: if (HAS_CARRIER) begin
          operand_a = {1'b0, elapsed[21:0]};
          operand_b = {restore_freq[19], restore_freq};
        end
        S_FREQ: if (HAS_CARRIER) begin
          operand_a = {{3{restore_freq[19]}}, restore_freq};
          operand_b = {restore_rate[19], restore_rate};
        end
        S_CONVERT: if (HAS_CONVERT) begin
          operand_a = {{3{convert_freq[19]}}, convert_freq};
          operand_b = {convert_rate[19], convert_rate};
        end
        S_COUNT2: begin
          operand_a = {7'b0, cov_count};
          operand_b = {5'b0, cov_count};
        end
        S_ACC_RATE: begin
          operand_a = {p12[21], p12};
          operand_b = {5'b0, cov_count};
        end
        S_ACC_NOISE: begin
          operand_a = {7'b0, q_phase};
          operand_b = {5'b0, cov_count};
        end
        S_ACC_CURVE_LOW: begin
          operand_a = {9'b0, p22};
          operand_b = {1'b0, count2[19:0]};
        end
        S_ACC_CURVE_HIGH: begin
          operand_a = {9'b0, p22};
          operand_b = {9'b0, count2[31:20]};
          operand_shift = SHIFT_20;
          operand_accumulate = 1'b1;
        end
        S_COV12: begin
          operand_a = {9'b0, p22};
          operand_b = {5'b0, cov_count};
        end
        S_COV22: begin
          operand_a = {7'b0, q_rate};
          operand_b = {5'b0, cov_count};
        end
        S_RATIO_LOW: if (HAS_TIMING) begin
          operand_a = meas_ted;
          operand_b = {1'b0, mag_inverse[19:0]};
        end
        S_RATIO_HIGH: if (HAS_TIMING) begin
          operand_a = meas_ted;
          operand_b = {9'b0, mag_inverse[31:20]};
          operand_shift = SHIFT_20;
          operand_accumulate = 1'b1;
        end
        S_GAIN1_LOW: begin
          operand_a = {1'b0, p11};
          operand_b = {1'b0, sum_inverse[19:0]};
        end
        S_GAIN1_HIGH: begin
          operand_a = {1'b0, p11};
          operand_b = {9'b0, sum_inverse[31:20]};
          operand_shift = SHIFT_20;
          operand_accumulate = 1'b1;
        end
        S_GAIN2_LOW: begin
          operand_a = {p12[21], p12};
          operand_b = {1'b0, sum_inverse[19:0]};
        end
        S_GAIN2_HIGH: begin
          operand_a = {p12[21], p12};
          operand_b = {9'b0, sum_inverse[31:20]};
          operand_shift = SHIFT_20;
          operand_accumulate = 1'b1;
        end
        S_ERROR_LOW: if (HAS_TIMING) begin
          operand_a = {7'b0, timing_gain};
          operand_b = {1'b0, ratio[19:0]};
        end
        S_ERROR_HIGH: if (HAS_TIMING) begin
          operand_a = {7'b0, timing_gain};
          operand_b = {{13{ratio[27]}}, ratio[27:20]};
          operand_shift = SHIFT_20;
          operand_accumulate = 1'b1;
        end
        S_UPD11: begin
          operand_a = {1'b0, p11};
          operand_b = {5'b0, gain1};
        end
        S_UPD12: begin
          operand_a = {p12[21], p12};
          operand_b = {5'b0, gain1};
        end
        S_DPHASE: begin
          operand_a = {{7{error[15]}}, error};
          operand_b = {5'b0, gain1};
        end
        S_DRATE_LOW: begin
          operand_a = {{7{error[15]}}, error};
          operand_b = {1'b0, gain2[19:0]};
        end
        S_DRATE_HIGH: begin
          operand_a = {{7{error[15]}}, error};
          operand_b = {{11{gain2[29]}}, gain2[29:20]};
          operand_shift = SHIFT_20;
          operand_accumulate = 1'b1;
        end
        S_UPD22_LOW: begin
          operand_a = {p12[21], p12};
          operand_b = {1'b0, gain2[19:0]};
        end
        S_UPD22_HIGH: begin
          operand_a = {p12[21], p12};
          operand_b = {{11{gain2[29]}}, gain2[29:20]};
          operand_shift = SHIFT_20;
          operand_accumulate = 1'b1;
        end
        default: begin
          operand_a = 23'd0;
        end
      endcase
    end
  end

  wire [55:0] product;

  ptrk_engine_multiply u_multiply (
    .clk        (clk),
    .a          (operand_a),
    .b          (operand_b),
    .shift      (operand_shift),
    .accumulate (operand_accumulate),
    .product    (product)
  );

  // next step, the carrier loop skips the timing error steps
  reg [4:0] next_step;
  reg       next_loop;
  reg       last_step;

  always @(*) begin
    next_step = step + 5'd1;
    next_loop = step_loop;
    last_step = 1'b0;
    case (step)
      S_PSI: begin
        last_step = 1'b1;
      end
      S_THETA: begin
        last_step = 1'b1;
      end
      S_FREQ: begin
        last_step = 1'b1;
      end
      S_CONVERT: begin
        last_step = 1'b1;
      end
      S_COV_DONE: begin
        next_step = S_COUNT2;
        next_loop = 1'b1;
        last_step = !(BOTH_LOOPS && !step_loop);
      end
      S_GAIN2_HIGH: begin
        next_step = loop ? S_ERROR_LOW : S_UPD11;
      end
      S_UPD_DONE: begin
        next_step = meas_locked ? S_RATIO_LOW : S_UPD_DONE;
        next_loop = 1'b1;
        last_step = !(BOTH_LOOPS && !step_loop);
      end
      default: begin
        next_step = step + 5'd1;
      end
    endcase
  end

  // entry step of a job
  reg [4:0] entry_step;

  always @(*) begin
    case (job_kind)
      JOB_PREDICT: entry_step = predict_step;
      JOB_CONVERT: entry_step = S_CONVERT;
      JOB_COV: entry_step = S_COUNT2;
      default: begin
        if (!meas_locked)
          entry_step = S_UPD_DONE;
        else if (HAS_CARRIER)
          entry_step = S_GAIN1_LOW;
        else
          entry_step = S_RATIO_LOW;
      end
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step <= 5'd0;
      step_loop <= 1'b0;
    end else if (job_start) begin
      step_valid <= 1'b1;
      step <= entry_step;
      step_loop <= FIRST_LOOP;
    end else if (job_abort) begin
      step_valid <= 1'b0;
    end else if (issue) begin
      step_valid <= !last_step;
      step <= next_step;
      step_loop <= next_loop;
    end
  end

  // post tags follow the product through the multiplier
  // An abort cancels neither a conversion nor a predict step, because both belong to bursts
  // that have started, and a strobe may come before a short burst's predict has posted.
  wire issue_kept = issue && !(job_abort && step > S_CONVERT);
  wire stage1_kept = stage1_valid && !(job_abort && stage1_step > S_CONVERT);
  wire stage2_kept = stage2_valid && !(job_abort && stage2_step > S_CONVERT);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_kept;
      stage2_valid <= stage1_kept;
      stage3_valid <= stage2_kept;
    end
  end

  always @(posedge clk) begin
    stage1_step <= step;
    stage1_loop <= loop;
    stage2_step <= stage1_step;
    stage2_loop <= stage1_loop;
    stage3_step <= stage2_step;
    stage3_loop <= stage2_loop;
  end

  assign busy = step_valid || stage1_valid || stage2_valid || stage3_valid || job_recip_busy;

  // post stage
  wire post = stage3_valid && !(job_abort && stage3_step > S_CONVERT);
  wire post_loop = BOTH_LOOPS ? stage3_loop : FIRST_LOOP;

  // a shared engine selects the post operands a cycle early, which keeps the loop flag's
  // fanout off the post paths. no covariance of a loop changes while its own step is in stage 2.
  wire [21:0] post_p11;
  wire [21:0] post_p12;
  wire [13:0] post_p22;
  wire [15:0] post_q_phase;
  wire [15:0] post_q_rate;

  generate
    if (BOTH_LOOPS) begin : g_post_select
      reg [21:0] selected_p11;
      reg [21:0] selected_p12;
      reg [13:0] selected_p22;
      reg [15:0] selected_q_phase;
      reg [15:0] selected_q_rate;

      always @(posedge clk) begin
        selected_p11 <= stage2_loop ? timing_p11 : carrier_p11;
        selected_p12 <= stage2_loop ? timing_p12 : carrier_p12;
        selected_p22 <= stage2_loop ? timing_p22 : carrier_p22;
        selected_q_phase <= stage2_loop ? timing_q_phase : carrier_q_phase;
        selected_q_rate <= stage2_loop ? timing_q_rate : carrier_q_rate;
      end

      assign post_p11 = selected_p11;
      assign post_p12 = selected_p12;
      assign post_p22 = selected_p22;
      assign post_q_phase = selected_q_phase;
      assign post_q_rate = selected_q_rate;
    end else begin : g_post_fixed
      assign post_p11 = FIRST_LOOP ? timing_p11 : carrier_p11;
      assign post_p12 = FIRST_LOOP ? timing_p12 : carrier_p12;
      assign post_p22 = FIRST_LOOP ? timing_p22 : carrier_p22;
      assign post_q_phase = FIRST_LOOP ? timing_q_phase : carrier_q_phase;
      assign post_q_rate = FIRST_LOOP ? timing_q_rate : carrier_q_rate;
    end
  endgenerate

  // one adder for both predicted phases
  // Both products take elapsed bits 21:0 only. The bases already hold the share of the upper
  // bits, which the context engine adds to the restored phases.
  wire        theta_post = HAS_CARRIER && stage3_step == S_THETA;
  wire [31:0] phase_base = theta_post ? {8'd0, carrier_base} : timing_base;
  wire [31:0] phase_sum = phase_base + product[31:0];

  assign theta = phase_sum[23:0];
  assign psi = phase_sum;

  // frequency per symbol and back, sat_20 of a 22-bit sum
  // One adder serves both directions, since each result is read only at its own post.
  wire        converting_post = HAS_CONVERT && stage3_step == S_CONVERT;
  wire [19:0] convert_base = converting_post ? convert_freq : post_freq;
  wire [21:0] convert_term = converting_post ? product[53:32] : ~product[53:32];
  wire [21:0] freq_sum = {{2{convert_base[19]}}, convert_base} + convert_term + {21'd0, !converting_post};
  wire [19:0] freq_saturated = (freq_sum[21:19] == 3'b000 || freq_sum[21:19] == 3'b111) ? freq_sum[19:0] : {freq_sum[21], {19{!freq_sum[21]}}};

  assign freq = freq_saturated;
  assign convert_result = freq_saturated;

  // ratio clamped to 28 bits, which saturates eps_t the same way for any gain
  wire        ratio_fits = product[55:43] == {13{product[43]}};
  wire [27:0] ratio_next = ratio_fits ? product[43:16] : {product[55], {27{!product[55]}}};

  wire        error_fits = product[55:27] == {29{product[27]}};
  wire [15:0] error_next = error_fits ? product[27:12] : {product[55], {15{!product[55]}}};

  wire [15:0] gain1_next = (product[55:32] != 24'd0) ? 16'hffff : product[31:16];

  wire        gain2_fits = product[55:45] == {11{product[45]}};
  wire [29:0] gain2_next = gain2_fits ? product[45:16] : {product[55], {29{!product[55]}}};

  // measurement update of the covariance
  wire [22:0] upd11_sum = {1'b0, post_p11} - {1'b0, product[37:16]};
  wire [21:0] upd11_next = upd11_sum[22] ? 22'd0 : upd11_sum[21:0];

  wire [22:0] upd12_sum = {post_p12[21], post_p12} - {product[37], product[37:16]};
  wire [21:0] upd12_next = (upd12_sum[22] == upd12_sum[21]) ? upd12_sum[21:0] : {upd12_sum[22], {21{!upd12_sum[22]}}};

  wire [36:0] upd22_sum = {23'b0, post_p22} - {product[51], product[51:16]};
  wire [13:0] upd22_next = upd22_sum[36] ? 14'd0 : ((upd22_sum[35:14] != 22'd0) ? 14'h3fff : upd22_sum[13:0]);

  // covariance prediction over the restore count, one adder for its three accumulator steps
  wire        acc_first = stage3_step == S_ACC_RATE;
  wire [30:0] acc_base = acc_first ? {9'b0, post_p11} : accumulator;
  wire [30:0] acc_term = acc_first ? {product[38], product[38:9]} : ((stage3_step == S_ACC_NOISE) ? {11'b0, product[31:12]} : {5'b0, product[45:20]});
  wire [30:0] acc_next = acc_base + acc_term;

  wire [22:0] cov12_sum = {post_p12[21], post_p12} + {3'b0, product[29:10]};
  wire [21:0] cov12_next = (cov12_sum[22] == cov12_sum[21]) ? cov12_sum[21:0] : {cov12_sum[22], {21{!cov12_sum[22]}}};

  wire [16:0] cov22_sum = {3'b0, post_p22} + {1'b0, product[31:16]};
  wire [13:0] cov22_next = (cov22_sum[16:14] != 3'd0) ? 14'h3fff : cov22_sum[13:0];

  // a saturated entry 11 clears entry 12, so that K2 never sees a P12 that outgrew P11
  wire        acc_saturated = !accumulator[30] && accumulator[29:22] != 8'd0;
  wire [21:0] acc_p11 = accumulator[30] ? 22'd0 : (acc_saturated ? 22'h3fffff : accumulator[21:0]);
  wire [21:0] acc_p12 = acc_saturated ? 22'd0 : cov_next_p12;

  // prediction over 512 words after a block reduces to shifts
  wire        use_update = meas_locked;
  wire [21:0] block_p11 = use_update ? upd_p11 : post_p11;
  wire [21:0] block_p12 = use_update ? upd_p12 : post_p12;
  wire [13:0] block_p22 = use_update ? upd_p22 : post_p22;

  wire [23:0] step11_sum = {2'b0, block_p11} + {{2{block_p12[21]}}, block_p12} + {12'b0, block_p22[13:2]} + {11'b0, post_q_phase[15:3]};
  wire        step11_saturated = !step11_sum[23] && step11_sum[22];
  wire [21:0] step11_next = step11_sum[23] ? 22'd0 : (step11_saturated ? 22'h3fffff : step11_sum[21:0]);

  wire [22:0] step12_sum = {block_p12[21], block_p12} + {10'b0, block_p22[13:1]};
  wire [21:0] step12_limited = (step12_sum[22] == step12_sum[21]) ? step12_sum[21:0] : {step12_sum[22], {21{!step12_sum[22]}}};
  wire [21:0] step12_next = step11_saturated ? 22'd0 : step12_limited;

  wire [14:0] step22_sum = {1'b0, block_p22} + {6'b0, post_q_rate[15:7]};
  wire [13:0] step22_next = step22_sum[14] ? 14'h3fff : step22_sum[13:0];

  // corrections, d_apply formed at full width at the d_phase post, one carry-save level ahead of the adder
  wire [44:0] apply_phase = {{12{product[32]}}, product[32:0]};
  wire [44:0] apply_rate_high = {{2{delta_rate[35]}}, delta_rate, 7'b0};
  wire [44:0] apply_rate_low = {{4{delta_rate[35]}}, delta_rate, 5'b0};
  wire [44:0] apply_save_sum = apply_phase ^ apply_rate_high ^ apply_rate_low;
  wire [44:0] apply_save_carry = (apply_phase & apply_rate_high) | (apply_phase & apply_rate_low) | (apply_rate_high & apply_rate_low);
  wire [44:0] apply_next = apply_save_sum + {apply_save_carry[43:0], 1'b0};

  // the carrier takes d_apply wrapped and the timing loop saturated to 32 bits
  wire        apply_fits = delta_apply[44:31] == {14{delta_apply[31]}};
  wire [31:0] apply_saturated = apply_fits ? delta_apply[31:0] : {delta_apply[44], {31{!delta_apply[44]}}};

  assign corr_apply = post_loop ? apply_saturated : delta_apply[31:0];

  wire [19:0] carrier_corr_rate = (delta_rate[35:27] == 9'd0 || delta_rate[35:27] == 9'h1ff) ? delta_rate[27:8] : {delta_rate[35], {19{!delta_rate[35]}}};
  wire [19:0] timing_corr_rate = (delta_rate[35:19] == 17'd0 || delta_rate[35:19] == 17'h1ffff) ? delta_rate[19:0] : {delta_rate[35], {19{!delta_rate[35]}}};

  assign corr_rate = post_loop ? timing_corr_rate : carrier_corr_rate;

  // result strobes
  wire cov_done = post && stage3_step == S_COV_DONE;
  wire update_done = post && stage3_step == S_UPD_DONE;
  wire [1:0] post_loop_bit = post_loop ? 2'b10 : 2'b01;

  assign theta_valid = HAS_CARRIER && post && stage3_step == S_THETA;
  assign freq_valid = HAS_CARRIER && post && stage3_step == S_FREQ;
  assign psi_valid = HAS_TIMING && post && stage3_step == S_PSI;
  assign convert_valid = HAS_CONVERT && stage3_valid && stage3_step == S_CONVERT;
  assign cov_valid = (cov_done || update_done) ? post_loop_bit : 2'b00;
  assign corr_valid = (update_done && use_update) ? post_loop_bit : 2'b00;

  assign cov_p11 = cov_done ? acc_p11 : step11_next;
  assign cov_p12 = cov_done ? acc_p12 : step12_next;
  assign cov_p22 = cov_done ? cov_next_p22 : step22_next;

  // each temporary loads at its own post only, so each has its own gated clock
  wire [12:0] temporary_load;
  wire [12:0] temporary_clk;

  assign temporary_load[0] = post && stage3_step == S_COUNT2;
  assign temporary_load[1] = post && (stage3_step == S_ACC_RATE || stage3_step == S_ACC_NOISE || stage3_step == S_ACC_CURVE_HIGH);
  assign temporary_load[2] = post && stage3_step == S_COV12;
  assign temporary_load[3] = post && stage3_step == S_COV22;
  assign temporary_load[4] = post && stage3_step == S_RATIO_HIGH;
  assign temporary_load[5] = post && stage3_step == S_GAIN1_HIGH;
  assign temporary_load[6] = post && stage3_step == S_GAIN2_HIGH;
  assign temporary_load[7] = post && stage3_step == S_ERROR_HIGH;
  assign temporary_load[8] = post && stage3_step == S_UPD11;
  assign temporary_load[9] = post && stage3_step == S_UPD12;
  assign temporary_load[10] = post && stage3_step == S_DPHASE;
  assign temporary_load[11] = post && stage3_step == S_DRATE_HIGH;
  assign temporary_load[12] = post && stage3_step == S_UPD22_HIGH;

  genvar index;
  generate
    for (index = 0; index < 13; index = index + 1) begin : g_temporary
      ptrk_clock_gate u_gate (
        .clk         (clk),
        .enable      (temporary_load[index]),
        .test_enable (scan_en),
        .gated_clk   (temporary_clk[index])
      );
    end
  endgenerate

  always @(posedge temporary_clk[0]) begin
    count2 <= product[31:0];
  end

  always @(posedge temporary_clk[1]) begin
    accumulator <= acc_next;
  end

  always @(posedge temporary_clk[2]) begin
    cov_next_p12 <= cov12_next;
  end

  always @(posedge temporary_clk[3]) begin
    cov_next_p22 <= cov22_next;
  end

  always @(posedge temporary_clk[4]) begin
    ratio <= ratio_next;
  end

  always @(posedge temporary_clk[5]) begin
    gain1 <= gain1_next;
  end

  always @(posedge temporary_clk[6]) begin
    gain2 <= gain2_next;
  end

  always @(posedge temporary_clk[7]) begin
    timing_error <= error_next;
  end

  always @(posedge temporary_clk[8]) begin
    upd_p11 <= upd11_next;
  end

  always @(posedge temporary_clk[9]) begin
    upd_p12 <= upd12_next;
  end

  always @(posedge temporary_clk[10]) begin
    delta_apply <= apply_next;
  end

  always @(posedge temporary_clk[11]) begin
    delta_rate <= product[45:10];
  end

  always @(posedge temporary_clk[12]) begin
    upd_p22 <= upd22_next;
  end

endmodule
