// Configuration bridge, core side

module switch_cfg_bridge_core (
  input  logic              clk,
  input  logic              reset,

  input  logic              bridge_request,
  input  logic              hold_write,
  input  logic [15:2]       hold_address,
  input  logic [31:0]       hold_wdata,
  output logic              bridge_ack,
  output logic              ack_error,
  output logic [31:0]       ack_rdata,

  output logic [7:0]        table_enable,
  output logic [7:0][10:0]  table_length,
  input  logic [7:0]        table_reading,
  input  logic [3:0][15:0]  rx_ignored,

  output logic [7:0]        read_enable,
  output logic [6:0]        read_address,
  input  logic [7:0][63:0]  read_data,

  output logic [3:0]        cfg_valid,
  output logic              cfg_write,
  output logic [9:0]        cfg_addr,
  output logic [31:0]       cfg_wdata,
  input  logic [3:0]        cfg_ack,
  input  logic [3:0]        cfg_error,
  input  logic [3:0][31:0]  cfg_rdata
);

  typedef enum logic [2:0] {
    ARM,
    IDLE,
    WAIT_TABLES,
    WAIT_PARTITION,
    WAIT_READ,
    FINISH,
    ACK
  } state_t;

  state_t          state;
  logic            request_sync;
  logic            dropped;

  logic            select_enable;
  logic            select_length;
  logic            select_ignored;
  logic            select_partition;
  logic            select_table;
  logic [2:0]      table_index;
  logic [1:0]      port_index;
  logic            length_invalid;

  logic [3:0]      partition_ack;
  logic            partition_error;
  logic [31:0]     partition_rdata;
  logic [1:0]      pending_port;
  logic [7:0][1:0] read_select;
  logic            read_data_valid;
  logic [31:0]     table_word;

  sync_2ff u_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (bridge_request),
    .q     (request_sync)
  );

  // Decode the held address
  assign select_enable    = hold_address[15:12] == 4'h0 && hold_address[11:2] == 10'h004;
  assign select_length    = hold_address[15:12] == 4'h0 && hold_address[11:5] == 7'h01;
  assign select_ignored   = hold_address[15:12] == 4'h0 && hold_address[11:4] == 8'h04;
  assign select_partition = hold_address[15:12] == 4'h1;
  assign select_table     = hold_address[15:13] == 3'b100;
  assign table_index      = select_table ? hold_address[12:10] : hold_address[4:2];
  assign port_index       = select_partition ? hold_address[11:10] : hold_address[3:2];
  assign length_invalid   = hold_wdata[31:11] != '0 || hold_wdata[10:0] == '0 || hold_wdata[10:0] > 11'd1024;

  // Register the partition responses in the band
  always_ff @(posedge clk) begin
    if (reset) begin
      partition_ack <= '0;
    end else begin
      partition_ack <= cfg_ack;
    end
  end

  always_ff @(posedge clk) begin
    partition_error <= cfg_error[pending_port];
    partition_rdata <= cfg_rdata[pending_port];
  end

  // Select the table word by AND-OR.
  // Each table half has a select register of its own, so that its 32 loads stay beside that table. A binary table select
  // fanned out to both ends of the band and set the top's worst setup path.
  always_comb begin
    table_word = '0;
    for (int table_number = 0; table_number < 8; table_number++) begin
      table_word |= read_data[table_number][63:32] & {32{read_select[table_number][1]}};
      table_word |= read_data[table_number][31:0] & {32{read_select[table_number][0]}};
    end
  end

  // Serve one access per request.
  // After a reset the state waits in ARM until the request is low, so that a request raised before the reset is never served.
  // An access whose request falls before it finishes is completed inside the band but never acknowledged.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= ARM;
      bridge_ack <= 1'b0;
      dropped <= 1'b0;
      table_enable <= '0;
      table_length <= '0;
      read_enable <= '0;
      cfg_valid <= '0;
      read_data_valid <= 1'b0;
    end else begin
      cfg_valid <= '0;
      read_enable <= '0;
      read_data_valid <= |read_enable;
      if (state != IDLE && !request_sync) begin
        dropped <= 1'b1;
      end
      case (state)
        ARM: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          dropped <= 1'b0;
          if (request_sync) begin
            ack_error <= 1'b0;
            ack_rdata <= '0;
            state <= FINISH;
            if (select_enable) begin
              if (hold_write) begin
                table_enable <= hold_wdata[7:0];
                if ((table_enable & ~hold_wdata[7:0]) != '0) begin
                  state <= WAIT_TABLES;
                end
              end else begin
                ack_rdata <= {24'h0, table_enable};
              end
            end else if (select_length) begin
              if (hold_write) begin
                if (table_enable[table_index] || length_invalid) begin
                  ack_error <= 1'b1;
                end else begin
                  table_length[table_index] <= hold_wdata[10:0];
                end
              end else begin
                ack_rdata <= {21'h0, table_length[table_index]};
              end
            end else if (select_ignored) begin
              ack_error <= hold_write;
              ack_rdata <= {16'h0, rx_ignored[port_index]};
            end else if (select_partition) begin
              cfg_valid[port_index] <= 1'b1;
              pending_port <= port_index;
              state <= WAIT_PARTITION;
            end else if (select_table && !hold_write && !table_enable[table_index]) begin
              read_enable[table_index] <= 1'b1;
              read_select <= '0;
              read_select[table_index][hold_address[2]] <= 1'b1;
              state <= WAIT_READ;
            end else begin
              ack_error <= 1'b1;
            end
          end
        end
        WAIT_TABLES: begin
          if ((table_reading & ~table_enable) == '0) begin
            state <= FINISH;
          end
        end
        WAIT_PARTITION: begin
          if (partition_ack[pending_port]) begin
            ack_error <= partition_error;
            ack_rdata <= partition_rdata;
            state <= FINISH;
          end
        end
        WAIT_READ: begin
          if (read_data_valid) begin
            ack_rdata <= table_word;
            state <= FINISH;
          end
        end
        FINISH: begin
          if (dropped || !request_sync) begin
            state <= IDLE;
          end else begin
            bridge_ack <= 1'b1;
            state <= ACK;
          end
        end
        ACK: begin
          if (!request_sync) begin
            bridge_ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= ARM;
        end
      endcase
    end
  end

  // Drive the partition bus and the table read address from registers
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync) begin
      cfg_write <= hold_write;
      cfg_addr <= {hold_address[9:2], 2'b00};
      cfg_wdata <= hold_wdata;
      read_address <= hold_address[9:3];
    end
  end

`ifndef SYNTHESIS
  // Hold the checks off until the first reset, because every flop starts at a random value
  logic checks_on;

  initial begin
    checks_on = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  // Check the two-cycle path from read_select into ack_rdata.
  // IDLE sets read_select beside read_enable, the table reads at the next edge, and WAIT_READ takes the selected word into
  // ack_rdata at the edge after that. The top's functional constraints give the path two core periods on this ground
  // (constraints/ilkn_switch/func.sdc), so read_select must not change at the edge before ack_rdata takes the table word.
  logic [7:0][1:0] read_select_last;

  always_ff @(posedge clk) begin
    read_select_last <= read_select;
    if (checks_on && !reset && state == WAIT_READ && read_data_valid) begin
      assert (read_select == read_select_last)
        else $error("switch_cfg_bridge_core: read_select changed one edge before ack_rdata took the table word");
    end
  end
`endif

endmodule
