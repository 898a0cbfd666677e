module linker #(
  parameter PEAKS = 16
) (
  input                      clk,
  input                      rst_n,
  input                      datapath_reset,
  input                      scan_en,
  input      [11:0]          link_window,

  input                      item_valid,
  output reg                 item_take,
  input      [1:0]           item_kind,
  input      [9:0]           item_column,
  input      [4:0]           item_count,
  input      [15*PEAKS-1:0]  item_depth,

  output reg                 window_request,
  output reg [9:0]           window_column,
  input                      window_valid,
  input      [119:0]         window_lower,
  input      [119:0]         window_upper,

  output reg                 request_valid,
  input                      request_ready,
  output reg [2:0]           request_op,
  output                     request_pair,
  output reg [8:0]           request_label_a,
  output reg [8:0]           request_label_b,
  output reg [9:0]           request_column,
  output reg [13:0]          request_key,
  output reg                 request_above,
  output reg                 request_below,
  output reg [4:0]           request_peak_a,
  output reg [4:0]           request_peak_b,
  output reg [4:0]           request_peak_c,
  output reg                 request_branch,
  output reg [7:0]           request_mask,
  output     [7:0]           request_frame,
  output     [9:0]           request_labels,
  output reg                 handoff,

  input      [1:0]           pair_held,
  input                      frame_ready,

  output reg                 record_toggle,
  input                      record_ack,
  output reg                 record_kind,
  output     [7:0]           record_frame,
  output     [9:0]           record_column,
  output     [4:0]           record_count,
  output     [25*PEAKS-1:0]  record_points,
  output     [9:0]           record_labels,
  output     [1:0]           record_flags,
  output     [10:0]          record_columns,

  output reg                 frame_started,
  output reg                 frame_skipped,
  output reg                 label_overflow
);

  localparam KIND_FRAME_START = 2'd1;
  localparam KIND_FRAME_END = 2'd2;

  localparam ALLOCATE = 3'd1;
  localparam ADD = 3'd2;
  localparam UNION = 3'd3;
  localparam COLUMN_END = 3'd4;
  localparam FRAME_END = 3'd5;

  localparam IDLE = 4'd0;
  localparam WINDOW_WAIT = 4'd1;
  localparam PEAK_LOAD = 4'd2;
  localparam PEAK_COMPARE = 4'd3;
  localparam PEAK_ALLOCATE = 4'd4;
  localparam PEAK_ADD = 4'd5;
  localparam PEAK_UNION = 4'd6;
  localparam COLUMN_DONE = 4'd7;
  localparam COLUMN_RECORD = 4'd8;
  localparam RECORD_WAIT = 4'd9;
  localparam SHIFT = 4'd10;
  localparam FRAME_RECORD = 4'd11;
  localparam FRAME_RECORD_WAIT = 4'd12;
  localparam FRAME_DONE = 4'd13;
  localparam FRAME_BEGIN = 4'd14;
  localparam ITEM_DECODE = 4'd15;

  reg  [3:0]          state;
  reg                 closing;
  reg                 link;

  reg                 frame_open;
  reg                 frame_skip;
  reg                 frame_pair;
  reg                 last_pair;
  reg  [7:0]          frame_number;
  reg  [7:0]          frame_counter;
  reg  [9:0]          labels_used;
  reg                 labels_ran_out;
  reg                 frame_end_pending;
  reg                 frame_ready_seen;

  reg                 window_waiting;
  reg                 window_ready;

  reg                 item_take_seen;
  reg                 request_ready_seen;
  reg  [1:0]          pair_held_seen;
  reg  [1:0]          new_kind;
  reg  [9:0]          new_column;
  reg  [4:0]          new_count;
  reg  [15*PEAKS-1:0] new_depth;
  wire [8*PEAKS-1:0]  new_mask;

  reg                 previous_valid;
  reg  [9:0]          previous_column;
  reg  [4:0]          previous_count;
  reg  [15*PEAKS-1:0] previous_depth;
  wire [9*PEAKS-1:0]  previous_label;
  wire [PEAKS-1:0]    previous_labelled;
  reg  [8*PEAKS-1:0]  previous_mask;
  reg  [11:0]         previous_centre;
  reg  [PEAKS-2:0]    union_done;

  reg  [4:0]          peak;
  reg  [14:0]         current_depth;
  reg  [7:0]          current_mask;
  reg  [PEAKS-1:0]    match;
  reg  [PEAKS-1:0]    allocate_todo;

  reg  [14:0]         peak_depth;
  reg  [14:0]         allocate_depth;
  reg  [7:0]          allocate_mask;
  reg  [8:0]          add_label;
  reg  [8:0]          union_low;
  reg  [8:0]          union_high;
  reg  [4:0]          allocate_index;
  reg  [4:0]          add_index;
  reg  [4:0]          union_index;
  reg  [4:0]          above_index;
  reg  [4:0]          below_index;
  reg  [PEAKS-1:0]    taken;

  wire                slot_free;
  wire                take;
  wire                labels_left;
  wire                last_peak;
  wire                window_here;
  wire [PEAKS-1:0]    match_now;
  wire [7:0]          mask_now;
  wire [PEAKS-1:0]    allocate_pick;
  wire [PEAKS-1:0]    labelled_match;
  wire [PEAKS-1:0]    add_pick;
  wire [PEAKS-2:0]    union_open;
  wire [PEAKS-2:0]    union_pick;
  wire [PEAKS-1:0]    previous_present;
  wire [PEAKS-1:0]    above_range;
  wire [PEAKS-1:0]    below_range;
  wire [PEAKS-1:0]    below_pick;
  wire [15:0]         window_centre;
  wire [13:0]         allocate_offset;
  wire                load_item;
  wire                load_shift;
  wire                allocate_write;
  wire                peak_write;
  wire                item_clock;
  wire                shift_clock;

  integer index;

  assign slot_free = !request_valid | request_ready_seen;
  assign take = item_valid & !item_take & !item_take_seen;
  assign labels_left = !labels_used[9];
  assign last_peak = peak == new_count - 5'd1;
  assign window_here = window_ready && window_column == new_column;

  // a >= b by a rippled borrow, for compares with a cycle to spare
  function at_least;
    input [14:0] a;
    input [14:0] b;
    integer position;
    reg borrow;
    begin
      borrow = 1'b0;
      for (position = 0; position < 15; position = position + 1) begin
        borrow = (!a[position] & b[position]) | (!(a[position] ^ b[position]) & borrow);
      end
      at_least = !borrow;
    end
  endfunction

  // line mask of the current peak
  genvar line;
  generate
    for (line = 0; line < 8; line = line + 1) begin : window_check
      assign mask_now[line] = at_least(current_depth, window_lower[15*line +: 15]) && at_least(window_upper[15*line +: 15], current_depth);
    end
  endgenerate

  // distance to each previous peak; a negative distance is compared in ones' complement, one less than its size
  // the subtraction and the compare ripple, because they have most of a cycle to spare and sixteen lookahead
  // adders would double the linker
  genvar slot;
  genvar position;
  generate
    for (slot = 0; slot < PEAKS; slot = slot + 1) begin : compare
      wire [14:0] previous;
      wire [15:0] distance;
      wire [15:0] borrow;
      wire        negative;
      wire        near;
      wire [11:0] size;
      wire [12:0] below;

      assign previous = previous_depth[15*slot +: 15];
      assign borrow[0] = 1'b0;
      for (position = 0; position < 15; position = position + 1) begin : subtract
        assign distance[position] = current_depth[position] ^ previous[position] ^ borrow[position];
        assign borrow[position+1] = (!current_depth[position] & previous[position]) | (!(current_depth[position] ^ previous[position]) & borrow[position]);
      end
      assign distance[15] = borrow[15];

      assign negative = distance[15];
      assign near = distance[15:12] == {4{negative}};
      assign size = negative ? ~distance[11:0] : distance[11:0];

      // below[12] is size < link_window, or size == link_window for a positive distance
      assign below[0] = !negative;
      for (position = 0; position < 12; position = position + 1) begin : limit
        assign below[position+1] = (!size[position] & link_window[position]) | (!(size[position] ^ link_window[position]) & below[position]);
      end

      assign match_now[slot] = link && (slot < previous_count) && near && below[12];
    end
  endgenerate

  // lowest previous peak that each kind of request still needs
  assign allocate_pick = allocate_todo & ~(allocate_todo - {{(PEAKS-1){1'b0}}, 1'b1});
  assign labelled_match = match & previous_labelled;
  assign add_pick = labelled_match & ~(labelled_match - {{(PEAKS-1){1'b0}}, 1'b1});
  assign union_open = labelled_match[PEAKS-2:0] & labelled_match[PEAKS-1:1] & ~union_done;
  assign union_pick = union_open & ~(union_open - {{(PEAKS-2){1'b0}}, 1'b1});

  // A newly labelled previous peak is placed in the list next to the nearest labelled peaks above and below
  // it, whose indices go with the allocation. Peaks above it that have no label now get none later in this
  // column, because the ranges move down with the new peaks.
  generate
    for (slot = 0; slot < PEAKS; slot = slot + 1) begin : present
      assign previous_present[slot] = previous_labelled[slot] && (slot < previous_count);
    end
  endgenerate

  assign above_range = previous_present & (allocate_pick - {{(PEAKS-1){1'b0}}, 1'b1});
  assign below_range = previous_present & ~(allocate_pick | (allocate_pick - {{(PEAKS-1){1'b0}}, 1'b1}));
  assign below_pick = below_range & ~(below_range - {{(PEAKS-1){1'b0}}, 1'b1});

  // start key: depth in 1/4 pixel less the centre of line 0's window in the fragment's first column,
  // offset by half its range so that keys compare as unsigned numbers
  assign window_centre = {1'b0, window_lower[14:0]} + {1'b0, window_upper[14:0]};
  assign allocate_offset = {2'b00, allocate_depth[14:3]} - {2'b00, previous_centre};

  always @(*) begin
    peak_depth = 15'd0;
    allocate_depth = 15'd0;
    allocate_mask = 8'd0;
    add_label = 9'd0;
    union_low = 9'd0;
    union_high = 9'd0;
    allocate_index = 5'd0;
    add_index = 5'd0;
    union_index = 5'd0;
    above_index = 5'd0;
    below_index = 5'd0;
    for (index = 0; index < PEAKS; index = index + 1) begin
      // the last labelled peak above wins
      if (above_range[index]) begin
        above_index = index[4:0];
      end
      if (below_pick[index]) begin
        below_index = below_index | index[4:0];
      end
      if (peak == index[4:0]) begin
        peak_depth = peak_depth | new_depth[15*index +: 15];
      end
      if (allocate_pick[index]) begin
        allocate_depth = allocate_depth | previous_depth[15*index +: 15];
        allocate_mask = allocate_mask | previous_mask[8*index +: 8];
        allocate_index = allocate_index | index[4:0];
      end
      if (add_pick[index]) begin
        add_label = add_label | previous_label[9*index +: 9];
        add_index = add_index | index[4:0];
      end
    end
    for (index = 0; index < PEAKS - 1; index = index + 1) begin
      if (union_pick[index]) begin
        union_low = union_low | previous_label[9*index +: 9];
        union_high = union_high | previous_label[9*(index+1) +: 9];
        union_index = union_index | index[4:0];
      end
    end
  end

  // records, stable from the toggle to the acknowledge
  assign record_frame = frame_number;
  assign record_column = previous_column;
  assign record_count = previous_count;
  assign record_labels = labels_used;
  assign record_flags = {frame_skip, labels_ran_out};

  // the frame end item carries the frame's line count in its column and count fields
  assign record_columns = {new_count[0], new_column};

  generate
    for (slot = 0; slot < PEAKS; slot = slot + 1) begin : point
      assign record_points[25*slot +: 25] = {!previous_labelled[slot], previous_depth[15*slot +: 15], previous_label[9*slot +: 9]};
    end
  endgenerate

  assign request_pair = frame_pair;
  assign request_frame = frame_number;
  assign request_labels = labels_used;

  // register banks load through clock gates, so their flops need no hold multiplexer
  assign load_item = (state == IDLE) & take;
  assign load_shift = state == SHIFT;
  assign allocate_write = (state == PEAK_ALLOCATE) & (allocate_todo != {PEAKS{1'b0}}) & labels_left & slot_free;
  assign peak_write = (state == PEAK_ADD) & ((labelled_match == {PEAKS{1'b0}}) | slot_free);

  clock_gate u_item_gate (
    .clk(clk),
    .enable(load_item),
    .test_enable(scan_en),
    .gated_clk(item_clock)
  );

  // The peak finder and the merge engine are in other shift groups, later and earlier. The peak finder
  // frees the slot from its own copy of item_take, one cycle after the pulse, so a take is not repeated in
  // the two cycles after item_take. request_ready comes from the earlier group and is read only through its
  // copy, which the merge engine keeps too, so that both count the same transfers. pair_held is read through
  // its copy as well, which holds the pair of a frame_ready by the cycle after frame_ready_seen.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_take_seen <= 1'b0;
      request_ready_seen <= 1'b0;
      pair_held_seen <= 2'd0;
    end else begin
      item_take_seen <= item_take;
      request_ready_seen <= request_ready;
      pair_held_seen <= pair_held;
    end
  end

  take_spacing: assert property (@(posedge clk) disable iff (!rst_n) !(item_take && ($past(item_take) || $past(item_take, 2))));

  always @(posedge item_clock or negedge rst_n) begin
    if (!rst_n) begin
      new_kind <= 2'd0;
      new_column <= 10'd0;
      new_count <= 5'd0;
      new_depth <= {15*PEAKS{1'b0}};
    end else begin
      new_kind <= item_kind;
      new_column <= item_column;
      new_count <= item_count;
      new_depth <= item_depth;
    end
  end

  clock_gate u_shift_gate (
    .clk(clk),
    .enable(load_shift),
    .test_enable(scan_en),
    .gated_clk(shift_clock)
  );

  always @(posedge shift_clock or negedge rst_n) begin
    if (!rst_n) begin
      previous_column <= 10'd0;
      previous_count <= 5'd0;
      previous_depth <= {15*PEAKS{1'b0}};
      previous_mask <= {8*PEAKS{1'b0}};
      previous_centre <= 12'd0;
    end else begin
      previous_column <= new_column;
      previous_count <= new_count;
      previous_depth <= new_depth;
      previous_mask <= new_mask;
      // the column's windows are still in place, since the next column's are requested in this cycle
      previous_centre <= window_centre[15:4];
    end
  end

  // per peak: the new peak's label and mask when it is linked, the previous peak's label when allocated or shifted
  generate
    for (slot = 0; slot < PEAKS; slot = slot + 1) begin : bank
      localparam [4:0] INDEX = slot;
      wire       new_clock;
      wire       previous_clock;
      reg  [8:0] new_label_slot;
      reg        new_labelled_slot;
      reg  [7:0] new_mask_slot;
      reg  [8:0] previous_label_slot;
      reg        previous_labelled_slot;

      clock_gate u_new_gate (
        .clk(clk),
        .enable(peak_write && peak == INDEX),
        .test_enable(scan_en),
        .gated_clk(new_clock)
      );

      always @(posedge new_clock or negedge rst_n) begin
        if (!rst_n) begin
          new_label_slot <= 9'd0;
          new_labelled_slot <= 1'b0;
          new_mask_slot <= 8'd0;
        end else begin
          new_label_slot <= add_label;
          new_labelled_slot <= labelled_match != {PEAKS{1'b0}};
          new_mask_slot <= current_mask;
        end
      end

      clock_gate u_previous_gate (
        .clk(clk),
        .enable(load_shift || (allocate_write && allocate_pick[slot])),
        .test_enable(scan_en),
        .gated_clk(previous_clock)
      );

      always @(posedge previous_clock or negedge rst_n) begin
        if (!rst_n) begin
          previous_label_slot <= 9'd0;
          previous_labelled_slot <= 1'b0;
        end else begin
          previous_label_slot <= load_shift ? new_label_slot : labels_used[8:0];
          previous_labelled_slot <= load_shift ? new_labelled_slot : 1'b1;
        end
      end

      assign new_mask[8*slot +: 8] = new_mask_slot;
      assign previous_label[9*slot +: 9] = previous_label_slot;
      assign previous_labelled[slot] = previous_labelled_slot;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      closing <= 1'b0;
      link <= 1'b0;
      item_take <= 1'b0;
      handoff <= 1'b0;
      frame_open <= 1'b0;
      frame_skip <= 1'b0;
      frame_pair <= 1'b0;
      last_pair <= 1'b1;
      frame_number <= 8'd0;
      frame_counter <= 8'd0;
      labels_used <= 10'd0;
      labels_ran_out <= 1'b0;
      frame_end_pending <= 1'b0;
      frame_ready_seen <= 1'b0;
      window_request <= 1'b0;
      window_column <= 10'd0;
      window_waiting <= 1'b0;
      window_ready <= 1'b0;
      previous_valid <= 1'b0;
      union_done <= {(PEAKS-1){1'b0}};
      peak <= 5'd0;
      current_depth <= 15'd0;
      current_mask <= 8'd0;
      match <= {PEAKS{1'b0}};
      allocate_todo <= {PEAKS{1'b0}};
      request_valid <= 1'b0;
      request_op <= 3'd0;
      request_label_a <= 9'd0;
      request_label_b <= 9'd0;
      request_column <= 10'd0;
      request_key <= 14'd0;
      request_above <= 1'b0;
      request_below <= 1'b0;
      request_peak_a <= 5'd0;
      request_peak_b <= 5'd0;
      request_peak_c <= 5'd0;
      request_branch <= 1'b0;
      taken <= {PEAKS{1'b0}};
      request_mask <= 8'd0;
      record_toggle <= 1'b0;
      record_kind <= 1'b0;
      frame_started <= 1'b0;
      frame_skipped <= 1'b0;
      label_overflow <= 1'b0;
    end else if (datapath_reset) begin
      state <= IDLE;
      item_take <= 1'b0;
      handoff <= 1'b0;
      frame_open <= 1'b0;
      last_pair <= 1'b1;
      frame_counter <= 8'd0;
      frame_end_pending <= 1'b0;
      frame_ready_seen <= 1'b0;
      window_request <= 1'b0;
      window_waiting <= 1'b0;
      window_ready <= 1'b0;
      previous_valid <= 1'b0;
      request_valid <= 1'b0;
      record_toggle <= 1'b0;
      frame_started <= 1'b0;
      frame_skipped <= 1'b0;
      label_overflow <= 1'b0;
    end else begin
      item_take <= 1'b0;
      handoff <= 1'b0;
      window_request <= 1'b0;
      frame_started <= 1'b0;
      frame_skipped <= 1'b0;
      label_overflow <= 1'b0;

      if (request_ready_seen) begin
        request_valid <= 1'b0;
      end

      // the pair leaves pending one cycle after frame_ready, when pair_held has caught up
      frame_ready_seen <= frame_ready;
      if (frame_ready_seen) begin
        frame_end_pending <= 1'b0;
      end

      if (window_valid) begin
        window_waiting <= 1'b0;
        window_ready <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (take) begin
            item_take <= 1'b1;
            state <= ITEM_DECODE;
          end
        end

        // the item taken in IDLE, from the linker's own copy
        ITEM_DECODE: begin
          link <= previous_valid && !frame_skip && new_column == previous_column + 10'd1;
          peak <= 5'd0;
          closing <= 1'b0;
          if (new_kind == KIND_FRAME_START) begin
            state <= FRAME_BEGIN;
          end else if (!frame_open) begin
            state <= IDLE;
          end else if (new_kind == KIND_FRAME_END) begin
            closing <= 1'b1;
            state <= COLUMN_RECORD;
          end else begin
            handoff <= 1'b1;
            state <= frame_skip ? ((new_count == 5'd0) ? COLUMN_DONE : PEAK_LOAD) : WINDOW_WAIT;
          end
        end

        WINDOW_WAIT: begin
          if (window_here) begin
            state <= (new_count == 5'd0) ? COLUMN_DONE : PEAK_LOAD;
          end else if (!window_waiting && !window_request) begin
            window_request <= 1'b1;
            window_column <= new_column;
            window_waiting <= 1'b1;
            window_ready <= 1'b0;
          end
        end

        PEAK_LOAD: begin
          current_depth <= peak_depth;
          state <= PEAK_COMPARE;
        end

        PEAK_COMPARE: begin
          match <= match_now;
          current_mask <= mask_now;
          allocate_todo <= match_now & ~previous_labelled;
          state <= PEAK_ALLOCATE;
        end

        // labels for the previous peaks in range, in order
        PEAK_ALLOCATE: begin
          if (allocate_todo == {PEAKS{1'b0}}) begin
            state <= PEAK_ADD;
          end else if (!labels_left) begin
            label_overflow <= 1'b1;
            labels_ran_out <= 1'b1;
            allocate_todo <= allocate_todo & ~allocate_pick;
          end else if (slot_free) begin
            request_valid <= 1'b1;
            request_op <= ALLOCATE;
            request_label_a <= labels_used[8:0];
            request_peak_a <= allocate_index;
            request_peak_b <= above_index;
            request_peak_c <= below_index;
            request_above <= above_range != {PEAKS{1'b0}};
            request_below <= below_range != {PEAKS{1'b0}};
            request_column <= previous_column;
            request_key <= {~allocate_offset[13], allocate_offset[12:0]};
            request_mask <= allocate_mask;
            labels_used <= labels_used + 10'd1;
            allocate_todo <= allocate_todo & ~allocate_pick;
          end
        end

        // the new peak joins the first labelled fragment in range
        PEAK_ADD: begin
          if (labelled_match == {PEAKS{1'b0}}) begin
            state <= PEAK_UNION;
          end else if (slot_free) begin
            request_valid <= 1'b1;
            request_op <= ADD;
            request_label_a <= add_label;
            request_peak_a <= peak;
            request_peak_b <= add_index;
            // a previous peak continued by an earlier peak of this column forks here
            request_branch <= (taken & add_pick) != {PEAKS{1'b0}};
            taken <= taken | add_pick;
            request_column <= new_column;
            request_mask <= current_mask;
            state <= PEAK_UNION;
          end
        end

        // one union per adjacent labelled pair in range and column
        PEAK_UNION: begin
          if (union_open == {(PEAKS-1){1'b0}}) begin
            peak <= peak + 5'd1;
            state <= last_peak ? COLUMN_DONE : PEAK_LOAD;
          end else if (slot_free) begin
            request_valid <= 1'b1;
            request_op <= UNION;
            request_label_a <= union_low;
            request_label_b <= union_high;
            request_peak_a <= union_index;
            union_done <= union_done | union_pick;
          end
        end

        COLUMN_DONE: begin
          if (frame_skip) begin
            state <= COLUMN_RECORD;
          end else if (slot_free) begin
            request_valid <= 1'b1;
            request_op <= COLUMN_END;
            state <= COLUMN_RECORD;
          end
        end

        COLUMN_RECORD: begin
          if (previous_valid) begin
            record_kind <= 1'b0;
            record_toggle <= !record_toggle;
            state <= RECORD_WAIT;
          end else begin
            state <= closing ? FRAME_RECORD : SHIFT;
          end
        end

        RECORD_WAIT: begin
          if (record_ack == record_toggle) begin
            state <= closing ? FRAME_RECORD : SHIFT;
          end
        end

        SHIFT: begin
          previous_valid <= 1'b1;
          union_done <= {(PEAKS-1){1'b0}};
          taken <= {PEAKS{1'b0}};

          // the next column's windows are read ahead
          if (!frame_skip && !window_waiting && new_column != 10'd1023) begin
            window_request <= 1'b1;
            window_column <= new_column + 10'd1;
            window_waiting <= 1'b1;
            window_ready <= 1'b0;
          end
          state <= IDLE;
        end

        FRAME_RECORD: begin
          record_kind <= 1'b1;
          record_toggle <= !record_toggle;
          state <= FRAME_RECORD_WAIT;
        end

        FRAME_RECORD_WAIT: begin
          if (record_ack == record_toggle) begin
            state <= FRAME_DONE;
          end
        end

        FRAME_DONE: begin
          if (frame_skip) begin
            frame_open <= 1'b0;
            previous_valid <= 1'b0;
            state <= IDLE;
          end else if (slot_free) begin
            request_valid <= 1'b1;
            request_op <= FRAME_END;
            frame_end_pending <= 1'b1;
            frame_open <= 1'b0;
            previous_valid <= 1'b0;
            state <= IDLE;
          end
        end

        // a frame waits until the merge engine has answered the previous frame end
        FRAME_BEGIN: begin
          if (!frame_end_pending) begin
            frame_open <= 1'b1;
            frame_skip <= pair_held_seen[!last_pair];
            frame_pair <= !last_pair;
            if (!pair_held_seen[!last_pair]) begin
              last_pair <= !last_pair;
            end
            frame_number <= frame_counter;
            frame_counter <= frame_counter + 8'd1;
            labels_used <= 10'd0;
            labels_ran_out <= 1'b0;
            previous_valid <= 1'b0;
            frame_started <= 1'b1;
            frame_skipped <= pair_held_seen[!last_pair];
            if (!pair_held_seen[!last_pair] && !window_waiting) begin
              window_request <= 1'b1;
              window_column <= 10'd0;
              window_waiting <= 1'b1;
              window_ready <= 1'b0;
            end
            state <= IDLE;
          end
        end

      endcase
    end
  end

endmodule
