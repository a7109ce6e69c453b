// Reset tree of the switch

module switch_reset (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       clk_fabric,
  input  logic       test_mode,
  output logic       core_reset,
  output logic [3:0] port_rst_n,
  output logic       core_reset_fabric
);

  logic core_rst_sync_n;
  logic core_reset_hold;
  logic [2:0] hold_count;

  // Synchronize the core reset
  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  // Register one copy for the band and one per partition
  always_ff @(posedge clk_core) begin
    core_reset <= ~core_rst_sync_n;
    port_rst_n <= {4{core_rst_sync_n}};
  end

  // Stretch the core reset by eight cycles for the fabric side.
  // A short core reset can fall between two fabric edges, and the fabric side must see every core reset to end a pending access.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_reset_hold <= 1'b1;
      hold_count <= '0;
    end else if (hold_count == 3'd7) begin
      core_reset_hold <= 1'b0;
    end else begin
      hold_count <= hold_count + 3'd1;
    end
  end

  sync_2ff u_core_reset_to_fabric (
    .clk   (clk_fabric),
    .reset (1'b0),
    .d     (core_reset_hold),
    .q     (core_reset_fabric)
  );

endmodule
