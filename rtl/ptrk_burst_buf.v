module ptrk_burst_buf (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        der_valid,
  input  wire [11:0] der_i,
  input  wire [11:0] der_q,
  input  wire        der_start,
  input  wire        der_acq,
  input  wire        der_pilot,
  input  wire        der_predicted,
  input  wire        burst_end,

  input  wire        residual_valid,
  input  wire [23:0] residual_phase,
  input  wire [19:0] residual_freq,
  input  wire        residual_lock,

  output reg  [1:0]  buf_write,
  output reg  [8:0]  buf_write_addr,
  output reg  [31:0] buf_write_data,
  output reg  [1:0]  buf_read,
  output reg  [8:0]  buf_read_addr,
  input  wire [31:0] buf0_read_data,
  input  wire [31:0] buf1_read_data,

  input  wire        read_room,
  output wire        read_issue,
  output reg         read_valid,
  output reg  [23:0] read_sym,
  output reg  [7:0]  read_flags,
  output reg  [15:0] read_angle,

  output reg  [15:0] dropped_symbols,
  output reg  [15:0] dropped_tails
);

  // buffer state
  reg live;
  reg reader;
  reg [1:0] occupied;
  reg [9:0] fill0;
  reg [9:0] fill1;
  reg [1:0] ready;
  reg [1:0] unrefined;
  reg [1:0] refined_seen;
  reg [1:0] residual_known;

  wire [9:0] fill_live = live ? fill1 : fill0;
  wire [9:0] fill_other = live ? fill0 : fill1;
  wire [9:0] fill_reader = reader ? fill1 : fill0;

  // write side
  wire start = der_valid && der_start;
  wire full = !start && fill_live[9];
  wire write = der_valid && !full;
  wire drop = der_valid && full;
  wire target = start ? !live : live;
  wire tail = start && occupied[!live] && (fill_other != 10'd0);

  // a new burst takes the reader's buffer when the burst before last is still there
  wire reuse = start && (reader != live);

  reg [8:0] write_addr;
  reg drop_pending;

  wire [8:0] write_addr_now = start ? 9'd0 : write_addr;
  wire [7:0] write_flags = {der_acq, 1'b0, tail, drop_pending, 1'b0, der_predicted, der_pilot, der_start};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b1;
      drop_pending <= 1'b0;
      buf_write <= 2'b00;
    end else begin
      if (start)
        live <= !live;
      if (drop)
        drop_pending <= 1'b1;
      else if (write)
        drop_pending <= 1'b0;
      buf_write <= {write && target, write && !target};
    end
  end

  always @(posedge clk) begin
    if (start)
      write_addr <= 9'd1;
    else if (write)
      write_addr <= write_addr + 9'd1;
    buf_write_addr <= write_addr_now;
    buf_write_data <= {write_flags, der_q, der_i};
  end

  // readout order and start
  reg active;
  reg [8:0] read_addr;

  wire reader_ended = reader != live;
  wire finish = occupied[reader] && reader_ended && (start || fill_reader == 10'd0);
  wire begin_read = !active && occupied[reader] && ready[reader] && !reuse;

  assign read_issue = active && (fill_reader != 10'd0) && read_room && !reuse;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader <= 1'b0;
      active <= 1'b0;
      read_addr <= 9'd0;
    end else begin
      if (finish) begin
        reader <= !reader;
        active <= 1'b0;
        read_addr <= 9'd0;
      end else begin
        if (begin_read)
          active <= 1'b1;
        if (read_issue)
          read_addr <= read_addr + 9'd1;
      end
    end
  end

  // per-buffer fill and readiness
  wire [1:0] start_into = {start && !live, start && live};
  wire [1:0] write_into = {write && !start && live, write && !start && !live};
  wire [1:0] read_from = {read_issue && reader, read_issue && !reader};
  wire [1:0] finish_from = {finish && reader, finish && !reader};
  wire [1:0] full_now = {fill1[9], fill0[9]};

  // a burst ends at the next burst's first symbol, or at an ignored strobe
  wire [1:0] ended = {!live, live} | ({live, !live} & {2{burst_end}});
  wire [1:0] ready_now = occupied & (refined_seen | full_now | ended);

  // Each fill count is chosen among its outcomes with der_valid and der_start
  // last, because these come from the derotator's output registers across the
  // floorplan.
  wire issue_ready = active && (fill_reader != 10'd0) && read_room;
  wire [9:0] fill0_up = fill0 + 10'd1;
  wire [9:0] fill0_down = fill0 - 10'd1;
  wire [9:0] fill1_up = fill1 + 10'd1;
  wire [9:0] fill1_down = fill1 - 10'd1;

  wire reads0 = issue_ready && !reader;
  wire reads1 = issue_ready && reader;
  wire [9:0] fill0_idle = reads0 ? fill0_down : fill0;
  wire [9:0] fill1_idle = reads1 ? fill1_down : fill1;
  wire [9:0] fill0_written = reads0 ? fill0 : fill0_up;
  wire [9:0] fill1_written = reads1 ? fill1 : fill1_up;
  wire [9:0] fill0_symbol = (!live && !fill0[9]) ? fill0_written : fill0_idle;
  wire [9:0] fill1_symbol = (live && !fill1[9]) ? fill1_written : fill1_idle;
  wire [9:0] fill0_start = live ? 10'd1 : fill0_idle;
  wire [9:0] fill1_start = live ? fill1_idle : 10'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= 2'b00;
      fill0 <= 10'd0;
      fill1 <= 10'd0;
      ready <= 2'b00;
    end else begin
      occupied <= start_into | (occupied & ~finish_from);
      ready <= ~start_into & (ready | ready_now);

      if (start) begin
        fill0 <= fill0_start;
        fill1 <= fill1_start;
      end else if (der_valid) begin
        fill0 <= fill0_symbol;
        fill1 <= fill1_symbol;
      end else begin
        fill0 <= fill0_idle;
        fill1 <= fill1_idle;
      end
    end
  end

  // whether the correction was known when the burst became ready
  always @(posedge clk) begin
    refined_seen <= ~start_into & (refined_seen | (write_into & {2{!der_predicted}}));
    residual_known <= ~start_into & (residual_known | ({live, !live} & {2{residual_valid}}));
    unrefined <= (ready_now & ~ready & ~residual_known) | (~(ready_now & ~ready) & unrefined);
  end

  // header correction of each buffer's burst
  wire [1:0] residual_clk;
  reg [23:0] phase0;
  reg [19:0] freq0;
  reg lock0;
  reg [23:0] phase1;
  reg [19:0] freq1;
  reg lock1;

  ptrk_clock_gate u_residual0_gate (
    .clk         (clk),
    .enable      (residual_valid && !live),
    .test_enable (scan_en),
    .gated_clk   (residual_clk[0])
  );

  ptrk_clock_gate u_residual1_gate (
    .clk         (clk),
    .enable      (residual_valid && live),
    .test_enable (scan_en),
    .gated_clk   (residual_clk[1])
  );

  always @(posedge residual_clk[0]) begin
    phase0 <= residual_phase;
    freq0 <= residual_freq;
    lock0 <= residual_lock;
  end

  always @(posedge residual_clk[1]) begin
    phase1 <= residual_phase;
    freq1 <= residual_freq;
    lock1 <= residual_lock;
  end

  // correction and readout flags of the burst being read
  wire correct = !unrefined[reader] && (reader ? lock1 : lock0);
  wire begin_clk;
  reg [19:0] step;
  reg flag_unrefined;
  reg flag_lock;
  reg [23:0] rho;

  ptrk_clock_gate u_begin_gate (
    .clk         (clk),
    .enable      (begin_read),
    .test_enable (scan_en),
    .gated_clk   (begin_clk)
  );

  always @(posedge begin_clk) begin
    step <= correct ? (reader ? freq1 : freq0) : 20'd0;
    flag_unrefined <= unrefined[reader];
    flag_lock <= correct;
  end

  always @(posedge clk) begin
    if (begin_read)
      rho <= correct ? (reader ? phase1 : phase0) : 24'd0;
    else if (read_issue)
      rho <= rho + {{4{step[19]}}, step};
  end

  // read pipeline: request, macro, capture, out
  reg [2:0] read_pipe;
  reg [15:0] angle1;
  reg [15:0] angle2;
  reg [15:0] angle3;
  reg [1:0] flags1;
  reg [1:0] flags2;
  reg [1:0] flags3;
  reg from2;
  reg from3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_read <= 2'b00;
      read_pipe <= 3'd0;
      read_valid <= 1'b0;
    end else begin
      buf_read <= read_from;
      read_pipe <= {read_pipe[1:0], read_issue};
      read_valid <= read_pipe[2];
    end
  end

  wire [31:0] read_word = from3 ? buf1_read_data : buf0_read_data;

  always @(posedge clk) begin
    buf_read_addr <= read_addr;
    angle1 <= -rho[23:8];
    flags1 <= {flag_lock, flag_unrefined};
    angle2 <= angle1;
    flags2 <= flags1;
    from2 <= buf_read[1];
    angle3 <= angle2;
    flags3 <= flags2;
    from3 <= from2;
    read_sym <= read_word[23:0];
    read_flags <= {read_word[31], flags3[1], read_word[29:28], flags3[0], read_word[26] && !flags3[0], read_word[25:24]};
    read_angle <= angle3;
  end

  // drop counters
  wire symbols_clk;
  wire tails_clk;

  ptrk_clock_gate u_symbols_gate (
    .clk         (clk),
    .enable      (drop && dropped_symbols != 16'hffff),
    .test_enable (scan_en),
    .gated_clk   (symbols_clk)
  );

  ptrk_clock_gate u_tails_gate (
    .clk         (clk),
    .enable      (tail && dropped_tails != 16'hffff),
    .test_enable (scan_en),
    .gated_clk   (tails_clk)
  );

  always @(posedge symbols_clk or negedge rst_n) begin
    if (!rst_n)
      dropped_symbols <= 16'd0;
    else
      dropped_symbols <= dropped_symbols + 16'd1;
  end

  always @(posedge tails_clk or negedge rst_n) begin
    if (!rst_n)
      dropped_tails <= 16'd0;
    else
      dropped_tails <= dropped_tails + 16'd1;
  end

endmodule
