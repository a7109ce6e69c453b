// Configuration bridge, fabric side

module switch_cfg_bridge_fabric (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_in_reset,

  input  logic        access_start,
  input  logic        access_write,
  input  logic [15:2] access_address,
  input  logic [31:0] access_wdata,
  output logic        access_ready,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,

  output logic        bridge_request,
  output logic        hold_write,
  output logic [15:2] hold_address,
  output logic [31:0] hold_wdata,
  input  logic        bridge_ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata
);

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    REQUEST
  } state_t;

  state_t     state;
  logic       ack_sync;
  logic [1:0] settle_count;

  sync_2ff u_ack_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (bridge_ack),
    .q     (ack_sync)
  );

  // Run the four-phase handshake.
  // After a completed access SETTLE waits for the acknowledge to fall. After a reset or an abort it waits until ack_sync has
  // been low for four cycles in a row, because the core side can still raise the acknowledge of the cut access up to three
  // core cycles after the request falls, and that pulse takes three more fabric edges to reach ack_sync. One low sample would
  // let it complete the next access with the old response.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= SETTLE;
      settle_count <= '0;
      bridge_request <= 1'b0;
      access_done <= 1'b0;
      access_error <= 1'b0;
    end else begin
      access_done <= 1'b0;
      case (state)
        SETTLE: begin
          if (!ack_sync) begin
            if (settle_count == 2'd3) begin
              state <= IDLE;
            end else begin
              settle_count <= settle_count + 2'd1;
            end
          end else if (settle_count != 2'd3) begin
            settle_count <= '0;
          end
        end
        IDLE: begin
          if (access_start) begin
            bridge_request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (core_in_reset) begin
            bridge_request <= 1'b0;
            access_done <= 1'b1;
            access_error <= 1'b1;
            settle_count <= '0;
            state <= SETTLE;
          end else if (ack_sync) begin
            bridge_request <= 1'b0;
            access_done <= 1'b1;
            access_error <= ack_error;
            settle_count <= 2'd3;
            state <= SETTLE;
          end
        end
        default: begin
          state <= SETTLE;
        end
      endcase
    end
  end

  assign access_ready = state == IDLE;

  // Load the hold registers with the request.
  // They have no reset, so that a fabric reset never changes an access that the core side is still sampling.
  always_ff @(posedge clk) begin
    if (state == IDLE && access_start) begin
      hold_write <= access_write;
      hold_address <= access_address;
      hold_wdata <= access_wdata;
    end
  end

  // Capture the read data while the acknowledge qualifies it
  always_ff @(posedge clk) begin
    if (state == REQUEST && ack_sync) begin
      access_rdata <= ack_rdata;
    end
  end

endmodule
