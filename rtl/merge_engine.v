module merge_engine (
  input             clk,
  input             rst_n,
  input             datapath_reset,
  input             scan_en,

  input             request_valid,
  output reg        request_ready,
  input      [2:0]  request_op,
  input             request_pair,
  input      [8:0]  request_label_a,
  input      [8:0]  request_label_b,
  input      [9:0]  request_column,
  input      [13:0] request_key,
  input             request_above,
  input             request_below,
  input      [8:0]  request_label_c,
  input      [7:0]  request_mask,
  input      [7:0]  request_frame,
  input      [9:0]  request_labels,
  input             handoff,

  output reg [15:0] column_cycles,
  output reg        column_cycles_valid,
  output reg        frame_ready,
  output            frame_pair,
  output     [9:0]  frame_labels,
  output     [8:0]  frame_head,
  output     [7:0]  frame_number,

  output reg        table_pair,

  output            equiv_find_request,
  output     [8:0]  equiv_find_label,
  input             equiv_find_done,
  input      [8:0]  equiv_find_root,
  output            equiv_access_request,
  output            equiv_access_write,
  output     [8:0]  equiv_access_address,
  output     [15:0] equiv_access_wdata,
  input             equiv_busy,

  output            frag_access_request,
  output            frag_access_write,
  output     [8:0]  frag_access_address,
  output     [63:0] frag_access_wdata,
  input             frag_access_done,
  input      [63:0] frag_access_rdata,
  input             frag_busy
);

  localparam QUEUE_DEPTH = 4;

  localparam ALLOCATE = 3'd1;
  localparam ADD = 3'd2;
  localparam UNION = 3'd3;
  localparam COLUMN_END = 3'd4;
  localparam FRAME_END = 3'd5;

  // find stage steps
  localparam FIND_FIRST = 3'd0;
  localparam WAIT_FIRST = 3'd1;
  localparam FIND_SECOND = 3'd2;
  localparam WAIT_SECOND = 3'd3;
  localparam LINK = 3'd4;
  localparam PASS = 3'd5;

  // update stage steps
  localparam UPDATE_START = 3'd0;
  localparam WAIT_FIRST_WORD = 3'd1;
  localparam READ_SECOND = 3'd2;
  localparam WAIT_SECOND_WORD = 3'd3;
  localparam WRITE_WORD = 3'd4;
  localparam WRITE_ABOVE = 3'd5;

  wire [79:0] queue_entry [0:QUEUE_DEPTH-1];
  wire [79:0] head;
  reg  [1:0]  write_pointer;
  reg  [1:0]  read_pointer;
  reg  [2:0]  queue_count;
  reg         request_ready_last;

  reg         handoff_seen;
  reg  [15:0] time_count;
  reg  [15:0] start_time;
  reg  [7:0]  frame_number_seen;
  reg  [9:0]  frame_labels_seen;
  reg  [7:0]  frame_number_held;
  reg  [9:0]  frame_labels_held;

  reg  [2:0]  find_step;
  reg  [8:0]  root_a;
  reg  [8:0]  root_b;
  reg         known_valid_a;
  reg  [8:0]  known_label_a;
  reg  [8:0]  known_root_a;
  reg         known_valid_b;
  reg  [8:0]  known_label_b;
  reg  [8:0]  known_root_b;
  reg         known_valid_c;
  reg  [8:0]  known_label_c;
  reg  [8:0]  known_root_c;
  reg         chain_valid;
  reg  [8:0]  chain_root;
  reg  [8:0]  chain_label;

  reg         update_valid;
  wire        update_clock;
  wire        word_clock;
  wire        word_load;
  reg  [2:0]  update_op;
  reg  [8:0]  update_label;
  reg  [8:0]  update_other;
  reg  [9:0]  update_column;
  reg  [13:0] update_key;
  reg         update_above;
  reg         update_below;
  reg  [8:0]  update_below_label;
  reg  [13:0] update_below_key;
  reg  [8:0]  list_head;
  reg  [8:0]  frame_head_held;
  reg  [7:0]  update_mask;
  reg  [15:0] update_start;
  reg  [2:0]  update_step;
  reg  [63:0] update_word;

  wire        transfer;
  wire        head_valid;
  wire [2:0]  head_op;
  wire [8:0]  head_label_a;
  wire [8:0]  head_label_b;
  wire [9:0]  head_column;
  wire        head_above;
  wire        head_below;
  wire [8:0]  head_label_c;
  wire [13:0] head_key;
  wire [7:0]  head_mask;
  wire [15:0] head_start;

  wire        same_root;
  wire        a_lower;
  wire [8:0]  low_root;
  wire [8:0]  high_root;
  wire        allocating;
  wire [8:0]  first_label;
  wire [8:0]  second_label;
  wire        first_a;
  wire        first_b;
  wire        first_c;
  wire        second_a;
  wire        second_b;
  wire        second_c;
  wire        hit_first;
  wire [8:0]  hit_first_root;
  wire        hit_second;
  wire [8:0]  hit_second_root;
  wire        chained;
  wire [8:0]  place_after;
  wire        find_first;
  wire        find_second;
  wire        allocate_now;
  wire        link_now;
  wire        add_hit;
  wire        add_found;
  wire        add_held;
  wire [8:0]  add_root;

  wire        update_free;
  wire        update_done;
  wire        pass;
  wire        pop;
  wire [2:0]  count_next;

  wire [63:0] point_word;
  wire [63:0] other_word;
  wire [9:0]  first_column;
  wire [9:0]  last_column;
  wire [12:0] count_sum;
  wire [63:0] merged_word;
  wire        allocate_direct;
  wire        below_load;
  wire [13:0] above_key;
  wire        under_above;
  wire        over_below;
  wire [13:0] new_key;
  wire [8:0]  new_next;

  // The linker reads request_ready a cycle late through its own copy, so a request moves when request_valid
  // and this unit's copy are both high, and ready leaves room for the one that may move in between.
  assign transfer = request_valid & request_ready_last;

  genvar slot;
  generate
    for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin : queue
      localparam [1:0] INDEX = slot;
      wire        entry_clock;
      reg  [79:0] entry;

      clock_gate u_entry_gate (
        .clk(clk),
        .enable(transfer && write_pointer == INDEX),
        .test_enable(scan_en),
        .gated_clk(entry_clock)
      );

      always @(posedge entry_clock or negedge rst_n) begin
        if (!rst_n) begin
          entry <= 80'd0;
        end else begin
          entry <= {start_time, request_mask, request_key, request_label_c, request_below, request_above, request_column,
                    request_label_b, request_label_a, request_op};
        end
      end

      assign queue_entry[slot] = entry;
    end
  endgenerate

  // one frame is in the engine at a time, because the linker waits for frame_ready before the next frame
  // The frame number and label count come from an earlier shift group, so they are copied into plain
  // registers and taken from the copies when the frame end leaves the queue. The linker keeps both
  // unchanged from its frame end request until frame_ready.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number_seen <= 8'd0;
      frame_labels_seen <= 10'd0;
    end else begin
      frame_number_seen <= request_frame;
      frame_labels_seen <= request_labels;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_pair <= 1'b0;
      frame_number_held <= 8'd0;
      frame_labels_held <= 10'd0;
    end else begin
      if (transfer) begin
        table_pair <= request_pair;
      end
      if (pass && head_op == FRAME_END) begin
        frame_number_held <= frame_number_seen;
        frame_labels_held <= frame_labels_seen;
      end
    end
  end

  assign frame_pair = table_pair;
  assign frame_labels = frame_labels_held;
  assign frame_head = frame_head_held;
  assign frame_number = frame_number_held;

  assign head_valid = queue_count != 3'd0;
  assign head = queue_entry[read_pointer];
  assign head_op = head[2:0];
  assign head_label_a = head[11:3];
  assign head_label_b = head[20:12];
  assign head_column = head[30:21];
  assign head_above = head[31];
  assign head_below = head[32];
  assign head_label_c = head[41:33];
  assign head_key = head[55:42];
  assign head_mask = head[63:56];
  assign head_start = head[79:64];

  assign count_next = queue_count + {2'd0, transfer} - {2'd0, pop};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_ready_last <= 1'b0;
    end else begin
      request_ready_last <= request_ready;
    end
  end

  queue_bound: assert property (@(posedge clk) disable iff (!rst_n) queue_count <= QUEUE_DEPTH);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 3'd0;
      request_ready <= 1'b0;
    end else if (datapath_reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 3'd0;
      request_ready <= 1'b0;
    end else begin
      if (transfer) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= count_next;
      request_ready <= count_next <= QUEUE_DEPTH - 2;
    end
  end

  // column time, from the hand-off to the cycle in which the column's last write is at the macro pins
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_seen <= 1'b0;
      time_count <= 16'd0;
      start_time <= 16'd0;
    end else begin
      handoff_seen <= handoff;
      time_count <= time_count + 16'd1;
      if (handoff_seen) begin
        start_time <= time_count - 16'd1;
      end
    end
  end

  // find stage, on the equivalence table
  assign same_root = root_a == root_b;
  assign a_lower = root_a < root_b;
  assign low_root = a_lower ? root_a : root_b;
  assign high_root = a_lower ? root_b : root_a;

  // An add finds label a, and a union labels a and b. An allocation finds the labels of the peaks above
  // and below it, where it has them (b and c), so that it is placed against their fragments.
  assign allocating = head_op == ALLOCATE;
  assign first_label = allocating ? head_label_b : head_label_a;
  assign second_label = allocating ? head_label_c : head_label_b;

  // roots of the last three finds: the first finds, the second finds of unions, and the finds of the
  // fragment below of allocations; only this stage's links change roots, and each link updates them
  assign first_a = known_valid_a && known_label_a == first_label;
  assign first_b = known_valid_b && known_label_b == first_label;
  assign first_c = known_valid_c && known_label_c == first_label;
  assign second_a = known_valid_a && known_label_a == second_label;
  assign second_b = known_valid_b && known_label_b == second_label;
  assign second_c = known_valid_c && known_label_c == second_label;
  assign hit_first = first_a | first_b | first_c;
  assign hit_first_root = first_a ? known_root_a : (first_b ? known_root_b : known_root_c);
  assign hit_second = second_a | second_b | second_c;
  assign hit_second_root = second_a ? known_root_a : (second_b ? known_root_b : known_root_c);

  assign find_first = head_valid & (head_op == ADD || head_op == UNION || (allocating && head_above)) &
                      (find_step == FIND_FIRST) & !hit_first;
  assign find_second = head_valid & (find_step == FIND_SECOND) & !hit_second;
  assign equiv_find_request = find_first | find_second;
  assign equiv_find_label = (find_step == FIND_SECOND) ? second_label : first_label;

  // An allocation placed against the same fragment above as the column's previous allocation goes after
  // that allocation's label, so the labels placed against one fragment follow each other in depth order.
  assign chained = chain_valid && chain_root == root_a;
  assign place_after = chained ? chain_label : root_a;

  // line bits are zero while a frame is merged, so a written word holds only the parent
  assign allocate_now = head_valid & allocating &
                        ((find_step == FIND_FIRST && !head_above && !head_below) || find_step == LINK);
  assign link_now = head_valid & (head_op == UNION) & (find_step == LINK) & !same_root;
  assign equiv_access_request = (allocate_now | link_now) & update_free;
  assign equiv_access_write = 1'b1;
  assign equiv_access_address = allocate_now ? head_label_a : high_root;
  assign equiv_access_wdata = {7'd0, allocate_now ? head_label_a : low_root};

  assign add_hit = head_valid & (head_op == ADD) & (find_step == FIND_FIRST) & hit_first;
  assign add_found = head_valid & (head_op == ADD) & (find_step == WAIT_FIRST) & equiv_find_done;
  assign add_held = head_valid & (find_step == PASS);
  assign add_root = add_hit ? hit_first_root : (add_found ? equiv_find_root : root_a);

  assign pass = update_free & ((((allocate_now | link_now) & !equiv_busy) | add_hit | add_found | add_held) | (head_valid & (head_op == COLUMN_END || head_op == FRAME_END)));
  assign pop = pass | (head_valid & (head_op == UNION) & (find_step == LINK) & same_root);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      find_step <= FIND_FIRST;
      root_a <= 9'd0;
      root_b <= 9'd0;
      known_valid_a <= 1'b0;
      known_label_a <= 9'd0;
      known_root_a <= 9'd0;
      known_valid_b <= 1'b0;
      known_label_b <= 9'd0;
      known_root_b <= 9'd0;
      known_valid_c <= 1'b0;
      known_label_c <= 9'd0;
      known_root_c <= 9'd0;
      chain_valid <= 1'b0;
      chain_root <= 9'd0;
      chain_label <= 9'd0;
    end else if (datapath_reset) begin
      find_step <= FIND_FIRST;
      known_valid_a <= 1'b0;
      known_valid_b <= 1'b0;
      known_valid_c <= 1'b0;
      chain_valid <= 1'b0;
    end else begin
      case (find_step)
        FIND_FIRST: begin
          if (head_valid && (head_op == ADD || head_op == UNION || (allocating && head_above))) begin
            if (hit_first) begin
              root_a <= hit_first_root;
              if (head_op == UNION || (allocating && head_below)) begin
                find_step <= FIND_SECOND;
              end else if (allocating) begin
                find_step <= LINK;
              end else if (!pass) begin
                find_step <= PASS;
              end
            end else if (!equiv_busy) begin
              find_step <= WAIT_FIRST;
            end
          end else if (head_valid && allocating && head_below) begin
            find_step <= FIND_SECOND;
          end
        end

        WAIT_FIRST: begin
          if (equiv_find_done) begin
            root_a <= equiv_find_root;
            known_valid_a <= 1'b1;
            known_label_a <= first_label;
            known_root_a <= equiv_find_root;
            if (head_op == UNION || (allocating && head_below)) begin
              find_step <= FIND_SECOND;
            end else if (allocating) begin
              find_step <= LINK;
            end else begin
              find_step <= pass ? FIND_FIRST : PASS;
            end
          end
        end

        FIND_SECOND: begin
          if (hit_second) begin
            root_b <= hit_second_root;
            find_step <= LINK;
          end else if (!equiv_busy) begin
            find_step <= WAIT_SECOND;
          end
        end

        WAIT_SECOND: begin
          if (equiv_find_done) begin
            root_b <= equiv_find_root;
            if (allocating) begin
              known_valid_c <= 1'b1;
              known_label_c <= second_label;
              known_root_c <= equiv_find_root;
            end else begin
              known_valid_b <= 1'b1;
              known_label_b <= second_label;
              known_root_b <= equiv_find_root;
            end
            find_step <= LINK;
          end
        end

        default: begin
          if (pop) begin
            find_step <= FIND_FIRST;
          end
          if (link_now && pass) begin
            if (known_root_a == high_root) begin
              known_root_a <= low_root;
            end
            if (known_root_b == high_root) begin
              known_root_b <= low_root;
            end
            if (known_root_c == high_root) begin
              known_root_c <= low_root;
            end
          end
        end
      endcase

      // the chain of the column's allocations against one fragment above
      if (pass && allocating) begin
        chain_valid <= head_above;
        chain_root <= root_a;
        chain_label <= head_label_a;
      end
      if (pass && (head_op == COLUMN_END || head_op == FRAME_END)) begin
        chain_valid <= 1'b0;
      end

      // labels are reused by the next frame
      if (pass && head_op == FRAME_END) begin
        known_valid_a <= 1'b0;
        known_valid_b <= 1'b0;
        known_valid_c <= 1'b0;
      end
    end
  end

  // update stage, on the fragment table
  // An allocation places the new fragment in the frame's list: after the fragment above it in its first
  // column, or at the head when there is none. Its key is its start key, raised to the key of the fragment
  // above or lowered to the key of the fragment below where it lies outside them. Keys and list links are
  // written only here; adds and unions keep those of the root's own word.
  assign allocate_direct = (update_op == ALLOCATE) & !update_above & !update_below;
  assign update_done = update_valid & ((((allocate_direct && update_step == UPDATE_START) || update_step == WRITE_WORD) && !frag_busy) || update_op == COLUMN_END || update_op == FRAME_END);
  assign update_free = !update_valid | update_done;

  assign above_key = update_word[45:32];
  assign under_above = update_above & (update_key < above_key);
  assign over_below = update_below & (update_key > update_below_key);
  assign new_key = under_above ? above_key : (over_below ? update_below_key : update_key);
  assign new_next = update_above ? update_word[54:46] : list_head;

  assign point_word = {update_mask, 1'b0, new_next, new_key, 12'd1, update_column, update_column};
  assign other_word = (update_op == UNION) ? update_word : point_word;

  // saturating count, minimum first and maximum last column and the common lines; the key and link of the root
  assign first_column = (frag_access_rdata[9:0] < other_word[9:0]) ? frag_access_rdata[9:0] : other_word[9:0];
  assign last_column = (frag_access_rdata[19:10] > other_word[19:10]) ? frag_access_rdata[19:10] : other_word[19:10];
  assign count_sum = {1'b0, frag_access_rdata[31:20]} + {1'b0, other_word[31:20]};
  assign merged_word[9:0] = first_column;
  assign merged_word[19:10] = last_column;
  assign merged_word[31:20] = count_sum[12] ? 12'hfff : count_sum[11:0];
  assign merged_word[55:32] = (update_op == UNION) ? other_word[55:32] : frag_access_rdata[55:32];
  assign merged_word[63:56] = frag_access_rdata[63:56] & other_word[63:56];

  assign frag_access_request = update_valid & ((update_step == UPDATE_START && (update_op == ADD || update_op == UNION || (update_op == ALLOCATE && (update_above || !update_below)))) || update_step == READ_SECOND || update_step == WRITE_ABOVE || update_step == WRITE_WORD);
  assign frag_access_write = (allocate_direct && update_step == UPDATE_START) || update_step == WRITE_ABOVE || update_step == WRITE_WORD;
  assign frag_access_address = (update_step == READ_SECOND) ? ((update_op == ALLOCATE) ? update_below_label : update_other) :
                               ((update_step == WRITE_ABOVE || (update_step == UPDATE_START && update_op == ALLOCATE && update_above)) ? update_other : update_label);
  assign frag_access_wdata = (update_step == WRITE_ABOVE) ? {update_word[63:55], update_label, update_word[45:0]} :
                             ((update_op == ALLOCATE) ? point_word : update_word);

  // hand-off from the find stage, and the fragment word being merged
  clock_gate u_update_gate (
    .clk(clk),
    .enable(pass),
    .test_enable(scan_en),
    .gated_clk(update_clock)
  );

  always @(posedge update_clock or negedge rst_n) begin
    if (!rst_n) begin
      update_op <= 3'd0;
      update_label <= 9'd0;
      update_other <= 9'd0;
      update_column <= 10'd0;
      update_key <= 14'd0;
      update_above <= 1'b0;
      update_below <= 1'b0;
      update_below_label <= 9'd0;
      update_mask <= 8'd0;
      update_start <= 16'd0;
    end else begin
      update_op <= head_op;
      update_label <= (head_op == UNION) ? low_root : ((head_op == ADD) ? add_root : head_label_a);
      update_other <= (head_op == UNION) ? high_root : (allocating ? place_after : head_label_b);
      update_column <= head_column;
      update_key <= head_key;
      update_above <= (head_op == ALLOCATE) & head_above;
      update_below <= (head_op == ALLOCATE) & head_below;
      update_below_label <= root_b;
      update_mask <= head_mask;
      update_start <= head_start;
    end
  end

  assign word_load = frag_access_done & (update_step == WAIT_FIRST_WORD || (update_step == WAIT_SECOND_WORD && update_op != ALLOCATE));
  assign below_load = frag_access_done & (update_step == WAIT_SECOND_WORD) & (update_op == ALLOCATE);

  clock_gate u_word_gate (
    .clk(clk),
    .enable(word_load),
    .test_enable(scan_en),
    .gated_clk(word_clock)
  );

  always @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      update_word <= 64'd0;
    end else begin
      update_word <= (update_op != ADD && update_step == WAIT_FIRST_WORD) ? frag_access_rdata : merged_word;
    end
  end

  // the key of the fragment below, and the list head, which leaves with the frame
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_below_key <= 14'd0;
      list_head <= 9'd0;
      frame_head_held <= 9'd0;
    end else begin
      if (below_load) begin
        update_below_key <= frag_access_rdata[45:32];
      end
      if (update_done && update_op == ALLOCATE && !update_above) begin
        list_head <= update_label;
      end
      if (update_valid && update_op == FRAME_END) begin
        frame_head_held <= list_head;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_step <= UPDATE_START;
      column_cycles <= 16'd0;
      column_cycles_valid <= 1'b0;
      frame_ready <= 1'b0;
    end else if (datapath_reset) begin
      update_valid <= 1'b0;
      update_step <= UPDATE_START;
      column_cycles_valid <= 1'b0;
      frame_ready <= 1'b0;
    end else begin
      column_cycles_valid <= 1'b0;
      frame_ready <= 1'b0;

      case (update_step)
        UPDATE_START: begin
          if (update_valid && (update_op == ADD || update_op == UNION || (update_op == ALLOCATE && update_above)) && !frag_busy) begin
            update_step <= WAIT_FIRST_WORD;
          end
          if (update_valid && update_op == ALLOCATE && !update_above && update_below) begin
            update_step <= READ_SECOND;
          end
        end

        WAIT_FIRST_WORD: begin
          if (frag_access_done) begin
            if (update_op == ALLOCATE) begin
              update_step <= update_below ? READ_SECOND : WRITE_ABOVE;
            end else begin
              update_step <= (update_op == UNION) ? READ_SECOND : WRITE_WORD;
            end
          end
        end

        READ_SECOND: begin
          if (!frag_busy) begin
            update_step <= WAIT_SECOND_WORD;
          end
        end

        WAIT_SECOND_WORD: begin
          if (frag_access_done) begin
            update_step <= (update_op == ALLOCATE && update_above) ? WRITE_ABOVE : WRITE_WORD;
          end
        end

        WRITE_ABOVE: begin
          if (!frag_busy) begin
            update_step <= WRITE_WORD;
          end
        end

        default: begin
          if (!frag_busy) begin
            update_step <= UPDATE_START;
          end
        end
      endcase

      if (update_valid && update_op == COLUMN_END) begin
        column_cycles <= time_count - update_start;
        column_cycles_valid <= 1'b1;
      end
      if (update_valid && update_op == FRAME_END) begin
        frame_ready <= 1'b1;
      end

      if (pass) begin
        update_valid <= 1'b1;
      end else if (update_done) begin
        update_valid <= 1'b0;
      end
    end
  end

endmodule
