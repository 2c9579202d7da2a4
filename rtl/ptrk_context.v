module ptrk_context #(
  parameter NUM_ENGINES = 1
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // burst control ports, for the state read in the strobe's cycle
  input  wire         bst_strobe,
  input  wire [7:0]   bst_beam,
  input  wire         smp_valid,

  // input stage
  input  wire         strobe_valid,
  input  wire [7:0]   strobe_beam,
  input  wire [31:0]  latest_time,
  input  wire         end_live,
  input  wire [31:0]  end_last_time,
  input  wire         end_protocol_error,
  output reg          strobe_accept,

  // state macros
  output wire [7:0]   state_addr0,
  output wire [5:0]   state_cs0,
  output wire [5:0]   state_we0,
  output wire [191:0] state_din0,
  input  wire [191:0] state_rdata0,

  // timing accumulator
  output reg          hold_acq,
  output reg  [31:0]  hold_psi,
  output reg  [19:0]  hold_rate,
  output reg          hold_push,
  input  wire         start_loaded,
  output reg          timing_corr_valid,
  output reg  [31:0]  timing_corr_phase,
  output reg  [19:0]  timing_corr_rate,
  output wire [25:0]  corr_index,
  output reg          corr_flush,
  input  wire         timing_corr_applied,
  input  wire [31:0]  live_psi,
  input  wire [19:0]  live_rate,

  // carrier accumulator
  output wire [23:0]  hold_theta,
  output wire [19:0]  hold_freq,
  output reg          carrier_corr_valid,
  output reg  [31:0]  corr_phase,
  output reg  [19:0]  carrier_corr_freq,
  input  wire         carrier_corr_applied,
  input  wire [23:0]  live_theta,
  input  wire [19:0]  live_freq,

  // pilot blocks
  input  wire         block_valid,
  input  wire         block_header,
  input  wire [15:0]  block_eps,
  input  wire [21:0]  block_mag,
  input  wire [22:0]  block_ted,
  input  wire [16:0]  block_number,

  // burst buffer
  output reg          residual_valid,
  output reg  [23:0]  residual_phase,
  output reg  [19:0]  residual_freq,
  output reg          residual_lock,

  // configuration
  input  wire [15:0]  config_carrier_q_phase,
  input  wire [15:0]  config_carrier_q_rate,
  input  wire [15:0]  config_carrier_r,
  input  wire [15:0]  config_timing_q_phase,
  input  wire [15:0]  config_timing_q_rate,
  input  wire [15:0]  config_timing_r,
  input  wire [13:0]  config_carrier_p11_acq,
  input  wire [13:0]  config_carrier_p22_acq,
  input  wire [13:0]  config_timing_p11_acq,
  input  wire [13:0]  config_timing_p22_acq,
  input  wire [15:0]  config_lock_level,
  input  wire [15:0]  config_timing_gain,
  input  wire         enable_write,
  input  wire [2:0]   enable_index,
  input  wire [31:0]  enable_data,
  input  wire         configured,

  // status
  output wire [15:0]  protocol_errors,
  output wire [15:0]  ignored_strobes,
  output wire [15:0]  bursts
);

  localparam [1:0] JOB_PREDICT = 2'd0;
  localparam [1:0] JOB_CONVERT = 2'd1;
  localparam [1:0] JOB_COV = 2'd2;
  localparam [1:0] JOB_UPDATE = 2'd3;

  // cycle of the running context switch, counted from 2 and held at 127
  reg [6:0] switch_cycle;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      switch_cycle <= 7'd127;
    else if (strobe_valid)
      switch_cycle <= 7'd2;
    else if (switch_cycle != 7'd127)
      switch_cycle <= switch_cycle + 7'd1;
  end

  // beam enables and state-valid bits
  wire       strobe_enabled;
  wire       strobe_state_valid;
  wire       writeback_go;
  reg  [7:0] outgoing_beam;

  ptrk_context_beams u_beams (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .enable_write       (enable_write),
    .enable_index       (enable_index),
    .enable_data        (enable_data),
    .set_valid          (writeback_go),
    .set_beam           (outgoing_beam),
    .strobe_beam        (strobe_beam),
    .strobe_enabled     (strobe_enabled),
    .strobe_state_valid (strobe_state_valid)
  );

  // acceptance in cycle 1, reported in cycle 2
  wire accept_now = strobe_valid && configured && strobe_enabled;
  wire capture_now;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      strobe_accept <= 1'b0;
    else
      strobe_accept <= accept_now;
  end

  ptrk_context_counter u_bursts (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (accept_now),
    .count     (bursts)
  );

  ptrk_context_counter u_ignored_strobes (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (strobe_valid && !accept_now),
    .count     (ignored_strobes)
  );

  ptrk_context_counter u_protocol_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (strobe_valid && end_live && end_protocol_error),
    .count     (protocol_errors)
  );

  // running burst, not written back if its beam is disabled while it runs
  // An enable write in the strobe's cycle counts as coming after the strobe. The
  // strobe, the restore and the ending burst's capture use the bits from before
  // the write, and the write then disables the new burst and cancels the capture's write-back.
  reg       burst_live;
  reg       burst_refined;
  reg       burst_disabled;
  reg [7:0] live_beam;
  wire      block_accept;
  wire      block_locked_now;

  wire live_disabled = enable_write && enable_index == live_beam[7:5] && !enable_data[live_beam[4:0]];
  wire strobe_disabled = enable_write && enable_index == strobe_beam[7:5] && !enable_data[strobe_beam[4:0]];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_live <= 1'b0;
      burst_refined <= 1'b0;
      burst_disabled <= 1'b0;
    end else if (strobe_valid) begin
      burst_live <= accept_now;
      burst_refined <= 1'b0;
      burst_disabled <= strobe_disabled;
    end else begin
      if (block_accept && block_locked_now)
        burst_refined <= 1'b1;
      if (burst_live && live_disabled)
        burst_disabled <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (accept_now)
      live_beam <= strobe_beam;
  end

  assign capture_now = strobe_valid && end_live && !end_protocol_error && !burst_disabled;

  // a disable cancels a write-back that has not been made, so the beam's next burst acquires
  wire outgoing_disabled = enable_write && enable_index == outgoing_beam[7:5] && !enable_data[outgoing_beam[4:0]];

  // source of the restored state, chosen in cycle 1
  // a state still waiting for its write-back comes from the outgoing context too
  reg        writeback_pending;
  reg        switch_accept;

  wire forward_now = capture_now ? (live_beam == strobe_beam) : (writeback_pending && outgoing_beam == strobe_beam);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_accept <= 1'b0;
    end else if (strobe_valid) begin
      switch_accept <= accept_now;
    end
  end

  // accepted switches by cycle, two of which can be in flight
  // Each switch keeps its own flags, bank and time, so that a strobe a few cycles later
  // does not change the restore or predict of the switch before it. Cycle 2 of an
  // accepted switch is strobe_accept itself.
  reg       bank_next;
  reg [6:3] in_flight;
  reg [6:2] flight_bank;
  reg [5:2] flight_forward;
  reg [3:2] flight_memory;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_next <= 1'b0;
      in_flight <= 4'd0;
      flight_bank <= 5'd0;
      flight_forward <= 4'd0;
      flight_memory <= 2'd0;
    end else begin
      if (accept_now)
        bank_next <= !bank_next;
      in_flight <= {in_flight[5:3], strobe_accept};
      flight_bank <= {flight_bank[5:2], bank_next};
      flight_forward <= {flight_forward[4:2], forward_now};
      flight_memory <= {flight_memory[2], strobe_state_valid};
    end
  end

  wire restore_forward = flight_forward[3];
  wire restore_memory = flight_memory[3];

  // outgoing context, with any waiting correction added
  wire [23:0] outgoing_theta = live_theta + (carrier_corr_valid ? corr_phase[31:8] : 24'd0);
  wire [20:0] outgoing_freq_sum = {live_freq[19], live_freq} + {carrier_corr_freq[19], carrier_corr_freq};
  wire [19:0] outgoing_freq_corrected = (outgoing_freq_sum[20] == outgoing_freq_sum[19]) ? outgoing_freq_sum[19:0] : {outgoing_freq_sum[20], {19{!outgoing_freq_sum[20]}}};
  wire [19:0] outgoing_freq = carrier_corr_valid ? outgoing_freq_corrected : live_freq;
  wire [31:0] outgoing_psi = live_psi + (timing_corr_valid ? timing_corr_phase : 32'd0);
  wire [20:0] outgoing_rate_sum = {live_rate[19], live_rate} + {timing_corr_rate[19], timing_corr_rate};
  wire [19:0] outgoing_rate_corrected = (outgoing_rate_sum[20] == outgoing_rate_sum[19]) ? outgoing_rate_sum[19:0] : {outgoing_rate_sum[20], {19{!outgoing_rate_sum[20]}}};
  wire [19:0] outgoing_rate = timing_corr_valid ? outgoing_rate_corrected : live_rate;

  reg  [21:0] carrier_p11;
  reg  [21:0] carrier_p12;
  reg  [13:0] carrier_p22;
  reg  [21:0] timing_p11;
  reg  [21:0] timing_p12;
  reg  [13:0] timing_p22;

  // stored entries 11 and 12: exponent in bits 13:10, mantissa below, truncated
  function automatic [13:0] encode_entry11(input [21:0] value);
    integer index;
    reg [3:0]  exponent;
    reg [21:0] mantissa;
    begin
      exponent = 4'd0;
      for (index = 10; index < 22; index = index + 1)
        if (value[index])
          exponent = index[3:0] - 4'd9;
      mantissa = value >> exponent;
      encode_entry11 = {exponent, mantissa[9:0]};
    end
  endfunction

  function automatic [13:0] encode_entry12(input [21:0] value);
    integer index;
    reg [3:0]  exponent;
    reg [21:0] mantissa;
    begin
      exponent = 4'd0;
      for (index = 9; index < 21; index = index + 1)
        if (value[index] != value[21])
          exponent = index[3:0] - 4'd8;
      mantissa = $signed(value) >>> exponent;
      encode_entry12 = {exponent, mantissa[9:0]};
    end
  endfunction

  function automatic [21:0] decode_entry11(input [13:0] field);
    reg [36:0] shifted;
    begin
      shifted = {27'd0, field[9:0]} << field[13:10];
      decode_entry11 = shifted[21:0];
    end
  endfunction

  function automatic [21:0] decode_entry12(input [13:0] field);
    reg [36:0] shifted;
    begin
      shifted = {{27{field[9]}}, field[9:0]} << field[13:10];
      decode_entry12 = shifted[21:0];
    end
  endfunction

  wire [13:0] stored_carrier_p11 = encode_entry11(carrier_p11);
  wire [13:0] stored_carrier_p12 = encode_entry12(carrier_p12);
  wire [13:0] stored_timing_p11 = encode_entry11(timing_p11);
  wire [13:0] stored_timing_p12 = encode_entry12(timing_p12);

  wire [191:0] captured_word = {end_last_time, 2'b00, burst_refined, 1'b0,
                                timing_p22, stored_timing_p12, stored_timing_p11, carrier_p22, stored_carrier_p12, stored_carrier_p11,
                                outgoing_rate, outgoing_psi[31:16], outgoing_freq, outgoing_theta[23:8]};

  reg  [191:0] outgoing_word;
  reg          converting;
  wire         convert_post;
  wire [19:0]  convert_value;

  wire outgoing_clk;

  ptrk_clock_gate u_outgoing_gate (
    .clk         (clk),
    .enable      (capture_now | convert_post),
    .test_enable (scan_en),
    .gated_clk   (outgoing_clk)
  );

  // the stored frequency is converted on an engine by cycle 5
  always @(posedge outgoing_clk) begin
    if (capture_now) begin
      outgoing_word <= captured_word;
      outgoing_beam <= live_beam;
    end else begin
      outgoing_word[35:16] <= convert_value;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_pending <= 1'b0;
      converting <= 1'b0;
    end else begin
      if (capture_now)
        writeback_pending <= !live_disabled;
      else if (outgoing_disabled || writeback_go)
        writeback_pending <= 1'b0;

      if (capture_now)
        converting <= 1'b1;
      else if (convert_post)
        converting <= 1'b0;
    end
  end

  // port 0 requests, the strobe's read first
  wire        strobe_read = bst_strobe && smp_valid;
  wire        scan_write_request;
  wire [31:0] scan_write_data;
  wire        scan_read_request;
  wire [7:0]  scan_beam;

  assign writeback_go = writeback_pending && !converting && !strobe_read;

  wire scan_write_go = scan_write_request && !strobe_read && !writeback_go;
  wire scan_read_go = scan_read_request && !strobe_read && !writeback_go;

  assign state_addr0 = strobe_read ? bst_beam : (writeback_go ? outgoing_beam : scan_beam);
  assign state_cs0 = (strobe_read || writeback_go) ? 6'b111111 : (scan_write_go ? 6'b010000 : (scan_read_go ? 6'b110000 : 6'b000000));
  assign state_we0 = writeback_go ? 6'b111111 : (scan_write_go ? 6'b010000 : 6'b000000);
  assign state_din0 = {outgoing_word[191:160], scan_write_go ? scan_write_data : outgoing_word[159:128], outgoing_word[127:0]};

  ptrk_context_scan u_scan (
    .clk              (clk),
    .rst_n            (rst_n),
    .latest_time      (latest_time),
    .scan_beam        (scan_beam),
    .read_request     (scan_read_request),
    .read_grant       (scan_read_go),
    .flags_word       (state_rdata0[159:128]),
    .time_word        (state_rdata0[191:160]),
    .write_request    (scan_write_request),
    .write_grant      (scan_write_go),
    .write_data       (scan_write_data),
    .port0_write      (writeback_go),
    .port0_beam       (outgoing_beam)
  );

  // restore and elapsed time in cycle 3, forwarded frequency in cycle 5
  wire restore_load = in_flight[3];
  wire freq_reload = in_flight[5] && flight_forward[5];

  wire [191:0] acquisition_word = {32'd0, 4'd0, config_timing_p22_acq, 28'd0, config_carrier_p22_acq, 100'd0};
  wire [191:0] restore_word = restore_forward ? outgoing_word : (restore_memory ? state_rdata0 : acquisition_word);
  wire         restore_acq = !restore_forward && !restore_memory;

  // acquisition values of entry 11 bypass the decoders, since the registers are not in the stored format
  wire [21:0] decoded_carrier_p11 = decode_entry11(restore_word[85:72]);
  wire [21:0] decoded_carrier_p12 = decode_entry12(restore_word[99:86]);
  wire [21:0] decoded_timing_p11 = decode_entry11(restore_word[127:114]);
  wire [21:0] decoded_timing_p12 = decode_entry12(restore_word[141:128]);

  wire [21:0] restore_carrier_p11 = restore_acq ? {8'd0, config_carrier_p11_acq} : decoded_carrier_p11;
  wire [21:0] restore_timing_p11 = restore_acq ? {8'd0, config_timing_p11_acq} : decoded_timing_p11;

  // the strobe's time, held for cycle 3 because the next strobe can replace latest_time in it
  reg [31:0] switch_time;

  always @(posedge clk) begin
    if (strobe_accept)
      switch_time <= latest_time;
  end

  wire [31:0] elapsed_raw = switch_time - restore_word[191:160] - 32'd1;

  // restore banks, taken by the switches in turn
  // The predict adds the share of elapsed bits 30:22 to the timing phase in cycle 4, and of
  // bits 23:22 to the carrier phase in cycle 6, once a forwarded frequency is final, so that
  // the engine multiplies by elapsed bits 21:0 only.
  wire [31:0]  bank_phase;
  wire [39:0]  bank_freq;
  wire [31:0]  bank_timing_phase;
  wire [39:0]  bank_rate;
  wire [61:0]  bank_elapsed;

  genvar bank;
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_restore
      reg [15:0] phase;
      reg [19:0] freq;
      reg [15:0] timing_phase;
      reg [19:0] rate;
      reg [30:0] elapsed;

      wire load = restore_load && flight_bank[3] == bank;
      wire timing_top_add = in_flight[4] && flight_bank[4] == bank;
      wire reload = freq_reload && flight_bank[5] == bank;
      wire carrier_top_add = in_flight[6] && flight_bank[6] == bank;

      wire [9:0] timing_top = elapsed[30:22] * rate[9:0];
      wire [1:0] carrier_top = {freq[1] & elapsed[22] ^ freq[0] & elapsed[23], freq[0] & elapsed[22]};

      wire restore_clk;

      ptrk_clock_gate u_restore_gate (
        .clk         (clk),
        .enable      (load | timing_top_add | reload | carrier_top_add),
        .test_enable (scan_en),
        .gated_clk   (restore_clk)
      );

      always @(posedge restore_clk) begin
        if (load) begin
          rate <= restore_word[71:52];
          elapsed <= (restore_word[156] || elapsed_raw[31]) ? 31'h7fffffff : elapsed_raw[30:0];
        end
      end

      always @(posedge restore_clk) begin
        if (load)
          timing_phase <= restore_word[51:36];
        else if (timing_top_add)
          timing_phase[15:6] <= timing_phase[15:6] + timing_top;
      end

      // a forwarded frequency is taken again in cycle 5, after its conversion
      always @(posedge restore_clk) begin
        if (load)
          freq <= restore_word[35:16];
        else if (reload)
          freq <= convert_post ? convert_value : outgoing_word[35:16];
      end

      always @(posedge restore_clk) begin
        if (load)
          phase <= restore_word[15:0];
        else if (carrier_top_add)
          phase[15:14] <= phase[15:14] + carrier_top;
      end

      assign bank_phase[16*bank +: 16] = phase;
      assign bank_freq[20*bank +: 20] = freq;
      assign bank_timing_phase[16*bank +: 16] = timing_phase;
      assign bank_rate[20*bank +: 20] = rate;
      assign bank_elapsed[31*bank +: 31] = elapsed;
    end
  endgenerate

  // the covariance jobs work on the latest switch
  reg restore_bank;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      restore_bank <= 1'b0;
    else if (restore_load)
      restore_bank <= flight_bank[3];
  end

  wire [30:0] elapsed = bank_elapsed[31*restore_bank +: 31];

  wire [15:0] cov_count = (elapsed[30:16] != 15'd0) ? 16'hffff : elapsed[15:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hold_acq <= 1'b0;
    else if (restore_load)
      hold_acq <= restore_acq;
  end

  // engine results
  wire        theta_post;
  wire [23:0] theta_value;
  wire        freq_post;
  wire [19:0] freq_value;
  wire        psi_post;
  wire [31:0] psi_value;
  wire        carrier_cov_post;
  wire [21:0] carrier_cov_p11;
  wire [21:0] carrier_cov_p12;
  wire [13:0] carrier_cov_p22;
  wire        timing_cov_post;
  wire [21:0] timing_cov_p11;
  wire [21:0] timing_cov_p12;
  wire [13:0] timing_cov_p22;
  wire        carrier_corr_post;
  wire [31:0] carrier_corr_apply;
  wire [19:0] carrier_corr_rate;
  wire        timing_corr_post;
  wire [31:0] timing_corr_apply;
  wire [19:0] timing_corr_rate_value;

  // bank of each engine's step in its issue and post cycles
  localparam PSI_ENGINE = NUM_ENGINES - 1;

  reg [1:0] issue_bank;
  reg [1:0] stage1_bank;
  reg [1:0] stage2_bank;
  reg [1:0] post_bank;

  // holding registers of the accumulators
  // psi and r go to the timing accumulator's own queue one cycle after their post. theta and f
  // keep a bank each, and the carrier accumulator reads the bank of the burst that the timing
  // accumulator loaded last.
  reg [23:0] hold_theta0;
  reg [23:0] hold_theta1;
  reg [19:0] hold_freq0;
  reg [19:0] hold_freq1;
  reg        carrier_bank;

  wire hold_clk;

  ptrk_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (theta_post | freq_post | psi_post),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    if (theta_post && !post_bank[0])
      hold_theta0 <= theta_value;
    if (theta_post && post_bank[0])
      hold_theta1 <= theta_value;
    if (freq_post && !post_bank[0])
      hold_freq0 <= freq_value;
    if (freq_post && post_bank[0])
      hold_freq1 <= freq_value;
    if (psi_post) begin
      hold_psi <= psi_value;
      hold_rate <= bank_rate[20*post_bank[PSI_ENGINE] +: 20];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_push <= 1'b0;
      carrier_bank <= 1'b1;
    end else begin
      hold_push <= psi_post;
      if (start_loaded)
        carrier_bank <= !carrier_bank;
    end
  end

  assign hold_theta = carrier_bank ? hold_theta1 : hold_theta0;
  assign hold_freq = carrier_bank ? hold_freq1 : hold_freq0;

  // loop covariances
  wire carrier_cov_clk;
  wire timing_cov_clk;

  ptrk_clock_gate u_carrier_cov_gate (
    .clk         (clk),
    .enable      (restore_load | carrier_cov_post),
    .test_enable (scan_en),
    .gated_clk   (carrier_cov_clk)
  );

  ptrk_clock_gate u_timing_cov_gate (
    .clk         (clk),
    .enable      (restore_load | timing_cov_post),
    .test_enable (scan_en),
    .gated_clk   (timing_cov_clk)
  );

  // P11 is reset because the engine's background reciprocal compares P11 + R
  // from the first cycle after reset
  always @(posedge carrier_cov_clk or negedge rst_n) begin
    if (!rst_n)
      carrier_p11 <= 22'd0;
    else if (restore_load)
      carrier_p11 <= restore_carrier_p11;
    else
      carrier_p11 <= carrier_cov_p11;
  end

  always @(posedge carrier_cov_clk) begin
    if (restore_load) begin
      carrier_p12 <= decoded_carrier_p12;
      carrier_p22 <= restore_word[113:100];
    end else begin
      carrier_p12 <= carrier_cov_p12;
      carrier_p22 <= carrier_cov_p22;
    end
  end

  always @(posedge timing_cov_clk or negedge rst_n) begin
    if (!rst_n)
      timing_p11 <= 22'd0;
    else if (restore_load)
      timing_p11 <= restore_timing_p11;
    else
      timing_p11 <= timing_cov_p11;
  end

  always @(posedge timing_cov_clk) begin
    if (restore_load) begin
      timing_p12 <= decoded_timing_p12;
      timing_p22 <= restore_word[155:142];
    end else begin
      timing_p12 <= timing_cov_p12;
      timing_p22 <= timing_cov_p22;
    end
  end

  // pilot blocks
  // a result within 64 cycles of a strobe belongs to the ending burst and is dropped
  reg        block_header_q;
  reg        block_locked;
  reg [15:0] block_eps_q;
  reg [21:0] block_mag_q;
  reg [22:0] block_ted_q;
  reg [16:0] block_number_q;

  assign block_accept = block_valid && burst_live && switch_cycle[6] && !strobe_valid;
  assign block_locked_now = block_mag >= {6'd0, config_lock_level};

  wire block_clk;

  ptrk_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_accept),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always @(posedge block_clk) begin
    block_header_q <= block_header;
    block_locked <= block_locked_now;
    block_eps_q <= block_eps;
    block_mag_q <= block_mag;
    block_ted_q <= block_ted;
    block_number_q <= block_number;
  end

  // apply index, 192 for the header and 512 j + 176 for block j
  assign corr_index = {block_number_q, 2'b01, block_header_q, !block_header_q, !block_header_q, 4'd0};

  // engine jobs
  localparam CONVERT_ENGINE = NUM_ENGINES - 1;

  wire [1:0] engine_busy;
  wire [1:0] job_start;
  wire [3:0] job_kinds;

  // predict steps, one job each, never dropped by a strobe
  // A switch's psi may start from cycle 3 and its theta and f from cycle 5, after a forwarded
  // frequency is final. psi steps go first, since their results are due two cycles earlier,
  // and among steps of one kind the older switch goes first. With a strobe in the cycle after
  // the one before, all six steps then post in time.
  localparam [4:0] STEP_PSI = 5'd0;
  localparam [4:0] STEP_THETA = 5'd2;
  localparam [4:0] STEP_FREQ = 5'd3;

  reg [1:0] psi_wait;
  reg [1:0] theta_wait;
  reg [1:0] freq_wait;

  wire older = bank_next;
  wire psi_ready = psi_wait != 2'b00;
  wire psi_bank = psi_wait[older] ? older : !older;
  wire carrier_ready = (theta_wait | freq_wait) != 2'b00;
  wire carrier_bank_next = (theta_wait[older] || freq_wait[older]) ? older : !older;
  wire carrier_theta = theta_wait[carrier_bank_next];

  wire [1:0] convert_block = capture_now ? (2'b01 << CONVERT_ENGINE) : 2'b00;
  wire       psi_go = psi_ready && !convert_block[PSI_ENGINE];
  wire       carrier_go = carrier_ready && !convert_block[0] && !(PSI_ENGINE == 0 && psi_go);

  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_waits
      wire psi_set = strobe_accept && flight_bank[2] == bank;
      wire carrier_set = in_flight[4] && flight_bank[4] == bank;
      wire psi_taken = psi_go && psi_bank == bank;
      wire carrier_taken = carrier_go && carrier_bank_next == bank;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          psi_wait[bank] <= 1'b0;
          theta_wait[bank] <= 1'b0;
          freq_wait[bank] <= 1'b0;
        end else begin
          psi_wait[bank] <= psi_set || (psi_wait[bank] && !psi_taken);
          theta_wait[bank] <= carrier_set || (theta_wait[bank] && !(carrier_taken && carrier_theta));
          freq_wait[bank] <= carrier_set || (freq_wait[bank] && !(carrier_taken && !carrier_theta));
        end
      end
    end
  endgenerate

  wire [1:0] predict_go;
  wire [1:0] predict_waiting;
  wire [9:0] predict_steps;

  assign predict_go[0] = (PSI_ENGINE == 0 && psi_go) || carrier_go;
  assign predict_go[1] = PSI_ENGINE == 1 && psi_go;
  assign predict_waiting[0] = (PSI_ENGINE == 0 && psi_ready) || carrier_ready;
  assign predict_waiting[1] = PSI_ENGINE == 1 && psi_ready;
  assign predict_steps[4:0] = (PSI_ENGINE == 0 && psi_go) ? STEP_PSI : (carrier_theta ? STEP_THETA : STEP_FREQ);
  assign predict_steps[9:5] = STEP_PSI;

  always @(posedge clk) begin
    if (predict_go[0])
      issue_bank[0] <= (PSI_ENGINE == 0 && psi_go) ? psi_bank : carrier_bank_next;
    if (predict_go[1])
      issue_bank[1] <= psi_bank;
    stage1_bank <= issue_bank;
    stage2_bank <= stage1_bank;
    post_bank <= stage2_bank;
  end

  // covariance jobs of the latest switch, armed in cycle 3, or in cycle 5 for a carrier engine
  wire [1:0] engine_mask = (NUM_ENGINES == 2) ? 2'b11 : 2'b01;
  wire [1:0] predict_in_cycle3 = (NUM_ENGINES == 2) ? 2'b10 : 2'b01;
  wire [1:0] predict_start;

  assign predict_start[0] = switch_accept && !strobe_valid && switch_cycle == (predict_in_cycle3[0] ? 7'd3 : 7'd5);
  assign predict_start[1] = switch_accept && !strobe_valid && switch_cycle == (predict_in_cycle3[1] ? 7'd3 : 7'd5);
  wire predict_acq = (switch_cycle == 7'd3) ? restore_acq : hold_acq;

  genvar engine;
  generate
    for (engine = 0; engine < 2; engine = engine + 1) begin : g_jobs
      reg cov_pending;
      reg update_pending;

      // the conversion and the predict steps start at once, the covariance jobs fill in
      wire convert_here = capture_now && engine == CONVERT_ENGINE;
      wire fixed = convert_here || predict_go[engine];
      wire idle = engine_mask[engine] && !strobe_valid && !engine_busy[engine] && !fixed && !predict_waiting[engine];
      wire cov_go = idle && cov_pending;
      wire update_go = idle && !cov_pending && update_pending;

      assign job_start[engine] = engine_mask[engine] && (fixed || cov_go || update_go);
      assign job_kinds[2*engine+1:2*engine] = convert_here ? JOB_CONVERT : (predict_go[engine] ? JOB_PREDICT : (cov_go ? JOB_COV : JOB_UPDATE));

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          cov_pending <= 1'b0;
          update_pending <= 1'b0;
        end else if (strobe_valid) begin
          cov_pending <= 1'b0;
          update_pending <= 1'b0;
        end else begin
          if (predict_start[engine] && !predict_acq)
            cov_pending <= engine_mask[engine];
          else if (cov_go)
            cov_pending <= 1'b0;

          if (block_accept)
            update_pending <= engine_mask[engine];
          else if (update_go)
            update_pending <= 1'b0;
        end
      end
    end
  endgenerate

  // predict operands of each engine, from the bank of its issuing and its posting step
  wire [47:0] carrier_base;
  wire [63:0] timing_base;
  wire [39:0] post_freq;
  wire [39:0] restore_freq;
  wire [39:0] restore_rate;
  wire [61:0] issue_elapsed;

  generate
    for (engine = 0; engine < 2; engine = engine + 1) begin : g_operands
      assign carrier_base[24*engine +: 24] = {bank_phase[16*post_bank[engine] +: 16], 8'd0};
      assign timing_base[32*engine +: 32] = {bank_timing_phase[16*post_bank[engine] +: 16], 16'd0};
      assign post_freq[20*engine +: 20] = bank_freq[20*post_bank[engine] +: 20];
      assign restore_freq[20*engine +: 20] = bank_freq[20*issue_bank[engine] +: 20];
      assign restore_rate[20*engine +: 20] = bank_rate[20*issue_bank[engine] +: 20];
      assign issue_elapsed[31*engine +: 31] = bank_elapsed[31*issue_bank[engine] +: 31];
    end
  endgenerate
  wire [19:0] convert_freq = outgoing_word[35:16];
  wire [19:0] convert_rate = outgoing_word[71:52];

  generate
    if (NUM_ENGINES == 2) begin : g_two_engines
      wire [1:0]  carrier_cov_valid;
      wire [1:0]  carrier_corr_valid_out;
      wire [1:0]  timing_cov_valid;
      wire [1:0]  timing_corr_valid_out;
      wire        unused_carrier_psi_valid;
      wire        unused_carrier_convert_valid;
      wire        unused_timing_theta_valid;
      wire        unused_timing_freq_valid;
      wire [23:0] unused_timing_theta;
      wire [19:0] unused_timing_freq;
      wire [31:0] unused_carrier_psi;
      wire [19:0] unused_carrier_convert;

      ptrk_engine #(
        .SERVE_CARRIER (1),
        .SERVE_TIMING  (0),
        .SERVE_CONVERT (0)
      ) u_carrier_engine (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .job_start       (job_start[0]),
        .job_kind        (job_kinds[1:0]),
        .predict_step    (predict_steps[4:0]),
        .job_abort       (strobe_valid),
        .busy            (engine_busy[0]),
        .carrier_base    (carrier_base[23:0]),
        .restore_freq    (restore_freq[19:0]),
        .timing_base     (timing_base[31:0]),
        .restore_rate    (restore_rate[19:0]),
        .elapsed         (issue_elapsed[30:0]),
        .post_freq       (post_freq[19:0]),
        .cov_count       (cov_count),
        .convert_freq    (convert_freq),
        .convert_rate    (convert_rate),
        .carrier_p11     (carrier_p11),
        .carrier_p12     (carrier_p12),
        .carrier_p22     (carrier_p22),
        .timing_p11      (timing_p11),
        .timing_p12      (timing_p12),
        .timing_p22      (timing_p22),
        .carrier_q_phase (config_carrier_q_phase),
        .carrier_q_rate  (config_carrier_q_rate),
        .carrier_r       (config_carrier_r),
        .timing_q_phase  (config_timing_q_phase),
        .timing_q_rate   (config_timing_q_rate),
        .timing_r        (config_timing_r),
        .timing_gain     (config_timing_gain),
        .meas_locked     (block_locked),
        .meas_eps        (block_eps_q),
        .meas_mag        (block_mag_q),
        .meas_ted        (block_ted_q),
        .theta_valid     (theta_post),
        .theta           (theta_value),
        .freq_valid      (freq_post),
        .freq            (freq_value),
        .psi_valid       (unused_carrier_psi_valid),
        .psi             (unused_carrier_psi),
        .convert_valid   (unused_carrier_convert_valid),
        .convert_result  (unused_carrier_convert),
        .cov_valid       (carrier_cov_valid),
        .cov_p11         (carrier_cov_p11),
        .cov_p12         (carrier_cov_p12),
        .cov_p22         (carrier_cov_p22),
        .corr_valid      (carrier_corr_valid_out),
        .corr_apply      (carrier_corr_apply),
        .corr_rate       (carrier_corr_rate)
      );

      ptrk_engine #(
        .SERVE_CARRIER (0),
        .SERVE_TIMING  (1),
        .SERVE_CONVERT (1)
      ) u_timing_engine (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .job_start       (job_start[1]),
        .job_kind        (job_kinds[3:2]),
        .predict_step    (predict_steps[9:5]),
        .job_abort       (strobe_valid),
        .busy            (engine_busy[1]),
        .carrier_base    (carrier_base[47:24]),
        .restore_freq    (restore_freq[39:20]),
        .timing_base     (timing_base[63:32]),
        .restore_rate    (restore_rate[39:20]),
        .elapsed         (issue_elapsed[61:31]),
        .post_freq       (post_freq[39:20]),
        .cov_count       (cov_count),
        .convert_freq    (convert_freq),
        .convert_rate    (convert_rate),
        .carrier_p11     (carrier_p11),
        .carrier_p12     (carrier_p12),
        .carrier_p22     (carrier_p22),
        .timing_p11      (timing_p11),
        .timing_p12      (timing_p12),
        .timing_p22      (timing_p22),
        .carrier_q_phase (config_carrier_q_phase),
        .carrier_q_rate  (config_carrier_q_rate),
        .carrier_r       (config_carrier_r),
        .timing_q_phase  (config_timing_q_phase),
        .timing_q_rate   (config_timing_q_rate),
        .timing_r        (config_timing_r),
        .timing_gain     (config_timing_gain),
        .meas_locked     (block_locked),
        .meas_eps        (block_eps_q),
        .meas_mag        (block_mag_q),
        .meas_ted        (block_ted_q),
        .theta_valid     (unused_timing_theta_valid),
        .theta           (unused_timing_theta),
        .freq_valid      (unused_timing_freq_valid),
        .freq            (unused_timing_freq),
        .psi_valid       (psi_post),
        .psi             (psi_value),
        .convert_valid   (convert_post),
        .convert_result  (convert_value),
        .cov_valid       (timing_cov_valid),
        .cov_p11         (timing_cov_p11),
        .cov_p12         (timing_cov_p12),
        .cov_p22         (timing_cov_p22),
        .corr_valid      (timing_corr_valid_out),
        .corr_apply      (timing_corr_apply),
        .corr_rate       (timing_corr_rate_value)
      );

      assign carrier_cov_post = carrier_cov_valid[0];
      assign carrier_corr_post = carrier_corr_valid_out[0];
      assign timing_cov_post = timing_cov_valid[1];
      assign timing_corr_post = timing_corr_valid_out[1];
    end else begin : g_one_engine
      wire [1:0]  cov_valid;
      wire [21:0] cov_p11;
      wire [21:0] cov_p12;
      wire [13:0] cov_p22;
      wire [1:0]  corr_valid;
      wire [31:0] corr_apply;
      wire [19:0] corr_rate;

      ptrk_engine #(
        .SERVE_CARRIER (1),
        .SERVE_TIMING  (1),
        .SERVE_CONVERT (1)
      ) u_engine (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .job_start       (job_start[0]),
        .job_kind        (job_kinds[1:0]),
        .predict_step    (predict_steps[4:0]),
        .job_abort       (strobe_valid),
        .busy            (engine_busy[0]),
        .carrier_base    (carrier_base[23:0]),
        .restore_freq    (restore_freq[19:0]),
        .timing_base     (timing_base[31:0]),
        .restore_rate    (restore_rate[19:0]),
        .elapsed         (issue_elapsed[30:0]),
        .post_freq       (post_freq[19:0]),
        .cov_count       (cov_count),
        .convert_freq    (convert_freq),
        .convert_rate    (convert_rate),
        .carrier_p11     (carrier_p11),
        .carrier_p12     (carrier_p12),
        .carrier_p22     (carrier_p22),
        .timing_p11      (timing_p11),
        .timing_p12      (timing_p12),
        .timing_p22      (timing_p22),
        .carrier_q_phase (config_carrier_q_phase),
        .carrier_q_rate  (config_carrier_q_rate),
        .carrier_r       (config_carrier_r),
        .timing_q_phase  (config_timing_q_phase),
        .timing_q_rate   (config_timing_q_rate),
        .timing_r        (config_timing_r),
        .timing_gain     (config_timing_gain),
        .meas_locked     (block_locked),
        .meas_eps        (block_eps_q),
        .meas_mag        (block_mag_q),
        .meas_ted        (block_ted_q),
        .theta_valid     (theta_post),
        .theta           (theta_value),
        .freq_valid      (freq_post),
        .freq            (freq_value),
        .psi_valid       (psi_post),
        .psi             (psi_value),
        .convert_valid   (convert_post),
        .convert_result  (convert_value),
        .cov_valid       (cov_valid),
        .cov_p11         (cov_p11),
        .cov_p12         (cov_p12),
        .cov_p22         (cov_p22),
        .corr_valid      (corr_valid),
        .corr_apply      (corr_apply),
        .corr_rate       (corr_rate)
      );

      assign engine_busy[1] = 1'b0;
      assign carrier_cov_post = cov_valid[0];
      assign carrier_cov_p11 = cov_p11;
      assign carrier_cov_p12 = cov_p12;
      assign carrier_cov_p22 = cov_p22;
      assign timing_cov_post = cov_valid[1];
      assign timing_cov_p11 = cov_p11;
      assign timing_cov_p12 = cov_p12;
      assign timing_cov_p22 = cov_p22;
      assign carrier_corr_post = corr_valid[0];
      assign carrier_corr_apply = corr_apply;
      assign carrier_corr_rate = corr_rate;
      assign timing_corr_post = corr_valid[1];
      assign timing_corr_apply = corr_apply;
      assign timing_corr_rate_value = corr_rate;
    end
  endgenerate

  // waiting corrections, dropped at every strobe
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_corr_valid <= 1'b0;
      timing_corr_valid <= 1'b0;
      corr_flush <= 1'b0;
    end else begin
      corr_flush <= strobe_valid;

      if (strobe_valid)
        carrier_corr_valid <= 1'b0;
      else if (carrier_corr_post)
        carrier_corr_valid <= 1'b1;
      else if (carrier_corr_applied)
        carrier_corr_valid <= 1'b0;

      if (strobe_valid)
        timing_corr_valid <= 1'b0;
      else if (timing_corr_post)
        timing_corr_valid <= 1'b1;
      else if (timing_corr_applied)
        timing_corr_valid <= 1'b0;
    end
  end

  wire carrier_corr_clk;
  wire timing_corr_clk;

  ptrk_clock_gate u_carrier_corr_gate (
    .clk         (clk),
    .enable      (carrier_corr_post),
    .test_enable (scan_en),
    .gated_clk   (carrier_corr_clk)
  );

  ptrk_clock_gate u_timing_corr_gate (
    .clk         (clk),
    .enable      (timing_corr_post),
    .test_enable (scan_en),
    .gated_clk   (timing_corr_clk)
  );

  always @(posedge carrier_corr_clk) begin
    corr_phase <= carrier_corr_apply;
    carrier_corr_freq <= carrier_corr_rate;
  end

  always @(posedge timing_corr_clk) begin
    timing_corr_phase <= timing_corr_apply;
    timing_corr_rate <= timing_corr_rate_value;
  end

  // residual of the header block, one cycle after its carrier correction
  reg residual_due;

  wire header_unlocked = block_accept && block_header && !block_locked_now;
  wire [23:0] header_freq = {{4{carrier_corr_freq[19]}}, carrier_corr_freq};
  wire [23:0] header_offset = {header_freq[16:0], 7'd0} + {header_freq[17:0], 6'd0};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_due <= 1'b0;
      residual_valid <= 1'b0;
      residual_lock <= 1'b0;
    end else begin
      residual_due <= carrier_corr_post && block_header_q && !strobe_valid;
      residual_valid <= (residual_due && !strobe_valid) || header_unlocked;
      if (residual_due)
        residual_lock <= 1'b1;
      else if (header_unlocked)
        residual_lock <= 1'b0;
    end
  end

  wire residual_clk;

  ptrk_clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (residual_due | header_unlocked),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  always @(posedge residual_clk) begin
    if (residual_due) begin
      residual_phase <= corr_phase[31:8] - header_offset;
      residual_freq <= carrier_corr_freq;
    end else begin
      residual_phase <= 24'd0;
      residual_freq <= 20'd0;
    end
  end

endmodule
