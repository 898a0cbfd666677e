module out_formatter #(
  parameter PEAKS = 16
) (
  input                    clk,
  input                    rst_n,
  input                    datapath_reset,
  input                    test_mode,
  input                    scan_en,

  input                    record_toggle,
  output reg               record_ack,
  input                    record_kind,
  input      [7:0]         record_frame,
  input      [9:0]         record_column,
  input      [4:0]         record_count,
  input      [25*PEAKS-1:0] record_points,
  input      [9:0]         record_labels,
  input      [1:0]         record_flags,
  input      [10:0]        record_columns,

  input                    map_toggle,
  output reg               map_ack,
  input      [7:0]         map_frame,
  input      [8:0]         map_first,
  input      [5:0]         map_count,
  input      [127:0]       map_codes,

  output reg               out_clk,
  output                   out_valid,
  output reg [7:0]         out_data
);

  localparam TYPE_COLUMN = 8'h01;
  localparam TYPE_MAP = 8'h02;
  localparam TYPE_FRAME = 8'h03;

  wire                record_load;
  wire                record_clk;
  reg                 record_full;
  reg                 buffer_kind;
  reg  [7:0]          buffer_frame;
  reg  [9:0]          buffer_column;
  reg  [4:0]          buffer_count;
  reg  [25*PEAKS-1:0] buffer_points;
  reg  [9:0]          buffer_labels;
  reg  [1:0]          buffer_flags;
  reg  [10:0]         buffer_columns;

  wire                map_load;
  wire                map_clk;
  reg                 map_full;
  reg  [7:0]          map_buffer_frame;
  reg  [8:0]          map_buffer_first;
  reg  [5:0]          map_buffer_count;
  reg  [127:0]        map_buffer_codes;

  reg                 active;
  reg                 source_map;
  reg  [6:0]          byte_index;
  reg  [6:0]          last_index;
  wire [6:0]          payload_index;
  wire [24:0]         point;
  wire [7:0]          code_pair;
  reg  [7:0]          point_byte;
  reg  [7:0]          record_byte;
  reg  [7:0]          map_byte;
  wire [7:0]          stream_byte;
  wire                record_last;
  wire                map_last;

  wire [511:0]        fifo_data;
  reg  [6:0]          write_pointer;
  reg  [6:0]          read_pointer;
  wire                fifo_write;
  wire                fifo_empty;
  wire                fifo_full;
  reg                 valid_bit;

  // record buffers, copied in one cycle and acknowledged by toggle
  assign record_load = (record_toggle ^ record_ack) & ~record_full & ~datapath_reset;
  assign map_load = (map_toggle ^ map_ack) & ~map_full & ~datapath_reset;

  clock_gate u_record_gate (
    .clk(clk),
    .enable(record_load),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  clock_gate u_map_gate (
    .clk(clk),
    .enable(map_load),
    .test_enable(scan_en),
    .gated_clk(map_clk)
  );

  always @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_kind <= 1'b0;
      buffer_frame <= 8'd0;
      buffer_column <= 10'd0;
      buffer_count <= 5'd0;
      buffer_points <= {25*PEAKS{1'b0}};
      buffer_labels <= 10'd0;
      buffer_flags <= 2'd0;
      buffer_columns <= 11'd0;
    end else begin
      buffer_kind <= record_kind;
      buffer_frame <= record_frame;
      buffer_column <= record_column;
      buffer_count <= record_count;
      buffer_points <= record_points;
      buffer_labels <= record_labels;
      buffer_flags <= record_flags;
      buffer_columns <= record_columns;
    end
  end

  always @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_buffer_frame <= 8'd0;
      map_buffer_first <= 9'd0;
      map_buffer_count <= 6'd0;
      map_buffer_codes <= 128'd0;
    end else begin
      map_buffer_frame <= map_frame;
      map_buffer_first <= map_first;
      map_buffer_count <= map_count;
      map_buffer_codes <= map_codes;
    end
  end

  // record bytes
  assign payload_index = byte_index - 7'd5;
  assign point = buffer_points[25*payload_index[6:2] +: 25];

  always @(*) begin
    case (payload_index[1:0])
      2'd0: point_byte = {point[24], point[23:17]};
      2'd1: point_byte = point[16:9];
      2'd2: point_byte = {7'd0, point[8]};
      default: point_byte = point[7:0];
    endcase
  end

  always @(*) begin
    case (byte_index)
      7'd0: record_byte = buffer_kind ? TYPE_FRAME : TYPE_COLUMN;
      7'd1: record_byte = buffer_frame;
      7'd2: record_byte = buffer_kind ? {buffer_flags, 4'd0, buffer_labels[9:8]} : {6'd0, buffer_column[9:8]};
      7'd3: record_byte = buffer_kind ? buffer_labels[7:0] : buffer_column[7:0];
      7'd4: record_byte = buffer_kind ? {5'd0, buffer_columns[10:8]} : {3'd0, buffer_count};
      7'd5: record_byte = buffer_kind ? buffer_columns[7:0] : point_byte;
      default: record_byte = point_byte;
    endcase
  end

  // an odd count leaves the last low nibble at zero
  assign code_pair = map_buffer_codes[8*payload_index[3:0] +: 8];

  always @(*) begin
    case (byte_index)
      7'd0: map_byte = TYPE_MAP;
      7'd1: map_byte = map_buffer_frame;
      7'd2: map_byte = {7'd0, map_buffer_first[8]};
      7'd3: map_byte = map_buffer_first[7:0];
      7'd4: map_byte = {2'd0, map_buffer_count};
      default: map_byte = {code_pair[3:0], (map_last & map_buffer_count[0]) ? 4'd0 : code_pair[7:4]};
    endcase
  end

  assign stream_byte = source_map ? map_byte : record_byte;
  assign record_last = (byte_index == last_index) & ~source_map;
  assign map_last = (byte_index == last_index) & source_map;

  // serializer, a waiting column or frame record goes ahead of the next map record
  assign fifo_write = active & ~fifo_full;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_full <= 1'b0;
      record_ack <= 1'b0;
      map_full <= 1'b0;
      map_ack <= 1'b0;
      active <= 1'b0;
      source_map <= 1'b0;
      byte_index <= 7'd0;
      last_index <= 7'd0;
    end else if (datapath_reset) begin
      record_full <= 1'b0;
      record_ack <= 1'b0;
      map_full <= 1'b0;
      map_ack <= 1'b0;
      active <= 1'b0;
      source_map <= 1'b0;
      byte_index <= 7'd0;
      last_index <= 7'd0;
    end else begin
      if (record_load) begin
        record_full <= 1'b1;
        record_ack <= record_toggle;
      end

      if (map_load) begin
        map_full <= 1'b1;
        map_ack <= map_toggle;
      end

      if (!active) begin
        byte_index <= 7'd0;
        if (record_full) begin
          active <= 1'b1;
          source_map <= 1'b0;
          last_index <= buffer_kind ? 7'd5 : {buffer_count, 2'd0} + 7'd4;
        end else if (map_full & ~(record_toggle ^ record_ack)) begin
          active <= 1'b1;
          source_map <= 1'b1;
          last_index <= {2'd0, map_buffer_count[5:1]} + {6'd0, map_buffer_count[0]} + 7'd4;
        end
      end else if (fifo_write) begin
        byte_index <= byte_index + 7'd1;
        if (record_last) begin
          active <= 1'b0;
          record_full <= 1'b0;
        end
        if (map_last) begin
          active <= 1'b0;
          map_full <= 1'b0;
        end
      end
    end
  end

  // byte fifo
  assign fifo_empty = (write_pointer == read_pointer);
  assign fifo_full = (write_pointer[5:0] == read_pointer[5:0]) & (write_pointer[6] != read_pointer[6]);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
    end else if (datapath_reset) begin
      write_pointer <= 7'd0;
    end else if (fifo_write) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  // each entry has its own clock gate in place of a load enable on every bit
  genvar entry;
  generate
    for (entry = 0; entry < 64; entry = entry + 1) begin : storage
      wire       entry_clk;
      reg  [7:0] entry_data;

      clock_gate u_entry_gate (
        .clk(clk),
        .enable(fifo_write & (write_pointer[5:0] == entry)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_data <= 8'd0;
        end else begin
          entry_data <= stream_byte;
        end
      end

      assign fifo_data[8*entry+7:8*entry] = entry_data;
    end
  endgenerate

  // output divider, with bytes changing where out_clk falls
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_clk <= 1'b0;
    end else begin
      out_clk <= ~out_clk;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 7'd0;
      valid_bit <= 1'b0;
      out_data <= 8'd0;
    end else if (datapath_reset) begin
      read_pointer <= 7'd0;
      if (out_clk) begin
        valid_bit <= 1'b0;
      end
    end else if (out_clk) begin
      valid_bit <= ~fifo_empty;
      if (!fifo_empty) begin
        out_data <= fifo_data[8*read_pointer[5:0] +: 8];
        read_pointer <= read_pointer + 7'd1;
      end
    end
  end

  assign out_valid = valid_bit & ~test_mode;

endmodule
