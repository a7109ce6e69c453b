// Received calendar of one output

module fc_rx_calendar (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic [10:0] length,

  input  logic        cal_valid,
  input  logic        cal_first,
  input  logic [15:0] cal_status,

  output logic        read_enable,
  output logic [6:0]  read_address,
  input  logic [63:0] read_data,

  input  logic [3:0][5:0] lookup_channel,
  output logic [3:0]  lookup_status,
  output logic [15:0] ignored_count,
  output logic        reading
);

  logic        synced;
  logic [5:0]  word_index;
  logic        word_beyond;
  logic [5:0]  next_index;
  logic        next_beyond;
  logic [5:0]  last_word;
  logic [3:0]  last_slot;
  logic        in_length;
  logic        accept;
  logic        ignore;
  logic [15:0] slot_in_length;

  logic        second_pending;
  logic [7:0]  second_bits;
  logic [7:0]  second_mask;
  logic [7:0]  read_bits;
  logic [7:0]  read_mask;

  logic        read_second;
  logic        data_valid;
  logic        data_second;
  logic [7:0]  data_bits;
  logic [7:0]  data_mask;

  logic        row_valid;
  logic [63:0] channel_status;
  logic [3:0][5:0] lookup_request;
  logic [63:0] row_data;
  logic [7:0]  row_bits;
  logic [7:0]  row_mask;
  logic        row_second;
  logic [63:0] row_write;
  logic [63:0] row_status;
  logic [63:0] first_row_status;

  // Number the word from the latest first
  always_comb begin
    if (cal_first) begin
      next_index = '0;
      next_beyond = 1'b0;
    end else begin
      next_index = word_index + 6'd1;
      next_beyond = word_beyond || word_index == 6'd63;
    end
  end

  // Mark the slots of the word below the length
  assign {last_word, last_slot} = 10'(length - 11'd1);
  assign in_length = length != '0 && next_index <= last_word;

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      slot_in_length[slot] = next_index != last_word || 4'(slot) <= last_slot;
    end
  end

  assign accept = enable && cal_valid && (synced || cal_first) && !next_beyond && in_length;
  assign ignore = enable && cal_valid && !accept;

  // Track the calendar position
  always_ff @(posedge clk) begin
    if (reset || !enable) begin
      synced <= 1'b0;
      word_index <= '0;
      word_beyond <= 1'b0;
    end else if (cal_valid && (synced || cal_first)) begin
      synced <= 1'b1;
      word_index <= next_index;
      word_beyond <= next_beyond;
    end
  end

  // Count ignored words
  always_ff @(posedge clk) begin
    if (reset) begin
      ignored_count <= '0;
    end else if (ignore && ignored_count != 16'hffff) begin
      ignored_count <= ignored_count + 16'd1;
    end
  end

  // Read the two rows of an accepted word
  always_ff @(posedge clk) begin
    if (reset || !enable) begin
      read_enable <= 1'b0;
      second_pending <= 1'b0;
    end else if (second_pending) begin
      read_enable <= 1'b1;
      second_pending <= 1'b0;
    end else begin
      read_enable <= accept;
      second_pending <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (second_pending) begin
      read_address <= {read_address[6:1], 1'b1};
      read_second <= 1'b1;
      read_bits <= second_bits;
      read_mask <= second_mask;
    end else begin
      read_address <= {next_index, 1'b0};
      read_second <= 1'b0;
      read_bits <= cal_status[7:0];
      read_mask <= slot_in_length[7:0];
      second_bits <= cal_status[15:8];
      second_mask <= slot_in_length[15:8];
    end
  end

  // Align the slot bits with the read data
  always_ff @(posedge clk) begin
    if (reset || !enable) begin
      data_valid <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      data_valid <= read_enable;
      row_valid <= data_valid;
    end
  end

  // Load the row registers every cycle, because only a cycle with row_valid uses them
  always_ff @(posedge clk) begin
    data_second <= read_second;
    data_bits <= read_bits;
    data_mask <= read_mask;
    row_data <= read_data;
    row_second <= data_second;
    row_bits <= data_bits;
    row_mask <= data_mask;
  end

  // Decode the row into the channels it writes, the later slot winning
  always_comb begin
    row_write = '0;
    row_status = '0;
    for (int slot = 0; slot < 8; slot++) begin
      if (row_mask[slot] && row_data[8*slot+7]) begin
        row_write[row_data[8*slot +: 6]] = 1'b1;
        row_status[row_data[8*slot +: 6]] = row_bits[slot];
      end
    end
  end

  // Apply both rows of a word to the channel status in one cycle, the second row winning. The
  // first row only sets the status that the second row then overrides, so that no lookup sees a
  // channel with a lower slot's bit when a higher slot of the same word names it too.
  always_ff @(posedge clk) begin
    if (row_valid && !row_second) begin
      first_row_status <= (row_write & row_status) | (~row_write & channel_status);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !enable) begin
      channel_status <= '1;
    end else if (row_valid && row_second) begin
      channel_status <= (row_write & row_status) | (~row_write & first_row_status);
    end
  end

  // Answer each transmit calendar's status lookup
  always_ff @(posedge clk) begin
    lookup_request <= lookup_channel;
    for (int input_port = 0; input_port < 4; input_port++) begin
      lookup_status[input_port] <= channel_status[lookup_request[input_port]];
    end
  end

  assign reading = enable || read_enable || second_pending;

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

  // Check the calendar word spacing
  always_ff @(posedge clk) begin
    if (checks_on && !reset) begin
      assert (!(cal_valid && second_pending))
        else $error("fc_rx_calendar: calendar words closer than two cycles");
    end
  end
`endif

endmodule
