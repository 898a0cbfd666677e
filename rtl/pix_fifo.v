module pix_fifo (
  input             write_clock,
  input             write_reset_n,
  input      [19:0] write_word,
  input             write_valid,
  output            write_hold,
  input             read_clock,
  input             read_reset_n,
  output reg [19:0] read_word,
  output reg        read_valid,
  input             read_take,
  input             reset_request,
  output            reset_active
);

  reg [19:0] storage [0:15];
  reg [4:0]  write_binary;
  reg [4:0]  write_gray;
  reg        write_acknowledge;
  reg [4:0]  read_binary;
  reg [4:0]  read_gray;
  reg        request_held;

  wire [4:0] read_gray_seen;
  wire [4:0] write_gray_seen;
  wire       request_seen;
  wire       acknowledge_seen;
  wire       full;
  wire       write_enable;
  wire [4:0] write_binary_next;
  wire       empty;
  wire       load;
  wire [4:0] read_binary_next;

  integer entry;

  // reset handshake
  // the request is held until the write side has answered, so a short request still clears both sides
  always @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      request_held <= 1'b0;
    end else begin
      request_held <= reset_request | (request_held & !acknowledge_seen);
    end
  end

  synchronizer #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(write_clock),
    .rst_n(write_reset_n),
    .d(request_held),
    .q(request_seen)
  );

  always @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_acknowledge <= 1'b0;
    end else begin
      write_acknowledge <= request_seen;
    end
  end

  synchronizer #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(read_clock),
    .rst_n(read_reset_n),
    .d(write_acknowledge),
    .q(acknowledge_seen)
  );

  assign write_hold = request_seen;
  assign reset_active = request_held | acknowledge_seen;

  // pointer crossings
  synchronizer #(
    .WIDTH(5)
  ) u_read_pointer_sync (
    .clk(write_clock),
    .rst_n(write_reset_n),
    .d(read_gray),
    .q(read_gray_seen)
  );

  synchronizer #(
    .WIDTH(5)
  ) u_write_pointer_sync (
    .clk(read_clock),
    .rst_n(read_reset_n),
    .d(write_gray),
    .q(write_gray_seen)
  );

  // write side
  // a word that finds the fifo full is dropped, so the reader must never stall for long
  assign full = write_gray == {~read_gray_seen[4:3], read_gray_seen[2:0]};
  assign write_enable = write_valid & !full & !request_seen;
  assign write_binary_next = write_binary + 5'd1;

  always @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_binary <= 5'd0;
      write_gray <= 5'd0;
    end else if (request_seen) begin
      write_binary <= 5'd0;
      write_gray <= 5'd0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ {1'b0, write_binary_next[4:1]};
    end
  end

  always @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      for (entry = 0; entry < 16; entry = entry + 1) begin
        storage[entry] <= 20'd0;
      end
    end else if (write_enable) begin
      storage[write_binary[3:0]] <= write_word;
    end
  end

  // read side with a registered head word
  assign empty = read_gray == write_gray_seen;
  assign load = (!read_valid | read_take) & !empty;
  assign read_binary_next = read_binary + 5'd1;

  always @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_binary <= 5'd0;
      read_gray <= 5'd0;
      read_valid <= 1'b0;
      read_word <= 20'd0;
    end else if (reset_active) begin
      read_binary <= 5'd0;
      read_gray <= 5'd0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= load | (read_valid & !read_take);
      if (load) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ {1'b0, read_binary_next[4:1]};
        read_word <= storage[read_binary[3:0]];
      end
    end
  end

endmodule
