// Receive stage

module port_rx (
  input  logic         clk,
  input  logic         reset,

  input  logic         rx_valid,
  input  logic [255:0] rx_data,
  input  logic [7:0]   rx_channel,
  input  logic         rx_start,
  input  logic         rx_end,
  input  logic [5:0]   rx_bytes,
  output logic         rx_ready,

  output logic [5:0]   lookup_channel,
  input  logic [8:0]   lookup_entry,

  output logic         wr_valid,
  output logic [255:0] wr_data,
  output logic [1:0]   wr_queue,
  output logic [5:0]   wr_channel,
  output logic         wr_start,
  output logic         wr_end,
  output logic [5:0]   wr_bytes,
  output logic         wr_error,
  input  logic [3:0]   voq_admit,

  input  logic         admit_hold,
  output logic         burst_open,

  output logic         burst_event,
  output logic         dropped_event,
  output logic         truncated_event,
  output logic         discarded_event
);

  localparam int SKID_DEPTH = 2;
  localparam int TIMEOUT_CYCLES = 64;

  typedef struct packed {
    logic [255:0] data;
    logic [7:0]   channel;
    logic         start;
    logic         last;
    logic [5:0]   bytes;
  } receive_word_t;

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_OPEN,
    MODE_DROP,
    MODE_DISCARD
  } receive_mode_t;

  receive_word_t pin_word;
  logic          pin_valid;
  logic          ready_seen;
  logic          in_valid;

  receive_word_t skid_word [SKID_DEPTH];
  logic          skid_read_pointer;
  logic          skid_write_pointer;
  logic [1:0]    skid_count;
  logic [1:0]    skid_count_next;
  logic          skid_push;
  logic          skid_pop;
  logic          head_from_skid;
  logic          head_valid;
  receive_word_t head;

  receive_mode_t mode;
  receive_mode_t mode_next;
  logic [2:0]    word_count;
  logic [2:0]    word_count_next;
  logic [1:0]    open_queue;
  logic [1:0]    open_queue_next;
  logic [5:0]    open_channel;
  logic [5:0]    open_channel_next;
  logic [6:0]    idle_cycles;
  logic          timed_out;

  logic          stage_free;
  logic          pop;
  logic          emit;
  logic          emit_filler;
  logic          emit_start;
  logic          emit_last;
  logic          emit_error;
  logic [5:0]    emit_bytes;
  logic [1:0]    emit_queue;
  logic [5:0]    emit_channel;
  logic          channel_accepted;
  logic          bytes_invalid;
  logic          count_burst;
  logic          count_dropped;
  logic          count_truncated;
  logic          count_discarded;

  logic          stage_valid;
  logic          stage_admitted;
  logic          start_held;

  // Capture the pins
  always_ff @(posedge clk) begin
    pin_valid <= rx_valid;
    pin_word.data <= rx_data;
    pin_word.channel <= rx_channel;
    pin_word.start <= rx_start;
    pin_word.last <= rx_end;
    pin_word.bytes <= rx_bytes;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= rx_ready;
    end
  end

  assign in_valid = pin_valid & ready_seen;

  // Select the oldest word
  assign head_from_skid = skid_count != 2'd0;
  assign head_valid = head_from_skid | in_valid;
  assign head = head_from_skid ? skid_word[skid_read_pointer] : pin_word;
  assign lookup_channel = head.channel[5:0];

  // Count idle cycles since the last accepted word, from zero at the admission of a held start word
  always_ff @(posedge clk) begin
    if (reset || in_valid || start_held) begin
      idle_cycles <= '0;
    end else if (ready_seen && idle_cycles != 7'(TIMEOUT_CYCLES)) begin
      idle_cycles <= idle_cycles + 7'd1;
    end
  end

  assign timed_out = idle_cycles == 7'(TIMEOUT_CYCLES);

  // Classify the head word
  assign channel_accepted = head.channel[7:6] == 2'b00 && lookup_entry[8];
  assign bytes_invalid = head.bytes == 6'd0 || head.bytes > 6'd32;

  always_comb begin
    pop = 1'b0;
    emit = 1'b0;
    emit_filler = 1'b0;
    emit_start = 1'b0;
    emit_last = 1'b0;
    emit_error = 1'b0;
    emit_bytes = 6'd32;
    emit_queue = open_queue;
    emit_channel = open_channel;
    mode_next = mode;
    word_count_next = word_count;
    open_queue_next = open_queue;
    open_channel_next = open_channel;
    count_burst = 1'b0;
    count_dropped = 1'b0;
    count_truncated = 1'b0;
    count_discarded = 1'b0;

    if (stage_free && head_valid) begin
      if (head.start && mode == MODE_OPEN) begin
        // Close the open burst with a filler first; the start word waits a cycle
        emit = 1'b1;
        emit_filler = 1'b1;
        emit_last = 1'b1;
        emit_error = 1'b1;
        count_truncated = 1'b1;
        mode_next = MODE_IDLE;
      end else if (head.start) begin
        pop = 1'b1;
        word_count_next = 3'd1;
        if (!channel_accepted) begin
          count_dropped = 1'b1;
          mode_next = MODE_DROP;
          if (head.last) begin
            mode_next = MODE_IDLE;
          end
        end else begin
          emit = 1'b1;
          emit_start = 1'b1;
          emit_queue = lookup_entry[7:6];
          emit_channel = lookup_entry[5:0];
          open_queue_next = lookup_entry[7:6];
          open_channel_next = lookup_entry[5:0];
          count_burst = 1'b1;
          if (head.last) begin
            emit_last = 1'b1;
            emit_error = bytes_invalid;
            emit_bytes = bytes_invalid ? 6'd32 : head.bytes;
            mode_next = MODE_IDLE;
          end else begin
            mode_next = MODE_OPEN;
          end
        end
      end else begin
        pop = 1'b1;
        word_count_next = word_count + 3'd1;
        case (mode)
          MODE_OPEN: begin
            emit = 1'b1;
            if (head.last) begin
              emit_last = 1'b1;
              emit_error = bytes_invalid;
              emit_bytes = bytes_invalid ? 6'd32 : head.bytes;
              mode_next = MODE_IDLE;
            end else if (word_count == 3'd7) begin
              emit_last = 1'b1;
              emit_error = 1'b1;
              count_truncated = 1'b1;
              mode_next = MODE_DISCARD;
            end
          end
          MODE_DROP: begin
            if (head.last || word_count == 3'd7) begin
              mode_next = MODE_IDLE;
            end
          end
          MODE_DISCARD: begin
            count_discarded = 1'b1;
            if (head.last) begin
              mode_next = MODE_IDLE;
            end
          end
          default: begin
            count_discarded = 1'b1;
          end
        endcase
      end
    end else if (stage_free && mode == MODE_OPEN && timed_out) begin
      emit = 1'b1;
      emit_filler = 1'b1;
      emit_last = 1'b1;
      emit_error = 1'b1;
      count_truncated = 1'b1;
      mode_next = MODE_DISCARD;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= MODE_IDLE;
      word_count <= '0;
      open_queue <= '0;
      open_channel <= '0;
    end else begin
      mode <= mode_next;
      word_count <= word_count_next;
      open_queue <= open_queue_next;
      open_channel <= open_channel_next;
    end
  end

  // Hold unclassified words in the skid buffer
  assign skid_push = in_valid && !(pop && !head_from_skid);
  assign skid_pop = pop && head_from_skid;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_word[skid_write_pointer] <= pin_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= '0;
      skid_read_pointer <= 1'b0;
      skid_write_pointer <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_pop) begin
        skid_read_pointer <= ~skid_read_pointer;
      end
      if (skid_push) begin
        skid_write_pointer <= ~skid_write_pointer;
      end
    end
  end

  // Lower ready while the next accepted word might not fit, and while the stage holds a start word
  // that is not admitted, for room or for a BIST run
  always_ff @(posedge clk) begin
    if (reset) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= !start_held && 3'(skid_count_next) + 3'(rx_ready) <= 3'(SKID_DEPTH - 1);
    end
  end

  // Present the classified word to the queues
  assign stage_admitted = !wr_start || (voq_admit[wr_queue] && !admit_hold);
  assign wr_valid = stage_valid & stage_admitted;
  assign stage_free = !stage_valid || stage_admitted;
  assign start_held = stage_valid && !stage_admitted;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (stage_free) begin
      stage_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_free) begin
      wr_data <= emit_filler ? '0 : head.data;
      wr_queue <= emit_queue;
      wr_channel <= emit_channel;
      wr_start <= emit_start;
      wr_end <= emit_last;
      wr_bytes <= emit_bytes;
      wr_error <= emit_error;
    end
  end

  // Track the admitted burst that is still open
  always_ff @(posedge clk) begin
    if (reset) begin
      burst_open <= 1'b0;
    end else if (wr_valid) begin
      burst_open <= !wr_end;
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

  skid_overflow_check : assert property (@(posedge clk) disable iff (reset || !checks_on) skid_count <= 2'(SKID_DEPTH));
`endif

  // Register the counter events
  always_ff @(posedge clk) begin
    if (reset) begin
      burst_event <= 1'b0;
      dropped_event <= 1'b0;
      truncated_event <= 1'b0;
      discarded_event <= 1'b0;
    end else begin
      burst_event <= count_burst;
      dropped_event <= count_dropped;
      truncated_event <= count_truncated;
      discarded_event <= count_discarded;
    end
  end

endmodule
