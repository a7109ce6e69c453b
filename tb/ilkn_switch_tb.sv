// Switch top-level testbench

`timescale 1ns / 1ps

module ilkn_switch_tb;

  import ilkn_model_pkg::*;

  localparam real FABRIC_HALF = 1.0;
  localparam real FABRIC_PHASE = 0.313;
  localparam real SETTLE = 0.05;
  localparam int RESET_REACH = 3;
  localparam int MAX_ERRORS = 10;
  localparam int STARVE_BOUND = 18;
  localparam int STARVE_SEVERAL_BOUND = 60;
  localparam int BACK_TO_BACK_PCT = 95;
  localparam int XOFF_BOUND = QUEUE_SETTLE;

  typedef enum int {TX_ALWAYS, TX_STOP, TX_THIRDS, TX_RANDOM} tx_mode_e;

  typedef struct {
    logic [255:0] data;
    logic [7:0] channel;
    logic start;
    logic last;
    logic [5:0] bytes;
    int gap;
  } plan_word_t;

  typedef struct {
    logic first;
    logic [15:0] status;
  } cal_word_t;

  // Run selection

  string test_name;
  int unsigned seed;
  real core_period;
  int errors;
  bit finished;
  longint cycle;
  longint watchdog_cycles;

  // Clocks

  logic clk_core;
  logic clk_fabric;

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.888;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_fabric = 1'b0;
    #(FABRIC_PHASE);
    forever #(FABRIC_HALF) clk_fabric = ~clk_fabric;
  end

  // Device pins

  logic rst_core_n;
  logic ahb_hresetn;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  logic rx_valid [PORTS];
  logic rx_start [PORTS];
  logic rx_end [PORTS];
  logic [255:0] rx_data [PORTS];
  logic [7:0] rx_channel [PORTS];
  logic [5:0] rx_bytes [PORTS];
  logic rx_ready [PORTS];
  logic tx_valid [PORTS];
  logic tx_start [PORTS];
  logic tx_end [PORTS];
  logic tx_error [PORTS];
  logic [255:0] tx_data [PORTS];
  logic [7:0] tx_channel [PORTS];
  logic [5:0] tx_bytes [PORTS];
  logic tx_ready [PORTS];
  logic cal_rx_valid [PORTS];
  logic cal_rx_first [PORTS];
  logic [15:0] cal_rx_status [PORTS];
  logic cal_tx_valid [PORTS];
  logic cal_tx_first [PORTS];
  logic [15:0] cal_tx_status [PORTS];
  logic cal_tx_ready [PORTS];

  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  assign ahb_hready = ahb_hreadyout;

`define ILKN_PORT_PINS(n) \
    .p``n``_rx_valid(rx_valid[n]), \
    .p``n``_rx_start(rx_start[n]), \
    .p``n``_rx_end(rx_end[n]), \
    .p``n``_rx_data(rx_data[n]), \
    .p``n``_rx_channel(rx_channel[n]), \
    .p``n``_rx_bytes(rx_bytes[n]), \
    .p``n``_rx_ready(rx_ready[n]), \
    .p``n``_tx_valid(tx_valid[n]), \
    .p``n``_tx_start(tx_start[n]), \
    .p``n``_tx_end(tx_end[n]), \
    .p``n``_tx_error(tx_error[n]), \
    .p``n``_tx_data(tx_data[n]), \
    .p``n``_tx_channel(tx_channel[n]), \
    .p``n``_tx_bytes(tx_bytes[n]), \
    .p``n``_tx_ready(tx_ready[n]), \
    .p``n``_cal_rx_valid(cal_rx_valid[n]), \
    .p``n``_cal_rx_first(cal_rx_first[n]), \
    .p``n``_cal_rx_status(cal_rx_status[n]), \
    .p``n``_cal_tx_valid(cal_tx_valid[n]), \
    .p``n``_cal_tx_first(cal_tx_first[n]), \
    .p``n``_cal_tx_status(cal_tx_status[n]), \
    .p``n``_cal_tx_ready(cal_tx_ready[n]),

  ilkn_switch dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_fabric(clk_fabric),
    .ahb_hresetn(ahb_hresetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    `ILKN_PORT_PINS(0)
    `ILKN_PORT_PINS(1)
    `ILKN_PORT_PINS(2)
    `ILKN_PORT_PINS(3)
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

`undef ILKN_PORT_PINS

  // Bench state

  switch_model model;

  plan_word_t rx_plan[PORTS][$];
  cal_word_t cal_rx_plan[PORTS][$];
  int route_list[PORTS][PORTS][$];

  bit src_on [PORTS];
  int src_length_min [PORTS];
  int src_length_max [PORTS];
  logic [3:0] src_targets [PORTS];
  int src_gap_pct [PORTS];
  bit src_random_bytes [PORTS];
  int src_seq [PORTS];
  logic [255:0] src_data [PORTS];

  bit rx_taken [PORTS];
  int rx_wait [PORTS];
  longint rx_words [PORTS];
  longint rx_blocked [PORTS];
  longint rx_last_accept [PORTS];

  tx_mode_e tx_mode [PORTS];
  int tx_ready_pct [PORTS];
  int tx_stall [PORTS];
  bit tx_held [PORTS];
  word_t tx_last [PORTS];

  int cal_ready_pct [PORTS];
  int cal_ready_run [PORTS];
  bit cal_stream [PORTS];
  int cal_stream_index [PORTS];
  logic [15:0] cal_pattern [PORTS];
  int cal_spacing [PORTS];
  bit cal_held [PORTS];
  logic [16:0] cal_last [PORTS];

  bit trace;
  bit core_reset_request;
  int core_reset_cycles;
  realtime core_release_time;
  bit outputs_live;
  bit reset_reached;
  bit counters_quiet;

  bit measure_on;
  longint measure_cycles;
  longint busy [PORTS];

  int starve_source;
  bit starve_armed [PORTS];
  bit starve_done [PORTS];
  int starve_others [PORTS];

  // Failure reporting

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Traffic generation

  function automatic logic [31:0] burst_tag(int port, logic [7:0] channel);
    logic [31:0] tag;
    tag = {4'hA, 2'(port), 2'b00, channel, 16'(src_seq[port])};
    src_seq[port]++;
    return tag;
  endfunction

  function automatic void add_word(int port, logic [255:0] data, logic [7:0] channel, bit start,
                                   bit last, int bytes, int gap);
    plan_word_t item;
    item.data = data;
    item.channel = channel;
    item.start = start;
    item.last = last;
    item.bytes = 6'(bytes);
    item.gap = gap;
    rx_plan[port].push_back(item);
  endfunction

  // Queue a burst; with_end clear leaves it open for the malformed cases
  function automatic void add_burst(int port, logic [7:0] channel, int length, int end_bytes = 32,
                                    bit with_end = 1);
    logic [255:0] data;
    data = {~src_data[port][255:32], burst_tag(port, channel)};
    for (int n = 0; n < length; n++) begin
      int word_gap;
      word_gap = 0;
      if (src_gap_pct[port] > 0 && $urandom_range(99) < src_gap_pct[port])
        word_gap = $urandom_range(3, 1);
      add_word(port, data, channel, n == 0, with_end && n == length - 1,
               (n == length - 1) ? end_bytes : 32, word_gap);
      src_data[port] = data;
      data = ~data;
    end
  endfunction

  function automatic void generate_burst(int port);
    int targets[$];
    int destination;
    int channel;
    int length;
    for (int j = 0; j < PORTS; j++)
      if (src_targets[port][j] && route_list[port][j].size() > 0)
        targets.push_back(j);
    if (targets.size() == 0)
      return;
    destination = targets[$urandom_range(targets.size() - 1)];
    channel = route_list[port][destination][$urandom_range(route_list[port][destination].size() - 1)];
    length = $urandom_range(src_length_max[port], src_length_min[port]);
    add_burst(port, 8'(channel), length, src_random_bytes[port] ? $urandom_range(32, 1) : 32);
  endfunction

  // Port drivers, on the falling edge

  task automatic drive_ports();
    for (int p = 0; p < PORTS; p++) begin

      // Receive stream
      if (rx_taken[p]) begin
        void'(rx_plan[p].pop_front());
        rx_wait[p] = 0;
      end
      if (src_on[p] && rx_plan[p].size() < 16)
        generate_burst(p);
      rx_valid[p] = 1'b0;
      if (rx_plan[p].size() > 0) begin
        if (rx_wait[p] < rx_plan[p][0].gap) begin
          rx_wait[p]++;
        end else begin
          rx_valid[p] = 1'b1;
          rx_data[p] = rx_plan[p][0].data;
          rx_channel[p] = rx_plan[p][0].channel;
          rx_start[p] = rx_plan[p][0].start;
          rx_end[p] = rx_plan[p][0].last;
          rx_bytes[p] = rx_plan[p][0].bytes;
        end
      end

      // Transmit ready
      case (tx_mode[p])
        TX_ALWAYS: tx_ready[p] = 1'b1;
        TX_STOP: tx_ready[p] = 1'b0;
        TX_THIRDS: tx_ready[p] = (cycle % 3) != 0;
        default: begin
          if (tx_stall[p] > 0) begin
            tx_stall[p]--;
            tx_ready[p] = 1'b0;
          end else if ($urandom_range(999) < 3) begin
            tx_stall[p] = $urandom_range(150, 40);
            tx_ready[p] = 1'b0;
          end else begin
            tx_ready[p] = $urandom_range(99) < tx_ready_pct[p];
          end
        end
      endcase

      // Received calendar, at most one word every two cycles
      cal_rx_valid[p] = 1'b0;
      if (cal_spacing[p] > 0) begin
        cal_spacing[p]--;
      end else if (cal_stream[p]) begin
        cal_rx_valid[p] = 1'b1;
        cal_rx_first[p] = cal_stream_index[p] == 0;
        cal_rx_status[p] = cal_stream_index[p][0] ? ~cal_pattern[p] : cal_pattern[p];
        cal_stream_index[p] = (cal_stream_index[p] + 1) % 4;
        cal_spacing[p] = 1;
      end else if (cal_rx_plan[p].size() > 0) begin
        cal_word_t item;
        item = cal_rx_plan[p].pop_front();
        cal_rx_valid[p] = 1'b1;
        cal_rx_first[p] = item.first;
        cal_rx_status[p] = item.status;
        cal_spacing[p] = 1;
      end

      // Transmit calendar ready
      cal_tx_ready[p] = $urandom_range(99) < cal_ready_pct[p];
      cal_ready_run[p] = cal_tx_ready[p] ? cal_ready_run[p] + 1 : 0;
    end
  endtask

  // Port monitors: the values seen here are those of the next rising edge

  task automatic monitor_ports();
    string message;
    word_t word;

    // Judge nothing before the power-up reset has reached the outputs, which start at random values
    if (core_reset_cycles > RESET_REACH)
      reset_reached = 1;
    if (!reset_reached)
      return;

    for (int p = 0; p < PORTS; p++) begin

      // Quiet ports while the synchronized reset is asserted
      if (core_reset_cycles > RESET_REACH) begin
        if (rx_ready[p] !== 1'b0)
          fail($sformatf("p%0d_rx_ready is %b during core reset", p, rx_ready[p]));
        if (tx_valid[p] !== 1'b0)
          fail($sformatf("p%0d_tx_valid is %b during core reset", p, tx_valid[p]));
        if (cal_tx_valid[p] !== 1'b0)
          fail($sformatf("p%0d_cal_tx_valid is %b during core reset", p, cal_tx_valid[p]));
      end
      if (outputs_live && core_reset_cycles == 0 &&
          $isunknown({rx_ready[p], tx_valid[p], cal_tx_valid[p]}))
        fail($sformatf("port %0d handshake outputs unknown", p));

      // Receive transfers
      rx_taken[p] = rx_valid[p] && rx_ready[p] === 1'b1;
      if (rx_taken[p]) begin
        word.data = rx_data[p];
        word.channel = rx_channel[p];
        word.start = rx_start[p];
        word.last = rx_end[p];
        word.bytes = rx_bytes[p];
        word.error = 1'b0;
        if (trace)
          note($sformatf("rx%0d %s", p, model.describe(word)));
        model.rx_word(p, word, cycle);
        rx_words[p]++;
        rx_last_accept[p] = cycle;
        if (starve_source == p && word.start && word.channel < CHANNELS) begin
          int target;
          target = model.remap[p][word.channel][9:8];
          starve_armed[target] = 1;
          starve_others[target] = 0;
        end
      end else if (rx_ready[p] === 1'b1) begin
        model.rx_quiet_cycle(p);
      end else if (rx_valid[p]) begin
        rx_blocked[p]++;
      end

      // Transmit words hold while not taken
      word.data = tx_data[p];
      word.channel = tx_channel[p];
      word.start = tx_start[p];
      word.last = tx_end[p];
      word.bytes = tx_bytes[p];
      word.error = tx_error[p];
      if (tx_held[p] && core_reset_cycles == 0 && (tx_valid[p] !== 1'b1 || word !== tx_last[p]))
        fail($sformatf("port %0d transmit word changed while tx_ready was low", p));
      tx_held[p] = tx_valid[p] === 1'b1 && !tx_ready[p];
      tx_last[p] = word;

      // Transmit transfers against the model
      if (tx_valid[p] === 1'b1 && tx_ready[p]) begin
        if ($isunknown(word)) begin
          fail($sformatf("port %0d transmit word has unknown bits", p));
        end else begin
          if (trace)
            note($sformatf("tx%0d %s", p, model.describe(word)));
          message = model.tx_word(p, word, cycle);
          if (message != "")
            fail($sformatf("output %0d: %s", p, message));
          if (word.start && starve_armed[p]) begin
            if (model.last_source[p] == starve_source) begin
              starve_armed[p] = 0;
              starve_done[p] = 1;
            end else begin
              starve_others[p]++;
            end
          end
        end
        if (measure_on)
          busy[p]++;
      end

      // Received calendar
      if (cal_rx_valid[p])
        model.cal_rx_word(p, cal_rx_first[p], cal_rx_status[p], cycle);

      // Transmit calendar
      if (cal_held[p] && core_reset_cycles == 0 &&
          (cal_tx_valid[p] !== 1'b1 || {cal_tx_first[p], cal_tx_status[p]} !== cal_last[p]))
        fail($sformatf("port %0d calendar word changed while cal_tx_ready was low", p));
      cal_held[p] = cal_tx_valid[p] === 1'b1 && !cal_tx_ready[p];
      cal_last[p] = {cal_tx_first[p], cal_tx_status[p]};
      if (cal_tx_valid[p] === 1'b1 && cal_tx_ready[p]) begin
        if (trace)
          note($sformatf("cal_tx%0d first %0d status %h", p, cal_tx_first[p], cal_tx_status[p]));
        message = model.cal_tx_word(p, cal_tx_first[p], cal_tx_status[p], cycle,
                                    cal_ready_run[p] > QUEUE_SETTLE);
        if (message != "")
          fail($sformatf("port %0d transmit calendar: %s", p, message));
      end
    end
    if (measure_on)
      measure_cycles++;
  endtask

  // Core clock process

  always @(negedge clk_core) if (model != null) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail("watchdog expired");
      finish_run();
    end

    // Apply a core reset request
    if (core_reset_request && rst_core_n) begin
      rst_core_n = 1'b0;
      core_reset_cycles = 1;
      for (int p = 0; p < PORTS; p++) begin
        rx_plan[p].delete();
        rx_taken[p] = 0;
        cal_rx_plan[p].delete();
        cal_stream[p] = 0;
        rx_wait[p] = 0;
        tx_held[p] = 0;
        cal_held[p] = 0;
      end
    end else if (!core_reset_request && !rst_core_n) begin
      rst_core_n = 1'b1;
      core_release_time = $realtime;
      core_reset_cycles = 0;
      model.core_reset(cycle);
      for (int p = 0; p < PORTS; p++) begin
        rx_plan[p].delete();
        rx_taken[p] = 0;
      end
    end else if (!rst_core_n) begin
      core_reset_cycles++;
    end

    drive_ports();
    monitor_ports();
  end

  // AHB reset checks

  int fabric_reset_cycles;

  always @(negedge clk_fabric) begin
    #(SETTLE);
    if (!ahb_hresetn)
      fabric_reset_cycles++;
    else
      fabric_reset_cycles = 0;
    if (fabric_reset_cycles > 1 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail("ahb_hreadyout must be high and ahb_hresp OKAY during the fabric reset");
  end

  // Core-cycle waits for the run sequences

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(negedge clk_fabric);
  endtask

  // AHB-Lite master

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  // One transfer with its address phase at the next falling edge, or at this one when `now` is set
  task automatic ahb_access(bit write, logic [15:0] address, logic [31:0] wdata, logic [2:0] size,
                            bit now, output logic [31:0] rdata, output bit error,
                            output int waits, output bit aborted);
    bit error_first;
    error = 0;
    error_first = 0;
    waits = 0;
    aborted = 0;
    rdata = 'x;
    if (!now)
      @(negedge clk_fabric);
    while (!ahb_hresetn)
      @(negedge clk_fabric);

    // Address phase
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    @(negedge clk_fabric);
    if (!ahb_hresetn) begin
      aborted = 1;
      ahb_idle();
      return;
    end

    // Data phase
    ahb_idle();
    ahb_hwdata = write ? wdata : 32'h0;
    forever begin
      #(SETTLE);
      if (!ahb_hresetn) begin
        aborted = 1;
        return;
      end
      if (ahb_hreadyout === 1'b1)
        break;
      if (ahb_hresp === 1'b1) begin
        if (error_first)
          fail($sformatf("ERROR response at 0x%h longer than two cycles", address));
        error_first = 1;
      end else begin
        if (error_first)
          fail($sformatf("ERROR response at 0x%h dropped before its second cycle", address));
        waits++;
      end
      @(negedge clk_fabric);
      if (!ahb_hresetn) begin
        aborted = 1;
        return;
      end
    end
    error = ahb_hresp === 1'b1;
    if (error && !error_first)
      fail($sformatf("ERROR response at 0x%h without its first cycle", address));
    if (!error && error_first)
      fail($sformatf("OKAY ends an ERROR response at 0x%h", address));
    rdata = ahb_hrdata;
  endtask

  function automatic bit fabric_register(logic [15:0] address);
    return address < 16'h0010;
  endfunction

  function automatic bit table_address(logic [15:0] address);
    return address >= 16'h8000 && address < 16'hA000;
  endfunction

  // Write and compare the response with the model
  task automatic ahb_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit expected;
    int waits;
    bit aborted;
    expected = model.write_error(address, data);
    if (address == 16'h0010)
      model.table_enable_begin(data[7:0]);
    ahb_access(1, address, data, 3'd2, 0, unused, error, waits, aborted);
    if (aborted) begin
      fail($sformatf("write 0x%h aborted", address));
      return;
    end
    if (error != expected)
      fail($sformatf("write 0x%h data 0x%h: %s response, expected %s", address, data,
                     error ? "ERROR" : "OKAY", expected ? "ERROR" : "OKAY"));
    if (!error && (fabric_register(address) || table_address(address)) && waits != 0)
      fail($sformatf("write 0x%h took %0d wait states, expected none", address, waits));
    if (!error && !fabric_register(address) && !table_address(address) && waits == 0)
      fail($sformatf("core-domain write 0x%h took no wait state", address));
    if (address == 16'h0010)
      model.table_enable_end(error ? model.table_enables() : data[7:0], cycle);
    if (!error)
      model.write_done(address, data, cycle);
  endtask

  // Read and compare with the model
  task automatic ahb_read(logic [15:0] address, output logic [31:0] data);
    bit error;
    bit expected;
    logic [31:0] value;
    logic [31:0] known;
    int waits;
    bit aborted;
    expected = model.read_expect(address, counters_quiet, value, known);
    ahb_access(0, address, 32'h0, 3'd2, 0, data, error, waits, aborted);
    if (aborted) begin
      fail($sformatf("read 0x%h aborted", address));
      return;
    end
    if (error != expected) begin
      fail($sformatf("read 0x%h: %s response, expected %s", address,
                     error ? "ERROR" : "OKAY", expected ? "ERROR" : "OKAY"));
      return;
    end
    if (error)
      return;
    if ((data & known) !== (value & known))
      fail($sformatf("read 0x%h = 0x%h, expected 0x%h under mask 0x%h", address, data, value, known));
    if (fabric_register(address) && waits != 0)
      fail($sformatf("read 0x%h took %0d wait states, expected none", address, waits));
    if (!fabric_register(address) && waits == 0)
      fail($sformatf("core-domain read 0x%h took no wait state", address));
  endtask

  task automatic ahb_check(logic [15:0] address);
    logic [31:0] unused;
    ahb_read(address, unused);
  endtask

  // Plain access whose response the caller judges
  task automatic ahb_raw(bit write, logic [15:0] address, logic [31:0] wdata, logic [2:0] size,
                         output logic [31:0] rdata, output bit error);
    int waits;
    bit aborted;
    ahb_access(write, address, wdata, size, 0, rdata, error, waits, aborted);
    if (aborted)
      fail($sformatf("access 0x%h aborted", address));
  endtask

  task automatic expect_error(bit write, logic [15:0] address, logic [31:0] wdata,
                              logic [2:0] size = 3'd2);
    logic [31:0] unused;
    bit error;
    ahb_raw(write, address, wdata, size, unused, error);
    if (!error)
      fail($sformatf("%s 0x%h size %0d: OKAY, expected ERROR", write ? "write" : "read", address, size));
  endtask

  task automatic read_status(output logic [31:0] status);
    bit error;
    ahb_raw(0, 16'h0004, 0, 3'd2, status, error);
    if (error)
      fail("STATUS read answered ERROR");
  endtask

  // Configuration helpers

  function automatic logic [15:0] remap_address(int port, int channel);
    return 16'(16'h1000 + 16'h400 * port + 4 * channel);
  endfunction

  function automatic logic [15:0] threshold_address(int port, int queue);
    return 16'(16'h1100 + 16'h400 * port + 4 * queue);
  endfunction

  function automatic logic [15:0] table_address_of(int table_index, int row, int half);
    return 16'(16'h8000 + 16'h400 * table_index + 8 * row + 4 * half);
  endfunction

  function automatic void forget_route(int port, int channel);
    for (int j = 0; j < PORTS; j++)
      for (int k = route_list[port][j].size() - 1; k >= 0; k--)
        if (route_list[port][j][k] == channel)
          route_list[port][j].delete(k);
  endfunction

  task automatic set_route(int port, int channel, bit enable, int destination, int out_channel);
    ahb_write(remap_address(port, channel),
              {15'h0, enable, 6'h0, 2'(destination), 2'b00, 6'(out_channel)});
    forget_route(port, channel);
    if (enable)
      route_list[port][destination].push_back(channel);
  endtask

  // Channel c of every input goes to output c mod 4
  task automatic set_spread_routes(int channels);
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < channels; c++)
        set_route(p, c, 1, c % PORTS, (8 * p + c) % CHANNELS);
    note($sformatf("routes: %0d channels per input, channel c to output c mod 4", channels));
  endtask

  task automatic set_thresholds(int value);
    for (int p = 0; p < PORTS; p++)
      for (int j = 0; j < PORTS; j++)
        ahb_write(threshold_address(p, j), value);
  endtask

  task automatic write_table_row(int table_index, int row, logic [63:0] value);
    ahb_write(table_address_of(table_index, row, 0), value[31:0]);
    ahb_write(table_address_of(table_index, row, 1), value[63:32]);
  endtask

  task automatic set_tables(logic [7:0] value);
    ahb_write(16'h0010, {24'h0, value});
    note($sformatf("FC_ENABLE = 0x%h", value));
  endtask

  // Traffic control

  task automatic sources(logic [3:0] ports, logic [3:0] targets, int length_min, int length_max,
                         int gap_pct = 0, bit random_bytes = 0);
    for (int p = 0; p < PORTS; p++)
      if (ports[p]) begin
        src_targets[p] = targets;
        src_length_min[p] = length_min;
        src_length_max[p] = length_max;
        src_gap_pct[p] = gap_pct;
        src_random_bytes[p] = random_bytes;
        src_on[p] = 1;
        for (int j = 0; j < PORTS; j++)
          model.set_queue_state(p, j, QUEUE_UNKNOWN, cycle);
      end
  endtask

  task automatic stop_sources();
    for (int p = 0; p < PORTS; p++)
      src_on[p] = 0;
  endtask

  task automatic set_tx(logic [3:0] ports, tx_mode_e mode, int ready_pct = 100);
    for (int p = 0; p < PORTS; p++)
      if (ports[p]) begin
        tx_mode[p] = mode;
        tx_ready_pct[p] = ready_pct;
        tx_stall[p] = 0;
      end
  endtask

  function automatic bit plans_empty();
    for (int p = 0; p < PORTS; p++)
      if (rx_plan[p].size() > 0 || src_on[p])
        return 0;
    return 1;
  endfunction

  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    while (!plans_empty()) begin
      core_cycles(1);
      waited++;
      if (waited > limit) begin
        fail("receive ports did not take the planned words in time");
        return;
      end
    end
  endtask

  task automatic wait_port_sent(int port, int limit);
    int waited;
    waited = 0;
    while (rx_plan[port].size() > 0) begin
      core_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("port %0d did not take its planned words in time", port));
        return;
      end
    end
  endtask

  task automatic wait_drained(int limit = 4000, int tail = 24);
    int waited;
    waited = 0;
    stop_sources();
    set_tx(4'hF, TX_ALWAYS);
    while (!plans_empty() || model.bursts_pending() != 0) begin
      core_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles:%s", limit, model.pending_report()));
        return;
      end
    end
    for (int p = 0; p < PORTS; p++)
      for (int j = 0; j < PORTS; j++)
        if (model.queue_state[p][j] == QUEUE_UNKNOWN)
          model.set_queue_state(p, j, QUEUE_LOW, cycle);
    if (tail == 0)
      return;
    core_cycles(tail);
    note($sformatf("drained, %0d bursts delivered", model.bursts_out[0] + model.bursts_out[1] +
                   model.bursts_out[2] + model.bursts_out[3]));
  endtask

  task automatic check_counters();
    counters_quiet = 1;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 6; k++)
        ahb_check(16'(16'h1200 + 16'h400 * p + 4 * k));
      for (int j = 0; j < PORTS; j++)
        ahb_check(16'(16'h1110 + 16'h400 * p + 4 * j));
    end
    counters_quiet = 0;
    for (int p = 0; p < PORTS; p++)
      note($sformatf("port %0d counters: rx %0d dropped %0d truncated %0d discarded %0d tx %0d errors %0d",
                     p, model.rx_bursts[p], model.rx_dropped[p], model.rx_truncated[p],
                     model.rx_discarded[p], model.tx_bursts[p], model.tx_errors[p]));
  endtask

  // Reset helpers

  task automatic pulse_core_reset(int length);
    core_reset_request = 1;
    core_cycles(length);
    core_reset_request = 0;
    core_cycles(1);
  endtask

  task automatic wait_core_ready(int limit = 200);
    logic [31:0] status;
    for (int n = 0; n < limit; n++) begin
      read_status(status);
      if (!status[0])
        return;
    end
    fail("STATUS still shows the core in reset");
  endtask

  // Poll STATUS with a read in every fabric cycle and check that bit 0 outlasts the core reset
  task automatic check_status_release();
    realtime elapsed;
    realtime bound;
    bit cleared;
    cleared = 0;
    bound = 8 * core_period + 4 * FABRIC_HALF;
    @(negedge clk_fabric);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 16'h0004;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    for (int n = 0; n < 60 && !cleared; n++) begin
      @(negedge clk_fabric);
      #(SETTLE);
      if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && ahb_hrdata[0] === 1'b0) begin
        cleared = 1;
        elapsed = $realtime - core_release_time;
      end
    end
    @(negedge clk_fabric);
    ahb_idle();
    @(negedge clk_fabric);
    if (!cleared) begin
      fail("STATUS bit 0 still set 60 fabric cycles after rst_core_n rose");
    end else begin
      note($sformatf("STATUS bit 0 cleared %0.2f ns after rst_core_n rose", elapsed));
      if (elapsed < bound)
        fail($sformatf("STATUS bit 0 cleared %0.2f ns after rst_core_n rose, before %0.2f ns", elapsed, bound));
    end
  endtask

  task automatic bring_up();
    note($sformatf("run %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period));
    core_cycles(20);
    @(negedge clk_fabric);
    ahb_hresetn = 1'b1;
    core_reset_request = 0;
    core_cycles(4);
    wait_core_ready();
    outputs_live = 1;
    ahb_check(16'h0000);
    note("out of reset");
  endtask

  // Runs

  task automatic run_workload();
    bring_up();
    set_spread_routes(8);
    set_thresholds(127);

    // Calendars: slot s is channel s in every table
    for (int t = 0; t < TABLES; t++) begin
      for (int row = 0; row < 8; row++) begin
        logic [63:0] value;
        for (int b = 0; b < 8; b++)
          value[8 * b +: 8] = {2'b10, 6'(8 * row + b)};
        write_table_row(t, row, value);
      end
      ahb_write(16'(16'h0020 + 4 * t), 64);
    end
    set_tables(8'hFF);
    for (int p = 0; p < PORTS; p++) begin
      cal_pattern[p] = 16'hA5C3 ^ 16'(p * 16'h1111);
      cal_stream_index[p] = 0;
      cal_stream[p] = 1;
    end

    // All inputs at full rate with 64-byte bursts
    sources(4'hF, 4'hF, 2, 2);
    core_cycles(300);
    note("workload window begins");
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    measure_on = 1;
    core_cycles(6000);
    measure_on = 0;
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    for (int p = 0; p < PORTS; p++)
      note($sformatf("output %0d busy %0.1f%%, %0d calendar words, %0d calendar bits checked", p,
                     100.0 * busy[p] / measure_cycles, model.cal_tx_words[p],
                     model.cal_tx_checked_bits[p]));
    wait_drained();
    for (int p = 0; p < PORTS; p++) begin
      cal_stream[p] = 0;
      if (model.cal_tx_checked_bits[p] == 0)
        fail($sformatf("no transmit calendar bit of port %0d was checked", p));
    end
  endtask

  task automatic run_uniform();
    real lowest;
    bring_up();
    set_spread_routes(8);
    sources(4'hF, 4'hF, 8, 8);
    core_cycles(500);
    note("measurement window begins");
    measure_on = 1;
    core_cycles(16000);
    measure_on = 0;
    lowest = 100.0;
    for (int p = 0; p < PORTS; p++) begin
      real share;
      share = 100.0 * busy[p] / measure_cycles;
      note($sformatf("output %0d busy %0.2f%% of %0d cycles", p, share, measure_cycles));
      if (share < lowest)
        lowest = share;
    end
    $display("FIGURE uniform_busy_pct %0.2f", lowest);
    if (lowest < 90.0)
      fail($sformatf("lowest output busy share %0.2f%% is below 90%%", lowest));
    wait_drained();
  endtask

  task automatic run_latency();
    bring_up();

    // Channel j of every input goes to output j
    for (int p = 0; p < PORTS; p++)
      for (int j = 0; j < PORTS; j++)
        set_route(p, j, 1, j, 4 * p + j);
    model.worst_latency = 0;

    // One burst per input on a rotation of the outputs, so no output has two
    for (int length = 1; length <= BURST_WORDS; length++) begin
      for (int shift = 0; shift < PORTS; shift++) begin
        for (int p = 0; p < PORTS; p++)
          add_burst(p, 8'((p + shift) % PORTS), length, length * 4);
        wait_drained(200, 0);
      end
      note($sformatf("length %0d done, worst latency so far %0d cycles", length, model.worst_latency));
    end
    $display("FIGURE uncontended_latency_cycles %0d", model.worst_latency);
    if (model.worst_latency > 16)
      fail($sformatf("uncontended latency %0d cycles is above 16", model.worst_latency));
  endtask

  task automatic run_random();
    int channel_base [3];
    channel_base = '{0, 20, 52};
    bring_up();
    for (int phase = 0; phase < 3; phase++) begin

      // Random routes over 16 channels, several sharing an output channel
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < 16; c++)
          set_route(p, c, $urandom_range(9) != 0, $urandom_range(3),
                    channel_base[phase] + $urandom_range(11));
      for (int p = 0; p < PORTS; p++)
        for (int j = 0; j < PORTS; j++)
          ahb_write(threshold_address(p, j), $urandom_range(63, 8));
      note($sformatf("phase %0d: random routes and thresholds", phase));

      // Random lengths, gaps and backpressure with long stalls
      sources(4'hF, 4'hF, 1, 8, 20, 1);
      set_tx(4'hF, TX_RANDOM, 75);
      core_cycles(3500);
      wait_drained();
      check_counters();
    end
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("input %0d waited on rx_ready in %0d cycles", p, rx_blocked[p]));
      if (rx_blocked[p] == 0)
        fail($sformatf("input %0d never met a full queue", p));
    end

    // Fill every queue behind a stalled output. Before its 8th start word a queue holds at most
    // 56 words and 7 descriptors, so all eight bursts must be admitted without a wait.
    for (int p = 0; p < PORTS; p++) begin
      src_gap_pct[p] = 0;
      for (int j = 0; j < PORTS; j++)
        set_route(p, 16 + j, 1, j, 32 + 4 * p + j);
    end
    for (int round = 0; round < 2; round++) begin
      int length;
      length = (round == 0) ? 8 : 6;
      note($sformatf("outputs stalled, 8 bursts of %0d words into every queue", length));
      set_tx(4'hF, TX_STOP);
      for (int n = 0; n < BURST_WORDS; n++)
        for (int j = 0; j < PORTS; j++)
          for (int p = 0; p < PORTS; p++)
            add_burst(p, 8'(16 + j), length, 32);
      wait_sent(4 * BURST_WORDS * length + 100);
      note($sformatf("every queue took its bursts, input 0 waited in %0d cycles", rx_blocked[0]));
      wait_drained();
    end
    check_counters();
  endtask

  function automatic bit counters_saturated(int count);
    for (int p = 0; p < PORTS; p++)
      if (model.rx_bursts[p] < count || model.tx_bursts[p] < count)
        return 0;
    return 1;
  endfunction

  task automatic run_short();
    bring_up();
    set_spread_routes(8);

    // Every input to output 1
    note("1 to 3-word bursts from every input to output 1");
    sources(4'hF, 4'b0010, 1, 3);
    core_cycles(2000);
    wait_drained();

    // Single words from three inputs to output 2, input 1 to output 0
    note("1-word bursts from inputs 0, 2 and 3 to output 2");
    sources(4'b1101, 4'b0100, 1, 1);
    sources(4'b0010, 4'b0001, 1, 1);
    core_cycles(1500);
    wait_drained();

    // Short bursts to every output with backpressure
    note("1 to 3-word bursts to every output with backpressure");
    sources(4'hF, 4'hF, 1, 3, 10, 1);
    set_tx(4'hF, TX_RANDOM, 80);
    core_cycles(2000);
    wait_drained();
    check_counters();

    // Count past 0xFFFF: 1-word bursts at full rate from input p to output p + 1
    note("1-word bursts at full rate until RX_BURSTS and TX_BURSTS saturate");
    for (int p = 0; p < PORTS; p++)
      sources(4'(1 << p), 4'(1 << ((p + 1) % PORTS)), 1, 1);
    set_tx(4'hF, TX_ALWAYS);
    for (int step = 1; step <= 4; step++) begin
      while (!counters_saturated((step < 4) ? COUNTER_MAX / 4 * step : COUNTER_MAX))
        core_cycles(100);
      note($sformatf("%0d bursts admitted at input 0", model.rx_bursts[0]));
    end
    core_cycles(200);
    wait_drained();
    check_counters();
  endtask

  task automatic malformed_cases();
    logic [255:0] data;
    longint words_before [PORTS];
    set_spread_routes(8);
    sources(4'hF, 4'hF, 1, 8, 10, 1);
    core_cycles(200);

    // Each case twice, on rotated ports, between ordinary bursts
    for (int round = 0; round < 2; round++) begin
      int first;
      int second;
      int third;
      int fourth;
      first = round % PORTS;
      second = (round + 1) % PORTS;
      third = (round + 2) % PORTS;
      fourth = (round + 3) % PORTS;

      // Over-long burst: truncated at its 8th word, the rest discarded
      note($sformatf("over-long 12-word burst on port %0d", first));
      add_burst(first, 8'd1, 12, 20);

      // Missing end followed by a start: closed by a filler
      note($sformatf("burst without end on port %0d, then a start", second));
      add_burst(second, 8'd2, 5, 32, 0);
      core_cycles(100);

      // Eight words without end
      note($sformatf("8 words without end on port %0d", fourth));
      add_burst(fourth, 8'd3, 8, 32, 0);

      // Start inside a burst
      note($sformatf("start word inside a burst on port %0d", third));
      add_burst(third, 8'd0, 3, 32, 0);
      add_burst(third, 8'd5, 4, 17);
      core_cycles(100);

      // Channel 70 and a disabled entry: dropped whole
      note("bursts on channels 70 and 200 and on a disabled entry");
      add_burst(first, 8'd70, 3, 32);
      add_burst(second, 8'd40, 10, 32);
      add_burst(third, 8'd200, 1, 5);
      core_cycles(100);

      // End words with bytes 0 and above 32
      note("end words with bytes 0, 33 and 63");
      add_burst(first, 8'd4, 2, 0);
      add_burst(second, 8'd5, 1, 33);
      add_burst(fourth, 8'd6, 4, 63);

      // Stray words
      note($sformatf("stray words on port %0d", fourth));
      data = {~src_data[fourth][255:32], burst_tag(fourth, 8'd7)};
      add_word(fourth, data, 8'd7, 0, 0, 32, 0);
      add_word(fourth, ~data, 8'd7, 0, 1, 32, 0);
      core_cycles(150);

      // Link stop in mid-burst while the other ports keep running
      note($sformatf("port %0d stops for 120 cycles after 3 words of a burst to output 1", third));
      src_on[third] = 0;
      wait_port_sent(third, 400);
      add_burst(third, 8'd1, 3, 32, 0);
      wait_port_sent(third, 100);
      for (int p = 0; p < PORTS; p++)
        words_before[p] = model.words_out[p];
      core_cycles(120);
      for (int p = 0; p < PORTS; p++)
        if (model.words_out[p] == words_before[p])
          fail($sformatf("output %0d sent nothing while port %0d was stopped", p, third));

      // The rest of the cut burst arrives late and is discarded
      data = {~src_data[third][255:32], burst_tag(third, 8'd1)};
      add_word(third, data, 8'd1, 0, 0, 32, 0);
      add_word(third, ~data, 8'd1, 0, 1, 32, 0);
      src_on[third] = 1;
      core_cycles(300);
    end

    wait_drained();
    check_counters();
    for (int p = 0; p < PORTS; p++)
      if (model.rx_truncated[p] < 2 || model.rx_dropped[p] == 0 || model.rx_discarded[p] == 0 ||
          model.tx_errors[p] == 0)
        fail($sformatf("port %0d did not see every malformed case", p));
  endtask

  // Held start words

  // Wait for the next falling edge and let the port drivers and monitors run first
  task automatic settle_cycle();
    @(negedge clk_core);
    #(SETTLE);
  endtask

  // Read RX_BURSTS to RX_DISCARDED of one input, then TX_BURSTS and TX_ERRORS of one output
  task automatic read_burst_counters(int port, int destination, output int counts [6]);
    logic [31:0] value;
    bit error;
    for (int k = 0; k < 6; k++) begin
      ahb_raw(0, 16'(16'h1200 + 16'h400 * ((k < 4) ? port : destination) + 4 * k), 0, 3'd2, value, error);
      counts[k] = error ? -1 : int'(value[15:0]);
    end
  endtask

  // Send a 3-word burst whose start word must wait, for room behind a stalled output or for a BIST
  // run, and judge rx_ready at every edge. The stalled output is released 90 edges after the start
  // word. With late clear the rest of the burst follows at 141 and 142 edges after the start word,
  // otherwise after 63 quiet edges from the rise of rx_ready, within the link time-out.
  task automatic held_burst(int port, int destination, int channel, bit behind, bit late, bit by_bist);
    logic [255:0] data [3];
    logic [5:0] out_channel;
    longint start_edge;
    longint rise_edge;
    int quiet;
    int limit;
    bit pushed;
    bit capture;
    bit delivered;
    word_t word;
    word_t seen [$];

    out_channel = model.remap[port][channel][5:0];
    data[0] = {~src_data[port][255:32], burst_tag(port, 8'(channel))};
    data[1] = ~data[0];
    data[2] = {data[0][127:0], data[0][255:128]};
    limit = by_bist ? 30000 : 2000;

    // Start word, with the second word right behind it when asked
    add_word(port, data[0], 8'(channel), 1, 0, 32, 0);
    if (behind)
      add_word(port, data[1], 8'(channel), 0, 0, 32, 0);
    start_edge = cycle;
    do
      settle_cycle();
    while (!(rx_taken[port] && rx_start[port] && rx_data[port] == data[0]) && cycle < start_edge + 200);
    if (!rx_taken[port]) begin
      fail($sformatf("port %0d did not take the start word of its held burst", port));
      return;
    end
    start_edge = cycle;
    rise_edge = 0;
    quiet = 0;
    pushed = 0;
    capture = 0;
    delivered = 0;

    while (!delivered && cycle < start_edge + limit) begin
      settle_cycle();

      // Release the stalled output
      if (!by_bist && cycle == start_edge + 89)
        set_tx(4'(1 << destination), TX_ALWAYS);

      // Two more words may be taken behind the start word, then rx_ready must stay low until room
      // appears. A partition's BIST run lasts about 5,500 cycles and the start word comes 1,000
      // cycles into it, so the wait for a BIST run must last 1,000 cycles at least.
      if (rise_edge == 0 && cycle >= start_edge + 3 && rx_ready[port] === 1'b1) begin
        rise_edge = cycle;
        note($sformatf("rx_ready of port %0d rose %0d edges after its held start word", port,
                       rise_edge - start_edge));
        if (cycle == start_edge + 3)
          fail($sformatf("rx_ready of port %0d high at the third edge after its start word, which waits", port));
        else if (!by_bist && cycle <= start_edge + 90)
          fail($sformatf("rx_ready of port %0d rose %0d edges after its start word, before output %0d was released",
                         port, rise_edge - start_edge, destination));
        else if (by_bist && cycle < start_edge + 1000)
          fail($sformatf("rx_ready of port %0d rose %0d edges after its start word, before the BIST march could end",
                         port, rise_edge - start_edge));

        // The model counts quiet edges from the start word, but the burst opens at its admission,
        // which lies among the edges with rx_ready low
        model.rx_quiet[port] = 1;
      end

      // Rest of the burst
      if (rise_edge != 0 && rx_ready[port] === 1'b1 && !rx_taken[port])
        quiet++;
      if (!pushed && ((!late && cycle == start_edge + 140) || (late && quiet == 63))) begin
        if (!behind)
          add_word(port, data[1], 8'(channel), 0, 0, 32, 0);
        add_word(port, data[2], 8'(channel), 0, 1, 20, 0);
        pushed = 1;
        if (late)
          note($sformatf("rest of the burst follows 63 quiet edges after rx_ready rose on port %0d", port));
      end

      // Collect the burst at its output
      if (tx_valid[destination] === 1'b1 && tx_ready[destination]) begin
        word.data = tx_data[destination];
        word.channel = tx_channel[destination];
        word.start = tx_start[destination];
        word.last = tx_end[destination];
        word.bytes = tx_bytes[destination];
        word.error = tx_error[destination];
        if (word.start && word.data == data[0])
          capture = 1;
        if (capture) begin
          seen.push_back(word);
          delivered = word.last;
        end
      end
    end

    // Whole burst without error
    if (!delivered) begin
      fail($sformatf("held burst of port %0d did not leave output %0d in %0d cycles", port, destination, limit));
    end else if (seen[seen.size() - 1].error) begin
      fail($sformatf("held burst of port %0d left output %0d as %0d words, closed by a filler", port,
                     destination, seen.size()));
    end else if (seen.size() != 3) begin
      fail($sformatf("held burst of port %0d left output %0d as %0d words, not 3", port, destination,
                     seen.size()));
    end else begin
      for (int n = 0; n < 3; n++) begin
        word = '0;
        word.data = data[n];
        word.channel = {2'b00, out_channel};
        word.start = n == 0;
        word.last = n == 2;
        word.bytes = (n == 2) ? 6'd20 : 6'd32;
        if (seen[n] !== word)
          fail($sformatf("held burst of port %0d, word %0d at output %0d: got %s, expected %s", port, n,
                         destination, model.describe(seen[n]), model.describe(word)));
      end
    end
  endtask

  // One held burst between counter reads. Without BIST, nine 8-word bursts behind a stalled output
  // fill the queue first. With the transmit buffer and the crossbar full, 57 words stay queued.
  task automatic held_start_round(int port, int destination, int channel, bit behind, bit late,
                                  bit by_bist);
    int start_counts [6];
    int end_counts [6];
    int bursts;
    logic [31:0] value;
    bit error;
    int polls;
    string setting;

    if (by_bist)
      setting = "BIST run";
    else
      setting = "queue full behind a stalled output";
    if (behind)
      setting = {setting, ", one word behind it"};
    if (late)
      setting = {setting, ", rest at the time-out edge"};
    note($sformatf("held start word on port %0d for output %0d: %s", port, destination, setting));
    set_route(port, channel, 1, destination, channel - 16);
    read_burst_counters(port, destination, start_counts);
    bursts = 1;

    if (!by_bist) begin
      set_tx(4'(1 << destination), TX_STOP);
      for (int n = 0; n < 9; n++)
        add_burst(port, 8'(channel), BURST_WORDS, 32);
      bursts = 10;
      wait_port_sent(port, 400);
      core_cycles(40);
      ahb_raw(0, 16'(16'h1110 + 16'h400 * port + 4 * destination), 0, 3'd2, value, error);
      note($sformatf("VOQ_FILL[%0d][%0d] = %0d", port, destination, value));
      if (error || value[6:0] <= 7'd56)
        fail($sformatf("VOQ_FILL[%0d][%0d] = %0d leaves room for the next start word", port, destination, value));
    end else begin
      ahb_write(16'h0008, 1);
      model.tables_unknown();

      // The partitions begin with the first table pass, once its 128 rows are written on clk_fabric,
      // so the start word follows well after that
      read_status(value);
      if (!value[1])
        fail("STATUS does not show BIST busy after the start");
      core_cycles(1000);
    end

    // Poll a BIST run to its end beside the burst
    fork
      held_burst(port, destination, channel, behind, late, by_bist);
      if (by_bist) begin
        polls = 0;
        do begin
          core_cycles(200);
          read_status(value);
          polls++;
        end while (value[1] && polls < 200);
        if (value[4:1] !== 4'b0010)
          fail($sformatf("STATUS 0x%h after the BIST run, expected 0x04", value[4:0]));
      end
    join

    wait_drained();
    read_burst_counters(port, destination, end_counts);
    note($sformatf("port %0d: RX_BURSTS %0d to %0d, RX_TRUNCATED %0d to %0d, RX_DISCARDED %0d to %0d, TX_ERRORS[%0d] %0d to %0d",
                   port, start_counts[0], end_counts[0], start_counts[2], end_counts[2], start_counts[3],
                   end_counts[3], destination, start_counts[5], end_counts[5]));
    if (end_counts[0] != start_counts[0] + bursts || end_counts[4] != start_counts[4] + bursts)
      fail($sformatf("RX_BURSTS[%0d] rose by %0d and TX_BURSTS[%0d] by %0d, expected %0d", port,
                     end_counts[0] - start_counts[0], destination, end_counts[4] - start_counts[4], bursts));
    if (end_counts[1] != start_counts[1] || end_counts[2] != start_counts[2] ||
        end_counts[3] != start_counts[3] || end_counts[5] != start_counts[5])
      fail($sformatf("held burst of port %0d changed RX_DROPPED, RX_TRUNCATED, RX_DISCARDED or TX_ERRORS[%0d]",
                     port, destination));
  endtask

  // Round 0 keeps the rest of the burst to fixed edges, round 2 sends one word behind the start word
  // and round 3 holds it for a BIST run
  task automatic held_start_rounds();
    int ports [4];
    int destinations [4];
    ports = '{1, 2, 3, 0};
    destinations = '{2, 0, 3, 1};
    for (int round = 0; round < 4; round++)
      held_start_round(ports[round], destinations[round], 48 + round, round == 2, round != 0, round == 3);
  endtask

  // The held_start run is the malformed run's held rounds alone
  task automatic run_malformed();
    bring_up();
    if (test_name == "malformed")
      malformed_cases();

    // Start words held for room and for a BIST run, on quiet ports
    held_start_rounds();
    check_counters();
  endtask

  // Received table 2N: slot s is channel (3s + N) mod 16, every 7th slot empty.
  // Transmit table 2N+1: slot s is channel s mod 16, every 5th slot empty.
  function automatic logic [63:0] flowctl_row(int table_index, int row);
    logic [63:0] value;
    for (int b = 0; b < 8; b++) begin
      int slot;
      slot = 8 * row + b;
      if (table_index % 2 == 0)
        value[8 * b +: 8] = {slot % 7 != 6, 1'b0, 6'((3 * slot + table_index / 2) % 16)};
      else
        value[8 * b +: 8] = {slot % 5 != 4, 1'b0, 6'(slot % 16)};
    end
    return value;
  endfunction

  task automatic send_cal_rx(int port, bit first, logic [15:0] status);
    cal_word_t item;
    item.first = first;
    item.status = status;
    cal_rx_plan[port].push_back(item);
  endtask

  task automatic flowctl_cases();
    logic [31:0] fill;
    logic [31:0] value;
    logic [63:0] row;
    longint crossing;
    longint base;
    longint checked;
    bit error;

    // Routes: channels 0 to 11 of input N to output c mod 4, 12 to 15 disabled
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < 12; c++)
        set_route(p, c, 1, c % PORTS, (c + p) % 16);

    // Disabled tables send nothing
    note("tables disabled: no calendar words");
    core_cycles(100);

    // Table access and lengths
    note("table writes and read-back, lengths 56 and 40");

    // Write one row past each length, because its valid slots must be ignored
    for (int t = 0; t < TABLES; t++)
      for (int row = 0; row < ((t % 2 == 0) ? 8 : 6); row++)
        write_table_row(t, row, flowctl_row(t, row));
    for (int row = 0; row < 7; row++) begin
      ahb_check(table_address_of(0, row, 0));
      ahb_check(table_address_of(0, row, 1));
    end
    for (int t = 1; t < TABLES; t++)
      ahb_check(table_address_of(t, t % 5, t % 2));
    expect_error(1, 16'h0020, 0);
    expect_error(1, 16'h0020, 1025);
    for (int t = 0; t < TABLES; t++)
      ahb_write(16'(16'h0020 + 4 * t), (t % 2 == 0) ? 56 : 40);
    for (int t = 0; t < TABLES; t++)
      ahb_check(16'(16'h0020 + 4 * t));

    // Enable, then every table access is refused
    set_tables(8'hFF);
    ahb_check(16'h0010);
    note("table access, length write and BIST start while enabled");
    expect_error(1, table_address_of(3, 0, 0), 32'h1234_5678);
    expect_error(0, table_address_of(2, 1, 1), 0);
    expect_error(1, 16'h0024, 16);
    expect_error(1, 16'h0008, 1);

    // Received words before the first marker and past the length are ignored
    note("received calendars: 2 words before first, 4 words, 2 words past the length");
    for (int p = 0; p < PORTS; p++) begin
      send_cal_rx(p, 0, 16'h0000);
      send_cal_rx(p, 0, 16'h0000);
      for (int k = 0; k < 4; k++)
        send_cal_rx(p, k == 0, 16'($urandom()));
      send_cal_rx(p, 0, 16'h0000);
      send_cal_rx(p, 0, 16'h0000);
    end
    core_cycles(STATUS_SETTLE + 100);
    counters_quiet = 1;
    for (int p = 0; p < PORTS; p++)
      ahb_check(16'(16'h0040 + 4 * p));
    counters_quiet = 0;

    // New status pattern, then backpressure on the transmit calendars
    note("status change, then cal_tx_ready backpressure");
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 4; k++)
        send_cal_rx(p, k == 0, 16'($urandom()));
    core_cycles(STATUS_SETTLE + 100);
    for (int p = 0; p < PORTS; p++)
      cal_ready_pct[p] = 40;
    core_cycles(300);
    for (int p = 0; p < PORTS; p++)
      cal_ready_pct[p] = 100;

    // Output 1 XON everywhere, then stall it and fill queue 1 of input 0
    note("stall output 1 and fill queue 1 of input 0");
    for (int k = 0; k < 4; k++)
      send_cal_rx(1, k == 0, 16'hFFFF);
    set_tx(4'b0010, TX_STOP);
    model.set_queue_state(0, 1, QUEUE_UNKNOWN, cycle);
    for (int n = 0; n < 5; n++)
      add_burst(0, 8'd1, 8, 32);
    wait_sent(400);
    core_cycles(STATUS_SETTLE + 50);
    ahb_raw(0, 16'h1114, 0, 3'd2, fill, error);
    note($sformatf("queue 1 of input 0 holds %0d words", fill));
    if (fill == 0 || fill > 48) begin
      fail($sformatf("queue fill %0d leaves no room for the crossing test", fill));
    end else begin
      ahb_write(threshold_address(0, 1), fill + 4);
      model.set_queue_state(0, 1, QUEUE_LOW, cycle);
      core_cycles(QUEUE_SETTLE + 40);

      // The fifth word crosses the threshold
      checked = model.cal_tx_checked_bits[0];
      base = rx_words[0];
      add_burst(0, 8'd1, 8, 32);
      while (rx_words[0] < base + 5)
        core_cycles(1);
      crossing = rx_last_accept[0];
      model.set_queue_state(0, 1, QUEUE_HIGH, crossing);
      note($sformatf("threshold crossed at cycle %0d, XOFF due within %0d cycles", crossing, XOFF_BOUND));
      core_cycles(XOFF_BOUND + 60);
      note($sformatf("XOFF first seen at the pins %0d cycles after the crossing", model.queue_reaction[0][1]));
      if (model.queue_reaction[0][1] < 0)
        fail("XOFF never seen after the crossing");
      if (model.cal_tx_checked_bits[0] == checked)
        fail("no transmit calendar bit of port 0 checked around the crossing");
      counters_quiet = 1;
      counters_quiet = 0;
      ahb_raw(0, 16'h1114, 0, 3'd2, value, error);
      if (error || value[6:0] != fill + 8)
        fail($sformatf("VOQ_FILL[0][1] = %0d after the crossing burst, expected %0d", value, fill + 8));
    end

    // Queue 1 of inputs 1 to 3 above a threshold of 8
    note("queue 1 of inputs 1 to 3 above a threshold of 8");
    for (int p = 1; p < PORTS; p++) begin
      ahb_write(threshold_address(p, 1), 8);
      model.set_queue_state(p, 1, QUEUE_UNKNOWN, cycle);
      for (int n = 0; n < 2; n++)
        add_burst(p, 8'd1, 8, 32);
    end
    wait_sent(400);
    core_cycles(QUEUE_SETTLE);
    for (int p = 1; p < PORTS; p++) begin
      ahb_raw(0, 16'(16'h1114 + 16'h400 * p), 0, 3'd2, value, error);
      if (error || value[6:0] <= 8)
        fail($sformatf("VOQ_FILL[%0d][1] = %0d, expected above 8", p, value));
      else
        model.set_queue_state(p, 1, QUEUE_HIGH, cycle);
    end
    begin
      longint checked_before [PORTS];
      for (int p = 1; p < PORTS; p++)
        checked_before[p] = model.cal_tx_checked_bits[p];
      core_cycles(QUEUE_SETTLE + 100);
      for (int p = 1; p < PORTS; p++)
        if (model.cal_tx_checked_bits[p] == checked_before[p])
          fail($sformatf("no transmit calendar bit of port %0d checked with its queue above", p));
    end

    // Drain and expect XON again with the queues empty
    note("release output 1: XON with empty queues");
    for (int p = 0; p < PORTS; p++)
      model.set_queue_state(p, 1, QUEUE_UNKNOWN, cycle);
    set_tx(4'b0010, TX_ALWAYS);
    wait_drained();
    model.set_queue_state(0, 1, QUEUE_LOW, cycle);
    core_cycles(QUEUE_SETTLE + 60);

    // Rewrite the transmit tables so that slot s names channel s, with every channel to output 1
    note("transmit slots 0 to 63 on channels 0 to 63, all mapped to output 1");
    set_tables(8'h55);
    for (int t = 1; t < TABLES; t += 2) begin
      for (int row = 0; row < 8; row++) begin
        logic [63:0] slots;
        for (int b = 0; b < 8; b++)
          slots[8 * b +: 8] = {2'b10, 6'(8 * row + b)};
        write_table_row(t, row, slots);
      end
      ahb_write(16'(16'h0020 + 4 * t), 64);
    end
    for (int p = 0; p < PORTS; p++) begin
      ahb_write(threshold_address(p, 1), 8);
      for (int c = 0; c < CHANNELS; c++)
        set_route(p, c, 1, 1, c);
    end
    set_tables(8'hFF);
    core_cycles(STATUS_SETTLE + 60);

    // Fill queue 1 of every input above its threshold, then every slot must be XOFF
    note("queue 1 of every input above its threshold: every slot XOFF");
    set_tx(4'b0010, TX_STOP);
    for (int p = 0; p < PORTS; p++) begin
      model.set_queue_state(p, 1, QUEUE_UNKNOWN, cycle);
      for (int n = 0; n < 3; n++)
        add_burst(p, 8'(17 * p + n), 8, 32);
    end
    wait_sent(400);
    core_cycles(QUEUE_SETTLE);
    for (int p = 0; p < PORTS; p++) begin
      ahb_raw(0, 16'(16'h1114 + 16'h400 * p), 0, 3'd2, value, error);
      if (error || value[6:0] <= 8)
        fail($sformatf("VOQ_FILL[%0d][1] = %0d, expected above 8", p, value));
      else
        model.set_queue_state(p, 1, QUEUE_HIGH, cycle);
    end
    begin
      longint checked_before [PORTS];
      for (int p = 0; p < PORTS; p++)
        checked_before[p] = model.cal_tx_checked_bits[p];
      core_cycles(QUEUE_SETTLE + 60);
      for (int p = 0; p < PORTS; p++)
        if (model.cal_tx_checked_bits[p] < checked_before[p] + CHANNELS)
          fail($sformatf("fewer than 64 transmit calendar bits of port %0d checked with its queue above", p));
    end

    // Release output 1 again: every slot XON
    note("release output 1: every slot XON");
    for (int p = 0; p < PORTS; p++)
      model.set_queue_state(p, 1, QUEUE_UNKNOWN, cycle);
    set_tx(4'b0010, TX_ALWAYS);
    wait_drained();
    core_cycles(QUEUE_SETTLE + 60);

    // Received tables disabled: status back to XON, received words have no effect
    note("received tables disabled: XON status");
    set_tables(8'hAA);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 4; k++)
        send_cal_rx(p, k == 0, 16'h0000);
    core_cycles(STATUS_SETTLE + 100);

    // All disabled: no words, tables open again
    note("all tables disabled");
    set_tables(8'h00);
    core_cycles(100);
    ahb_check(table_address_of(1, 2, 1));
    row = flowctl_row(6, 0);
    ahb_raw(0, table_address_of(6, 0, 0), 0, 3'd2, value, error);
    if (error || value !== row[31:0])
      fail("table 6 row 0 not readable after disable");
  endtask

  // Overlapping received slots

  // Received word 0 of output `destination` names channel 5 in slots 3 and 12 and channel 9 in slots 2
  // and 13, channel 20 in slot 4 alone and channel 21 in slot 11 alone. The transmit table of `port`
  // names channels 5, 9, 20, 21 and 30 in turn, each mapped to the same channel of `destination`.
  // Channel 30 is in no received slot. Every received word turns channel 5 off in its first row and
  // on again in its second, and channel 9 the other way round, so no transmit word may show either.
  task automatic slot_overlap_case(int port, int destination);
    int slot_channel [15];
    int channels [5];
    int judged [4];
    logic [63:0] row;
    logic [15:0] received;
    longint first_word;
    longint phase_word;
    longint phase_end;
    int spacing;
    bit phase;
    bit value;
    bit expected;

    channels = '{5, 9, 20, 21, 30};
    note($sformatf("received slots 3 and 12 of output %0d on one channel, read by the transmit calendar of port %0d",
                   destination, port));
    for (int k = 0; k < 5; k++)
      set_route(port, channels[k], 1, destination, channels[k]);

    // Received table: two rows of word 0
    row = '0;
    row[8 * 2 +: 8] = {2'b10, 6'd9};
    row[8 * 3 +: 8] = {2'b10, 6'd5};
    row[8 * 4 +: 8] = {2'b10, 6'd20};
    write_table_row(2 * destination, 0, row);
    row = '0;
    row[8 * 3 +: 8] = {2'b10, 6'd21};
    row[8 * 4 +: 8] = {2'b10, 6'd5};
    row[8 * 5 +: 8] = {2'b10, 6'd9};
    write_table_row(2 * destination, 1, row);

    // Transmit table: slot s names channel s mod 5 of the list, slot 15 is empty
    for (int r = 0; r < 2; r++) begin
      row = '0;
      for (int b = 0; b < 8; b++)
        if (8 * r + b < 15) begin
          slot_channel[8 * r + b] = channels[(8 * r + b) % 5];
          row[8 * b +: 8] = {2'b10, 6'(slot_channel[8 * r + b])};
        end
      write_table_row(2 * port + 1, r, row);
    end
    ahb_write(16'(16'h0020 + 4 * (2 * destination)), 16);
    ahb_write(16'(16'h0020 + 4 * (2 * port + 1)), 16);

    // Let the remap writes reach the scanner before the transmit table starts
    core_cycles(STATUS_SETTLE);
    set_tables(8'((1 << (2 * destination)) | (1 << (2 * port + 1))));

    // Four phases that swap channels 20 and 21, received words 2 to 5 cycles apart
    first_word = -1;
    spacing = 0;
    for (int phase_index = 0; phase_index < 4; phase_index++) begin
      phase = phase_index[0];
      phase_word = -1;
      judged[phase_index] = 0;
      phase_end = cycle + 600;
      while (cycle < phase_end) begin
        settle_cycle();

        // Queue the next received word
        if (cal_rx_valid[destination] && cal_rx_status[destination][4] == phase) begin
          if (first_word < 0)
            first_word = cycle;
          if (phase_word < 0)
            phase_word = cycle;
        end
        if (spacing > 0) begin
          spacing--;
        end else if (cal_rx_plan[destination].size() == 0) begin
          received = 16'($urandom());
          received[2] = 1'b1;
          received[3] = 1'b0;
          received[4] = phase;
          received[11] = !phase;
          received[12] = 1'b1;
          received[13] = 1'b0;
          send_cal_rx(destination, 1, received);
          spacing = $urandom_range(3, 1);
        end

        // Judge every transmit word
        if (cal_tx_valid[port] === 1'b1 && cal_tx_ready[port]) begin
          for (int slot = 0; slot < 15; slot++) begin
            value = cal_tx_status[port][slot];
            case (slot_channel[slot])
              5, 30: begin
                if (!value)
                  fail($sformatf("transmit calendar word of port %0d shows XOFF in slot %0d for channel %0d of output %0d, which stays XON",
                                 port, slot, slot_channel[slot], destination));
              end
              9: begin
                if (value && first_word >= 0 && cycle >= first_word + STATUS_SETTLE)
                  fail($sformatf("transmit calendar word of port %0d shows XON in slot %0d for channel 9 of output %0d, which stays XOFF",
                                 port, slot, destination));
              end
              default: begin
                expected = (slot_channel[slot] == 20) ? phase : !phase;
                if (phase_word >= 0 && cycle >= phase_word + STATUS_SETTLE) begin
                  judged[phase_index]++;
                  if (value != expected)
                    fail($sformatf("transmit calendar word of port %0d shows status %0d in slot %0d for channel %0d of output %0d, %0d cycles after it changed",
                                   port, value, slot, slot_channel[slot], destination, cycle - phase_word));
                end
              end
            endcase
          end
        end
      end
      note($sformatf("phase %0d: %0d slots of channels 20 and 21 judged", phase_index, judged[phase_index]));
      if (judged[phase_index] == 0)
        fail($sformatf("no transmit calendar slot of channels 20 and 21 judged in phase %0d", phase_index));
    end

    // Stop the received words and close the tables
    core_cycles(20);
    set_tables(8'h00);
  endtask

  // The slot_overlap run is the flowctl run's overlapping slots alone
  task automatic run_flowctl();
    bring_up();
    if (test_name == "flowctl")
      flowctl_cases();

    // Two received slots of one word on one channel, read by two transmit calendars in turn
    for (int pair = 0; pair < 2; pair++)
      slot_overlap_case(pair ? 3 : 1, pair ? 0 : 2);
  endtask

  task automatic run_config();
    logic [31:0] value;
    bit error;
    bring_up();

    // Reset values
    note("reset values");
    ahb_check(16'h0000);
    read_status(value);
    if (value[4:0] !== 5'b00000)
      fail($sformatf("STATUS 0x%h after reset", value));
    ahb_check(16'h0008);
    ahb_raw(0, 16'h000C, 0, 3'd2, value, error);
    if (error || value !== 0)
      fail($sformatf("BIST_RESULT 0x%h after reset", value));
    ahb_check(16'h0010);
    for (int t = 0; t < TABLES; t++)
      ahb_check(16'(16'h0020 + 4 * t));
    counters_quiet = 1;
    for (int p = 0; p < PORTS; p++) begin
      ahb_check(16'(16'h0040 + 4 * p));
      for (int c = 0; c < CHANNELS; c++)
        ahb_check(remap_address(p, c));
      for (int j = 0; j < PORTS; j++) begin
        ahb_check(threshold_address(p, j));
        ahb_check(16'(16'h1110 + 16'h400 * p + 4 * j));
      end
      for (int k = 0; k < 6; k++)
        ahb_check(16'(16'h1200 + 16'h400 * p + 4 * k));
    end
    counters_quiet = 0;

    // Remap entries with all bits set, then walking values
    note("remap and threshold write and read-back");
    for (int p = 0; p < PORTS; p++) begin
      ahb_write(remap_address(p, 0), 32'hFFFF_FFFF);
      ahb_check(remap_address(p, 0));
      for (int c = 1; c < CHANNELS; c++)
        ahb_write(remap_address(p, c), {15'h0, c[0], 6'h0, 2'(c + p), 2'b00, 6'(c * 7 + p)});
      for (int c = 1; c < CHANNELS; c++)
        ahb_check(remap_address(p, c));
      for (int j = 0; j < PORTS; j++) begin
        ahb_write(threshold_address(p, j), 32'hFFFF_FF80 | 32'(17 * j + p));
        ahb_check(threshold_address(p, j));
      end
    end

    // Lengths and enables
    note("lengths and enables");
    for (int t = 0; t < TABLES; t++) begin
      ahb_write(16'(16'h0020 + 4 * t), (t == 0) ? 1 : (t == 1) ? 1024 : 100 * t);
      ahb_check(16'(16'h0020 + 4 * t));
    end
    for (int t = 0; t < TABLES; t++)
      write_table_row(t, 0, 64'h0);
    set_tables(8'h5A);
    ahb_check(16'h0010);
    set_tables(8'h00);
    ahb_check(16'h0010);

    // Table rows
    note("table rows");
    for (int t = 0; t < TABLES; t++) begin
      write_table_row(t, 127 - t, {32'(32'hC0DE_0000 + t), 32'(32'h5A5A_0000 + t)});
      ahb_check(table_address_of(t, 127 - t, 0));
      ahb_check(table_address_of(t, 127 - t, 1));
    end

    // Responses that must be ERROR
    note("ERROR responses: size, alignment, unmapped, read-only, range");
    expect_error(0, 16'h0000, 0, 3'd0);
    expect_error(0, 16'h0000, 0, 3'd1);
    expect_error(1, remap_address(1, 3), 32'h1_0000, 3'd0);
    expect_error(1, remap_address(1, 3), 32'h1_0000, 3'd3);
    expect_error(0, 16'h0002, 0);
    expect_error(1, 16'h1001, 0);
    expect_error(0, 16'h8006, 0);
    begin
      logic [15:0] unmapped [11];
      unmapped = '{16'h0050, 16'h0100, 16'h0FFC, 16'h1120, 16'h11FC, 16'h1218, 16'h13FC, 16'h2000,
                   16'h7FFC, 16'hA000, 16'hFFFC};
      foreach (unmapped[k]) begin
        expect_error(0, unmapped[k], 0);
        expect_error(1, unmapped[k], 32'h1);
      end
    end
    expect_error(1, 16'h0000, 32'h1);
    expect_error(1, 16'h0004, 32'h1F);
    expect_error(1, 16'h000C, 32'hFFF);
    expect_error(1, 16'h0044, 32'h1);
    expect_error(1, 16'h1114, 32'h7);
    expect_error(1, 16'h1610, 32'h7);
    expect_error(1, 16'h0028, 0);
    expect_error(1, 16'h0028, 1025);
    expect_error(1, 16'h0028, 32'h0001_0000);

    // Nothing changed by the refused accesses
    ahb_check(16'h0000);
    ahb_check(remap_address(1, 3));
    ahb_check(16'h0028);
    counters_quiet = 1;
    ahb_check(16'h0044);
    ahb_check(16'h1114);
    ahb_check(16'h1A10);
    counters_quiet = 0;

    // Table access and BIST start while enabled
    note("table access while enabled");
    set_tables(8'h24);
    expect_error(1, table_address_of(2, 0, 0), 32'h1);
    expect_error(0, table_address_of(5, 3, 1), 0);
    expect_error(1, 16'h0028, 30);
    expect_error(1, 16'h0008, 1);
    ahb_check(table_address_of(3, 124, 0));
    set_tables(8'h00);
    ahb_check(table_address_of(2, 125, 1));

    // Write of BIST_CTRL with bit 0 clear starts nothing
    ahb_write(16'h0008, 0);
    read_status(value);
    if (value[1] !== 1'b0)
      fail("BIST_CTRL write of 0 started a run");

    // IDLE and BUSY transfers
    note("IDLE and BUSY transfers");
    for (int trans = 0; trans < 2; trans++) begin
      @(negedge clk_fabric);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'(trans);
      ahb_haddr = 16'h1000;
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'd2;
      @(negedge clk_fabric);
      ahb_idle();
      ahb_hwdata = 32'h1_0303;
      #(SETTLE);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("HTRANS %0d not answered OKAY without wait", trans));
    end
    ahb_check(remap_address(0, 0));

    // A transfer to another slave is ignored
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_haddr = remap_address(0, 0);
    ahb_hwrite = 1'b1;
    @(negedge clk_fabric);
    ahb_idle();
    ahb_hwdata = 32'h0;
    core_cycles(60);
    ahb_check(remap_address(0, 0));

    // Back-to-back core accesses
    note("back-to-back accesses");
    for (int c = 0; c < 8; c++)
      ahb_write(remap_address(3, c), {15'h0, 1'b1, 6'h0, 2'(c), 2'b00, 6'(c)});
    for (int c = 0; c < 8; c++)
      ahb_check(remap_address(3, c));

    // Tables enabled with length 0: received words ignored and counted, no transmit words
    note("calendars enabled with length 0");
    pulse_core_reset(16);
    check_status_release();
    wait_core_ready();
    set_tables(8'h03);
    send_cal_rx(0, 1, 16'hFFFF);
    send_cal_rx(0, 0, 16'hFFFF);
    core_cycles(100);
    counters_quiet = 1;
    ahb_check(16'h0040);
    counters_quiet = 0;
    set_tables(8'h00);
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] rdata;
    bit error;
    int waits;
    bit aborted;
    int served;
    bring_up();
    set_spread_routes(8);

    // Transmit calendar of port 0 running
    write_table_row(1, 0, 64'h8786_8584_8382_8180);
    ahb_write(16'h0024, 8);
    set_tables(8'h02);
    sources(4'hF, 4'hF, 1, 8, 5);
    set_tx(4'hF, TX_RANDOM, 85);
    core_cycles(300);

    // Core reset in mid-traffic, with words offered at once after it
    note("core reset in mid-traffic");
    core_reset_request = 1;
    for (int n = 0; n < 40; n++) begin
      read_status(value);
      if (value[0])
        break;
    end
    if (!value[0])
      fail("STATUS bit 0 does not show the core reset");

    // Configuration during the core reset
    note("core-domain access and table write during the core reset");
    expect_error(1, remap_address(0, 1), 32'h1_0101);
    expect_error(0, remap_address(0, 1), 0);
    write_table_row(3, 5, 64'hDEAD_BEEF_0123_4567);
    core_reset_request = 0;
    core_cycles(1);

    // Core-domain reads from the first cycle after the reset
    served = 0;
    for (int n = 0; n < 40 && served == 0; n++) begin
      ahb_access(0, remap_address(0, 1), 0, 3'd2, 0, rdata, error, waits, aborted);
      if (!error) begin
        served = 1;
        if (rdata !== 0)
          fail($sformatf("REMAP[0][1] = 0x%h just after the core reset", rdata));
      end
    end
    if (!served)
      fail("core-domain reads still refused long after the core reset");
    wait_core_ready();
    ahb_check(16'h0010);
    ahb_check(16'h0024);
    ahb_check(threshold_address(2, 3));
    ahb_check(remap_address(3, 7));
    ahb_check(table_address_of(1, 0, 0));
    ahb_check(table_address_of(3, 5, 0));
    ahb_check(table_address_of(3, 5, 1));
    core_cycles(100);
    if (model.rx_dropped[0] + model.rx_dropped[1] + model.rx_dropped[2] + model.rx_dropped[3] == 0)
      fail("no burst was offered after the core reset");
    stop_sources();
    wait_sent(400);
    core_cycles(20);
    counters_quiet = 1;
    for (int p = 0; p < PORTS; p++)
      ahb_check(16'(16'h1204 + 16'h400 * p));
    counters_quiet = 0;
    set_spread_routes(8);
    sources(4'hF, 4'hF, 1, 8, 5);
    core_cycles(200);

    // Core reset during a pending core-domain access
    note("core reset during a pending AHB write");
    stop_sources();
    wait_sent(400);
    fork
      begin
        ahb_access(1, remap_address(2, 50), 32'h1_0305, 3'd2, 0, rdata, error, waits, aborted);
        note($sformatf("write pending at the core reset answered %s", error ? "ERROR" : "OKAY"));
      end
      begin
        @(posedge ahb_hsel);
        core_cycles(3);
        pulse_core_reset(16);
      end
    join
    wait_core_ready();
    ahb_check(remap_address(2, 50));
    set_spread_routes(8);
    sources(4'hF, 4'hF, 1, 8, 5);
    core_cycles(200);

    // Fabric reset in mid-traffic, then an access in its first cycle after
    note("fabric reset in mid-traffic");
    @(negedge clk_fabric);
    ahb_hresetn = 1'b0;
    fabric_cycles(6);
    ahb_hresetn = 1'b1;
    ahb_access(1, remap_address(1, 40), 32'h1_0203, 3'd2, 1, rdata, error, waits, aborted);
    if (error || aborted)
      fail("first write after the fabric reset refused");
    model.write_done(remap_address(1, 40), 32'h1_0203, cycle);
    ahb_check(remap_address(1, 40));
    core_cycles(100);

    // Fabric reset during pending core-domain writes, at several points of the handshake
    for (int delay = 0; delay < 6; delay++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      note($sformatf("fabric reset %0d fabric cycles into a pending write", delay));
      old_value = model.remap[1][41];
      new_value = {15'h0, 1'b1, 6'h0, 2'(delay), 2'b00, 6'(delay + 20)};
      fork
        ahb_access(1, remap_address(1, 41), new_value, 3'd2, 0, rdata, error, waits, aborted);
        begin
          @(posedge ahb_hsel);
          @(negedge clk_fabric);
          fabric_cycles(delay);
          ahb_hresetn = 1'b0;
        end
      join
      if (!aborted && !error)
        model.write_done(remap_address(1, 41), new_value, cycle);
      @(negedge clk_fabric);
      ahb_hresetn = 1'b1;
      ahb_access(1, remap_address(1, 42), {16'h1, 16'(delay)}, 3'd2, 1, rdata, error, waits, aborted);
      if (error || aborted)
        fail("write in the first cycle after the fabric reset refused");
      else
        model.write_done(remap_address(1, 42), {16'h1, 16'(delay)}, cycle);
      ahb_check(remap_address(1, 42));
      ahb_raw(0, remap_address(1, 41), 0, 3'd2, rdata, error);
      if (error || (rdata !== old_value && rdata !== new_value))
        fail($sformatf("REMAP[1][41] = 0x%h after an interrupted write, expected 0x%h or 0x%h",
                       rdata, old_value, new_value));
      model.remap[1][41] = rdata;
    end

    // Fabric reset during a pending partition write, then a band register access at once.
    // The expected responses of the two accesses differ, so a response flag left over from
    // the abandoned access shows up on the new one.
    for (int delay = 0; delay < 6; delay++) begin
      for (int refused = 0; refused < 2; refused++) begin
        logic [31:0] old_value;
        logic [31:0] new_value;
        old_value = model.remap[1][43];
        new_value = {15'h0, 1'b1, 6'h0, 2'(delay + 1), 2'b00, 6'(delay + 30)};
        note($sformatf("fabric reset %0d fabric cycles into a %s write, then FC_LENGTH %s", delay,
                       refused ? "remap" : "VOQ_FILL", refused ? "write of 0" : "read"));
        fork
          if (refused)
            ahb_access(1, remap_address(1, 43), new_value, 3'd2, 0, rdata, error, waits, aborted);
          else
            ahb_access(1, 16'h1510, 32'h7, 3'd2, 0, rdata, error, waits, aborted);
          begin
            @(posedge ahb_hsel);
            @(negedge clk_fabric);
            fabric_cycles(delay);
            ahb_hresetn = 1'b0;
          end
        join
        if (refused && !aborted && !error)
          model.write_done(remap_address(1, 43), new_value, cycle);
        if (!refused && !aborted && !error)
          fail("write to VOQ_FILL[1][0] answered OKAY");
        @(negedge clk_fabric);
        ahb_hresetn = 1'b1;
        if (refused) begin
          ahb_access(1, 16'h0028, 32'h0, 3'd2, 1, rdata, error, waits, aborted);
          if (aborted || !error)
            fail("FC_LENGTH[2] write of 0 in the first cycle after the fabric reset not refused");
        end else begin
          ahb_access(0, 16'h0024, 32'h0, 3'd2, 1, rdata, error, waits, aborted);
          if (aborted || error)
            fail("FC_LENGTH[1] read in the first cycle after the fabric reset refused");
          else if (rdata !== model.fc_length[1])
            fail($sformatf("FC_LENGTH[1] = 0x%h after the fabric reset, expected 0x%h", rdata,
                           model.fc_length[1]));
        end
        ahb_raw(0, remap_address(1, 43), 0, 3'd2, rdata, error);
        if (error || (rdata !== old_value && rdata !== new_value))
          fail($sformatf("REMAP[1][43] = 0x%h after an interrupted write, expected 0x%h or 0x%h",
                         rdata, old_value, new_value));
        model.remap[1][43] = rdata;
        model.remap_changed[1][43] = cycle;
      end
    end

    // Resets during BIST runs
    stop_sources();
    wait_drained();
    set_tables(8'h00);
    for (int trial = 0; trial < 7; trial++) begin
      string which;
      int domain;
      int delay;
      int length;
      domain = trial % 2;
      delay = (trial < 2) ? 150 : (trial < 4 || trial == 6) ? 330 : 400;
      length = (trial == 6) ? 2 : 16;
      which = (domain == 0) ? "core" : "fabric";
      note($sformatf("%s reset %0d cycles into a BIST run%s", which, delay,
                     (length < 16) ? $sformatf(", %0d cycles long", length) : ""));
      ahb_write(16'h0008, 1);
      model.tables_unknown();
      core_cycles(delay);
      read_status(value);
      if (!value[1])
        fail("BIST not busy after its start");
      if (domain == 0) begin
        pulse_core_reset(length);
      end else begin
        @(negedge clk_fabric);
        ahb_hresetn = 1'b0;
        fabric_cycles(3);
        ahb_hresetn = 1'b1;
      end
      ahb_access(0, 16'h0004, 0, 3'd2, domain == 1, value, error, waits, aborted);
      if (error)
        fail("STATUS read refused after the reset");
      wait_core_ready();
      core_cycles(100);
      read_status(value);
      if (value[1] || !value[4])
        fail($sformatf("STATUS 0x%h after a reset during BIST, expected aborted and not busy", value));
    end

    // Core reset taken straight from the pin in test mode
    note("core reset with test_mode high");
    test_mode = 1'b1;
    pulse_core_reset(16);
    test_mode = 1'b0;
    wait_core_ready();
    ahb_check(remap_address(0, 0));

    // Core resets of 1 to 3 cycles at several points of a pending write
    for (int length = 1; length <= 3; length++) begin
      for (int delay = 2; delay <= 14; delay += 6) begin
        logic [31:0] old_value;
        logic [31:0] new_value;
        note($sformatf("core reset of %0d cycles, %0d cycles into a pending write", length, delay));
        new_value = {15'h0, 1'b1, 6'h0, 2'(length), 2'b00, 6'(delay)};
        fork
          ahb_access(1, remap_address(2, 51), new_value, 3'd2, 0, rdata, error, waits, aborted);
          begin
            @(posedge ahb_hsel);
            core_cycles(delay);
            pulse_core_reset(length);
          end
        join
        note($sformatf("write answered %s", error ? "ERROR" : "OKAY"));
        wait_core_ready();
        old_value = model.remap[2][51];
        ahb_raw(0, remap_address(2, 51), 0, 3'd2, rdata, error);
        if (error || (rdata !== old_value && rdata !== new_value))
          fail($sformatf("REMAP[2][51] = 0x%h after a short core reset, expected 0x%h or 0x%h",
                         rdata, old_value, new_value));
        else
          note($sformatf("REMAP[2][51] reads 0x%h", rdata));
        model.remap[2][51] = rdata;
        model.remap_changed[2][51] = cycle;
      end
    end

    // Traffic again after everything
    note("traffic after the resets");
    set_spread_routes(8);
    sources(4'hF, 4'hF, 1, 8, 5);
    set_tx(4'hF, TX_RANDOM, 85);
    core_cycles(300);
    wait_drained();
    check_counters();
  endtask

  // Start a BIST run, poll it to its end and compare STATUS and BIST_RESULT
  task automatic bist_check(logic [11:0] expected);
    logic [31:0] value;
    int polls;
    bit error;
    ahb_write(16'h0008, 1);
    model.tables_unknown();
    read_status(value);
    if (!value[1])
      fail("STATUS does not show BIST busy after the start");
    expect_error(1, 16'h0008, 1);
    expect_error(1, 16'h0010, 0);
    expect_error(1, table_address_of(4, 9, 1), 32'h55);
    expect_error(0, table_address_of(7, 0, 0), 0);
    polls = 0;
    do begin
      core_cycles(200);
      read_status(value);
      polls++;
    end while (value[1] && polls < 400);
    note($sformatf("BIST ended, STATUS 0x%h", value));
    if (value[4:1] !== {1'b0, expected != 0, 2'b10})
      fail($sformatf("STATUS 0x%h after BIST, expected 0x%h", value[4:0], {expected != 0, 3'b100}));
    ahb_raw(0, 16'h000C, 0, 3'd2, value, error);
    note($sformatf("BIST_RESULT 0x%h", value));
    if (error || value !== {20'h0, expected})
      fail($sformatf("BIST_RESULT 0x%h, expected 0x%h", value, expected));
  endtask

  task automatic run_bist();
    logic [31:0] expected;
    real fault_end_ns;
    bring_up();

    // A faulty macro spoils the data of its own input, so that input stays idle
    if (!$value$plusargs("bist_expect=%h", expected))
      expected = 0;
    if (expected != 0)
      note($sformatf("BIST_RESULT 0x%h expected from the injected faults", expected[11:0]));
    set_spread_routes(8);
    sources(~expected[11:8], 4'hF, 1, 8, 5, 1);
    set_tx(4'hF, TX_RANDOM, 80);
    core_cycles(300);

    // Start in mid-traffic and poll
    note("BIST start in mid-traffic");
    bist_check(expected[11:0]);

    // Run again once the faults are gone, so that no failure may be left from the first run
    if ($value$plusargs("mem_fault_end_ns=%f", fault_end_ns)) begin
      if ($realtime >= fault_end_ns)
        fail($sformatf("the faults ended at %0.1f ns, before the first BIST run finished", fault_end_ns));
      while ($realtime < fault_end_ns)
        core_cycles(1);
      note("faults gone, BIST again with traffic on every input");
      sources(4'hF, 4'hF, 1, 8, 5, 1);
      core_cycles(300);
      bist_check(12'h000);
    end

    // Traffic after the run
    note("traffic after BIST");
    core_cycles(400);
    wait_drained();
    check_counters();
  endtask

  task automatic run_starve();
    real share;
    int worst;
    int several_bound;
    bring_up();
    if (!$value$plusargs("starve_several_bound=%d", several_bound))
      several_bound = STARVE_SEVERAL_BOUND;

    // Inputs 0 and 1 overload output 3, input 2 has one lone word for it
    for (int p = 0; p < 3; p++)
      set_route(p, 0, 1, 3, p);
    sources(4'b0011, 4'b1000, 8, 8);
    for (int n = 0; n < 6; n++) begin
      core_cycles(300 + $urandom_range(15));
      measure_on = 1;
      starve_done[3] = 0;
      starve_source = 2;
      add_burst(2, 8'd0, 1, 32);
      while (!starve_done[3] && cycle < watchdog_cycles - 10)
        core_cycles(1);
      starve_source = -1;
      note($sformatf("lone burst left after %0d bursts of other inputs", starve_others[3]));
      if (starve_others[3] > STARVE_BOUND)
        fail($sformatf("lone burst waited for %0d bursts, bound %0d", starve_others[3], STARVE_BOUND));
    end
    measure_on = 0;
    share = 100.0 * busy[3] / measure_cycles;
    note($sformatf("overloaded output 3 busy %0.2f%% of %0d cycles", share, measure_cycles));
    wait_drained();

    // Three lone words of input 2 wait at once, for outputs 0, 1 and 3, while inputs 0, 1 and 3
    // send 1- and 2-word bursts to those outputs. First every output takes a word in every cycle,
    // then tx_ready is high in about half the cycles with long stalls.
    for (int j = 0; j < PORTS; j++)
      if (j != 2) begin
        set_route(2, 1 + j, 1, j, 40 + j);
        for (int p = 0; p < PORTS; p++)
          if (p != 2)
            set_route(p, 8 + j, 1, j, 8 * p + j);
      end
    for (int stalled = 0; stalled < 2; stalled++) begin
      worst = 0;
      if (stalled)
        note("three waiting queues on input 2, tx_ready about half the time");
      else
        note("three waiting queues on input 2, tx_ready high");
      sources(4'b1011, 4'b1011, 1, 2);
      set_tx(4'b1011, stalled ? TX_RANDOM : TX_ALWAYS, 50);
      for (int n = 0; n < 8; n++) begin
        core_cycles(200 + $urandom_range(15));
        starve_source = 2;
        for (int j = 0; j < PORTS; j++) begin
          starve_done[j] = (j == 2);
          if (j != 2)
            add_burst(2, 8'(1 + j), 1, 32);
        end
        while (!(starve_done[0] && starve_done[1] && starve_done[3]) && cycle < watchdog_cycles - 10)
          core_cycles(1);
        starve_source = -1;
        note($sformatf("lone bursts left after %0d, %0d and %0d bursts of other inputs", starve_others[0],
                       starve_others[1], starve_others[3]));
        for (int j = 0; j < PORTS; j++)
          if (j != 2 && starve_others[j] > worst)
            worst = starve_others[j];
      end
      if (stalled) begin
        $display("FIGURE starve_stalled_bursts %0d", worst);
      end else begin
        $display("FIGURE starve_several_bursts %0d", worst);
        if (worst > several_bound)
          fail($sformatf("a lone burst waited for %0d bursts, bound %0d", worst, several_bound));
      end
      wait_drained();
    end
  endtask

  task automatic run_rate();
    real share;
    longint busy_before;
    longint cycles_before;
    bring_up();
    for (int p = 0; p < PORTS; p++)
      set_route(p, 0, 1, 2, 4 * p);
    sources(4'hF, 4'b0100, 8, 8);
    set_tx(4'b0100, TX_THIRDS);
    core_cycles(300);
    measure_on = 1;
    core_cycles(4000);
    measure_on = 0;
    share = 100.0 * busy[2] / measure_cycles;
    $display("FIGURE rate_busy_pct %0.2f", share);
    if (share < 60.0)
      fail($sformatf("output 2 transferred in %0.2f%% of cycles, below 60%%", share));
    wait_drained();

    // Bursts from every input queue up for output 1, which takes a word in every cycle, so each
    // burst must follow the one before without an idle cycle
    note("2 to 4-word bursts from every input to output 1");
    for (int p = 0; p < PORTS; p++)
      set_route(p, 1, 1, 1, 4 * p + 1);
    sources(4'hF, 4'b0010, 2, 4);
    core_cycles(300);
    busy_before = busy[1];
    cycles_before = measure_cycles;
    measure_on = 1;
    core_cycles(2000);
    measure_on = 0;
    share = 100.0 * (busy[1] - busy_before) / (measure_cycles - cycles_before);
    $display("FIGURE back_to_back_busy_pct %0.2f", share);
    if (share < BACK_TO_BACK_PCT)
      fail($sformatf("output 1 transferred in %0.2f%% of cycles, below %0d%%", share, BACK_TO_BACK_PCT));
    wait_drained();

    // One input alone at full rate to one output, each burst cut through as it arrives
    note("8-word bursts from input 0 alone to output 3 at full rate");
    set_route(0, 3, 1, 3, 3);
    sources(4'b0001, 4'b1000, 8, 8);
    core_cycles(300);
    busy_before = busy[3];
    cycles_before = measure_cycles;
    measure_on = 1;
    core_cycles(2000);
    measure_on = 0;
    share = 100.0 * (busy[3] - busy_before) / (measure_cycles - cycles_before);
    $display("FIGURE single_flow_busy_pct %0.2f", share);
    if (share < BACK_TO_BACK_PCT)
      fail($sformatf("output 3 transferred in %0.2f%% of cycles, below %0d%%", share, BACK_TO_BACK_PCT));
    wait_drained();
  endtask

  // Main

  initial begin
    errors = 0;
    cycle = 0;
    watchdog_cycles = 40000;
    // Start with rst_core_n high so that the power-up reset has a falling edge
    rst_core_n = 1'b1;
    core_reset_request = 1;
    core_reset_cycles = 0;
    ahb_hresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ahb_idle();
    ahb_haddr = '0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hwdata = '0;
    starve_source = -1;
    finished = 0;
    trace = 0;
    outputs_live = 0;
    reset_reached = 0;
    counters_quiet = 0;
    measure_on = 0;
    measure_cycles = 0;
    fabric_reset_cycles = 0;
    for (int p = 0; p < PORTS; p++) begin
      rx_plan[p].delete();
      cal_rx_plan[p].delete();
      for (int j = 0; j < PORTS; j++)
        route_list[p][j].delete();
      src_on[p] = 0;
      src_length_min[p] = 1;
      src_length_max[p] = 8;
      src_targets[p] = 4'hF;
      src_gap_pct[p] = 0;
      src_random_bytes[p] = 0;
      src_seq[p] = 0;
      rx_taken[p] = 0;
      rx_wait[p] = 0;
      rx_words[p] = 0;
      rx_blocked[p] = 0;
      rx_last_accept[p] = 0;
      tx_stall[p] = 0;
      tx_held[p] = 0;
      tx_last[p] = '0;
      cal_ready_run[p] = 0;
      cal_stream[p] = 0;
      cal_stream_index[p] = 0;
      cal_pattern[p] = '0;
      cal_spacing[p] = 0;
      cal_held[p] = 0;
      cal_last[p] = '0;
      busy[p] = 0;
      starve_armed[p] = 0;
      starve_done[p] = 0;
      starve_others[p] = 0;
      rx_valid[p] = 1'b0;
      rx_start[p] = 1'b0;
      rx_end[p] = 1'b0;
      rx_data[p] = '0;
      rx_channel[p] = '0;
      rx_bytes[p] = '0;
      tx_ready[p] = 1'b1;
      tx_mode[p] = TX_ALWAYS;
      tx_ready_pct[p] = 100;
      cal_rx_valid[p] = 1'b0;
      cal_rx_first[p] = 1'b0;
      cal_rx_status[p] = '0;
      cal_tx_ready[p] = 1'b1;
      cal_ready_pct[p] = 100;
      src_data[p] = {64{4'(p + 3)}};
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    model = new();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    if (test_name == "config" || test_name == "bist" || test_name == "malformed" || test_name == "held_start")
      watchdog_cycles = 100000;
    if (test_name == "short")
      watchdog_cycles = 120000;
    case (test_name)
      "workload": run_workload();
      "uniform": run_uniform();
      "latency": run_latency();
      "random": run_random();
      "short": run_short();
      "malformed", "held_start": run_malformed();
      "flowctl", "slot_overlap": run_flowctl();
      "config": run_config();
      "resets": run_resets();
      "bist": run_bist();
      "starve": run_starve();
      "rate": run_rate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("run %s finished after %0d cycles", test_name, cycle));
    finish_run();
  end

endmodule
