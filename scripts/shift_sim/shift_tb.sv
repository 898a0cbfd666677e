`timescale 1ns / 1ps

module shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_BITS = 16384;
  localparam real HALF_PERIOD = 10.0;

  reg        core_clk = 1'b0;
  reg        pix_clk = 1'b0;
  reg        spi_sclk = 1'b0;
  reg        rst_n = 1'b0;
  reg        test_mode = 1'b1;
  reg        scan_en = 1'b0;
  reg        pix_fval = 1'b0;
  reg        pix_lval = 1'b0;
  reg [15:0] pix_data = 16'd0;
  reg        spi_cs_n = 1'b1;
  reg        spi_mosi = 1'b0;
  wire       out_clk;
  wire       out_valid;
  wire [7:0] out_data;
  wire       spi_miso;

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

  reg [16:0] chain_table [0:CHAINS-1];
  int        length [CHAINS];
  bit        inverted [CHAINS];
  int        longest;

  // bits shifted in, per phase and chain
  bit        first_in [CHAINS][MAX_BITS];
  bit        second_in [CHAINS][MAX_BITS];
  bit        response [CHAINS][MAX_BITS];

  int        first_shifts;
  int        second_shifts;
  int        errors = 0;
  int        reported = 0;
  int        bad_bits [CHAINS];
  int        checked_bits [CHAINS];
  bit [31:0] random_state;

  function automatic bit next_bit();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[0];
  endfunction

  task automatic error_line(input string message);
    errors++;
    if (reported < 40) begin
      reported++;
      $display("SHIFT ERROR at %0d ns: %s", $time, message);
    end
  endtask

  // inputs change at the fall, and outputs are sampled 1 ns before the rise
  task automatic clock_cycle(input bit [7:0] scan_in, output bit [7:0] scan_out);
    pix_data[7:0] = scan_in;
    #(HALF_PERIOD - 1.0);
    scan_out = out_data;
    if (out_valid !== 1'b0 || spi_miso !== 1'b0) begin
      error_line($sformatf("out_valid %b spi_miso %b in test mode", out_valid, spi_miso));
    end
    #1.0;
    core_clk = 1'b1;
    #(HALF_PERIOD);
    core_clk = 1'b0;
  endtask

  // scan_en changes only with the clock held low for a full period on each side
  task automatic set_scan_enable(input bit value);
    #(2.0 * HALF_PERIOD);
    scan_en = value;
    #(2.0 * HALF_PERIOD);
  endtask

  task automatic shift_phase(input int phase, input int shifts);
    bit [7:0] scan_in;
    bit [7:0] scan_out;
    bit       expected;
    for (int edge_index = 0; edge_index < shifts; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = next_bit();
        if (phase == 1) begin
          first_in[chain][edge_index] = scan_in[chain];
        end else begin
          second_in[chain][edge_index] = scan_in[chain];
        end
      end
      clock_cycle(scan_in, scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= length[chain]) begin
          if (phase == 1) begin
            expected = first_in[chain][edge_index - length[chain]] ^ inverted[chain];
          end else begin
            expected = second_in[chain][edge_index - length[chain]] ^ inverted[chain];
          end
          checked_bits[chain]++;
          if (scan_out[chain] !== expected) begin
            bad_bits[chain]++;
            error_line($sformatf("phase %0d chain %0d edge %0d: out_data %b, expected bit %0d of the phase, %b",
              phase, chain, edge_index, scan_out[chain], edge_index - length[chain], expected));
          end
        end else if (phase == 2) begin
          response[chain][edge_index] = scan_out[chain];
        end
      end
    end
  endtask

  bit [7:0] capture_out;
  int   changed_from_shift [CHAINS];
  int   changed_from_hold [CHAINS];
  int   total_from_shift;
  int   total_from_hold;
  int   seed;
  int   activity;
  string chain_file;
  string activity_file;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "SHIFT FAIL: no +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("first=%d", first_shifts)) begin
      first_shifts = 3000;
    end
    if (!$value$plusargs("second=%d", second_shifts)) begin
      second_shifts = 2000;
    end
    activity = $value$plusargs("activity=%s", activity_file);
    random_state = 32'h9e3779b9 ^ seed;

    // chain lengths from the netlist, with the polarity in bit 16
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_table[chain] = 17'h1ffff;
    end
    $readmemh(chain_file, chain_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = chain_table[chain][15:0];
      inverted[chain] = chain_table[chain][16];
      if (chain_table[chain] === 17'h1ffff || length[chain] == 0) begin
        $fatal(1, "SHIFT FAIL: chain %0d missing from %s", chain, chain_file);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      bad_bits[chain] = 0;
      checked_bits[chain] = 0;
    end
    if (first_shifts < longest + 100 || second_shifts < longest + 100 || first_shifts > MAX_BITS || second_shifts > MAX_BITS) begin
      $fatal(1, "SHIFT FAIL: phases of %0d and %0d shifts do not fit chains of %0d", first_shifts, second_shifts, longest);
    end

    // reset in test mode, taken directly
    #100.0;
    rst_n = 1'b1;

    set_scan_enable(1'b1);
    if (activity) begin
      $dumpfile(activity_file);
      $dumpvars(0, dut);
    end
    $display("FIGURE shift_start_ns %0d", $time);

    // every bit must leave its chain after exactly the chain's length
    shift_phase(1, first_shifts);

    // capture with the groups aligned
    set_scan_enable(1'b0);
    clock_cycle(8'h00, capture_out);
    set_scan_enable(1'b1);

    // unload the response while a new pattern goes in
    shift_phase(2, second_shifts);
    $display("FIGURE shift_end_ns %0d", $time);

    // the response must differ from what one more shift, or no clock at all, would leave
    total_from_shift = 0;
    total_from_hold = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      changed_from_shift[chain] = 0;
      changed_from_hold[chain] = 0;
      for (int edge_index = 0; edge_index < length[chain]; edge_index++) begin
        if (edge_index + 1 < length[chain]) begin
          if (response[chain][edge_index] != (first_in[chain][first_shifts - length[chain] + edge_index + 1] ^ inverted[chain])) begin
            changed_from_shift[chain]++;
          end
        end
        if (response[chain][edge_index] != (first_in[chain][first_shifts - length[chain] + edge_index] ^ inverted[chain])) begin
          changed_from_hold[chain]++;
        end
      end
      total_from_shift += changed_from_shift[chain];
      total_from_hold += changed_from_hold[chain];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d inverted %0d: %0d bits checked, %0d wrong; capture changed %0d bits against a shift, %0d against no clock",
        chain, length[chain], inverted[chain], checked_bits[chain], bad_bits[chain], changed_from_shift[chain], changed_from_hold[chain]);
      if (checked_bits[chain] != first_shifts + second_shifts - 2 * length[chain]) begin
        error_line($sformatf("chain %0d: %0d bits checked", chain, checked_bits[chain]));
      end
      if (bad_bits[chain] != 0) begin
        error_line($sformatf("chain %0d: %0d of %0d bits wrong", chain, bad_bits[chain], checked_bits[chain]));
      end
    end
    $display("FIGURE capture_changed_bits %0d", total_from_shift);
    if (total_from_shift == 0 || total_from_hold == 0) begin
      error_line($sformatf("capture changed no bit (%0d against a shift, %0d against no clock)", total_from_shift, total_from_hold));
    end

    if (errors != 0) begin
      $fatal(1, "SHIFT FAIL: %0d errors", errors);
    end
    $display("SHIFT PASS");
    $finish;
  end

endmodule
