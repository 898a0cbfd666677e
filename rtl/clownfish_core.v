module clownfish_core #(
  parameter PEAKS = 16
) (
  input        core_clk,
  input        pix_clk,
  input        spi_sclk,
  input        rst_n,
  input        test_mode,
  input        scan_en,
  input        pix_fval,
  input        pix_lval,
  input [15:0] pix_data,
  input        spi_cs_n,
  input        spi_mosi,
  output       out_clk,
  output       out_valid,
  output [7:0] out_data,
  output       spi_miso
);

  // clocks and resets
  wire clk_g0;
  wire clk_g1;
  wire clk_g2;
  wire clk_g3;
  wire pix_clk_int;
  wire pix_clk_in;
  wire pix_clk_relay1;
  wire pix_clk_relay2;
  wire spi_clk_int;
  wire spi_clk_receive;
  wire rst_core_n;
  wire rst_pixel_n;

  // registers
  wire [7:0]  threshold;
  wire [11:0] link_window;
  wire [11:0] min_points;
  wire        datapath_reset;
  wire        pixel_reset_request;

  // pixel path
  wire [19:0] write_word;
  wire        write_valid;
  wire        write_hold;
  wire [19:0] fifo_word;
  wire        fifo_valid;
  wire        fifo_take;
  wire        pixel_reset_active;

  // peak list
  wire                 item_valid;
  wire                 item_take;
  wire [1:0]           item_kind;
  wire [9:0]           item_column;
  wire [4:0]           item_count;
  wire [15*PEAKS-1:0]  item_depth;
  wire                 runs_dropped;
  wire                 column_lost;

  // windows
  wire         window_request;
  wire [9:0]   window_column;
  wire         window_valid;
  wire [119:0] window_lower;
  wire [119:0] window_upper;

  // link requests
  wire        request_valid;
  wire        request_ready;
  wire [2:0]  request_op;
  wire        request_pair;
  wire [8:0]  request_label_a;
  wire [8:0]  request_label_b;
  wire [9:0]  request_column;
  wire [13:0] request_key;
  wire        request_above;
  wire        request_below;
  wire [4:0]  request_peak_a;
  wire [4:0]  request_peak_b;
  wire [4:0]  request_peak_c;
  wire        request_branch;
  wire [7:0]  request_mask;
  wire [7:0]  request_frame;
  wire [9:0]  request_labels;
  wire        handoff;
  wire        frame_started;
  wire        frame_skipped;
  wire        label_overflow;

  // merge engine
  wire [15:0] column_cycles;
  wire        column_cycles_valid;
  wire        frame_ready;
  wire        frame_pair;
  wire [9:0]  frame_labels;
  wire [8:0]  frame_head;
  wire [7:0]  frame_number;
  wire        table_pair;
  wire        merge_equiv_find_request;
  wire [8:0]  merge_equiv_find_label;
  wire        merge_equiv_find_done;
  wire [8:0]  merge_equiv_find_root;
  wire        merge_equiv_access_request;
  wire        merge_equiv_access_write;
  wire [8:0]  merge_equiv_access_address;
  wire [15:0] merge_equiv_access_wdata;
  wire        merge_equiv_busy;
  wire        merge_frag_access_request;
  wire        merge_frag_access_write;
  wire [8:0]  merge_frag_access_address;
  wire [63:0] merge_frag_access_wdata;
  wire        merge_frag_access_done;
  wire [63:0] merge_frag_access_rdata;
  wire        merge_frag_busy;

  // line assigner
  wire [1:0]   pair_held;
  wire         assigner_busy;
  wire         assigner_pair;
  wire         assign_equiv_find_request;
  wire [8:0]   assign_equiv_find_label;
  wire         assign_equiv_find_done;
  wire [15:0]  assign_equiv_find_word;
  wire         assign_equiv_access_request;
  wire         assign_equiv_access_write;
  wire [8:0]   assign_equiv_access_address;
  wire [15:0]  assign_equiv_access_wdata;
  wire         assign_equiv_access_done;
  wire [15:0]  assign_equiv_access_rdata;
  wire         assign_equiv_busy;
  wire         assign_frag_access_request;
  wire         assign_frag_access_write;
  wire [8:0]   assign_frag_access_address;
  wire [63:0]  assign_frag_access_wdata;
  wire         assign_frag_access_done;
  wire [63:0]  assign_frag_access_rdata;
  wire         assign_frag_busy;
  wire         trace_access_request;
  wire         trace_access_write;
  wire [8:0]   trace_access_address;
  wire [31:0]  trace_access_wdata;
  wire         trace_access_done;
  wire [31:0]  trace_access_rdata;

  // memory port pairs
  wire [1:0]   merge_select;
  wire [1:0]   assign_select;
  wire [1:0]   equiv_merge_find_done;
  wire [17:0]  equiv_merge_find_root;
  wire [1:0]   equiv_merge_busy;
  wire [1:0]   equiv_assign_find_done;
  wire [31:0]  equiv_assign_find_word;
  wire [1:0]   equiv_assign_access_done;
  wire [31:0]  equiv_assign_access_rdata;
  wire [1:0]   equiv_assign_busy;
  wire [1:0]   frag_merge_access_done;
  wire [127:0] frag_merge_access_rdata;
  wire [1:0]   frag_merge_busy;
  wire [1:0]   frag_assign_access_done;
  wire [127:0] frag_assign_access_rdata;
  wire [1:0]   frag_assign_busy;

  // sram functional pins
  wire         equiv0_enable;
  wire         equiv0_write;
  wire [8:0]   equiv0_addr;
  wire [15:0]  equiv0_wdata;
  wire [15:0]  equiv0_rdata;
  wire         equiv1_enable;
  wire         equiv1_write;
  wire [8:0]   equiv1_addr;
  wire [15:0]  equiv1_wdata;
  wire [15:0]  equiv1_rdata;
  wire         frag0_enable;
  wire         frag0_write;
  wire [8:0]   frag0_addr;
  wire [63:0]  frag0_wdata;
  wire [63:0]  frag0_rdata;
  wire         frag1_enable;
  wire         frag1_write;
  wire [8:0]   frag1_addr;
  wire [63:0]  frag1_wdata;
  wire [63:0]  frag1_rdata;
  wire         trace_enable;
  wire         trace_write;
  wire [8:0]   trace_addr;
  wire [31:0]  trace_wdata;
  wire [31:0]  trace_rdata;
  wire         limit_enable;
  wire         limit_write;
  wire [8:0]   limit_addr;
  wire [31:0]  limit_wdata;
  wire [31:0]  limit_rdata;

  // limit commands
  wire        command_request;
  wire        command_write;
  wire [8:0]  command_address;
  wire [14:0] command_lower;
  wire [14:0] command_upper;
  wire        command_done;
  wire [14:0] command_read_lower;
  wire [14:0] command_read_upper;
  wire        command_refused;
  wire        limit_written;

  // memory bist
  wire        bist_start;
  wire        bist_busy;
  wire        bist_busy_relayed;
  wire        bist_done;
  wire        bist_pass;
  wire [5:0]  bist_fail;
  wire        bist_refused;
  wire        bist_en;
  wire        bist_enable;
  wire        bist_write;
  wire [8:0]  bist_addr;
  wire        bist_data;

  // output records
  wire                record_toggle;
  wire                record_ack;
  wire                record_kind;
  wire [7:0]          record_frame;
  wire [9:0]          record_column;
  wire [4:0]          record_count;
  wire [25*PEAKS-1:0] record_points;
  wire [9:0]          record_labels;
  wire [1:0]          record_flags;
  wire [10:0]         record_columns;
  wire                map_toggle;
  wire                map_ack;
  wire [7:0]          map_frame;
  wire [8:0]          map_first;
  wire [5:0]          map_count;
  wire [127:0]        map_codes;
  // the record acknowledge is taken at g2 and the map acknowledge at g3, so one bit of each is left over
  /* verilator lint_off UNUSEDSIGNAL */
  wire [1:0]          ack_g1;
  wire [1:0]          ack_g2;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [7:0]          out_data_functional;

  // spi
  wire        write_toggle;
  wire [6:0]  write_address;
  wire [15:0] write_data;
  wire        write_ack;
  wire [6:0]  read_address;
  wire [15:0] read_data;
  wire        write_lost;

  // clocks and resets
  clock_ctrl u_clock_ctrl (
    .core_clk(core_clk),
    .pix_clk(pix_clk),
    .spi_sclk(spi_sclk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_g0(clk_g0),
    .clk_g1(clk_g1),
    .clk_g2(clk_g2),
    .clk_g3(clk_g3),
    .pix_clk_int(pix_clk_int),
    .pix_clk_in(pix_clk_in),
    .pix_clk_relay1(pix_clk_relay1),
    .pix_clk_relay2(pix_clk_relay2),
    .spi_clk_int(spi_clk_int),
    .spi_clk_receive(spi_clk_receive)
  );

  reset_sync u_reset_core (
    .clk(clk_g3),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_core_n)
  );

  reset_sync u_reset_pixel (
    .clk(pix_clk_int),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_pixel_n)
  );

  // pixel input
  pix_if u_pix_if (
    .clk(pix_clk_int),
    .input_clk(pix_clk_in),
    .relay1_clk(pix_clk_relay1),
    .relay2_clk(pix_clk_relay2),
    .rst_n(rst_pixel_n),
    .pad_rst_n(rst_n),
    .pix_fval(pix_fval),
    .pix_lval(pix_lval),
    .pix_data(pix_data),
    .write_hold(write_hold),
    .write_word(write_word),
    .write_valid(write_valid)
  );

  pix_fifo u_pix_fifo (
    .write_clock(pix_clk_int),
    .write_reset_n(rst_pixel_n),
    .write_word(write_word),
    .write_valid(write_valid),
    .write_hold(write_hold),
    .read_clock(clk_g3),
    .read_reset_n(rst_core_n),
    .read_word(fifo_word),
    .read_valid(fifo_valid),
    .read_take(fifo_take),
    .reset_request(pixel_reset_request),
    .reset_active(pixel_reset_active)
  );

  peak_finder #(
    .PEAKS(PEAKS)
  ) u_peak_finder (
    .clk(clk_g3),
    .rst_n(rst_core_n),
    .datapath_reset(datapath_reset),
    .threshold(threshold),
    .fifo_word(fifo_word),
    .fifo_valid(fifo_valid),
    .fifo_take(fifo_take),
    .item_valid(item_valid),
    .item_take(item_take),
    .item_kind(item_kind),
    .item_column(item_column),
    .item_count(item_count),
    .item_depth(item_depth),
    .runs_dropped(runs_dropped),
    .column_lost(column_lost)
  );

  // link and merge
  linker #(
    .PEAKS(PEAKS)
  ) u_linker (
    .clk(clk_g2),
    .rst_n(rst_core_n),
    .datapath_reset(datapath_reset),
    .scan_en(scan_en),
    .link_window(link_window),
    .item_valid(item_valid),
    .item_take(item_take),
    .item_kind(item_kind),
    .item_column(item_column),
    .item_count(item_count),
    .item_depth(item_depth),
    .window_request(window_request),
    .window_column(window_column),
    .window_valid(window_valid),
    .window_lower(window_lower),
    .window_upper(window_upper),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_op(request_op),
    .request_pair(request_pair),
    .request_label_a(request_label_a),
    .request_label_b(request_label_b),
    .request_column(request_column),
    .request_key(request_key),
    .request_above(request_above),
    .request_below(request_below),
    .request_peak_a(request_peak_a),
    .request_peak_b(request_peak_b),
    .request_peak_c(request_peak_c),
    .request_branch(request_branch),
    .request_mask(request_mask),
    .request_frame(request_frame),
    .request_labels(request_labels),
    .handoff(handoff),
    .pair_held(pair_held),
    .frame_ready(frame_ready),
    .record_toggle(record_toggle),
    .record_ack(ack_g2[0]),
    .record_kind(record_kind),
    .record_frame(record_frame),
    .record_column(record_column),
    .record_count(record_count),
    .record_points(record_points),
    .record_labels(record_labels),
    .record_flags(record_flags),
    .record_columns(record_columns),
    .frame_started(frame_started),
    .frame_skipped(frame_skipped),
    .label_overflow(label_overflow)
  );

  merge_engine #(
    .PEAKS(PEAKS)
  ) u_merge_engine (
    .clk(clk_g1),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .datapath_reset(datapath_reset),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_op(request_op),
    .request_pair(request_pair),
    .request_label_a(request_label_a),
    .request_label_b(request_label_b),
    .request_column(request_column),
    .request_key(request_key),
    .request_above(request_above),
    .request_below(request_below),
    .request_peak_a(request_peak_a),
    .request_peak_b(request_peak_b),
    .request_peak_c(request_peak_c),
    .request_branch(request_branch),
    .request_mask(request_mask),
    .request_frame(request_frame),
    .request_labels(request_labels),
    .handoff(handoff),
    .column_cycles(column_cycles),
    .column_cycles_valid(column_cycles_valid),
    .frame_ready(frame_ready),
    .frame_pair(frame_pair),
    .frame_labels(frame_labels),
    .frame_head(frame_head),
    .frame_number(frame_number),
    .table_pair(table_pair),
    .equiv_find_request(merge_equiv_find_request),
    .equiv_find_label(merge_equiv_find_label),
    .equiv_find_done(merge_equiv_find_done),
    .equiv_find_root(merge_equiv_find_root),
    .equiv_access_request(merge_equiv_access_request),
    .equiv_access_write(merge_equiv_access_write),
    .equiv_access_address(merge_equiv_access_address),
    .equiv_access_wdata(merge_equiv_access_wdata),
    .equiv_busy(merge_equiv_busy),
    .frag_access_request(merge_frag_access_request),
    .frag_access_write(merge_frag_access_write),
    .frag_access_address(merge_frag_access_address),
    .frag_access_wdata(merge_frag_access_wdata),
    .frag_access_done(merge_frag_access_done),
    .frag_access_rdata(merge_frag_access_rdata),
    .frag_busy(merge_frag_busy)
  );

  // both sides of the request queue count the same transfers, and a frame's pair is held the cycle after frame_ready
  ready_copies_agree: assert property (@(posedge clk_g2) disable iff (!rst_core_n)
    u_linker.request_ready_seen == u_merge_engine.request_ready_last);
  pair_follows: assert property (@(posedge clk_g1) disable iff (!rst_core_n)
    !($past(frame_ready) && !$past(datapath_reset) && !datapath_reset && !pair_held[$past(frame_pair)]));

  // the merge engine reaches the ports of its frame's pair, the line assigner those of its held pair
  assign merge_select = {table_pair, ~table_pair};
  assign assign_select = {assigner_pair, ~assigner_pair};

  assign merge_equiv_find_done = |(equiv_merge_find_done & merge_select);
  assign merge_equiv_find_root = table_pair ? equiv_merge_find_root[17:9] : equiv_merge_find_root[8:0];
  assign merge_equiv_busy = table_pair ? equiv_merge_busy[1] : equiv_merge_busy[0];
  assign merge_frag_access_done = |(frag_merge_access_done & merge_select);
  assign merge_frag_access_rdata = table_pair ? frag_merge_access_rdata[127:64] : frag_merge_access_rdata[63:0];
  assign merge_frag_busy = table_pair ? frag_merge_busy[1] : frag_merge_busy[0];

  assign assign_equiv_find_done = |(equiv_assign_find_done & assign_select);
  assign assign_equiv_find_word = assigner_pair ? equiv_assign_find_word[31:16] : equiv_assign_find_word[15:0];
  assign assign_equiv_access_done = |(equiv_assign_access_done & assign_select);
  assign assign_equiv_access_rdata = assigner_pair ? equiv_assign_access_rdata[31:16] : equiv_assign_access_rdata[15:0];
  assign assign_equiv_busy = assigner_pair ? equiv_assign_busy[1] : equiv_assign_busy[0];
  assign assign_frag_access_done = |(frag_assign_access_done & assign_select);
  assign assign_frag_access_rdata = assigner_pair ? frag_assign_access_rdata[127:64] : frag_assign_access_rdata[63:0];
  assign assign_frag_busy = assigner_pair ? frag_assign_busy[1] : frag_assign_busy[0];

  // the merge engine needs only the root of a find and no access read data, the line assigner no root label
  /* verilator lint_off PINCONNECTEMPTY */
  equiv_port u_equiv_port0 (
    .clk(clk_g1),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .datapath_reset(datapath_reset),
    .owner_assigner(pair_held[0]),
    .merge_find_request(merge_equiv_find_request & merge_select[0]),
    .merge_find_label(merge_equiv_find_label),
    .merge_find_done(equiv_merge_find_done[0]),
    .merge_find_root(equiv_merge_find_root[8:0]),
    .merge_find_word(),
    .merge_access_request(merge_equiv_access_request & merge_select[0]),
    .merge_access_write(merge_equiv_access_write),
    .merge_access_address(merge_equiv_access_address),
    .merge_access_wdata(merge_equiv_access_wdata),
    .merge_access_done(),
    .merge_access_rdata(),
    .merge_busy(equiv_merge_busy[0]),
    .assign_find_request(assign_equiv_find_request & assign_select[0]),
    .assign_find_label(assign_equiv_find_label),
    .assign_find_done(equiv_assign_find_done[0]),
    .assign_find_root(),
    .assign_find_word(equiv_assign_find_word[15:0]),
    .assign_access_request(assign_equiv_access_request & assign_select[0]),
    .assign_access_write(assign_equiv_access_write),
    .assign_access_address(assign_equiv_access_address),
    .assign_access_wdata(assign_equiv_access_wdata),
    .assign_access_done(equiv_assign_access_done[0]),
    .assign_access_rdata(equiv_assign_access_rdata[15:0]),
    .assign_busy(equiv_assign_busy[0]),
    .sram_enable(equiv0_enable),
    .sram_write(equiv0_write),
    .sram_addr(equiv0_addr),
    .sram_wdata(equiv0_wdata),
    .sram_rdata(equiv0_rdata)
  );

  equiv_port u_equiv_port1 (
    .clk(clk_g1),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .datapath_reset(datapath_reset),
    .owner_assigner(pair_held[1]),
    .merge_find_request(merge_equiv_find_request & merge_select[1]),
    .merge_find_label(merge_equiv_find_label),
    .merge_find_done(equiv_merge_find_done[1]),
    .merge_find_root(equiv_merge_find_root[17:9]),
    .merge_find_word(),
    .merge_access_request(merge_equiv_access_request & merge_select[1]),
    .merge_access_write(merge_equiv_access_write),
    .merge_access_address(merge_equiv_access_address),
    .merge_access_wdata(merge_equiv_access_wdata),
    .merge_access_done(),
    .merge_access_rdata(),
    .merge_busy(equiv_merge_busy[1]),
    .assign_find_request(assign_equiv_find_request & assign_select[1]),
    .assign_find_label(assign_equiv_find_label),
    .assign_find_done(equiv_assign_find_done[1]),
    .assign_find_root(),
    .assign_find_word(equiv_assign_find_word[31:16]),
    .assign_access_request(assign_equiv_access_request & assign_select[1]),
    .assign_access_write(assign_equiv_access_write),
    .assign_access_address(assign_equiv_access_address),
    .assign_access_wdata(assign_equiv_access_wdata),
    .assign_access_done(equiv_assign_access_done[1]),
    .assign_access_rdata(equiv_assign_access_rdata[31:16]),
    .assign_busy(equiv_assign_busy[1]),
    .sram_enable(equiv1_enable),
    .sram_write(equiv1_write),
    .sram_addr(equiv1_addr),
    .sram_wdata(equiv1_wdata),
    .sram_rdata(equiv1_rdata)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  frag_port u_frag_port0 (
    .clk(clk_g1),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .datapath_reset(datapath_reset),
    .owner_assigner(pair_held[0]),
    .merge_access_request(merge_frag_access_request & merge_select[0]),
    .merge_access_write(merge_frag_access_write),
    .merge_access_address(merge_frag_access_address),
    .merge_access_wdata(merge_frag_access_wdata),
    .merge_access_done(frag_merge_access_done[0]),
    .merge_access_rdata(frag_merge_access_rdata[63:0]),
    .merge_busy(frag_merge_busy[0]),
    .assign_access_request(assign_frag_access_request & assign_select[0]),
    .assign_access_write(assign_frag_access_write),
    .assign_access_address(assign_frag_access_address),
    .assign_access_wdata(assign_frag_access_wdata),
    .assign_access_done(frag_assign_access_done[0]),
    .assign_access_rdata(frag_assign_access_rdata[63:0]),
    .assign_busy(frag_assign_busy[0]),
    .sram_enable(frag0_enable),
    .sram_write(frag0_write),
    .sram_addr(frag0_addr),
    .sram_wdata(frag0_wdata),
    .sram_rdata(frag0_rdata)
  );

  frag_port u_frag_port1 (
    .clk(clk_g1),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .datapath_reset(datapath_reset),
    .owner_assigner(pair_held[1]),
    .merge_access_request(merge_frag_access_request & merge_select[1]),
    .merge_access_write(merge_frag_access_write),
    .merge_access_address(merge_frag_access_address),
    .merge_access_wdata(merge_frag_access_wdata),
    .merge_access_done(frag_merge_access_done[1]),
    .merge_access_rdata(frag_merge_access_rdata[127:64]),
    .merge_busy(frag_merge_busy[1]),
    .assign_access_request(assign_frag_access_request & assign_select[1]),
    .assign_access_write(assign_frag_access_write),
    .assign_access_address(assign_frag_access_address),
    .assign_access_wdata(assign_frag_access_wdata),
    .assign_access_done(frag_assign_access_done[1]),
    .assign_access_rdata(frag_assign_access_rdata[127:64]),
    .assign_busy(frag_assign_busy[1]),
    .sram_enable(frag1_enable),
    .sram_write(frag1_write),
    .sram_addr(frag1_addr),
    .sram_wdata(frag1_wdata),
    .sram_rdata(frag1_rdata)
  );

  limit_port u_limit_port (
    .clk(clk_g2),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .window_request(window_request),
    .window_column(window_column),
    .window_valid(window_valid),
    .window_lower(window_lower),
    .window_upper(window_upper),
    .command_request(command_request),
    .command_write(command_write),
    .command_address(command_address),
    .command_lower(command_lower),
    .command_upper(command_upper),
    .command_done(command_done),
    .command_read_lower(command_read_lower),
    .command_read_upper(command_read_upper),
    .bist_active(bist_busy_relayed),
    .command_refused(command_refused),
    .limit_written(limit_written),
    .sram_enable(limit_enable),
    .sram_write(limit_write),
    .sram_addr(limit_addr),
    .sram_wdata(limit_wdata),
    .sram_rdata(limit_rdata)
  );

  // line assignment
  line_assigner u_line_assigner (
    .clk(clk_g1),
    .rst_n(rst_core_n),
    .datapath_reset(datapath_reset),
    .scan_en(scan_en),
    .frame_ready(frame_ready),
    .frame_pair(frame_pair),
    .frame_labels(frame_labels),
    .frame_head(frame_head),
    .frame_number(frame_number),
    .min_points(min_points),
    .pair_held(pair_held),
    .assigner_busy(assigner_busy),
    .assigner_pair(assigner_pair),
    .equiv_find_request(assign_equiv_find_request),
    .equiv_find_label(assign_equiv_find_label),
    .equiv_find_done(assign_equiv_find_done),
    .equiv_find_word(assign_equiv_find_word),
    .equiv_access_request(assign_equiv_access_request),
    .equiv_access_write(assign_equiv_access_write),
    .equiv_access_address(assign_equiv_access_address),
    .equiv_access_wdata(assign_equiv_access_wdata),
    .equiv_access_done(assign_equiv_access_done),
    .equiv_access_rdata(assign_equiv_access_rdata),
    .equiv_busy(assign_equiv_busy),
    .frag_access_request(assign_frag_access_request),
    .frag_access_write(assign_frag_access_write),
    .frag_access_address(assign_frag_access_address),
    .frag_access_wdata(assign_frag_access_wdata),
    .frag_access_done(assign_frag_access_done),
    .frag_access_rdata(assign_frag_access_rdata),
    .frag_busy(assign_frag_busy),
    .trace_access_request(trace_access_request),
    .trace_access_write(trace_access_write),
    .trace_access_address(trace_access_address),
    .trace_access_wdata(trace_access_wdata),
    .trace_access_done(trace_access_done),
    .trace_access_rdata(trace_access_rdata),
    .map_frame(map_frame),
    .map_first(map_first),
    .map_count(map_count),
    .map_codes(map_codes),
    .map_toggle(map_toggle),
    .map_ack(ack_g1[1])
  );

  trace_port u_trace_port (
    .clk(clk_g1),
    .rst_n(rst_core_n),
    .access_request(trace_access_request),
    .access_write(trace_access_write),
    .access_address(trace_access_address),
    .access_wdata(trace_access_wdata),
    .access_done(trace_access_done),
    .access_rdata(trace_access_rdata),
    .sram_enable(trace_enable),
    .sram_write(trace_write),
    .sram_addr(trace_addr),
    .sram_wdata(trace_wdata),
    .sram_rdata(trace_rdata)
  );

  // memories
  sram_512x64 u_frag0 (
    .clk(clk_g1),
    .rst_n(rst_core_n),
    .enable(frag0_enable),
    .write(frag0_write),
    .addr(frag0_addr),
    .wdata(frag0_wdata),
    .rdata(frag0_rdata),
    .bist_en(bist_en),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_wdata({64{bist_data}})
  );

  sram_512x64 u_frag1 (
    .clk(clk_g1),
    .rst_n(rst_core_n),
    .enable(frag1_enable),
    .write(frag1_write),
    .addr(frag1_addr),
    .wdata(frag1_wdata),
    .rdata(frag1_rdata),
    .bist_en(bist_en),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_wdata({64{bist_data}})
  );

  sram_512x16 u_equiv0 (
    .clk(clk_g1),
    .rst_n(rst_core_n),
    .enable(equiv0_enable),
    .write(equiv0_write),
    .addr(equiv0_addr),
    .wdata(equiv0_wdata),
    .rdata(equiv0_rdata),
    .bist_en(bist_en),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_wdata({16{bist_data}})
  );

  sram_512x16 u_equiv1 (
    .clk(clk_g1),
    .rst_n(rst_core_n),
    .enable(equiv1_enable),
    .write(equiv1_write),
    .addr(equiv1_addr),
    .wdata(equiv1_wdata),
    .rdata(equiv1_rdata),
    .bist_en(bist_en),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_wdata({16{bist_data}})
  );

  sram_512x32 u_trace (
    .clk(clk_g1),
    .rst_n(rst_core_n),
    .enable(trace_enable),
    .write(trace_write),
    .addr(trace_addr),
    .wdata(trace_wdata),
    .rdata(trace_rdata),
    .bist_en(bist_en),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_wdata({32{bist_data}})
  );

  sram_512x32 u_limit (
    .clk(clk_g2),
    .rst_n(rst_core_n),
    .enable(limit_enable),
    .write(limit_write),
    .addr(limit_addr),
    .wdata(limit_wdata),
    .rdata(limit_rdata),
    .bist_en(bist_en),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_wdata({32{bist_data}})
  );

  mbist u_mbist (
    .clk(clk_g1),
    .relay_clk(clk_g2),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .bist_start(bist_start),
    .datapath_reset(datapath_reset),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail(bist_fail),
    .bist_refused(bist_refused),
    .bist_en(bist_en),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .frag0_rdata(frag0_rdata),
    .frag1_rdata(frag1_rdata),
    .equiv0_rdata(equiv0_rdata),
    .equiv1_rdata(equiv1_rdata),
    .trace_rdata(trace_rdata),
    .limit_rdata(limit_rdata)
  );

  // output
  group_relay #(
    .WIDTH(2)
  ) u_ack_relay (
    .clk_g1(clk_g1),
    .clk_g2(clk_g2),
    .rst_n(rst_core_n),
    .d({map_ack, record_ack}),
    .q_g1(ack_g1),
    .q_g2(ack_g2)
  );

  out_formatter #(
    .PEAKS(PEAKS)
  ) u_out_formatter (
    .clk(clk_g0),
    .rst_n(rst_core_n),
    .datapath_reset(datapath_reset),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .record_toggle(record_toggle),
    .record_ack(record_ack),
    .record_kind(record_kind),
    .record_frame(record_frame),
    .record_column(record_column),
    .record_count(record_count),
    .record_points(record_points),
    .record_labels(record_labels),
    .record_flags(record_flags),
    .record_columns(record_columns),
    .map_toggle(map_toggle),
    .map_ack(map_ack),
    .map_frame(map_frame),
    .map_first(map_first),
    .map_count(map_count),
    .map_codes(map_codes),
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_data(out_data_functional)
  );

  // chain tails are joined to scan_tail by the scan flow
  scan_out_mux u_scan_out_0 (
    .functional(out_data_functional[0]),
    .scan_tail(1'b0),
    .test_mode(test_mode),
    .y(out_data[0])
  );

  scan_out_mux u_scan_out_1 (
    .functional(out_data_functional[1]),
    .scan_tail(1'b0),
    .test_mode(test_mode),
    .y(out_data[1])
  );

  scan_out_mux u_scan_out_2 (
    .functional(out_data_functional[2]),
    .scan_tail(1'b0),
    .test_mode(test_mode),
    .y(out_data[2])
  );

  scan_out_mux u_scan_out_3 (
    .functional(out_data_functional[3]),
    .scan_tail(1'b0),
    .test_mode(test_mode),
    .y(out_data[3])
  );

  scan_out_mux u_scan_out_4 (
    .functional(out_data_functional[4]),
    .scan_tail(1'b0),
    .test_mode(test_mode),
    .y(out_data[4])
  );

  scan_out_mux u_scan_out_5 (
    .functional(out_data_functional[5]),
    .scan_tail(1'b0),
    .test_mode(test_mode),
    .y(out_data[5])
  );

  scan_out_mux u_scan_out_6 (
    .functional(out_data_functional[6]),
    .scan_tail(1'b0),
    .test_mode(test_mode),
    .y(out_data[6])
  );

  scan_out_mux u_scan_out_7 (
    .functional(out_data_functional[7]),
    .scan_tail(1'b0),
    .test_mode(test_mode),
    .y(out_data[7])
  );

  // registers and spi
  spi_slave u_spi_slave (
    .clk(spi_clk_receive),
    .send_clk(spi_clk_int),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .write_toggle(write_toggle),
    .write_address(write_address),
    .write_data(write_data),
    .write_ack(write_ack),
    .read_address(read_address),
    .read_data(read_data),
    .write_lost(write_lost)
  );

  reg_file u_reg_file (
    .clk_g1(clk_g1),
    .clk_g2(clk_g2),
    .clk_g3(clk_g3),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .write_toggle(write_toggle),
    .write_address(write_address),
    .write_data(write_data),
    .write_ack(write_ack),
    .read_address(read_address),
    .read_data(read_data),
    .write_lost(write_lost),
    .threshold(threshold),
    .link_window(link_window),
    .min_points(min_points),
    .datapath_reset(datapath_reset),
    .pixel_reset_request(pixel_reset_request),
    .pixel_reset_active(pixel_reset_active),
    .assigner_busy(assigner_busy),
    .command_request(command_request),
    .command_write(command_write),
    .command_address(command_address),
    .command_lower(command_lower),
    .command_upper(command_upper),
    .command_done(command_done),
    .command_read_lower(command_read_lower),
    .command_read_upper(command_read_upper),
    .command_refused(command_refused),
    .limit_written(limit_written),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_busy_g2(bist_busy_relayed),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail(bist_fail),
    .bist_refused(bist_refused),
    .runs_dropped(runs_dropped),
    .column_lost(column_lost),
    .frame_started(frame_started),
    .frame_skipped(frame_skipped),
    .label_overflow(label_overflow),
    .column_cycles(column_cycles),
    .column_cycles_valid(column_cycles_valid),
    .frame_ready(frame_ready),
    .frame_labels(frame_labels)
  );

endmodule
