// Calendar pass-through

module port_cal (
  input  logic        clk,
  input  logic        reset,

  input  logic        cal_rx_valid,
  input  logic        cal_rx_first,
  input  logic [15:0] cal_rx_status,

  output logic        fc_cal_rx_valid,
  output logic        fc_cal_rx_first,
  output logic [15:0] fc_cal_rx_status,

  input  logic        fc_cal_tx_valid,
  input  logic        fc_cal_tx_first,
  input  logic [15:0] fc_cal_tx_status,
  output logic        fc_cal_tx_ready,

  output logic        cal_tx_valid,
  output logic        cal_tx_first,
  output logic [15:0] cal_tx_status,
  input  logic        cal_tx_ready
);

  // Eight words of storage: the output register and a FIFO of seven
  localparam int STORE_WORDS = 8;
  localparam int FIFO_DEPTH = STORE_WORDS - 1;
  localparam int READY_FREE_WORDS = 5;

  logic        rx_valid_q;
  logic        rx_first_q;
  logic [15:0] rx_status_q;

  logic        in_valid;
  logic [16:0] in_word;
  logic [16:0] fifo_word [FIFO_DEPTH];
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [3:0]  fifo_count;
  logic        fifo_filled;
  logic        out_load;
  logic        push;
  logic        pop;
  logic [3:0]  held_words;

  // Register the received calendar at the outer edge and again at the inner edge
  always_ff @(posedge clk) begin
    if (reset) begin
      rx_valid_q <= 1'b0;
      fc_cal_rx_valid <= 1'b0;
    end else begin
      rx_valid_q <= cal_rx_valid;
      fc_cal_rx_valid <= rx_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_first_q <= 1'b0;
      rx_status_q <= '0;
      fc_cal_rx_first <= 1'b0;
      fc_cal_rx_status <= '0;
    end else begin
      rx_first_q <= cal_rx_first;
      rx_status_q <= cal_rx_status;
      fc_cal_rx_first <= rx_first_q;
      fc_cal_rx_status <= rx_status_q;
    end
  end

  // Capture the transmit calendar words from the band
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fc_cal_tx_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_word <= {fc_cal_tx_first, fc_cal_tx_status};
  end

  // Queue them for the pins
  assign fifo_filled = fifo_count != 4'd0;
  assign out_load = !cal_tx_valid || cal_tx_ready;
  assign pop = out_load && fifo_filled;
  assign push = in_valid && !(out_load && !fifo_filled);

  always_ff @(posedge clk) begin
    if (in_valid) begin
      fifo_word[write_pointer] <= in_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= (read_pointer == 3'(FIFO_DEPTH - 1)) ? '0 : read_pointer + 3'd1;
      end
      if (push) begin
        write_pointer <= (write_pointer == 3'(FIFO_DEPTH - 1)) ? '0 : write_pointer + 3'd1;
      end
      fifo_count <= fifo_count + 4'(push) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cal_tx_valid <= 1'b0;
    end else if (out_load) begin
      cal_tx_valid <= fifo_filled || in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cal_tx_first <= 1'b0;
      cal_tx_status <= '0;
    end else if (out_load) begin
      {cal_tx_first, cal_tx_status} <= fifo_filled ? fifo_word[read_pointer] : in_word;
    end
  end

  // Tell the band it may send while five words are free
  assign held_words = fifo_count + 4'(cal_tx_valid) + 4'(in_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      fc_cal_tx_ready <= 1'b0;
    end else begin
      fc_cal_tx_ready <= held_words <= 4'(STORE_WORDS - READY_FREE_WORDS);
    end
  end

`ifndef SYNTHESIS
  // Hold the check off until the first reset, because every flop starts at a random value
  logic checks_on;

  initial begin
    checks_on = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  overflow_check : assert property (@(posedge clk) disable iff (reset || !checks_on) !(push && !pop && fifo_count == 4'(FIFO_DEPTH)));
`endif

endmodule
