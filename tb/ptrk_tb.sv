`timescale 1ns/1ps

module ptrk_tb;

  localparam integer STIM_DEPTH = 524288;
  localparam integer EXPECT_DEPTH = 524288;
  localparam integer CONFIG_DEPTH = 4096;
  localparam integer OP_DEPTH = 256;
  localparam integer WAIT_LIMIT = 4000;
  localparam [31:0] ID_VALUE = 32'h5054_524B;
  localparam real DRIVE_DELAY = 1.0;
  localparam integer OUTCOME_LIMIT = 8;
  localparam integer OUTCOME_DEPTH = 65536;

  localparam [1:0] GO = 2'd0;
  localparam [1:0] ONE_MORE = 2'd1;
  localparam [1:0] STOP = 2'd2;
  localparam [1:0] STOP_ALSO = 2'd3;

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] BUSY = 2'd1;
  localparam [1:0] NONSEQ = 2'd2;
  localparam [1:0] SEQ = 2'd3;

  localparam [1:0] TO_DUT = 2'd0;
  localparam [1:0] TO_OTHER = 2'd1;
  localparam [1:0] TO_NONE = 2'd2;

  localparam [1:0] OKAY = 2'd0;
  localparam [1:0] ERROR = 2'd1;
  localparam [1:0] EITHER = 2'd2;

  localparam [11:0] ID = 12'h000;
  localparam [11:0] STATUS = 12'h004;
  localparam [11:0] CARRIER_Q_PHASE = 12'h010;
  localparam [11:0] CARRIER_Q_RATE = 12'h014;
  localparam [11:0] CARRIER_R = 12'h018;
  localparam [11:0] TIMING_Q_PHASE = 12'h01C;
  localparam [11:0] BEAM_ENABLE0 = 12'h080;
  localparam [11:0] PROTOCOL_ERRORS = 12'h100;
  localparam [11:0] BURSTS = 12'h110;
  localparam [11:0] UNMAPPED = 12'h200;

  reg clk_core;
  reg clk_fabric;
  reg rst_core_n;
  reg rst_fabric_n;
  reg [47:0] smp_data;
  reg smp_valid;
  reg bst_strobe;
  reg [7:0] bst_beam;
  reg [23:0] bst_time;
  wire [23:0] dec_sym;
  wire [7:0] dec_flags;
  wire dec_valid;
  reg [1:0] dec_bp;
  reg ahb_hsel;
  reg [11:0] ahb_haddr;
  reg [1:0] ahb_htrans;
  reg ahb_hwrite;
  reg [2:0] ahb_hsize;
  reg [31:0] ahb_hwdata;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [8:0] scan_out;

  ptrk dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .bst_strobe(bst_strobe),
    .bst_beam(bst_beam),
    .bst_time(bst_time),
    .dec_sym(dec_sym),
    .dec_flags(dec_flags),
    .dec_valid(dec_valid),
    .dec_bp(dec_bp),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // clocks
  real core_period;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.121;
    clk_core = 1'b0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // clk_fabric starts 3.7 ns late so that its edges drift against clk_core
  initial begin
    clk_fabric = 1'b0;
    #3.7;
    forever #10.0 clk_fabric = ~clk_fabric;
  end

  // run state
  string test_name;
  string case_name;
  integer seed;
  reg [7:0] beam_mask;
  integer compared_total;
  integer watchdog_limit;

  reg [81:0] stimulus [0:STIM_DEPTH-1];
  reg [31:0] expected [0:EXPECT_DEPTH-1];
  reg [31:0] configuration [0:CONFIG_DEPTH-1];
  reg [31:0] meta [0:7];
  reg [31:0] midwrites [0:CONFIG_DEPTH-1];
  integer midwrite_count;
  reg [31:0] expected_before [0:EXPECT_DEPTH-1];
  reg [31:0] meta_before [0:7];
  integer expected_before_count;
  reg [31:0] outcome_expected [0:OUTCOME_LIMIT-1][0:OUTCOME_DEPTH-1];
  reg [31:0] outcome_meta [0:OUTCOME_LIMIT-1][0:7];
  integer outcome_length [0:OUTCOME_LIMIT-1];
  integer outcome_miss [0:OUTCOME_LIMIT-1];
  reg [31:0] outcome_miss_word [0:OUTCOME_LIMIT-1];
  integer outcome_count;
  integer outcome_slot;
  integer arrival [0:EXPECT_DEPTH-1];
  integer stimulus_count;
  integer expected_count;
  integer configuration_count;
  integer stimulus_index;

  reg [31:0] register_copy [0:63];
  reg [15:0] counter_expected [0:4];
  reg [31:0] counter_read [0:4];

  task automatic fail(input string message);
    begin
      $display("%s: %s", test_name, message);
      $display("BENCH FAIL: %s", message);
      $error("%s", message);
      $finish;
    end
  endtask

  // register map
  function automatic [31:0] register_mask(input [11:0] address);
    begin
      address[1:0] = 2'd0;
      if (address >= 12'h010 && address <= 12'h024)
        register_mask = 32'h0000_FFFF;
      else if (address >= 12'h028 && address <= 12'h034)
        register_mask = 32'h0000_3FFF;
      else if (address == 12'h038 || address == 12'h03C)
        register_mask = 32'h0000_FFFF;
      else if (address >= 12'h080 && address <= 12'h09C)
        register_mask = 32'hFFFF_FFFF;
      else
        register_mask = 32'h0;
    end
  endfunction

  function automatic [31:0] register_reset(input [11:0] address);
    begin
      address[1:0] = 2'd0;
      if (address == ID)
        register_reset = ID_VALUE;
      else if (address >= 12'h010 && address <= 12'h024)
        register_reset = 32'h0000_0100;
      else if (address >= 12'h028 && address <= 12'h034)
        register_reset = 32'h0000_3FFF;
      else if (address == 12'h038 || address == 12'h03C)
        register_reset = 32'h0000_1000;
      else
        register_reset = 32'h0;
    end
  endfunction

  function automatic is_config(input [11:0] address);
    is_config = (register_mask(address) != 32'h0);
  endfunction

  function automatic is_counter(input [11:0] address);
    is_counter = ({address[11:2], 2'd0} >= PROTOCOL_ERRORS && {address[11:2], 2'd0} <= BURSTS);
  endfunction

  function automatic beam_enabled(input integer beam);
    reg [31:0] word;
    begin
      word = register_copy[(BEAM_ENABLE0 >> 2) + beam / 32];
      beam_enabled = word[beam % 32];
    end
  endfunction

  // A run may renumber the case's beams by an XOR mask, which moves them into other enable words. Nothing
  // but a beam's own state depends on its number, so the case's symbols stay as they are.
  function automatic [7:0] mapped_beam(input [7:0] beam);
    mapped_beam = beam ^ beam_mask;
  endfunction

  function automatic is_enable_word(input [11:0] address);
    is_enable_word = ({address[11:2], 2'd0} >= BEAM_ENABLE0 && {address[11:2], 2'd0} <= 12'h09C);
  endfunction

  function automatic [11:0] mapped_address(input [11:0] address);
    begin
      if (is_enable_word(address))
        mapped_address = BEAM_ENABLE0 + {7'd0, address[4:2] ^ beam_mask[7:5], 2'd0};
      else
        mapped_address = address;
    end
  endfunction

  function automatic [31:0] mapped_data(input [11:0] address, input [31:0] data);
    integer position;
    begin
      mapped_data = data;
      if (is_enable_word(address))
        for (position = 0; position < 32; position = position + 1)
          mapped_data[position ^ beam_mask[4:0]] = data[position];
    end
  endfunction

  task automatic reset_register_copy;
    integer index;
    begin
      for (index = 0; index < 64; index = index + 1)
        register_copy[index] = is_config(index * 4) ? register_reset(index * 4) : 32'h0;
    end
  endtask

  function automatic string counter_name(input integer index);
    case (index)
      0: counter_name = "PROTOCOL_ERRORS";
      1: counter_name = "IGNORED_STROBES";
      2: counter_name = "DROPPED_SYMBOLS";
      3: counter_name = "DROPPED_TAILS";
      default: counter_name = "BURSTS";
    endcase
  endfunction

  // case files
  task automatic load_file(input string path, input integer digits, input integer kind, output integer count);
    integer handle;
    integer status;
    integer line_number;
    integer position;
    string line;
    reg [81:0] value;
    reg [7:0] character;
    begin
      count = 0;
      line_number = 0;
      handle = $fopen(path, "r");
      if (handle == 0)
        fail($sformatf("cannot open %s", path));
      while (!$feof(handle)) begin
        status = $fgets(line, handle);
        if (status == 0)
          line = "";
        line_number = line_number + 1;
        while (line.len() > 0 && (line[line.len() - 1] == 8'h0A || line[line.len() - 1] == 8'h0D || line[line.len() - 1] == 8'h20))
          line = line.substr(0, line.len() - 2);
        if (line.len() > 0 && !(line_number == 1 && line.len() >= 2 && line.substr(0, 1) == "//")) begin
          if (line.len() != digits)
            fail($sformatf("%s line %0d: expected %0d hex digits, found \"%s\"", path, line_number, digits, line));
          for (position = 0; position < digits; position = position + 1) begin
            character = line[position];
            if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f") || (character >= "A" && character <= "F")))
              fail($sformatf("%s line %0d: \"%s\" is not hex", path, line_number, line));
          end
          status = $sscanf(line, "%h", value);
          if (status != 1)
            fail($sformatf("%s line %0d: unreadable", path, line_number));
          case (kind)
            0: begin
              if (count >= STIM_DEPTH)
                fail($sformatf("%s holds more than %0d lines", path, STIM_DEPTH));
              stimulus[count] = value;
            end
            1: begin
              if (count >= EXPECT_DEPTH)
                fail($sformatf("%s holds more than %0d lines", path, EXPECT_DEPTH));
              expected[count] = value[31:0];
            end
            2: begin
              if (count >= CONFIG_DEPTH)
                fail($sformatf("%s holds more than %0d lines", path, CONFIG_DEPTH));
              configuration[count] = value[31:0];
            end
            4: begin
              if (count >= CONFIG_DEPTH)
                fail($sformatf("%s holds more than %0d lines", path, CONFIG_DEPTH));
              midwrites[count] = value[31:0];
            end
            5: begin
              if (count >= EXPECT_DEPTH)
                fail($sformatf("%s holds more than %0d lines", path, EXPECT_DEPTH));
              expected_before[count] = value[31:0];
            end
            6: begin
              if (count >= 8)
                fail($sformatf("%s holds more than 8 lines", path));
              meta_before[count] = value[31:0];
            end
            7: begin
              if (count >= OUTCOME_DEPTH)
                fail($sformatf("%s holds more than %0d lines", path, OUTCOME_DEPTH));
              outcome_expected[outcome_slot][count] = value[31:0];
            end
            8: begin
              if (count >= 8)
                fail($sformatf("%s holds more than 8 lines", path));
              outcome_meta[outcome_slot][count] = value[31:0];
            end
            default: begin
              if (count >= 8)
                fail($sformatf("%s holds more than 8 lines", path));
              meta[count] = value[31:0];
            end
          endcase
          count = count + 1;
        end
      end
      $fclose(handle);
    end
  endtask

  task automatic load_case(input string name);
    integer count;
    integer index;
    integer handle;
    begin
      case_name = name;
      load_file({"tests/cases/", name, "/meta.hex"}, 8, 3, count);
      if (count != 8)
        fail($sformatf("case %s: meta.hex has %0d lines, not 8", name, count));
      load_file({"tests/cases/", name, "/stim.hex"}, 21, 0, stimulus_count);
      load_file({"tests/cases/", name, "/expect.hex"}, 8, 1, expected_count);
      load_file({"tests/cases/", name, "/config.hex"}, 8, 2, configuration_count);
      if (meta[0] != stimulus_count)
        fail($sformatf("case %s: meta.hex gives %0d stimulus lines, stim.hex has %0d", name, meta[0], stimulus_count));
      if (meta[1] != expected_count)
        fail($sformatf("case %s: meta.hex gives %0d symbols, expect.hex has %0d", name, meta[1], expected_count));
      if (meta[7] > 2)
        fail($sformatf("case %s: unknown decoder mode %0d", name, meta[7]));
      for (index = 0; index < configuration_count && configuration[index] != 32'hFFFF_FFFF; index = index + 2) begin
        if (index + 1 >= configuration_count)
          fail($sformatf("case %s: config.hex ends inside a pair", name));
      end
      if (index >= configuration_count)
        fail($sformatf("case %s: config.hex has no FFFFFFFF terminator", name));
      configuration_count = index;

      // writes issued in mid-stimulus: cycle, address, data
      midwrite_count = 0;
      handle = $fopen({"tests/cases/", name, "/midwrites.hex"}, "r");
      if (handle != 0) begin
        $fclose(handle);
        load_file({"tests/cases/", name, "/midwrites.hex"}, 8, 4, count);
        for (index = 0; index < count && midwrites[index] != 32'hFFFF_FFFF; index = index + 3) begin
          if (index + 2 >= count)
            fail($sformatf("case %s: midwrites.hex ends inside a triple", name));
          if (index > 0 && midwrites[index] < midwrites[index - 3])
            fail($sformatf("case %s: midwrites.hex is not in cycle order", name));
        end
        if (index >= count)
          fail($sformatf("case %s: midwrites.hex has no FFFFFFFF terminator", name));
        midwrite_count = index / 3;
      end
    end
  endtask

  // ahb-lite master
  reg [1:0] op_trans [0:OP_DEPTH-1];
  reg [1:0] op_target [0:OP_DEPTH-1];
  reg op_write [0:OP_DEPTH-1];
  reg [11:0] op_address [0:OP_DEPTH-1];
  reg [31:0] op_data [0:OP_DEPTH-1];
  reg [2:0] op_size [0:OP_DEPTH-1];
  reg [1:0] op_response [0:OP_DEPTH-1];
  integer op_wait_min [0:OP_DEPTH-1];
  integer op_wait_max [0:OP_DEPTH-1];
  integer op_other_waits [0:OP_DEPTH-1];
  reg [31:0] op_mask [0:OP_DEPTH-1];
  reg [31:0] op_expected [0:OP_DEPTH-1];
  reg [31:0] op_read_data [0:OP_DEPTH-1];
  reg op_read_response [0:OP_DEPTH-1];
  integer op_read_waits [0:OP_DEPTH-1];
  integer op_count;
  reg previous_config_write;
  reg transfer_may_be_in_flight;

  reg [1:0] bus_owner;
  integer other_left;

  // the bus multiplexes the data-phase slave's ready back to every slave
  assign ahb_hready = (bus_owner == TO_DUT) ? ahb_hreadyout : (bus_owner == TO_OTHER) ? (other_left == 0) : 1'b1;

  task automatic op_clear;
    begin
      op_count = 0;
      previous_config_write = 1'b0;
    end
  endtask

  task automatic op_add(input [1:0] trans, input [1:0] target, input write, input [11:0] address, input [31:0] data,
                        input [2:0] size, input [1:0] response, input integer wait_min, input integer wait_max,
                        input [31:0] mask, input [31:0] expected_value, input integer other_waits);
    begin
      if (op_count >= OP_DEPTH)
        fail("ahb: too many transfers in one sequence");
      op_trans[op_count] = trans;
      op_target[op_count] = target;
      op_write[op_count] = write;
      op_address[op_count] = address;
      op_data[op_count] = data;
      op_size[op_count] = size;
      op_response[op_count] = response;
      op_wait_min[op_count] = wait_min;
      op_wait_max[op_count] = wait_max;
      op_mask[op_count] = mask;
      op_expected[op_count] = expected_value;
      op_other_waits[op_count] = other_waits;
      op_count = op_count + 1;
    end
  endtask

  task automatic op_read(input [11:0] address, input [31:0] mask, input [31:0] expected_value);
    begin
      op_add(NONSEQ, TO_DUT, 1'b0, address, 32'h0, 3'd2, OKAY, 1, 1, mask, expected_value, 0);
      previous_config_write = 1'b0;
    end
  endtask

  // checks the fabric copy, or zero for an unmapped address; ID, STATUS and counters are checked by the caller
  task automatic op_read_register(input [11:0] address);
    begin
      if (is_config(address))
        op_read(address, 32'hFFFF_FFFF, register_copy[address >> 2]);
      else if (address[11:2] == 10'd0)
        op_read(address, 32'hFFFF_FFFF, ID_VALUE);
      else if (address == STATUS || is_counter(address))
        op_read(address, 32'h0, 32'h0);
      else
        op_read(address, 32'hFFFF_FFFF, 32'h0);
    end
  endtask

  // a configuration write waits only behind a transfer in flight
  task automatic op_write_register(input [11:0] address, input [31:0] data);
    begin
      if (is_config(address)) begin
        if (previous_config_write)
          op_add(NONSEQ, TO_DUT, 1'b1, address, data, 3'd2, OKAY, 1, WAIT_LIMIT, 32'h0, 32'h0, 0);
        else if (transfer_may_be_in_flight)
          op_add(NONSEQ, TO_DUT, 1'b1, address, data, 3'd2, OKAY, 0, WAIT_LIMIT, 32'h0, 32'h0, 0);
        else
          op_add(NONSEQ, TO_DUT, 1'b1, address, data, 3'd2, OKAY, 0, 0, 32'h0, 32'h0, 0);
        register_copy[address >> 2] = data & register_mask(address);
        previous_config_write = 1'b1;
        transfer_may_be_in_flight = 1'b1;
      end else begin
        op_add(NONSEQ, TO_DUT, 1'b1, address, data, 3'd2, OKAY, 0, 0, 32'h0, 32'h0, 0);
        previous_config_write = 1'b0;
      end
    end
  endtask

  task automatic op_write_case(input [11:0] address, input [31:0] data);
    op_write_register(mapped_address(address), mapped_data(address, data));
  endtask

  task automatic op_error(input write, input [11:0] address, input [31:0] data, input [2:0] size, input integer wait_max);
    begin
      op_add(NONSEQ, TO_DUT, write, address, data, size, ERROR, 1, wait_max, 32'h0, 32'h0, 0);
      previous_config_write = 1'b0;
    end
  endtask

  // in the two cycles after rst_fabric_n rises a transfer completes with OKAY and has no effect
  task automatic op_in_reset(input write, input [11:0] address, input [31:0] data);
    begin
      op_add(NONSEQ, TO_DUT, write, address, data, 3'd2, OKAY, 0, 0, write ? 32'h0 : 32'hFFFF_FFFF, 32'h0, 0);
      previous_config_write = 1'b0;
    end
  endtask

  task automatic op_idle(input [1:0] target);
    begin
      op_add(IDLE, target, 1'b0, 12'h000, 32'h0, 3'd2, OKAY, 0, 0, 32'h0, 32'h0, 0);
      previous_config_write = 1'b0;
    end
  endtask

  task automatic op_busy(input [11:0] address, input write);
    begin
      op_add(BUSY, TO_DUT, write, address, 32'h0, 3'd2, OKAY, 0, 0, 32'h0, 32'h0, 0);
      previous_config_write = 1'b0;
    end
  endtask

  task automatic op_other(input integer waits);
    begin
      op_add(NONSEQ, TO_OTHER, 1'b0, 12'h000, 32'h0, 3'd2, EITHER, 0, WAIT_LIMIT, 32'h0, 32'h0, waits);
      previous_config_write = 1'b0;
    end
  endtask

  function automatic string access_name(input write);
    if (write)
      access_name = "write";
    else
      access_name = "read";
  endfunction

  task automatic ahb_present(input integer index);
    begin
      if (index < op_count) begin
        ahb_hsel = (op_target[index] == TO_DUT);
        ahb_haddr = op_address[index];
        ahb_htrans = (op_target[index] == TO_NONE) ? IDLE : op_trans[index];
        ahb_hwrite = op_write[index];
        ahb_hsize = op_size[index];
      end else begin
        ahb_hsel = 1'b0;
        ahb_haddr = 12'h000;
        ahb_htrans = IDLE;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
      end
    end
  endtask

  task automatic ahb_complete(input integer index, input integer waits);
    begin
      op_read_data[index] = ahb_hrdata;
      op_read_response[index] = ahb_hresp;
      op_read_waits[index] = waits;
      if (op_target[index] == TO_DUT) begin
        if (op_response[index] != EITHER && ahb_hresp !== op_response[index][0])
          fail($sformatf("ahb: %s of 0x%03x (hsize %0d) ended with %s, expected %s", access_name(op_write[index]),
                         op_address[index], op_size[index], ahb_hresp ? "ERROR" : "OKAY", op_response[index] == ERROR ? "ERROR" : "OKAY"));
        if (waits < op_wait_min[index] || waits > op_wait_max[index])
          fail($sformatf("ahb: %s of 0x%03x took %0d wait cycles, expected %0d to %0d", access_name(op_write[index]),
                         op_address[index], waits, op_wait_min[index], op_wait_max[index]));
        if (op_trans[index][1] && !op_write[index] && ahb_hresp === 1'b0 && ((ahb_hrdata ^ op_expected[index]) & op_mask[index]) !== 32'h0)
          fail($sformatf("ahb: read of 0x%03x returned %08x, expected %08x under mask %08x", op_address[index], ahb_hrdata,
                         op_expected[index], op_mask[index]));
      end
    end
  endtask

  task automatic ahb_go;
    integer address_index;
    integer data_index;
    integer waits;
    reg finished;
    begin
      address_index = 0;
      data_index = -1;
      waits = 0;
      finished = 1'b0;
      @(posedge clk_fabric);
      #(DRIVE_DELAY);
      ahb_present(0);
      while (!finished) begin
        @(posedge clk_fabric);
        if (ahb_hready) begin
          if (data_index >= 0)
            ahb_complete(data_index, waits);
          waits = 0;
          #(DRIVE_DELAY);
          if (address_index < op_count) begin
            data_index = address_index;
            bus_owner = op_target[data_index];
            other_left = op_other_waits[data_index];
            if (op_write[data_index])
              ahb_hwdata = op_data[data_index];
            address_index = address_index + 1;
            ahb_present(address_index);
          end else begin
            bus_owner = TO_NONE;
            other_left = 0;
            finished = 1'b1;
          end
        end else begin
          waits = waits + 1;
          #(DRIVE_DELAY);
          if (bus_owner == TO_OTHER && other_left > 0)
            other_left = other_left - 1;
          if (waits > WAIT_LIMIT)
            fail($sformatf("ahb: transfer to 0x%03x still waiting after %0d cycles", op_address[data_index], waits));
        end
      end
    end
  endtask

  task automatic ahb_read_value(input [11:0] address, output [31:0] value);
    begin
      op_clear;
      op_read(address, 32'h0, 32'h0);
      ahb_go;
      value = op_read_data[0];
    end
  endtask

  task automatic wait_idle;
    integer tries;
    reg [31:0] value;
    begin
      tries = 0;
      value = 32'hFFFF_FFFF;
      while (value != 32'h0) begin
        ahb_read_value(STATUS, value);
        tries = tries + 1;
        if (tries > 2000)
          fail($sformatf("STATUS stays at %08x", value));
      end
      transfer_may_be_in_flight = 1'b0;
    end
  endtask

  task automatic check_registers;
    integer address;
    begin
      op_clear;
      for (address = 12'h000; address < 12'h100; address = address + 4)
        op_read_register(address);
      ahb_go;
    end
  endtask

  task automatic read_counters;
    integer index;
    begin
      op_clear;
      for (index = 0; index < 5; index = index + 1)
        op_read(PROTOCOL_ERRORS + 4 * index, 32'h0, 32'h0);
      ahb_go;
      for (index = 0; index < 5; index = index + 1)
        counter_read[index] = op_read_data[index];
    end
  endtask

  task automatic check_counters(input string where);
    integer index;
    begin
      read_counters;
      for (index = 0; index < 5; index = index + 1)
        if (counter_read[index] !== {16'h0, counter_expected[index]})
          fail($sformatf("%s: %s reads %0d, expected %0d", where, counter_name(index), counter_read[index], counter_expected[index]));
    end
  endtask

  function automatic [15:0] saturate(input integer value);
    saturate = (value > 65535) ? 16'hFFFF : value[15:0];
  endfunction

  task automatic counters_from_meta(input integer protocol_errors, input integer ignored_strobes, input integer bursts);
    integer index;
    begin
      for (index = 0; index < 5; index = index + 1)
        counter_expected[index] = meta[2 + index][15:0];
      counter_expected[0] = saturate(counter_expected[0] + protocol_errors);
      counter_expected[1] = saturate(counter_expected[1] + ignored_strobes);
      counter_expected[4] = saturate(counter_expected[4] + bursts);
    end
  endtask

  // ahb protocol checker
  integer fabric_edges;
  reg fabric_started;
  reg check_active;
  reg [1:0] check_trans;
  reg check_write;
  reg [11:0] check_address;
  reg [2:0] check_size;
  reg check_in_reset;
  reg check_error_first;
  integer check_cycles;

  always @(posedge clk_fabric) begin : ahb_checker
    if (!rst_fabric_n) begin
      fabric_edges = 0;
      check_active = 1'b0;
      if (fabric_started && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0))
        fail("ahb: outputs other than ready, OKAY and zero data during the fabric reset");
    end else begin
      if (fabric_edges < 1000)
        fabric_edges = fabric_edges + 1;
      if (fabric_edges <= 3 && fabric_started && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0))
        fail("ahb: outputs other than ready, OKAY and zero data in the two cycles after rst_fabric_n rose");
      if (!check_active && fabric_started && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("ahb: hreadyout low or ERROR in a cycle without a data phase of the block");
      if (check_active) begin
        check_cycles = check_cycles + 1;
        if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0) begin
          if (check_error_first)
            fail("ahb: ERROR lasts more than one cycle with hreadyout low");
          if (!check_trans[1])
            fail("ahb: ERROR for an IDLE or BUSY transfer");
          if (check_in_reset)
            fail("ahb: ERROR for a transfer in the two cycles after rst_fabric_n rose");
          check_error_first = 1'b1;
        end else if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1) begin
          if (!check_error_first)
            fail("ahb: ERROR with hreadyout high in its first cycle");
          check_active = 1'b0;
        end else if (ahb_hresp === 1'b0 && ahb_hreadyout === 1'b0) begin
          if (check_error_first)
            fail("ahb: ERROR cut short after its first cycle");
          if (!check_trans[1])
            fail("ahb: wait state for an IDLE or BUSY transfer");
          if (check_size != 3'd2 && !check_in_reset)
            fail($sformatf("ahb: wait state for hsize %0d instead of ERROR", check_size));
          if (check_in_reset && check_cycles > 1)
            fail("ahb: more than one wait state in the two cycles after rst_fabric_n rose");
          if (!check_in_reset && !check_write && check_cycles > 1)
            fail($sformatf("ahb: more than one wait state for a read of 0x%03x", check_address));
          if (!check_in_reset && check_write && !is_config(check_address))
            fail($sformatf("ahb: wait state for a write to 0x%03x", check_address));
        end else if (ahb_hresp === 1'b0 && ahb_hreadyout === 1'b1) begin
          if (check_error_first)
            fail("ahb: ERROR cut short after its first cycle");
          if (check_trans[1] && check_size != 3'd2 && !check_in_reset)
            fail($sformatf("ahb: OKAY for hsize %0d", check_size));
          if (check_trans[1] && !check_write && check_cycles == 1 && !check_in_reset)
            fail($sformatf("ahb: read of 0x%03x without its wait state", check_address));
          check_active = 1'b0;
        end else begin
          fail("ahb: hreadyout or hresp unknown");
        end
      end
      if (ahb_hready) begin
        check_active = ahb_hsel;
        check_trans = ahb_htrans;
        check_write = ahb_hwrite;
        check_address = ahb_haddr;
        check_size = ahb_hsize;
        check_in_reset = (fabric_edges <= 2);
        check_error_first = 1'b0;
        check_cycles = 0;
      end
    end
  end

  // decoder model
  integer core_cycle;
  integer core_edges;
  reg monitor_on;
  reg [1:0] code_shown;
  reg one_more_used;
  integer bp_mode;
  integer compare_mode;
  reg skip_started;
  integer received;
  integer differences;
  integer symbols_seen;
  integer first_symbols;
  reg quiet;
  integer after_miss;
  integer before_miss;
  reg [31:0] after_miss_word;
  reg [31:0] before_miss_word;
  realtime core_edge_time;
  reg hold_armed;
  reg [23:0] held_symbol;
  reg [7:0] held_flags;

  reg [1:0] script_code [0:31];
  integer script_length [0:31];
  integer script_count;
  integer script_step;
  reg pattern_started;
  integer pattern_left;
  reg [1:0] pattern_code;
  reg pattern_mixed;
  reg pattern_go_next;
  reg [31:0] pattern_random;

  function automatic [31:0] xorshift(input [31:0] state);
    reg [31:0] next;
    begin
      next = state ^ (state << 13);
      next = next ^ (next >> 17);
      xorshift = next ^ (next << 5);
    end
  endfunction

  task automatic add_script(input [1:0] code, input integer length);
    begin
      script_code[script_count] = code;
      script_length[script_count] = length;
      script_count = script_count + 1;
    end
  endtask

  task automatic next_code(output [1:0] code);
    begin
      code = GO;
      if (bp_mode == 1)
        code = STOP;
      else if (bp_mode == 2) begin
        if (!pattern_started && symbols_seen >= 50)
          pattern_started = 1'b1;
        if (pattern_started) begin
          if (pattern_left == 0) begin
            pattern_mixed = 1'b0;
            if (script_step < script_count) begin
              pattern_code = script_code[script_step];
              pattern_left = script_length[script_step];
              script_step = script_step + 1;
            end else begin
              pattern_random = xorshift(pattern_random);
              if (pattern_go_next) begin
                pattern_code = GO;
                pattern_left = 8 + pattern_random % 33;
              end else begin
                pattern_mixed = 1'b1;
                pattern_left = 1 + pattern_random % 5;
              end
              pattern_go_next = !pattern_go_next;
            end
          end
          if (pattern_mixed) begin
            pattern_random = xorshift(pattern_random);
            code = 2'd1 + pattern_random % 3;
          end else begin
            code = pattern_code;
          end
          pattern_left = pattern_left - 1;
        end
      end
    end
  endtask

  always @(posedge clk_core) begin : decoder
    reg [1:0] governing;
    reg [1:0] code;
    integer outcome;
    core_cycle = core_cycle + 1;
    core_edge_time = $realtime;
    if (core_cycle > watchdog_limit)
      fail($sformatf("watchdog: no verdict after %0d clk_core cycles", core_cycle));
    if (!rst_core_n) begin
      core_edges = 0;
      monitor_on = 1'b1;
      hold_armed = 1'b0;
    end else if (core_edges < 1000000) begin
      core_edges = core_edges + 1;
    end
    governing = code_shown;
    code_shown = dec_bp;
    if (monitor_on) begin
      if (dec_valid === 1'b1) begin
        if (!rst_core_n || core_edges <= 2)
          fail("dec_valid high while the core is in reset");
        if (quiet)
          fail("dec_valid high while the core can hold no symbol");
        if (governing == ONE_MORE) begin
          if (one_more_used)
            fail("a second symbol under one more without go in between");
          one_more_used = 1'b1;
        end else if (governing != GO) begin
          fail("a symbol in the cycle after stop");
        end
        symbols_seen = symbols_seen + 1;
        if (dec_flags[0])
          first_symbols = first_symbols + 1;
        if (compare_mode == 2) begin
          if (dec_flags[0] && skip_started)
            compare_mode = 1;
          else if (dec_flags[0])
            skip_started = 1'b1;
        end
        if (compare_mode == 1) begin
          if (received >= expected_count)
            fail($sformatf("case %s: symbol %0d (flags %02x, sym %06x) beyond the %0d expected", case_name, received,
                           dec_flags, dec_sym, expected_count));
          if ({dec_flags, dec_sym} !== expected[received])
            fail($sformatf("case %s: symbol %0d is flags %02x sym %06x, expected flags %02x sym %06x", case_name, received,
                           dec_flags, dec_sym, expected[received][31:24], expected[received][23:0]));
          arrival[received] = core_cycle;
          received = received + 1;
        end
        if (compare_mode == 3) begin
          if (received >= expected_count || {dec_flags, dec_sym} !== expected[received])
            differences = differences + 1;
          received = received + 1;
        end
        if (compare_mode == 5) begin
          for (outcome = 0; outcome < outcome_count; outcome = outcome + 1)
            if (outcome_miss[outcome] < 0 && (received >= outcome_length[outcome] || {dec_flags, dec_sym} !== outcome_expected[outcome][received])) begin
              outcome_miss[outcome] = received;
              outcome_miss_word[outcome] = {dec_flags, dec_sym};
            end
          received = received + 1;
        end
        if (compare_mode == 4) begin
          if (after_miss < 0 && (received >= expected_count || {dec_flags, dec_sym} !== expected[received])) begin
            after_miss = received;
            after_miss_word = {dec_flags, dec_sym};
          end
          if (before_miss < 0 && (received >= expected_before_count || {dec_flags, dec_sym} !== expected_before[received])) begin
            before_miss = received;
            before_miss_word = {dec_flags, dec_sym};
          end
          received = received + 1;
        end
        held_symbol = dec_sym;
        held_flags = dec_flags;
        hold_armed = 1'b1;
      end else if (dec_valid !== 1'b0) begin
        if (rst_core_n && core_edges > 2)
          fail("dec_valid unknown");
      end else if (hold_armed && (dec_sym !== held_symbol || dec_flags !== held_flags)) begin
        fail($sformatf("dec_sym or dec_flags changed while dec_valid was low (flags %02x sym %06x, held %02x %06x)",
                       dec_flags, dec_sym, held_flags, held_symbol));
      end
    end
    if (governing == GO)
      one_more_used = 1'b0;
    next_code(code);
    dec_bp <= code;
  end

  // stimulus
  reg [31:0] sample_state;
  reg own_traffic;
  reg released;
  reg resend_done;
  reg ignored_sent;
  reg asserted;

  function automatic [47:0] random_word(input [31:0] state);
    reg [31:0] second;
    begin
      second = xorshift(state ^ 32'h9E37_79B9);
      random_word = {second[27:16], second[11:0], state[27:16], state[11:0]};
    end
  endfunction

  // inputs change shortly after the edge, since Verilator makes a delayed assignment in an initial block immediate
  task automatic drive(input valid, input strobe, input [7:0] beam, input [23:0] time_value, input [47:0] data);
    begin
      #(DRIVE_DELAY);
      smp_valid = valid;
      bst_strobe = strobe;
      bst_beam = beam;
      bst_time = time_value;
      smp_data = data;
    end
  endtask

  task automatic drive_random(input strobe, input [7:0] beam, input [23:0] time_value);
    begin
      sample_state = xorshift(sample_state);
      drive(1'b1, strobe, beam, time_value, random_word(sample_state));
    end
  endtask

  task automatic idle_cycles(input integer count);
    integer index;
    begin
      for (index = 0; index < count; index = index + 1) begin
        @(posedge clk_core);
        drive(1'b0, 1'b0, 8'd0, 24'd0, 48'd0);
      end
    end
  endtask

  // A top that wraps the bench may hold the stimulus before line hold_line, with the
  // inputs idle, until it sets hold_released. The bench itself never holds.
  integer hold_line = -1;
  reg hold_released = 1'b0;

  task automatic play(input integer first, input integer last);
    integer index;
    begin
      for (index = first; index < last; index = index + 1) begin
        @(posedge clk_core);
        while (index == hold_line && !hold_released) begin
          drive(1'b0, 1'b0, 8'd0, 24'd0, 48'd0);
          @(posedge clk_core);
        end
        if (index < stimulus_count)
          drive(stimulus[index][48], stimulus[index][49], mapped_beam(stimulus[index][57:50]), stimulus[index][81:58],
                stimulus[index][47:0]);
        else
          drive(1'b0, 1'b0, 8'd0, 24'd0, 48'd0);
        stimulus_index = index;
      end
    end
  endtask

  // the case's own writes go out when the stimulus reaches their cycle; writes of one cycle go back to back
  task automatic issue_midwrites(input integer first, input integer last);
    integer index;
    integer cycle;
    begin
      index = 0;
      while (index < midwrite_count && midwrites[3 * index] < first)
        index = index + 1;
      while (index < midwrite_count && midwrites[3 * index] < last) begin
        cycle = midwrites[3 * index];
        wait (stimulus_index >= cycle);
        op_clear;
        while (index < midwrite_count && midwrites[3 * index] == cycle) begin
          op_write_case(midwrites[3 * index + 1][11:0], midwrites[3 * index + 2]);
          index = index + 1;
        end
        ahb_go;
      end
    end
  endtask

  task automatic play_case(input integer first, input integer last);
    begin
      fork
        play(first, last);
        issue_midwrites(first, last);
      join
    end
  endtask

  // resets and cases
  task automatic reset_both;
    begin
      // Asserted a drive delay after the edge, like every other input. At the
      // edge itself the AHB checker could sample the outputs before the
      // block's asynchronous reset had taken effect.
      #(DRIVE_DELAY);
      rst_core_n = 1'b0;
      rst_fabric_n = 1'b0;
      fabric_started = 1'b1;
      repeat (6) @(posedge clk_fabric);
      @(posedge clk_core);
      #(DRIVE_DELAY) rst_core_n = 1'b1;
      @(posedge clk_fabric);
      #(DRIVE_DELAY) rst_fabric_n = 1'b1;
      reset_register_copy;
      repeat (16) @(posedge clk_fabric);
      wait_idle;
    end
  endtask

  // the case's configuration with one register given another value
  task automatic configure_case_changed(input [11:0] changed_address, input [31:0] changed_value);
    integer index;
    reg [11:0] address;
    begin
      op_clear;
      for (index = 0; index < configuration_count; index = index + 2) begin
        address = configuration[index][11:0];
        op_write_case(address, (address == changed_address) ? changed_value : configuration[index + 1]);
        if (op_count == OP_DEPTH) begin
          ahb_go;
          op_clear;
        end
      end
      ahb_go;
      wait_idle;
      check_registers;
    end
  endtask

  task automatic configure_case;
    configure_case_changed(12'hFFF, 32'h0);
  endtask

  task automatic start_case;
    begin
      watchdog_limit = core_cycle + 4 * stimulus_count + 400000;
      compare_mode = 1;
      skip_started = 1'b0;
      received = 0;
      symbols_seen = 0;
      first_symbols = 0;
      stimulus_index = -1;
      quiet = 1'b0;
      pattern_started = 1'b0;
      script_step = 0;
      pattern_left = 0;
      pattern_go_next = 1'b1;
      bp_mode = meta[7];
    end
  endtask

  // a decoder held at stop waits for the stimulus to end and the pipeline to empty before it reads
  task automatic finish_case;
    integer limit;
    begin
      idle_cycles(1);
      if (meta[7] == 1) begin
        idle_cycles(1000);
        bp_mode = 0;
      end
      limit = core_cycle + 20000 + 2 * expected_count;
      while (received < expected_count) begin
        @(posedge clk_core);
        if (core_cycle > limit)
          fail($sformatf("case %s: %0d of %0d symbols received", case_name, received, expected_count));
      end
      idle_cycles(400);
      check_counters({"case ", case_name});
      compared_total = compared_total + received;
    end
  endtask

  task automatic run_case(input string name);
    begin
      reset_both;
      load_case(name);
      configure_case;
      start_case;
      play_case(0, stimulus_count);
      counters_from_meta(0, 0, 0);
      finish_case;
    end
  endtask

  // zero acquisition covariances and timing gain, full-scale noise and lock level
  function automatic [31:0] other_value(input [11:0] address);
    begin
      if ((address >= 12'h028 && address <= 12'h034) || address == 12'h03C)
        other_value = 32'h0000_0000;
      else
        other_value = 32'h0000_FFFF;
    end
  endfunction

  // A parameter that the case leaves at its reset value is changed, and the case played again must give
  // other symbols. Were the write lost on its way to the core, every symbol would come out as expected.
  task automatic check_parameter_effects;
    integer index;
    integer quiet_cycles;
    integer seen;
    reg [11:0] address;
    reg [31:0] value;
    begin
      for (index = 0; index < configuration_count; index = index + 2) begin
        address = configuration[index][11:0];
        if (address >= 12'h010 && address <= 12'h03C && configuration[index + 1] == register_reset(address)) begin
          value = other_value(address);
          reset_both;
          configure_case_changed(address, value);
          start_case;
          compare_mode = 3;
          differences = 0;
          play_case(0, stimulus_count);
          quiet_cycles = 0;
          seen = received;
          while (received < expected_count && quiet_cycles < 3000) begin
            @(posedge clk_core);
            quiet_cycles = (received == seen) ? quiet_cycles + 1 : 0;
            seen = received;
          end
          idle_cycles(400);
          if (received < expected_count)
            differences = differences + expected_count - received;
          $display("%s: register 0x%03x at %08x instead of %08x: %0d of %0d symbols differ", test_name, address, value,
                   configuration[index + 1], differences, expected_count);
          if (differences == 0)
            fail($sformatf("case %s: register 0x%03x written %08x instead of %08x changes no symbol", case_name, address,
                           value, configuration[index + 1]));
        end
      end
    end
  endtask

  // throughput over the longest burst, after its readout has settled
  task automatic report_throughput;
    integer index;
    integer start;
    integer best_start;
    integer best_length;
    integer first;
    integer last;
    real rate;
    begin
      best_start = 0;
      best_length = 0;
      start = 0;
      for (index = 1; index <= expected_count; index = index + 1) begin
        if (index == expected_count || expected[index][24]) begin
          if (index - start > best_length) begin
            best_start = start;
            best_length = index - start;
          end
          start = index;
        end
      end
      first = best_start + ((best_length / 4 < 256) ? best_length / 4 : 256);
      last = best_start + best_length - 1;
      if (last - first < 64)
        fail("workload: no burst long enough to measure throughput");
      rate = (last - first) * 1.0 / (arrival[last] - arrival[first]);
      $display("workload: symbols %0d to %0d arrived in cycles %0d to %0d", first, last, arrival[first], arrival[last]);
      $display("FIGURE symbols_per_cycle %0.6f", rate);
    end
  endtask

  // backpressure script: the hazard of the review (go, one more, stop), one more held, stop then go, code 3
  task automatic build_script;
    begin
      script_count = 0;
      add_script(GO, 20);
      add_script(ONE_MORE, 1);
      add_script(STOP, 12);
      add_script(GO, 20);
      add_script(ONE_MORE, 8);
      add_script(GO, 6);
      add_script(ONE_MORE, 1);
      add_script(GO, 1);
      add_script(ONE_MORE, 1);
      add_script(STOP, 3);
      add_script(ONE_MORE, 4);
      add_script(GO, 10);
      add_script(STOP, 30);
      add_script(GO, 30);
      add_script(STOP_ALSO, 10);
      add_script(GO, 10);
      add_script(ONE_MORE, 2);
      add_script(STOP_ALSO, 2);
      add_script(ONE_MORE, 3);
      add_script(GO, 12);
      add_script(ONE_MORE, 1);
      add_script(GO, 1);
      add_script(ONE_MORE, 1);
      add_script(GO, 1);
      add_script(ONE_MORE, 1);
      add_script(STOP, 1);
      add_script(GO, 20);
    end
  endtask

  task automatic run_backpressure;
    begin
      reset_both;
      load_case("backpressure");
      if (meta[7] != 2)
        fail($sformatf("case backpressure has decoder mode %0d; this run drives its own pattern and needs mode 2", meta[7]));
      configure_case;
      start_case;
      play_case(0, stimulus_count);
      counters_from_meta(0, 0, 0);
      finish_case;
      if (script_step < script_count)
        fail($sformatf("backpressure: the case ended before the scripted codes (%0d of %0d segments)", script_step, script_count));
    end
  endtask

  // a point 400 words into the first accepted burst that lasts that long
  task automatic find_traffic_point(output integer point, output integer beam, output [23:0] time_value);
    integer index;
    integer words;
    reg live;
    reg [81:0] line;
    begin
      point = -1;
      beam = 0;
      time_value = 24'd0;
      live = 1'b0;
      words = 0;
      for (index = 0; index < stimulus_count && point < 0; index = index + 1) begin
        line = stimulus[index];
        if (line[48]) begin
          if (line[49]) begin
            live = beam_enabled(mapped_beam(line[57:50]));
            words = 0;
            beam = mapped_beam(line[57:50]);
            time_value = line[81:58];
          end
          words = words + 1;
          if (live && words == 400)
            point = index + 1;
        end
      end
      if (point < 0)
        fail($sformatf("case %s has no accepted burst of 400 words for the reset run", case_name));
      time_value = time_value + 24'd4000;
    end
  endtask

  task automatic run_resets;
    integer point;
    integer beam;
    integer index;
    reg [23:0] time_value;
    reg [15:0] base [0:4];
    reg seen;
    begin
      reset_both;
      load_case("switch");
      if (meta[7] != 0 || midwrite_count != 0)
        fail("resets: case switch must read every symbol (decoder mode 0) and have no writes of its own");
      configure_case;
      find_traffic_point(point, beam, time_value);
      start_case;
      own_traffic = 1'b0;
      released = 1'b0;
      resend_done = 1'b0;
      ignored_sent = 1'b0;

      // fabric reset alone, in mid-traffic
      fork
        begin
          play(0, point);
          own_traffic = 1'b1;
          seen = 1'b0;
          while (!seen) begin
            @(posedge clk_core);
            if (released)
              seen = 1'b1;
            else
              drive_random(1'b0, beam, 24'd0);
          end
          drive_random(1'b1, beam, time_value);
          repeat (299) begin
            @(posedge clk_core);
            drive_random(1'b0, beam, 24'd0);
          end
          idle_cycles(120);
          while (!resend_done)
            idle_cycles(1);
          @(posedge clk_core);
          drive_random(1'b1, beam, time_value + 24'd2000);
          repeat (49) begin
            @(posedge clk_core);
            drive_random(1'b0, beam, 24'd0);
          end
          idle_cycles(1);
          ignored_sent = 1'b1;
        end
        begin
          wait (stimulus_index >= point - 200);
          read_counters;
          for (index = 0; index < 5; index = index + 1)
            base[index] = counter_read[index][15:0];
          wait (own_traffic);
          @(posedge clk_fabric);
          #(DRIVE_DELAY) rst_fabric_n = 1'b0;
          compare_mode = 0;
          first_symbols = 0;
          repeat (4) @(posedge clk_fabric);
          @(posedge clk_fabric);
          #(DRIVE_DELAY) rst_fabric_n = 1'b1;
          released = 1'b1;
          reset_register_copy;
          op_clear;
          op_in_reset(1'b0, ID, 32'h0);
          ahb_go;
          repeat (16) @(posedge clk_fabric);
          wait_idle;
          resend_done = 1'b1;
          wait (ignored_sent);
          repeat (250) @(posedge clk_fabric);
          check_registers;
          for (index = 0; index < 5; index = index + 1)
            counter_expected[index] = base[index];
          counter_expected[0] = saturate(base[0] + 1);
          counter_expected[1] = saturate(base[1] + 1);
          counter_expected[4] = saturate(base[4] + 1);
          check_counters("after the fabric reset");
          if (first_symbols != 1)
            fail($sformatf("after the fabric reset %0d bursts reached the decoder, expected 1", first_symbols));
        end
      join
      compared_total = compared_total + received;

      // core reset alone, in mid-traffic
      configure_case;
      start_case;
      compare_mode = 0;
      released = 1'b0;
      asserted = 1'b0;
      fork
        begin
          play(0, point);
          @(posedge clk_core);
          #(DRIVE_DELAY) rst_core_n = 1'b0;
          quiet = 1'b1;
          asserted = 1'b1;
          play(point, point + 80);
          @(posedge clk_core);
          drive(1'b0, 1'b0, 8'd0, 24'd0, 48'd0);
          rst_core_n = 1'b1;
          released = 1'b1;
          @(posedge clk_core);
          drive_random(1'b1, beam, 24'd0);
          idle_cycles(4);
          @(posedge clk_core);
          drive_random(1'b1, beam, 24'd0);
          repeat (4) begin
            @(posedge clk_core);
            drive_random(1'b0, beam, 24'd0);
          end
          idle_cycles(1);
        end
        begin
          wait (asserted);
          repeat (3) @(posedge clk_fabric);
          op_clear;
          op_read(ID, 32'hFFFF_FFFF, ID_VALUE);
          op_read(STATUS, 32'h1, 32'h1);
          op_error(1'b0, CARRIER_R, 32'h0, 3'd2, 1);
          op_error(1'b1, CARRIER_R, register_copy[CARRIER_R >> 2] ^ 32'h0000_0F00, 3'd2, 1);
          op_error(1'b0, PROTOCOL_ERRORS, 32'h0, 3'd2, 1);
          op_error(1'b0, BURSTS, 32'h0, 3'd2, 1);
          op_error(1'b1, BEAM_ENABLE0, ~register_copy[BEAM_ENABLE0 >> 2], 3'd2, 1);
          op_read(UNMAPPED, 32'hFFFF_FFFF, 32'h0);
          ahb_go;
          if (released)
            fail("resets: the accesses during the core reset outlasted it");
          wait (released);
          op_clear;
          op_error(1'b0, CARRIER_R, 32'h0, 3'd2, 1);
          op_read(ID, 32'hFFFF_FFFF, ID_VALUE);
          ahb_go;
          repeat (16) @(posedge clk_fabric);
          wait_idle;
          check_registers;
          for (index = 0; index < 5; index = index + 1)
            counter_expected[index] = 16'd0;
          counter_expected[1] = 16'd1;
          check_counters("after the core reset");
        end
      join

      // the same case again from its start, checked in full
      start_case;
      play_case(0, stimulus_count);
      counters_from_meta(0, 1, 0);
      finish_case;
    end
  endtask

  task automatic run_config_order;
    integer index;
    integer spare;
    integer last_words;
    reg last_live;
    reg [23:0] last_time;
    reg [255:0] used;
    reg [81:0] line;
    reg [31:0] word;
    reg [31:0] keep;
    integer protocol_errors;
    begin
      run_case("config_order");

      // back to the configuration of cycle 0, which the case's own writes changed
      op_clear;
      for (index = 0; index < configuration_count; index = index + 2)
        op_write_case(configuration[index][11:0], configuration[index + 1]);
      ahb_go;
      wait_idle;

      used = 256'd0;
      last_live = 1'b0;
      last_words = 0;
      last_time = 24'd0;
      for (index = 0; index < stimulus_count; index = index + 1) begin
        line = stimulus[index];
        if (line[48]) begin
          if (line[49]) begin
            used[mapped_beam(line[57:50])] = 1'b1;
            last_time = line[81:58];
            last_live = beam_enabled(mapped_beam(line[57:50]));
            last_words = 0;
          end
          last_words = last_words + 1;
        end
      end
      spare = -1;
      for (index = 255; index >= 0; index = index - 1)
        if (!used[index])
          spare = index;
      if (spare < 0)
        fail("config_order: the case uses every beam");
      if (!beam_enabled(spare)) begin
        op_clear;
        word = register_copy[(BEAM_ENABLE0 >> 2) + spare / 32];
        word[spare % 32] = 1'b1;
        op_write_register(BEAM_ENABLE0 + 4 * (spare / 32), word);
        ahb_go;
        wait_idle;
      end

      // a burst of zeros on a spare beam leaves zero history, as a reset does; its symbols are skipped
      watchdog_limit = core_cycle + 4 * stimulus_count + 400000;
      compare_mode = 2;
      skip_started = 1'b0;
      received = 0;
      @(posedge clk_core);
      drive(1'b1, 1'b1, spare, last_time + 24'h01_0000, 48'd0);
      repeat (299) begin
        @(posedge clk_core);
        drive(1'b1, 1'b0, spare, 24'd0, 48'd0);
      end
      idle_cycles(150);

      // every enable word cleared and at once set again, which must still invalidate every state
      op_clear;
      for (index = 0; index < 8; index = index + 1) begin
        word = register_copy[(BEAM_ENABLE0 >> 2) + index];
        keep = (spare / 32 == index) ? (32'h1 << (spare % 32)) : 32'h0;
        if ((word & ~keep) != 32'h0) begin
          op_write_register(BEAM_ENABLE0 + 4 * index, word & keep);
          op_write_register(BEAM_ENABLE0 + 4 * index, word);
        end
      end
      ahb_go;
      wait_idle;
      check_registers;

      // the case again, which must give its symbols as from reset
      play_case(0, stimulus_count);
      protocol_errors = (last_live && last_words < 256) ? 1 : 0;
      for (index = 0; index < 5; index = index + 1)
        counter_expected[index] = saturate(2 * meta[2 + index]);
      counter_expected[0] = saturate(2 * meta[2] + protocol_errors);
      counter_expected[4] = saturate(2 * meta[6] + 1);
      finish_case;
    end
  endtask

  function automatic string symbol_text(input [31:0] word);
    symbol_text = $sformatf("flags %02x sym %06x", word[31:24], word[23:0]);
  endfunction

  realtime fabric_edge_time;

  always @(posedge clk_fabric)
    fabric_edge_time = $realtime;

  // Before the strobe of each burst that holds one of the case's writes, the stimulus waits on its
  // idle line until the first fabric edge after the write's line will fall 2 to 3 ns after a core
  // edge. The write then reaches the core a fixed number of cycles after its line, whatever the
  // phase of the clocks before.
  task automatic play_aligned(input integer first, input integer last);
    integer line;
    integer index;
    integer strobe_line;
    integer aligned;
    integer held;
    real core_step;
    real fabric_step;
    real phase;
    begin
      line = first;
      aligned = -1;
      for (index = 0; index < midwrite_count; index = index + 1) begin
        strobe_line = midwrites[3 * index];
        while (strobe_line > 0 && stimulus[strobe_line][49:48] != 2'b11)
          strobe_line = strobe_line - 1;
        if (strobe_line > aligned && strobe_line >= line) begin
          if (stimulus[strobe_line - 1][48])
            fail($sformatf("case %s: line %0d before the strobe of a write is not idle", case_name, strobe_line - 1));
          play(line, strobe_line);

          // clock periods as simulated
          @(posedge clk_fabric);
          fabric_step = $realtime;
          @(posedge clk_fabric);
          fabric_step = $realtime - fabric_step;
          @(posedge clk_core);
          core_step = $realtime;
          @(posedge clk_core);
          core_step = $realtime - core_step;

          // the write's line is driven just after the core edge that comes line - strobe + 1 edges on
          phase = 0.0;
          held = 0;
          while (phase < 2.0 || phase >= 3.0) begin
            @(posedge clk_core);
            phase = fabric_edge_time - $realtime - (midwrites[3 * index] - strobe_line + 1) * core_step;
            phase = phase - fabric_step * $floor(phase / fabric_step);
            held = held + 1;
            if (held > 1000)
              fail($sformatf("case %s: no core edge within 1000 lets the write at line %0d meet the fabric clock 2 to 3 ns late",
                             case_name, midwrites[3 * index]));
          end
          line = strobe_line;
          aligned = strobe_line;
        end
      end
      play(line, last);
    end
  endtask

  // The case's R writes meet updates, and each may be used from either of two updates. The case
  // keeps one expectation for every combination (expect.hex, then expect_1.hex and on), and its
  // symbols and counters must match one of them exactly.
  task automatic run_outcome_case(input string name);
    integer count;
    integer handle;
    integer index;
    integer outcome;
    integer matched;
    integer quiet_cycles;
    integer seen;
    reg counters_match;
    string suffix;
    begin
      reset_both;
      load_case(name);
      outcome_count = 0;
      for (outcome = 0; outcome < OUTCOME_LIMIT; outcome = outcome + 1) begin
        suffix = (outcome == 0) ? "" : $sformatf("_%0d", outcome);
        handle = $fopen({"tests/cases/", name, "/expect", suffix, ".hex"}, "r");
        if (handle != 0) begin
          $fclose(handle);
          outcome_slot = outcome;
          load_file({"tests/cases/", name, "/expect", suffix, ".hex"}, 8, 7, outcome_length[outcome]);
          load_file({"tests/cases/", name, "/meta", suffix, ".hex"}, 8, 8, count);
          if (count != 8 || outcome_meta[outcome][1] != outcome_length[outcome])
            fail($sformatf("case %s: meta%s.hex does not match expect%s.hex", name, suffix, suffix));
          outcome_count = outcome + 1;
        end else if (outcome < 2) begin
          fail($sformatf("case %s has no expect%s.hex", name, suffix));
        end
      end
      configure_case;
      start_case;
      compare_mode = 5;
      for (outcome = 0; outcome < outcome_count; outcome = outcome + 1)
        outcome_miss[outcome] = -1;
      fork
        play_aligned(0, stimulus_count);
        issue_midwrites(0, stimulus_count);
      join

      quiet_cycles = 0;
      seen = received;
      while (quiet_cycles < 400) begin
        @(posedge clk_core);
        quiet_cycles = (received == seen) ? quiet_cycles + 1 : 0;
        seen = received;
      end
      read_counters;

      matched = -1;
      for (outcome = outcome_count - 1; outcome >= 0; outcome = outcome - 1) begin
        counters_match = 1'b1;
        for (index = 0; index < 5; index = index + 1)
          if (counter_read[index] !== {16'h0, outcome_meta[outcome][2 + index][15:0]})
            counters_match = 1'b0;
        if (outcome_miss[outcome] < 0 && received == outcome_length[outcome] && counters_match)
          matched = outcome;
      end
      if (matched < 0) begin
        for (outcome = 0; outcome < outcome_count; outcome = outcome + 1)
          $display("%s: case %s, outcome %0d: %0d of %0d symbols, first miss %0d (%s, expected %s)", test_name, name,
                   outcome, received, outcome_length[outcome], outcome_miss[outcome],
                   outcome_miss[outcome] < 0 ? "none" : symbol_text(outcome_miss_word[outcome]),
                   (outcome_miss[outcome] >= 0 && outcome_miss[outcome] < outcome_length[outcome]) ?
                   symbol_text(outcome_expected[outcome][outcome_miss[outcome]]) : "none");
        fail($sformatf("case %s: the symbols and counters match none of its %0d outcomes", name, outcome_count));
      end
      $display("%s: case %s matches outcome %0d of %0d", test_name, name, matched, outcome_count);
      compared_total = compared_total + received;
    end
  endtask

  // The case's first write disables the beam of the strobe on the line before it, and is swept
  // across that strobe one clk_core cycle at a time. The strobe must be accepted with its burst
  // disabled, or ignored, whichever the order in which the two reach the core, and once ignored
  // it stays ignored for every later strobe.
  task automatic run_disable_sweep(input string name);
    integer count;
    integer strobe_line;
    integer delay;
    integer index;
    integer quiet_cycles;
    integer seen;
    integer accepted_runs;
    integer ignored_runs;
    reg accepted;
    reg ignored;
    begin
      load_case(name);
      load_file({"tests/cases/", name, "/expect_before.hex"}, 8, 5, expected_before_count);
      load_file({"tests/cases/", name, "/meta_before.hex"}, 8, 6, count);
      if (count != 8 || meta_before[1] != expected_before_count)
        fail($sformatf("case %s: meta_before.hex does not match expect_before.hex", name));
      if (midwrite_count < 2)
        fail($sformatf("case %s: the sweep needs the disable and a later write", name));
      strobe_line = midwrites[0] - 1;
      if (stimulus[strobe_line][49:48] != 2'b11)
        fail($sformatf("case %s: line %0d before the first write is not a strobe", name, strobe_line));

      accepted_runs = 0;
      ignored_runs = 0;
      for (delay = 0; delay < 16; delay = delay + 1) begin
        reset_both;
        configure_case;
        start_case;
        compare_mode = 4;
        after_miss = -1;
        before_miss = -1;
        play(0, strobe_line);

        // The write starts at a fabric edge 2 to 3 ns after a core edge, so that it always reaches
        // the core the same number of core cycles later and the sweep misses no cycle.
        @(posedge clk_fabric);
        while ($realtime - core_edge_time < 2.0 || $realtime - core_edge_time >= 3.0)
          @(posedge clk_fabric);
        fork
          begin
            op_clear;
            op_write_case(midwrites[1][11:0], midwrites[2]);
            ahb_go;
          end
          begin
            repeat (delay)
              @(posedge clk_core);
            fork
              play(strobe_line, stimulus_count);
              issue_midwrites(midwrites[3], stimulus_count);
            join
          end
        join

        quiet_cycles = 0;
        seen = received;
        while (quiet_cycles < 400) begin
          @(posedge clk_core);
          quiet_cycles = (received == seen) ? quiet_cycles + 1 : 0;
          seen = received;
        end

        // the counters tell which order the core saw
        read_counters;
        accepted = 1'b1;
        ignored = 1'b1;
        for (index = 0; index < 5; index = index + 1) begin
          if (counter_read[index] !== {16'h0, meta[2 + index][15:0]})
            accepted = 1'b0;
          if (counter_read[index] !== {16'h0, meta_before[2 + index][15:0]})
            ignored = 1'b0;
        end
        if (!accepted && !ignored)
          fail($sformatf("case %s, strobe %0d cycles after the write: BURSTS %0d and IGNORED_STROBES %0d fit neither order",
                         name, delay, counter_read[4], counter_read[1]));
        if (accepted) begin
          if (after_miss >= 0)
            fail($sformatf("case %s, strobe %0d cycles after the write, accepted: symbol %0d is %s, expected %s", name, delay,
                           after_miss, symbol_text(after_miss_word),
                           after_miss < expected_count ? symbol_text(expected[after_miss]) : "none"));
          if (received != expected_count)
            fail($sformatf("case %s, strobe %0d cycles after the write, accepted: %0d of %0d symbols received", name, delay,
                           received, expected_count));
          if (ignored_runs > 0)
            fail($sformatf("case %s: strobe %0d cycles after the write accepted, an earlier one ignored", name, delay));
          accepted_runs = accepted_runs + 1;
        end else begin
          if (before_miss >= 0)
            fail($sformatf("case %s, strobe %0d cycles after the write, ignored: symbol %0d is %s, expected %s", name, delay,
                           before_miss, symbol_text(before_miss_word),
                           before_miss < expected_before_count ? symbol_text(expected_before[before_miss]) : "none"));
          if (received != expected_before_count)
            fail($sformatf("case %s, strobe %0d cycles after the write, ignored: %0d of %0d symbols received", name, delay,
                           received, expected_before_count));
          ignored_runs = ignored_runs + 1;
        end
        if (accepted)
          $display("%s: %s, strobe %0d cycles after the write: accepted", test_name, name, delay);
        else
          $display("%s: %s, strobe %0d cycles after the write: ignored", test_name, name, delay);
        compared_total = compared_total + received;
      end
      if (accepted_runs == 0 || ignored_runs == 0)
        fail($sformatf("case %s: the sweep did not cross the strobe (%0d accepted, %0d ignored)", name, accepted_runs,
                       ignored_runs));
    end
  endtask

  task automatic run_ahb;
    integer address;
    integer size;
    reg [31:0] value;
    reg [31:0] pattern;
    reg [31:0] first_value;
    reg [31:0] kept;
    begin
      reset_both;
      watchdog_limit = core_cycle + 400000;

      // reset value of every register, back to back
      op_clear;
      for (address = 12'h000; address <= 12'h114; address = address + 4)
        op_read(address, address == STATUS ? 32'h0 : 32'hFFFF_FFFF, register_reset(address));
      op_read(UNMAPPED, 32'hFFFF_FFFF, 32'h0);
      op_read(12'hFFC, 32'hFFFF_FFFF, 32'h0);
      ahb_go;

      // every register written with ones, back to back; read-only ones keep their value
      op_clear;
      for (address = 12'h000; address <= 12'h114; address = address + 4)
        op_write_register(address, 32'hFFFF_FFFF);
      ahb_go;
      wait_idle;
      op_clear;
      for (address = 12'h000; address <= 12'h114; address = address + 4)
        op_read(address, address == STATUS ? 32'h0 : 32'hFFFF_FFFF, is_config(address) ? register_copy[address >> 2] : register_reset(address));
      ahb_go;

      // distinct values, each read straight after its write
      op_clear;
      for (address = 12'h010; address <= 12'h09C; address = address + 4)
        if (is_config(address)) begin
          pattern = 32'h5A00_0000 ^ (address * 32'h0001_0203) ^ {address[7:0], 8'h00, address[7:0], 8'h00};
          op_write_register(address, pattern);
          op_read(address, 32'hFFFF_FFFF, pattern & register_mask(address));
        end
      ahb_go;
      wait_idle;
      check_registers;

      // idle and busy transfers, inside and outside bursts
      op_clear;
      op_read_register(12'h010);
      op_idle(TO_DUT);
      op_write_register(12'h014, 32'h0000_1234);
      op_idle(TO_NONE);
      op_idle(TO_DUT);
      op_read_register(12'h014);
      op_read_register(12'h018);
      op_busy(12'h01C, 1'b0);
      op_add(SEQ, TO_DUT, 1'b0, 12'h01C, 32'h0, 3'd2, OKAY, 1, 1, 32'hFFFF_FFFF, register_copy[12'h01C >> 2], 0);
      op_busy(12'h020, 1'b0);
      op_busy(12'h020, 1'b0);
      op_add(SEQ, TO_DUT, 1'b0, 12'h020, 32'h0, 3'd2, OKAY, 1, 1, 32'hFFFF_FFFF, register_copy[12'h020 >> 2], 0);
      op_add(SEQ, TO_DUT, 1'b0, 12'h024, 32'h0, 3'd2, OKAY, 1, 1, 32'hFFFF_FFFF, register_copy[12'h024 >> 2], 0);
      op_idle(TO_DUT);
      op_write_register(12'h028, 32'h0000_0555);
      op_busy(12'h02C, 1'b1);
      op_add(SEQ, TO_DUT, 1'b1, 12'h02C, 32'h0000_0AAA, 3'd2, OKAY, 0, WAIT_LIMIT, 32'h0, 32'h0, 0);
      register_copy[12'h02C >> 2] = 32'h0000_0AAA;
      op_busy(12'h030, 1'b1);
      op_read_register(12'h028);
      op_read_register(12'h02C);
      ahb_go;
      wait_idle;
      check_registers;

      // another slave holds hready low while the next transfer to the block waits in its address phase
      op_clear;
      op_other(3);
      op_read_register(12'h010);
      op_other(5);
      op_write_register(12'h030, 32'h0000_2222);
      op_other(2);
      op_read_register(12'h030);
      op_read_register(ID);
      op_other(4);
      op_read_register(12'h038);
      op_other(0);
      op_other(1);
      op_write_register(12'h038, 32'h0000_7777);
      op_read_register(12'h038);
      ahb_go;
      wait_idle;
      check_registers;

      // sizes other than a word
      op_clear;
      for (size = 0; size < 8; size = size + 1)
        if (size != 2) begin
          op_error(1'b0, ID, 32'h0, size, 1);
          op_error(1'b1, CARRIER_R, register_copy[CARRIER_R >> 2] ^ 32'h0000_0F0F, size, 1);
        end
      op_read_register(ID);
      op_read_register(CARRIER_R);
      ahb_go;
      wait_idle;
      check_registers;

      // address bits 1:0 are ignored
      op_clear;
      op_read(12'h012, 32'hFFFF_FFFF, register_copy[CARRIER_Q_PHASE >> 2]);
      op_write_register(12'h01B, 32'h0000_3C3C);
      op_read(12'h019, 32'hFFFF_FFFF, 32'h0000_3C3C);
      op_read(12'h003, 32'hFFFF_FFFF, ID_VALUE);
      ahb_go;
      wait_idle;
      check_registers;

      // a configuration write is in flight right after it completes
      op_clear;
      op_write_register(CARRIER_Q_PHASE, 32'h0000_0321);
      op_idle(TO_DUT);
      op_read(STATUS, 32'h4, 32'h4);
      op_write_register(CARRIER_Q_RATE, 32'h0000_0123);
      op_idle(TO_DUT);
      op_read(STATUS, 32'h4, 32'h4);
      ahb_go;
      wait_idle;
      check_registers;

      // core reset while a configuration write waits behind an earlier one
      first_value = 32'h0000_0ACE;
      kept = register_copy[CARRIER_Q_RATE >> 2];
      op_clear;
      op_write_register(CARRIER_Q_PHASE, first_value);
      op_error(1'b1, CARRIER_Q_RATE, kept ^ 32'h0000_00FF, 3'd2, WAIT_LIMIT);
      fork
        ahb_go;
        begin
          repeat (3) @(posedge clk_fabric);
          #(DRIVE_DELAY) rst_core_n = 1'b0;
        end
      join
      op_clear;
      op_read(ID, 32'hFFFF_FFFF, ID_VALUE);
      op_read(STATUS, 32'h1, 32'h1);
      op_error(1'b0, CARRIER_Q_PHASE, 32'h0, 3'd2, 1);
      op_error(1'b1, TIMING_Q_PHASE, register_copy[TIMING_Q_PHASE >> 2] ^ 32'h0000_0ABC, 3'd2, 1);
      op_error(1'b0, 12'h09C, 32'h0, 3'd2, 1);
      op_error(1'b0, PROTOCOL_ERRORS, 32'h0, 3'd2, 1);
      op_read(UNMAPPED, 32'hFFFF_FFFF, 32'h0);
      ahb_go;
      @(posedge clk_core);
      #(DRIVE_DELAY) rst_core_n = 1'b1;
      op_clear;
      op_error(1'b0, CARRIER_R, 32'h0, 3'd2, 1);
      op_read(ID, 32'hFFFF_FFFF, ID_VALUE);
      ahb_go;
      repeat (16) @(posedge clk_fabric);
      wait_idle;
      check_registers;

      // fabric reset with a write in the first cycle after it
      @(posedge clk_fabric);
      #(DRIVE_DELAY) rst_fabric_n = 1'b0;
      repeat (4) @(posedge clk_fabric);
      @(posedge clk_fabric);
      #(DRIVE_DELAY) rst_fabric_n = 1'b1;
      reset_register_copy;
      op_clear;
      op_in_reset(1'b1, CARRIER_Q_PHASE, 32'h0000_1234);
      op_read(ID, 32'hFFFF_FFFF, ID_VALUE);
      ahb_go;
      repeat (16) @(posedge clk_fabric);
      wait_idle;
      check_registers;

      // fabric reset with a read in the first cycle after it
      @(posedge clk_fabric);
      #(DRIVE_DELAY) rst_fabric_n = 1'b0;
      repeat (4) @(posedge clk_fabric);
      @(posedge clk_fabric);
      #(DRIVE_DELAY) rst_fabric_n = 1'b1;
      op_clear;
      op_in_reset(1'b0, ID, 32'h0);
      op_read(ID, 32'hFFFF_FFFF, ID_VALUE);
      ahb_go;
      repeat (16) @(posedge clk_fabric);
      wait_idle;
      check_registers;
      for (address = 0; address < 5; address = address + 1)
        counter_expected[address] = 16'd0;
      check_counters("ahb");
    end
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // beams of every enable word, each revisited after another beam's burst
    case (test_name)
      "workload": beam_mask = 8'hE9;
      "ppm": beam_mask = 8'hC6;
      "backpressure": beam_mask = 8'h6B;
      "switch": beam_mask = 8'hAC;
      "protocol": beam_mask = 8'h4D;
      "prediction": beam_mask = 8'h93;
      "drain": beam_mask = 8'h35;
      "config_order": beam_mask = 8'h17;
      default: beam_mask = 8'h00;
    endcase

    // the reset ports start high and then fall, so that every asynchronous reset sees an edge
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    drive(1'b0, 1'b0, 8'd0, 24'd0, 48'd0);
    dec_bp = GO;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h000;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    bus_owner = TO_NONE;
    other_left = 0;
    op_count = 0;
    previous_config_write = 1'b0;
    transfer_may_be_in_flight = 1'b0;
    fabric_edges = 0;
    fabric_started = 1'b0;
    check_active = 1'b0;
    check_trans = IDLE;
    check_write = 1'b0;
    check_address = 12'h000;
    check_size = 3'd2;
    check_in_reset = 1'b0;
    check_error_first = 1'b0;
    check_cycles = 0;
    core_cycle = 0;
    core_edges = 0;
    monitor_on = 1'b0;
    code_shown = GO;
    one_more_used = 1'b0;
    bp_mode = 0;
    compare_mode = 0;
    skip_started = 1'b0;
    received = 0;
    differences = 0;
    symbols_seen = 0;
    first_symbols = 0;
    quiet = 1'b0;
    hold_armed = 1'b0;
    held_symbol = 24'h0;
    held_flags = 8'h0;
    script_step = 0;
    pattern_started = 1'b0;
    pattern_left = 0;
    pattern_code = GO;
    pattern_mixed = 1'b0;
    pattern_go_next = 1'b1;
    pattern_random = 32'h2545_F491 ^ seed;
    sample_state = 32'h1234_5678 ^ (seed << 8);
    own_traffic = 1'b0;
    released = 1'b0;
    resend_done = 1'b0;
    ignored_sent = 1'b0;
    asserted = 1'b0;
    compared_total = 0;
    watchdog_limit = 400000;
    stimulus_count = 0;
    expected_count = 0;
    configuration_count = 0;
    stimulus_index = -1;
    case_name = "";
    reset_register_copy;
    build_script;
    repeat (4) @(posedge clk_fabric);

    if (test_name == "workload") begin
      run_case("workload");
      report_throughput;
    end else if (test_name == "ppm") begin
      run_case("ppm_plus");
      run_case("ppm_minus");
    end else if (test_name == "backpressure") begin
      run_backpressure;
    end else if (test_name == "switch") begin
      run_case("switch");
      check_parameter_effects;
      run_case("switch_short");
      run_case("switch_queue");
    end else if (test_name == "protocol") begin
      run_case("protocol");
      run_case("ignored_end");
      run_case("ignored_ends");
      run_disable_sweep("disable_at_strobe");
      run_disable_sweep("disable_at_own_strobe");
    end else if (test_name == "prediction") begin
      run_case("prediction");
      run_case("covariance_range");
      run_case("guard_update");
      run_outcome_case("r_write_update");
      run_outcome_case("r_write_guard");
      run_outcome_case("r_write_order");
      run_outcome_case("r_write_split");
    end else if (test_name == "drain") begin
      run_case("drain");
    end else if (test_name == "resets") begin
      run_resets;
    end else if (test_name == "ahb") begin
      run_ahb;
    end else if (test_name == "expiry") begin
      run_case("expiry");
      run_case("scan_window");
    end else if (test_name == "scan_window") begin
      run_case("scan_window");
    end else if (test_name == "config_order") begin
      run_config_order;
    end else begin
      fail({"unknown test ", test_name});
    end

    $display("%s: %0d symbols compared, %0d clk_core cycles", test_name, compared_total, core_cycle);
    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
