module limit_port (
  input              clk,
  input              rst_n,
  input              scan_en,

  input              window_request,
  input      [9:0]   window_column,
  output reg         window_valid,
  output     [119:0] window_lower,
  output     [119:0] window_upper,

  input              command_request,
  input              command_write,
  input      [8:0]   command_address,
  input      [14:0]  command_lower,
  input      [14:0]  command_upper,
  output reg         command_done,
  output     [14:0]  command_read_lower,
  output     [14:0]  command_read_upper,
  input              bist_active,
  output reg         command_refused,
  output reg         limit_written,

  output reg         sram_enable,
  output reg         sram_write,
  output reg [8:0]   sram_addr,
  output reg [31:0]  sram_wdata,
  // bits 15 and 31 of a limit word are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input      [31:0]  sram_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam WINDOW = 1'b0;
  localparam COMMAND = 1'b1;

  reg         window_request_seen;
  reg  [9:0]  window_column_seen;
  reg         window_pending;
  reg         command_pending;
  reg         command_done_last;

  reg         running;
  reg         kind;
  reg  [4:0]  issued;
  reg  [5:0]  lower_knot;
  reg         base_high;
  reg  [3:0]  fraction;

  reg         pin_read;
  reg  [2:0]  pin_line;
  reg         pin_high;
  reg         output_read;
  reg  [2:0]  output_line;
  reg         output_high;
  reg         data_valid;
  reg  [2:0]  data_line;
  reg         data_high;
  reg  [29:0] read_data;
  reg  [29:0] low_word;
  reg  [29:0] answer;
  wire        answer_clock;
  reg  [14:0] high_upper;
  reg         upper_next;

  reg         difference_valid;
  reg         difference_upper;
  reg  [2:0]  difference_line;
  reg  [15:0] difference;
  reg  [14:0] difference_base;
  reg         product_valid;
  reg         product_upper;
  reg  [2:0]  product_line;
  reg  [15:0] product;
  reg  [14:0] product_base;

  wire        read_clock;
  wire        low_clock;
  wire        high_clock;
  wire        window_start;
  wire [9:0]  column;
  wire [5:0]  knot;
  wire [4:0]  reads;
  wire        stage_high;
  wire [14:0] operand_low;
  wire [14:0] operand_high;
  wire [17:0] slope_low;
  wire [17:0] slope_high;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [19:0] slope;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [16:0] bound_sum;
  wire [14:0] bound;
  wire        last_bound;

  // linker requests cross from an earlier shift group, so they are registered first
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_request_seen <= 1'b0;
      window_column_seen <= 10'd0;
    end else begin
      window_request_seen <= window_request;
      window_column_seen <= window_column;
    end
  end

  // window requests are pulses, a command is held until its answer
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      command_pending <= 1'b0;
    end else begin
      if (window_request_seen) begin
        window_pending <= 1'b1;
      end else if (window_valid) begin
        window_pending <= 1'b0;
      end

      if (command_request && !command_pending && !command_done && !command_done_last) begin
        command_pending <= 1'b1;
      end else if (command_done) begin
        command_pending <= 1'b0;
      end
    end
  end

  // the register file drops its request a cycle after command_done, so it is not taken again then
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_done_last <= 1'b0;
    end else begin
      command_done_last <= command_done;
    end
  end

  // a request is answered in the cycle its pending flag clears, so that flag must not start another
  assign window_start = window_pending && !window_valid;

  // bounds at column c come from knots k and k + 1, or from knots 62 and 63 past the last knot
  assign column = window_column_seen;
  assign knot = column[9:4];
  assign reads = (kind == WINDOW) ? 5'd16 : 5'd1;

  // sequencer
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      kind <= WINDOW;
      issued <= 5'd0;
      lower_knot <= 6'd0;
      base_high <= 1'b0;
      fraction <= 4'd0;
      pin_read <= 1'b0;
      pin_line <= 3'd0;
      pin_high <= 1'b0;
      command_done <= 1'b0;
      command_refused <= 1'b0;
      limit_written <= 1'b0;
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_addr <= 9'd0;
      sram_wdata <= 32'd0;
    end else begin
      command_done <= 1'b0;
      command_refused <= 1'b0;
      limit_written <= 1'b0;
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      pin_read <= 1'b0;

      if (running) begin
        if (issued != reads) begin
          issued <= issued + 5'd1;
          pin_read <= 1'b1;
          pin_line <= issued[3:1];
          pin_high <= issued[0];
          sram_enable <= 1'b1;
          if (kind == COMMAND) begin
            sram_addr <= command_address;
          end else begin
            sram_addr <= {lower_knot + {5'd0, issued[0]}, issued[3:1]};
          end
        end
        if ((data_valid && kind == COMMAND) || (product_valid && last_bound && kind != COMMAND)) begin
          running <= 1'b0;
          command_done <= kind == COMMAND;
        end
      end else if (window_start) begin
        running <= 1'b1;
        kind <= WINDOW;
        issued <= 5'd0;
        lower_knot <= (knot == 6'd63) ? 6'd62 : knot;
        base_high <= knot == 6'd63;
        fraction <= column[3:0];
      end else if (command_pending && !command_done) begin
        if (bist_active) begin
          command_done <= 1'b1;
          command_refused <= 1'b1;
        end else if (command_write) begin
          sram_enable <= 1'b1;
          sram_write <= 1'b1;
          sram_addr <= command_address;
          sram_wdata <= {1'b0, command_upper, 1'b0, command_lower};
          command_done <= 1'b1;
          limit_written <= 1'b1;
        end else begin
          running <= 1'b1;
          kind <= COMMAND;
          issued <= 5'd0;
        end
      end
    end
  end

  // read data, registered in the cycle after the macro drives it
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_read <= 1'b0;
      output_line <= 3'd0;
      output_high <= 1'b0;
      data_valid <= 1'b0;
      data_line <= 3'd0;
      data_high <= 1'b0;
      upper_next <= 1'b0;
    end else begin
      output_read <= pin_read;
      output_line <= pin_line;
      output_high <= pin_high;
      data_valid <= output_read;
      data_line <= output_line;
      data_high <= output_high;
      upper_next <= data_valid && data_high;
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(output_read),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 30'd0;
    end else begin
      read_data <= {sram_rdata[30:16], sram_rdata[14:0]};
    end
  end

  // the first knot's word
  clock_gate u_low_gate (
    .clk(clk),
    .enable(data_valid && !data_high),
    .test_enable(scan_en),
    .gated_clk(low_clock)
  );

  always @(posedge low_clock or negedge rst_n) begin
    if (!rst_n) begin
      low_word <= 30'd0;
    end else begin
      low_word <= read_data;
    end
  end

  // the answer to a command read, kept until the next one, since the register file reads it in place
  clock_gate u_answer_gate (
    .clk(clk),
    .enable(data_valid && kind == COMMAND),
    .test_enable(scan_en),
    .gated_clk(answer_clock)
  );

  always @(posedge answer_clock or negedge rst_n) begin
    if (!rst_n) begin
      answer <= 30'd0;
    end else begin
      answer <= read_data;
    end
  end

  assign command_read_lower = answer[14:0];
  assign command_read_upper = answer[29:15];

  clock_gate u_high_gate (
    .clk(clk),
    .enable(data_valid && data_high),
    .test_enable(scan_en),
    .gated_clk(high_clock)
  );

  always @(posedge high_clock or negedge rst_n) begin
    if (!rst_n) begin
      high_upper <= 15'd0;
    end else begin
      high_upper <= read_data[29:15];
    end
  end

  // interpolation, the lower bound in the cycle the second knot arrives and the upper bound in the next
  assign stage_high = data_valid && data_high && kind != COMMAND;
  assign operand_low = upper_next ? low_word[29:15] : low_word[14:0];
  assign operand_high = upper_next ? high_upper : read_data[14:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      difference_upper <= 1'b0;
      difference_line <= 3'd0;
      difference <= 16'd0;
      difference_base <= 15'd0;
    end else begin
      difference_valid <= stage_high || upper_next;
      difference_upper <= upper_next;
      difference_line <= upper_next ? difference_line : data_line;
      difference <= {1'b0, operand_high} - {1'b0, operand_low};
      difference_base <= base_high ? operand_high : operand_low;
    end
  end

  // difference times the column fraction, as two partial sums
  assign slope_low = ({18{fraction[0]}} & {{2{difference[15]}}, difference}) + ({18{fraction[1]}} & {difference[15], difference, 1'b0});
  assign slope_high = ({18{fraction[2]}} & {{2{difference[15]}}, difference}) + ({18{fraction[3]}} & {difference[15], difference, 1'b0});

  // the floor of the signed product over 16 is its arithmetic shift
  assign slope = {{2{slope_low[17]}}, slope_low} + {slope_high, 2'b00};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_upper <= 1'b0;
      product_line <= 3'd0;
      product <= 16'd0;
      product_base <= 15'd0;
    end else begin
      product_valid <= difference_valid;
      product_upper <= difference_upper;
      product_line <= difference_line;
      product <= slope[19:4];
      product_base <= difference_base;
    end
  end

  // clamped to the 15-bit range
  assign bound_sum = {2'b00, product_base} + {product[15], product};
  assign bound = bound_sum[16] ? 15'd0 : (bound_sum[15] ? 15'h7fff : bound_sum[14:0]);
  assign last_bound = product_upper && product_line == 3'd7;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= product_valid && last_bound && kind == WINDOW;
    end
  end

  // one bound register per line and side
  genvar line;
  generate
    for (line = 0; line < 8; line = line + 1) begin : window
      localparam [2:0] INDEX = line;
      wire       lower_clock;
      wire       upper_clock;
      reg [14:0] lower;
      reg [14:0] upper;

      clock_gate u_lower_gate (
        .clk(clk),
        .enable(product_valid && kind == WINDOW && product_line == INDEX && !product_upper),
        .test_enable(scan_en),
        .gated_clk(lower_clock)
      );

      always @(posedge lower_clock or negedge rst_n) begin
        if (!rst_n) begin
          lower <= 15'd0;
        end else begin
          lower <= bound;
        end
      end

      clock_gate u_upper_gate (
        .clk(clk),
        .enable(product_valid && kind == WINDOW && product_line == INDEX && product_upper),
        .test_enable(scan_en),
        .gated_clk(upper_clock)
      );

      always @(posedge upper_clock or negedge rst_n) begin
        if (!rst_n) begin
          upper <= 15'd0;
        end else begin
          upper <= bound;
        end
      end

      assign window_lower[15*line +: 15] = lower;
      assign window_upper[15*line +: 15] = upper;
    end
  endgenerate

endmodule
