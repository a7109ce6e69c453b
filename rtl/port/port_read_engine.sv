// Buffer read engine

module port_read_engine (
  input  logic             clk,
  input  logic             reset,

  input  logic             arb_grant,
  input  logic [1:0]       arb_grant_queue,
  input  logic             arb_grant_open,
  input  logic             arb_first,
  input  logic             arb_run,
  output logic             arb_report,
  output logic [3:0]       arb_report_words,

  output logic             pop,
  output logic [1:0]       pop_queue,
  output logic             read_word,
  output logic [1:0]       read_queue,
  input  logic [3:0]       head_valid,
  input  logic [3:0]       head_complete,
  input  logic [3:0][3:0]  head_words,
  input  logic [3:0][5:0]  head_bytes,
  input  logic [3:0]       head_error,
  input  logic [3:0][5:0]  head_channel,
  input  logic [3:0][5:0]  read_pointer,
  input  logic [3:0]       stream_words,
  input  logic             stream_end,
  input  logic [5:0]       stream_bytes,
  input  logic             stream_error,
  input  logic [3:0]       commit_words,

  output logic             buf_read_enable,
  output logic             buf_read_bank,
  output logic [6:0]       buf_read_address,
  input  logic [255:0]     buf_read_data,
  output logic             engine_idle,

  output logic             xbar_out_valid,
  output logic [255:0]     xbar_out_data,
  output logic [1:0]       xbar_out_port,
  output logic [5:0]       xbar_out_channel,
  output logic             xbar_out_start,
  output logic             xbar_out_end,
  output logic [5:0]       xbar_out_bytes,
  output logic             xbar_out_error
);

  localparam logic [5:0] FULL_WORD_BYTES = 6'd32;

  // Capture the band's commands
  logic       grant_in;
  logic [1:0] grant_queue_in;
  logic       grant_open_in;
  logic       first_in;
  logic       run_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_in <= 1'b0;
      grant_queue_in <= '0;
      grant_open_in <= 1'b0;
      first_in <= 1'b0;
      run_in <= 1'b0;
    end else begin
      grant_in <= arb_grant;
      grant_queue_in <= arb_grant_queue;
      grant_open_in <= arb_grant_open;
      first_in <= arb_first;
      run_in <= arb_run;
    end
  end

  // Current burst
  logic       active;
  logic [1:0] burst_queue;
  logic       burst_open;
  logic [3:0] burst_total;
  logic [3:0] burst_count;
  logic [5:0] burst_channel;
  logic [5:0] burst_bytes;
  logic       burst_error;
  logic       report_pending;

  // Granted burst
  logic       new_complete;
  logic [3:0] new_words;
  assign new_complete = head_complete[grant_queue_in];
  assign new_words = head_words[grant_queue_in];

  // Read the current burst on a run, and a granted one on its first token. A run that comes with a
  // grant belongs to the burst already current, whose last word may still be due.
  logic       closes_now;
  logic       run_read;
  logic       first_read;
  logic [3:0] count_after;
  logic       current_done;
  assign closes_now = active && burst_open && stream_end;
  assign run_read = run_in && active && (!burst_open || burst_count < commit_words);
  assign first_read = grant_in && first_in && (new_complete || commit_words != '0);
  assign count_after = burst_count + 4'(run_read);
  assign current_done = closes_now ? count_after == stream_words : !burst_open && count_after == burst_total;

  // Describe the word read now
  logic       read_end;
  logic [5:0] read_channel;
  logic [5:0] read_bytes;
  logic       read_error;

  always_comb begin
    if (first_read) begin
      read_queue = grant_queue_in;
      read_end = new_complete && new_words == 4'd1;
      read_channel = head_channel[grant_queue_in];
      read_bytes = head_bytes[grant_queue_in];
      read_error = head_error[grant_queue_in];
    end else begin
      read_queue = burst_queue;
      read_end = !burst_open && burst_count + 4'd1 == burst_total;
      read_channel = burst_channel;
      read_bytes = burst_bytes;
      read_error = burst_error;
    end
  end

  assign read_word = run_read || first_read;
  assign pop = grant_in;
  assign pop_queue = grant_queue_in;

  // Drive the macro read port
  assign buf_read_enable = read_word;
  assign buf_read_bank = read_queue[1];
  assign buf_read_address = {read_queue[0], read_pointer[read_queue]};

  // Report the unread words of an open booking once its length is known
  logic       report_now;
  logic [3:0] report_words_now;

  always_comb begin
    report_now = 1'b0;
    report_words_now = '0;
    if (grant_in && grant_open_in && new_complete) begin
      report_now = 1'b1;
      report_words_now = new_words - 4'(first_read);
    end else if (report_pending && closes_now) begin
      report_now = 1'b1;
      report_words_now = stream_words - count_after;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arb_report <= 1'b0;
      arb_report_words <= '0;
    end else begin
      arb_report <= report_now;
      arb_report_words <= report_words_now;
    end
  end

  // Advance the current burst or load the granted one
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      burst_queue <= '0;
      burst_open <= 1'b0;
      burst_total <= '0;
      burst_count <= '0;
      burst_channel <= '0;
      burst_bytes <= '0;
      burst_error <= 1'b0;
      report_pending <= 1'b0;
    end else if (grant_in) begin
      active <= !(new_complete && new_words == 4'(first_read));
      burst_queue <= grant_queue_in;
      burst_open <= !new_complete;
      burst_total <= new_words;
      burst_count <= 4'(first_read);
      burst_channel <= head_channel[grant_queue_in];
      burst_bytes <= head_bytes[grant_queue_in];
      burst_error <= head_error[grant_queue_in];
      report_pending <= grant_open_in && !new_complete;
    end else begin
      burst_count <= count_after;
      if (current_done) begin
        active <= 1'b0;
      end
      if (closes_now) begin
        burst_open <= 1'b0;
        burst_total <= stream_words;
        burst_bytes <= stream_bytes;
        burst_error <= stream_error;
        report_pending <= 1'b0;
      end
    end
  end

  // Carry the word's fields alongside the macro read
  logic       stage_valid;
  logic [1:0] stage_port;
  logic [5:0] stage_channel;
  logic       stage_start;
  logic       stage_end;
  logic [5:0] stage_bytes;
  logic       stage_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_port <= '0;
      stage_channel <= '0;
      stage_start <= 1'b0;
      stage_end <= 1'b0;
      stage_bytes <= '0;
      stage_error <= 1'b0;
    end else begin
      stage_valid <= read_word;
      if (read_word) begin
        stage_port <= read_queue;
        stage_channel <= read_channel;
        stage_start <= first_read || burst_count == '0;
        stage_end <= read_end;
        stage_bytes <= read_end ? read_bytes : FULL_WORD_BYTES;
        stage_error <= read_end && read_error;
      end
    end
  end

  // Register the crossbar output
  always_ff @(posedge clk) begin
    if (reset) begin
      xbar_out_valid <= 1'b0;
      xbar_out_port <= '0;
      xbar_out_channel <= '0;
      xbar_out_start <= 1'b0;
      xbar_out_end <= 1'b0;
      xbar_out_bytes <= '0;
      xbar_out_error <= 1'b0;
    end else begin
      xbar_out_valid <= stage_valid;
      if (stage_valid) begin
        xbar_out_port <= stage_port;
        xbar_out_channel <= stage_channel;
        xbar_out_start <= stage_start;
        xbar_out_end <= stage_end;
        xbar_out_bytes <= stage_bytes;
        xbar_out_error <= stage_error;
      end
    end
  end

  // Load the data every cycle without reset or enable, because xbar_out_valid qualifies it
  always_ff @(posedge clk) begin
    xbar_out_data <= buf_read_data;
  end

  assign engine_idle = !active && !grant_in && !stage_valid && !xbar_out_valid;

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

  // Check the band's commands against the queues
  always_ff @(posedge clk) begin
    if (checks_on && !reset) begin
      assert (!(grant_in && !head_valid[grant_queue_in]))
        else $error("port_read_engine: grant for empty queue %0d", grant_queue_in);
      assert (!(first_in && (!grant_in || run_in)))
        else $error("port_read_engine: first token without a grant or with a run");
      assert (!(grant_in && active && !current_done))
        else $error("port_read_engine: grant while burst on queue %0d still has words", burst_queue);
      assert (!(run_in && active && !burst_open && !run_read))
        else $error("port_read_engine: token lost on a burst of known length");
      assert (!(first_in && grant_in && new_complete && !first_read))
        else $error("port_read_engine: first token lost on a complete burst");
    end
  end
`endif

endmodule
