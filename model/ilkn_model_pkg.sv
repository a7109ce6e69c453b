// Switch reference model

package ilkn_model_pkg;

  localparam int PORTS = 4;
  localparam int CHANNELS = 64;
  localparam int TABLES = 8;
  localparam int TABLE_ROWS = 128;
  localparam int BURST_WORDS = 8;
  localparam int LINK_TIMEOUT = 64;
  localparam int COUNTER_MAX = 65535;

  // Calendar settling times in clk_core cycles. A status or remap change is allowed one scan of
  // 64 channels plus 48 cycles of pipeline, and a queue crossing its threshold is allowed 24 cycles
  // from the receive edge of the crossing word to the transmit calendar pins.
  localparam int STATUS_SETTLE = 112;
  localparam int QUEUE_SETTLE = 24;

  // Words that may still leave a transmit calendar after its disable is acknowledged
  localparam int CAL_DRAIN_WORDS = 10;

  localparam logic [31:0] ID_VALUE = 32'h494C_4B04;

  // Change time of a status that a slot of unknown contents may have set
  localparam longint STATUS_UNKNOWN = 64'h3FFF_FFFF_FFFF_FFFF;

  typedef struct packed {
    logic [255:0] data;
    logic [7:0] channel;
    logic start;
    logic last;
    logic [5:0] bytes;
    logic error;
  } word_t;

  typedef enum int {RX_IDLE, RX_OPEN, RX_DROP, RX_DISCARD} rx_state_e;
  typedef enum int {QUEUE_LOW, QUEUE_HIGH, QUEUE_UNKNOWN} queue_state_e;
  typedef enum int {TABLE_OFF, TABLE_ON, TABLE_CHANGING} table_state_e;

  class burst_c;
    int source;
    int source_channel;
    int destination;
    logic [5:0] channel;
    word_t words[$];
    bit closed;
    longint first_cycle;
  endclass

  class switch_model;

    // Configuration mirror
    logic [31:0] remap[PORTS][CHANNELS];
    longint remap_changed[PORTS][CHANNELS];
    int threshold[PORTS][PORTS];

    // Counters
    int rx_bursts[PORTS];
    int rx_dropped[PORTS];
    int rx_truncated[PORTS];
    int rx_discarded[PORTS];
    int tx_bursts[PORTS];
    int tx_errors[PORTS];
    int fc_rx_ignored[PORTS];

    // Receive stage
    rx_state_e rx_state[PORTS];
    burst_c rx_burst[PORTS];
    int rx_count[PORTS];
    int rx_quiet[PORTS];

    // Bursts waiting per output, source port and source channel
    burst_c pending[PORTS * PORTS * CHANNELS][$];
    burst_c out_burst[PORTS];
    int out_index[PORTS];
    int out_queue[PORTS];
    int last_source[PORTS];

    // Statistics
    longint words_in[PORTS];
    longint words_out[PORTS];
    longint bursts_out[PORTS];
    int worst_latency;

    // Flow-control tables and state
    logic [63:0] table_row[TABLES][TABLE_ROWS];
    bit table_known[TABLES][TABLE_ROWS][2];
    table_state_e table_state[TABLES];
    int fc_length[TABLES];
    bit status[PORTS][CHANNELS];
    longint status_changed[PORTS][CHANNELS];
    int cal_rx_index[PORTS];
    bit cal_rx_seen_first[PORTS];
    int cal_tx_index[PORTS];
    bit cal_tx_restart[PORTS];
    int cal_tx_drain[PORTS];
    longint cal_tx_words[PORTS];
    longint cal_tx_checked_bits[PORTS];
    queue_state_e queue_state[PORTS][PORTS];
    int queue_reaction[PORTS][PORTS];
    longint queue_changed[PORTS][PORTS];

    function new();
      tables_unknown();
      worst_latency = 0;
      core_reset(0);
    endfunction

    // Core reset

    function void core_reset(longint now);
      for (int p = 0; p < PORTS; p++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          remap[p][c] = '0;
          remap_changed[p][c] = now;
          status[p][c] = 1'b1;
          status_changed[p][c] = now;
        end
        for (int q = 0; q < PORTS; q++) begin
          threshold[p][q] = 32;
          queue_state[p][q] = QUEUE_LOW;
          queue_reaction[p][q] = -1;
          queue_changed[p][q] = now;
        end
        rx_bursts[p] = 0;
        rx_dropped[p] = 0;
        rx_truncated[p] = 0;
        rx_discarded[p] = 0;
        tx_bursts[p] = 0;
        tx_errors[p] = 0;
        fc_rx_ignored[p] = 0;
        rx_state[p] = RX_IDLE;
        rx_burst[p] = null;
        rx_count[p] = 0;
        rx_quiet[p] = 0;
        out_burst[p] = null;
        out_index[p] = 0;
        cal_rx_index[p] = 0;
        cal_rx_seen_first[p] = 0;
        cal_tx_index[p] = 0;
        cal_tx_restart[p] = 1;
        cal_tx_drain[p] = 0;
      end
      for (int k = 0; k < PORTS * PORTS * CHANNELS; k++)
        pending[k].delete();
      for (int t = 0; t < TABLES; t++) begin
        table_state[t] = TABLE_OFF;
        fc_length[t] = 0;
      end
    endfunction

    // Table contents are unknown at power-up and after a BIST run
    function void tables_unknown();
      for (int t = 0; t < TABLES; t++)
        for (int r = 0; r < TABLE_ROWS; r++) begin
          table_row[t][r] = '0;
          table_known[t][r][0] = 0;
          table_known[t][r][1] = 0;
        end
    endfunction

    static function int bump(int value);
      return (value < COUNTER_MAX) ? value + 1 : value;
    endfunction

    function int queue_key(int destination, int source, int source_channel);
      return (destination * PORTS + source) * CHANNELS + source_channel;
    endfunction

    // Receive stage rules

    function void append(int port, word_t word);
      rx_burst[port].words.push_back(word);
      words_in[port]++;
    endfunction

    function void close_filler(int port);
      word_t filler;
      filler = '0;
      filler.channel = {2'b00, rx_burst[port].channel};
      filler.last = 1'b1;
      filler.bytes = 6'd32;
      filler.error = 1'b1;
      append(port, filler);
      rx_burst[port].closed = 1;
      rx_truncated[port] = bump(rx_truncated[port]);
    endfunction

    function word_t end_word(word_t word, logic [5:0] channel);
      word_t out;
      out = word;
      out.channel = {2'b00, channel};
      out.start = 1'b0;
      out.error = 1'b0;
      if (!word.last) begin
        out.bytes = 6'd32;
      end else if (word.bytes == 0 || word.bytes > 32) begin
        out.bytes = 6'd32;
        out.error = 1'b1;
      end
      return out;
    endfunction

    function void start_burst(int port, word_t word, longint cycle);
      int channel;
      logic [31:0] entry;
      burst_c burst;
      word_t first;
      channel = int'(word.channel);
      entry = (channel < CHANNELS) ? remap[port][channel] : '0;

      // Drop a burst with no enabled remap entry
      if (channel >= CHANNELS || !entry[16]) begin
        rx_dropped[port] = bump(rx_dropped[port]);
        rx_state[port] = word.last ? RX_IDLE : RX_DROP;
        rx_count[port] = 1;
        return;
      end

      // Admit the burst
      rx_bursts[port] = bump(rx_bursts[port]);
      burst = new();
      burst.source = port;
      burst.source_channel = channel;
      burst.destination = int'(entry[9:8]);
      burst.channel = entry[5:0];
      burst.first_cycle = cycle;
      pending[queue_key(burst.destination, port, channel)].push_back(burst);
      rx_burst[port] = burst;
      first = end_word(word, burst.channel);
      first.start = 1'b1;
      append(port, first);
      rx_count[port] = 1;
      if (word.last) begin
        burst.closed = 1;
        rx_state[port] = RX_IDLE;
      end else begin
        rx_state[port] = RX_OPEN;
      end
    endfunction

    function void rx_word(int port, word_t word, longint cycle);
      word_t next;
      rx_quiet[port] = 0;

      // Start word closes whatever is open
      if (word.start) begin
        if (rx_state[port] == RX_OPEN)
          close_filler(port);
        start_burst(port, word, cycle);
        return;
      end

      case (rx_state[port])
        RX_IDLE: begin
          rx_discarded[port] = bump(rx_discarded[port]);
        end
        RX_DROP: begin
          rx_count[port]++;
          if (word.last || rx_count[port] == BURST_WORDS)
            rx_state[port] = RX_IDLE;
        end
        RX_DISCARD: begin
          rx_discarded[port] = bump(rx_discarded[port]);
          if (word.last)
            rx_state[port] = RX_IDLE;
        end
        RX_OPEN: begin
          rx_count[port]++;
          next = end_word(word, rx_burst[port].channel);
          if (word.last) begin
            append(port, next);
            rx_burst[port].closed = 1;
            rx_state[port] = RX_IDLE;
          end else if (rx_count[port] == BURST_WORDS) begin
            next.last = 1'b1;
            next.error = 1'b1;
            next.bytes = 6'd32;
            append(port, next);
            rx_burst[port].closed = 1;
            rx_truncated[port] = bump(rx_truncated[port]);
            rx_state[port] = RX_DISCARD;
          end else begin
            append(port, next);
          end
        end
        default: ;
      endcase
    endfunction

    // Count a cycle with rx_ready high and no word, for the link timeout
    function void rx_quiet_cycle(int port);
      if (rx_state[port] != RX_OPEN)
        return;
      rx_quiet[port]++;
      if (rx_quiet[port] == LINK_TIMEOUT) begin
        close_filler(port);
        rx_state[port] = RX_DISCARD;
      end
    endfunction

    // Transmit check

    function string describe(word_t word);
      return $sformatf("data %h.. ch %0d start %0d end %0d bytes %0d err %0d",
                       word.data[31:0], word.channel, word.start, word.last, word.bytes, word.error);
    endfunction

    function string find_misplaced(word_t word);
      for (int k = 0; k < PORTS * PORTS * CHANNELS; k++)
        foreach (pending[k][n])
          if (pending[k][n].words.size() > 0 && pending[k][n].words[0].data == word.data)
            return $sformatf("burst from port %0d channel %0d for output %0d, position %0d in its queue",
                             pending[k][n].source, pending[k][n].source_channel,
                             pending[k][n].destination, n);
      return "no burst of the model";
    endfunction

    function string tx_word(int port, word_t word, longint cycle);
      burst_c burst;
      word_t expected;
      int latency;
      words_out[port]++;

      // Start word picks the head of one of this output's queues
      if (word.start) begin
        if (out_burst[port] != null)
          return $sformatf("start inside a burst (word %0d of burst from port %0d channel %0d)",
                           out_index[port], out_burst[port].source, out_burst[port].source_channel);
        for (int source = 0; source < PORTS; source++)
          for (int channel = 0; channel < CHANNELS; channel++) begin
            int key;
            key = queue_key(port, source, channel);
            if (pending[key].size() > 0 && pending[key][0].words.size() > 0 &&
                pending[key][0].words[0] == word) begin
              out_burst[port] = pending[key][0];
              out_queue[port] = key;
              out_index[port] = 0;
            end
          end
        if (out_burst[port] == null)
          return $sformatf("unexpected start word (%s), matches %s", describe(word),
                           find_misplaced(word));
        last_source[port] = out_burst[port].source;
        latency = int'(cycle - out_burst[port].first_cycle);
        if (latency > worst_latency)
          worst_latency = latency;
      end else if (out_burst[port] == null) begin
        return $sformatf("word without a start (%s)", describe(word));
      end

      // Compare the word with the burst as received so far
      burst = out_burst[port];
      if (out_index[port] >= burst.words.size())
        return $sformatf("word %0d of burst from port %0d channel %0d leaves before it was received or after its end (%s)",
                         out_index[port], burst.source, burst.source_channel, describe(word));
      expected = burst.words[out_index[port]];
      if (word != expected)
        return $sformatf("word %0d of burst from port %0d channel %0d: got %s, expected %s",
                         out_index[port], burst.source, burst.source_channel,
                         describe(word), describe(expected));
      if (word.data[255:32] != expected.data[255:32])
        return "data mismatch above bit 31";
      out_index[port]++;

      // Retire the burst at its end word
      if (word.last) begin
        void'(pending[out_queue[port]].pop_front());
        out_burst[port] = null;
        bursts_out[port]++;
        tx_bursts[port] = bump(tx_bursts[port]);
        if (word.error)
          tx_errors[port] = bump(tx_errors[port]);
      end
      return "";
    endfunction

    function int bursts_pending();
      int count;
      count = 0;
      for (int k = 0; k < PORTS * PORTS * CHANNELS; k++)
        count += pending[k].size();
      return count;
    endfunction

    function string pending_report();
      string text;
      text = "";
      for (int k = 0; k < PORTS * PORTS * CHANNELS; k++)
        foreach (pending[k][n])
          text = {text, $sformatf(" [out %0d from %0d ch %0d, %0d words%s]",
                                  pending[k][n].destination, pending[k][n].source,
                                  pending[k][n].source_channel, pending[k][n].words.size(),
                                  pending[k][n].closed ? "" : " open")};
      return text;
    endfunction

    // Received calendar

    function bit status_of(int port, int channel);
      if (table_state[2 * port] != TABLE_ON)
        return 1'b1;
      return status[port][channel];
    endfunction

    function void set_status(int port, int channel, bit value, longint now);
      if (status[port][channel] != value || status_changed[port][channel] == STATUS_UNKNOWN) begin
        status[port][channel] = value;
        status_changed[port][channel] = now;
      end
    endfunction

    function void cal_rx_word(int port, bit first, logic [15:0] bits, longint now);
      int table_index;
      table_index = 2 * port;
      if (table_state[table_index] == TABLE_OFF)
        return;
      if (first) begin
        cal_rx_seen_first[port] = 1;
        cal_rx_index[port] = 0;
      end else if (cal_rx_seen_first[port] && cal_rx_index[port] < 1024) begin
        cal_rx_index[port]++;
      end

      // Ignore words before the first marker or past the length
      if (!cal_rx_seen_first[port] || 16 * cal_rx_index[port] >= fc_length[table_index]) begin
        fc_rx_ignored[port] = bump(fc_rx_ignored[port]);
        return;
      end

      // Apply the valid slots below the length
      for (int i = 0; i < 16; i++) begin
        int slot;
        logic [7:0] entry;
        slot = 16 * cal_rx_index[port] + i;
        entry = table_row[table_index][slot / 8][8 * (slot % 8) +: 8];
        if (slot >= fc_length[table_index])
          continue;
        if (!table_known[table_index][slot / 8][(slot % 8) / 4]) begin
          for (int c = 0; c < CHANNELS; c++)
            status_changed[port][c] = STATUS_UNKNOWN;
        end else if (entry[7]) begin
          set_status(port, int'(entry[5:0]), bits[i], now);
        end
      end
    endfunction

    // Transmit calendar

    function void set_queue_state(int port, int queue, queue_state_e state, longint now);
      queue_state[port][queue] = state;
      queue_reaction[port][queue] = -1;
      queue_changed[port][queue] = now;
    endfunction

    function void cal_tx_expect(int port, int index, longint now, output logic [15:0] bits,
                                output logic [15:0] care, output logic [15:0] fixed);
      int table_index;
      table_index = 2 * port + 1;
      bits = '0;
      care = '0;
      fixed = '0;
      for (int i = 0; i < 16; i++) begin
        int slot;
        int channel;
        int destination;
        int out_channel;
        logic [7:0] entry;
        logic [31:0] route;
        bit known_zero;
        bit all_known;
        slot = 16 * index + i;
        entry = table_row[table_index][(slot / 8) % TABLE_ROWS][8 * (slot % 8) +: 8];
        if (slot < fc_length[table_index] &&
            !table_known[table_index][(slot / 8) % TABLE_ROWS][(slot % 8) / 4])
          continue;

        // Empty slot and slot past the length
        if (slot >= fc_length[table_index] || !entry[7]) begin
          care[i] = 1'b1;
          fixed[i] = 1'b1;
          continue;
        end

        // Remap entry of the slot channel
        channel = int'(entry[5:0]);
        route = remap[port][channel];
        if (now - remap_changed[port][channel] < STATUS_SETTLE)
          continue;
        if (!route[16]) begin
          care[i] = 1'b1;
          continue;
        end

        // Status of the mapped output channel and the queue term
        destination = int'(route[9:8]);
        out_channel = int'(route[5:0]);
        known_zero = 0;
        all_known = 1;
        if (status_changed[destination][out_channel] != STATUS_UNKNOWN &&
            now - status_changed[destination][out_channel] >= STATUS_SETTLE) begin
          if (!status_of(destination, out_channel))
            known_zero = 1;
        end else begin
          all_known = 0;
        end
        if (threshold[port][destination] >= 64) begin
          // the queue can never hold more than its 64 words
        end else if (queue_state[port][destination] == QUEUE_UNKNOWN ||
                     now - queue_changed[port][destination] < QUEUE_SETTLE) begin
          all_known = 0;
        end else if (queue_state[port][destination] == QUEUE_HIGH) begin
          known_zero = 1;
        end
        if (known_zero) begin
          care[i] = 1'b1;
        end else if (all_known) begin
          care[i] = 1'b1;
          bits[i] = 1'b1;
        end
      end
    endfunction

    // Record when a queue above its threshold first turns off every slot that it feeds
    function void note_reaction(int port, int index, logic [15:0] bits, longint now);
      int table_index;
      table_index = 2 * port + 1;
      for (int queue = 0; queue < PORTS; queue++) begin
        bit fed;
        bit all_off;
        if (queue_state[port][queue] != QUEUE_HIGH || queue_reaction[port][queue] >= 0)
          continue;
        fed = 0;
        all_off = 1;
        for (int i = 0; i < 16; i++) begin
          int slot;
          logic [7:0] entry;
          logic [31:0] route;
          slot = 16 * index + i;
          entry = table_row[table_index][(slot / 8) % TABLE_ROWS][8 * (slot % 8) +: 8];
          route = remap[port][entry[5:0]];
          if (slot < fc_length[table_index] && entry[7] && route[16] && int'(route[9:8]) == queue) begin
            fed = 1;
            if (bits[i])
              all_off = 0;
          end
        end
        if (fed && all_off)
          queue_reaction[port][queue] = int'(now - queue_changed[port][queue]);
      end
    endfunction

    function string cal_tx_word(int port, bit first, logic [15:0] bits, longint now, bit fresh);
      int table_index;
      int words;
      logic [15:0] expected;
      logic [15:0] care;
      logic [15:0] fixed;
      table_index = 2 * port + 1;

      // Words left over from before a disable
      if (table_state[table_index] == TABLE_OFF) begin
        if (cal_tx_drain[port] > 0) begin
          cal_tx_drain[port]--;
          return "";
        end
        return "calendar word while the transmit table is disabled";
      end

      // Word order and first marker
      words = (fc_length[table_index] + 15) / 16;
      if (words == 0)
        return "calendar word from a transmit table of length 0";
      if (cal_tx_restart[port]) begin
        if (!first)
          return "first word after enabling is not word 0";
        cal_tx_restart[port] = 0;
        cal_tx_index[port] = 0;
      end
      if (first != (cal_tx_index[port] == 0))
        return $sformatf("cal_tx_first %0d on word %0d of %0d", first, cal_tx_index[port], words);
      cal_tx_words[port]++;

      // Slot bits where the inputs are settled
      // A word that waited behind cal_tx_ready may be older than the settling times
      cal_tx_expect(port, cal_tx_index[port], now, expected, care, fixed);
      if (!fresh)
        care = fixed;
      if (table_state[table_index] != TABLE_ON)
        care = '0;
      note_reaction(port, cal_tx_index[port], bits, now);
      cal_tx_checked_bits[port] += $countones(care);
      cal_tx_index[port] = (cal_tx_index[port] + 1) % words;
      if ((bits & care) != (expected & care))
        return $sformatf("word %0d status %h, expected %h under mask %h", (cal_tx_index[port] + words - 1) % words,
                         bits, expected, care);
      return "";
    endfunction

    // Register writes that took effect

    function void table_enable_begin(logic [7:0] value);
      for (int t = 0; t < TABLES; t++)
        if (value[t] != (table_state[t] == TABLE_ON)) begin
          table_state[t] = TABLE_CHANGING;
          if (t % 2 == 1 && value[t])
            cal_tx_restart[t / 2] = 1;
          if (t % 2 == 0)
            for (int c = 0; c < CHANNELS; c++)
              status_changed[t / 2][c] = STATUS_UNKNOWN;
        end
    endfunction

    function void table_enable_end(logic [7:0] value, longint now);
      for (int t = 0; t < TABLES; t++) begin
        bit was_on;
        was_on = (table_state[t] != TABLE_OFF);
        if (table_state[t] == TABLE_CHANGING) begin
          table_state[t] = value[t] ? TABLE_ON : TABLE_OFF;
          if (t % 2 == 0) begin
            cal_rx_seen_first[t / 2] = 0;
            cal_rx_index[t / 2] = 0;
            for (int c = 0; c < CHANNELS; c++) begin
              status[t / 2][c] = 1'b1;
              status_changed[t / 2][c] = now;
            end
          end else if (!value[t] && was_on) begin
            cal_tx_drain[t / 2] = CAL_DRAIN_WORDS;
          end
        end
      end
    endfunction

    function logic [7:0] table_enables();
      logic [7:0] value;
      for (int t = 0; t < TABLES; t++)
        value[t] = (table_state[t] == TABLE_ON);
      return value;
    endfunction

    function bit any_table_enabled();
      return table_enables() != 0;
    endfunction

    // Expected response of a write: 1 for ERROR
    function bit write_error(logic [15:0] bus_address, logic [31:0] data);
      int address;
      int offset;
      address = int'(bus_address);
      if (address % 4 != 0)
        return 1;
      if (address >= 32'h8000 && address < 32'h8000 + 32'h400 * TABLES)
        return table_state[(address - 32'h8000) / 32'h400] != TABLE_OFF;
      if (address == 32'h0008)
        return any_table_enabled();
      if (address == 32'h0010)
        return 0;
      if (address >= 32'h0020 && address < 32'h0040)
        return data == 0 || data > 1024 || table_state[(address - 32'h0020) / 4] != TABLE_OFF;
      if (address >= 32'h1000 && address < 32'h2000) begin
        offset = (address - 32'h1000) % 32'h400;
        return offset >= 32'h110;
      end
      return 1;
    endfunction

    function void write_done(logic [15:0] bus_address, logic [31:0] data, longint now);
      int address;
      int port;
      int offset;
      address = int'(bus_address);
      if (address >= 32'h8000 && address < 32'h8000 + 32'h400 * TABLES) begin
        int table_index;
        int row;
        table_index = (address - 32'h8000) / 32'h400;
        row = ((address - 32'h8000) % 32'h400) / 8;
        if (bus_address[2])
          table_row[table_index][row][63:32] = data;
        else
          table_row[table_index][row][31:0] = data;
        table_known[table_index][row][bus_address[2]] = 1;
        return;
      end
      if (address >= 32'h0020 && address < 32'h0040) begin
        fc_length[(address - 32'h0020) / 4] = int'(data[10:0]);
        return;
      end
      if (address >= 32'h1000 && address < 32'h2000) begin
        port = (address - 32'h1000) / 32'h400;
        offset = (address - 32'h1000) % 32'h400;
        if (offset < 32'h100) begin
          remap[port][offset / 4] = data & 32'h0001_033F;
          remap_changed[port][offset / 4] = now;
        end else if (offset < 32'h110) begin
          threshold[port][(offset - 32'h100) / 4] = int'(data[6:0]);
          queue_changed[port][(offset - 32'h100) / 4] = now;
        end
      end
    endfunction

    // Expected read: returns 1 for ERROR, with the value and the bits that are known
    function bit read_expect(logic [15:0] bus_address, bit quiet, output logic [31:0] value,
                             output logic [31:0] known);
      int address;
      int port;
      int offset;
      address = int'(bus_address);
      value = '0;
      known = '1;
      if (address % 4 != 0)
        return 1;
      case (address)
        32'h0000: begin
          value = ID_VALUE;
          return 0;
        end
        32'h0004: begin
          known = '0;
          return 0;
        end
        32'h0008: return 0;
        32'h000C: begin
          known = '0;
          return 0;
        end
        32'h0010: begin
          value = {24'h0, table_enables()};
          return 0;
        end
        default: ;
      endcase
      if (address >= 32'h0020 && address < 32'h0040) begin
        value = fc_length[(address - 32'h0020) / 4];
        return 0;
      end
      if (address >= 32'h0040 && address < 32'h0050) begin
        value = fc_rx_ignored[(address - 32'h0040) / 4];
        if (!quiet)
          known = '0;
        return 0;
      end
      if (address >= 32'h8000 && address < 32'h8000 + 32'h400 * TABLES) begin
        int table_index;
        int row;
        table_index = (address - 32'h8000) / 32'h400;
        row = ((address - 32'h8000) % 32'h400) / 8;
        value = bus_address[2] ? table_row[table_index][row][63:32] : table_row[table_index][row][31:0];
        if (!table_known[table_index][row][bus_address[2]])
          known = '0;
        return table_state[table_index] != TABLE_OFF;
      end
      if (address >= 32'h1000 && address < 32'h2000) begin
        port = (address - 32'h1000) / 32'h400;
        offset = (address - 32'h1000) % 32'h400;
        if (offset < 32'h100) begin
          value = remap[port][offset / 4];
          return 0;
        end
        if (offset < 32'h110) begin
          value = threshold[port][(offset - 32'h100) / 4];
          return 0;
        end
        if (offset < 32'h120) begin
          value = 0;
          if (!quiet)
            known = '0;
          return 0;
        end
        if (offset >= 32'h200 && offset < 32'h218) begin
          case (offset)
            32'h200: value = rx_bursts[port];
            32'h204: value = rx_dropped[port];
            32'h208: value = rx_truncated[port];
            32'h20C: value = rx_discarded[port];
            32'h210: value = tx_bursts[port];
            default: value = tx_errors[port];
          endcase
          if (!quiet)
            known = '0;
          return 0;
        end
      end
      return 1;
    endfunction

  endclass

endpackage
