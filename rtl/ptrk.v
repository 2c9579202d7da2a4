module ptrk #(
  parameter NUM_ENGINES = 1
) (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        clk_fabric,
  input  wire        rst_fabric_n,

  input  wire [47:0] smp_data,
  input  wire        smp_valid,

  input  wire        bst_strobe,
  input  wire [7:0]  bst_beam,
  input  wire [23:0] bst_time,

  output wire [23:0] dec_sym,
  output wire [7:0]  dec_flags,
  output wire        dec_valid,
  input  wire [1:0]  dec_bp,

  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire [31:0] ahb_hrdata,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,

  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [8:0]  scan_in,
  output wire [8:0]  scan_out
);

  // resets
  wire core_rst_n;
  wire fabric_rst_n;

  ptrk_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  ptrk_reset_sync u_fabric_reset (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .scan_mode (scan_mode),
    .rst_out_n (fabric_rst_n)
  );

  // chains are stitched after placement, so scan_in stays open here
  assign scan_out = 9'd0;

  // input stage
  wire        strobe_valid;
  wire [7:0]  strobe_beam;
  wire [31:0] latest_time;
  wire        end_live;
  wire [31:0] end_last_time;
  wire        end_protocol_error;
  wire        strobe_accept;
  wire        word_valid;
  wire [47:0] word_data;
  wire        word_start;
  wire        word_acq;
  wire        burst_end;
  wire        hold_acq;

  ptrk_input u_input (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .smp_data           (smp_data),
    .smp_valid          (smp_valid),
    .bst_strobe         (bst_strobe),
    .bst_beam           (bst_beam),
    .bst_time           (bst_time),
    .strobe_valid       (strobe_valid),
    .strobe_beam        (strobe_beam),
    .latest_time        (latest_time),
    .end_live           (end_live),
    .end_last_time      (end_last_time),
    .end_protocol_error (end_protocol_error),
    .strobe_accept      (strobe_accept),
    .hold_acq           (hold_acq),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_start         (word_start),
    .word_acq           (word_acq),
    .burst_end          (burst_end)
  );

  // timing accumulator
  wire [31:0] hold_psi;
  wire [19:0] hold_rate;
  wire        hold_push;
  wire        start_loaded;
  wire        timing_corr_valid;
  wire [31:0] timing_corr_phase;
  wire [19:0] timing_corr_rate;
  wire [25:0] corr_index;
  wire        corr_flush;
  wire        timing_corr_applied;
  wire [31:0] live_psi;
  wire [19:0] live_rate;
  wire        tap_valid;
  wire [83:0] tap_window_i;
  wire [83:0] tap_window_q;
  wire [1:0]  tap_base;
  wire [15:0] tap_mu;
  wire        tap_start;
  wire        tap_acq;
  wire        tap_apply;

  ptrk_timing_nco u_timing_nco (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .word_valid          (word_valid),
    .word_data           (word_data),
    .word_start          (word_start),
    .word_acq            (word_acq),
    .hold_psi            (hold_psi),
    .hold_rate           (hold_rate),
    .hold_push           (hold_push),
    .start_loaded        (start_loaded),
    .timing_corr_valid   (timing_corr_valid),
    .corr_phase          (timing_corr_phase),
    .timing_corr_rate    (timing_corr_rate),
    .corr_index          (corr_index),
    .corr_flush          (corr_flush),
    .timing_corr_applied (timing_corr_applied),
    .live_psi            (live_psi),
    .live_rate           (live_rate),
    .tap_valid           (tap_valid),
    .tap_window_i        (tap_window_i),
    .tap_window_q        (tap_window_q),
    .tap_base            (tap_base),
    .tap_mu              (tap_mu),
    .tap_start           (tap_start),
    .tap_acq             (tap_acq),
    .tap_apply           (tap_apply)
  );

  // interpolator
  wire        lead_valid;
  wire        lead_start;
  wire        lead_apply;
  wire        sym_valid;
  wire [11:0] sym_i;
  wire [11:0] sym_q;
  wire        sym_start;
  wire        sym_acq;

  ptrk_farrow u_farrow (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .tap_valid    (tap_valid),
    .tap_window_i (tap_window_i),
    .tap_window_q (tap_window_q),
    .tap_base     (tap_base),
    .tap_mu       (tap_mu),
    .tap_start    (tap_start),
    .tap_acq      (tap_acq),
    .tap_apply    (tap_apply),
    .lead_valid   (lead_valid),
    .lead_start   (lead_start),
    .lead_apply   (lead_apply),
    .sym_valid    (sym_valid),
    .sym_i        (sym_i),
    .sym_q        (sym_q),
    .sym_start    (sym_start),
    .sym_acq      (sym_acq)
  );

  // carrier accumulator
  wire [23:0] hold_theta;
  wire [19:0] hold_freq;
  wire        carrier_corr_valid;
  wire [31:0] corr_phase;
  wire [19:0] carrier_corr_freq;
  wire        carrier_corr_applied;
  wire [23:0] live_theta;
  wire [19:0] live_freq;
  wire        rot_valid;
  wire [11:0] rot_i;
  wire [11:0] rot_q;
  wire [15:0] rot_angle;
  wire        rot_start;
  wire        rot_acq;

  ptrk_nco u_nco (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .ahead_valid          (lead_valid),
    .ahead_start          (lead_start),
    .ahead_apply          (lead_apply),
    .sym_valid            (sym_valid),
    .sym_i                (sym_i),
    .sym_q                (sym_q),
    .sym_start            (sym_start),
    .sym_acq              (sym_acq),
    .hold_theta           (hold_theta),
    .hold_freq            (hold_freq),
    .carrier_corr_valid   (carrier_corr_valid),
    .corr_phase           (corr_phase),
    .carrier_corr_freq    (carrier_corr_freq),
    .corr_flush           (corr_flush),
    .carrier_corr_applied (carrier_corr_applied),
    .live_theta           (live_theta),
    .live_freq            (live_freq),
    .rot_valid            (rot_valid),
    .rot_i                (rot_i),
    .rot_q                (rot_q),
    .rot_angle            (rot_angle),
    .rot_start            (rot_start),
    .rot_acq              (rot_acq)
  );

  // derotator
  wire        der_valid;
  wire [11:0] der_i;
  wire [11:0] der_q;
  wire        der_start;
  wire        der_acq;
  wire        der_pilot;
  wire        der_predicted;
  wire [25:0] der_index;

  ptrk_derotator u_derotator (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .rot_valid     (rot_valid),
    .rot_i         (rot_i),
    .rot_q         (rot_q),
    .rot_angle     (rot_angle),
    .rot_start     (rot_start),
    .rot_acq       (rot_acq),
    .der_valid     (der_valid),
    .der_i         (der_i),
    .der_q         (der_q),
    .der_start     (der_start),
    .der_acq       (der_acq),
    .der_pilot     (der_pilot),
    .der_predicted (der_predicted),
    .der_index     (der_index)
  );

  // pilot correlator
  wire        block_valid;
  wire        block_header;
  wire [15:0] block_eps;
  wire [21:0] block_mag;
  wire [22:0] block_ted;
  wire [16:0] block_number;

  ptrk_pilot_corr u_pilot_corr (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .der_valid         (der_valid),
    .der_i             (der_i),
    .der_q             (der_q),
    .der_start         (der_start),
    .der_index         (der_index),
    .block_valid       (block_valid),
    .block_header      (block_header),
    .block_eps         (block_eps),
    .block_mag         (block_mag),
    .block_ted         (block_ted),
    .block_number      (block_number)
  );

  // configuration copy in the core
  wire [15:0]  config_carrier_q_phase;
  wire [15:0]  config_carrier_q_rate;
  wire [15:0]  config_carrier_r;
  wire [15:0]  config_timing_q_phase;
  wire [15:0]  config_timing_q_rate;
  wire [15:0]  config_timing_r;
  wire [13:0]  config_carrier_p11_acq;
  wire [13:0]  config_carrier_p22_acq;
  wire [13:0]  config_timing_p11_acq;
  wire [13:0]  config_timing_p22_acq;
  wire [15:0]  config_lock_level;
  wire [15:0]  config_timing_gain;
  wire         enable_write;
  wire [2:0]   enable_index;
  wire [31:0]  enable_data;
  wire         configured;
  wire [15:0]  protocol_errors;
  wire [15:0]  ignored_strobes;
  wire [15:0]  bursts;
  wire [15:0]  dropped_symbols;
  wire [15:0]  dropped_tails;

  // context engine and state memories
  wire [7:0]   state_addr0;
  wire [5:0]   state_cs0;
  wire [5:0]   state_we0;
  wire [191:0] state_din0;
  wire [191:0] state_rdata0;
  wire         residual_valid;
  wire [23:0]  residual_phase;
  wire [19:0]  residual_freq;
  wire         residual_lock;

  ptrk_context #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_context (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .bst_strobe             (bst_strobe),
    .bst_beam               (bst_beam),
    .smp_valid              (smp_valid),
    .strobe_valid           (strobe_valid),
    .strobe_beam            (strobe_beam),
    .latest_time            (latest_time),
    .end_live               (end_live),
    .end_last_time          (end_last_time),
    .end_protocol_error     (end_protocol_error),
    .strobe_accept          (strobe_accept),
    .hold_acq               (hold_acq),
    .hold_psi               (hold_psi),
    .hold_rate              (hold_rate),
    .hold_push              (hold_push),
    .start_loaded           (start_loaded),
    .hold_theta             (hold_theta),
    .hold_freq              (hold_freq),
    .timing_corr_valid      (timing_corr_valid),
    .carrier_corr_valid     (carrier_corr_valid),
    .timing_corr_phase      (timing_corr_phase),
    .corr_phase             (corr_phase),
    .timing_corr_rate       (timing_corr_rate),
    .carrier_corr_freq      (carrier_corr_freq),
    .corr_index             (corr_index),
    .corr_flush             (corr_flush),
    .timing_corr_applied    (timing_corr_applied),
    .carrier_corr_applied   (carrier_corr_applied),
    .live_psi               (live_psi),
    .live_rate              (live_rate),
    .live_theta             (live_theta),
    .live_freq              (live_freq),
    .block_valid            (block_valid),
    .block_header           (block_header),
    .block_eps              (block_eps),
    .block_mag              (block_mag),
    .block_ted              (block_ted),
    .block_number           (block_number),
    .state_addr0            (state_addr0),
    .state_cs0              (state_cs0),
    .state_we0              (state_we0),
    .state_din0             (state_din0),
    .state_rdata0           (state_rdata0),
    .residual_valid         (residual_valid),
    .residual_phase         (residual_phase),
    .residual_freq          (residual_freq),
    .residual_lock          (residual_lock),
    .config_carrier_q_phase (config_carrier_q_phase),
    .config_carrier_q_rate  (config_carrier_q_rate),
    .config_carrier_r       (config_carrier_r),
    .config_timing_q_phase  (config_timing_q_phase),
    .config_timing_q_rate   (config_timing_q_rate),
    .config_timing_r        (config_timing_r),
    .config_carrier_p11_acq (config_carrier_p11_acq),
    .config_carrier_p22_acq (config_carrier_p22_acq),
    .config_timing_p11_acq  (config_timing_p11_acq),
    .config_timing_p22_acq  (config_timing_p22_acq),
    .config_lock_level      (config_lock_level),
    .config_timing_gain     (config_timing_gain),
    .enable_write           (enable_write),
    .enable_index           (enable_index),
    .enable_data            (enable_data),
    .configured             (configured),
    .protocol_errors        (protocol_errors),
    .ignored_strobes        (ignored_strobes),
    .bursts                 (bursts)
  );

  ptrk_sram_state u_state0 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .addr0   (state_addr0),
    .cs0     (state_cs0[0]),
    .we0     (state_we0[0]),
    .din0    (state_din0[31:0]),
    .rdata0  (state_rdata0[31:0])
  );

  ptrk_sram_state u_state1 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .addr0   (state_addr0),
    .cs0     (state_cs0[1]),
    .we0     (state_we0[1]),
    .din0    (state_din0[63:32]),
    .rdata0  (state_rdata0[63:32])
  );

  ptrk_sram_state u_state2 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .addr0   (state_addr0),
    .cs0     (state_cs0[2]),
    .we0     (state_we0[2]),
    .din0    (state_din0[95:64]),
    .rdata0  (state_rdata0[95:64])
  );

  ptrk_sram_state u_state3 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .addr0   (state_addr0),
    .cs0     (state_cs0[3]),
    .we0     (state_we0[3]),
    .din0    (state_din0[127:96]),
    .rdata0  (state_rdata0[127:96])
  );

  ptrk_sram_state u_state4 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .addr0   (state_addr0),
    .cs0     (state_cs0[4]),
    .we0     (state_we0[4]),
    .din0    (state_din0[159:128]),
    .rdata0  (state_rdata0[159:128])
  );

  ptrk_sram_state u_state5 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .addr0   (state_addr0),
    .cs0     (state_cs0[5]),
    .we0     (state_we0[5]),
    .din0    (state_din0[191:160]),
    .rdata0  (state_rdata0[191:160])
  );

  // burst buffers
  wire [1:0]  buf_write;
  wire [8:0]  buf_write_addr;
  wire [31:0] buf_write_data;
  wire [1:0]  buf_read;
  wire [8:0]  buf_read_addr;
  wire [31:0] buf0_read_data;
  wire [31:0] buf1_read_data;
  wire        read_room;
  wire        read_issue;
  wire        read_valid;
  wire [23:0] read_sym;
  wire [7:0]  read_flags;
  wire [15:0] read_angle;

  ptrk_burst_buf u_burst_buf (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .der_valid       (der_valid),
    .der_i           (der_i),
    .der_q           (der_q),
    .der_start       (der_start),
    .der_acq         (der_acq),
    .der_pilot       (der_pilot),
    .der_predicted   (der_predicted),
    .burst_end       (burst_end),
    .residual_valid  (residual_valid),
    .residual_phase  (residual_phase),
    .residual_freq   (residual_freq),
    .residual_lock   (residual_lock),
    .buf_write       (buf_write),
    .buf_write_addr  (buf_write_addr),
    .buf_write_data  (buf_write_data),
    .buf_read        (buf_read),
    .buf_read_addr   (buf_read_addr),
    .buf0_read_data  (buf0_read_data),
    .buf1_read_data  (buf1_read_data),
    .read_room       (read_room),
    .read_issue      (read_issue),
    .read_valid      (read_valid),
    .read_sym        (read_sym),
    .read_flags      (read_flags),
    .read_angle      (read_angle),
    .dropped_symbols (dropped_symbols),
    .dropped_tails   (dropped_tails)
  );

  ptrk_sram_buffer u_buf0 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .write      (buf_write[0]),
    .write_addr (buf_write_addr),
    .write_data (buf_write_data),
    .read       (buf_read[0]),
    .read_addr  (buf_read_addr),
    .read_data  (buf0_read_data)
  );

  ptrk_sram_buffer u_buf1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .write      (buf_write[1]),
    .write_addr (buf_write_addr),
    .write_data (buf_write_data),
    .read       (buf_read[1]),
    .read_addr  (buf_read_addr),
    .read_data  (buf1_read_data)
  );

  // output stage
  ptrk_output u_output (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .read_issue (read_issue),
    .read_room  (read_room),
    .read_valid (read_valid),
    .read_sym   (read_sym),
    .read_flags (read_flags),
    .read_angle (read_angle),
    .dec_bp     (dec_bp),
    .dec_valid  (dec_valid),
    .dec_sym    (dec_sym),
    .dec_flags  (dec_flags)
  );

  // configuration and status
  wire         config_valid;
  wire [4:0]   config_index;
  wire [31:0]  config_data;
  wire [79:0]  status_word;
  wire         config_load;
  wire [4:0]   config_load_index;
  wire [31:0]  config_load_data;
  wire         config_ready;
  wire         config_busy;
  wire [79:0]  fabric_status;
  wire         core_in_reset;

  ptrk_core_regs u_core_regs (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .config_valid           (config_valid),
    .config_index           (config_index),
    .config_data            (config_data),
    .config_carrier_q_phase (config_carrier_q_phase),
    .config_carrier_q_rate  (config_carrier_q_rate),
    .config_carrier_r       (config_carrier_r),
    .config_timing_q_phase  (config_timing_q_phase),
    .config_timing_q_rate   (config_timing_q_rate),
    .config_timing_r        (config_timing_r),
    .config_carrier_p11_acq (config_carrier_p11_acq),
    .config_carrier_p22_acq (config_carrier_p22_acq),
    .config_timing_p11_acq  (config_timing_p11_acq),
    .config_timing_p22_acq  (config_timing_p22_acq),
    .config_lock_level      (config_lock_level),
    .config_timing_gain     (config_timing_gain),
    .enable_write           (enable_write),
    .enable_index           (enable_index),
    .enable_data            (enable_data),
    .configured             (configured),
    .protocol_errors        (protocol_errors),
    .ignored_strobes        (ignored_strobes),
    .dropped_symbols        (dropped_symbols),
    .dropped_tails          (dropped_tails),
    .bursts                 (bursts),
    .status_word            (status_word)
  );

  ptrk_cdc_config u_cdc_config (
    .fabric_clk    (clk_fabric),
    .fabric_rst_n  (fabric_rst_n),
    .core_clk      (clk_core),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .load          (config_load),
    .load_index    (config_load_index),
    .load_data     (config_load_data),
    .core_in_reset (core_in_reset),
    .ready         (config_ready),
    .busy          (config_busy),
    .config_valid  (config_valid),
    .config_index  (config_index),
    .config_data   (config_data)
  );

  ptrk_cdc_status u_cdc_status (
    .core_clk      (clk_core),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (clk_fabric),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (scan_en),
    .status_word   (status_word),
    .status        (fabric_status),
    .core_in_reset (core_in_reset)
  );

  ptrk_regfile u_regfile (
    .clk               (clk_fabric),
    .rst_n             (fabric_rst_n),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .core_in_reset     (core_in_reset),
    .status            (fabric_status),
    .config_ready      (config_ready),
    .config_busy       (config_busy),
    .config_load       (config_load),
    .config_load_index (config_load_index),
    .config_load_data  (config_load_data)
  );

endmodule
