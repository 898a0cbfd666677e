module peak_finder #(
  parameter PEAKS = 16
) (
  input                     clk,
  input                     rst_n,
  input                     datapath_reset,
  input      [7:0]          threshold,
  input      [19:0]         fifo_word,
  input                     fifo_valid,
  output                    fifo_take,
  output reg                item_valid,
  input                     item_take,
  output reg [1:0]          item_kind,
  output reg [9:0]          item_column,
  output reg [4:0]          item_count,
  output reg [15*PEAKS-1:0] item_depth,
  output reg                runs_dropped,
  output reg                column_lost
);

  localparam QUEUE_DEPTH = 4;
  localparam [4:0] PEAK_LIMIT = PEAKS[4:0];
  localparam ENTRY_WIDTH = 48;

  // decode stage
  reg       item_take_seen;
  reg       decoded_valid;
  reg       decoded_frame_start;
  reg       decoded_pair;
  reg       decoded_line_end;
  reg       decoded_frame_end;
  reg       decoded_lit_even;
  reg       decoded_lit_odd;
  reg [7:0] decoded_weight_even;
  reg [7:0] decoded_weight_odd;
  reg [8:0] decoded_weight_pair;

  // run stage
  reg        frame_open;
  reg [10:0] line_count;
  reg [9:0]  pair_index;
  reg [8:0]  previous_pair;
  reg        run_open;
  reg [9:0]  run_first;
  reg [13:0] weight_sum;
  reg [18:0] moment;

  // acceptance
  reg [4:0] accepted_count;
  reg [9:0] accepted_last;

  // run queue
  reg [ENTRY_WIDTH-1:0] queue [0:QUEUE_DEPTH-1];
  reg [1:0]             queue_write;
  reg [1:0]             queue_read;
  reg [2:0]             queue_count;
  reg                   stall;

  // list stage
  reg [4:0]            steps_done;
  reg [4:0]            build_count;
  reg [10:0]           column;
  reg [15*PEAKS-1:0]   build_depth;
  reg [1:0]            pending_count;
  reg                  pending_kind_0;
  reg [10:0]           pending_columns_0;
  reg                  pending_kind_1;
  reg [10:0]           pending_columns_1;

  wire       advance;
  wire [8:0] excess_even;
  wire [8:0] excess_odd;

  wire        word;
  wire        in_frame;
  wire        run_live;
  wire [9:0]  index_now;
  wire        lines_full;
  wire        pixels;
  wire        line_end_live;
  wire        frame_end_live;
  wire        lit_even;
  wire        lit_odd;
  wire        end_in_pair;
  wire        end_held;
  wire        start_odd;
  wire [13:0] base_sum;
  wire [18:0] base_moment;
  wire [13:0] sum_grown;
  wire [18:0] moment_grown;
  wire        word_close;
  wire        word_frame_start;
  wire        word_run_end;
  wire        word_line_end;
  wire        word_frame_end;
  wire [9:0]  end_first;
  wire [9:0]  end_last;
  wire [13:0] end_sum;
  wire [18:0] end_moment;

  wire [4:0] count_now;
  wire [9:0] width_less_one;
  wire [9:0] spacing;
  wire       accept;
  wire       push;

  wire [ENTRY_WIDTH-1:0] head;
  wire                   head_close;
  wire                   head_frame_start;
  wire                   head_run;
  wire                   head_line_end;
  wire                   head_frame_end;
  wire [9:0]             head_last;
  wire [13:0]            head_sum;
  wire [18:0]            head_moment;
  wire [4:0]             remaining;
  wire                   do_close;
  wire                   do_frame_start;
  wire                   do_run;
  wire                   do_line_end;
  wire                   do_frame_end;
  wire                   slot_free;
  wire                   pending_pop;
  wire                   pending_room;
  wire                   event_push;
  wire                   list_to_slot;
  wire                   list_finished;
  wire                   divide_start;
  wire                   divider_busy;
  wire                   divider_done;
  wire [10:0]            quotient;
  wire                   inexact;
  wire [14:0]            depth;
  wire [4:0]             finished;
  wire                   pop;
  wire [2:0]             queue_count_next;

  integer peak;

  // the read side stops only while the run queue is full
  assign advance = !stall;
  assign fifo_take = fifo_valid & advance;

  // decode
  assign excess_even = {1'b0, fifo_word[7:0]} - {1'b0, threshold};
  assign excess_odd = {1'b0, fifo_word[15:8]} - {1'b0, threshold};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
      decoded_frame_start <= 1'b0;
      decoded_pair <= 1'b0;
      decoded_line_end <= 1'b0;
      decoded_frame_end <= 1'b0;
      decoded_lit_even <= 1'b0;
      decoded_lit_odd <= 1'b0;
      decoded_weight_even <= 8'd0;
      decoded_weight_odd <= 8'd0;
      decoded_weight_pair <= 9'd0;
    end else if (datapath_reset) begin
      decoded_valid <= 1'b0;
    end else if (advance) begin
      decoded_valid <= fifo_valid;
      decoded_pair <= fifo_word[16];
      decoded_frame_start <= fifo_word[17];
      decoded_line_end <= fifo_word[18];
      decoded_frame_end <= fifo_word[19];
      decoded_lit_even <= !excess_even[8] & (excess_even[7:0] != 8'd0);
      decoded_lit_odd <= !excess_odd[8] & (excess_odd[7:0] != 8'd0);
      decoded_weight_even <= excess_even[7:0];
      decoded_weight_odd <= excess_odd[7:0];
      decoded_weight_pair <= {1'b0, excess_even[7:0]} + {1'b0, excess_odd[7:0]};
    end
  end

  // run state as seen by this word, after its frame start
  assign word = decoded_valid & advance;
  assign in_frame = frame_open | decoded_frame_start;
  assign run_live = run_open & !decoded_frame_start;
  assign index_now = decoded_frame_start ? 10'd0 : pair_index;
  assign lines_full = line_count[10] & !decoded_frame_start;
  assign pixels = decoded_pair & in_frame & !lines_full;
  assign line_end_live = decoded_line_end & in_frame & !lines_full;
  assign frame_end_live = decoded_frame_end & frame_open;

  // pixels from 1,024 on count as dark
  assign lit_even = decoded_lit_even & pixels & !index_now[9];
  assign lit_odd = decoded_lit_odd & pixels & !index_now[9];

  // runs
  // the moment is taken from the run's last pixel, so a new pixel adds the whole sum before it
  assign end_in_pair = lit_even & !lit_odd;
  assign end_held = run_live & ((pixels & !lit_even) | line_end_live);
  assign start_odd = !lit_even & lit_odd;
  assign base_sum = run_live ? weight_sum : 14'd0;
  assign base_moment = run_live ? moment : 19'd0;
  assign sum_grown = base_sum + (lit_odd ? {5'd0, decoded_weight_pair} : {6'd0, decoded_weight_even});
  assign moment_grown = base_moment + (lit_odd ? {4'd0, base_sum, 1'b0} : {5'd0, base_sum}) + (lit_odd ? {11'd0, decoded_weight_even} : 19'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      line_count <= 11'd0;
      pair_index <= 10'd0;
      previous_pair <= 9'd0;
      run_open <= 1'b0;
      run_first <= 10'd0;
      weight_sum <= 14'd0;
      moment <= 19'd0;
    end else if (datapath_reset) begin
      frame_open <= 1'b0;
      line_count <= 11'd0;
      pair_index <= 10'd0;
      run_open <= 1'b0;
    end else if (word) begin
      if (decoded_frame_start) begin
        frame_open <= 1'b1;
      end else if (decoded_frame_end) begin
        frame_open <= 1'b0;
      end

      if (decoded_frame_start) begin
        line_count <= 11'd0;
      end else if (line_end_live) begin
        line_count <= line_count + 11'd1;
      end

      if (line_end_live | frame_end_live) begin
        pair_index <= 10'd0;
      end else if (pixels & !index_now[9]) begin
        pair_index <= index_now + 10'd1;
      end else if (decoded_frame_start) begin
        pair_index <= 10'd0;
      end

      if (pixels & !index_now[9]) begin
        previous_pair <= index_now[8:0];
      end

      if (line_end_live | frame_end_live) begin
        run_open <= 1'b0;
      end else if (pixels) begin
        run_open <= lit_odd;
      end else if (decoded_frame_start) begin
        run_open <= 1'b0;
      end

      if (lit_even & !run_live) begin
        run_first <= {index_now[8:0], 1'b0};
      end else if (start_odd) begin
        run_first <= {index_now[8:0], 1'b1};
      end

      if (start_odd) begin
        weight_sum <= {6'd0, decoded_weight_odd};
        moment <= 19'd0;
      end else if (lit_even & lit_odd) begin
        weight_sum <= sum_grown;
        moment <= moment_grown;
      end
    end
  end

  // what this word closes
  assign word_close = word & decoded_frame_start & frame_open;
  assign word_frame_start = word & decoded_frame_start;
  assign word_run_end = word & (end_in_pair | end_held);
  assign word_line_end = word & line_end_live;
  assign word_frame_end = word & frame_end_live;
  assign end_first = (end_in_pair & !run_live) ? {index_now[8:0], 1'b0} : run_first;
  assign end_last = end_in_pair ? {index_now[8:0], 1'b0} : {previous_pair, 1'b1};
  assign end_sum = end_in_pair ? sum_grown : weight_sum;
  assign end_moment = end_in_pair ? moment_grown : moment;

  // acceptance, in the order of the specification
  assign count_now = word_frame_start ? 5'd0 : accepted_count;
  assign width_less_one = end_last - end_first;
  assign spacing = end_last - accepted_last;
  assign accept = word_run_end & (width_less_one < 10'd64) & ((count_now == 5'd0) | (spacing >= 10'd24)) & (count_now < PEAK_LIMIT);
  assign push = word_close | word_frame_start | accept | word_line_end | word_frame_end;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_count <= 5'd0;
      accepted_last <= 10'd0;
      runs_dropped <= 1'b0;
    end else if (datapath_reset) begin
      accepted_count <= 5'd0;
      runs_dropped <= 1'b0;
    end else begin
      runs_dropped <= word_run_end & !accept;
      if (word_line_end | word_frame_end) begin
        accepted_count <= 5'd0;
      end else begin
        accepted_count <= count_now + {4'd0, accept};
      end
      if (accept) begin
        accepted_last <= end_last;
      end
    end
  end

  // run queue
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (peak = 0; peak < QUEUE_DEPTH; peak = peak + 1) begin
        queue[peak] <= {ENTRY_WIDTH{1'b0}};
      end
    end else if (push) begin
      queue[queue_write] <= {word_close, word_frame_start, accept, word_line_end, word_frame_end, end_last, end_sum, end_moment};
    end
  end

  assign queue_count_next = queue_count + {2'd0, push} - {2'd0, pop};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
      stall <= 1'b0;
    end else if (datapath_reset) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
      stall <= 1'b0;
    end else begin
      queue_write <= queue_write + {1'b0, push};
      queue_read <= queue_read + {1'b0, pop};
      queue_count <= queue_count_next;
      stall <= queue_count_next == QUEUE_DEPTH;
    end
  end

  // list stage works through the steps of the head entry in stream order
  assign head = queue[queue_read];
  assign head_close = head[47];
  assign head_frame_start = head[46];
  assign head_run = head[45];
  assign head_line_end = head[44];
  assign head_frame_end = head[43];
  assign head_last = head[42:33];
  assign head_sum = head[32:19];
  assign head_moment = head[18:0];

  assign remaining = (queue_count != 3'd0) ? ({head_frame_end, head_line_end, head_run, head_frame_start, head_close} & ~steps_done) : 5'd0;
  assign do_close = remaining[0];
  assign do_frame_start = remaining[1] & !remaining[0];
  assign do_run = remaining[2] & (remaining[1:0] == 2'd0);
  assign do_line_end = remaining[3] & (remaining[2:0] == 3'd0);
  assign do_frame_end = remaining[4] & (remaining[3:0] == 4'd0);

  // the take comes from an earlier shift group and is read only through its copy
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_take_seen <= 1'b0;
    end else begin
      item_take_seen <= item_take;
    end
  end

  // frame events wait in a two-entry queue behind the slot
  assign slot_free = !item_valid | item_take_seen;
  assign pending_pop = slot_free & (pending_count != 2'd0);
  assign pending_room = (pending_count != 2'd2) | pending_pop;
  assign event_push = (do_close | do_frame_start | do_frame_end) & pending_room;

  // a finished list waits one cycle while an event moves into the free slot, and is lost when the slot stays full
  assign list_to_slot = do_line_end & slot_free & (pending_count == 2'd0);
  assign list_finished = do_line_end & (!slot_free | (pending_count == 2'd0));

  assign divide_start = do_run & !divider_busy & !divider_done;

  centroid_div u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .datapath_reset(datapath_reset),
    .start(divide_start),
    .numerator({head_moment, 5'd0}),
    .divisor(head_sum),
    .busy(divider_busy),
    .done(divider_done),
    .quotient(quotient),
    .inexact(inexact)
  );

  // depth = 32*last - ceil(32*moment/sum), which equals 32*first + floor(32*M/S)
  assign depth = {head_last, 5'd0} + {4'b1111, ~quotient} + {14'd0, !inexact};

  assign finished = {do_frame_end & pending_room, list_finished, do_run & divider_done, do_frame_start & pending_room, do_close & pending_room};
  assign pop = ((remaining & ~finished) == 5'd0) & (remaining != 5'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_done <= 5'd0;
      build_count <= 5'd0;
      column <= 11'd0;
      column_lost <= 1'b0;
    end else if (datapath_reset) begin
      steps_done <= 5'd0;
      build_count <= 5'd0;
      column <= 11'd0;
      column_lost <= 1'b0;
    end else begin
      steps_done <= pop ? 5'd0 : (steps_done | finished);
      column_lost <= list_finished & !slot_free;

      if (do_run & divider_done) begin
        build_count <= build_count + 5'd1;
      end else if (event_push | list_finished) begin
        build_count <= 5'd0;
      end

      if (event_push) begin
        column <= 11'd0;
      end else if (list_finished) begin
        column <= column + 11'd1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_depth <= {15*PEAKS{1'b0}};
    end else begin
      for (peak = 0; peak < PEAKS; peak = peak + 1) begin
        if (do_run & divider_done & (build_count == peak[4:0])) begin
          build_depth[15*peak +: 15] <= depth;
        end
      end
    end
  end

  // pending events, oldest in entry 0
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count <= 2'd0;
      pending_kind_0 <= 1'b0;
      pending_columns_0 <= 11'd0;
      pending_kind_1 <= 1'b0;
      pending_columns_1 <= 11'd0;
    end else if (datapath_reset) begin
      pending_count <= 2'd0;
    end else begin
      pending_count <= pending_count + {1'b0, event_push} - {1'b0, pending_pop};
      if (pending_pop) begin
        pending_kind_0 <= pending_kind_1;
        pending_columns_0 <= pending_columns_1;
      end
      if (event_push & (pending_count == (pending_pop ? 2'd1 : 2'd0))) begin
        pending_kind_0 <= !do_frame_start;
        pending_columns_0 <= column;
      end
      if (event_push & (pending_count == (pending_pop ? 2'd2 : 2'd1))) begin
        pending_kind_1 <= !do_frame_start;
        pending_columns_1 <= column;
      end
    end
  end

  // slot
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      item_kind <= 2'd0;
      item_column <= 10'd0;
      item_count <= 5'd0;
      item_depth <= {15*PEAKS{1'b0}};
    end else if (datapath_reset) begin
      item_valid <= 1'b0;
    end else if (pending_pop) begin
      item_valid <= 1'b1;
      item_kind <= pending_kind_0 ? 2'd2 : 2'd1;
      item_column <= pending_columns_0[9:0];
      item_count <= {4'd0, pending_columns_0[10]};
    end else if (list_to_slot) begin
      item_valid <= 1'b1;
      item_kind <= 2'd0;
      item_column <= column[9:0];
      item_count <= build_count;
      item_depth <= build_depth;
    end else if (item_take_seen) begin
      item_valid <= 1'b0;
    end
  end

endmodule
