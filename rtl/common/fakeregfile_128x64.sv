// Simulation model of the two-port 128x64 register file

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  logic        wclk_level;
  logic        rclk_level;
  logic        write_edge;
  logic        read_edge;
  logic        write_seen;
  logic        read_seen;
  logic [6:0]  write_row;
  logic [6:0]  read_row;
  realtime     write_time;
  realtime     read_time;

  // Start from unknown contents, or random ones with +sram_random
  initial begin
    for (int row = 0; row < 128; row++) begin
      if ($test$plusargs("sram_random")) begin
        memory[row] = {$urandom, $urandom};
      end else begin
        memory[row] = 'x;
      end
    end
    rdata_out = 'x;
    wclk_level = 1'b0;
    rclk_level = 1'b0;
    write_seen = 1'b0;
    read_seen = 1'b0;
    write_row = '0;
    read_row = '0;
    write_time = 0.0;
    read_time = 0.0;
  end

  // Both ports live in one process so that a read and a write at the same edge see each other
  // whatever order the simulator picks. The clocks may be one net or two.
  /* verilator lint_off BLKSEQ */
  always @(wclk or rclk) begin
    write_edge = wclk === 1'b1 && wclk_level !== 1'b1;
    read_edge = rclk === 1'b1 && rclk_level !== 1'b1;
    wclk_level = wclk;
    rclk_level = rclk;

    // Write the masked bits, spoiling the whole array on an unknown control
    if (write_edge) begin
      if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
          if (wmask_in[bit_index] === 1'b1) begin
            memory[waddr_in][bit_index] <= wdata_in[bit_index];
          end else if (wmask_in[bit_index] !== 1'b0) begin
            memory[waddr_in][bit_index] <= 1'bx;
          end
        end
        write_seen = 1'b1;
        write_row = waddr_in;
        write_time = $realtime;
      end else if (wen_in !== 1'b0) begin
        for (int row = 0; row < 128; row++) begin
          memory[row] <= 'x;
        end
      end
    end

    // Read the row, or X when a write to it falls at the same time
    if (read_edge) begin
      if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
        if (write_seen && write_time == $realtime && write_row == raddr_in) begin
          rdata_out <= 'x;
        end else begin
          rdata_out <= memory[raddr_in];
        end
        read_seen = 1'b1;
        read_row = raddr_in;
        read_time = $realtime;
      end else if (ren_in !== 1'b0) begin
        rdata_out <= 'x;
      end
    end

    // Spoil a read that an earlier activation at this time already returned
    if (write_edge && !read_edge && read_seen && read_time == $realtime && read_row == write_row && write_time == $realtime) begin
      rdata_out <= 'x;
    end
  end
  /* verilator lint_on BLKSEQ */

endmodule
