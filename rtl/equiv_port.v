module equiv_port (
  input             clk,
  input             rst_n,
  input             datapath_reset,
  input             scan_en,
  input             owner_assigner,

  input             merge_find_request,
  input      [8:0]  merge_find_label,
  output            merge_find_done,
  output     [8:0]  merge_find_root,
  output     [15:0] merge_find_word,
  input             merge_access_request,
  input             merge_access_write,
  input      [8:0]  merge_access_address,
  input      [15:0] merge_access_wdata,
  output            merge_access_done,
  output     [15:0] merge_access_rdata,
  output            merge_busy,

  input             assign_find_request,
  input      [8:0]  assign_find_label,
  output            assign_find_done,
  output     [8:0]  assign_find_root,
  output     [15:0] assign_find_word,
  input             assign_access_request,
  input             assign_access_write,
  input      [8:0]  assign_access_address,
  input      [15:0] assign_access_wdata,
  output            assign_access_done,
  output     [15:0] assign_access_rdata,
  output            assign_busy,

  output reg        sram_enable,
  output reg        sram_write,
  output reg [8:0]  sram_addr,
  output reg [15:0] sram_wdata,
  input      [15:0] sram_rdata
);

  localparam IDLE = 2'd0;
  localparam FIND = 2'd1;
  localparam READ = 2'd2;

  // phase of a read: 0 address at the pins, 1 data leaves the macro, 2 data registered
  localparam ADDRESS = 2'd0;
  localparam OUTPUT = 2'd1;
  localparam COMPARE = 2'd2;

  reg  [1:0]  state;
  reg  [1:0]  phase;
  reg  [8:0]  read_label;
  reg  [8:0]  current;
  reg  [6:0]  current_high;
  reg         parent_read;
  reg         halving_write;
  reg  [15:0] read_data;
  reg         find_done;
  reg         access_done;

  wire        read_clock;
  wire        find_request;
  wire [8:0]  find_label;
  wire        access_request;
  wire        access_write;
  wire [8:0]  access_address;
  wire [15:0] access_wdata;
  wire [8:0]  parent;
  wire        at_root;

  // client select
  assign find_request = owner_assigner ? assign_find_request : merge_find_request;
  assign find_label = owner_assigner ? assign_find_label : merge_find_label;
  assign access_request = owner_assigner ? assign_access_request : merge_access_request;
  assign access_write = owner_assigner ? assign_access_write : merge_access_write;
  assign access_address = owner_assigner ? assign_access_address : merge_access_address;
  assign access_wdata = owner_assigner ? assign_access_wdata : merge_access_wdata;

  assign merge_find_done = find_done & ~owner_assigner;
  assign merge_find_root = read_label;
  assign merge_find_word = read_data;
  assign merge_access_done = access_done & ~owner_assigner;
  assign merge_access_rdata = read_data;
  assign merge_busy = (state != IDLE) | owner_assigner;

  assign assign_find_done = find_done & owner_assigner;
  assign assign_find_root = read_label;
  assign assign_find_word = read_data;
  assign assign_access_done = access_done & owner_assigner;
  assign assign_access_rdata = read_data;
  assign assign_busy = (state != IDLE) | ~owner_assigner;

  // read data, registered beside the macro in the cycle after the read
  clock_gate u_read_gate (
    .clk(clk),
    .enable(state != IDLE && phase == OUTPUT),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 16'd0;
    end else begin
      read_data <= sram_rdata;
    end
  end

  // compare and select, between the registered read data and the address pins
  assign parent = read_data[8:0];
  assign at_root = parent == read_label;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= ADDRESS;
      read_label <= 9'd0;
      current <= 9'd0;
      current_high <= 7'd0;
      parent_read <= 1'b0;
      halving_write <= 1'b0;
      find_done <= 1'b0;
      access_done <= 1'b0;
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_addr <= 9'd0;
      sram_wdata <= 16'd0;
    end else if (datapath_reset) begin
      state <= IDLE;
      phase <= ADDRESS;
      halving_write <= 1'b0;
      find_done <= 1'b0;
      access_done <= 1'b0;
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      find_done <= 1'b0;
      access_done <= 1'b0;
      sram_enable <= 1'b0;
      sram_write <= 1'b0;

      case (state)
        IDLE: begin
          if (find_request) begin
            state <= FIND;
            phase <= ADDRESS;
            read_label <= find_label;
            current <= find_label;
            parent_read <= 1'b0;
            halving_write <= 1'b0;
            sram_enable <= 1'b1;
            sram_addr <= find_label;
          end else if (access_request) begin
            sram_enable <= 1'b1;
            sram_write <= access_write;
            sram_addr <= access_address;
            sram_wdata <= access_wdata;
            if (access_write) begin
              access_done <= 1'b1;
            end else begin
              state <= READ;
              phase <= ADDRESS;
            end
          end
        end

        READ: begin
          if (phase == ADDRESS) begin
            phase <= OUTPUT;
          end else begin
            access_done <= 1'b1;
            state <= IDLE;
          end
        end

        FIND: begin
          case (phase)
            ADDRESS: begin
              phase <= OUTPUT;

              // path halving, in the free slot behind the read of the grandparent
              if (halving_write) begin
                sram_enable <= 1'b1;
                sram_write <= 1'b1;
                sram_addr <= current;
                current <= read_label;
                halving_write <= 1'b0;
              end
            end

            OUTPUT: begin
              phase <= COMPARE;
            end

            default: begin
              if (at_root) begin
                find_done <= 1'b1;
                state <= IDLE;
              end else begin
                phase <= ADDRESS;
                read_label <= parent;
                parent_read <= ~parent_read;
                sram_enable <= 1'b1;
                sram_addr <= parent;
                if (parent_read) begin
                  // the parent's parent is the new parent of current
                  halving_write <= 1'b1;
                  sram_wdata <= {current_high, parent};
                end else begin
                  current_high <= read_data[15:9];
                end
              end
            end
          endcase
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
