module reg_file (
  input             clk_g1,
  input             clk_g2,
  input             clk_g3,
  input             rst_n,
  input             scan_en,

  input             write_toggle,
  input      [6:0]  write_address,
  input      [15:0] write_data,
  output reg        write_ack,
  input      [6:0]  read_address,
  output reg [15:0] read_data,
  input             write_lost,

  output reg [7:0]  threshold,
  output reg [11:0] link_window,
  output reg [11:0] min_points,
  output reg        datapath_reset,
  output reg        pixel_reset_request,
  input             pixel_reset_active,
  input             assigner_busy,

  output reg        command_request,
  output reg        command_write,
  output reg [8:0]  command_address,
  output reg [14:0] command_lower,
  output reg [14:0] command_upper,
  input             command_done,
  input      [14:0] command_read_lower,
  input      [14:0] command_read_upper,
  input             command_refused,
  input             limit_written,

  output reg        bist_start,
  input             bist_busy,
  output reg        bist_busy_g2,
  input             bist_done,
  input             bist_pass,
  input      [5:0]  bist_fail,
  input             bist_refused,

  input             runs_dropped,
  input             column_lost,
  input             frame_started,
  input             frame_skipped,
  input             label_overflow,
  input      [15:0] column_cycles,
  input             column_cycles_valid,
  input             frame_ready,
  input      [9:0]  frame_labels
);

  localparam ADDRESS_ID = 7'h00;
  localparam ADDRESS_CONTROL = 7'h01;
  localparam ADDRESS_THRESHOLD = 7'h02;
  localparam ADDRESS_LINK_WINDOW = 7'h03;
  localparam ADDRESS_MIN_POINTS = 7'h04;
  localparam ADDRESS_STATUS = 7'h05;
  localparam ADDRESS_BIST_START = 7'h06;
  localparam ADDRESS_BIST_FAIL = 7'h07;
  localparam ADDRESS_LIMIT_ADDR = 7'h08;
  localparam ADDRESS_LIMIT_LOWER = 7'h09;
  localparam ADDRESS_LIMIT_UPPER = 7'h0a;
  localparam ADDRESS_LIMIT_COMMAND = 7'h0b;
  localparam ADDRESS_LIMIT_READ_LOWER = 7'h0c;
  localparam ADDRESS_LIMIT_READ_UPPER = 7'h0d;
  localparam ADDRESS_STATUS_CLEAR = 7'h0f;
  localparam ADDRESS_SNAPSHOT = 7'h10;
  localparam ADDRESS_FRAMES = 7'h11;
  localparam ADDRESS_FRAMES_SKIPPED = 7'h12;
  localparam ADDRESS_RUNS_DROPPED = 7'h13;
  localparam ADDRESS_COLUMNS_LOST = 7'h14;
  localparam ADDRESS_LABEL_OVERFLOW = 7'h15;
  localparam ADDRESS_COLUMN_CYCLES_MAX = 7'h16;
  localparam ADDRESS_LABELS_LAST = 7'h17;
  localparam ADDRESS_COUNTER_CLEAR = 7'h18;
  localparam CHIP_ID = 16'hc15f;
  localparam COUNTERS = 5;

  wire        write_toggle_g3;
  reg  [22:0] write_word_g3;
  wire [6:0]  take_address;
  wire [15:0] take_data;
  wire        write_seen;
  reg         write_take;

  reg         bist_done_g2;
  reg         bist_refused_g2;
  reg  [COUNTERS-1:0] count_pulse;
  reg         command_done_seen;
  reg         command_refused_seen;
  reg         limit_written_seen;

  reg  [1:0]  control;
  reg         limits_invalid;
  reg         limit_error;
  reg         bist_done_flag;
  reg         bist_refused_flag;
  wire        limit_write_allowed;
  wire        counter_clear;
  wire        snapshot;
  wire        snapshot_clk;
  wire        statistics_snapshot_clk;

  reg  [16*COUNTERS-1:0] counter;
  reg  [15:0] column_cycles_max;
  reg  [15:0] labels_last;
  reg  [16*COUNTERS-1:0] counter_snapshot;
  reg  [15:0] column_cycles_snapshot;
  reg  [15:0] labels_snapshot;
  wire [15:0] status;

  // spi write
  // The SPI write registers are in g3 in test mode too. The word is loaded in the cycle its toggle leaves the
  // synchronizer, when it has been held for two cycles at least, and taken in the next cycle; the load enable
  // follows from the synchronizer, so the crossing has the structure of held data under a synchronized
  // qualifier.
  synchronizer #(
    .WIDTH(1)
  ) u_write_sync (
    .clk(clk_g3),
    .rst_n(rst_n),
    .d(write_toggle),
    .q(write_toggle_g3)
  );

  assign write_seen = write_toggle_g3 ^ write_ack;

  always @(posedge clk_g3 or negedge rst_n) begin
    if (!rst_n) begin
      write_word_g3 <= 23'd0;
      write_ack <= 1'b0;
      write_take <= 1'b0;
    end else begin
      if (write_seen) begin
        write_word_g3 <= {write_address, write_data};
      end
      write_ack <= write_toggle_g3;
      write_take <= write_seen;
    end
  end

  assign take_address = write_word_g3[22:16];
  assign take_data = write_word_g3[15:0];

  // bist relay
  // Memory BIST is in g1, two shift groups earlier, so its status passes one register on g2 before any
  // logic here or in the limit port reads it.
  always @(posedge clk_g2 or negedge rst_n) begin
    if (!rst_n) begin
      bist_busy_g2 <= 1'b0;
      bist_done_g2 <= 1'b0;
      bist_refused_g2 <= 1'b0;
    end else begin
      bist_busy_g2 <= bist_busy;
      bist_done_g2 <= bist_done;
      bist_refused_g2 <= bist_refused;
    end
  end

  always @(posedge clk_g3 or negedge rst_n) begin
    if (!rst_n) begin
      count_pulse <= {COUNTERS{1'b0}};
    end else begin
      count_pulse <= {label_overflow, column_lost, runs_dropped, frame_skipped, frame_started};
    end
  end

  // configuration
  always @(posedge clk_g3 or negedge rst_n) begin
    if (!rst_n) begin
      control <= 2'd0;
      threshold <= 8'h40;
      link_window <= 12'h040;
      min_points <= 12'h008;
    end else if (write_take) begin
      case (take_address)
        ADDRESS_CONTROL: control <= take_data[1:0];
        ADDRESS_THRESHOLD: threshold <= take_data[7:0];
        ADDRESS_LINK_WINDOW: link_window <= take_data[11:0];
        ADDRESS_MIN_POINTS: min_points <= take_data[11:0];
        default: ;
      endcase
    end
  end

  // soft resets, held by memory bist while it runs
  always @(posedge clk_g3 or negedge rst_n) begin
    if (!rst_n) begin
      datapath_reset <= 1'b0;
      pixel_reset_request <= 1'b0;
    end else begin
      datapath_reset <= control[1] | bist_busy_g2;
      pixel_reset_request <= control[0] | datapath_reset;
    end
  end

  // limit commands
  // limit registers are frozen while a command waits, so the command sees the values it was given
  // The limit port is one shift group earlier, so its pulses are read through copies, a cycle late. It
  // keeps the answer and does not take the request again in the cycle after command_done.
  assign limit_write_allowed = write_take & ~command_request;

  always @(posedge clk_g3 or negedge rst_n) begin
    if (!rst_n) begin
      command_done_seen <= 1'b0;
      command_refused_seen <= 1'b0;
      limit_written_seen <= 1'b0;
    end else begin
      command_done_seen <= command_done;
      command_refused_seen <= command_refused;
      limit_written_seen <= limit_written;
    end
  end

  always @(posedge clk_g3 or negedge rst_n) begin
    if (!rst_n) begin
      command_request <= 1'b0;
      command_write <= 1'b0;
      command_address <= 9'd0;
      command_lower <= 15'd0;
      command_upper <= 15'd0;
    end else if (command_request) begin
      if (command_done_seen) begin
        command_request <= 1'b0;
        command_address <= command_address + 9'd1;
      end
    end else if (limit_write_allowed) begin
      case (take_address)
        ADDRESS_LIMIT_ADDR: command_address <= take_data[8:0];
        ADDRESS_LIMIT_LOWER: command_lower <= take_data[14:0];
        ADDRESS_LIMIT_UPPER: command_upper <= take_data[14:0];
        ADDRESS_LIMIT_COMMAND: begin
          command_request <= (take_data == 16'd1) | (take_data == 16'd2);
          command_write <= (take_data == 16'd1);
        end
        default: ;
      endcase
    end
  end

  // bist start
  always @(posedge clk_g3 or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= write_take & (take_address == ADDRESS_BIST_START) & take_data[0];
    end
  end

  // status flags, an event in the same cycle as its clear wins
  always @(posedge clk_g3 or negedge rst_n) begin
    if (!rst_n) begin
      limits_invalid <= 1'b0;
      limit_error <= 1'b0;
      bist_done_flag <= 1'b0;
      bist_refused_flag <= 1'b0;
    end else begin
      if (bist_done_g2) begin
        limits_invalid <= 1'b1;
      end else if (limit_written_seen) begin
        limits_invalid <= 1'b0;
      end

      if (command_refused_seen) begin
        limit_error <= 1'b1;
      end else if (write_take & (take_address == ADDRESS_STATUS_CLEAR) & take_data[2]) begin
        limit_error <= 1'b0;
      end

      if (bist_done_g2) begin
        bist_done_flag <= 1'b1;
      end else if (write_take & (take_address == ADDRESS_STATUS_CLEAR) & take_data[4]) begin
        bist_done_flag <= 1'b0;
      end

      if (bist_refused_g2) begin
        bist_refused_flag <= 1'b1;
      end else if (write_take & (take_address == ADDRESS_STATUS_CLEAR) & take_data[6]) begin
        bist_refused_flag <= 1'b0;
      end
    end
  end

  assign status = {6'd0, write_lost, pixel_reset_active, assigner_busy, bist_refused_flag, bist_pass,
                   bist_done_flag, bist_busy_g2, limit_error, command_request, limits_invalid};

  // counters
  assign counter_clear = write_take & (take_address == ADDRESS_COUNTER_CLEAR);
  assign snapshot = write_take & (take_address == ADDRESS_SNAPSHOT);

  genvar index;
  generate
    for (index = 0; index < COUNTERS; index = index + 1) begin : count
      always @(posedge clk_g3 or negedge rst_n) begin
        if (!rst_n) begin
          counter[16*index+15:16*index] <= 16'd0;
        end else if (counter_clear) begin
          counter[16*index+15:16*index] <= 16'd0;
        end else if (count_pulse[index] & (counter[16*index+15:16*index] != 16'hffff)) begin
          counter[16*index+15:16*index] <= counter[16*index+15:16*index] + 16'd1;
        end
      end
    end
  endgenerate

  // merge statistics
  // They are kept in g1 beside the merge engine, with their snapshot, so that nothing from g1 crosses forward.
  always @(posedge clk_g1 or negedge rst_n) begin
    if (!rst_n) begin
      column_cycles_max <= 16'd0;
    end else if (counter_clear) begin
      column_cycles_max <= 16'd0;
    end else if (column_cycles_valid & (column_cycles > column_cycles_max)) begin
      column_cycles_max <= column_cycles;
    end
  end

  always @(posedge clk_g1 or negedge rst_n) begin
    if (!rst_n) begin
      labels_last <= 16'd0;
    end else if (frame_ready) begin
      labels_last <= {6'd0, frame_labels};
    end
  end

  clock_gate u_snapshot_gate (
    .clk(clk_g3),
    .enable(snapshot),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_snapshot <= {16*COUNTERS{1'b0}};
    end else begin
      counter_snapshot <= counter;
    end
  end

  clock_gate u_statistics_snapshot_gate (
    .clk(clk_g1),
    .enable(snapshot),
    .test_enable(scan_en),
    .gated_clk(statistics_snapshot_clk)
  );

  always @(posedge statistics_snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_cycles_snapshot <= 16'd0;
      labels_snapshot <= 16'd0;
    end else begin
      column_cycles_snapshot <= column_cycles_max;
      labels_snapshot <= labels_last;
    end
  end

  // read mux
  // combinational and sampled by the spi slave on the turnaround edge. Counters are read from the
  // snapshot, and the other registers change only on writes or rare events, so a read sees a stable value.
  always @(*) begin
    case (read_address)
      ADDRESS_ID: read_data = CHIP_ID;
      ADDRESS_CONTROL: read_data = {14'd0, control};
      ADDRESS_THRESHOLD: read_data = {8'd0, threshold};
      ADDRESS_LINK_WINDOW: read_data = {4'd0, link_window};
      ADDRESS_MIN_POINTS: read_data = {4'd0, min_points};
      ADDRESS_STATUS: read_data = status;
      ADDRESS_BIST_FAIL: read_data = {10'd0, bist_fail};
      ADDRESS_LIMIT_ADDR: read_data = {7'd0, command_address};
      ADDRESS_LIMIT_LOWER: read_data = {1'b0, command_lower};
      ADDRESS_LIMIT_UPPER: read_data = {1'b0, command_upper};
      ADDRESS_LIMIT_READ_LOWER: read_data = {1'b0, command_read_lower};
      ADDRESS_LIMIT_READ_UPPER: read_data = {1'b0, command_read_upper};
      ADDRESS_FRAMES: read_data = counter_snapshot[15:0];
      ADDRESS_FRAMES_SKIPPED: read_data = counter_snapshot[31:16];
      ADDRESS_RUNS_DROPPED: read_data = counter_snapshot[47:32];
      ADDRESS_COLUMNS_LOST: read_data = counter_snapshot[63:48];
      ADDRESS_LABEL_OVERFLOW: read_data = counter_snapshot[79:64];
      ADDRESS_COLUMN_CYCLES_MAX: read_data = column_cycles_snapshot;
      ADDRESS_LABELS_LAST: read_data = labels_snapshot;
      default: read_data = 16'd0;
    endcase
  end

endmodule
