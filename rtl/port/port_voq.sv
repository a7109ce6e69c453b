// Virtual output queues

module port_voq #(
  parameter int DESC_DEPTH = 16
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             wr_valid,
  input  logic [255:0]     wr_data,
  input  logic [1:0]       wr_queue,
  input  logic [5:0]       wr_channel,
  input  logic             wr_start,
  input  logic             wr_end,
  input  logic [5:0]       wr_bytes,
  input  logic             wr_error,
  output logic [3:0]       voq_admit,

  input  logic [3:0][6:0]  threshold,
  output logic [3:0][6:0]  fill,
  output logic [3:0]       voq_above,
  output logic             voq_idle,
  input  logic             engine_idle,

  output logic [11:0]      arb_req_count,
  output logic [47:0]      arb_req_words,
  output logic [3:0]       arb_req_open,
  output logic [11:0]      arb_req_class,

  output logic             buf_write_enable,
  output logic             buf_write_bank,
  output logic [6:0]       buf_write_address,
  output logic [255:0]     buf_write_data,

  input  logic             pop,
  input  logic [1:0]       pop_queue,
  input  logic             read_word,
  input  logic [1:0]       read_queue,
  output logic [3:0]       head_valid,
  output logic [3:0]       head_complete,
  output logic [3:0][3:0]  head_words,
  output logic [3:0][5:0]  head_bytes,
  output logic [3:0]       head_error,
  output logic [3:0][5:0]  head_channel,
  output logic [3:0][5:0]  read_pointer,

  output logic [3:0]       stream_words,
  output logic             stream_end,
  output logic [5:0]       stream_bytes,
  output logic             stream_error,
  output logic [3:0]       commit_words
);

  localparam int INDEX_BITS = $clog2(DESC_DEPTH);
  localparam int COUNT_BITS = $clog2(DESC_DEPTH + 1);
  localparam int RING_WORDS = 64;
  localparam int BURST_WORDS = 8;

  typedef logic [INDEX_BITS-1:0] index_t;
  typedef logic [COUNT_BITS-1:0] count_t;

  // Step a descriptor index round the FIFO
  function automatic index_t index_add(input index_t index, input int step);
    int sum;
    sum = int'(index) + step;
    if (sum >= DESC_DEPTH) begin
      sum = sum - DESC_DEPTH;
    end
    return index_t'(sum);
  endfunction

  // Descriptor FIFOs
  logic [2:0]   desc_last [4][DESC_DEPTH];
  logic [5:0]   desc_bytes [4][DESC_DEPTH];
  logic         desc_error [4][DESC_DEPTH];
  logic [5:0]   desc_channel [4][DESC_DEPTH];
  index_t       head_index [4];
  index_t       tail_index [4];
  count_t       desc_count [4];
  count_t       complete_count [4];

  // Rings
  logic [5:0]   write_pointer [4];
  logic [5:0]   ring_read [4];
  logic [6:0]   fill_count [4];

  // Burst being written
  logic         stream_open;
  logic [1:0]   stream_queue;
  index_t       stream_index;
  logic         stream_popped;

  // Next state
  index_t       head_index_next [4];
  count_t       desc_count_next [4];
  count_t       complete_count_next [4];
  logic [6:0]   fill_next [4];
  logic         stream_open_next;
  logic         stream_popped_next;
  logic [1:0]   stream_queue_next;

  logic         head_is_stream [4];
  logic         pop_hits_stream;
  logic         popped_now;
  logic         closing;
  logic         completing;
  index_t       end_index;
  logic [3:0]   end_words;

  // Admit on the write stream
  logic         starting;
  assign starting = wr_valid && wr_start;
  assign closing = wr_valid && wr_end;
  assign end_index = wr_start ? tail_index[wr_queue] : stream_index;
  assign end_words = wr_start ? 4'd1 : stream_words + 4'd1;

  // Find an open burst at the head of its queue
  always_comb begin
    for (int queue = 0; queue < 4; queue++) begin
      head_is_stream[queue] = stream_open && !stream_popped && stream_queue == 2'(queue) && complete_count[queue] == '0;
    end
  end

  // Decide whether the burst that closes now still sits in its FIFO
  assign pop_hits_stream = pop && head_is_stream[pop_queue];
  assign popped_now = wr_start ? 1'b0 : (stream_popped || pop_hits_stream);
  assign completing = closing && !popped_now;

  // Queue counts
  always_comb begin
    for (int queue = 0; queue < 4; queue++) begin
      logic writes;
      logic reads;
      logic pops;
      logic pushes;
      logic pops_complete;
      writes = wr_valid && wr_queue == 2'(queue);
      reads = read_word && read_queue == 2'(queue);
      pushes = starting && wr_queue == 2'(queue);
      pops = pop && pop_queue == 2'(queue);
      pops_complete = pops && !head_is_stream[queue];
      head_index_next[queue] = pops ? index_add(head_index[queue], 1) : head_index[queue];
      desc_count_next[queue] = desc_count[queue] + count_t'(pushes) - count_t'(pops);
      complete_count_next[queue] = complete_count[queue] + count_t'(completing && wr_queue == 2'(queue)) - count_t'(pops_complete);
      fill_next[queue] = fill_count[queue] + 7'(writes) - 7'(reads);
    end
  end

  // Stream state after this cycle
  always_comb begin
    stream_open_next = stream_open;
    stream_popped_next = stream_popped || pop_hits_stream;
    stream_queue_next = stream_queue;
    if (starting) begin
      stream_open_next = !wr_end;
      stream_popped_next = 1'b0;
      stream_queue_next = wr_queue;
    end else if (closing) begin
      stream_open_next = 1'b0;
    end
  end

  // Update descriptors
  always_ff @(posedge clk) begin
    if (starting) begin
      desc_channel[wr_queue][tail_index[wr_queue]] <= wr_channel;
    end
    if (closing) begin
      desc_last[wr_queue][end_index] <= 3'(end_words - 4'd1);
      desc_bytes[wr_queue][end_index] <= wr_bytes;
      desc_error[wr_queue][end_index] <= wr_error;
    end
  end

  // Update queue pointers and counts
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int queue = 0; queue < 4; queue++) begin
        head_index[queue] <= '0;
        tail_index[queue] <= '0;
        desc_count[queue] <= '0;
        complete_count[queue] <= '0;
        write_pointer[queue] <= '0;
        ring_read[queue] <= '0;
        fill_count[queue] <= '0;
      end
    end else begin
      for (int queue = 0; queue < 4; queue++) begin
        head_index[queue] <= head_index_next[queue];
        desc_count[queue] <= desc_count_next[queue];
        complete_count[queue] <= complete_count_next[queue];
        fill_count[queue] <= fill_next[queue];
        if (starting && wr_queue == 2'(queue)) begin
          tail_index[queue] <= index_add(tail_index[queue], 1);
        end
        if (wr_valid && wr_queue == 2'(queue)) begin
          write_pointer[queue] <= write_pointer[queue] + 6'd1;
        end
        if (read_word && read_queue == 2'(queue)) begin
          ring_read[queue] <= ring_read[queue] + 6'd1;
        end
      end
    end
  end

  // Track the burst being written. commit_words lags stream_words by one cycle because a word
  // reaches the macro one edge after the write stage, and a read at that edge would meet the write.
  always_ff @(posedge clk) begin
    if (reset) begin
      stream_open <= 1'b0;
      stream_popped <= 1'b0;
      stream_queue <= '0;
      stream_index <= '0;
      stream_words <= '0;
      stream_end <= 1'b0;
      stream_bytes <= '0;
      stream_error <= 1'b0;
      commit_words <= '0;
    end else begin
      stream_open <= stream_open_next;
      stream_popped <= stream_popped_next;
      stream_queue <= stream_queue_next;
      commit_words <= stream_words;
      if (starting) begin
        stream_index <= tail_index[wr_queue];
      end
      if (wr_valid) begin
        stream_words <= end_words;
        stream_end <= wr_end;
        stream_bytes <= wr_bytes;
        stream_error <= wr_error;
      end
    end
  end

  // Register the buffer write
  always_ff @(posedge clk) begin
    if (reset) begin
      buf_write_enable <= 1'b0;
      buf_write_bank <= 1'b0;
      buf_write_address <= '0;
    end else begin
      buf_write_enable <= wr_valid;
      buf_write_bank <= wr_queue[1];
      buf_write_address <= {wr_queue[0], write_pointer[wr_queue]};
    end
  end

  // Load the write data every cycle without reset or enable, because buf_write_enable qualifies it
  always_ff @(posedge clk) begin
    buf_write_data <= wr_data;
  end

  // Present the head descriptors
  always_comb begin
    for (int queue = 0; queue < 4; queue++) begin
      head_valid[queue] = desc_count[queue] != '0;
      head_complete[queue] = !head_is_stream[queue];
      head_words[queue] = {1'b0, desc_last[queue][head_index[queue]]} + 4'd1;
      head_bytes[queue] = desc_bytes[queue][head_index[queue]];
      head_error[queue] = desc_error[queue][head_index[queue]];
      head_channel[queue] = desc_channel[queue][head_index[queue]];
      read_pointer[queue] = ring_read[queue];
      fill[queue] = fill_count[queue];
    end
  end

  // Requests to the arbiter
  logic [11:0] request_count_next;
  logic [47:0] request_words_next;
  logic [3:0]  request_open_next;
  logic [11:0] request_class_next;

  // Form the requests from the state after this cycle. Every term is prepared for both outcomes
  // of this cycle's pop and completion, then selected, to keep the pop off the long mux path.
  always_comb begin
    for (int queue = 0; queue < 4; queue++) begin
      logic       pops;
      logic       adds;
      logic       drops;
      logic [2:0] near_last [5];
      logic       near_valid [6];
      pops = pop && pop_queue == 2'(queue);
      adds = completing && wr_queue == 2'(queue);
      drops = pops && !head_is_stream[queue];
      for (int offset = 0; offset < 5; offset++) begin
        index_t entry;
        entry = index_add(head_index[queue], offset);
        near_last[offset] = adds && end_index == entry ? 3'(end_words - 4'd1) : desc_last[queue][entry];
      end
      for (int offset = 0; offset < 6; offset++) begin
        near_valid[offset] = complete_count[queue] > count_t'(offset);
      end
      for (int slot = 0; slot < 4; slot++) begin
        logic valid;
        if (adds && !drops) begin
          valid = slot == 0 ? 1'b1 : near_valid[slot-1];
        end else if (drops && !adds) begin
          valid = near_valid[slot+1];
        end else begin
          valid = near_valid[slot];
        end
        request_words_next[12*queue + 3*slot +: 3] = !valid ? 3'd0 : pops ? near_last[slot+1] : near_last[slot];
      end
      request_count_next[3*queue +: 3] = complete_count_next[queue] > count_t'(4) ? 3'd4 : 3'(complete_count_next[queue]);
      request_open_next[queue] = stream_open_next && !stream_popped_next && stream_queue_next == 2'(queue);
      request_class_next[3*queue +: 3] = fill_next[queue][6] ? 3'd7 : fill_next[queue][5:3];
    end
  end

  // Register the requests and the admission flags
  always_ff @(posedge clk) begin
    if (reset) begin
      arb_req_count <= '0;
      arb_req_words <= '0;
      arb_req_open <= '0;
      arb_req_class <= '0;
      voq_admit <= '1;
      voq_above <= '0;
      voq_idle <= 1'b0;
    end else begin
      arb_req_count <= request_count_next;
      arb_req_words <= request_words_next;
      arb_req_open <= request_open_next;
      arb_req_class <= request_class_next;
      voq_idle <= engine_idle && !stream_open;
      for (int queue = 0; queue < 4; queue++) begin
        voq_admit[queue] <= (fill_next[queue] <= 7'(RING_WORDS - BURST_WORDS)) && (desc_count_next[queue] < count_t'(DESC_DEPTH));
        voq_above[queue] <= fill_next[queue] > threshold[queue];
        if (desc_count[queue] != '0 || fill_count[queue] != '0) begin
          voq_idle <= 1'b0;
        end
      end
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

  // Check the receive stage against admission
  always_ff @(posedge clk) begin
    if (checks_on && !reset) begin
      assert (!(starting && !voq_admit[wr_queue]))
        else $error("port_voq: start word for queue %0d without admission", wr_queue);
      assert (!(wr_valid && !wr_start && !stream_open))
        else $error("port_voq: continuation word with no open burst");
      assert (!(starting && stream_open))
        else $error("port_voq: start word while a burst is open");
      assert (!(pop && desc_count[pop_queue] == '0))
        else $error("port_voq: pop of empty queue %0d", pop_queue);
      assert (!(read_word && fill_count[read_queue] == '0))
        else $error("port_voq: read of empty ring %0d", read_queue);
    end
  end
`endif

endmodule
