// Switch top level

module ilkn_switch (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fabric,
  input  logic         ahb_hresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  // The band's chains are stitched by the flow, so scan_in[19:16] has no load in RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out,

  input  logic         p0_rx_valid,
  input  logic [255:0] p0_rx_data,
  input  logic [7:0]   p0_rx_channel,
  input  logic         p0_rx_start,
  input  logic         p0_rx_end,
  input  logic [5:0]   p0_rx_bytes,
  output logic         p0_rx_ready,
  output logic         p0_tx_valid,
  output logic [255:0] p0_tx_data,
  output logic [7:0]   p0_tx_channel,
  output logic         p0_tx_start,
  output logic         p0_tx_end,
  output logic [5:0]   p0_tx_bytes,
  output logic         p0_tx_error,
  input  logic         p0_tx_ready,
  input  logic         p0_cal_rx_valid,
  input  logic         p0_cal_rx_first,
  input  logic [15:0]  p0_cal_rx_status,
  output logic         p0_cal_tx_valid,
  output logic         p0_cal_tx_first,
  output logic [15:0]  p0_cal_tx_status,
  input  logic         p0_cal_tx_ready,

  input  logic         p1_rx_valid,
  input  logic [255:0] p1_rx_data,
  input  logic [7:0]   p1_rx_channel,
  input  logic         p1_rx_start,
  input  logic         p1_rx_end,
  input  logic [5:0]   p1_rx_bytes,
  output logic         p1_rx_ready,
  output logic         p1_tx_valid,
  output logic [255:0] p1_tx_data,
  output logic [7:0]   p1_tx_channel,
  output logic         p1_tx_start,
  output logic         p1_tx_end,
  output logic [5:0]   p1_tx_bytes,
  output logic         p1_tx_error,
  input  logic         p1_tx_ready,
  input  logic         p1_cal_rx_valid,
  input  logic         p1_cal_rx_first,
  input  logic [15:0]  p1_cal_rx_status,
  output logic         p1_cal_tx_valid,
  output logic         p1_cal_tx_first,
  output logic [15:0]  p1_cal_tx_status,
  input  logic         p1_cal_tx_ready,

  input  logic         p2_rx_valid,
  input  logic [255:0] p2_rx_data,
  input  logic [7:0]   p2_rx_channel,
  input  logic         p2_rx_start,
  input  logic         p2_rx_end,
  input  logic [5:0]   p2_rx_bytes,
  output logic         p2_rx_ready,
  output logic         p2_tx_valid,
  output logic [255:0] p2_tx_data,
  output logic [7:0]   p2_tx_channel,
  output logic         p2_tx_start,
  output logic         p2_tx_end,
  output logic [5:0]   p2_tx_bytes,
  output logic         p2_tx_error,
  input  logic         p2_tx_ready,
  input  logic         p2_cal_rx_valid,
  input  logic         p2_cal_rx_first,
  input  logic [15:0]  p2_cal_rx_status,
  output logic         p2_cal_tx_valid,
  output logic         p2_cal_tx_first,
  output logic [15:0]  p2_cal_tx_status,
  input  logic         p2_cal_tx_ready,

  input  logic         p3_rx_valid,
  input  logic [255:0] p3_rx_data,
  input  logic [7:0]   p3_rx_channel,
  input  logic         p3_rx_start,
  input  logic         p3_rx_end,
  input  logic [5:0]   p3_rx_bytes,
  output logic         p3_rx_ready,
  output logic         p3_tx_valid,
  output logic [255:0] p3_tx_data,
  output logic [7:0]   p3_tx_channel,
  output logic         p3_tx_start,
  output logic         p3_tx_end,
  output logic [5:0]   p3_tx_bytes,
  output logic         p3_tx_error,
  input  logic         p3_tx_ready,
  input  logic         p3_cal_rx_valid,
  input  logic         p3_cal_rx_first,
  input  logic [15:0]  p3_cal_rx_status,
  output logic         p3_cal_tx_valid,
  output logic         p3_cal_tx_first,
  output logic [15:0]  p3_cal_tx_status,
  input  logic         p3_cal_tx_ready,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  // Burst type and protection do not change how a word access is served
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  // Transmit channel high bits
  // The partitions drive these bits as constant zero. They are tied here as well, so that the top's
  // ports stay constant when the partitions are timed as blocks, whose views have no arc for them.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]          port0_tx_channel_spare;
  logic [1:0]          port1_tx_channel_spare;
  logic [1:0]          port2_tx_channel_spare;
  logic [1:0]          port3_tx_channel_spare;
  /* verilator lint_on UNUSEDSIGNAL */

  assign p0_tx_channel[7:6] = 2'b00;
  assign p1_tx_channel[7:6] = 2'b00;
  assign p2_tx_channel[7:6] = 2'b00;
  assign p3_tx_channel[7:6] = 2'b00;

  // Resets
  logic                core_reset;
  logic [3:0]          port_rst_n;
  logic                core_in_reset;

  // Crossbar
  logic [3:0]          xbar_out_valid;
  logic [3:0][255:0]   xbar_out_data;
  logic [3:0][1:0]     xbar_out_port;
  logic [3:0][5:0]     xbar_out_channel;
  logic [3:0]          xbar_out_start;
  logic [3:0]          xbar_out_end;
  logic [3:0][5:0]     xbar_out_bytes;
  logic [3:0]          xbar_out_error;
  logic [3:0]          xbar_in_valid;
  logic [3:0][255:0]   xbar_in_data;
  logic [3:0][5:0]     xbar_in_channel;
  logic [3:0]          xbar_in_start;
  logic [3:0]          xbar_in_end;
  logic [3:0][5:0]     xbar_in_bytes;
  logic [3:0]          xbar_in_error;

  // Arbiter
  logic [3:0][11:0]    arb_req_count;
  logic [3:0][47:0]    arb_req_words;
  logic [3:0][3:0]     arb_req_open;
  logic [3:0][11:0]    arb_req_class;
  logic [3:0]          arb_report;
  logic [3:0][3:0]     arb_report_words;
  logic [3:0]          arb_tx_full;
  logic [3:0]          arb_grant;
  logic [3:0][1:0]     arb_grant_queue;
  logic [3:0]          arb_grant_open;
  logic [3:0]          arb_first;
  logic [3:0]          arb_run;

  // Flow control
  logic [3:0]          fc_cal_rx_valid;
  logic [3:0]          fc_cal_rx_first;
  logic [3:0][15:0]    fc_cal_rx_status;
  logic [3:0][3:0]     fc_voq_above;
  logic [3:0][5:0]     fc_remap_raddr;
  logic [3:0][8:0]     fc_remap_rdata;
  logic [3:0]          fc_cal_tx_ready;
  logic [3:0]          fc_cal_tx_valid;
  logic [3:0]          fc_cal_tx_first;
  logic [3:0][15:0]    fc_cal_tx_status;

  // Configuration
  logic [3:0]          cfg_valid;
  logic                cfg_write;
  logic [9:0]          cfg_addr;
  logic [31:0]         cfg_wdata;
  logic [3:0]          cfg_ack;
  logic [3:0]          cfg_error;
  logic [3:0][31:0]    cfg_rdata;
  logic [7:0]          table_enable;
  logic [7:0][10:0]    table_length;
  logic [7:0]          table_reading;
  logic [3:0][15:0]    rx_ignored;

  // Memory BIST
  logic                port_bist_start;
  logic [3:0]          port_bist_busy;
  logic [3:0][7:0]     port_bist_fail;
  logic                bist_start;
  logic                bist_busy;
  logic                bist_done;
  logic                bist_fail;
  logic                bist_aborted;
  logic [11:0]         bist_result;

  // Fabric side of the bridge
  logic                access_start;
  logic                access_write;
  logic [15:2]         access_address;
  logic [31:0]         access_wdata;
  logic                access_ready;
  logic                access_done;
  logic                access_error;
  logic [31:0]         access_rdata;
  logic                bridge_request;
  logic                hold_write;
  logic [15:2]         hold_address;
  logic [31:0]         hold_wdata;
  logic                bridge_ack;
  logic                ack_error;
  logic [31:0]         ack_rdata;

  // Table ports
  logic [7:0]          ahb_write_enable;
  logic [6:0]          ahb_write_address;
  logic [63:0]         ahb_write_data;
  logic [63:0]         ahb_write_mask;
  logic                bist_write_enable;
  logic [6:0]          bist_write_address;
  logic [63:0]         bist_write_data;
  logic [63:0]         bist_write_mask;
  logic [7:0]          table_write_enable;
  logic [6:0]          table_write_address;
  logic [63:0]         table_write_data;
  logic [63:0]         table_write_mask;
  logic [7:0]          fc_read_enable;
  logic [7:0][6:0]     fc_read_address;
  logic [7:0]          bridge_read_enable;
  logic [6:0]          bridge_read_address;
  logic                bist_read_enable;
  logic [6:0]          bist_read_address;
  logic [7:0]          table_read_enable;
  logic [7:0][6:0]     table_read_address;
  logic [7:0][63:0]    table_read_data;

  // Reset tree
  switch_reset u_reset (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .clk_fabric        (clk_fabric),
    .test_mode         (test_mode),
    .core_reset        (core_reset),
    .port_rst_n        (port_rst_n),
    .core_reset_fabric (core_in_reset)
  );

  // Port 0
  ilkn_port u_port0 (
    .clk_core         (clk_core),
    .rst_sync_n       (port_rst_n[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .rx_valid         (p0_rx_valid),
    .rx_data          (p0_rx_data),
    .rx_channel       (p0_rx_channel),
    .rx_start         (p0_rx_start),
    .rx_end           (p0_rx_end),
    .rx_bytes         (p0_rx_bytes),
    .rx_ready         (p0_rx_ready),
    .tx_valid         (p0_tx_valid),
    .tx_data          (p0_tx_data),
    .tx_channel       ({port0_tx_channel_spare, p0_tx_channel[5:0]}),
    .tx_start         (p0_tx_start),
    .tx_end           (p0_tx_end),
    .tx_bytes         (p0_tx_bytes),
    .tx_error         (p0_tx_error),
    .tx_ready         (p0_tx_ready),
    .cal_rx_valid     (p0_cal_rx_valid),
    .cal_rx_first     (p0_cal_rx_first),
    .cal_rx_status    (p0_cal_rx_status),
    .cal_tx_valid     (p0_cal_tx_valid),
    .cal_tx_first     (p0_cal_tx_first),
    .cal_tx_status    (p0_cal_tx_status),
    .cal_tx_ready     (p0_cal_tx_ready),
    .xbar_out_valid   (xbar_out_valid[0]),
    .xbar_out_data    (xbar_out_data[0]),
    .xbar_out_port    (xbar_out_port[0]),
    .xbar_out_channel (xbar_out_channel[0]),
    .xbar_out_start   (xbar_out_start[0]),
    .xbar_out_end     (xbar_out_end[0]),
    .xbar_out_bytes   (xbar_out_bytes[0]),
    .xbar_out_error   (xbar_out_error[0]),
    .xbar_in_valid    (xbar_in_valid[0]),
    .xbar_in_data     (xbar_in_data[0]),
    .xbar_in_channel  (xbar_in_channel[0]),
    .xbar_in_start    (xbar_in_start[0]),
    .xbar_in_end      (xbar_in_end[0]),
    .xbar_in_bytes    (xbar_in_bytes[0]),
    .xbar_in_error    (xbar_in_error[0]),
    .arb_req_count    (arb_req_count[0]),
    .arb_req_words    (arb_req_words[0]),
    .arb_req_open     (arb_req_open[0]),
    .arb_req_class    (arb_req_class[0]),
    .arb_report       (arb_report[0]),
    .arb_report_words (arb_report_words[0]),
    .arb_tx_full      (arb_tx_full[0]),
    .arb_grant        (arb_grant[0]),
    .arb_grant_queue  (arb_grant_queue[0]),
    .arb_grant_open   (arb_grant_open[0]),
    .arb_first        (arb_first[0]),
    .arb_run          (arb_run[0]),
    .fc_cal_rx_valid  (fc_cal_rx_valid[0]),
    .fc_cal_rx_first  (fc_cal_rx_first[0]),
    .fc_cal_rx_status (fc_cal_rx_status[0]),
    .fc_voq_above     (fc_voq_above[0]),
    .fc_remap_raddr   (fc_remap_raddr[0]),
    .fc_remap_rdata   (fc_remap_rdata[0]),
    .fc_cal_tx_ready  (fc_cal_tx_ready[0]),
    .fc_cal_tx_valid  (fc_cal_tx_valid[0]),
    .fc_cal_tx_first  (fc_cal_tx_first[0]),
    .fc_cal_tx_status (fc_cal_tx_status[0]),
    .cfg_valid        (cfg_valid[0]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[0]),
    .cfg_error        (cfg_error[0]),
    .cfg_rdata        (cfg_rdata[0]),
    .bist_start       (port_bist_start),
    .bist_busy        (port_bist_busy[0]),
    .bist_fail        (port_bist_fail[0])
  );

  // Port 1
  ilkn_port u_port1 (
    .clk_core         (clk_core),
    .rst_sync_n       (port_rst_n[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .rx_valid         (p1_rx_valid),
    .rx_data          (p1_rx_data),
    .rx_channel       (p1_rx_channel),
    .rx_start         (p1_rx_start),
    .rx_end           (p1_rx_end),
    .rx_bytes         (p1_rx_bytes),
    .rx_ready         (p1_rx_ready),
    .tx_valid         (p1_tx_valid),
    .tx_data          (p1_tx_data),
    .tx_channel       ({port1_tx_channel_spare, p1_tx_channel[5:0]}),
    .tx_start         (p1_tx_start),
    .tx_end           (p1_tx_end),
    .tx_bytes         (p1_tx_bytes),
    .tx_error         (p1_tx_error),
    .tx_ready         (p1_tx_ready),
    .cal_rx_valid     (p1_cal_rx_valid),
    .cal_rx_first     (p1_cal_rx_first),
    .cal_rx_status    (p1_cal_rx_status),
    .cal_tx_valid     (p1_cal_tx_valid),
    .cal_tx_first     (p1_cal_tx_first),
    .cal_tx_status    (p1_cal_tx_status),
    .cal_tx_ready     (p1_cal_tx_ready),
    .xbar_out_valid   (xbar_out_valid[1]),
    .xbar_out_data    (xbar_out_data[1]),
    .xbar_out_port    (xbar_out_port[1]),
    .xbar_out_channel (xbar_out_channel[1]),
    .xbar_out_start   (xbar_out_start[1]),
    .xbar_out_end     (xbar_out_end[1]),
    .xbar_out_bytes   (xbar_out_bytes[1]),
    .xbar_out_error   (xbar_out_error[1]),
    .xbar_in_valid    (xbar_in_valid[1]),
    .xbar_in_data     (xbar_in_data[1]),
    .xbar_in_channel  (xbar_in_channel[1]),
    .xbar_in_start    (xbar_in_start[1]),
    .xbar_in_end      (xbar_in_end[1]),
    .xbar_in_bytes    (xbar_in_bytes[1]),
    .xbar_in_error    (xbar_in_error[1]),
    .arb_req_count    (arb_req_count[1]),
    .arb_req_words    (arb_req_words[1]),
    .arb_req_open     (arb_req_open[1]),
    .arb_req_class    (arb_req_class[1]),
    .arb_report       (arb_report[1]),
    .arb_report_words (arb_report_words[1]),
    .arb_tx_full      (arb_tx_full[1]),
    .arb_grant        (arb_grant[1]),
    .arb_grant_queue  (arb_grant_queue[1]),
    .arb_grant_open   (arb_grant_open[1]),
    .arb_first        (arb_first[1]),
    .arb_run          (arb_run[1]),
    .fc_cal_rx_valid  (fc_cal_rx_valid[1]),
    .fc_cal_rx_first  (fc_cal_rx_first[1]),
    .fc_cal_rx_status (fc_cal_rx_status[1]),
    .fc_voq_above     (fc_voq_above[1]),
    .fc_remap_raddr   (fc_remap_raddr[1]),
    .fc_remap_rdata   (fc_remap_rdata[1]),
    .fc_cal_tx_ready  (fc_cal_tx_ready[1]),
    .fc_cal_tx_valid  (fc_cal_tx_valid[1]),
    .fc_cal_tx_first  (fc_cal_tx_first[1]),
    .fc_cal_tx_status (fc_cal_tx_status[1]),
    .cfg_valid        (cfg_valid[1]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[1]),
    .cfg_error        (cfg_error[1]),
    .cfg_rdata        (cfg_rdata[1]),
    .bist_start       (port_bist_start),
    .bist_busy        (port_bist_busy[1]),
    .bist_fail        (port_bist_fail[1])
  );

  // Port 2
  ilkn_port u_port2 (
    .clk_core         (clk_core),
    .rst_sync_n       (port_rst_n[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .rx_valid         (p2_rx_valid),
    .rx_data          (p2_rx_data),
    .rx_channel       (p2_rx_channel),
    .rx_start         (p2_rx_start),
    .rx_end           (p2_rx_end),
    .rx_bytes         (p2_rx_bytes),
    .rx_ready         (p2_rx_ready),
    .tx_valid         (p2_tx_valid),
    .tx_data          (p2_tx_data),
    .tx_channel       ({port2_tx_channel_spare, p2_tx_channel[5:0]}),
    .tx_start         (p2_tx_start),
    .tx_end           (p2_tx_end),
    .tx_bytes         (p2_tx_bytes),
    .tx_error         (p2_tx_error),
    .tx_ready         (p2_tx_ready),
    .cal_rx_valid     (p2_cal_rx_valid),
    .cal_rx_first     (p2_cal_rx_first),
    .cal_rx_status    (p2_cal_rx_status),
    .cal_tx_valid     (p2_cal_tx_valid),
    .cal_tx_first     (p2_cal_tx_first),
    .cal_tx_status    (p2_cal_tx_status),
    .cal_tx_ready     (p2_cal_tx_ready),
    .xbar_out_valid   (xbar_out_valid[2]),
    .xbar_out_data    (xbar_out_data[2]),
    .xbar_out_port    (xbar_out_port[2]),
    .xbar_out_channel (xbar_out_channel[2]),
    .xbar_out_start   (xbar_out_start[2]),
    .xbar_out_end     (xbar_out_end[2]),
    .xbar_out_bytes   (xbar_out_bytes[2]),
    .xbar_out_error   (xbar_out_error[2]),
    .xbar_in_valid    (xbar_in_valid[2]),
    .xbar_in_data     (xbar_in_data[2]),
    .xbar_in_channel  (xbar_in_channel[2]),
    .xbar_in_start    (xbar_in_start[2]),
    .xbar_in_end      (xbar_in_end[2]),
    .xbar_in_bytes    (xbar_in_bytes[2]),
    .xbar_in_error    (xbar_in_error[2]),
    .arb_req_count    (arb_req_count[2]),
    .arb_req_words    (arb_req_words[2]),
    .arb_req_open     (arb_req_open[2]),
    .arb_req_class    (arb_req_class[2]),
    .arb_report       (arb_report[2]),
    .arb_report_words (arb_report_words[2]),
    .arb_tx_full      (arb_tx_full[2]),
    .arb_grant        (arb_grant[2]),
    .arb_grant_queue  (arb_grant_queue[2]),
    .arb_grant_open   (arb_grant_open[2]),
    .arb_first        (arb_first[2]),
    .arb_run          (arb_run[2]),
    .fc_cal_rx_valid  (fc_cal_rx_valid[2]),
    .fc_cal_rx_first  (fc_cal_rx_first[2]),
    .fc_cal_rx_status (fc_cal_rx_status[2]),
    .fc_voq_above     (fc_voq_above[2]),
    .fc_remap_raddr   (fc_remap_raddr[2]),
    .fc_remap_rdata   (fc_remap_rdata[2]),
    .fc_cal_tx_ready  (fc_cal_tx_ready[2]),
    .fc_cal_tx_valid  (fc_cal_tx_valid[2]),
    .fc_cal_tx_first  (fc_cal_tx_first[2]),
    .fc_cal_tx_status (fc_cal_tx_status[2]),
    .cfg_valid        (cfg_valid[2]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[2]),
    .cfg_error        (cfg_error[2]),
    .cfg_rdata        (cfg_rdata[2]),
    .bist_start       (port_bist_start),
    .bist_busy        (port_bist_busy[2]),
    .bist_fail        (port_bist_fail[2])
  );

  // Port 3
  ilkn_port u_port3 (
    .clk_core         (clk_core),
    .rst_sync_n       (port_rst_n[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .rx_valid         (p3_rx_valid),
    .rx_data          (p3_rx_data),
    .rx_channel       (p3_rx_channel),
    .rx_start         (p3_rx_start),
    .rx_end           (p3_rx_end),
    .rx_bytes         (p3_rx_bytes),
    .rx_ready         (p3_rx_ready),
    .tx_valid         (p3_tx_valid),
    .tx_data          (p3_tx_data),
    .tx_channel       ({port3_tx_channel_spare, p3_tx_channel[5:0]}),
    .tx_start         (p3_tx_start),
    .tx_end           (p3_tx_end),
    .tx_bytes         (p3_tx_bytes),
    .tx_error         (p3_tx_error),
    .tx_ready         (p3_tx_ready),
    .cal_rx_valid     (p3_cal_rx_valid),
    .cal_rx_first     (p3_cal_rx_first),
    .cal_rx_status    (p3_cal_rx_status),
    .cal_tx_valid     (p3_cal_tx_valid),
    .cal_tx_first     (p3_cal_tx_first),
    .cal_tx_status    (p3_cal_tx_status),
    .cal_tx_ready     (p3_cal_tx_ready),
    .xbar_out_valid   (xbar_out_valid[3]),
    .xbar_out_data    (xbar_out_data[3]),
    .xbar_out_port    (xbar_out_port[3]),
    .xbar_out_channel (xbar_out_channel[3]),
    .xbar_out_start   (xbar_out_start[3]),
    .xbar_out_end     (xbar_out_end[3]),
    .xbar_out_bytes   (xbar_out_bytes[3]),
    .xbar_out_error   (xbar_out_error[3]),
    .xbar_in_valid    (xbar_in_valid[3]),
    .xbar_in_data     (xbar_in_data[3]),
    .xbar_in_channel  (xbar_in_channel[3]),
    .xbar_in_start    (xbar_in_start[3]),
    .xbar_in_end      (xbar_in_end[3]),
    .xbar_in_bytes    (xbar_in_bytes[3]),
    .xbar_in_error    (xbar_in_error[3]),
    .arb_req_count    (arb_req_count[3]),
    .arb_req_words    (arb_req_words[3]),
    .arb_req_open     (arb_req_open[3]),
    .arb_req_class    (arb_req_class[3]),
    .arb_report       (arb_report[3]),
    .arb_report_words (arb_report_words[3]),
    .arb_tx_full      (arb_tx_full[3]),
    .arb_grant        (arb_grant[3]),
    .arb_grant_queue  (arb_grant_queue[3]),
    .arb_grant_open   (arb_grant_open[3]),
    .arb_first        (arb_first[3]),
    .arb_run          (arb_run[3]),
    .fc_cal_rx_valid  (fc_cal_rx_valid[3]),
    .fc_cal_rx_first  (fc_cal_rx_first[3]),
    .fc_cal_rx_status (fc_cal_rx_status[3]),
    .fc_voq_above     (fc_voq_above[3]),
    .fc_remap_raddr   (fc_remap_raddr[3]),
    .fc_remap_rdata   (fc_remap_rdata[3]),
    .fc_cal_tx_ready  (fc_cal_tx_ready[3]),
    .fc_cal_tx_valid  (fc_cal_tx_valid[3]),
    .fc_cal_tx_first  (fc_cal_tx_first[3]),
    .fc_cal_tx_status (fc_cal_tx_status[3]),
    .cfg_valid        (cfg_valid[3]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[3]),
    .cfg_error        (cfg_error[3]),
    .cfg_rdata        (cfg_rdata[3]),
    .bist_start       (port_bist_start),
    .bist_busy        (port_bist_busy[3]),
    .bist_fail        (port_bist_fail[3])
  );

  // Band scan chains are stitched by the flow
  assign scan_out[19:16] = '0;

  // Crossbar
  switch_xbar u_xbar (
    .clk         (clk_core),
    .reset       (core_reset),
    .in_valid    (xbar_out_valid),
    .in_data     (xbar_out_data),
    .in_port     (xbar_out_port),
    .in_channel  (xbar_out_channel),
    .in_start    (xbar_out_start),
    .in_end      (xbar_out_end),
    .in_bytes    (xbar_out_bytes),
    .in_error    (xbar_out_error),
    .out_valid   (xbar_in_valid),
    .out_data    (xbar_in_data),
    .out_channel (xbar_in_channel),
    .out_start   (xbar_in_start),
    .out_end     (xbar_in_end),
    .out_bytes   (xbar_in_bytes),
    .out_error   (xbar_in_error)
  );

  // Matching arbiter
  switch_arbiter u_arbiter (
    .clk              (clk_core),
    .reset            (core_reset),
    .arb_req_count    (arb_req_count),
    .arb_req_words    (arb_req_words),
    .arb_req_open     (arb_req_open),
    .arb_req_class    (arb_req_class),
    .arb_report       (arb_report),
    .arb_report_words (arb_report_words),
    .arb_tx_full      (arb_tx_full),
    .arb_grant        (arb_grant),
    .arb_grant_queue  (arb_grant_queue),
    .arb_grant_open   (arb_grant_open),
    .arb_first        (arb_first),
    .arb_run          (arb_run)
  );

  // Flow-control map
  switch_fc_map u_fc_map (
    .clk              (clk_core),
    .reset            (core_reset),
    .table_enable     (table_enable),
    .table_length     (table_length),
    .table_reading    (table_reading),
    .rx_ignored       (rx_ignored),
    .read_enable      (fc_read_enable),
    .read_address     (fc_read_address),
    .read_data        (table_read_data),
    .fc_cal_rx_valid  (fc_cal_rx_valid),
    .fc_cal_rx_first  (fc_cal_rx_first),
    .fc_cal_rx_status (fc_cal_rx_status),
    .fc_voq_above     (fc_voq_above),
    .fc_remap_raddr   (fc_remap_raddr),
    .fc_remap_rdata   (fc_remap_rdata),
    .fc_cal_tx_ready  (fc_cal_tx_ready),
    .fc_cal_tx_valid  (fc_cal_tx_valid),
    .fc_cal_tx_first  (fc_cal_tx_first),
    .fc_cal_tx_status (fc_cal_tx_status)
  );

  // AHB-Lite port
  switch_ahb u_ahb (
    .clk                 (clk_fabric),
    .reset               (!ahb_hresetn),
    .core_in_reset       (core_in_reset),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .access_start        (access_start),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_wdata        (access_wdata),
    .access_ready        (access_ready),
    .access_done         (access_done),
    .access_error        (access_error),
    .access_rdata        (access_rdata),
    .bist_start          (bist_start),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_aborted        (bist_aborted),
    .bist_result         (bist_result),
    .table_write_enable  (ahb_write_enable),
    .table_write_address (ahb_write_address),
    .table_write_data    (ahb_write_data),
    .table_write_mask    (ahb_write_mask)
  );

  // Configuration bridge
  switch_cfg_bridge_fabric u_bridge_fabric (
    .clk            (clk_fabric),
    .reset          (!ahb_hresetn),
    .core_in_reset  (core_in_reset),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_ready   (access_ready),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata),
    .bridge_request (bridge_request),
    .hold_write     (hold_write),
    .hold_address   (hold_address),
    .hold_wdata     (hold_wdata),
    .bridge_ack     (bridge_ack),
    .ack_error      (ack_error),
    .ack_rdata      (ack_rdata)
  );

  switch_cfg_bridge_core u_bridge_core (
    .clk            (clk_core),
    .reset          (core_reset),
    .bridge_request (bridge_request),
    .hold_write     (hold_write),
    .hold_address   (hold_address),
    .hold_wdata     (hold_wdata),
    .bridge_ack     (bridge_ack),
    .ack_error      (ack_error),
    .ack_rdata      (ack_rdata),
    .table_enable   (table_enable),
    .table_length   (table_length),
    .table_reading  (table_reading),
    .rx_ignored     (rx_ignored),
    .read_enable    (bridge_read_enable),
    .read_address   (bridge_read_address),
    .read_data      (table_read_data),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_error      (cfg_error),
    .cfg_rdata      (cfg_rdata)
  );

  // Memory BIST sequencing and table BIST
  switch_table_bist u_table_bist (
    .clk_fabric      (clk_fabric),
    .fabric_reset    (!ahb_hresetn),
    .core_in_reset   (core_in_reset),
    .start           (bist_start),
    .busy            (bist_busy),
    .done            (bist_done),
    .fail            (bist_fail),
    .aborted         (bist_aborted),
    .result          (bist_result),
    .write_enable    (bist_write_enable),
    .write_address   (bist_write_address),
    .write_data      (bist_write_data),
    .write_mask      (bist_write_mask),
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .read_enable     (bist_read_enable),
    .read_address    (bist_read_address),
    .read_data       (table_read_data),
    .port_bist_start (port_bist_start),
    .port_bist_busy  (port_bist_busy),
    .port_bist_fail  (port_bist_fail)
  );

  // Share the table write ports between AHB writes and BIST patterns
  assign table_write_enable  = ahb_write_enable | {8{bist_write_enable}};
  assign table_write_address = bist_write_enable ? bist_write_address : ahb_write_address;
  assign table_write_data    = bist_write_enable ? bist_write_data : ahb_write_data;
  assign table_write_mask    = bist_write_enable ? bist_write_mask : ahb_write_mask;

  // Share the table read ports between the map, AHB reads and BIST.
  // The map reads only enabled tables, and AHB reads and BIST only disabled ones, so at most one source is active per table.
  always_comb begin
    for (int table_number = 0; table_number < 8; table_number++) begin
      table_read_enable[table_number] = fc_read_enable[table_number] | bridge_read_enable[table_number] | bist_read_enable;
      if (fc_read_enable[table_number]) begin
        table_read_address[table_number] = fc_read_address[table_number];
      end else if (bridge_read_enable[table_number]) begin
        table_read_address[table_number] = bridge_read_address;
      end else begin
        table_read_address[table_number] = bist_read_address;
      end
    end
  end

  // Table 0, port 0 received calendar
  sram_2p_128x64 u_fc_table0 (
    .wclk          (clk_fabric),
    .rclk          (clk_core),
    .write_enable  (table_write_enable[0]),
    .write_address (table_write_address),
    .write_data    (table_write_data),
    .write_mask    (table_write_mask),
    .read_enable   (table_read_enable[0]),
    .read_address  (table_read_address[0]),
    .read_data     (table_read_data[0])
  );

  // Table 1, port 0 transmit calendar
  sram_2p_128x64 u_fc_table1 (
    .wclk          (clk_fabric),
    .rclk          (clk_core),
    .write_enable  (table_write_enable[1]),
    .write_address (table_write_address),
    .write_data    (table_write_data),
    .write_mask    (table_write_mask),
    .read_enable   (table_read_enable[1]),
    .read_address  (table_read_address[1]),
    .read_data     (table_read_data[1])
  );

  // Table 2, port 1 received calendar
  sram_2p_128x64 u_fc_table2 (
    .wclk          (clk_fabric),
    .rclk          (clk_core),
    .write_enable  (table_write_enable[2]),
    .write_address (table_write_address),
    .write_data    (table_write_data),
    .write_mask    (table_write_mask),
    .read_enable   (table_read_enable[2]),
    .read_address  (table_read_address[2]),
    .read_data     (table_read_data[2])
  );

  // Table 3, port 1 transmit calendar
  sram_2p_128x64 u_fc_table3 (
    .wclk          (clk_fabric),
    .rclk          (clk_core),
    .write_enable  (table_write_enable[3]),
    .write_address (table_write_address),
    .write_data    (table_write_data),
    .write_mask    (table_write_mask),
    .read_enable   (table_read_enable[3]),
    .read_address  (table_read_address[3]),
    .read_data     (table_read_data[3])
  );

  // Table 4, port 2 received calendar
  sram_2p_128x64 u_fc_table4 (
    .wclk          (clk_fabric),
    .rclk          (clk_core),
    .write_enable  (table_write_enable[4]),
    .write_address (table_write_address),
    .write_data    (table_write_data),
    .write_mask    (table_write_mask),
    .read_enable   (table_read_enable[4]),
    .read_address  (table_read_address[4]),
    .read_data     (table_read_data[4])
  );

  // Table 5, port 2 transmit calendar
  sram_2p_128x64 u_fc_table5 (
    .wclk          (clk_fabric),
    .rclk          (clk_core),
    .write_enable  (table_write_enable[5]),
    .write_address (table_write_address),
    .write_data    (table_write_data),
    .write_mask    (table_write_mask),
    .read_enable   (table_read_enable[5]),
    .read_address  (table_read_address[5]),
    .read_data     (table_read_data[5])
  );

  // Table 6, port 3 received calendar
  sram_2p_128x64 u_fc_table6 (
    .wclk          (clk_fabric),
    .rclk          (clk_core),
    .write_enable  (table_write_enable[6]),
    .write_address (table_write_address),
    .write_data    (table_write_data),
    .write_mask    (table_write_mask),
    .read_enable   (table_read_enable[6]),
    .read_address  (table_read_address[6]),
    .read_data     (table_read_data[6])
  );

  // Table 7, port 3 transmit calendar
  sram_2p_128x64 u_fc_table7 (
    .wclk          (clk_fabric),
    .rclk          (clk_core),
    .write_enable  (table_write_enable[7]),
    .write_address (table_write_address),
    .write_data    (table_write_data),
    .write_mask    (table_write_mask),
    .read_enable   (table_read_enable[7]),
    .read_address  (table_read_address[7]),
    .read_data     (table_read_data[7])
  );

endmodule
