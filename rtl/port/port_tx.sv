// Transmit stage

module port_tx #(
  parameter int STALL_LOOP = 8
) (
  input  logic         clk,
  input  logic         reset,

  input  logic         xbar_in_valid,
  input  logic [255:0] xbar_in_data,
  input  logic [5:0]   xbar_in_channel,
  input  logic         xbar_in_start,
  input  logic         xbar_in_end,
  input  logic [5:0]   xbar_in_bytes,
  input  logic         xbar_in_error,

  output logic         tx_valid,
  output logic [255:0] tx_data,
  output logic [7:0]   tx_channel,
  output logic         tx_start,
  output logic         tx_end,
  output logic [5:0]   tx_bytes,
  output logic         tx_error,
  input  logic         tx_ready,

  output logic         arb_tx_full,

  output logic         burst_event,
  output logic         error_event
);

  // The output register and the FIFO together hold two stall loops of words
  localparam int BUFFER_WORDS = 2 * STALL_LOOP;
  localparam int FIFO_DEPTH = BUFFER_WORDS - 1;
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int COUNT_BITS = $clog2(BUFFER_WORDS + 2);

  typedef struct packed {
    logic [255:0] data;
    logic [5:0]   channel;
    logic         start;
    logic         last;
    logic [5:0]   bytes;
    logic         error;
  } transmit_word_t;

  transmit_word_t              in_word;
  logic                        in_valid;
  transmit_word_t              fifo_word [FIFO_DEPTH];
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [COUNT_BITS-1:0]       fifo_count;
  logic                        fifo_filled;
  logic                        out_load;
  logic                        push;
  logic                        pop;
  logic [COUNT_BITS-1:0]       held_words;
  transmit_word_t              out_word;

  // Capture the crossbar words
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= xbar_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_word.data <= xbar_in_data;
    in_word.channel <= xbar_in_channel;
    in_word.start <= xbar_in_start;
    in_word.last <= xbar_in_end;
    in_word.bytes <= xbar_in_bytes;
    in_word.error <= xbar_in_error;
  end

  // Move words forward when the pins transfer or are empty.
  // tx_ready enters the load logic directly because the word moves at the edge where both are high.
  assign fifo_filled = fifo_count != '0;
  assign out_load = !tx_valid || tx_ready;
  assign pop = out_load && fifo_filled;
  assign push = in_valid && !(out_load && !fifo_filled);

  // Write every arriving word; the pointer advances only when the word is kept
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
        read_pointer <= (read_pointer == POINTER_BITS'(FIFO_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(FIFO_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      fifo_count <= fifo_count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Load the output register
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_valid <= 1'b0;
    end else if (out_load) begin
      tx_valid <= fifo_filled || in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_word <= fifo_filled ? fifo_word[read_pointer] : in_word;
    end
  end

  assign tx_data = out_word.data;
  assign tx_channel = {2'b00, out_word.channel};
  assign tx_start = out_word.start;
  assign tx_end = out_word.last;
  assign tx_bytes = out_word.bytes;
  assign tx_error = out_word.error;

  // Raise the flag at one loop below full
  assign held_words = fifo_count + COUNT_BITS'(tx_valid) + COUNT_BITS'(in_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      arb_tx_full <= 1'b0;
    end else begin
      arb_tx_full <= held_words >= COUNT_BITS'(STALL_LOOP);
    end
  end

  // Count bursts as their end words leave
  always_ff @(posedge clk) begin
    if (reset) begin
      burst_event <= 1'b0;
      error_event <= 1'b0;
    end else begin
      burst_event <= tx_valid && tx_ready && out_word.last;
      error_event <= tx_valid && tx_ready && out_word.last && out_word.error;
    end
  end

  // A word arriving at a full buffer means the stall loop is longer than STALL_LOOP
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

  overflow_check : assert property (@(posedge clk) disable iff (reset || !checks_on) !(push && !pop && fifo_count == COUNT_BITS'(FIFO_DEPTH)));
`endif

endmodule
