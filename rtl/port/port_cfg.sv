// Partition configuration slice

module port_cfg (
  input  logic            clk,
  input  logic            reset,

  input  logic            cfg_valid,
  input  logic            cfg_write,
  input  logic [9:0]      cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            cfg_ack,
  output logic [31:0]     cfg_rdata,
  output logic            cfg_error,

  output logic            remap_write_request,
  output logic [5:0]      remap_write_entry,
  output logic [8:0]      remap_write_value,
  input  logic            remap_write_done,
  output logic [5:0]      remap_read_entry,
  input  logic [8:0]      remap_read_value,

  output logic [3:0][6:0] threshold,
  input  logic [3:0][6:0] fill,

  input  logic            rx_burst_event,
  input  logic            rx_dropped_event,
  input  logic            rx_truncated_event,
  input  logic            rx_discarded_event,
  input  logic            tx_burst_event,
  input  logic            tx_error_event
);

  localparam logic [6:0] THRESHOLD_RESET = 7'd32;

  typedef enum logic [2:0] {
    COUNTER_RX_BURSTS,
    COUNTER_RX_DROPPED,
    COUNTER_RX_TRUNCATED,
    COUNTER_RX_DISCARDED,
    COUNTER_TX_BURSTS,
    COUNTER_TX_ERRORS
  } counter_index_t;

  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic        request_enable;
  logic [1:0]  request_port;
  logic [6:0]  request_low;

  logic        select_remap;
  logic        select_threshold;
  logic        select_fill;
  logic        select_counter;
  logic [2:0]  counter_select;
  logic        address_mapped;
  logic        address_writable;
  logic [31:0] read_value;

  logic [5:0]        counter_event;
  logic [5:0][15:0]  counter;

  // Capture the request at the inner edge
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else begin
      request <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      request_write <= cfg_write;
      request_address <= cfg_addr;
      request_enable <= cfg_wdata[16];
      request_port <= cfg_wdata[9:8];
      request_low <= cfg_wdata[6:0];
    end
  end

  // Decode the window
  assign select_remap = request_address[9:8] == 2'b00 && request_address[1:0] == 2'b00;
  assign select_threshold = request_address[9:4] == 6'h10 && request_address[1:0] == 2'b00;
  assign select_fill = request_address[9:4] == 6'h11 && request_address[1:0] == 2'b00;
  assign counter_select = request_address[4:2];
  assign select_counter = request_address[9:5] == 5'h10 && request_address[1:0] == 2'b00 && counter_select <= 3'(COUNTER_TX_ERRORS);
  assign address_mapped = select_remap || select_threshold || select_fill || select_counter;
  assign address_writable = select_remap || select_threshold;

  assign remap_read_entry = request_address[7:2];

  always_comb begin
    read_value = '0;
    if (select_remap) begin
      read_value[16] = remap_read_value[8];
      read_value[9:8] = remap_read_value[7:6];
      read_value[5:0] = remap_read_value[5:0];
    end else if (select_threshold) begin
      read_value[6:0] = threshold[request_address[3:2]];
    end else if (select_fill) begin
      read_value[6:0] = fill[request_address[3:2]];
    end else if (select_counter) begin
      read_value[15:0] = counter[counter_select];
    end
  end

  // Write the thresholds
  always_ff @(posedge clk) begin
    if (reset) begin
      threshold <= {4{THRESHOLD_RESET}};
    end else if (request && request_write && select_threshold) begin
      threshold[request_address[3:2]] <= request_low;
    end
  end

  // Hand remap writes to the table, which answers a fixed number of cycles later
  always_ff @(posedge clk) begin
    if (reset) begin
      remap_write_request <= 1'b0;
    end else begin
      remap_write_request <= request && request_write && select_remap;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      remap_write_entry <= request_address[7:2];
      remap_write_value <= {request_enable, request_port, request_low[5:0]};
    end
  end

  // Answer every request once
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ack <= 1'b0;
      cfg_error <= 1'b0;
      cfg_rdata <= '0;
    end else if (remap_write_done) begin
      cfg_ack <= 1'b1;
      cfg_error <= 1'b0;
      cfg_rdata <= '0;
    end else if (request && !(request_write && select_remap)) begin
      cfg_ack <= 1'b1;
      cfg_error <= !address_mapped || (request_write && !address_writable);
      cfg_rdata <= request_write ? '0 : read_value;
    end else begin
      cfg_ack <= 1'b0;
      cfg_error <= 1'b0;
    end
  end

  // Saturating event counters
  assign counter_event[COUNTER_RX_BURSTS] = rx_burst_event;
  assign counter_event[COUNTER_RX_DROPPED] = rx_dropped_event;
  assign counter_event[COUNTER_RX_TRUNCATED] = rx_truncated_event;
  assign counter_event[COUNTER_RX_DISCARDED] = rx_discarded_event;
  assign counter_event[COUNTER_TX_BURSTS] = tx_burst_event;
  assign counter_event[COUNTER_TX_ERRORS] = tx_error_event;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      if (reset) begin
        counter[index] <= '0;
      end else if (counter_event[index] && counter[index] != 16'hFFFF) begin
        counter[index] <= counter[index] + 16'd1;
      end
    end
  end

endmodule
