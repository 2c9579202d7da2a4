module ptrk_timing_nco (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        word_valid,
  input  wire [47:0] word_data,
  input  wire        word_start,
  input  wire        word_acq,

  input  wire [31:0] hold_psi,
  input  wire [19:0] hold_rate,
  input  wire        hold_push,
  output wire        start_loaded,

  input  wire        timing_corr_valid,
  input  wire [31:0] corr_phase,
  input  wire [19:0] timing_corr_rate,
  input  wire [25:0] corr_index,
  input  wire        corr_flush,
  output reg         timing_corr_applied,

  output wire [31:0] live_psi,
  output wire [19:0] live_rate,

  output wire        tap_valid,
  output wire [83:0] tap_window_i,
  output wire [83:0] tap_window_q,
  output wire [1:0]  tap_base,
  output wire [15:0] tap_mu,
  output wire        tap_start,
  output wire        tap_acq,
  output wire        tap_apply
);

  // The incoming word and the holding values are registered here before any
  // logic, because they come from other channels of the floorplan.
  reg        entry_valid;
  reg [47:0] entry_data;
  reg        entry_start;
  reg        entry_acq;
  reg [31:0] restored_psi;
  reg [19:0] restored_rate;
  reg [1:0]  hold_carry;
  reg [33:0] offset_hold;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_start <= 1'b0;
      entry_acq <= 1'b0;
    end else begin
      entry_valid <= word_valid;
      entry_start <= word_start;
      entry_acq <= word_acq;
    end
  end

  always @(posedge clk) begin
    entry_data <= word_data;
  end

  // The holding values of a switch arrive once, in order, and the restored
  // registers keep them until their start word is loaded. A second entry holds
  // the next switch's values when its strobe came a few words after the last.
  reg        restored_full;
  reg        queued_full;
  reg [31:0] queued_psi;
  reg [19:0] queued_rate;

  wire from_queue = start_loaded && queued_full;
  wire to_restored = from_queue || (hold_push && (!restored_full || start_loaded));
  wire to_queue = hold_push && (from_queue || !to_restored);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restored_full <= 1'b0;
      queued_full <= 1'b0;
    end else begin
      restored_full <= to_restored || (restored_full && !start_loaded);
      queued_full <= to_queue || (queued_full && !from_queue);
    end
  end

  // The step's carry and the first offset of a starting word are formed from
  // the holding values on their way in, to keep both adders out of the loop.
  wire [31:0] incoming_psi = from_queue ? queued_psi : hold_psi;
  wire [19:0] incoming_rate = from_queue ? queued_rate : hold_rate;
  wire [33:0] hold_sum = {2'b00, incoming_psi} + {{14{incoming_rate[19]}}, incoming_rate};

  wire restored_clk;
  wire queued_clk;

  ptrk_clock_gate u_restored_gate (
    .clk         (clk),
    .enable      (to_restored),
    .test_enable (scan_en),
    .gated_clk   (restored_clk)
  );

  ptrk_clock_gate u_queued_gate (
    .clk         (clk),
    .enable      (to_queue),
    .test_enable (scan_en),
    .gated_clk   (queued_clk)
  );

  always @(posedge restored_clk) begin
    restored_psi <= incoming_psi;
    restored_rate <= incoming_rate;
    hold_carry <= hold_sum[33:32];
    offset_hold <= {2'b01, 32'd0} - {2'b00, incoming_psi};
  end

  always @(posedge queued_clk) begin
    queued_psi <= hold_psi;
    queued_rate <= hold_rate;
  end

  // input fifo, head in slot 0
  reg [49:0] slot0;
  reg [49:0] slot1;
  reg [49:0] slot2;
  reg [49:0] slot3;
  reg [2:0]  fifo_count;

  // The head word is kept in its own register beside the fifo, so that the taps
  // and the start tag leave from flops instead of through the fifo select.
  reg         head_valid;
  reg         head_start;
  reg         head_acq;
  reg  [47:0] head_data;

  wire        head_from_fifo = fifo_count != 3'd0;
  wire [49:0] incoming = {entry_start, entry_acq, entry_data};

  // timing accumulator
  reg [31:0] psi;
  reg [19:0] rate;
  reg        second_pending;
  reg [15:0] second_mu;
  reg [1:0]  second_base;

  // a correction enters the sum of the word after the one that gives the
  // symbol before its apply index, precomputed as phase_due, rate_due and offset_due
  reg        due;
  reg [33:0] phase_due;
  reg [19:0] rate_due;

  wire load = head_start && !second_pending;

  assign start_loaded = head_valid && load;
  wire pending = !second_pending && !load && due && timing_corr_valid;
  wire apply = head_valid && pending;

  // The sources are selected without head_valid, which only gates the updates,
  // to keep the fifo state off the adders.
  reg [33:0] phase_now;
  reg [19:0] rate_now;

  always @* begin
    if (load) begin
      phase_now = {2'b00, restored_psi};
      rate_now = restored_rate;
    end else if (pending) begin
      phase_now = phase_due;
      rate_now = rate_due;
    end else begin
      phase_now = {2'b00, psi};
      rate_now = rate;
    end
  end

  wire [33:0] rate_wide = {{14{rate_now[19]}}, rate_now};
  wire [33:0] step = phase_now + rate_wide;

  // Bits 33:32 of the step decide zero, one or two symbols, so all three
  // sources keep them in registers: psi's loaded a word ahead with
  // (p + 2r) - (p + r) in two bits, the due one with the correction's sum.
  reg  [1:0]  carry_next;
  reg  [1:0]  carry_due;
  wire [33:0] step_twice = phase_now + {rate_wide[32:0], 1'b0};
  wire [1:0]  carry = load ? hold_carry : (pending ? carry_due : carry_next);
  wire        no_symbol = carry[1];
  wire        two_symbols = !carry[1] && carry[0];

  // offset u1 = 2^32 - p, kept ready beside psi and phase_due
  reg  [33:0] offset_next;
  reg  [33:0] offset_due;
  wire [33:0] offset = load ? offset_hold : (pending ? offset_due : offset_next);

  // The tap base b = floor(2 u1 / 2^32) runs from -1 to 2 and goes out as b + 1.
  wire [2:0]  first_base_signed = offset[33:31] + 3'd1;
  wire [1:0]  first_base = first_base_signed[1:0];
  wire [15:0] first_mu = offset[30:15];

  // next offset 2^32 - (p + r) mod 2^32, summed from p and r beside the step
  wire [33:0] offset_step = {2'b01, 32'd0} - phase_now - rate_wide;

  wire emit = head_valid && (second_pending || !no_symbol);
  wire consume = head_valid && (second_pending || !two_symbols);
  wire advance = head_valid && !second_pending;

  // symbol index and burst start
  reg [25:0] index;
  reg        start_pending;

  wire [25:0] index_now = load ? 26'd0 : index;
  wire [25:0] index_next = index_now + 26'd1;
  wire [25:0] index_after = index_now + 26'd2;

  wire gives_last = (!no_symbol && index_next == corr_index) || (two_symbols && index_after == corr_index);
  wire set_due = advance && timing_corr_valid && !corr_flush && gives_last;

  // next word's sum with the correction, kept apart from the live psi
  wire [33:0] corr_wide = {{2{corr_phase[31]}}, corr_phase};
  wire [33:0] phase_sum = phase_now + rate_wide + corr_wide;
  wire [33:0] offset_sum = {2'b01, 32'd0} - phase_now - rate_wide - corr_wide;

  wire signed [20:0] rate_sum = $signed({rate_now[19], rate_now}) + $signed({timing_corr_rate[19], timing_corr_rate});
  reg  [19:0] rate_corrected;

  always @* begin
    if (rate_sum > 21'sd524287)
      rate_corrected = 20'h7ffff;
    else if (rate_sum < -21'sd524288)
      rate_corrected = 20'h80000;
    else
      rate_corrected = rate_sum[19:0];
  end

  wire [33:0] due_step = phase_now + rate_wide + corr_wide + {{14{rate_corrected[19]}}, rate_corrected};

  always @(posedge clk) begin
    if (advance) begin
      psi <= step[31:0];
      rate <= rate_now;
      carry_next <= step_twice[33:32] - carry;
      offset_next <= {offset_step[33:32] + carry, offset_step[31:0]};
    end
  end

  // the correction's sums, loaded only by the word that makes it due
  wire due_clk;

  ptrk_clock_gate u_due_gate (
    .clk         (clk),
    .enable      (set_due),
    .test_enable (scan_en),
    .gated_clk   (due_clk)
  );

  always @(posedge due_clk) begin
    phase_due <= {phase_sum[33:32] - carry, phase_sum[31:0]};
    rate_due <= rate_corrected;
    offset_due <= {offset_sum[33:32] + carry, offset_sum[31:0]};
    carry_due <= due_step[33:32] - carry;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due <= 1'b0;
      second_pending <= 1'b0;
      start_pending <= 1'b0;
      index <= 26'd0;
      timing_corr_applied <= 1'b0;
    end else begin
      if (corr_flush)
        due <= 1'b0;
      else if (advance)
        due <= set_due;
      if (head_valid)
        second_pending <= !second_pending && two_symbols;
      if (emit)
        start_pending <= 1'b0;
      else if (advance && load)
        start_pending <= 1'b1;
      if (emit)
        index <= index_next;
      else if (advance && load)
        index <= 26'd0;
      timing_corr_applied <= apply;
    end
  end

  // mu of the second symbol, loaded only by words that give two
  wire second_clk;

  ptrk_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (advance && two_symbols),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always @(posedge second_clk) begin
    second_mu <= first_mu;
    second_base <= first_base + 2'd2;
  end

  // three words before the head, of the oldest only its later sample
  reg [47:0] previous;
  reg [47:0] earlier;
  reg [23:0] oldest;

  wire window_clk;

  ptrk_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (consume),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= 48'd0;
      earlier <= 48'd0;
      oldest <= 24'd0;
    end else begin
      previous <= head_data;
      earlier <= previous;
      oldest <= earlier[47:24];
    end
  end

  // The fifo's next state is prepared for both outcomes of consume from the
  // count alone, and consume picks one as it settles. The entry word goes to
  // slot k when the count is k (kept) or k + 1 (popped), so the data select
  // does not wait for consume.
  wire       fifo_full = fifo_count == 3'd4;

  wire [2:0] count_kept = (entry_valid && !fifo_full) ? fifo_count + 3'd1 : fifo_count;
  wire [2:0] count_popped = (!head_from_fifo || entry_valid) ? fifo_count : fifo_count - 3'd1;
  wire [2:0] count_next = consume ? count_popped : count_kept;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fifo_count <= 3'd0;
    else
      fifo_count <= count_next;
  end

  // next head, from slot 0 or 1, the entry register or the input word
  wire [49:0] arriving = {word_start, word_acq, word_data};
  wire [49:0] head_kept = head_from_fifo ? slot0 : (entry_valid ? incoming : arriving);
  wire [49:0] head_popped = (fifo_count > 3'd1) ? slot1 : ((fifo_count == 3'd1 && entry_valid) ? incoming : arriving);
  wire [49:0] head_next = consume ? head_popped : head_kept;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_start <= 1'b0;
      head_acq <= 1'b0;
    end else begin
      head_valid <= count_next != 3'd0 || word_valid;
      head_start <= head_next[49];
      head_acq <= head_next[48];
    end
  end

  always @(posedge clk) begin
    head_data <= head_next[47:0];
  end

  wire [3:0] load_kept;
  wire [3:0] load_popped;
  wire [3:0] slot_load;
  wire [2:0] slot_write;
  wire [3:0] slot_clk;

  assign load_kept[0] = entry_valid && fifo_count == 3'd0;
  assign load_kept[1] = entry_valid && fifo_count == 3'd1;
  assign load_kept[2] = entry_valid && fifo_count == 3'd2;
  assign load_kept[3] = entry_valid && fifo_count == 3'd3;

  assign load_popped[0] = fifo_count > 3'd0;
  assign load_popped[1] = fifo_count > 3'd1;
  assign load_popped[2] = fifo_count > 3'd2;
  assign load_popped[3] = entry_valid && fifo_full;

  assign slot_load = consume ? load_popped : load_kept;

  assign slot_write[0] = entry_valid && (fifo_count == 3'd0 || fifo_count == 3'd1);
  assign slot_write[1] = entry_valid && (fifo_count == 3'd1 || fifo_count == 3'd2);
  assign slot_write[2] = entry_valid && (fifo_count == 3'd2 || fifo_count == 3'd3);

  ptrk_clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (slot_load[0]),
    .test_enable (scan_en),
    .gated_clk   (slot_clk[0])
  );

  ptrk_clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (slot_load[1]),
    .test_enable (scan_en),
    .gated_clk   (slot_clk[1])
  );

  ptrk_clock_gate u_slot2_gate (
    .clk         (clk),
    .enable      (slot_load[2]),
    .test_enable (scan_en),
    .gated_clk   (slot_clk[2])
  );

  ptrk_clock_gate u_slot3_gate (
    .clk         (clk),
    .enable      (slot_load[3]),
    .test_enable (scan_en),
    .gated_clk   (slot_clk[3])
  );

  always @(posedge slot_clk[0]) begin
    slot0 <= slot_write[0] ? incoming : slot1;
  end

  always @(posedge slot_clk[1]) begin
    slot1 <= slot_write[1] ? incoming : slot2;
  end

  always @(posedge slot_clk[2]) begin
    slot2 <= slot_write[2] ? incoming : slot3;
  end

  always @(posedge slot_clk[3]) begin
    slot3 <= incoming;
  end

  // outputs
  assign live_psi = psi;
  assign live_rate = rate;

  assign tap_valid = emit;
  assign tap_window_i = {head_data[35:24], head_data[11:0], previous[35:24], previous[11:0], earlier[35:24], earlier[11:0], oldest[11:0]};
  assign tap_window_q = {head_data[47:36], head_data[23:12], previous[47:36], previous[23:12], earlier[47:36], earlier[23:12], oldest[23:12]};
  assign tap_base = second_pending ? second_base : first_base;
  assign tap_mu = second_pending ? second_mu : first_mu;
  assign tap_start = load || start_pending;
  assign tap_acq = head_acq;

  // the carrier accumulator takes its correction at the symbol marked here
  assign tap_apply = index_now == corr_index;

endmodule
