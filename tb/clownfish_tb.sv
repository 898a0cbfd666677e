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
  logic learn_bytes = 1'b0;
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

  // port monitors
  logic reset_watch = 1'b0;
  logic release_watch = 1'b0;
  int release_edges = 0;
  real out_clk_rise_time;
  int out_clk_edges = 0;
  real spi_rise_time = -1.0;
  real spi_sample_time;
  real spi_write_time;

  // pixel source
  int pair_next;
  int hook_frame = -1;
  int hook_column;
  int hook_pair;
  logic hook_hit = 1'b0;

  // table pair test
  localparam int SCENE_COLUMNS = 12;
  localparam int SCENE_BLANKING = 400;
  localparam int SCENE_TOP = 300;
  localparam int SCENE_POINTS = 52;
  int scene_lines_done;
  int spans [0:1][0:SCENE_COLUMNS-1];

  // spi master
  logic spi_busy = 1'b0;
  logic spi_skew;
  real spi_cs_high;

  // core-datapath soft reset of the resets run, until the next frame starts
  logic quiet_check = 1'b0;

  // frames of two columns built by the bench, one run of three pixels in each column
  localparam int SPOT_COLUMNS = 2;
  localparam int SPOT_THRESHOLD = 64;
  int spot_start [0:SPOT_COLUMNS-1];
  int spot_weight [0:SPOT_COLUMNS-1][0:2];
  real core_rise_time = 0.0;

  // map bytes of the current case as received
  logic [7:0] received_maps [0:BYTES_MAX-1];
  int received_map_count;

  // line assigner pass of the first frame of a case, as seen at the ports
  localparam int ASSIGNER_CYCLES_MAX = 120000;
  logic fval_sampled = 1'b0;
  int frame_ends;
  int fval_low_edges = 0;
  int frame_gap_edges = 0;
  real first_frame_end;
  real out_fall_edge;
  real first_map_end;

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
    if (learn_bytes) begin
      if (record_index >= BYTES_MAX || map_index >= BYTES_MAX) begin
        fail("more output bytes than the bench can keep");
      end else if (map) begin
        expected_maps[map_index] = data;
        map_index = map_index + 1;
      end else begin
        expected_records[record_index] = data;
        record_index = record_index + 1;
      end
      return;
    end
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
      if (frame_record_total > 0 && map_index == frame_map_end[0])
        first_map_end = out_fall_edge;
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
    if (parse_type == 8'h02 && received_map_count < BYTES_MAX) begin
      received_maps[received_map_count] = data;
      received_map_count = received_map_count + 1;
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
  end

  always @(out_clk) begin
    out_clk_edges = out_clk_edges + 1;
    if (out_clk)
      out_clk_rise_time = $realtime;
  end

  // a byte goes out at the core_clk edge at which out_clk falls
  always @(negedge out_clk)
    out_fall_edge = core_rise_time;

  // frame ends, at the pixel edge that first samples pix_fval low
  always @(posedge pix_clk) begin
    if (fval_sampled && !pix_fval) begin
      if (frame_ends == 0)
        first_frame_end = $realtime;
      frame_ends = frame_ends + 1;
    end
    if (!fval_sampled && pix_fval)
      frame_gap_edges = fval_low_edges;
    fval_low_edges = pix_fval ? 0 : fval_low_edges + 1;
    fval_sampled = pix_fval;
  end

  always @(posedge core_clk)
    core_rise_time = $realtime;

  // rising edges of core_clk since reset_release() raised rst_n
  always @(posedge core_clk)
    if (release_watch)
      release_edges <= release_edges + 1;

  // the reset synchronizer holds the core through two rising edges, so out_clk rises at the third
  function automatic logic out_clk_expected(input int edges);
    return edges >= 3 && edges % 2 == 1;
  endfunction

  // the assertions take each port as it was just before the edge of core_clk
  reset_ports_low: assert property (@(negedge core_clk) reset_watch && !rst_n |->
                                     !out_clk && !out_valid && out_data == 8'h00 && !spi_miso)
    else fail($sformatf("out_clk %b, out_valid %b, out_data %02x, spi_miso %b while rst_n is low", $sampled(out_clk),
                        $sampled(out_valid), $sampled(out_data), $sampled(spi_miso)));

  out_clk_before_rise: assert property (@(posedge core_clk) release_watch |->
                                         out_clk == out_clk_expected(release_edges))
    else fail($sformatf("out_clk %b before rising edge %0d of core_clk after rst_n", $sampled(out_clk),
                        $sampled(release_edges) + 1));

  out_clk_after_rise: assert property (@(negedge core_clk) release_watch |->
                                        out_clk == out_clk_expected(release_edges))
    else fail($sformatf("out_clk %b after rising edge %0d of core_clk after rst_n", $sampled(out_clk),
                        $sampled(release_edges)));

  soft_reset_quiet: assert property (@(negedge core_clk) quiet_check |-> !out_valid)
    else fail("out_valid high between the core-datapath soft reset and the next frame");

  miso_low_without_select: assert property (@(negedge core_clk) (reset_watch || release_watch) && spi_cs_n |->
                                             !spi_miso)
    else fail("spi_miso high while spi_cs_n is high");

  always @(posedge pix_fval)
    quiet_check = 1'b0;

  // out_data and out_valid change only with the fall of out_clk, one core period after its rise
  always @(out_data or out_valid) begin
    if (release_watch &&
        ($realtime - out_clk_rise_time < 0.75 * core_period || $realtime - out_clk_rise_time > 1.25 * core_period))
      fail($sformatf("out_valid or out_data changed %0.3f ns after the rise of out_clk", $realtime - out_clk_rise_time));
  end

  // each bit of spi_miso is launched at a rising edge of spi_sclk and held for the whole period
  always @(posedge spi_sclk)
    spi_rise_time = $realtime;

  always @(spi_miso) begin
    if (release_watch && !spi_cs_n && $realtime != spi_rise_time)
      fail($sformatf("spi_miso changed to %b away from a rising edge of spi_sclk", spi_miso));
  end

  // spi master, mode 0
  task automatic spi_transfer(input logic read, input logic [6:0] address, input logic [15:0] data,
                              input int edges, output logic [15:0] result);
    logic [23:0] word;
    logic sampled;
    string kind;
    kind = "write";
    if (read)
      kind = "read";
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
      else if (sampled !== 1'b0)
        fail($sformatf("spi_miso high before rising edge %0d of a %s of address %02x with no read data",
                       edge_index, kind, address));
      spi_sclk = 1'b1;
      if (edge_index == 8)
        spi_sample_time = $realtime;
      if (edge_index == 23)
        spi_write_time = $realtime;
      #(SPI_HALF);
      spi_sclk = 1'b0;
      spi_mosi = (edge_index < 23) ? word[22 - edge_index] : 1'b0;
      if (edge_index < edges - 1)
        #(SPI_HALF);
    end
    if (spi_miso !== 1'b0 && !(read && edges >= 9 && edges <= 24))
      fail($sformatf("spi_miso high after the last rising edge of a %s of address %02x with no read data",
                     kind, address));
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(spi_cs_high);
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
    received_map_count = 0;
    frame_ends = 0;
    first_map_end = -1.0;
    parser_reset();
    note($sformatf("case %s: %0d frames, %0d pixel pairs, %0d record bytes, %0d map bytes", name, frame_count,
                   pair_count, record_bytes, map_bytes));
  endtask

  // resets and setup
  // the ports are watched from a falling edge of rst_n, which resets every register at once
  task automatic reset_assert();
    release_watch = 1'b0;
    receiver_on = 1'b0;
    if (rst_n === 1'b1)
      reset_watch = 1'b1;
    rst_n = 1'b0;
  endtask

  // released half a core period away from any rising edge, so that the edge count is exact
  task automatic reset_release();
    @(negedge core_clk);
    rst_n = 1'b1;
    reset_watch = 1'b0;
    release_edges = 0;
    release_watch = 1'b1;
    out_clk_rise_time = -1.0e6;
    parser_reset();
    receiver_on = 1'b1;
  endtask

  task automatic chip_reset();
    reset_assert();
    #20;
    reset_watch = 1'b1;
    #180;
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

  function automatic string code_text(input logic [15:0] codes, input int bytes);
    if (bytes == 1)
      return $sformatf("%02x", codes[15:8]);
    return $sformatf("%02x %02x", codes[15:8], codes[7:0]);
  endfunction

  // review case S2 and its variants, and the enclosures, checked apart from their case files. In S2 label 0 is
  // the long line and the last label the short line deeper than it, so the map's first record puts label 0 on
  // line 0 and the short line on line 1. A side piece is label 1, joined to the long line, so it shares line 0.
  // In the enclosures the forked line (label 0) and the line between its branches (label 1) may take lines 0
  // and 1 in either order, so two sets of code bytes are accepted. In the cases with deep peak registers a line
  // that starts beside two joined lines, or between two lines, is assigned only if it is linked on the right
  // side of their node.
  task automatic map_code_check(input string name, input int labels, input logic [15:0] codes,
                                input logic [15:0] other_codes, input string meaning);
    int bytes;
    logic [15:0] received;
    string expected;
    bytes = (labels + 1) / 2;
    if (received_map_count < 5 + bytes || received_maps[0] !== 8'h02 || received_maps[2] !== 8'h00 ||
        received_maps[3] !== 8'h00 || received_maps[4] !== labels[7:0]) begin
      fail($sformatf("case %s: %0d map bytes received, the first record does not hold labels 0 to %0d alone",
                     name, received_map_count, labels - 1));
      return;
    end
    received = {received_maps[5], bytes > 1 ? received_maps[6] : 8'h00};
    expected = code_text(codes, bytes);
    if (other_codes !== codes)
      expected = {expected, " or ", code_text(other_codes, bytes)};
    if (received !== codes && received !== other_codes)
      fail($sformatf("case %s: map code bytes %s, expected %s (%s)", name, code_text(received, bytes), expected,
                     meaning));
    else
      note($sformatf("case %s: map code bytes %s, %s", name, code_text(received, bytes), meaning));
  endtask

  // the union that passes a line, checked apart from the case files. U (label 0) lies above every line and X
  // (label 1) above B (label 2), D (label 3) joins B in column 25, and F (label 4) lies between two parts of B's
  // line, so B and F may take lines 2 and 3 in either order. In the wide frames lines 0 to 3 share one window and
  // only the order of the lines is checked. The forked frames have E (label 4) in F's place, starting between
  // D's branches.
  task automatic union_passed_check(input string name, input string enclosed);
    logic [23:0] received;
    int lines [0:4];
    bit ordered;
    string expected;
    if (received_map_count < 8 || received_maps[0] !== 8'h02 || received_maps[2] !== 8'h00 ||
        received_maps[3] !== 8'h00 || received_maps[4] !== 8'h05) begin
      fail($sformatf("case %s: %0d map bytes received, the first record does not hold labels 0 to 4 alone", name,
                     received_map_count));
      return;
    end
    received = {received_maps[5], received_maps[6], received_maps[7]};
    for (int label = 0; label < 5; label++)
      lines[label] = received[23 - 4 * label] === 1'b1 ? int'(received[22 - 4 * label -: 3]) : -1;
    if (name != "union_passed_wide" && name != "union_forked_wide") begin
      ordered = received === 24'h89AAB0 || received === 24'h89BBA0;
      expected = $sformatf("89 aa b0 or 89 bb a0 (U on line 0, X on line 1, B with D and %s on lines 2 and 3)",
                           enclosed);
    end else begin
      ordered = received[3:0] === 4'h0 && lines[0] >= 0 && lines[1] > lines[0] && lines[2] > lines[1] &&
                lines[2] <= 3 && lines[3] == lines[2] && lines[4] > lines[0] && lines[4] <= 3 && lines[4] != lines[2];
      expected = $sformatf("U, X and B on increasing lines up to 3, D on B's line, %s after U and off B's line",
                           enclosed);
    end
    if (!ordered)
      fail($sformatf("case %s: map code bytes %02x %02x %02x, expected %s", name, received[23:16], received[15:8],
                     received[7:0], expected));
    else
      note($sformatf("case %s: map code bytes %02x %02x %02x, U on line %0d, X on %0d, B and D on %0d, %s on %0d",
                     name, received[23:16], received[15:8], received[7:0], lines[0], lines[1], lines[2], enclosed,
                     lines[4]));
  endtask

  // labels reused by the next frame, checked apart from the case files. Label 2 joins root 0 on line 0 in the
  // first frame and is a line of its own in the second, on line 2 beside root 0 on line 0.
  task automatic label_reuse_check();
    logic [7:0] expected [0:14];
    expected = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h04, 8'h89, 8'h80,
                 8'h02, 8'h01, 8'h00, 8'h00, 8'h05, 8'h89, 8'hAB, 8'hB0};
    if (received_map_count != 15) begin
      fail($sformatf("case label_reuse: %0d map bytes received, expected two records of 7 and 8 bytes",
                     received_map_count));
      return;
    end
    for (int index = 0; index < 15; index++) begin
      if (received_maps[index] !== expected[index]) begin
        fail($sformatf("case label_reuse: map byte %0d is %02x, expected %02x (label 2 on line 0, then line 2)",
                       index, received_maps[index], expected[index]));
        return;
      end
    end
    note("case label_reuse: label 2 on line 0 with root 0 in frame 0, on line 2 beside label 0 in frame 1");
  endtask

  // the pass starts after its frame ends and finishes with the map readout, so this span holds all of it
  task automatic assigner_pass_check();
    int labels;
    int cycles;
    labels = int'({expected_records[frame_record_end[0] - 4][1:0], expected_records[frame_record_end[0] - 3]});
    if (labels != 512)
      fail($sformatf("case %s: the first frame has %0d labels, the pass bound is stated at 512", case_name, labels));
    if (frame_ends == 0 || first_map_end < first_frame_end) begin
      fail($sformatf("case %s: the last map byte of the first frame was not received after the frame", case_name));
      return;
    end
    cycles = $rtoi($ceil((first_map_end - first_frame_end) / core_period));
    $display("FIGURE assigner_cycles %0d", cycles);
    if (cycles > ASSIGNER_CYCLES_MAX)
      fail($sformatf("assigner pass of %0d core cycles is above the bound of %0d", cycles, ASSIGNER_CYCLES_MAX));
  endtask

  task automatic run_cases(input string names);
    int from;
    string name;
    from = 0;
    for (int index = 0; index <= names.len(); index++) begin
      if (index == names.len() || names[index] == 8'h2B || names[index] == 8'h2C) begin
        if (index > from) begin
          name = names.substr(from, index - 1);
          if (name == "frame_gap") begin
            test_frame_gap();
          end else begin
            start_case(name);
            play_all();
            finish_case();
          end
          if (name == "s2" || name == "s2_falling" || name == "steep_start")
            map_code_check(name, 2, 16'h8900, 16'h8900, "long line on line 0, short line on line 1");
          if (name == "side_piece_steep" || name == "side_piece_falling" || name == "side_piece_wide")
            map_code_check(name, 3, 16'h8890, 16'h8890, "long line on line 0, short line on line 1");
          if (name == "enclosure_below" || name == "enclosure_below_wide")
            map_code_check(name, 3, 16'h89A0, 16'h98A0,
                           "forked and enclosed lines on lines 0 and 1, lower line on line 2");
          if (name == "enclosure_opened" || name == "enclosure_opened_wide")
            map_code_check(name, 3, 16'hA890, 16'hA890,
                           "enclosed line on line 0, the line below it on line 1, forked line on line 2");
          if (name == "node_up" || name == "node_up_deep")
            map_code_check(name, 3, 16'h8890, 16'h8890, "joined lines on line 0, the line below them on line 1");
          if (name == "union_below")
            map_code_check(name, 3, 16'h9980, 16'h9980, "joined lines on line 1, the line above them on line 0");
          if (name == "peak_sources")
            map_code_check(name, 3, 16'h8A90, 16'h8A90,
                           "upper line on line 0, lower line on line 2, middle line on line 1");
          if (name == "union_passed" || name == "union_passed_wide" || name == "union_passed_deep")
            union_passed_check(name, "F");
          if (name == "union_forked" || name == "union_forked_wide")
            union_passed_check(name, "E");
          if (name == "label_reuse")
            label_reuse_check();
          if (name == "labels")
            assigner_pass_check();
        end
        from = index + 1;
      end
    end
  endtask

  // longest link and merge of the case's columns, read after the snapshot of finish_case()
  task automatic column_cycles_check(input int budget, input string traffic);
    logic [15:0] cycles;
    spi_read(COLUMN_CYCLES_MAX, cycles);
    $display("FIGURE column_cycles %0d", cycles);
    if (cycles > budget)
      fail($sformatf("COLUMN_CYCLES_MAX %0d is above the budget of %0d", cycles, budget));
    if (cycles == 0)
      fail($sformatf("COLUMN_CYCLES_MAX reads 0 after %s", traffic));
  endtask

  // workload
  task automatic test_workload();
    start_case("workload");
    $display("FIGURE workload_start_ns %0d", $rtoi($realtime));
    play_all();
    finish_case();
    $display("FIGURE workload_end_ns %0d", $rtoi($realtime));
    column_cycles_check(512, "full-rate traffic");
  endtask

  // the heaviest column known, made by the model at the PEAKS of the build into +cases, or a column whose
  // move walks a given number of nodes (column_walk)
  task automatic test_column_budget(input string name);
    int budget;
    if (!$value$plusargs("budget=%d", budget))
      budget = 512;
    start_case(name);
    play_all();
    finish_case();
    column_cycles_check(budget, name == "column_walk" ? "the walk" : "the heaviest column");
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

    // a read cut after edge 9, with bit 14 on spi_miso as spi_cs_n rises
    spi_transfer(1'b1, ID, 16'h0000, 10, value);
    if (value !== 16'h8000)
      fail($sformatf("read of ID cut after edge 9 gives %04x", value));
    spi_expect(ID, 16'hC15F, 16'hFFFF, "read after a cut read");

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

    test_table_pairs();
  endtask

  // the same frame in either table pair
  // five lines start one column apart, deepest first, so their labels fall with depth. In column 7 each new
  // peak spans two of them, which chains labels 4 to 0 without a find through the chain, and the separate
  // deeper line takes the last find, so column 8 finds label 4 in five reads with two halving writes.
  function automatic logic [7:0] scene_pixel(input int column, input int pixel);
    int offset;
    for (int line = 0; line < 6; line++) begin
      if (line == 5)
        offset = (column >= 5) ? pixel - (SCENE_TOP + 200) : 1000;
      else if (column >= 7)
        offset = (line < 4) ? pixel - (SCENE_TOP + 14 + 28 * line) : 1000;
      else
        offset = (column >= 4 - line) ? pixel - (SCENE_TOP + 28 * line) : 1000;
      if (offset == 0)
        return 8'd84;
      if (offset == 1 || offset == -1)
        return 8'd74;
    end
    return 8'd20;
  endfunction

  task automatic play_scene_frame();
    pix_step(1'b1, 1'b0, random_next()[15:0]);
    for (int column = 0; column < SCENE_COLUMNS; column++) begin
      repeat (SCENE_BLANKING)
        pix_step(1'b1, 1'b0, random_next()[15:0]);
      for (int pair = 0; pair < PAIRS_PER_LINE; pair++)
        pix_step(1'b1, 1'b1, {scene_pixel(column, 2 * pair + 1), scene_pixel(column, 2 * pair)});
      scene_lines_done = column + 1;
    end
    repeat (SCENE_BLANKING)
      pix_step(1'b1, 1'b0, random_next()[15:0]);
    pix_step(1'b0, 1'b0, random_next()[15:0]);
  endtask

  // each column's span alone, read once its 512-cycle budget has passed and cleared before the next hand-off
  task automatic measure_spans(input int play);
    logic [15:0] value;
    for (int column = 0; column < SCENE_COLUMNS; column++) begin
      wait (scene_lines_done > column);
      #(512.0 * core_period + 400.0);
      spi_write(SNAPSHOT, 16'h0001);
      spi_read(COLUMN_CYCLES_MAX, value);
      spi_write(COUNTER_CLEAR, 16'h0001);
      spans[play][column] = int'(value);
      if (value > 16'd512)
        fail($sformatf("column %0d of table pair %0d took %0d cycles", column, play, value));
    end
  endtask

  // labels of a column record in the bytes of the first frame
  task automatic scene_labels_check(input int column, input int count, input logic [8:0] labels [0:5]);
    int position;
    int points;
    logic [8:0] label;
    position = 0;
    while (position < record_bytes && !(expected_records[position] == 8'h01 &&
           {expected_records[position + 2][1:0], expected_records[position + 3]} == 10'(column)))
      position = position + ((expected_records[position] == 8'h01) ? 5 + 4 * expected_records[position + 4] : 6);
    if (position >= record_bytes) begin
      fail($sformatf("no column record of column %0d", column));
      return;
    end
    points = int'(expected_records[position + 4]);
    if (points != count) begin
      fail($sformatf("column %0d has %0d points, the scene puts %0d in it", column, points, count));
      return;
    end
    for (int point = 0; point < count; point++) begin
      label = {expected_records[position + 7 + 4 * point][0], expected_records[position + 8 + 4 * point]};
      if (expected_records[position + 5 + 4 * point][7] || label != labels[point])
        fail($sformatf("column %0d point %0d: flag %b label %0d, expected label %0d", column, point,
                       expected_records[position + 5 + 4 * point][7], label, labels[point]));
    end
  endtask

  // the second frame's bytes are the first frame's with frame number 1
  task automatic scene_expect_repeat(input int records, input int maps);
    int position;
    for (int index = 0; index < records; index++)
      expected_records[records + index] = expected_records[index];
    for (int index = 0; index < maps; index++)
      expected_maps[maps + index] = expected_maps[index];
    position = records;
    while (position < 2 * records) begin
      expected_records[position + 1] = 8'h01;
      position = position + ((expected_records[position] == 8'h01) ? 5 + 4 * expected_records[position + 4] : 6);
    end
    position = maps;
    while (position < 2 * maps) begin
      expected_maps[position + 1] = 8'h01;
      position = position + 5 + (int'(expected_maps[position + 4]) + 1) / 2;
    end
    record_bytes = 2 * records;
    map_bytes = 2 * maps;
  endtask

  task automatic test_table_pairs();
    logic [8:0] labels [0:5];
    int records;
    int maps;
    extend_deadline(1.0e6);
    case_name = "table pairs";
    record_index = 0;
    map_index = 0;
    frame_records_seen = 0;
    frame_records_expected = 0;
    record_bytes = BYTES_MAX;
    map_bytes = BYTES_MAX;
    learn_bytes = 1'b1;
    chip_reset();
    spi_write(LINK_WINDOW, 16'd512);
    spi_write(LIMIT_ADDR, 16'h0000);
    for (int index = 0; index < 16; index++) begin
      spi_write(LIMIT_LOWER, 16'h0000);
      spi_write(LIMIT_UPPER, 16'h7FFF);
      spi_write(LIMIT_COMMAND, 16'h0001);
    end
    spi_write(COUNTER_CLEAR, 16'h0001);

    // first frame, on pair 0, records what it sends
    scene_lines_done = 0;
    fork
      play_scene_frame();
      measure_spans(0);
    join
    for (int step = 0; step < 2000 && frame_records_seen == 0; step++)
      #100;
    status_wait(ASSIGNER_BUSY, 1'b0, 2000, "assigner idle after the first frame");
    #2000;
    learn_bytes = 1'b0;
    records = record_index;
    maps = map_index;
    record_bytes = records;
    map_bytes = maps;
    index_expected();
    if (frame_record_total != 1 || parse_position != 0 || records != SCENE_COLUMNS * 5 + 4 * SCENE_POINTS + 6)
      fail($sformatf("first frame: %0d frame records and %0d record bytes", frame_record_total, records));
    else if ({expected_records[records - 4], expected_records[records - 3]} != 16'h0006 ||
             {expected_records[records - 2], expected_records[records - 1]} != 16'(SCENE_COLUMNS))
      fail($sformatf("first frame record %02x %02x %02x %02x", expected_records[records - 4],
                     expected_records[records - 3], expected_records[records - 2], expected_records[records - 1]));
    labels = '{9'd4, 9'd3, 9'd2, 9'd1, 9'd0, 9'd5};
    scene_labels_check(6, 6, labels);
    labels = '{9'd4, 9'd3, 9'd2, 9'd1, 9'd5, 9'd0};
    scene_labels_check(7, 5, labels);

    // the same frame on pair 1
    scene_expect_repeat(records, maps);
    index_expected();
    frame_records_expected = 1;
    pix_idle(64);
    scene_lines_done = 0;
    fork
      play_scene_frame();
      measure_spans(1);
    join
    frame_records_expected = 2;
    wait_output(2, 1'b0, 1.0e6, "records of the second frame");
    status_wait(ASSIGNER_BUSY, 1'b0, 2000, "assigner idle after the second frame");
    wait_output(2, 1'b1, 1.0e6, "maps of the second frame");
    #2000;
    if (parse_position != 0 || record_index != record_bytes || map_index != map_bytes)
      fail($sformatf("table pairs: received %0d of %0d record bytes and %0d of %0d map bytes", record_index,
                     record_bytes, map_index, map_bytes));

    for (int column = 0; column < SCENE_COLUMNS; column++)
      if (spans[1][column] != spans[0][column])
        fail($sformatf("column %0d took %0d cycles in table pair 0 and %0d in pair 1", column, spans[0][column],
                       spans[1][column]));
    if (spans[0][SCENE_COLUMNS - 1] == 0)
      fail("the last column of the table pair test has no span");
    spi_write(SNAPSHOT, 16'h0001);
    spi_expect(LABELS_LAST, 16'h0006, 16'hFFFF, "LABELS_LAST after the table pair test");
    note($sformatf("spans of columns 6 to 9 in either table pair: %0d %0d %0d %0d", spans[0][6], spans[0][7],
                   spans[0][8], spans[0][9]));
  endtask

  // two equal frames with pix_fval low for one pixel clock between them, the shortest gap, since frames of
  // 20 lines start far more than 13 pixel clocks apart. The second frame starts while the first frame's
  // requests are still in the merge engine, and the linker must hold it until that frame end is answered,
  // so that every column keeps the span that it has in the frame played alone.
  task automatic test_frame_gap();
    logic [15:0] alone;
    logic [15:0] paired;
    start_case("frame_gap");
    if (frame_count != 2 || frame_words[0][31:24] != 8'h00 || frame_words[0][15:0] != frame_words[1][15:0])
      fail($sformatf("case %s does not hold two equal frames without an idle gap", case_name));

    // first frame alone, after a long gap
    pix_idle(256);
    spi_write(COUNTER_CLEAR, 16'h0001);
    play_frame(0);
    frame_records_expected = 1;
    wait_output(1, 1'b0, 1.0e6, "records of the frame alone");
    status_wait(ASSIGNER_BUSY, 1'b0, 2000, "assigner idle after the frame alone");
    wait_output(1, 1'b1, 1.0e6, "maps of the frame alone");
    #2000;
    if (parse_position != 0 || record_index != frame_record_end[0] || map_index != frame_map_end[0])
      fail($sformatf("frame alone: received %0d of %0d record bytes and %0d of %0d map bytes", record_index,
                     frame_record_end[0], map_index, frame_map_end[0]));
    spi_write(SNAPSHOT, 16'h0001);
    spi_expect(FRAMES, 16'h0001, 16'hFFFF, "FRAMES after the frame alone");
    spi_read(COLUMN_CYCLES_MAX, alone);

    // the core-datapath soft reset restarts the frame numbers and pair 0, and keeps the counters
    spi_write(CONTROL, 16'h0002);
    status_wait(PIXEL_RESET_ACTIVE, 1'b1, 4, "core-datapath soft reset before the frame pair");
    spi_write(CONTROL, 16'h0000);
    status_wait(PIXEL_RESET_ACTIVE, 1'b0, 4, "core-datapath soft reset release before the frame pair");
    spi_write(COUNTER_CLEAR, 16'h0001);
    pair_next = 0;
    record_index = 0;
    map_index = 0;
    frame_records_seen = 0;
    frame_records_expected = 0;
    received_map_count = 0;
    parser_reset();

    // both frames back to back
    pix_idle(64);
    play_all();
    if (frame_gap_edges != 1)
      fail($sformatf("pix_fval was sampled low at %0d pixel edges between the two frames", frame_gap_edges));
    finish_case();
    spi_write(SNAPSHOT, 16'h0001);
    spi_read(COLUMN_CYCLES_MAX, paired);
    note($sformatf("COLUMN_CYCLES_MAX %0d after the frame alone and %0d after the frame pair", alone, paired));
    if (alone == 16'h0000)
      fail("COLUMN_CYCLES_MAX reads 0 after the frame alone");
    if (paired !== alone)
      fail($sformatf("COLUMN_CYCLES_MAX is %0d after the frame pair and %0d after the same frame alone", paired,
                     alone));
  endtask

  // memory bist
  // BIST_DONE is set 5,131 core cycles after the core takes the BIST_START write, which it does within five
  // core cycles of edge 23. A read takes STATUS between its edges 7 and 8.
  task automatic bist_wait(input real start_edge, input string what);
    logic [15:0] value;
    real earliest;
    real latest;
    earliest = start_edge + 5131.0 * core_period;
    latest = start_edge + 5136.0 * core_period + 2.0 * SPI_HALF;
    for (int attempt = 0; attempt < 100; attempt++) begin
      spi_read(STATUS, value);
      if (spi_sample_time < earliest && (value[BIST_DONE] !== 1'b0 || value[BIST_BUSY] !== 1'b1)) begin
        fail($sformatf("%s: STATUS %04x %0.1f us after the start, before the run can end", what, value,
                       (spi_sample_time - start_edge) / 1000.0));
        return;
      end
      if (value[BIST_DONE] === 1'b1) begin
        note($sformatf("%s: BIST_DONE read %0.1f us after the start", what, (spi_sample_time - start_edge) / 1000.0));
        return;
      end
      if (spi_sample_time > latest) begin
        fail($sformatf("%s: STATUS %04x %0.1f us after the start, after the run must have ended", what, value,
                       (spi_sample_time - start_edge) / 1000.0));
        return;
      end
    end
  endtask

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
    bist_start = spi_write_time;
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

    // a start while BIST runs is ignored, so the run neither restarts nor is refused
    spi_write(BIST_START, 16'h0001);
    bist_wait(bist_start, "BIST end");
    spi_read(STATUS, value);
    if (value[BIST_PASS] !== 1'b1 || value[BIST_BUSY] !== 1'b0 || value[LIMITS_INVALID] !== 1'b1 ||
        value[PIXEL_RESET_ACTIVE] !== 1'b0 || value[BIST_REFUSED] !== 1'b0)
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
    bist_start = spi_write_time;
    spi_write(LIMIT_COMMAND, 16'h0001);
    spi_read(STATUS, value);
    if (value[BIST_BUSY] !== 1'b1 || value[LIMIT_ERROR] !== 1'b1 || value[LIMITS_INVALID] !== 1'b1 ||
        value[BIST_DONE] !== 1'b0)
      fail($sformatf("limit command during the second BIST: STATUS %04x", value));
    bist_wait(bist_start, "second BIST end");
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

    bist_cut_by_rst_n(100.0);
    bist_cut_by_rst_n(5000.0);
    bist_cut_by_rst_n(30000.0);
  endtask

  // rst_n held for four core cycles at a given time after the BIST_START write stops the run, and BIST then run
  // again as the register sequence of the BIST document gives it must pass
  task automatic bist_cut_by_rst_n(input real delay);
    logic [15:0] value;
    real bist_start;
    extend_deadline(200000.0);
    spi_write(CONTROL, 16'h0002);
    spi_write(BIST_START, 16'h0001);
    bist_start = spi_write_time;
    if (delay > 2000.0) begin
      spi_read(STATUS, value);
      if (value[BIST_BUSY] !== 1'b1 || value[BIST_REFUSED] !== 1'b0)
        fail($sformatf("BIST to be cut by rst_n: STATUS %04x", value));
    end
    if (bist_start + delay > $realtime)
      #(bist_start + delay - $realtime);
    @(negedge core_clk);
    reset_assert();
    note($sformatf("rst_n asserted %0.1f us after edge 23 of the BIST_START write", ($realtime - bist_start) / 1000.0));
    repeat (3)
      @(negedge core_clk);
    reset_release();
    spi_expect(STATUS, 16'h0000, 16'hFFFF, "STATUS after rst_n during BIST");
    spi_expect(BIST_FAIL, 16'h0000, 16'hFFFF, "BIST_FAIL after rst_n during BIST");

    spi_write(CONTROL, 16'h0002);
    status_wait(PIXEL_RESET_ACTIVE, 1'b1, 4, "core-datapath soft reset after rst_n during BIST");
    spi_write(STATUS_CLEAR, 16'h0054);
    spi_write(BIST_START, 16'h0001);
    bist_start = spi_write_time;
    bist_wait(bist_start, "BIST after rst_n during BIST");
    spi_read(STATUS, value);
    if (value[BIST_PASS] !== 1'b1 || value[BIST_DONE] !== 1'b1 || value[BIST_BUSY] !== 1'b0 ||
        value[BIST_REFUSED] !== 1'b0 || value[LIMIT_ERROR] !== 1'b0 || value[LIMITS_INVALID] !== 1'b1)
      fail($sformatf("BIST after rst_n during BIST: STATUS %04x", value));
    spi_expect(BIST_FAIL, 16'h0000, 16'hFFFF, "BIST_FAIL of the BIST after rst_n during BIST");
    spi_write(CONTROL, 16'h0000);
  endtask

  // resets in the middle of a line
  task automatic cut_by_rst_n();
    logic [15:0] value;
    hook_wait();
    discard_bytes = 1'b1;
    reset_assert();
    #20;
    spi_write(THRESHOLD, 16'h00AA);
    spi_read(ID, value);
    if (value !== 16'h0000)
      fail($sformatf("read of ID while rst_n is low gives %04x", value));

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

  // the soft reset holds once STATUS shows the pixel FIFO in reset
  task automatic cut_by_soft_reset(input logic [15:0] control);
    hook_wait();
    spi_write(CONTROL, control);
    status_wait(PIXEL_RESET_ACTIVE, 1'b1, 4, "soft reset in a line");
    if (control[1])
      quiet_check = 1'b1;
  endtask

  task automatic release_soft_reset();
    spi_write(CONTROL, 16'h0000);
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

  // frames of two columns built by the bench
  // the depth is 32*s + floor(32*M/S) for a run from pixel s with weight sum S and first moment M about s
  function automatic int spot_depth(input int column);
    int weight_sum;
    int moment;
    weight_sum = 0;
    moment = 0;
    for (int offset = 0; offset < 3; offset++) begin
      weight_sum = weight_sum + spot_weight[column][offset];
      moment = moment + offset * spot_weight[column][offset];
    end
    return 32 * spot_start[column] + (32 * moment) / weight_sum;
  endfunction

  function automatic logic [7:0] spot_pixel(input int column, input int pixel);
    int offset;
    offset = pixel - spot_start[column];
    if (offset >= 0 && offset < 3)
      return 8'(SPOT_THRESHOLD + spot_weight[column][offset]);
    return 8'(random_next() % 49);
  endfunction

  task automatic spot_columns(input int first, input int second, input int shape);
    spot_start[0] = first;
    spot_start[1] = second;
    for (int column = 0; column < SPOT_COLUMNS; column++)
      for (int offset = 0; offset < 3; offset++)
        spot_weight[column][offset] = 10 + 10 * ((offset + column + shape) % 3);
  endtask

  // the lines of a frame whose pix_fval is already high, then the fall of pix_fval
  task automatic play_spot_lines();
    for (int column = 0; column < SPOT_COLUMNS; column++) begin
      repeat (4)
        pix_step(1'b1, 1'b0, random_next()[15:0]);
      for (int pair = 0; pair < PAIRS_PER_LINE; pair++)
        pix_step(1'b1, 1'b1, {spot_pixel(column, 2 * pair + 1), spot_pixel(column, 2 * pair)});
    end
    repeat (4)
      pix_step(1'b1, 1'b0, random_next()[15:0]);
    pix_step(1'b0, 1'b0, random_next()[15:0]);
  endtask

  // frame 0 after a reset at the reset values: the two runs link into label 0, which has too few points to be
  // a candidate, so its code is 0
  task automatic expect_spot_frame(input string name);
    int position;
    int depth;
    case_name = name;
    if (spot_depth(1) - spot_depth(0) > 64 || spot_depth(0) - spot_depth(1) > 64)
      fail($sformatf("%s: the two runs are further apart than the link window", name));
    position = 0;
    for (int column = 0; column < SPOT_COLUMNS; column++) begin
      depth = spot_depth(column);
      expected_records[position] = 8'h01;
      expected_records[position + 1] = 8'h00;
      expected_records[position + 2] = 8'h00;
      expected_records[position + 3] = 8'(column);
      expected_records[position + 4] = 8'd1;
      expected_records[position + 5] = {1'b0, 7'(depth >> 8)};
      expected_records[position + 6] = 8'(depth);
      expected_records[position + 7] = 8'h00;
      expected_records[position + 8] = 8'h00;
      position = position + 9;
    end
    expected_records[position] = 8'h03;
    expected_records[position + 1] = 8'h00;
    expected_records[position + 2] = 8'h00;
    expected_records[position + 3] = 8'd1;
    expected_records[position + 4] = 8'h00;
    expected_records[position + 5] = 8'(SPOT_COLUMNS);
    record_bytes = position + 6;
    expected_maps[0] = 8'h02;
    expected_maps[1] = 8'h00;
    expected_maps[2] = 8'h00;
    expected_maps[3] = 8'h00;
    expected_maps[4] = 8'd1;
    expected_maps[5] = 8'h00;
    map_bytes = 6;
    index_expected();
    record_index = 0;
    map_index = 0;
    frame_records_seen = 0;
    frame_records_expected = 1;
    received_map_count = 0;
  endtask

  task automatic expect_no_output(input string name);
    case_name = name;
    record_bytes = 0;
    map_bytes = 0;
    index_expected();
    record_index = 0;
    map_index = 0;
    frame_records_seen = 0;
    frame_records_expected = 0;
  endtask

  task automatic spot_frame_check(input string what);
    wait_output(1, 1'b1, 100000.0, what);
    #1000;
    if (parse_position != 0 || record_index != record_bytes || map_index != map_bytes)
      fail($sformatf("%s: received %0d of %0d record bytes and %0d of %0d map bytes", what, record_index,
                     record_bytes, map_index, map_bytes));
    spi_write(SNAPSHOT, 16'h0001);
    spi_expect(FRAMES, 16'h0001, 16'hFFFF, what);
  endtask

  // rst_n rises 0.5 ns after a rising edge of pix_clk, at the first such edge that keeps the release at least
  // 1 ns from every rising edge of core_clk, so that the count of core edges after the release stays exact
  task automatic reset_release_at_pix_edge();
    real release_time;
    forever begin
      @(posedge pix_clk);
      release_time = $realtime + 0.5;
      if (release_time - core_rise_time >= 1.0 && core_rise_time + core_period - release_time >= 1.0)
        break;
    end
    #0.5;
    rst_n = 1'b1;
    reset_watch = 1'b0;
    release_edges = 0;
    release_watch = 1'b1;
    out_clk_rise_time = -1.0e6;
    parser_reset();
    receiver_on = 1'b1;
  endtask

  // frames at the release of rst_n: the pixel synchronizer releases at pixel edge 2 after rst_n rises, so a
  // frame first sampled at edge 3 is taken, and a frame already under way at the release is not
  task automatic test_release_frames();
    extend_deadline(1.0e6);

    // pix_fval driven high after edge 2 and sampled at edge 3
    spot_columns(100, 101, 0);
    expect_spot_frame("frame at release");
    reset_assert();
    #200;
    reset_release_at_pix_edge();
    @(posedge pix_clk);
    @(posedge pix_clk);
    pix_step(1'b1, 1'b0, random_next()[15:0]);
    play_spot_lines();
    spot_frame_check("frame sampled at pixel edge 3 after rst_n");

    // pix_fval high across the release, then a frame after it
    spot_columns(300, 302, 1);
    expect_no_output("frame across release");
    reset_assert();
    #100;
    pix_step(1'b1, 1'b0, random_next()[15:0]);
    #100;
    reset_release_at_pix_edge();
    play_spot_lines();
    #20000;
    if (record_index != 0 || map_index != 0 || parse_position != 0)
      fail($sformatf("frame across the release of rst_n: %0d record bytes and %0d map bytes received", record_index,
                     map_index));
    spi_write(SNAPSHOT, 16'h0001);
    spi_expect(FRAMES, 16'h0000, 16'hFFFF, "frame across the release of rst_n");

    spot_columns(140, 141, 2);
    expect_spot_frame("frame after the frame across release");
    pix_idle(16);
    pix_step(1'b1, 1'b0, random_next()[15:0]);
    play_spot_lines();
    spot_frame_check("frame after the frame across the release of rst_n");
    note("frames at the release of rst_n played: from pixel edge 3, across the release, and the frame after it");
  endtask

  // rst_n around the end of an empty frame, when the merge engine hands the frame to the line assigner, then a
  // frame that must be taken. rst_n falls at a time from the rising edge of pix_clk that first samples pix_fval
  // high, in steps of half a core period, so that one step falls in each core cycle whatever the phase of the
  // two clocks, and four rising edges of core_clk pass before its release.
  localparam int FRAME_END_FIRST = 52;
  localparam int FRAME_END_LAST = 76;

  task automatic test_reset_at_frame_end();
    real delay;
    extend_deadline(1.0e6);
    for (int half_periods = FRAME_END_FIRST; half_periods <= FRAME_END_LAST; half_periods++) begin
      delay = half_periods * core_period / 2.0;
      expect_no_output("empty frame");
      reset_assert();
      #100;
      reset_release();
      pix_idle(8);
      discard_bytes = 1'b1;
      fork
        begin
          repeat (6)
            pix_step(1'b1, 1'b0, random_next()[15:0]);
          pix_step(1'b0, 1'b0, random_next()[15:0]);
        end
        begin
          @(posedge pix_fval);
          @(posedge pix_clk);
          #(delay);
          reset_assert();
          repeat (4)
            @(posedge core_clk);
          reset_release();
          discard_bytes = 1'b0;
        end
      join
      spot_columns(180 + half_periods, 181 + half_periods, half_periods);
      expect_spot_frame("frame after rst_n at the end of an empty frame");
      pix_idle(8);
      pix_step(1'b1, 1'b0, random_next()[15:0]);
      play_spot_lines();
      spot_frame_check($sformatf("frame after rst_n %0.1f core periods after an empty frame started",
                                 half_periods / 2.0));
    end
    note($sformatf("rst_n from %0.1f to %0.1f core periods after an empty frame started, each followed by a frame",
                   FRAME_END_FIRST / 2.0, FRAME_END_LAST / 2.0));
  endtask

  // core-datapath soft reset while the linker and merge engine work on a dense column. Frames 0, 2, 4 and on of
  // the merge_reset case are cut in line 3, and the frame after each cut must come out whole. The interface fixes
  // no time from the CONTROL write to the reset, so edge 23 of the write comes at a different time in each cut,
  // given in pixel clocks from the fall of pix_lval at the end of line 2.
  localparam int MERGE_CUT_LINE = 3;
  localparam int MERGE_CUTS = 6;
  localparam int WRITE_PAIRS = 94;
  localparam int MERGE_CUT_OFFSETS [0:MERGE_CUTS-1] = '{-16, 16, 48, 80, 128, 192};

  task automatic test_reset_in_merge();
    int step;
    int blanking;
    int errors_before;
    start_case("merge_reset");
    errors_before = errors;
    if (frame_count != 2 * MERGE_CUTS)
      fail($sformatf("case merge_reset has %0d frames, the bench cuts %0d of them", frame_count, MERGE_CUTS));
    for (int frame = 0; frame < frame_count; frame++) begin
      if (frame > 0)
        gap_before(frame);

      // the run ends at the first frame that fails, because each later cut would wait out the output time limits
      if (errors > errors_before)
        bench_end();

      if (frame % 2 == 0) begin
        // edge 23 of a write comes WRITE_PAIRS pixel clocks after the hook
        blanking = int'(frame_words[frame][23:16]);
        step = PAIRS_PER_LINE + MERGE_CUT_OFFSETS[frame / 2] - WRITE_PAIRS;
        if (step < PAIRS_PER_LINE)
          hook_at(frame, MERGE_CUT_LINE - 1, step);
        else
          hook_at(frame, MERGE_CUT_LINE, step < PAIRS_PER_LINE + blanking ? 0 : step - PAIRS_PER_LINE - blanking);
        discard_bytes = 1'b1;
        fork
          play_frame(frame);
          cut_by_soft_reset(16'h0002);
        join
      end else begin
        release_soft_reset();
        play_frame(frame);
        frame_records_expected = frame_records_expected + 1;
      end
    end
    finish_case();
    note($sformatf("core-datapath soft reset from %0d to %0d pixel clocks after line %0d, each cut followed by a frame",
                   MERGE_CUT_OFFSETS[0], MERGE_CUT_OFFSETS[MERGE_CUTS - 1], MERGE_CUT_LINE - 1));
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
    // spi_cs_n stays high, as the test protocol requires, and test mode shifts spi_mosi in regardless
    rst_n = 1'b0;
    scan_low(SCAN_PERIOD);
    rst_n = 1'b1;
    scan_low(SCAN_PERIOD);
    for (int cycle = 0; cycle < 40; cycle++) begin
      spi_mosi = (cycle == 0);
      scan_cycles(1, 1'b0);
    end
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
    reset_watch = 1'b0;
    release_watch = 1'b0;
    quiet_check = 1'b0;
    spi_busy = 1'b0;
    spi_skew = 1'b1;
    spi_cs_high = SPI_CS_HIGH;
    hook_frame = -1;
    hook_hit = 1'b0;
    clocks_ready = 1'b1;

    case (test_name)
      "workload": test_workload();
      "column_budget": test_column_budget("column_budget");
      "column_walk": test_column_budget("column_walk");
      "shift": test_shift();
      "scan_power": test_scan_power();
      "bist": test_bist();
      "resets": begin
        test_resets();
        test_release_frames();
        test_reset_at_frame_end();
        test_reset_in_merge();
      end
      "spi": test_spi();
      default: run_cases(test_name);
    endcase
    bench_end();
  end

endmodule
