module merge_engine #(
  parameter PEAKS = 16
) (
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
  input      [4:0]  request_peak_a,
  input      [4:0]  request_peak_b,
  input      [4:0]  request_peak_c,
  input             request_branch,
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
  localparam ENTRY = 87;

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

  // column end steps: places of the new column, then the nodes whose peak has ended
  localparam TIDY_IDLE = 5'd0;
  localparam TIDY_DONE = 5'd1;
  localparam TIDY_BUILD = 5'd2;
  localparam TIDY_PICK = 5'd3;
  localparam TIDY_READ_NODE = 5'd4;
  localparam TIDY_WAIT_NODE = 5'd5;
  localparam TIDY_READ_BEFORE = 5'd6;
  localparam TIDY_WAIT_BEFORE = 5'd7;
  localparam TIDY_WRITE_BEFORE = 5'd8;
  localparam TIDY_UNLINKED = 5'd9;
  localparam TIDY_AFTER = 5'd10;
  localparam TIDY_READ_AFTER = 5'd11;
  localparam TIDY_WAIT_AFTER = 5'd12;
  localparam TIDY_WRITE_AFTER = 5'd13;
  localparam TIDY_REREAD_NODE = 5'd14;
  localparam TIDY_REWAIT_NODE = 5'd15;
  localparam TIDY_WRITE_NODE = 5'd16;
  localparam TIDY_LINKED = 5'd17;
  localparam TIDY_COPY = 5'd18;
  localparam TIDY_FIND = 5'd19;
  localparam TIDY_AIM = 5'd20;
  localparam TIDY_ACT = 5'd21;
  localparam TIDY_WALK_MOVER = 5'd22;
  localparam TIDY_WALK_MOVER_WAIT = 5'd23;
  localparam TIDY_WALK_AIM = 5'd24;
  localparam TIDY_WALK_READ = 5'd25;
  localparam TIDY_WALK_WAIT = 5'd26;
  localparam TIDY_WALK_STEP = 5'd27;
  localparam TIDY_WALK_END = 5'd28;
  localparam TIDY_FIX_READ = 5'd29;
  localparam TIDY_FIX_WAIT = 5'd30;
  localparam TIDY_FIX_WRITE = 5'd31;

  // parts of the walk before a node moves up: the node right before the first node to read, the nodes
  // that stay, and the ended nodes between the last place passed and the moved node
  localparam WALK_POINTER = 2'd0;
  localparam WALK_STAY = 2'd1;
  localparam WALK_RUN = 2'd2;

  // a place or a node before one: a label, or the head of the list when bit 9 is set
  localparam [9:0] HEAD = 10'h200;

  wire [ENTRY-1:0] queue_entry [0:QUEUE_DEPTH-1];
  wire [ENTRY-1:0] head;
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

  reg         update_valid;
  wire        update_clock;
  wire        word_clock;
  wire        word_load;
  reg  [2:0]  update_op;
  reg  [8:0]  update_label;
  reg  [8:0]  update_other;
  reg  [9:0]  update_column;
  reg  [13:0] update_key;
  reg         update_after;
  reg  [8:0]  list_head;
  reg  [8:0]  frame_head_held;
  reg  [7:0]  update_mask;
  reg  [15:0] update_start;
  reg  [2:0]  update_step;
  reg  [63:0] update_word;

  // registers of the peaks: the previous column's labelled peaks (tracks), and the current column's peaks
  // as the previous peak each continues; see the specification, Merge engine, list places
  reg  [PEAKS-1:0]   track_valid;
  reg  [9*PEAKS-1:0] track_root;
  reg  [PEAKS-1:0]   track_home;
  reg  [10*PEAKS-1:0] track_link;
  reg  [PEAKS-1:0]   track_continued;
  reg  [PEAKS-1:0]   next_valid;
  reg  [5*PEAKS-1:0] next_source;
  reg  [PEAKS-1:0]   next_branch;
  reg  [9*PEAKS-1:0] next_root;
  reg  [PEAKS-1:0]   next_home;
  reg  [10*PEAKS-1:0] next_link;

  reg  [4:0]   tidy_step;
  reg          tidy_phase;
  reg  [4:0]   tidy_index;
  reg  [PEAKS-1:0] tidy_todo;
  reg  [PEAKS-1:0] tidy_seen;
  reg  [8:0]   tidy_node;
  reg  [9:0]   tidy_before;
  reg  [9:0]   tidy_after;
  reg  [4:0]   tidy_target;
  reg  [4:0]   tidy_edge;
  reg          tidy_down;
  reg  [PEAKS-1:0] tidy_between;
  reg  [8:0]   tidy_next;
  reg  [PEAKS-1:0] pick_bit;
  reg  [4:0]   pick_peak;
  reg  [8:0]   pick_root;
  reg  [9:0]   pick_before;
  reg  [PEAKS-1:0] find_below;
  reg  [PEAKS-1:0] find_above;
  reg          aim_mine;
  reg          aim_down;
  reg  [PEAKS-1:0] aim_target_bit;
  reg  [4:0]   aim_target;
  reg  [PEAKS-1:0] aim_before_target;
  reg  [PEAKS-1:0] aim_between;
  reg  [9:0]   aim_old;
  reg  [9:0]   allocate_after_held;
  // the walk of a node that moves up: the span of columns of the moved fragment and of the nodes that stay,
  // the node to read, the last node kept and the first and last node carried, and a link still to be fixed
  reg  [1:0]   walk_phase;
  reg          walk_stays;
  reg  [9:0]   walk_cursor;
  reg  [9:0]   walk_limit;
  reg  [9:0]   walk_first;
  reg  [9:0]   walk_last;
  reg          walk_hull;
  reg  [9:0]   walk_low;
  reg  [9:0]   walk_high;
  reg  [9:0]   read_first;
  reg  [9:0]   read_last;
  reg  [8:0]   read_next;
  reg  [9:0]   keep_tail;
  reg          keep_linked;
  reg          carry_any;
  reg          carry_linked;
  reg  [8:0]   carry_head;
  reg  [8:0]   carry_tail;
  reg  [8:0]   fix_node;
  reg  [8:0]   fix_link;
  reg          fix_last;
  wire         walk_at_node;
  wire         walk_carry;
  wire [8:0]   tidy_start;

  // a request's changes to the peak registers are made in the cycle after it passes, from these copies
  reg          bank_allocate;
  reg          bank_add;
  reg          bank_union;
  reg          bank_frame_end;
  reg  [8:0]   bank_label;
  reg  [4:0]   bank_peak_a;
  reg  [4:0]   bank_peak_b;
  reg          bank_branch;
  reg  [9:0]   bank_after;
  reg  [8:0]   bank_low;
  reg  [8:0]   bank_high;
  reg          bank_upper_later;
  reg  [9:0]   bank_high_before;
  wire         bank_pending;

  wire        transfer;
  wire        head_valid;
  wire [2:0]  head_op;
  wire [8:0]  head_label_a;
  wire [8:0]  head_label_b;
  wire [9:0]  head_column;
  wire        head_above;
  wire        head_below;
  wire [4:0]  head_peak_a;
  wire [4:0]  head_peak_b;
  wire [4:0]  head_peak_c;
  wire        head_branch;
  wire [13:0] head_key;
  wire [7:0]  head_mask;
  wire [15:0] head_start;

  wire        same_root;
  wire        a_lower;
  wire [8:0]  low_root;
  wire [8:0]  high_root;
  wire        allocating;
  wire        first_a;
  wire        first_b;
  wire        second_a;
  wire        second_b;
  wire        hit_first;
  wire [8:0]  hit_first_root;
  wire        hit_second;
  wire [8:0]  hit_second_root;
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
  wire [9:0]  first_column;
  wire [9:0]  last_column;
  wire [12:0] count_sum;
  wire [63:0] merged_word;
  wire        allocate_direct;
  wire [63:0] other_word;

  wire        tidy_busy;
  wire        tidy_request;
  wire        tidy_write;
  wire [8:0]  tidy_address;
  wire [63:0] tidy_wdata;

  // The linker reads request_ready a cycle late through its own copy, so a request moves when request_valid
  // and this unit's copy are both high, and ready leaves room for the one that may move in between.
  assign transfer = request_valid & request_ready_last;

  genvar slot;
  generate
    for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin : queue
      localparam [1:0] INDEX = slot;
      wire             entry_clock;
      reg  [ENTRY-1:0] entry;

      clock_gate u_entry_gate (
        .clk(clk),
        .enable(transfer && write_pointer == INDEX),
        .test_enable(scan_en),
        .gated_clk(entry_clock)
      );

      always @(posedge entry_clock or negedge rst_n) begin
        if (!rst_n) begin
          entry <= {ENTRY{1'b0}};
        end else begin
          entry <= {start_time, request_mask, request_key, request_branch, request_peak_c, request_peak_b,
                    request_peak_a, request_below, request_above, request_column, request_label_b, request_label_a,
                    request_op};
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
  assign head_peak_a = head[37:33];
  assign head_peak_b = head[42:38];
  assign head_peak_c = head[47:43];
  assign head_branch = head[48];
  assign head_key = head[62:49];
  assign head_mask = head[70:63];
  assign head_start = head[86:71];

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

  // find stage, on the equivalence table: an add finds label a, and a union labels a and b
  assign same_root = root_a == root_b;
  assign a_lower = root_a < root_b;
  assign low_root = a_lower ? root_a : root_b;
  assign high_root = a_lower ? root_b : root_a;
  assign allocating = head_op == ALLOCATE;

  // roots of the last two finds, the first finds and the second finds of unions; only this stage's links
  // change roots, and each link updates them
  assign first_a = known_valid_a && known_label_a == head_label_a;
  assign first_b = known_valid_b && known_label_b == head_label_a;
  assign second_a = known_valid_a && known_label_a == head_label_b;
  assign second_b = known_valid_b && known_label_b == head_label_b;
  assign hit_first = first_a | first_b;
  assign hit_first_root = first_a ? known_root_a : known_root_b;
  assign hit_second = second_a | second_b;
  assign hit_second_root = second_a ? known_root_a : known_root_b;

  assign find_first = head_valid & (head_op == ADD || head_op == UNION) & (find_step == FIND_FIRST) & !hit_first;
  assign find_second = head_valid & (find_step == FIND_SECOND) & !hit_second;
  assign equiv_find_request = find_first | find_second;
  assign equiv_find_label = (find_step == FIND_SECOND) ? head_label_b : head_label_a;

  // line bits are zero while a frame is merged, so a written word holds only the parent
  assign allocate_now = head_valid & allocating & (find_step == LINK);
  assign link_now = head_valid & (head_op == UNION) & (find_step == LINK) & !same_root;
  assign equiv_access_request = (allocate_now | link_now) & update_free;
  assign equiv_access_write = 1'b1;
  assign equiv_access_address = allocate_now ? head_label_a : high_root;
  assign equiv_access_wdata = {7'd0, allocate_now ? head_label_a : low_root};

  assign add_hit = head_valid & (head_op == ADD) & (find_step == FIND_FIRST) & hit_first;
  assign add_found = head_valid & (head_op == ADD) & (find_step == WAIT_FIRST) & equiv_find_done;
  assign add_held = head_valid & (find_step == PASS);
  assign add_root = add_hit ? hit_first_root : (add_found ? equiv_find_root : root_a);

  assign pass = update_free & !bank_pending &
                ((((allocate_now | link_now) & !equiv_busy) | add_hit | add_found | add_held) |
                 (head_valid & (head_op == COLUMN_END || head_op == FRAME_END)));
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
    end else if (datapath_reset) begin
      find_step <= FIND_FIRST;
      known_valid_a <= 1'b0;
      known_valid_b <= 1'b0;
    end else begin
      case (find_step)
        FIND_FIRST: begin
          // an allocation's place is taken a cycle before it passes, outside a column end
          if (head_valid && allocating && !tidy_busy && !(update_valid && update_op == COLUMN_END) && !bank_pending) begin
            find_step <= LINK;
          end
          if (head_valid && (head_op == ADD || head_op == UNION)) begin
            if (hit_first) begin
              root_a <= hit_first_root;
              if (head_op == UNION) begin
                find_step <= FIND_SECOND;
              end else if (!pass) begin
                find_step <= PASS;
              end
            end else if (!equiv_busy) begin
              find_step <= WAIT_FIRST;
            end
          end
        end

        WAIT_FIRST: begin
          if (equiv_find_done) begin
            root_a <= equiv_find_root;
            known_valid_a <= 1'b1;
            known_label_a <= head_label_a;
            known_root_a <= equiv_find_root;
            if (head_op == UNION) begin
              find_step <= FIND_SECOND;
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
            known_valid_b <= 1'b1;
            known_label_b <= head_label_b;
            known_root_b <= equiv_find_root;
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
          end
        end
      endcase

      // labels are reused by the next frame
      if (pass && head_op == FRAME_END) begin
        known_valid_a <= 1'b0;
        known_valid_b <= 1'b0;
      end
    end
  end

  // list places of the peaks
  // Each labelled peak has a link: the node before its fragment's node where the peak holds that node
  // (home), else its place, the node right after which a fragment starting directly below it is linked; the
  // place of a home peak is its fragment's node, the root. A new fragment goes into the list right after the
  // place of the labelled peak above it, or right before the place of the one below it, or at the head.
  // Places below it that were right after the same node now follow the new node, and so does a node there.
  // An add records which previous peak a current peak continues; at the column end the current peaks take
  // those peaks' registers, one a cycle, and the nodes of ended peaks are seen to.
  reg  [9:0]       above_place;
  reg  [9:0]       below_place;
  wire [9:0]       allocate_after;
  reg  [4:0]       build_source;
  reg  [8:0]       source_root;
  reg              source_home;
  reg  [9:0]       source_link;
  reg  [8:0]       upper_root;
  reg  [9:0]       high_before;
  reg  [PEAKS-1:0] track_at_high;
  reg  [10*PEAKS-1:0] track_place;
  reg  [9:0]       moved_place;
  reg  [9:0]       joined_place;
  reg  [PEAKS-1:0] track_place_moved;
  wire             upper_later;
  wire [PEAKS-1:0] ended;

  // one value that the links and the roots of both banks are compared with in a cycle
  wire [9:0]       match_link;
  wire [8:0]       match_root;
  reg  [PEAKS-1:0] track_link_match;
  reg  [PEAKS-1:0] track_root_match;
  reg  [PEAKS-1:0] next_link_match;
  reg  [PEAKS-1:0] next_root_match;

  // the ended peak being seen to, and the current column's peaks of its fragment
  wire [PEAKS-1:0] scan_open;
  wire [PEAKS-1:0] scan_bit;
  wire             scan_found;
  reg  [4:0]       scan_peak;
  reg  [8:0]       scan_root;
  reg  [9:0]       scan_before;
  reg  [PEAKS-1:0] scan_below;
  reg  [PEAKS-1:0] scan_above;
  wire [PEAKS-1:0] below_first;
  reg  [PEAKS-1:0] above_last;
  wire             scan_down;
  wire [PEAKS-1:0] scan_target_bit;
  reg  [4:0]       scan_target;
  reg  [PEAKS-1:0] target_before;
  reg  [PEAKS-1:0] scan_between;
  reg  [9:0]       scan_old;

  // the place a moved node goes after
  reg  [PEAKS-1:0] edge_bit;
  wire [PEAKS-1:0] first_bit;
  reg  [4:0]       after_edge;
  reg  [9:0]       after_place;
  reg  [9:0]       limit_place;

  integer k;

  // selections by index, as AND-OR trees
  always @(*) begin
    above_place = 10'd0;
    below_place = 10'd0;
    upper_root = 9'd0;
    high_before = 10'd0;
    source_root = 9'd0;
    source_home = 1'b0;
    source_link = 10'd0;
    build_source = 5'd0;
    for (k = 0; k < PEAKS; k = k + 1) begin
      build_source = build_source | (next_source[5*k +: 5] & {5{tidy_index == k[4:0]}});
    end
    for (k = 0; k < PEAKS; k = k + 1) begin
      above_place = above_place | ((track_home[k] ? {1'b0, track_root[9*k +: 9]} : track_link[10*k +: 10]) &
                                   {10{head_peak_b == k[4:0]}});
      below_place = below_place | (track_link[10*k +: 10] & {10{head_peak_c == k[4:0]}});
      upper_root = upper_root | (track_root[9*k +: 9] & {9{head_peak_a == k[4:0]}});
      high_before = high_before |
                    (track_link[10*k +: 10] & {10{track_valid[k] && track_home[k] &&
                                                  track_root[9*k +: 9] == high_root}});
      source_root = source_root | (track_root[9*k +: 9] & {9{build_source == k[4:0]}});
      source_home = source_home | (track_home[k] & (build_source == k[4:0]));
      source_link = source_link | (track_link[10*k +: 10] & {10{build_source == k[4:0]}});
    end
  end

  assign allocate_after = head_above ? above_place : (head_below ? below_place : HEAD);
  assign upper_later = upper_root == high_root;
  assign ended = track_valid & track_home & ~track_continued;

  assign match_link = (tidy_step == TIDY_ACT) ? aim_old :
                      ((tidy_step == TIDY_UNLINKED) ? {1'b0, tidy_node} :
                       ((tidy_step == TIDY_LINKED) ? tidy_after : bank_after));
  assign match_root = (tidy_step == TIDY_FIND || tidy_step == TIDY_ACT) ? pick_root : bank_high;

  always @(*) begin
    // places in a union, with the later root's node as no fragment's own
    moved_place = 10'd0;
    joined_place = 10'd0;
    for (k = 0; k < PEAKS; k = k + 1) begin
      track_at_high[k] = track_link[10*k +: 10] == {1'b0, bank_high};
      track_place[10*k +: 10] = track_home[k] ? (track_root_match[k] ? bank_high_before : {1'b0, track_root[9*k +: 9]}) :
                                (track_at_high[k] ? bank_high_before : track_link[10*k +: 10]);
      moved_place = moved_place | (track_place[10*k +: 10] &
                                   {10{bank_upper_later ? bank_peak_a == k[4:0] : bank_peak_a + 5'd1 == k[4:0]}});
      joined_place = joined_place |
                     ((bank_upper_later ? (track_home[k] ? track_link[10*k +: 10] : track_place[10*k +: 10]) :
                       track_place[10*k +: 10]) &
                      {10{bank_upper_later ? bank_peak_a + 5'd1 == k[4:0] : bank_peak_a == k[4:0]}});
    end
    for (k = 0; k < PEAKS; k = k + 1) begin
      track_place_moved[k] = track_place[10*k +: 10] == moved_place;
      track_link_match[k] = track_link[10*k +: 10] == match_link;
      track_root_match[k] = track_root[9*k +: 9] == match_root;
      next_link_match[k] = next_link[10*k +: 10] == match_link;
      next_root_match[k] = next_root[9*k +: 9] == match_root;
    end
  end

  // lowest ended node not yet seen to in this phase
  assign scan_open = tidy_todo & ~tidy_seen;
  assign scan_bit = scan_open & ~(scan_open - {{(PEAKS-1){1'b0}}, 1'b1});
  assign scan_found = scan_open != {PEAKS{1'b0}};

  always @(*) begin
    scan_peak = 5'd0;
    scan_root = 9'd0;
    scan_before = 10'd0;
    for (k = 0; k < PEAKS; k = k + 1) begin
      scan_peak = scan_peak | (k[4:0] & {5{scan_bit[k]}});
      scan_root = scan_root | (track_root[9*k +: 9] & {9{scan_bit[k]}});
      scan_before = scan_before | (track_link[10*k +: 10] & {10{scan_bit[k]}});
    end
    for (k = 0; k < PEAKS; k = k + 1) begin
      scan_below[k] = next_valid[k] && next_root_match[k] && next_source[5*k +: 5] > pick_peak;
      scan_above[k] = next_valid[k] && next_root_match[k] && next_source[5*k +: 5] < pick_peak;
    end
    // the lowest peak of the fragment above the ended one
    above_last = {PEAKS{1'b0}};
    for (k = 0; k < PEAKS; k = k + 1) begin
      if (find_above[k]) begin
        above_last = {PEAKS{1'b0}};
        above_last[k] = 1'b1;
      end
    end
  end

  // the nearest peak of the fragment below the ended one, else the nearest above it
  assign below_first = find_below & ~(find_below - {{(PEAKS-1){1'b0}}, 1'b1});
  assign scan_down = find_below != {PEAKS{1'b0}};
  assign scan_target_bit = scan_down ? below_first : above_last;

  always @(*) begin
    scan_target = 5'd0;
    scan_old = 10'd0;
    for (k = 0; k < PEAKS; k = k + 1) begin
      scan_target = scan_target | (k[4:0] & {5{scan_target_bit[k]}});
      // the target holds no node, so its link is its place
      scan_old = scan_old | (next_link[10*k +: 10] & {10{scan_target_bit[k]}});
    end
    // peaks above the target, and live peaks of other fragments between the ended peak and the target
    target_before = scan_target_bit - {{(PEAKS-1){1'b0}}, 1'b1};
    for (k = 0; k < PEAKS; k = k + 1) begin
      if (scan_down) begin
        scan_between[k] = next_valid[k] && target_before[k] && next_source[5*k +: 5] > pick_peak;
      end else begin
        scan_between[k] = next_valid[k] && !target_before[k] && !scan_target_bit[k] &&
                          next_source[5*k +: 5] < pick_peak;
      end
    end
  end

  // where a moved node goes: down, right after the place of the last peak between; up, right before the
  // place of the first peak between (its link either way), after the node moved out
  assign first_bit = tidy_between & ~(tidy_between - {{(PEAKS-1){1'b0}}, 1'b1});

  always @(*) begin
    edge_bit = {PEAKS{1'b0}};
    for (k = 0; k < PEAKS; k = k + 1) begin
      if (tidy_between[k]) begin
        edge_bit = {PEAKS{1'b0}};
        edge_bit[k] = 1'b1;
      end
    end
    after_edge = tidy_target;
    after_place = 10'd0;
    limit_place = 10'd0;
    for (k = 0; k < PEAKS; k = k + 1) begin
      // up: the place of the last peak between, where the walk's nodes that stay end
      limit_place = limit_place | ((next_home[k] ? {1'b0, next_root[9*k +: 9]} : next_link[10*k +: 10]) &
                                   {10{edge_bit[k]}});
      if (tidy_down && edge_bit[k]) begin
        after_edge = k[4:0];
      end
      after_place = after_place |
                    (((tidy_down && next_home[k]) ? {1'b0, next_root[9*k +: 9]} : next_link[10*k +: 10]) &
                     {10{tidy_down ? edge_bit[k] : first_bit[k]}});
    end
  end

  assign tidy_busy = tidy_step != TIDY_IDLE;

  assign bank_pending = bank_allocate | bank_add | bank_union | bank_frame_end;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_allocate <= 1'b0;
      bank_add <= 1'b0;
      bank_union <= 1'b0;
      bank_frame_end <= 1'b0;
      bank_label <= 9'd0;
      bank_peak_a <= 5'd0;
      bank_peak_b <= 5'd0;
      bank_branch <= 1'b0;
      bank_after <= HEAD;
      bank_low <= 9'd0;
      bank_high <= 9'd0;
      bank_upper_later <= 1'b0;
      bank_high_before <= HEAD;
    end else if (datapath_reset) begin
      bank_allocate <= 1'b0;
      bank_add <= 1'b0;
      bank_union <= 1'b0;
      bank_frame_end <= 1'b0;
    end else begin
      bank_allocate <= pass && allocating;
      bank_add <= pass && head_op == ADD;
      bank_union <= link_now && pass;
      bank_frame_end <= pass && head_op == FRAME_END;
      if (pass) begin
        bank_label <= head_label_a;
        bank_peak_a <= head_peak_a;
        bank_peak_b <= head_peak_b;
        bank_branch <= head_branch;
        bank_after <= allocate_after_held;
        bank_low <= low_root;
        bank_high <= high_root;
        bank_upper_later <= upper_later;
        bank_high_before <= high_before;
      end
    end
  end

  // registers of the previous column's peaks
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid <= {PEAKS{1'b0}};
      track_root <= {9*PEAKS{1'b0}};
      track_home <= {PEAKS{1'b0}};
      track_link <= {PEAKS{HEAD}};
      track_continued <= {PEAKS{1'b0}};
    end else if (datapath_reset || bank_frame_end) begin
      // the frame's registers go with it
      track_valid <= {PEAKS{1'b0}};
      track_continued <= {PEAKS{1'b0}};
    end else if (tidy_step == TIDY_COPY) begin
      // the current column becomes the previous one
      track_valid <= next_valid;
      track_root <= next_root;
      track_home <= next_home & next_valid;
      track_link <= next_link;
      track_continued <= {PEAKS{1'b0}};
    end else begin
      for (k = 0; k < PEAKS; k = k + 1) begin
        // an allocation: places below the new peak right after the same node, and a node there, follow it
        if (bank_allocate) begin
          if (track_valid[k] && (track_home[k] || k > bank_peak_a) && track_link_match[k]) begin
            track_link[10*k +: 10] <= {1'b0, bank_label};
          end
          if (bank_peak_a == k[4:0]) begin
            track_valid[k] <= 1'b1;
            track_root[9*k +: 9] <= bank_label;
            track_home[k] <= 1'b1;
            track_link[10*k +: 10] <= bank_after;
          end
        end
        // an add that continues a previous peak, not as a further branch
        if (bank_add && bank_peak_b == k[4:0] && !bank_branch) begin
          track_continued[k] <= 1'b1;
        end
        // a union: the later fragment's peaks join the earlier one. Its node stays in the list as no
        // fragment's own, so places at it and the peak that held it go to the node before it. The later
        // fragment's joined peak, and its peaks on the far side with the same place, cross the ended nodes
        // between the joined peaks, to right before the lower peak's node or its place, or to the upper
        // peak's place.
        if (bank_union) begin
          if (track_valid[k] && !track_home[k] && track_at_high[k]) begin
            track_link[10*k +: 10] <= bank_high_before;
          end
          if (track_valid[k] && track_root_match[k]) begin
            track_root[9*k +: 9] <= bank_low;
            track_home[k] <= 1'b0;
            if (track_home[k]) begin
              track_link[10*k +: 10] <= bank_high_before;
            end
            if (track_place_moved[k] && (bank_upper_later ? k <= bank_peak_a : k > bank_peak_a)) begin
              track_link[10*k +: 10] <= joined_place;
            end
          end
        end
        // nodes before ended nodes still to be seen to follow a node that moves
        if (tidy_step == TIDY_UNLINKED && tidy_todo[k] && track_link_match[k]) begin
          track_link[10*k +: 10] <= tidy_before;
        end
        if (tidy_step == TIDY_LINKED && tidy_todo[k] && track_link_match[k]) begin
          track_link[10*k +: 10] <= {1'b0, tidy_node};
        end
      end
    end
  end

  // registers of the current column's peaks
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= {PEAKS{1'b0}};
      next_source <= {5*PEAKS{1'b0}};
      next_branch <= {PEAKS{1'b0}};
      next_root <= {9*PEAKS{1'b0}};
      next_home <= {PEAKS{1'b0}};
      next_link <= {PEAKS{HEAD}};
    end else if (datapath_reset || bank_frame_end || tidy_step == TIDY_COPY) begin
      next_valid <= {PEAKS{1'b0}};
    end else begin
      for (k = 0; k < PEAKS; k = k + 1) begin
        if (bank_add && bank_peak_a == k[4:0]) begin
          next_valid[k] <= 1'b1;
          next_source[5*k +: 5] <= bank_peak_b;
          next_branch[k] <= bank_branch;
        end
        // a current peak takes the registers of the previous peak it continues; a further branch holds no
        // node, and its place is the node of the peak it branches from
        if (tidy_step == TIDY_BUILD && tidy_index == k[4:0]) begin
          next_root[9*k +: 9] <= source_root;
          next_home[k] <= source_home & ~next_branch[k];
          next_link[10*k +: 10] <= (source_home && next_branch[k]) ? {1'b0, source_root} : source_link;
        end
        // a node that takes its next peak where it is; places of that fragment below it right after the same
        // node too
        if (tidy_step == TIDY_ACT && aim_mine && aim_between == {PEAKS{1'b0}}) begin
          if (!aim_before_target[k] && !aim_target_bit[k] && next_valid[k] && !next_home[k] && next_link_match[k] &&
              next_root_match[k]) begin
            next_link[10*k +: 10] <= {1'b0, pick_root};
          end
          if (aim_target_bit[k]) begin
            next_home[k] <= 1'b1;
            next_link[10*k +: 10] <= pick_before;
          end
        end
        // places right after a node that moves out, and a node there, follow the node before it
        if (tidy_step == TIDY_UNLINKED && next_valid[k] && next_link_match[k]) begin
          next_link[10*k +: 10] <= tidy_before;
        end
        // places below the edge right after the node it moved after, and a node there, follow it; the
        // target holds it
        if (tidy_step == TIDY_LINKED) begin
          if (next_valid[k] && (next_home[k] || k > tidy_edge) && next_link_match[k]) begin
            next_link[10*k +: 10] <= {1'b0, tidy_node};
          end
          if (tidy_target == k[4:0]) begin
            next_home[k] <= 1'b1;
            next_link[10*k +: 10] <= carry_any ? {1'b0, carry_tail} : tidy_after;
          end
        end
      end
    end
  end

  // column end sequence
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tidy_step <= TIDY_IDLE;
      tidy_phase <= 1'b0;
      tidy_index <= 5'd0;
      tidy_todo <= {PEAKS{1'b0}};
      tidy_seen <= {PEAKS{1'b0}};
      tidy_node <= 9'd0;
      tidy_before <= HEAD;
      tidy_after <= HEAD;
      tidy_target <= 5'd0;
      tidy_edge <= 5'd0;
      tidy_down <= 1'b0;
      tidy_between <= {PEAKS{1'b0}};
      tidy_next <= 9'd0;
      pick_bit <= {PEAKS{1'b0}};
      pick_peak <= 5'd0;
      pick_root <= 9'd0;
      pick_before <= HEAD;
      find_below <= {PEAKS{1'b0}};
      find_above <= {PEAKS{1'b0}};
      aim_mine <= 1'b0;
      aim_down <= 1'b0;
      aim_target_bit <= {PEAKS{1'b0}};
      aim_target <= 5'd0;
      aim_before_target <= {PEAKS{1'b0}};
      aim_between <= {PEAKS{1'b0}};
      aim_old <= HEAD;
      allocate_after_held <= HEAD;
      list_head <= 9'd0;
      walk_phase <= WALK_POINTER;
      walk_stays <= 1'b0;
      walk_cursor <= HEAD;
      walk_limit <= HEAD;
      walk_first <= 10'd0;
      walk_last <= 10'd0;
      walk_hull <= 1'b0;
      walk_low <= 10'd0;
      walk_high <= 10'd0;
      read_first <= 10'd0;
      read_last <= 10'd0;
      read_next <= 9'd0;
      keep_tail <= HEAD;
      keep_linked <= 1'b0;
      carry_any <= 1'b0;
      carry_linked <= 1'b0;
      carry_head <= 9'd0;
      carry_tail <= 9'd0;
      fix_node <= 9'd0;
      fix_link <= 9'd0;
      fix_last <= 1'b0;
    end else if (datapath_reset) begin
      tidy_step <= TIDY_IDLE;
    end else begin
      if (find_step == FIND_FIRST) begin
        allocate_after_held <= allocate_after;
      end
      if (pass && allocating && allocate_after_held[9]) begin
        list_head <= head_label_a;
      end

      case (tidy_step)
        TIDY_IDLE: begin
          if (update_valid && update_op == COLUMN_END) begin
            tidy_index <= 5'd0;
            tidy_todo <= ended;
            tidy_seen <= {PEAKS{1'b0}};
            tidy_phase <= 1'b0;
            tidy_step <= TIDY_BUILD;
          end
        end

        TIDY_BUILD: begin
          tidy_index <= tidy_index + 5'd1;
          if (tidy_index == PEAKS - 1) begin
            tidy_step <= TIDY_PICK;
          end
        end

        // first every ended node that no live peak separates from its fragment's next peak takes that peak
        // where it is; then the others move past the peaks between. Each ended node is seen to in four steps:
        // pick it, find its fragment's current peaks, aim at the target and the peaks between, act.
        TIDY_PICK: begin
          if (!scan_found) begin
            if (!tidy_phase) begin
              tidy_phase <= 1'b1;
              tidy_seen <= {PEAKS{1'b0}};
            end else begin
              tidy_step <= TIDY_COPY;
            end
          end else begin
            pick_bit <= scan_bit;
            pick_peak <= scan_peak;
            pick_root <= scan_root;
            pick_before <= scan_before;
            tidy_step <= TIDY_FIND;
          end
        end

        TIDY_FIND: begin
          find_below <= scan_below;
          find_above <= scan_above;
          tidy_step <= TIDY_AIM;
        end

        TIDY_AIM: begin
          aim_mine <= (find_below | find_above) != {PEAKS{1'b0}};
          aim_down <= scan_down;
          aim_target_bit <= scan_target_bit;
          aim_target <= scan_target;
          aim_before_target <= target_before;
          aim_between <= scan_between;
          aim_old <= scan_old;
          tidy_step <= TIDY_ACT;
        end

        TIDY_ACT: begin
          tidy_step <= TIDY_PICK;
          if (!aim_mine || aim_between == {PEAKS{1'b0}}) begin
            tidy_todo <= tidy_todo & ~pick_bit;
          end else if (!tidy_phase) begin
            tidy_seen <= tidy_seen | pick_bit;
          end else begin
            tidy_node <= pick_root;
            tidy_before <= pick_before;
            tidy_target <= aim_target;
            tidy_down <= aim_down;
            tidy_between <= aim_between;
            tidy_todo <= tidy_todo & ~pick_bit;
            carry_any <= 1'b0;
            tidy_step <= aim_down ? TIDY_READ_NODE : TIDY_WALK_MOVER;
          end
        end

        // A node that moves up takes with it the ended nodes between the place of the last peak it passes and
        // the node that share a column with its fragment and none with the span of the nodes that stay
        // before them, from right after the place of the first peak passed (see the specification, Merge
        // engine, List places). The walk reads the moved fragment's word, then each node in list order; links
        // of the nodes that stay and of the nodes carried are fixed where the two chains change.
        TIDY_WALK_MOVER: begin
          if (!frag_busy) begin
            tidy_step <= TIDY_WALK_MOVER_WAIT;
          end
        end

        TIDY_WALK_MOVER_WAIT: begin
          if (frag_access_done) begin
            walk_first <= frag_access_rdata[9:0];
            walk_last <= frag_access_rdata[19:10];
            tidy_step <= TIDY_WALK_AIM;
          end
        end

        TIDY_WALK_AIM: begin
          walk_limit <= limit_place;
          walk_stays <= after_place != limit_place;
          walk_hull <= 1'b0;
          keep_tail <= limit_place;
          keep_linked <= 1'b1;
          carry_linked <= 1'b0;
          fix_last <= 1'b0;
          if (limit_place == tidy_before) begin
            tidy_step <= TIDY_READ_NODE;
          end else begin
            tidy_step <= TIDY_WALK_READ;
            if (after_place == limit_place) begin
              walk_phase <= limit_place[9] ? WALK_RUN : WALK_POINTER;
              walk_cursor <= limit_place[9] ? {1'b0, list_head} : limit_place;
            end else begin
              walk_phase <= after_place[9] ? WALK_STAY : WALK_POINTER;
              walk_cursor <= after_place[9] ? {1'b0, list_head} : after_place;
            end
          end
        end

        TIDY_WALK_READ: begin
          if (walk_at_node) begin
            tidy_step <= TIDY_WALK_END;
          end else if (!frag_busy) begin
            tidy_step <= TIDY_WALK_WAIT;
          end
        end

        TIDY_WALK_WAIT: begin
          if (frag_access_done) begin
            read_first <= frag_access_rdata[9:0];
            read_last <= frag_access_rdata[19:10];
            read_next <= frag_access_rdata[54:46];
            tidy_step <= TIDY_WALK_STEP;
          end
        end

        TIDY_WALK_STEP: begin
          walk_cursor <= {1'b0, read_next};
          tidy_step <= TIDY_WALK_READ;
          if (walk_phase == WALK_POINTER) begin
            walk_phase <= walk_stays ? WALK_STAY : WALK_RUN;
          end else if (walk_phase == WALK_STAY || !walk_carry) begin
            walk_hull <= 1'b1;
            walk_low <= (walk_hull && walk_low < read_first) ? walk_low : read_first;
            walk_high <= (walk_hull && walk_high > read_last) ? walk_high : read_last;
            if (walk_phase == WALK_STAY) begin
              if (walk_cursor == walk_limit) begin
                walk_phase <= WALK_RUN;
              end
            end else begin
              // a node that stays: the last node kept links to it unless it did already
              keep_tail <= walk_cursor;
              keep_linked <= 1'b1;
              carry_linked <= 1'b0;
              if (!keep_linked) begin
                if (keep_tail[9]) begin
                  list_head <= walk_cursor[8:0];
                end else begin
                  fix_node <= keep_tail[8:0];
                  fix_link <= walk_cursor[8:0];
                  tidy_step <= TIDY_FIX_READ;
                end
              end
            end
          end else begin
            // a node carried: the last node carried links to it unless it did already
            carry_any <= 1'b1;
            carry_tail <= walk_cursor[8:0];
            carry_linked <= 1'b1;
            keep_linked <= 1'b0;
            if (!carry_any) begin
              carry_head <= walk_cursor[8:0];
            end else if (!carry_linked) begin
              fix_node <= carry_tail;
              fix_link <= walk_cursor[8:0];
              tidy_step <= TIDY_FIX_READ;
            end
          end
        end

        // the last node kept is now the node before the moved one, and the last node carried links to it
        TIDY_WALK_END: begin
          tidy_before <= keep_tail;
          if (carry_any && !carry_linked) begin
            fix_node <= carry_tail;
            fix_link <= tidy_node;
            fix_last <= 1'b1;
            tidy_step <= TIDY_FIX_READ;
          end else begin
            tidy_step <= TIDY_READ_NODE;
          end
        end

        TIDY_FIX_READ: begin
          if (!frag_busy) begin
            tidy_step <= TIDY_FIX_WAIT;
          end
        end

        TIDY_FIX_WAIT: begin
          if (frag_access_done) begin
            tidy_step <= TIDY_FIX_WRITE;
          end
        end

        TIDY_FIX_WRITE: begin
          if (!frag_busy) begin
            tidy_step <= fix_last ? TIDY_READ_NODE : TIDY_WALK_READ;
          end
        end

        TIDY_READ_NODE: begin
          if (!frag_busy) begin
            tidy_step <= TIDY_WAIT_NODE;
          end
        end

        TIDY_WAIT_NODE: begin
          if (frag_access_done) begin
            tidy_next <= frag_access_rdata[54:46];
            if (tidy_before[9]) begin
              list_head <= frag_access_rdata[54:46];
              tidy_step <= TIDY_UNLINKED;
            end else begin
              tidy_step <= TIDY_READ_BEFORE;
            end
          end
        end

        TIDY_READ_BEFORE: begin
          if (!frag_busy) begin
            tidy_step <= TIDY_WAIT_BEFORE;
          end
        end

        TIDY_WAIT_BEFORE: begin
          if (frag_access_done) begin
            tidy_step <= TIDY_WRITE_BEFORE;
          end
        end

        TIDY_WRITE_BEFORE: begin
          if (!frag_busy) begin
            tidy_step <= TIDY_UNLINKED;
          end
        end

        TIDY_UNLINKED: begin
          tidy_step <= TIDY_AFTER;
        end

        TIDY_AFTER: begin
          tidy_after <= after_place;
          tidy_edge <= after_edge;
          if (after_place[9]) begin
            tidy_next <= list_head;
            list_head <= tidy_start;
            tidy_step <= TIDY_REREAD_NODE;
          end else begin
            tidy_step <= TIDY_READ_AFTER;
          end
        end

        TIDY_READ_AFTER: begin
          if (!frag_busy) begin
            tidy_step <= TIDY_WAIT_AFTER;
          end
        end

        TIDY_WAIT_AFTER: begin
          if (frag_access_done) begin
            tidy_next <= frag_access_rdata[54:46];
            tidy_step <= TIDY_WRITE_AFTER;
          end
        end

        TIDY_WRITE_AFTER: begin
          if (!frag_busy) begin
            tidy_step <= TIDY_REREAD_NODE;
          end
        end

        // the node's word is read again, so that only the port's read data register holds a word
        TIDY_REREAD_NODE: begin
          if (!frag_busy) begin
            tidy_step <= TIDY_REWAIT_NODE;
          end
        end

        TIDY_REWAIT_NODE: begin
          if (frag_access_done) begin
            tidy_step <= TIDY_WRITE_NODE;
          end
        end

        TIDY_WRITE_NODE: begin
          if (!frag_busy) begin
            tidy_step <= TIDY_LINKED;
          end
        end

        TIDY_LINKED: begin
          tidy_step <= TIDY_PICK;
        end

        TIDY_COPY: begin
          tidy_step <= TIDY_DONE;
        end

        // the column end leaves the update stage
        default: begin
          tidy_step <= TIDY_IDLE;
        end
      endcase
    end
  end

  assign walk_at_node = walk_phase == WALK_RUN && walk_cursor == {1'b0, tidy_node};
  assign walk_carry = read_first <= walk_last && walk_first <= read_last &&
                      (!walk_hull || read_first > walk_high || read_last < walk_low);
  assign tidy_start = carry_any ? carry_head : tidy_node;

  assign tidy_request = (tidy_step == TIDY_READ_NODE) || (tidy_step == TIDY_READ_BEFORE) ||
                        (tidy_step == TIDY_WRITE_BEFORE) || (tidy_step == TIDY_READ_AFTER) ||
                        (tidy_step == TIDY_WRITE_AFTER) || (tidy_step == TIDY_REREAD_NODE) ||
                        (tidy_step == TIDY_WRITE_NODE) || (tidy_step == TIDY_WALK_MOVER) ||
                        (tidy_step == TIDY_WALK_READ && !walk_at_node) || (tidy_step == TIDY_FIX_READ) ||
                        (tidy_step == TIDY_FIX_WRITE);
  assign tidy_write = (tidy_step == TIDY_WRITE_BEFORE) || (tidy_step == TIDY_WRITE_AFTER) ||
                      (tidy_step == TIDY_WRITE_NODE) || (tidy_step == TIDY_FIX_WRITE);
  assign tidy_address = (tidy_step == TIDY_READ_BEFORE || tidy_step == TIDY_WRITE_BEFORE) ? tidy_before[8:0] :
                        ((tidy_step == TIDY_READ_AFTER || tidy_step == TIDY_WRITE_AFTER) ? tidy_after[8:0] :
                         ((tidy_step == TIDY_WALK_READ) ? walk_cursor[8:0] :
                          ((tidy_step == TIDY_FIX_READ || tidy_step == TIDY_FIX_WRITE) ? fix_node : tidy_node)));
  // each write changes only the link of the word just read, which the port's read data register still holds
  assign tidy_wdata = {frag_access_rdata[63:55],
                       (tidy_step == TIDY_WRITE_AFTER) ? tidy_start : ((tidy_step == TIDY_FIX_WRITE) ? fix_link : tidy_next),
                       frag_access_rdata[45:0]};

  // update stage, on the fragment table
  // An allocation writes the new fragment's word, with its start key, and links it into the list after the
  // node named at the allocation's pass, or at the head. Keys and list links are written only here and at
  // the column end; adds and unions keep those of the root's own word.
  assign allocate_direct = (update_op == ALLOCATE) & update_after;
  assign update_done = update_valid & ((((allocate_direct && update_step == UPDATE_START) || update_step == WRITE_WORD) && !frag_busy) ||
                                       (update_op == COLUMN_END && tidy_step == TIDY_DONE) || update_op == FRAME_END);
  assign update_free = !update_valid | update_done;

  assign point_word = {update_mask, 1'b0, allocate_direct ? update_other : update_word[54:46], update_key, 12'd1,
                       update_column, update_column};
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

  assign frag_access_request = tidy_busy ? tidy_request :
                               (update_valid & ((update_step == UPDATE_START && (update_op == ADD || update_op == UNION || update_op == ALLOCATE)) ||
                                                update_step == READ_SECOND || update_step == WRITE_ABOVE || update_step == WRITE_WORD));
  assign frag_access_write = tidy_busy ? tidy_write :
                             ((allocate_direct && update_step == UPDATE_START) || update_step == WRITE_ABOVE || update_step == WRITE_WORD);
  assign frag_access_address = tidy_busy ? tidy_address :
                               ((update_step == READ_SECOND) ? update_other :
                                ((update_step == WRITE_ABOVE || (update_step == UPDATE_START && update_op == ALLOCATE && !update_after)) ? update_other : update_label));
  assign frag_access_wdata = tidy_busy ? tidy_wdata :
                             ((update_step == WRITE_ABOVE) ? {update_word[63:55], update_label, update_word[45:0]} :
                              ((update_op == ALLOCATE) ? point_word : update_word));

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
      update_after <= 1'b0;
      update_mask <= 8'd0;
      update_start <= 16'd0;
    end else begin
      update_op <= head_op;
      update_label <= (head_op == UNION) ? low_root : ((head_op == ADD) ? add_root : head_label_a);
      // an allocation at the head keeps the old head here, as the new fragment's link
      update_other <= (head_op == UNION) ? high_root :
                      (allocating ? (allocate_after_held[9] ? list_head : allocate_after_held[8:0]) : head_label_b);
      update_column <= head_column;
      update_key <= head_key;
      update_after <= allocating & allocate_after_held[9];
      update_mask <= head_mask;
      update_start <= head_start;
    end
  end

  assign word_load = frag_access_done & !tidy_busy & (update_step == WAIT_FIRST_WORD || update_step == WAIT_SECOND_WORD);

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

  // the list head leaves with the frame
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_head_held <= 9'd0;
    end else begin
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
          if (update_valid && (update_op == ADD || update_op == UNION || (update_op == ALLOCATE && !update_after)) && !frag_busy) begin
            update_step <= WAIT_FIRST_WORD;
          end
        end

        WAIT_FIRST_WORD: begin
          if (frag_access_done) begin
            if (update_op == ALLOCATE) begin
              update_step <= WRITE_ABOVE;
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
            update_step <= WRITE_WORD;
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

      if (update_valid && update_op == COLUMN_END && tidy_step == TIDY_DONE) begin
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
