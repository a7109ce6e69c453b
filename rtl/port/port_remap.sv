// Channel remap table

module port_remap (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  input  logic       write_request,
  input  logic [5:0] write_entry,
  input  logic [8:0] write_value,
  output logic       write_done,

  input  logic [5:0] lookup_channel,
  output logic [8:0] lookup_entry,

  input  logic [5:0] cfg_read_entry,
  output logic [8:0] cfg_read_value,

  input  logic [5:0] fc_remap_raddr,
  output logic [8:0] fc_remap_rdata
);

  logic [63:0][8:0] table_entry;
  logic [63:0] entry_clk;
  logic [63:0] entry_enable;
  logic [8:0]  write_value_q;
  logic [5:0]  write_entry_q;
  logic        write_pending;
  logic        write_strobe;
  logic [5:0]  fc_address;

  // Capture the write; reset loads zero so that every entry is cleared through its gate
  always_ff @(posedge clk) begin
    if (reset) begin
      write_value_q <= '0;
      write_entry_q <= '0;
    end else if (write_request) begin
      write_value_q <= write_value;
      write_entry_q <= write_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
      write_strobe <= 1'b0;
      write_done <= 1'b0;
    end else begin
      write_pending <= write_request;
      write_strobe <= write_pending;
      write_done <= write_strobe;
    end
  end

  // Open one gate a cycle after the capture, or every gate during reset.
  // The entry data then stays stable a full cycle on each side of the gated edge.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 64; entry++) begin
      entry_enable[entry] <= reset | (write_pending & (write_entry_q == 6'(entry)));
    end
  end

  // Gated entry registers
  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [8:0] value;

    always_ff @(posedge entry_clk[entry]) begin
      value <= write_value_q;
    end

    assign table_entry[entry] = value;
  end

  // A second write inside this window would change the data at a gated edge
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

  write_spacing_check : assert property (@(posedge clk) disable iff (reset || !checks_on) !(write_request && (write_pending || write_strobe)));
`endif

  // Read ports
  assign lookup_entry = table_entry[lookup_channel];
  assign cfg_read_value = table_entry[cfg_read_entry];

  always_ff @(posedge clk) begin
    fc_address <= fc_remap_raddr;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fc_remap_rdata <= '0;
    end else begin
      fc_remap_rdata <= table_entry[fc_address];
    end
  end

endmodule
