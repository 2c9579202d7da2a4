module ptrk_input (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire [47:0] smp_data,
  input  wire        smp_valid,
  input  wire        bst_strobe,
  input  wire [7:0]  bst_beam,
  input  wire [23:0] bst_time,

  output wire        strobe_valid,
  output wire [7:0]  strobe_beam,
  output wire [31:0] latest_time,
  output wire        end_live,
  output wire [31:0] end_last_time,
  output wire        end_protocol_error,
  input  wire        strobe_accept,
  input  wire        hold_acq,

  output wire        word_valid,
  output wire [47:0] word_data,
  output wire        word_start,
  output wire        word_acq,
  output wire        burst_end
);

  localparam STAGES = 10;
  localparam MIN_WORDS = 256;
  localparam GUARD = 96;
  localparam END_DELAY = 30;

  // boundary registers
  reg        valid_in;
  reg        strobe_in;
  reg [47:0] data_in;
  reg [7:0]  beam_in;
  reg [23:0] time_in;

  wire strobe_port = bst_strobe && smp_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
      strobe_in <= 1'b0;
    end else begin
      valid_in <= smp_valid;
      strobe_in <= strobe_port;
    end
  end

  wire data_in_clk;
  wire strobe_in_clk;

  ptrk_clock_gate u_data_in_gate (
    .clk         (clk),
    .enable      (smp_valid),
    .test_enable (scan_en),
    .gated_clk   (data_in_clk)
  );

  ptrk_clock_gate u_strobe_in_gate (
    .clk         (clk),
    .enable      (strobe_port),
    .test_enable (scan_en),
    .gated_clk   (strobe_in_clk)
  );

  always @(posedge data_in_clk) begin
    data_in <= smp_data;
  end

  always @(posedge strobe_in_clk) begin
    beam_in <= bst_beam;
    time_in <= bst_time;
  end

  // time extension: the upper byte counts strobes whose time went backwards
  reg  [23:0] previous_time;
  reg  [7:0]  wraps;

  wire        wrapped = time_in < previous_time;
  wire [7:0]  wraps_now = wraps + {7'd0, wrapped};

  wire extension_clk;

  ptrk_clock_gate u_extension_gate (
    .clk         (clk),
    .enable      (strobe_in),
    .test_enable (scan_en),
    .gated_clk   (extension_clk)
  );

  always @(posedge extension_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_time <= 24'd0;
      wraps <= 8'd0;
    end else begin
      previous_time <= time_in;
      wraps <= wraps_now;
    end
  end

  assign strobe_valid = strobe_in;
  assign strobe_beam = beam_in;
  wire [31:0] strobe_time = {wraps_now, time_in};
  assign latest_time = {wraps, previous_time};

  // delay line, one register per cycle after the boundary register
  reg [48*(STAGES-1)-1:0] line_data;
  reg [STAGES-2:0]        line_valid;
  reg                     line_strobe;
  reg [STAGES-2:1]        line_start;
  reg [STAGES-2:3]        line_acq;

  always @(posedge clk) begin
    line_data <= {line_data[48*(STAGES-2)-1:0], data_in};
  end

  // words outside accepted bursts are dropped as the accept arrives
  reg running;

  wire keep = line_strobe ? strobe_accept : running;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      line_strobe <= 1'b0;
      line_valid <= {(STAGES-1){1'b0}};
    end else begin
      if (strobe_in)
        running <= 1'b0;
      else if (line_strobe)
        running <= strobe_accept;
      line_strobe <= strobe_in;
      line_valid <= {line_valid[STAGES-3:1], line_valid[0] && keep, valid_in};
    end
  end

  // start and acquisition tags, the latter once the context engine knows it
  // hold_acq is read in cycle 4, before a strobe in the next cycle can restore its own.
  reg burst_acq;

  wire acq_now = line_start[2] ? hold_acq : burst_acq;

  always @(posedge clk) begin
    line_start <= {line_start[STAGES-3:1], line_strobe && strobe_accept};
    if (line_valid[2] && line_start[2])
      burst_acq <= hold_acq;
    line_acq <= {line_acq[STAGES-3:3], acq_now};
  end

  assign word_valid = line_valid[STAGES-2];
  assign word_data = line_data[48*(STAGES-1)-1:48*(STAGES-2)];
  assign word_start = word_valid && line_start[STAGES-2];
  assign word_acq = word_valid && line_acq[STAGES-2];

  // length and guard of the running burst
  reg [8:0]  word_count;
  reg [6:0]  idle_count;
  reg [31:0] last_time;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= 9'd0;
      idle_count <= 7'd0;
    end else begin
      if (strobe_in)
        word_count <= 9'd1;
      else if (valid_in && word_count != MIN_WORDS)
        word_count <= word_count + 9'd1;
      if (valid_in)
        idle_count <= 7'd0;
      else if (idle_count != GUARD)
        idle_count <= idle_count + 7'd1;
    end
  end

  always @(posedge clk) begin
    if (strobe_in)
      last_time <= strobe_time;
    else if (valid_in)
      last_time <= last_time + 32'd1;
  end

  assign end_live = keep;
  assign end_last_time = last_time;
  assign end_protocol_error = keep && (word_count != MIN_WORDS || idle_count != GUARD);

  // end of an accepted burst at an ignored strobe, for the burst buffers
  // The pulse comes in cycle 32, after the ended burst's first symbol has reached the
  // buffers even if the burst is a single word. An accepted strobe before then cancels
  // it, because the new burst's first symbol ends the old burst in the buffers.
  reg       live_at_strobe;
  reg [4:0] end_delay;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_at_strobe <= 1'b0;
      end_delay <= 5'd0;
    end else begin
      live_at_strobe <= keep;
      if (line_strobe && strobe_accept)
        end_delay <= 5'd0;
      else if (line_strobe && live_at_strobe)
        end_delay <= END_DELAY;
      else if (end_delay != 5'd0)
        end_delay <= end_delay - 5'd1;
    end
  end

  assign burst_end = end_delay == 5'd1;

endmodule
