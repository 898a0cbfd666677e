module line_assigner (
  input              clk,
  input              rst_n,
  input              datapath_reset,
  input              scan_en,

  input              frame_ready,
  input              frame_pair,
  input      [9:0]   frame_labels,
  input      [8:0]   frame_head,
  input      [7:0]   frame_number,
  input      [11:0]  min_points,

  output     [1:0]   pair_held,
  output             assigner_busy,
  output             assigner_pair,

  output reg         equiv_find_request,
  output reg [8:0]   equiv_find_label,
  input              equiv_find_done,
  input      [15:0]  equiv_find_word,
  output reg         equiv_access_request,
  output reg         equiv_access_write,
  output reg [8:0]   equiv_access_address,
  output     [15:0]  equiv_access_wdata,
  input              equiv_access_done,
  input      [15:0]  equiv_access_rdata,
  input              equiv_busy,

  output reg         frag_access_request,
  output reg         frag_access_write,
  output reg [8:0]   frag_access_address,
  output     [63:0]  frag_access_wdata,
  input              frag_access_done,
  input      [63:0]  frag_access_rdata,
  input              frag_busy,

  output reg         trace_access_request,
  output reg         trace_access_write,
  output reg [8:0]   trace_access_address,
  output reg [31:0]  trace_access_wdata,
  input              trace_access_done,
  input      [31:0]  trace_access_rdata,

  output reg [7:0]   map_frame,
  output reg [8:0]   map_first,
  output reg [5:0]   map_count,
  output reg [127:0] map_codes,
  output reg         map_toggle,
  input              map_ack
);

  localparam [4:0] IDLE = 5'd0;
  localparam [4:0] SETTLE = 5'd1;
  localparam [4:0] COMPACT_NEXT = 5'd2;
  localparam [4:0] COMPACT_EQUIV = 5'd3;
  localparam [4:0] COMPACT_FRAG = 5'd4;
  localparam [4:0] KEY_CLEAR = 5'd5;
  localparam [4:0] SORT_START = 5'd6;
  localparam [4:0] SORT_ISSUE = 5'd7;
  localparam [4:0] SORT_WAIT = 5'd8;
  localparam [4:0] SORT_DECIDE = 5'd9;
  localparam [4:0] PASS_START = 5'd10;
  localparam [4:0] PASS_LABEL = 5'd11;
  localparam [4:0] PASS_FRAG = 5'd12;
  localparam [4:0] PASS_PREPARE = 5'd13;
  localparam [4:0] PASS_STEP = 5'd14;
  localparam [4:0] PASS_WRITE = 5'd15;
  localparam [4:0] TRACE_START = 5'd16;
  localparam [4:0] TRACE_WAIT = 5'd17;
  localparam [4:0] TRACE_DECODE = 5'd18;
  localparam [4:0] MAP_START = 5'd19;
  localparam [4:0] MAP_RECORD = 5'd20;
  localparam [4:0] MAP_FIND = 5'd21;
  localparam [4:0] MAP_WAIT = 5'd22;
  localparam [4:0] MAP_PAD = 5'd23;
  localparam [4:0] MAP_SEND = 5'd24;
  localparam [4:0] RELEASE = 5'd25;
  localparam [4:0] KEY_READ = 5'd26;
  localparam [4:0] KEY_WAIT = 5'd27;
  localparam [4:0] KEY_WRITE = 5'd28;

  // sort burst slots, issued lowest first
  localparam SLOT_READ_VALUE = 0;
  localparam SLOT_WRITE_TOP = 1;
  localparam SLOT_READ_LEFT = 2;
  localparam SLOT_READ_RIGHT = 3;
  localparam SLOT_WRITE_MOVE = 4;

  reg  [4:0]   state;

  // frame held and frame waiting
  reg          active_valid;
  reg          active_pair;
  reg  [9:0]   active_labels;
  reg  [8:0]   active_head;
  reg  [7:0]   active_frame;
  reg          pending_valid;
  reg          pending_pair;
  reg  [9:0]   pending_labels;
  reg  [8:0]   pending_head;
  reg  [7:0]   pending_frame;

  reg  [9:0]   label_index;
  reg  [9:0]   candidates;

  // the list is walked twice from its head, first by the key pass, then by the compaction
  reg          key_pass;
  reg  [8:0]   compact_node;
  reg          compact_root;

  // key pass, with the largest key so far of each column in the trace table, two columns a word
  reg  [8:0]   key_word;
  reg  [8:0]   key_return;
  reg  [13:0]  key_most;
  reg  [14:0]  kept_low;
  reg  [14:0]  kept_high;

  // heap sort, of words that hold the key, the list position and the label
  reg          sort_build;
  reg  [9:0]   sort_size;
  reg  [8:0]   sort_hole;
  reg  [8:0]   sort_value_address;
  reg  [31:0]  sort_value;
  reg  [31:0]  sort_left;
  reg  [31:0]  sort_top;
  reg          sort_moved_right;
  reg  [4:0]   sort_slots;
  reg  [2:0]   sort_pending;
  reg          sort_has_left;
  reg          sort_has_right;

  // viterbi pass
  reg  [8:0]   pass_index;
  reg  [8:0]   pass_label;
  reg  [8:0]   pass_label_next;
  reg          pass_final;
  reg  [9:0]   candidate_first;
  reg  [9:0]   candidate_last;
  reg  [11:0]  candidate_count;
  reg  [7:0]   candidate_mask;
  reg  [2:0]   step;
  reg  [7:0]   path_valid;
  // a score never exceeds the points of a frame, 1,024 columns of at most 18 peaks
  reg  [119:0] path_score;
  reg  [23:0]  path_used;
  reg  [639:0] path_intervals;
  reg          best_valid;
  reg  [14:0]  best_score;
  reg  [2:0]   best_line;
  reg  [14:0]  step_sum;

  // traceback
  reg  [2:0]   trace_line;
  reg  [3:0]   trace_choice;
  reg  [8:0]   trace_label;
  reg  [2:0]   write_line;

  reg  [4:0]   pad_count;

  wire         release_pair;

  assign release_pair = (state == RELEASE);
  assign pair_held[0] = (active_valid & ~active_pair) | (pending_valid & ~pending_pair);
  assign pair_held[1] = (active_valid & active_pair) | (pending_valid & pending_pair);
  assign assigner_busy = active_valid;
  assign assigner_pair = active_pair;
  assign equiv_access_wdata = {3'b000, write_line, 1'b1, equiv_access_address};

  // key pass
  wire        walk_candidate;
  wire [8:0]  key_first_word;
  wire [8:0]  key_last_word;
  wire        low_taken;
  wire        high_taken;
  wire [13:0] low_most;
  wire [13:0] returned_most;
  wire [15:0] key_entry;
  wire        keep_low;
  wire        keep_high;
  wire [15:0] write_low;
  wire [15:0] write_high;

  // a candidate's fragment word stays in the port's read data register until the next fragment read, so its
  // columns, key and link are taken from there
  assign walk_candidate = compact_root & (frag_access_rdata[31:20] >= min_points);
  assign key_first_word = frag_access_rdata[9:1];
  assign key_last_word = frag_access_rdata[19:11];

  // an odd first column leaves out the low half of the first word, an even last column the high half of the last
  assign low_taken = trace_access_rdata[15] & ~(frag_access_rdata[0] & (key_return == key_first_word));
  assign high_taken = trace_access_rdata[31] & ~(~frag_access_rdata[10] & (key_return == key_last_word));
  assign low_most = (low_taken && trace_access_rdata[13:0] > key_most) ? trace_access_rdata[13:0] : key_most;
  assign returned_most = (high_taken && trace_access_rdata[29:16] > low_most) ? trace_access_rdata[29:16] : low_most;

  assign key_entry = {2'b10, key_most};
  assign keep_low = frag_access_rdata[0] & (key_word == key_first_word);
  assign keep_high = ~frag_access_rdata[10] & (key_word == key_last_word);
  assign write_low = keep_low ? {kept_low[14], 1'b0, kept_low[13:0]} : key_entry;
  assign write_high = keep_high ? {kept_high[14], 1'b0, kept_high[13:0]} : key_entry;
  assign frag_access_wdata = {frag_access_rdata[63:46], key_most, frag_access_rdata[31:0]};

  // frame slots
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      active_pair <= 1'b0;
      active_labels <= 10'd0;
      active_head <= 9'd0;
      active_frame <= 8'd0;
      pending_valid <= 1'b0;
      pending_pair <= 1'b0;
      pending_labels <= 10'd0;
      pending_head <= 9'd0;
      pending_frame <= 8'd0;
    end else if (datapath_reset) begin
      active_valid <= 1'b0;
      pending_valid <= 1'b0;
    end else if (release_pair) begin
      if (pending_valid) begin
        active_pair <= pending_pair;
        active_labels <= pending_labels;
        active_head <= pending_head;
        active_frame <= pending_frame;
        pending_valid <= frame_ready;
        pending_pair <= frame_pair;
        pending_labels <= frame_labels;
        pending_head <= frame_head;
        pending_frame <= frame_number;
      end else if (frame_ready) begin
        active_pair <= frame_pair;
        active_labels <= frame_labels;
        active_head <= frame_head;
        active_frame <= frame_number;
      end else begin
        active_valid <= 1'b0;
      end
    end else if (frame_ready) begin
      if (!active_valid) begin
        active_valid <= 1'b1;
        active_pair <= frame_pair;
        active_labels <= frame_labels;
        active_head <= frame_head;
        active_frame <= frame_number;
      end else begin
        pending_valid <= 1'b1;
        pending_pair <= frame_pair;
        pending_labels <= frame_labels;
        pending_head <= frame_head;
        pending_frame <= frame_number;
      end
    end
  end

  // sort compare
  wire [8:0]  left_child;
  wire [8:0]  right_child;
  wire        right_bigger;
  wire        descend;
  wire [31:0] bigger;
  wire [8:0]  bigger_index;
  wire [9:0]  next_left_child;
  wire [10:0] next_right_child;
  wire [4:0]  sort_slot_first;
  wire [4:0]  sort_slots_rest;
  wire        sort_last_read;
  wire [8:0]  sort_parent;
  wire [31:0] sort_right;
  wire [2:0]  sort_returned;
  wire [2:0]  sort_issued;

  assign left_child = {sort_hole[7:0], 1'b1};
  assign right_child = {sort_hole[7:0], 1'b0} + 9'd2;
  assign sort_right = trace_access_rdata;
  assign right_bigger = sort_has_right & (sort_right > sort_left);
  assign descend = right_bigger ? (sort_right > sort_value) : (sort_has_left & (sort_left > sort_value));
  assign bigger = right_bigger ? sort_right : sort_left;
  assign bigger_index = right_bigger ? right_child : left_child;
  assign next_left_child = {bigger_index, 1'b1};
  assign next_right_child = {1'b0, bigger_index, 1'b0} + 11'd2;
  assign sort_slot_first = sort_slots & (~sort_slots + 5'd1);
  assign sort_slots_rest = sort_slots & ~sort_slot_first;
  assign sort_parent = (sort_hole - 9'd1) >> 1;
  assign sort_returned = trace_access_done ? sort_pending & (~sort_pending + 3'd1) : 3'd0;
  assign sort_issued = (state == SORT_ISSUE) ? {sort_slot_first[SLOT_READ_RIGHT], sort_slot_first[SLOT_READ_LEFT], sort_slot_first[SLOT_READ_VALUE]} : 3'd0;
  assign sort_last_read = trace_access_done & (sort_pending == sort_returned);

  // a step works on the path of line step, which the rotation brings to the head;
  // its back pointer is the line it came from when assigned, or step + 1 when not
  wire [14:0] head_score;
  wire [2:0]  head_used;
  wire [79:0] head_intervals;
  wire        head_valid;
  reg         overlap;
  reg  [9:0]  interval_first;
  reg  [9:0]  interval_last;
  wire        mask_bit;
  integer     interval;
  wire        prefix_allowed;
  wire        self_allowed;
  wire        sum_greater;
  wire        unassigned_greater;
  wire        take_self;
  wire        take_unassigned;
  wire        take_prefix;
  wire        new_valid;
  wire [14:0] new_score;
  wire [2:0]  new_used;
  wire [79:0] new_intervals;
  wire [3:0]  choice;
  wire [14:0] sum_source;

  assign head_score = path_score[14:0];
  assign head_used = path_used[2:0];
  assign head_intervals = path_intervals[79:0];
  assign head_valid = path_valid[0];

  always @(*) begin
    overlap = 1'b0;
    for (interval = 0; interval < 4; interval = interval + 1) begin
      interval_first = head_intervals[20*interval +: 10];
      interval_last = head_intervals[20*interval+10 +: 10];
      if (interval < head_used && candidate_first <= interval_last && interval_first <= candidate_last) begin
        overlap = 1'b1;
      end
    end
  end

  assign mask_bit = candidate_mask[step];

  assign prefix_allowed = mask_bit & best_valid;
  assign self_allowed = mask_bit & head_valid & ~overlap & (head_used != 3'd4);
  assign sum_greater = step_sum > best_score;
  assign unassigned_greater = head_score > best_score;
  assign take_self = self_allowed & (~prefix_allowed | sum_greater);
  assign take_unassigned = ~take_self & head_valid & (~prefix_allowed | (~self_allowed & unassigned_greater));
  assign take_prefix = prefix_allowed & ~take_self & ~take_unassigned;
  assign new_valid = take_self | take_unassigned | take_prefix;
  assign new_score = take_self ? step_sum : (take_prefix ? best_score : head_score);
  assign new_used = take_self ? head_used + 3'd1 : (take_prefix ? 3'd1 : head_used);
  assign new_intervals = (take_self | take_prefix) ? {head_intervals[59:0], candidate_last, candidate_first} : head_intervals;
  assign choice = take_prefix ? {1'b0, best_line} : (take_unassigned ? {1'b0, step} + 4'd1 : {1'b0, step});
  assign sum_source = (state == PASS_PREPARE) ? path_score[14:0] : path_score[29:15];

  // back pointers of lines 0 to 7 take 1, 2, 2, 3, 3, 3, 3 and 4 bits above the label
  reg [3:0] field;

  always @(*) begin
    case (trace_line)
      3'd0: field = {3'b000, trace_access_rdata[9]};
      3'd1: field = {2'b00, trace_access_rdata[11:10]};
      3'd2: field = {2'b00, trace_access_rdata[13:12]};
      3'd3: field = {1'b0, trace_access_rdata[16:14]};
      3'd4: field = {1'b0, trace_access_rdata[19:17]};
      3'd5: field = {1'b0, trace_access_rdata[22:20]};
      3'd6: field = {1'b0, trace_access_rdata[25:23]};
      default: field = trace_access_rdata[29:26];
    endcase
  end

  wire [3:0]  map_code;

  assign map_code = equiv_find_word[9] ? {1'b1, equiv_find_word[12:10]} : 4'd0;

  // sequencer and memory requests
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      label_index <= 10'd0;
      candidates <= 10'd0;
      equiv_find_request <= 1'b0;
      equiv_find_label <= 9'd0;
      equiv_access_request <= 1'b0;
      equiv_access_write <= 1'b0;
      equiv_access_address <= 9'd0;
      write_line <= 3'd0;
      key_pass <= 1'b0;
      frag_access_request <= 1'b0;
      frag_access_write <= 1'b0;
      frag_access_address <= 9'd0;
      trace_access_request <= 1'b0;
      trace_access_write <= 1'b0;
      trace_access_address <= 9'd0;
      trace_access_wdata <= 32'd0;
      pass_index <= 9'd0;
      pass_final <= 1'b0;
      trace_line <= 3'd0;
      pad_count <= 5'd0;
      map_toggle <= 1'b0;
      map_frame <= 8'd0;
      map_first <= 9'd0;
      map_count <= 6'd0;
    end else if (datapath_reset) begin
      state <= IDLE;
      equiv_find_request <= 1'b0;
      equiv_access_request <= 1'b0;
      frag_access_request <= 1'b0;
      trace_access_request <= 1'b0;
      map_toggle <= 1'b0;
    end else begin
      trace_access_request <= 1'b0;

      if (equiv_find_request && !equiv_busy) begin
        equiv_find_request <= 1'b0;
      end

      if (equiv_access_request && !equiv_busy) begin
        equiv_access_request <= 1'b0;
      end

      if (frag_access_request && !frag_busy) begin
        frag_access_request <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (active_valid) begin
            state <= SETTLE;
          end
        end

        // the core moves the pair's ports over to this unit
        SETTLE: begin
          label_index <= 10'd0;
          candidates <= 10'd0;
          key_pass <= 1'b1;
          state <= KEY_CLEAR;
        end

        // no column holds a key yet
        KEY_CLEAR: begin
          trace_access_request <= 1'b1;
          trace_access_write <= 1'b1;
          trace_access_address <= key_word;
          trace_access_wdata <= 32'd0;
          if (key_word == 9'd511) begin
            state <= COMPACT_NEXT;
          end
        end

        // each label of the frame is in the list once; its position is the count of labels before it
        COMPACT_NEXT: begin
          if (label_index == active_labels) begin
            if (key_pass) begin
              key_pass <= 1'b0;
              label_index <= 10'd0;
            end else begin
              state <= SORT_START;
            end
          end else begin
            equiv_access_request <= 1'b1;
            equiv_access_write <= 1'b0;
            equiv_access_address <= compact_node;
            state <= COMPACT_EQUIV;
          end
        end

        COMPACT_EQUIV: begin
          if (equiv_access_done) begin
            frag_access_request <= 1'b1;
            frag_access_write <= 1'b0;
            frag_access_address <= compact_node;
            state <= COMPACT_FRAG;
          end
        end

        COMPACT_FRAG: begin
          if (frag_access_done) begin
            if (key_pass && walk_candidate) begin
              state <= KEY_READ;
            end else begin
              if (!key_pass && walk_candidate) begin
                trace_access_request <= 1'b1;
                trace_access_write <= 1'b1;
                trace_access_address <= candidates[8:0];
                // key, then list position, so that words sort as unsigned numbers in list order among equal keys
                trace_access_wdata <= {frag_access_rdata[45:32], label_index[8:0], compact_node};
                candidates <= candidates + 10'd1;
              end
              label_index <= label_index + 10'd1;
              state <= COMPACT_NEXT;
            end
          end
        end

        // the candidate's words, read back to back
        KEY_READ: begin
          trace_access_request <= 1'b1;
          trace_access_write <= 1'b0;
          trace_access_address <= key_word;
          if (key_word == key_last_word) begin
            state <= KEY_WAIT;
          end
        end

        KEY_WAIT: begin
          if (trace_access_done && key_return == key_last_word) begin
            state <= KEY_WRITE;
          end
        end

        // the fragment write's done pulse comes back before the walk's next fragment read is issued, because
        // that read waits for an equivalence read first
        KEY_WRITE: begin
          trace_access_request <= 1'b1;
          trace_access_write <= 1'b1;
          trace_access_address <= key_word;
          trace_access_wdata <= {write_high, write_low};
          if (key_word == key_last_word) begin
            frag_access_request <= 1'b1;
            frag_access_write <= 1'b1;
            frag_access_address <= compact_node;
            label_index <= label_index + 10'd1;
            state <= COMPACT_NEXT;
          end
        end

        SORT_START: begin
          if (candidates[9:1] == 9'd0) begin
            state <= PASS_START;
          end else begin
            state <= SORT_ISSUE;
          end
        end

        SORT_ISSUE: begin
          trace_access_request <= 1'b1;
          trace_access_write <= sort_slot_first[SLOT_WRITE_TOP] | sort_slot_first[SLOT_WRITE_MOVE];
          if (sort_slot_first[SLOT_READ_VALUE] || sort_slot_first[SLOT_WRITE_TOP]) begin
            trace_access_address <= sort_value_address;
          end else if (sort_slot_first[SLOT_READ_LEFT]) begin
            trace_access_address <= left_child;
          end else if (sort_slot_first[SLOT_READ_RIGHT]) begin
            trace_access_address <= right_child;
          end else begin
            trace_access_address <= sort_parent;
          end
          if (sort_slot_first[SLOT_WRITE_TOP]) begin
            trace_access_wdata <= sort_top;
          end else if (sort_moved_right) begin
            trace_access_wdata <= sort_right;
          end else begin
            trace_access_wdata <= sort_left;
          end
          if (sort_slots_rest == 5'd0) begin
            state <= SORT_WAIT;
          end
        end

        SORT_WAIT: begin
          if (sort_pending == 3'd0 || sort_last_read) begin
            state <= SORT_DECIDE;
          end
        end

        SORT_DECIDE: begin
          if (descend) begin
            state <= SORT_ISSUE;
          end else begin
            trace_access_request <= 1'b1;
            trace_access_write <= 1'b1;
            trace_access_address <= sort_hole;
            trace_access_wdata <= sort_value;
            if ((sort_build && sort_value_address != 9'd0) || sort_size != 10'd1) begin
              state <= SORT_ISSUE;
            end else begin
              state <= PASS_START;
            end
          end
        end

        PASS_START: begin
          pass_index <= 9'd0;
          pass_final <= 1'b0;
          if (candidates == 10'd0) begin
            state <= MAP_START;
          end else begin
            trace_access_request <= 1'b1;
            trace_access_write <= 1'b0;
            trace_access_address <= 9'd0;
            state <= PASS_LABEL;
          end
        end

        PASS_LABEL: begin
          if (trace_access_done) begin
            frag_access_request <= 1'b1;
            frag_access_write <= 1'b0;
            frag_access_address <= trace_access_rdata[8:0];
            state <= PASS_FRAG;
          end
        end

        PASS_FRAG: begin
          if (frag_access_done) begin
            state <= PASS_PREPARE;
          end
        end

        PASS_PREPARE: begin
          if ({1'b0, pass_index} + 10'd1 != candidates) begin
            trace_access_request <= 1'b1;
            trace_access_write <= 1'b0;
            trace_access_address <= pass_index + 9'd1;
          end
          state <= PASS_STEP;
        end

        // back pointers gather in the write data
        PASS_STEP: begin
          case (step)
            3'd0: trace_access_wdata[9] <= choice[0];
            3'd1: trace_access_wdata[11:10] <= choice[1:0];
            3'd2: trace_access_wdata[13:12] <= choice[1:0];
            3'd3: trace_access_wdata[16:14] <= choice[2:0];
            3'd4: trace_access_wdata[19:17] <= choice[2:0];
            3'd5: trace_access_wdata[22:20] <= choice[2:0];
            3'd6: trace_access_wdata[25:23] <= choice[2:0];
            default: trace_access_wdata[29:26] <= choice;
          endcase
          if (step == 3'd7) begin
            if (pass_final) begin
              state <= TRACE_START;
            end else begin
              state <= PASS_WRITE;
            end
          end
        end

        PASS_WRITE: begin
          trace_access_request <= 1'b1;
          trace_access_write <= 1'b1;
          trace_access_address <= pass_index;
          trace_access_wdata[8:0] <= pass_label;
          if ({1'b0, pass_index} + 10'd1 == candidates) begin
            pass_final <= 1'b1;
            state <= PASS_PREPARE;
          end else begin
            pass_index <= pass_index + 9'd1;
            frag_access_request <= 1'b1;
            frag_access_write <= 1'b0;
            frag_access_address <= pass_label_next;
            state <= PASS_FRAG;
          end
        end

        TRACE_START: begin
          trace_line <= best_line;
          trace_access_request <= 1'b1;
          trace_access_write <= 1'b0;
          trace_access_address <= pass_index;
          state <= TRACE_WAIT;
        end

        TRACE_WAIT: begin
          if (trace_access_done) begin
            state <= TRACE_DECODE;
          end
        end

        TRACE_DECODE: begin
          if (!equiv_access_request) begin
            if (trace_choice != {1'b0, trace_line} + 4'd1) begin
              equiv_access_request <= 1'b1;
              equiv_access_write <= 1'b1;
              equiv_access_address <= trace_label;
              write_line <= trace_line;
              trace_line <= trace_choice[2:0];
            end
            if (pass_index == 9'd0) begin
              state <= MAP_START;
            end else begin
              pass_index <= pass_index - 9'd1;
              trace_access_request <= 1'b1;
              trace_access_write <= 1'b0;
              trace_access_address <= pass_index - 9'd1;
              state <= TRACE_WAIT;
            end
          end
        end

        // the last line write must be taken before the first find
        MAP_START: begin
          label_index <= 10'd0;
          if (!equiv_access_request) begin
            if (active_labels == 10'd0) begin
              state <= RELEASE;
            end else begin
              state <= MAP_RECORD;
            end
          end
        end

        MAP_RECORD: begin
          if (map_ack == map_toggle) begin
            map_frame <= active_frame;
            map_first <= label_index[8:0];
            map_count <= 6'd0;
            state <= MAP_FIND;
          end
        end

        MAP_FIND: begin
          equiv_find_request <= 1'b1;
          equiv_find_label <= label_index[8:0];
          state <= MAP_WAIT;
        end

        MAP_WAIT: begin
          if (equiv_find_done) begin
            map_count <= map_count + 6'd1;
            label_index <= label_index + 10'd1;
            if (label_index + 10'd1 == active_labels || map_count == 6'd31) begin
              pad_count <= map_count[4:0];
              if (map_count == 6'd31) begin
                state <= MAP_SEND;
              end else begin
                state <= MAP_PAD;
              end
            end else begin
              equiv_find_request <= 1'b1;
              equiv_find_label <= label_index[8:0] + 9'd1;
            end
          end
        end

        MAP_PAD: begin
          pad_count <= pad_count + 5'd1;
          if (pad_count == 5'd30) begin
            state <= MAP_SEND;
          end
        end

        MAP_SEND: begin
          map_toggle <= ~map_toggle;
          if (label_index == active_labels) begin
            state <= RELEASE;
          end else begin
            state <= MAP_RECORD;
          end
        end

        RELEASE: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // list walk
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compact_node <= 9'd0;
      compact_root <= 1'b0;
    end else begin
      if (state == SETTLE || (state == COMPACT_NEXT && key_pass && label_index == active_labels)) begin
        compact_node <= active_head;
      end

      if (state == COMPACT_EQUIV && equiv_access_done) begin
        compact_root <= equiv_access_rdata[8:0] == compact_node;
      end

      if (state == COMPACT_FRAG && frag_access_done && !(key_pass && walk_candidate)) begin
        compact_node <= frag_access_rdata[54:46];
      end

      if (state == KEY_WRITE && key_word == key_last_word) begin
        compact_node <= frag_access_rdata[54:46];
      end
    end
  end

  // key pass
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_word <= 9'd0;
      key_return <= 9'd0;
      key_most <= 14'd0;
      kept_low <= 15'd0;
      kept_high <= 15'd0;
    end else begin
      if (state == SETTLE) begin
        key_word <= 9'd0;
      end

      if (state == KEY_CLEAR || state == KEY_READ || state == KEY_WRITE) begin
        key_word <= key_word + 9'd1;
      end

      if (state == COMPACT_FRAG && frag_access_done) begin
        key_word <= key_first_word;
        key_return <= key_first_word;
        key_most <= frag_access_rdata[45:32];
      end

      // reads return in the order they were issued; the boundary halves are kept for the writes
      if ((state == KEY_READ || state == KEY_WAIT) && trace_access_done) begin
        key_return <= key_return + 9'd1;
        key_most <= returned_most;
        if (key_return == key_first_word) begin
          kept_low <= {trace_access_rdata[15], trace_access_rdata[13:0]};
        end
        if (key_return == key_last_word) begin
          kept_high <= {trace_access_rdata[31], trace_access_rdata[29:16]};
          key_word <= key_first_word;
        end
      end
    end
  end

  // heap sort
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sort_build <= 1'b0;
      sort_size <= 10'd0;
      sort_hole <= 9'd0;
      sort_value_address <= 9'd0;
      sort_value <= 32'd0;
      sort_left <= 32'd0;
      sort_top <= 32'd0;
      sort_moved_right <= 1'b0;
      sort_slots <= 5'd0;
      sort_pending <= 3'd0;
      sort_has_left <= 1'b0;
      sort_has_right <= 1'b0;
    end else if (datapath_reset) begin
      sort_slots <= 5'd0;
      sort_pending <= 3'd0;
    end else begin
      if (state == SORT_START) begin
        sort_build <= 1'b1;
        sort_size <= candidates;
        sort_hole <= candidates[9:1] - 9'd1;
        sort_value_address <= candidates[9:1] - 9'd1;
        sort_has_left <= 1'b1;
        sort_has_right <= {candidates[9:1], 1'b0} < candidates;
        sort_slots <= {1'b0, {candidates[9:1], 1'b0} < candidates, 2'b10, 1'b1};
      end

      if (state == SORT_ISSUE) begin
        sort_slots <= sort_slots_rest;
      end

      if (state == SORT_DECIDE) begin
        if (descend) begin
          if (sort_hole == 9'd0) begin
            sort_top <= bigger;
          end
          // the move is issued before the reads of the next level return, so the
          // child registers still hold the value to move
          sort_moved_right <= right_bigger;
          sort_hole <= bigger_index;
          sort_has_left <= next_left_child < sort_size;
          sort_has_right <= next_right_child < {1'b0, sort_size};
          sort_slots <= {1'b1, next_right_child < {1'b0, sort_size}, next_left_child < sort_size, 2'b00};
        end else begin
          if (sort_hole == 9'd0) begin
            sort_top <= sort_value;
          end
          if (sort_build && sort_value_address != 9'd0) begin
            sort_hole <= sort_value_address - 9'd1;
            sort_value_address <= sort_value_address - 9'd1;
            sort_has_left <= 1'b1;
            sort_has_right <= {sort_value_address, 1'b0} < sort_size;
            sort_slots <= {1'b0, {sort_value_address, 1'b0} < sort_size, 2'b10, 1'b1};
          end else begin
            sort_build <= 1'b0;
            sort_size <= sort_size - 10'd1;
            sort_hole <= 9'd0;
            sort_value_address <= sort_size[8:0] - 9'd1;
            sort_has_left <= sort_size > 10'd2;
            sort_has_right <= sort_size > 10'd3;
            sort_slots <= {1'b0, sort_size > 10'd3, sort_size > 10'd2, 2'b11};
          end
        end
      end

      // reads return in the order they were issued
      sort_pending <= (sort_pending & ~sort_returned) | sort_issued;

      // the right child stays in the port's read data register
      if (sort_returned[0]) begin
        sort_value <= trace_access_rdata;
      end

      if (sort_returned[1]) begin
        sort_left <= trace_access_rdata;
      end
    end
  end

  // candidate and best path of the current step
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_label <= 9'd0;
      pass_label_next <= 9'd0;
      candidate_first <= 10'd0;
      candidate_last <= 10'd0;
      candidate_count <= 12'd0;
      candidate_mask <= 8'd0;
      step <= 3'd0;
      best_valid <= 1'b0;
      best_score <= 15'd0;
      best_line <= 3'd0;
      step_sum <= 15'd0;
    end else begin
      if (state == PASS_LABEL && trace_access_done) begin
        pass_label <= trace_access_rdata[8:0];
      end

      if (state == PASS_STEP && trace_access_done) begin
        pass_label_next <= trace_access_rdata[8:0];
      end

      if (state == PASS_WRITE) begin
        pass_label <= pass_label_next;
        if ({1'b0, pass_index} + 10'd1 == candidates) begin
          candidate_count <= 12'd0;
          candidate_mask <= 8'd0;
        end
      end

      if (state == PASS_FRAG && frag_access_done) begin
        candidate_first <= frag_access_rdata[9:0];
        candidate_last <= frag_access_rdata[19:10];
        candidate_count <= frag_access_rdata[31:20];
        candidate_mask <= frag_access_rdata[63:56];
      end

      if (state == PASS_PREPARE) begin
        step <= 3'd0;
        best_valid <= 1'b0;
      end

      if (state == PASS_PREPARE || state == PASS_STEP) begin
        step_sum <= sum_source + {3'b000, candidate_count};
      end

      if (state == PASS_STEP) begin
        step <= step + 3'd1;
        if (head_valid && (!best_valid || sum_greater)) begin
          best_valid <= 1'b1;
          best_score <= step_sum;
          best_line <= step;
        end
      end
    end
  end

  // paths rotate on their own gated clock, so that the path of the current step is at the head
  wire paths_enable;
  wire paths_clock;

  assign paths_enable = (state == PASS_START) | (state == PASS_STEP);

  clock_gate u_paths_gate (
    .clk(clk),
    .enable(paths_enable),
    .test_enable(scan_en),
    .gated_clk(paths_clock)
  );

  always @(posedge paths_clock or negedge rst_n) begin
    if (!rst_n) begin
      path_valid <= 8'd0;
      path_score <= 120'd0;
      path_used <= 24'd0;
      path_intervals <= 640'd0;
    end else begin
      if (state == PASS_START) begin
        path_valid <= 8'b0000_0001;
        path_score <= 120'd0;
        path_used <= 24'd0;
      end else begin
        path_valid <= {new_valid, path_valid[7:1]};
        path_score <= {new_score, path_score[119:15]};
        path_used <= {new_used, path_used[23:3]};
      end
      path_intervals <= {new_intervals, path_intervals[639:80]};
    end
  end

  // traceback
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_choice <= 4'd0;
      trace_label <= 9'd0;
    end else if (state == TRACE_WAIT && trace_access_done) begin
      trace_choice <= field;
      trace_label <= trace_access_rdata[8:0];
    end
  end

  // map codes shift in from the top, padded to 32
  wire codes_enable;
  wire codes_clock;

  assign codes_enable = (state == MAP_PAD) | ((state == MAP_WAIT) & equiv_find_done);

  clock_gate u_codes_gate (
    .clk(clk),
    .enable(codes_enable),
    .test_enable(scan_en),
    .gated_clk(codes_clock)
  );

  always @(posedge codes_clock or negedge rst_n) begin
    if (!rst_n) begin
      map_codes <= 128'd0;
    end else if (state == MAP_PAD) begin
      map_codes <= {4'd0, map_codes[127:4]};
    end else begin
      map_codes <= {map_code, map_codes[127:4]};
    end
  end

endmodule
