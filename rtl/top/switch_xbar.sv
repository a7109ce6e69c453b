// Crossbar

module switch_xbar (
  input  logic             clk,
  input  logic             reset,

  input  logic [3:0]       in_valid,
  input  logic [3:0][255:0] in_data,
  input  logic [3:0][1:0]  in_port,
  input  logic [3:0][5:0]  in_channel,
  input  logic [3:0]       in_start,
  input  logic [3:0]       in_end,
  input  logic [3:0][5:0]  in_bytes,
  input  logic [3:0]       in_error,

  output logic [3:0]       out_valid,
  output logic [3:0][255:0] out_data,
  output logic [3:0][5:0]  out_channel,
  output logic [3:0]       out_start,
  output logic [3:0]       out_end,
  output logic [3:0][5:0]  out_bytes,
  output logic [3:0]       out_error
);

  localparam int WORD_WIDTH = 256 + 6 + 1 + 1 + 6 + 1;

  logic [3:0]                  input_valid;
  logic [3:0][1:0]             input_port;
  logic [3:0][WORD_WIDTH-1:0]  input_word;
  logic [3:0][3:0]             select;
  logic [3:0][WORD_WIDTH-1:0]  output_word;
  logic [3:0]                  output_valid;

  // Register the input buses in the band
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= '0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_port <= in_port;
    for (int source = 0; source < 4; source++) begin
      input_word[source] <= {in_data[source], in_channel[source], in_start[source], in_end[source], in_bytes[source], in_error[source]};
    end
  end

  // Select each output's source from the destination fields
  always_comb begin
    for (int destination = 0; destination < 4; destination++) begin
      for (int source = 0; source < 4; source++) begin
        select[destination][source] = input_valid[source] && input_port[source] == 2'(destination);
      end
    end
  end

  always_comb begin
    for (int destination = 0; destination < 4; destination++) begin
      output_word[destination] = '0;
      for (int source = 0; source < 4; source++) begin
        output_word[destination] = output_word[destination] | (input_word[source] & {WORD_WIDTH{select[destination][source]}});
      end
    end
  end

  // Register the outputs for the destination partitions
  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= '0;
    end else begin
      for (int destination = 0; destination < 4; destination++) begin
        output_valid[destination] <= |select[destination];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int destination = 0; destination < 4; destination++) begin
      {out_data[destination], out_channel[destination], out_start[destination], out_end[destination], out_bytes[destination], out_error[destination]} <= output_word[destination];
    end
  end

  assign out_valid = output_valid;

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

  // Check that the arbiter sends at most one input to each output
  always_ff @(posedge clk) begin
    if (checks_on && !reset) begin
      for (int destination = 0; destination < 4; destination++) begin
        assert ($onehot0(select[destination]))
          else $error("crossbar: inputs %b collide on output %0d", select[destination], destination);
      end
    end
  end
`endif

endmodule
