module ptrk_context_scan (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [31:0] latest_time,

  output reg  [7:0]  scan_beam,

  // port 0 read of words 4 and 5
  output wire        read_request,
  input  wire        read_grant,
  input  wire [31:0] flags_word,
  input  wire [31:0] time_word,

  // port 0 write of word 4
  output wire        write_request,
  input  wire        write_grant,
  output wire [31:0] write_data,

  // port 0 writes by others
  input  wire        port0_write,
  input  wire [7:0]  port0_beam
);

  localparam [2:0] WAIT = 3'd0;
  localparam [2:0] READ = 3'd1;
  localparam [2:0] READ_WAIT1 = 3'd2;
  localparam [2:0] READ_WAIT2 = 3'd3;
  localparam [2:0] CHECK = 3'd4;
  localparam [2:0] DECIDE = 3'd5;
  localparam [2:0] WRITE = 3'd6;

  reg [2:0] state;
  reg [2:0] interval;
  reg       overwritten;
  reg       expire_q;
  reg [31:0] flags_held;

  // the next beam is registered every cycle, which keeps the incrementer off the grant path.
  // it is current again long before the scan leaves WAIT.
  reg [7:0] scan_beam_next;

  wire [31:0] age = latest_time - time_word;
  wire        expire = !flags_word[28] && age[31];
  wire        hit = port0_write && port0_beam == scan_beam;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT;
      interval <= 3'd0;
      scan_beam <= 8'd0;
      scan_beam_next <= 8'd1;
      overwritten <= 1'b0;
      expire_q <= 1'b0;
    end else begin
      scan_beam_next <= scan_beam + 8'd1;

      case (state)
        WAIT: begin
          interval <= interval + 3'd1;
          if (interval == 3'd7)
            state <= READ;
        end
        READ: begin
          overwritten <= hit;
          if (read_grant)
            state <= READ_WAIT1;
        end
        READ_WAIT1: begin
          overwritten <= overwritten | hit;
          state <= READ_WAIT2;
        end
        READ_WAIT2: begin
          overwritten <= overwritten | hit;
          state <= CHECK;
        end
        CHECK: begin
          overwritten <= overwritten | hit;
          expire_q <= expire;
          state <= DECIDE;
        end
        DECIDE: begin
          overwritten <= overwritten | hit;
          if (expire_q) begin
            state <= WRITE;
          end else begin
            scan_beam <= scan_beam_next;
            state <= WAIT;
          end
        end
        WRITE: begin
          overwritten <= overwritten | hit;
          if (write_grant || overwritten || hit) begin
            scan_beam <= scan_beam_next;
            state <= WAIT;
          end
        end
        default: begin
          state <= WAIT;
        end
      endcase
    end
  end

  // a strobe's read replaces port 0's read data before the flag write, so the flag word is held
  always @(posedge clk) begin
    if (state == CHECK)
      flags_held <= flags_word;
  end

  // the flag write is dropped if port 0 wrote the beam since the read
  assign read_request = state == READ;
  assign write_request = state == WRITE && !overwritten;
  assign write_data = flags_held | 32'h1000_0000;

endmodule
