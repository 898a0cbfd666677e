`timescale 1ns/1ps

module clownfish_tb;

  localparam int PAIRS_MAX = 600000;
  localparam int FRAMES_MAX = 64;
  localparam int BYTES_MAX = 65536;
  localparam int CONFIG_MAX = 64;
  localparam int CHECKS_MAX = 64;
  localparam int PAIRS_PER_LINE = 512;
  localparam int ERRORS_SHOWN = 40;

  // register addresses
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CONTROL = 7'h01;
  localparam logic [6:0] THRESHOLD = 7'h02;
  localparam logic [6:0] LINK_WINDOW = 7'h03;
  localparam logic [6:0] MIN_POINTS = 7'h04;
  localparam logic [6:0] STATUS = 7'h05;
  localparam logic [6:0] BIST_START = 7'h06;
  localparam logic [6:0] BIST_FAIL = 7'h07;
  localparam logic [6:0] LIMIT_ADDR = 7'h08;
  localparam logic [6:0] LIMIT_LOWER = 7'h09;
  localparam logic [6:0] LIMIT_UPPER = 7'h0A;
  localparam logic [6:0] LIMIT_COMMAND = 7'h0B;
  localparam logic [6:0] LIMIT_READ_LOWER = 7'h0C;
  localparam logic [6:0] LIMIT_READ_UPPER = 7'h0D;
  localparam logic [6:0] STATUS_CLEAR = 7'h0F;
  localparam logic [6:0] SNAPSHOT = 7'h10;
  localparam logic [6:0] FRAMES = 7'h11;
  localparam logic [6:0] COLUMN_CYCLES_MAX = 7'h16;
  localparam logic [6:0] LABELS_LAST = 7'h17;
  localparam logic [6:0] COUNTER_CLEAR = 7'h18;

  // STATUS bits
  localparam int LIMITS_INVALID = 0;
  localparam int LIMIT_BUSY = 1;
  localparam int LIMIT_ERROR = 2;
  localparam int BIST_BUSY = 3;
  localparam int BIST_DONE = 4;
  localparam int BIST_PASS = 5;
  localparam int BIST_REFUSED = 6;
  localparam int ASSIGNER_BUSY = 7;
  localparam int PIXEL_RESET_ACTIVE = 8;

  localparam real PIX_PERIOD = 10.0;
  localparam real SPI_HALF = 20.0;
  localparam real SPI_CS_HIGH = 80.0;
  localparam real SCAN_PERIOD = 20.0;

  // chip pins
  wire core_clk;
  logic pix_clk;
  logic spi_sclk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic pix_fval;
  logic pix_lval;
  logic [15:0] pix_data;
  logic spi_cs_n;
  logic spi_mosi;
  wire out_clk;
  wire out_valid;
  wire [7:0] out_data;
  wire spi_miso;

  clownfish dut (
    .core_clk(core_clk),
    .pix_clk(pix_clk),
    .spi_sclk(spi_sclk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .pix_fval(pix_fval),
    .pix_lval(pix_lval),
    .pix_data(pix_data),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_data(out_data),
    .spi_miso(spi_miso)
  );

  // run settings
  string test_name;
  int seed;
  real core_period;
  real core_phase;
  real pix_phase;
  logic clocks_ready = 1'b0;
  int errors = 0;
  real deadline;

  // clocks
  logic core_enable;
  logic core_func_clock;
  logic core_scan_clock;
  logic scan_clock_select;
  logic pix_enable;

  assign core_clk = scan_clock_select ? core_scan_clock : core_func_clock;

  initial begin
    core_func_clock = 1'b0;
    wait (clocks_ready);
    #(core_phase);
    forever begin
      if (!core_enable) begin
        core_func_clock = 1'b0;
        wait (core_enable);
      end
      core_func_clock = 1'b1;
      #(core_period / 2.0);
      core_func_clock = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    pix_clk = 1'b0;
    wait (clocks_ready);
    #(pix_phase);
    forever begin
      if (!pix_enable) begin
        pix_clk = 1'b0;
        wait (pix_enable);
      end
      pix_clk = 1'b1;
      #(PIX_PERIOD / 2.0);
      pix_clk = 1'b0;
      #(PIX_PERIOD / 2.0);
    end
  end

  // case data
  logic [31:0] meta [0:8];
  logic [31:0] frame_words [0:FRAMES_MAX-1];
  logic [15:0] pixels [0:PAIRS_MAX-1];
  logic [23:0] config_words [0:CONFIG_MAX-1];
  logic [31:0] limit_words [0:511];
  logic [7:0] expected_records [0:BYTES_MAX-1];
  logic [7:0] expected_maps [0:BYTES_MAX-1];
  logic [47:0] register_checks [0:CHECKS_MAX-1];
  string case_root;
  string case_name;
  int frame_count;
  int pair_count;
  int record_bytes;
  int map_bytes;
  int config_count;
  int limit_first;
  int limit_count;
  int check_count;

  // expected stream positions after each frame record
  int frame_record_total;
  int frame_record_end [0:FRAMES_MAX-1];
  int frame_map_end [0:FRAMES_MAX-1];

  // receiver state
  logic receiver_on = 1'b0;
  logic discard_bytes = 1'b0;
  int record_index;
  int map_index;
  int frame_records_seen;
  int frame_records_expected;
  int discarded_bytes;
  int parse_position;
  int parse_length;
  int parse_start;
  logic [7:0] parse_type;
  logic parse_lost;
  logic gap_reported;

  // output clock checks
  logic out_clk_check = 1'b0;
  logic out_clk_armed = 1'b0;
  real out_clk_edge_time;
  real out_clk_rise_time;
  int out_clk_edges = 0;

  // pixel source
  int pair_next;
  int hook_frame = -1;
  int hook_column;
  int hook_pair;
  logic hook_hit = 1'b0;

  // spi master
  logic spi_busy = 1'b0;
  logic spi_skew;
  real spi_cs_high;

  // monitors of the resets run
  logic quiet_check = 1'b0;
  int quiet_out_clk_rises = 0;

  logic [31:0] random_state;

  function automatic logic [31:0] random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic string stamp();
    return $sformatf("%0.1f ns", $realtime);
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= ERRORS_SHOWN)
      $display("ERROR %s: %s", stamp(), message);
    if (errors == ERRORS_SHOWN)
      $display("further errors are counted, not shown");
  endtask

  task automatic note(input string message);
    $display("%s: %s", stamp(), message);
  endtask

  task automatic bench_end();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  task automatic extend_deadline(input real nanoseconds);
    if (deadline < $realtime)
      deadline = $realtime;
    deadline = deadline + nanoseconds;
  endtask

  // watchdog
  initial begin
    wait (clocks_ready);
    forever begin
      #10000;
      if ($realtime > deadline) begin
        fail($sformatf("watchdog: test %s did not finish in time", test_name));
        bench_end();
      end
    end
  end

  // output receiver
  task automatic parser_reset();
    parse_position = 0;
    parse_length = 0;
    parse_lost = 1'b0;
    gap_reported = 1'b0;
  endtask

  task automatic compare_byte(input logic map, input logic [7:0] data);
    string stream;
    int index;
    logic [7:0] expected;
    if (map) begin
      stream = "map";
      index = map_index;
      if (map_index >= map_bytes) begin
        fail($sformatf("extra map byte %02x at map stream byte %0d", data, map_index));
        map_index = map_index + 1;
        return;
      end
      expected = expected_maps[map_index];
      map_index = map_index + 1;
    end else begin
      stream = "record";
      index = record_index;
      if (record_index >= record_bytes) begin
        fail($sformatf("extra record byte %02x at record stream byte %0d", data, record_index));
        record_index = record_index + 1;
        return;
      end
      expected = expected_records[record_index];
      record_index = record_index + 1;
    end
    if (data !== expected)
      fail($sformatf("%s stream byte %0d (byte %0d of a type %02x record from byte %0d): expected %02x, received %02x",
                     stream, index, parse_position, parse_type, parse_start, expected, data));
  endtask

  task automatic receive_byte(input logic [7:0] data);
    if (parse_lost) begin
      fail($sformatf("byte %02x after an unknown record type is not compared", data));
      return;
    end
    if (parse_position == 0) begin
      parse_type = data;
      parse_start = (data == 8'h02) ? map_index : record_index;
      gap_reported = 1'b0;
      case (data)
        8'h01: parse_length = 5;
        8'h02: parse_length = 5;
        8'h03: parse_length = 6;
        default: begin
          fail($sformatf("unknown record type %02x after record stream byte %0d and map stream byte %0d",
                         data, record_index, map_index));
          parse_lost = 1'b1;
          return;
        end
      endcase
    end
    if (parse_position == 4 && parse_type == 8'h01) begin
      if (data > 8'd18)
        fail($sformatf("column record with %0d points", data));
      parse_length = 5 + 4 * data;
    end
    if (parse_position == 4 && parse_type == 8'h02) begin
      if (data == 8'd0 || data > 8'd32)
        fail($sformatf("map record with %0d labels", data));
      parse_length = 5 + (int'(data) + 1) / 2;
    end
    compare_byte(parse_type == 8'h02, data);
    parse_position = parse_position + 1;
    if (parse_position == parse_length) begin
      parse_position = 0;
      if (parse_type == 8'h03)
        frame_records_seen = frame_records_seen + 1;
    end
  endtask

  always @(posedge out_clk) begin
    if (receiver_on) begin
      if (discard_bytes) begin
        if (out_valid)
          discarded_bytes = discarded_bytes + 1;
        parser_reset();
      end else if (out_valid) begin
        receive_byte(out_data);
      end else if (parse_position != 0 && !gap_reported) begin
        fail($sformatf("out_valid low inside a type %02x record at byte %0d", parse_type, parse_position));
        gap_reported = 1'b1;
      end
    end
    if (quiet_check)
      quiet_out_clk_rises = quiet_out_clk_rises + 1;
  end

  // out_clk toggles once per core cycle
  always @(out_clk) begin
    if (out_clk_check && out_clk_armed &&
        ($realtime - out_clk_edge_time > core_period + 0.01 || $realtime - out_clk_edge_time < core_period - 0.01))
      fail($sformatf("out_clk edge %0.3f ns after the previous one", $realtime - out_clk_edge_time));
    out_clk_armed = out_clk_check;
    out_clk_edge_time = $realtime;
    out_clk_edges = out_clk_edges + 1;
    if (out_clk)
      out_clk_rise_time = $realtime;
    if (quiet_check && out_valid !== 1'b0)
      fail("out_valid high while the core-datapath soft reset is held");
  end

  // out_data and out_valid change only with the fall of out_clk, one core period after its rise
  always @(out_data or out_valid) begin
    if (receiver_on && !discard_bytes && out_clk_armed &&
        ($realtime - out_clk_rise_time < 0.75 * core_period || $realtime - out_clk_rise_time > 1.25 * core_period))
      fail($sformatf("out_valid or out_data changed %0.3f ns after the rise of out_clk", $realtime - out_clk_rise_time));
  end

  // spi master, mode 0
  task automatic spi_transfer(input logic read, input logic [6:0] address, input logic [15:0] data,
                              input int edges, output logic [15:0] result);
    logic [23:0] word;
    logic sampled;
    word = {read, address, read ? 16'h0000 : data};
    result = 16'h0000;
    if (spi_busy)
      fail("two processes use the SPI master at once");
    spi_busy = 1'b1;
    if (spi_skew)
      #((random_next() % 8000) / 1000.0);
    spi_cs_n = 1'b0;
    spi_mosi = word[23];
    #(SPI_HALF);
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      // sampled just ahead of the rising edge, which is where the host takes the bit
      sampled = spi_miso;
      if (read && edge_index >= 9 && edge_index <= 24)
        result[24 - edge_index] = sampled;
      else if ((!read || edge_index <= 8) && sampled !== 1'b0)
        fail($sformatf("spi_miso high before rising edge %0d of a %s of address %02x with no read data",
                       edge_index, read ? "read" : "write", address));
      spi_sclk = 1'b1;
      #(SPI_HALF);
      spi_sclk = 1'b0;
      spi_mosi = (edge_index < 23) ? word[22 - edge_index] : 1'b0;
      if (edge_index < edges - 1)
        #(SPI_HALF);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(spi_cs_high / 2.0);
    if (spi_miso !== 1'b0)
      fail("spi_miso not low while spi_cs_n is high");
    #(spi_cs_high / 2.0);
    spi_busy = 1'b0;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    spi_transfer(1'b0, address, data, 24, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_transfer(1'b1, address, 16'h0000, 25, data);
  endtask

  task automatic spi_expect(input logic [6:0] address, input logic [15:0] expected, input logic [15:0] mask,
                            input string what);
    logic [15:0] value;
    spi_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %02x reads %04x, expected %04x under mask %04x",
                     what, address, value, expected, mask));
  endtask

  task automatic status_wait(input int bit_index, input logic level, input int reads, input string what);
    logic [15:0] value;
    for (int attempt = 0; attempt < reads; attempt++) begin
      spi_read(STATUS, value);
      if (value[bit_index] === level)
        return;
    end
    fail($sformatf("%s: STATUS bit %0d did not become %0d in %0d reads", what, bit_index, level, reads));
  endtask

  // pixel source
  task automatic pix_step(input logic fval, input logic lval, input logic [15:0] data);
    // inputs change with the fall of pix_clk, which adds no time step of its own to the simulation
    @(negedge pix_clk);
    pix_fval = fval;
    pix_lval = lval;
    pix_data = data;
  endtask

  task automatic pix_idle(input int cycles);
    repeat (cycles)
      pix_step(1'b0, 1'b0, random_next()[15:0]);
  endtask

  task automatic play_frame(input int frame, input int column_limit = 0);
    int columns;
    int blanking;
    columns = int'(frame_words[frame][15:0]);
    if (column_limit > 0 && column_limit < columns)
      columns = column_limit;
    blanking = int'(frame_words[frame][23:16]);
    pix_step(1'b1, 1'b0, random_next()[15:0]);
    for (int column = 0; column < columns; column++) begin
      repeat (blanking)
        pix_step(1'b1, 1'b0, random_next()[15:0]);
      for (int pair = 0; pair < PAIRS_PER_LINE; pair++) begin
        if (frame == hook_frame && column == hook_column && pair == hook_pair)
          hook_hit = 1'b1;
        pix_step(1'b1, 1'b1, pixels[pair_next]);
        pair_next = pair_next + 1;
      end
    end
    repeat (blanking)
      pix_step(1'b1, 1'b0, random_next()[15:0]);
    pix_step(1'b0, 1'b0, random_next()[15:0]);
  endtask

  task automatic hook_at(input int frame, input int column, input int pair);
    hook_hit = 1'b0;
    hook_frame = frame;
    hook_column = column;
    hook_pair = pair;
  endtask

  task automatic hook_wait();
    wait (hook_hit);
    hook_frame = -1;
  endtask

  // case files
  task automatic index_expected();
    int position;
    int length;
    int labels;
    int maps_total;
    frame_record_total = 0;
    maps_total = 0;
    position = 0;
    while (position < record_bytes) begin
      case (expected_records[position])
        8'h01: length = 5 + 4 * expected_records[position + 4];
        8'h03: begin
          length = 6;
          labels = int'({expected_records[position + 2][1:0], expected_records[position + 3]});
          if (!expected_records[position + 2][7] && labels > 0)
            maps_total = maps_total + (labels / 32) * 21 + ((labels % 32) != 0 ? 5 + ((labels % 32) + 1) / 2 : 0);
          if (frame_record_total < FRAMES_MAX) begin
            frame_record_end[frame_record_total] = position + length;
            frame_map_end[frame_record_total] = maps_total;
          end
          frame_record_total = frame_record_total + 1;
        end
        default: begin
          fail($sformatf("records.hex of %s: unknown type %02x at byte %0d", case_name,
                         expected_records[position], position));
          return;
        end
      endcase
      position = position + length;
    end
    if (position != record_bytes)
      fail($sformatf("records.hex of %s ends inside a record", case_name));
    if (maps_total != map_bytes)
      fail($sformatf("maps.hex of %s holds %0d bytes, its frame records call for %0d", case_name, map_bytes,
                     maps_total));
  endtask

  task automatic load_case(input string name);
    string folder;
    real frame_time;
    folder = {case_root, "/", name, "/"};
    case_name = name;
    $readmemh({folder, "meta.hex"}, meta);
    frame_count = meta[0];
    pair_count = meta[1];
    record_bytes = meta[2];
    map_bytes = meta[3];
    config_count = meta[4];
    limit_count = meta[5];
    check_count = meta[6];
    limit_first = meta[8];
    if (frame_count < 1 || frame_count > FRAMES_MAX || pair_count > PAIRS_MAX || record_bytes > BYTES_MAX ||
        map_bytes > BYTES_MAX || config_count > CONFIG_MAX || check_count > CHECKS_MAX ||
        limit_first + limit_count > 512) begin
      fail($sformatf("case %s is larger than the bench allows", name));
      bench_end();
    end
    $readmemh({folder, "frames.hex"}, frame_words, 0, frame_count - 1);
    $readmemh({folder, "pixels.hex"}, pixels, 0, pair_count - 1);
    if (config_count > 0)
      $readmemh({folder, "config.hex"}, config_words, 0, config_count - 1);
    $readmemh({folder, "limits.hex"}, limit_words);
    $readmemh({folder, "records.hex"}, expected_records, 0, record_bytes - 1);
    if (map_bytes > 0)
      $readmemh({folder, "maps.hex"}, expected_maps, 0, map_bytes - 1);
    $readmemh({folder, "registers.hex"}, register_checks, 0, check_count - 1);
    index_expected();

    frame_time = 0.0;
    for (int frame = 0; frame < frame_count; frame++)
      frame_time = frame_time + frame_words[frame][15:0] * (PAIRS_PER_LINE + frame_words[frame][23:16]) * PIX_PERIOD;
    extend_deadline(1.5 * frame_time + frame_count * 2.0e6 + 2.0e6);

    pair_next = 0;
    record_index = 0;
    map_index = 0;
    frame_records_seen = 0;
    frame_records_expected = 0;
    discarded_bytes = 0;
    parser_reset();
    note($sformatf("case %s: %0d frames, %0d pixel pairs, %0d record bytes, %0d map bytes", name, frame_count,
                   pair_count, record_bytes, map_bytes));
  endtask

  // resets and setup
  task automatic pins_after_reset_check(input string what);
    if (out_clk !== 1'b0 || out_valid !== 1'b0 || out_data !== 8'h00 || spi_miso !== 1'b0)
      fail($sformatf("%s: out_clk %b, out_valid %b, out_data %02x, spi_miso %b while rst_n is low", what, out_clk,
                     out_valid, out_data, spi_miso));
  endtask

  task automatic reset_assert();
    out_clk_check = 1'b0;
    receiver_on = 1'b0;
    rst_n = 1'b0;
  endtask

  task automatic reset_release();
    rst_n = 1'b1;
    parser_reset();
    receiver_on = 1'b1;
    fork
      begin
        repeat (8)
          @(negedge core_clk);
        out_clk_check = 1'b1;
      end
    join_none
  endtask

  task automatic chip_reset();
    reset_assert();
    #20;
    for (int step = 0; step < 36; step++) begin
      pins_after_reset_check("reset");
      #5;
    end
    reset_release();
  endtask

  task automatic write_config();
    for (int index = 0; index < config_count; index++)
      spi_write(config_words[index][22:16], config_words[index][15:0]);
  endtask

  task automatic load_limits();
    spi_write(LIMIT_ADDR, limit_first[15:0]);
    for (int index = limit_first; index < limit_first + limit_count; index++) begin
      spi_write(LIMIT_LOWER, {1'b0, limit_words[index][14:0]});
      spi_write(LIMIT_UPPER, {1'b0, limit_words[index][30:16]});
      spi_write(LIMIT_COMMAND, 16'h0001);
    end
  endtask

  task automatic check_registers();
    spi_write(SNAPSHOT, 16'h0001);
    for (int index = 0; index < check_count; index++)
      spi_expect(register_checks[index][46:40], register_checks[index][31:16], register_checks[index][15:0],
                 $sformatf("case %s register check %0d", case_name, index));
  endtask

  // output waits
  task automatic wait_output(input int frames, input logic maps, input real limit_ns, input string what);
    real start;
    if (frames == 0)
      return;
    if (frames > frame_record_total) begin
      fail($sformatf("%s: the bench expects %0d frame records, records.hex of %s has %0d", what, frames, case_name,
                     frame_record_total));
      return;
    end
    start = $realtime;
    while (frame_records_seen < frames || record_index < frame_record_end[frames - 1] ||
           (maps && map_index < frame_map_end[frames - 1])) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: after %0.0f ns %0d of %0d frame records, record byte %0d of %0d, map byte %0d of %0d",
                       what, limit_ns, frame_records_seen, frames, record_index, frame_record_end[frames - 1],
                       map_index, frame_map_end[frames - 1]));
        return;
      end
      #100;
    end
  endtask

  task automatic gap_before(input int frame);
    logic [7:0] code;
    code = frame_words[frame - 1][31:24];
    if (code == 8'hFF) begin
      wait_output(frame_records_expected, 1'b0, 2.0e6, $sformatf("records before frame %0d", frame));
      status_wait(ASSIGNER_BUSY, 1'b0, 2000, $sformatf("assigner idle before frame %0d", frame));
      wait_output(frame_records_expected, 1'b1, 1.0e6, $sformatf("maps before frame %0d", frame));
      pix_idle(64);
    end else begin
      pix_idle(64 * code);
    end
  endtask

  task automatic start_case(input string name);
    load_case(name);
    chip_reset();
    write_config();
    load_limits();
  endtask

  task automatic play_all();
    for (int frame = 0; frame < frame_count; frame++) begin
      if (frame > 0)
        gap_before(frame);
      play_frame(frame);
      frame_records_expected = frame_records_expected + 1;
    end
  endtask

  task automatic finish_case();
    int edges;
    if (frame_records_expected != frame_record_total)
      fail($sformatf("case %s: the bench played %0d frame records' worth, records.hex has %0d", case_name,
                     frame_records_expected, frame_record_total));
    wait_output(frame_records_expected, 1'b0, 2.0e6, "records at the end");
    status_wait(ASSIGNER_BUSY, 1'b0, 2000, "assigner idle at the end");
    wait_output(frame_records_expected, 1'b1, 1.0e6, "maps at the end");
    edges = out_clk_edges;
    #2000;
    if (out_clk_edges - edges < 200)
      fail($sformatf("out_clk made %0d edges in 2 us", out_clk_edges - edges));
    if (parse_position != 0)
      fail($sformatf("output stops inside a type %02x record", parse_type));
    if (record_index != record_bytes || map_index != map_bytes)
      fail($sformatf("case %s: received %0d of %0d record bytes and %0d of %0d map bytes", case_name, record_index,
                     record_bytes, map_index, map_bytes));
    check_registers();
    note($sformatf("case %s: %0d record bytes and %0d map bytes compared, %0d bytes inside reset windows", case_name,
                   record_index, map_index, discarded_bytes));
  endtask

  task automatic run_cases(input string names);
    int from;
    from = 0;
    for (int index = 0; index <= names.len(); index++) begin
      if (index == names.len() || names[index] == 8'h2B || names[index] == 8'h2C) begin
        if (index > from) begin
          start_case(names.substr(from, index - 1));
          play_all();
          finish_case();
        end
        from = index + 1;
      end
    end
  endtask

  // workload
  task automatic test_workload();
    logic [15:0] cycles;
    start_case("workload");
    $display("FIGURE workload_start_ns %0d", $rtoi($realtime));
    play_all();
    finish_case();
    $display("FIGURE workload_end_ns %0d", $rtoi($realtime));
    spi_read(COLUMN_CYCLES_MAX, cycles);
    $display("FIGURE column_cycles %0d", cycles);
    if (cycles > 512)
      fail($sformatf("COLUMN_CYCLES_MAX %0d is above the budget of 512", cycles));
    if (cycles == 0)
      fail("COLUMN_CYCLES_MAX reads 0 after full-rate traffic");
  endtask

  // spi
  task automatic check_defaults(input string what);
    spi_expect(ID, 16'hC15F, 16'hFFFF, what);
    spi_expect(CONTROL, 16'h0000, 16'hFFFF, what);
    spi_expect(THRESHOLD, 16'h0040, 16'hFFFF, what);
    spi_expect(LINK_WINDOW, 16'h0040, 16'hFFFF, what);
    spi_expect(MIN_POINTS, 16'h0008, 16'hFFFF, what);
    spi_expect(STATUS, 16'h0000, 16'hFFFF, what);
    spi_expect(BIST_FAIL, 16'h0000, 16'hFFFF, what);
    spi_expect(LIMIT_ADDR, 16'h0000, 16'hFFFF, what);
    spi_expect(LIMIT_LOWER, 16'h0000, 16'hFFFF, what);
    spi_expect(LIMIT_UPPER, 16'h0000, 16'hFFFF, what);
    spi_expect(LIMIT_READ_LOWER, 16'h0000, 16'hFFFF, what);
    spi_expect(LIMIT_READ_UPPER, 16'h0000, 16'hFFFF, what);
    for (int address = 'h11; address <= 'h17; address++)
      spi_expect(address[6:0], 16'h0000, 16'hFFFF, what);
  endtask

  task automatic check_read_only(input string what);
    spi_expect(ID, 16'hC15F, 16'hFFFF, what);
    spi_expect(STATUS, 16'h0000, 16'hFFFF, what);
    spi_expect(BIST_FAIL, 16'h0000, 16'hFFFF, what);
    spi_expect(LIMIT_READ_LOWER, 16'h0000, 16'hFFFF, what);
    spi_expect(LIMIT_READ_UPPER, 16'h0000, 16'hFFFF, what);
    for (int address = 'h11; address <= 'h17; address++)
      spi_expect(address[6:0], 16'h0000, 16'hFFFF, what);
  endtask

  task automatic check_read_write(input logic [6:0] address, input logic [15:0] mask);
    logic [15:0] value;
    value = random_next()[15:0];
    spi_write(address, value);
    spi_expect(address, value & mask, 16'hFFFF, "read back");
    spi_write(address, 16'hFFFF);
    spi_expect(address, mask, 16'hFFFF, "all ones read back");
    spi_write(address, 16'h0000);
    spi_expect(address, 16'h0000, 16'hFFFF, "zero read back");
  endtask

  task automatic check_limit_words(input int base, input int count);
    logic [14:0] lower [0:15];
    logic [14:0] upper [0:15];
    logic [15:0] value;
    spi_write(LIMIT_ADDR, base[15:0]);
    for (int index = 0; index < count; index++) begin
      value = random_next()[15:0];
      lower[index] = value[14:0];
      spi_write(LIMIT_LOWER, value);
      value = random_next()[15:0];
      upper[index] = value[14:0];
      spi_write(LIMIT_UPPER, value);
      spi_write(LIMIT_COMMAND, 16'h0001);
    end
    spi_expect(LIMIT_ADDR, 16'((base + count) % 512), 16'hFFFF, "LIMIT_ADDR after limit writes");
    spi_write(LIMIT_ADDR, base[15:0]);
    for (int index = 0; index < count; index++) begin
      spi_write(LIMIT_COMMAND, 16'h0002);
      status_wait(LIMIT_BUSY, 1'b0, 20, "limit read");
      spi_expect(LIMIT_READ_LOWER, {1'b0, lower[index]}, 16'hFFFF, $sformatf("limit word %0d lower", base + index));
      spi_expect(LIMIT_READ_UPPER, {1'b0, upper[index]}, 16'hFFFF, $sformatf("limit word %0d upper", base + index));
    end
    spi_expect(LIMIT_ADDR, 16'((base + count) % 512), 16'hFFFF, "LIMIT_ADDR after limit reads");
  endtask

  task automatic test_spi();
    logic [15:0] value;
    logic [15:0] labels;
    logic [15:0] values [0:5];
    logic [6:0] addresses [0:5];
    logic [15:0] masks [0:5];

    load_case("spi");
    extend_deadline(2.0e6);

    // first transfer right at the release of rst_n
    spi_skew = 1'b0;
    chip_reset();
    spi_expect(ID, 16'hC15F, 16'hFFFF, "first transfer after rst_n");
    spi_skew = 1'b1;
    check_defaults("defaults after reset");

    check_read_write(THRESHOLD, 16'h00FF);
    check_read_write(LINK_WINDOW, 16'h0FFF);
    check_read_write(MIN_POINTS, 16'h0FFF);
    check_read_write(LIMIT_ADDR, 16'h01FF);
    check_read_write(LIMIT_LOWER, 16'h7FFF);
    check_read_write(LIMIT_UPPER, 16'h7FFF);

    // soft reset bits
    spi_write(CONTROL, 16'hFFFF);
    spi_expect(CONTROL, 16'h0003, 16'hFFFF, "CONTROL all ones");
    status_wait(PIXEL_RESET_ACTIVE, 1'b1, 4, "pixel FIFO in reset under CONTROL");
    spi_write(CONTROL, 16'h0001);
    spi_expect(CONTROL, 16'h0001, 16'hFFFF, "CONTROL pixel-path soft reset");
    spi_expect(STATUS, 16'h0100, 16'hFFFF, "pixel-path soft reset held");
    spi_write(CONTROL, 16'h0000);
    spi_expect(CONTROL, 16'h0000, 16'hFFFF, "CONTROL cleared");
    status_wait(PIXEL_RESET_ACTIVE, 1'b0, 4, "pixel FIFO out of reset");

    // read-only and unlisted addresses ignore writes
    spi_write(ID, 16'h0000);
    spi_write(STATUS, 16'hFFFF);
    spi_write(BIST_FAIL, 16'hFFFF);
    spi_write(LIMIT_READ_LOWER, 16'hFFFF);
    spi_write(LIMIT_READ_UPPER, 16'hFFFF);
    for (int address = 'h11; address <= 'h17; address++)
      spi_write(address[6:0], 16'hFFFF);
    spi_write(7'h0E, 16'hFFFF);
    spi_write(7'h19, 16'hFFFF);
    spi_write(7'h7F, 16'hFFFF);
    spi_write(SNAPSHOT, 16'h0000);
    check_read_only("read-only registers after writes");
    spi_expect(7'h0E, 16'h0000, 16'hFFFF, "unlisted address");
    spi_expect(7'h19, 16'h0000, 16'hFFFF, "unlisted address");
    spi_expect(7'h40, 16'h0000, 16'hFFFF, "unlisted address");
    spi_expect(7'h7F, 16'h0000, 16'hFFFF, "unlisted address");

    // short and long transfers
    spi_write(THRESHOLD, 16'h0055);
    spi_transfer(1'b0, THRESHOLD, 16'h0011, 23, value);
    spi_expect(THRESHOLD, 16'h0055, 16'hFFFF, "write ended before edge 23");
    spi_transfer(1'b0, THRESHOLD, 16'h0022, 31, value);
    spi_expect(THRESHOLD, 16'h0022, 16'hFFFF, "write with extra edges");
    spi_transfer(1'b1, ID, 16'h0000, 33, value);
    if (value !== 16'hC15F)
      fail($sformatf("read of ID with extra edges gives %04x", value));

    // back-to-back writes at the minimum spi_cs_n high time
    addresses[0] = THRESHOLD;
    addresses[1] = LINK_WINDOW;
    addresses[2] = MIN_POINTS;
    addresses[3] = LIMIT_LOWER;
    addresses[4] = LIMIT_UPPER;
    addresses[5] = LIMIT_ADDR;
    masks[0] = 16'h00FF;
    masks[1] = 16'h0FFF;
    masks[2] = 16'h0FFF;
    masks[3] = 16'h7FFF;
    masks[4] = 16'h7FFF;
    masks[5] = 16'h01FF;
    spi_skew = 1'b0;
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < 6; index++) begin
        values[index] = random_next()[15:0];
        spi_write(addresses[index], values[index]);
      end
      for (int index = 0; index < 6; index++)
        spi_expect(addresses[index], values[index] & masks[index], 16'hFFFF, "back-to-back write");
    end
    spi_expect(STATUS, 16'h0000, 16'hFFFF, "STATUS after back-to-back writes");
    spi_skew = 1'b1;

    // depth-limit table
    check_limit_words(0, 6);
    check_limit_words(250, 6);
    check_limit_words(506, 6);
    spi_expect(STATUS, 16'h0000, 16'hFFFF, "STATUS after limit access");

    // defaults again after a reset over written values
    chip_reset();
    check_defaults("defaults after a second reset");

    // a frame after the register tests
    write_config();
    load_limits();
    play_all();
    finish_case();

    // snapshot and counter clear
    spi_read(LABELS_LAST, labels);
    if (labels == 16'h0000)
      fail("LABELS_LAST reads 0 after a labelled frame");
    spi_write(COUNTER_CLEAR, 16'h0001);
    spi_expect(FRAMES, 16'h0001, 16'hFFFF, "FRAMES before the next snapshot");
    spi_write(SNAPSHOT, 16'h0001);
    for (int address = 'h11; address <= 'h16; address++)
      spi_expect(address[6:0], 16'h0000, 16'hFFFF, "counters after COUNTER_CLEAR");
    spi_expect(LABELS_LAST, labels, 16'hFFFF, "LABELS_LAST after COUNTER_CLEAR");
  endtask

  // memory bist
  task automatic test_bist();
    logic [15:0] value;
    real bist_start;
    start_case("bist");

    // a start during traffic is refused
    hook_at(0, 10, 0);
    fork
      play_frame(0);
      begin
        hook_wait();
        spi_write(BIST_START, 16'h0001);
        spi_read(STATUS, value);
        if (value[BIST_REFUSED] !== 1'b1 || value[BIST_BUSY] !== 1'b0 || value[BIST_DONE] !== 1'b0)
          fail($sformatf("BIST start during traffic: STATUS %04x", value));
      end
    join
    frame_records_expected = frame_records_expected + 1;
    gap_before(1);
    spi_write(STATUS_CLEAR, 16'h0040);
    spi_expect(STATUS, 16'h0000, 16'h0040, "BIST_REFUSED after STATUS_CLEAR");

    // bist under the core-datapath soft reset
    spi_write(CONTROL, 16'h0002);
    status_wait(PIXEL_RESET_ACTIVE, 1'b1, 4, "core-datapath soft reset before BIST");
    spi_write(BIST_START, 16'h0001);
    spi_write(LIMIT_ADDR, 16'h0123);
    spi_write(LIMIT_COMMAND, 16'h0001);
    spi_read(STATUS, value);
    if (value[BIST_BUSY] !== 1'b1 || value[LIMIT_ERROR] !== 1'b1 || value[BIST_DONE] !== 1'b0 ||
        value[BIST_REFUSED] !== 1'b0)
      fail($sformatf("limit command during BIST: STATUS %04x", value));
    spi_expect(LIMIT_ADDR, 16'h0124, 16'hFFFF, "LIMIT_ADDR after a refused limit command");
    spi_write(CONTROL, 16'h0000);
    spi_read(STATUS, value);
    if (value[BIST_BUSY] !== 1'b1 || value[PIXEL_RESET_ACTIVE] !== 1'b1)
      fail($sformatf("CONTROL cleared during BIST: STATUS %04x", value));
    bist_start = $realtime;
    status_wait(BIST_DONE, 1'b1, 3000, "BIST end");
    note($sformatf("BIST done within %0.1f us", ($realtime - bist_start) / 1000.0));
    spi_read(STATUS, value);
    if (value[BIST_PASS] !== 1'b1 || value[BIST_BUSY] !== 1'b0 || value[LIMITS_INVALID] !== 1'b1 ||
        value[PIXEL_RESET_ACTIVE] !== 1'b0)
      fail($sformatf("after BIST: STATUS %04x", value));
    spi_expect(BIST_FAIL, 16'h0000, 16'hFFFF, "BIST_FAIL after BIST");

    // bist leaves the limits cleared
    spi_write(LIMIT_ADDR, 16'h0000);
    spi_write(LIMIT_COMMAND, 16'h0002);
    status_wait(LIMIT_BUSY, 1'b0, 20, "limit read after BIST");
    spi_expect(LIMIT_READ_LOWER, 16'h0000, 16'hFFFF, "limit word 0 after BIST");
    spi_expect(LIMIT_READ_UPPER, 16'h0000, 16'hFFFF, "limit word 0 after BIST");
    spi_expect(STATUS, 16'h0001, 16'h0001, "LIMITS_INVALID after a limit read");

    // a limit command refused during a second BIST writes nothing, so LIMITS_INVALID stays set
    spi_write(CONTROL, 16'h0002);
    spi_write(STATUS_CLEAR, 16'h0014);
    spi_write(BIST_START, 16'h0001);
    spi_write(LIMIT_COMMAND, 16'h0001);
    spi_read(STATUS, value);
    if (value[BIST_BUSY] !== 1'b1 || value[LIMIT_ERROR] !== 1'b1 || value[LIMITS_INVALID] !== 1'b1 ||
        value[BIST_DONE] !== 1'b0)
      fail($sformatf("limit command during the second BIST: STATUS %04x", value));
    status_wait(BIST_DONE, 1'b1, 3000, "second BIST end");
    spi_read(STATUS, value);
    if (value[BIST_PASS] !== 1'b1 || value[LIMITS_INVALID] !== 1'b1)
      fail($sformatf("after the second BIST: STATUS %04x", value));

    // limits reloaded under the soft reset, then a frame right after its release
    spi_write(CONTROL, 16'h0002);
    load_limits();
    spi_read(STATUS, value);
    if (value[LIMITS_INVALID] !== 1'b0 || value[LIMIT_BUSY] !== 1'b0)
      fail($sformatf("after the limit reload: STATUS %04x", value));
    spi_write(STATUS_CLEAR, 16'hFFFF);
    spi_expect(STATUS, 16'h0120, 16'h03FF, "sticky bits cleared after BIST");
    spi_write(CONTROL, 16'h0000);
    status_wait(PIXEL_RESET_ACTIVE, 1'b0, 4, "core-datapath soft reset release");
    play_frame(1);
    frame_records_expected = frame_records_expected + 1;
    finish_case();
  endtask

  // resets in the middle of a line
  task automatic cut_by_rst_n();
    logic [15:0] value;
    hook_wait();
    discard_bytes = 1'b1;
    reset_assert();
    #20;
    pins_after_reset_check("rst_n in a line");
    spi_write(THRESHOLD, 16'h00AA);
    pins_after_reset_check("rst_n in a line");
    spi_read(ID, value);
    if (value !== 16'h0000)
      fail($sformatf("read of ID while rst_n is low gives %04x", value));
    pins_after_reset_check("rst_n in a line");

    spi_skew = 1'b0;
    reset_release();
    discard_bytes = 1'b0;
    spi_write(LINK_WINDOW, 16'h0ABC);
    spi_skew = 1'b1;
    spi_expect(LINK_WINDOW, 16'h0ABC, 16'hFFFF, "first write after rst_n");
    spi_expect(THRESHOLD, 16'h0040, 16'hFFFF, "write while rst_n was low");
    spi_expect(ID, 16'hC15F, 16'hFFFF, "ID after rst_n");
    write_config();
    load_limits();
  endtask

  task automatic cut_by_soft_reset(input logic [15:0] control);
    hook_wait();
    spi_write(CONTROL, control);
    if (control[1]) begin
      #300;
      quiet_out_clk_rises = 0;
      quiet_check = 1'b1;
    end
    status_wait(PIXEL_RESET_ACTIVE, 1'b1, 4, "soft reset in a line");
  endtask

  task automatic release_soft_reset();
    spi_write(CONTROL, 16'h0000);
    if (quiet_check) begin
      quiet_check = 1'b0;
      if (quiet_out_clk_rises < 100)
        fail($sformatf("out_clk rose %0d times while the core-datapath soft reset was held", quiet_out_clk_rises));
    end
    discard_bytes = 1'b0;
    status_wait(PIXEL_RESET_ACTIVE, 1'b0, 4, "soft reset release");
  endtask

  // rst_n while the chip sends the output of a short frame, before the case itself
  task automatic reset_while_busy();
    load_case("resets");
    chip_reset();
    discard_bytes = 1'b1;
    write_config();
    load_limits();
    play_frame(0, 6);
    for (int step = 0; step < 20000 && !(out_valid === 1'b1 && out_data === 8'h02); step++)
      @(posedge out_clk);
    if (out_valid !== 1'b1 || out_data !== 8'h02)
      fail("no output byte 02 after a frame of six columns");
    repeat (3)
      @(posedge out_clk);
    reset_assert();
    discard_bytes = 1'b0;
    note("rst_n asserted during the output of a frame of six columns");
  endtask

  task automatic test_resets();
    int pending;
    reset_while_busy();
    start_case("resets");
    pending = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      if (frame > 0)
        gap_before(frame);
      if (frame == 4 || frame == 6)
        release_soft_reset();
      case (frame)
        1: begin
          discard_bytes = 1'b1;
          hook_at(frame, 8, 256);
          fork
            play_frame(frame);
            cut_by_rst_n();
          join
        end
        3: begin
          // the write ends at about pair 256
          hook_at(frame, 8, 160);
          fork
            play_frame(frame);
            cut_by_soft_reset(16'h0001);
          join
          pending = 1;
        end
        5: begin
          discard_bytes = 1'b1;
          hook_at(frame, 8, 160);
          fork
            play_frame(frame);
            cut_by_soft_reset(16'h0002);
          join
        end
        default: begin
          fork
            play_frame(frame);
            begin
              repeat (3)
                @(posedge pix_clk);
              frame_records_expected = frame_records_expected + pending;
              pending = 0;
            end
          join
          frame_records_expected = frame_records_expected + 1;
        end
      endcase
    end
    finish_case();
  endtask

  // scan shift
  task automatic scan_low(input real nanoseconds);
    core_scan_clock = 1'b0;
    #(nanoseconds);
  endtask

  task automatic scan_cycles(input int cycles, input logic shift_data);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      core_scan_clock = 1'b1;
      #2;
      if (shift_data)
        pix_data = {8'h00, random_next()[7:0]};
      #(SCAN_PERIOD / 2.0 - 2.0);
      core_scan_clock = 1'b0;
      if (out_valid !== 1'b0 || spi_miso !== 1'b0)
        fail($sformatf("out_valid %b, spi_miso %b in test mode", out_valid, spi_miso));
      #(SCAN_PERIOD / 2.0);
    end
  endtask

  // zeros on the scan inputs, and on the pins that test mode leaves unused a frame with every odd pixel lit,
  // which must not reach out_data once the zeros fill every chain
  task automatic scan_flush(input int cycles, input int filled, input int lines);
    int position;
    int line;
    int offset;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      core_scan_clock = 1'b1;
      #2;
      position = cycle - 8;
      line = position / (PAIRS_PER_LINE + 2);
      offset = position % (PAIRS_PER_LINE + 2);
      pix_fval = position >= 0 && position < lines * (PAIRS_PER_LINE + 2) + 2;
      pix_lval = position >= 0 && line < lines && offset >= 2;
      pix_data = pix_lval ? 16'hFF00 : 16'h0000;
      #(SCAN_PERIOD / 2.0 - 2.0);
      core_scan_clock = 1'b0;
      if (out_valid !== 1'b0 || spi_miso !== 1'b0)
        fail($sformatf("out_valid %b, spi_miso %b in test mode", out_valid, spi_miso));
      if (cycle >= filled && out_data !== 8'h00)
        fail($sformatf("out_data %02x after %0d shift cycles of zeros", out_data, cycle));
      #(SCAN_PERIOD / 2.0);
    end
    pix_fval = 1'b0;
    pix_lval = 1'b0;
    pix_data = 16'h0000;
  endtask

  task automatic scan_enable_change(input logic level);
    // core_clk is held low for a whole scan period on each side of the change
    scan_low(SCAN_PERIOD);
    scan_en = level;
    scan_low(SCAN_PERIOD);
  endtask

  task automatic test_shift();
    int cycles;
    extend_deadline(1.0e6);
    cycles = 2048;

    core_enable = 1'b0;
    pix_enable = 1'b0;
    #(2.0 * PIX_PERIOD);
    core_scan_clock = 1'b0;
    scan_clock_select = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b0;
    rst_n = 1'b0;
    #40;
    rst_n = 1'b1;
    scan_low(SCAN_PERIOD);

    for (int pass = 0; pass < 2; pass++) begin
      scan_enable_change(1'b1);
      scan_cycles(cycles, 1'b1);
      scan_enable_change(1'b0);
      scan_cycles(1, 1'b0);
    end
    note($sformatf("shifted %0d cycles of random scan data in two passes", 2 * cycles));

    scan_enable_change(1'b1);
    scan_flush(4608, 1536, 8);
    scan_enable_change(1'b0);
    note("out_data stayed 0 once zeros filled the chains");

    // a read of ID in capture must leave spi_miso low
    rst_n = 1'b0;
    scan_low(SCAN_PERIOD);
    rst_n = 1'b1;
    scan_low(SCAN_PERIOD);
    spi_cs_n = 1'b0;
    for (int cycle = 0; cycle < 40; cycle++) begin
      spi_mosi = (cycle == 0);
      scan_cycles(1, 1'b0);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;

    // back to functional operation
    scan_low(SCAN_PERIOD);
    test_mode = 1'b0;
    pix_data = 16'h0000;
    rst_n = 1'b0;
    #20;
    scan_clock_select = 1'b0;
    core_enable = 1'b1;
    pix_enable = 1'b1;
    #100;
    start_case("shift");
    play_all();
    finish_case();
  endtask

  // shifting only, at the tester's period, as the workload for power and drop in shift mode
  task automatic test_scan_power();
    extend_deadline(1.0e6);
    core_enable = 1'b0;
    pix_enable = 1'b0;
    #(2.0 * PIX_PERIOD);
    core_scan_clock = 1'b0;
    scan_clock_select = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b0;
    rst_n = 1'b0;
    #40;
    rst_n = 1'b1;
    scan_low(SCAN_PERIOD);

    scan_enable_change(1'b1);
    scan_cycles(4096, 1'b1);
    note("shifted 4096 cycles of random scan data");
    scan_flush(4608, 1536, 8);
    scan_enable_change(1'b0);
    note("out_data stayed 0 once zeros filled the chains");
  endtask

  initial begin
    errors = 0;
    clocks_ready = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.6956;
    random_state = 32'h9E3779B9 ^ seed;
    void'(random_next());
    core_phase = 1.0 + (random_next() % 4000) / 1000.0;
    pix_phase = 2.0 + (random_next() % 7000) / 1000.0;
    deadline = 2.0e6;
    note($sformatf("test %s, seed %0d, core clock %0.4f ns", test_name, seed, core_period));

    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    pix_fval = 1'b0;
    pix_lval = 1'b0;
    pix_data = 16'h0000;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    core_enable = 1'b1;
    pix_enable = 1'b1;
    core_scan_clock = 1'b0;
    scan_clock_select = 1'b0;
    receiver_on = 1'b0;
    discard_bytes = 1'b0;
    out_clk_check = 1'b0;
    quiet_check = 1'b0;
    spi_busy = 1'b0;
    spi_skew = 1'b1;
    spi_cs_high = SPI_CS_HIGH;
    hook_frame = -1;
    hook_hit = 1'b0;
    clocks_ready = 1'b1;

    case (test_name)
      "workload": test_workload();
      "shift": test_shift();
      "scan_power": test_scan_power();
      "bist": test_bist();
      "resets": test_resets();
      "spi": test_spi();
      default: run_cases(test_name);
    endcase
    bench_end();
  end

endmodule
