// AHB-Lite port and fabric registers

module switch_ahb (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_in_reset,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        access_start,
  output logic        access_write,
  output logic [15:2] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_ready,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata,

  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        bist_aborted,
  input  logic [11:0] bist_result,

  output logic [7:0]  table_write_enable,
  output logic [6:0]  table_write_address,
  output logic [63:0] table_write_data,
  output logic [63:0] table_write_mask
);

  localparam logic [31:0] ID_VALUE = 32'h494C_4B04;

  typedef enum logic [2:0] {
    READY,
    ERROR_FIRST,
    ERROR_SECOND,
    ISSUE,
    WAIT
  } state_t;

  state_t     state;
  logic       transfer;
  logic       format_ok;
  logic       select_fabric;
  logic       select_enable;
  logic       select_length;
  logic       select_ignored;
  logic       select_partition;
  logic       select_table;
  logic [2:0] address_table;
  logic       read_only;
  logic       refused;
  logic       to_core;
  logic       fault;
  logic [31:0] fabric_rdata;
  logic       bist_active;

  logic [7:0] enable_shadow;
  logic       pending_bist;
  logic       pending_table;
  logic [2:0] pending_table_index;
  logic [6:0] pending_row;
  logic       pending_half;
  logic       pending_enable;

  // Decode the address phase
  assign transfer         = ahb_hsel && ahb_hready && (ahb_htrans == 2'b10 || ahb_htrans == 2'b11);
  assign format_ok        = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;
  assign select_fabric    = ahb_haddr[15:4] == 12'h000;
  assign select_enable    = ahb_haddr[15:2] == 14'h0004;
  assign select_length    = ahb_haddr[15:5] == 11'h001;
  assign select_ignored   = ahb_haddr[15:4] == 12'h004;
  assign select_partition = ahb_haddr[15:12] == 4'h1;
  assign select_table     = ahb_haddr[15:13] == 3'b100;
  assign address_table    = ahb_haddr[12:10];

  assign read_only = (select_fabric && ahb_haddr[3:2] != 2'd2) || select_ignored;

  // Count a start in its data phase as busy, so that the next transfer already sees the run
  assign bist_start  = pending_bist && ahb_hwdata[0];
  assign bist_active = bist_busy || bist_start;

  // Refuse accesses that would disturb a table in use, a BIST run or a core in reset
  always_comb begin
    refused = 1'b0;
    if (select_fabric && ahb_hwrite && ahb_haddr[3:2] == 2'd2) begin
      refused = bist_active || enable_shadow != '0;
    end
    if (select_enable && ahb_hwrite) begin
      refused = bist_active;
    end
    if (select_table) begin
      refused = bist_active || enable_shadow[address_table];
    end
    if ((select_enable || select_length || select_ignored || select_partition || (select_table && !ahb_hwrite)) && core_in_reset) begin
      refused = 1'b1;
    end
  end

  assign to_core = select_enable || select_length || select_ignored || select_partition || (select_table && !ahb_hwrite);

  assign fault = !format_ok || !(select_fabric || to_core || select_table) || (ahb_hwrite && read_only) || refused;

  always_comb begin
    case (ahb_haddr[3:2])
      2'd0: fabric_rdata = ID_VALUE;
      2'd1: fabric_rdata = {27'h0, bist_aborted && !bist_start, bist_fail && !bist_start, bist_done && !bist_start, bist_active, core_in_reset};
      2'd3: fabric_rdata = {20'h0, bist_result};
      default: fabric_rdata = '0;
    endcase
  end

  // Respond in the data phase
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      pending_bist <= 1'b0;
      pending_table <= 1'b0;
    end else begin
      pending_bist <= 1'b0;
      pending_table <= 1'b0;
      case (state)
        READY, ERROR_SECOND: begin
          ahb_hresp <= 1'b0;
          state <= READY;
          if (transfer) begin
            if (fault) begin
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
              state <= ERROR_FIRST;
            end else if (to_core) begin
              ahb_hreadyout <= 1'b0;
              state <= ISSUE;
            end else if (select_table) begin
              pending_table <= 1'b1;
            end else if (ahb_hwrite) begin
              pending_bist <= 1'b1;
            end else begin
              ahb_hrdata <= fabric_rdata;
            end
          end
        end
        ERROR_FIRST: begin
          ahb_hreadyout <= 1'b1;
          state <= ERROR_SECOND;
        end
        ISSUE: begin
          if (access_ready) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (access_done) begin
            if (access_error) begin
              ahb_hresp <= 1'b1;
              state <= ERROR_FIRST;
            end else begin
              ahb_hreadyout <= 1'b1;
              ahb_hrdata <= access_rdata;
              state <= READY;
            end
          end
        end
        default: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          state <= READY;
        end
      endcase
    end
  end

  // Keep the address of the transfer for its data phase
  always_ff @(posedge clk) begin
    if (transfer && (state == READY || state == ERROR_SECOND)) begin
      access_write <= ahb_hwrite;
      access_address <= ahb_haddr[15:2];
      pending_table_index <= address_table;
      pending_row <= ahb_haddr[9:3];
      pending_half <= ahb_haddr[2];
      pending_enable <= select_enable;
    end
  end

  // Hand core accesses to the bridge with the write data of the data phase
  assign access_start = state == ISSUE && access_ready;
  assign access_wdata = ahb_hwdata;

  // Post the table write one cycle after its data phase
  always_ff @(posedge clk) begin
    if (reset) begin
      table_write_enable <= '0;
    end else begin
      table_write_enable <= pending_table ? 8'(1 << pending_table_index) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_table) begin
      table_write_address <= pending_row;
      table_write_data <= {ahb_hwdata, ahb_hwdata};
      table_write_mask <= pending_half ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};
    end
  end

  // Track the table enables that the core may hold.
  // The copy is set before an enable reaches the core and cleared only after the core confirms, so it never shows a table free that the core reads.
  // A fabric reset leaves it alone because the core keeps its enables, and a completed read of FC_ENABLE reloads it.
  always_ff @(posedge clk) begin
    if (core_in_reset) begin
      enable_shadow <= '0;
    end else if (access_start && pending_enable && access_write) begin
      enable_shadow <= enable_shadow | ahb_hwdata[7:0];
    end else if (state == WAIT && access_done && !access_error && pending_enable) begin
      if (access_write) begin
        enable_shadow <= ahb_hwdata[7:0];
      end else begin
        enable_shadow <= access_rdata[7:0];
      end
    end
  end

endmodule
