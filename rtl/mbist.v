module mbist (
  input             clk,
  input             relay_clk,
  input             rst_n,
  input             scan_en,
  input             bist_start,
  input             datapath_reset,
  output reg        bist_busy,
  output reg        bist_done,
  output reg        bist_pass,
  output reg [5:0]  bist_fail,
  output reg        bist_refused,

  output reg        bist_en,
  output reg        bist_enable,
  output reg        bist_write,
  output reg [8:0]  bist_addr,
  output reg        bist_data,
  input      [63:0] frag0_rdata,
  input      [63:0] frag1_rdata,
  input      [15:0] equiv0_rdata,
  input      [15:0] equiv1_rdata,
  input      [31:0] trace_rdata,
  input      [31:0] limit_rdata
);

  localparam STATE_IDLE = 2'd0;
  localparam STATE_ENTER = 2'd1;
  localparam STATE_MARCH = 2'd2;
  localparam STATE_LEAVE = 2'd3;
  localparam LAST_ELEMENT = 3'd5;

  reg  [1:0]  state;
  reg  [1:0]  wait_count;
  reg  [2:0]  element;
  reg         second_op;

  wire        element_down;
  wire        element_two_ops;
  wire        address_last;
  wire [2:0]  next_element;
  wire        next_element_down;
  wire        next_element_writes_one;

  reg         march_en;
  reg         march_enable;
  reg         march_write;
  reg  [8:0]  march_addr;
  reg         march_data;

  reg         check_issue;
  reg         expect_issue;
  reg         check_relay;
  reg         expect_relay;
  reg         check_capture;
  reg         expect_capture;
  wire        capture_clk;
  reg  [63:0] frag0_capture;
  reg  [63:0] frag1_capture;
  reg  [15:0] equiv0_capture;
  reg  [15:0] equiv1_capture;
  reg  [31:0] trace_capture;
  reg  [31:0] limit_capture;
  wire [5:0]  mismatch;

  // march c-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign element_two_ops = (element != 3'd0) & (element != LAST_ELEMENT);
  assign address_last = element_down ? (march_addr == 9'd0) : (march_addr == 9'd511);
  assign next_element = element + 3'd1;
  assign next_element_down = (next_element == 3'd3) | (next_element == 3'd4);
  assign next_element_writes_one = (next_element == 3'd1) | (next_element == 3'd3);

  // sequence, with two idle cycles of every macro on each side of a bist_en change
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      wait_count <= 2'd0;
      element <= 3'd0;
      second_op <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_refused <= 1'b0;
      march_en <= 1'b0;
      march_enable <= 1'b0;
      march_write <= 1'b0;
      march_addr <= 9'd0;
      march_data <= 1'b0;
    end else begin
      bist_done <= 1'b0;
      bist_refused <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (bist_start & datapath_reset) begin
            state <= STATE_ENTER;
            wait_count <= 2'd0;
            bist_busy <= 1'b1;
          end else if (bist_start) begin
            bist_refused <= 1'b1;
          end
        end

        STATE_ENTER: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            march_en <= 1'b1;
          end
          if (wait_count == 2'd3) begin
            state <= STATE_MARCH;
            element <= 3'd0;
            second_op <= 1'b0;
            march_enable <= 1'b1;
            march_write <= 1'b1;
            march_addr <= 9'd0;
            march_data <= 1'b0;
          end
        end

        STATE_MARCH: begin
          if (element_two_ops & ~second_op) begin
            second_op <= 1'b1;
            march_write <= 1'b1;
          end else if (~address_last) begin
            second_op <= 1'b0;
            march_write <= (element == 3'd0);
            march_addr <= element_down ? march_addr - 9'd1 : march_addr + 9'd1;
          end else if (element != LAST_ELEMENT) begin
            element <= next_element;
            second_op <= 1'b0;
            march_write <= 1'b0;
            march_addr <= next_element_down ? 9'd511 : 9'd0;
            march_data <= next_element_writes_one;
          end else begin
            state <= STATE_LEAVE;
            wait_count <= 2'd0;
            march_enable <= 1'b0;
            march_write <= 1'b0;
          end
        end

        default: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            march_en <= 1'b0;
          end
          if (wait_count == 2'd3) begin
            state <= STATE_IDLE;
            bist_busy <= 1'b0;
            bist_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // macro drive
  // u_limit is one shift group later than this unit and the other five macros, so the whole drive passes
  // one register on relay_clk (g2) and reaches every macro a cycle late, u_limit within its own group.
  always @(posedge relay_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= 9'd0;
      bist_data <= 1'b0;
    end else begin
      bist_en <= march_en;
      bist_enable <= march_enable;
      bist_write <= march_write;
      bist_addr <= march_addr;
      bist_data <= march_data;
    end
  end

  // read check pipeline: issue, drive relay, capture beside the macros, compare
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_issue <= 1'b0;
      expect_issue <= 1'b0;
      check_relay <= 1'b0;
      expect_relay <= 1'b0;
      check_capture <= 1'b0;
      expect_capture <= 1'b0;
    end else begin
      check_issue <= march_enable & ~march_write;
      expect_issue <= (element == 3'd2) | (element == 3'd4);
      check_relay <= check_issue;
      expect_relay <= expect_issue;
      check_capture <= check_relay;
      expect_capture <= expect_relay;
    end
  end

  // the capture registers are clocked only in cycles that carry read data
  clock_gate u_capture_gate (
    .clk(clk),
    .enable(check_relay),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      frag0_capture <= 64'd0;
      frag1_capture <= 64'd0;
      equiv0_capture <= 16'd0;
      equiv1_capture <= 16'd0;
      trace_capture <= 32'd0;
      limit_capture <= 32'd0;
    end else begin
      frag0_capture <= frag0_rdata;
      frag1_capture <= frag1_rdata;
      equiv0_capture <= equiv0_rdata;
      equiv1_capture <= equiv1_rdata;
      trace_capture <= trace_rdata;
      limit_capture <= limit_rdata;
    end
  end

  assign mismatch[0] = |(frag0_capture ^ {64{expect_capture}});
  assign mismatch[1] = |(frag1_capture ^ {64{expect_capture}});
  assign mismatch[2] = |(equiv0_capture ^ {16{expect_capture}});
  assign mismatch[3] = |(equiv1_capture ^ {16{expect_capture}});
  assign mismatch[4] = |(trace_capture ^ {32{expect_capture}});
  assign mismatch[5] = |(limit_capture ^ {32{expect_capture}});

  // results per macro
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 6'd0;
      bist_pass <= 1'b0;
    end else if (state == STATE_IDLE) begin
      if (bist_start & datapath_reset) begin
        bist_fail <= 6'd0;
        bist_pass <= 1'b0;
      end
    end else begin
      if (check_capture) begin
        bist_fail <= bist_fail | mismatch;
      end
      if ((state == STATE_LEAVE) & (wait_count == 2'd3)) begin
        bist_pass <= ~|bist_fail;
      end
    end
  end

endmodule
