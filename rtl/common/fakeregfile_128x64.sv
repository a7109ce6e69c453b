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

  // Injected faults, for the BIST runs only
  typedef enum {FAULT_STUCK0, FAULT_STUCK1, FAULT_ALIAS, FAULT_COUPLING} fault_kind_e;

  int          fault_count;
  fault_kind_e fault_kind [2];
  int          fault_row [2];
  int          fault_bit [2];
  int          fault_other [2];
  realtime     fault_end;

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

  // Take the faults whose path names this instance, from +mem_fault and +mem_fault2 given as
  // PATH:stuck0:ROW:BIT, PATH:stuck1:ROW:BIT, PATH:alias:ROW:OTHER or PATH:coupling:ROW:BIT:OTHER.
  // Netlists name the macro with an escaped identifier, so backslashes and spaces are dropped from
  // the instance path before it is compared. PATH names this instance when its dot-separated names
  // appear in the instance path in order, each a whole name. Sign-off's netlist simulation puts a
  // level of its own (signoff_place) between a partition and its contents and renames the flattened
  // netlist's instances (u_buffer becomes u_u_buffer), so a contiguous match missed the partition's
  // macros there; the bench's sign-off run names a buffer macro by partition and slice alone
  // (u_port2.u_bank1_slice3), which matches the RTL and both netlist simulations.
  string raw_path = $sformatf("%m");
  string instance_path;

  function automatic bit names_instance(string pattern);
    string wanted;
    string name;
    int pattern_first;
    int path_first;
    bit found;
    pattern_first = 0;
    path_first = 0;
    for (int pattern_index = 0; pattern_index <= pattern.len(); pattern_index++) begin
      if (pattern_index == pattern.len() || pattern[pattern_index] == ".") begin
        wanted = pattern.substr(pattern_first, pattern_index - 1);
        pattern_first = pattern_index + 1;
        found = 1'b0;
        for (int path_index = path_first; path_index <= instance_path.len() && !found; path_index++) begin
          if (path_index == instance_path.len() || instance_path[path_index] == ".") begin
            name = instance_path.substr(path_first, path_index - 1);
            path_first = path_index + 1;
            found = (name == wanted);
          end
        end
        if (!found) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic take_fault(string text);
    string pattern;
    string kind;
    string field;
    int numbers [3];
    int count;
    int first;

    // Split the fields at the colons
    count = 0;
    first = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ":") begin
        field = text.substr(first, index - 1);
        if (count == 0) begin
          pattern = field;
        end else if (count == 1) begin
          kind = field;
        end else if (count < 5) begin
          numbers[count - 2] = field.atoi();
        end
        count++;
        first = index + 1;
      end
    end
    count = count - 2;
    if (!names_instance(pattern)) begin
      return;
    end

    // Record the fault
    if (kind == "stuck0" && count == 2) begin
      fault_kind[fault_count] = FAULT_STUCK0;
    end else if (kind == "stuck1" && count == 2) begin
      fault_kind[fault_count] = FAULT_STUCK1;
    end else if (kind == "alias" && count == 2) begin
      fault_kind[fault_count] = FAULT_ALIAS;
      numbers[2] = numbers[1];
      numbers[1] = 0;
    end else if (kind == "coupling" && count == 3) begin
      fault_kind[fault_count] = FAULT_COUPLING;
    end else begin
      $error("fakeregfile_128x64: cannot read fault %s", text);
      return;
    end
    fault_row[fault_count] = numbers[0];
    fault_bit[fault_count] = numbers[1];
    fault_other[fault_count] = numbers[2];
    fault_count++;
    $display("fakeregfile_128x64: %s fault in %s", text, instance_path);
  endtask

  initial begin
    string text;
    real end_ns;
    fault_count = 0;
    fault_end = 0.0;
    if ($value$plusargs("mem_fault_end_ns=%f", end_ns)) begin
      fault_end = end_ns * 1.0ns;
    end
    instance_path = "";
    for (int index = 0; index < raw_path.len(); index++) begin
      if (raw_path[index] != "\\" && raw_path[index] != " ") begin
        instance_path = {instance_path, raw_path.substr(index, index)};
      end
    end
    if ($value$plusargs("mem_fault=%s", text)) begin
      take_fault(text);
    end
    if ($value$plusargs("mem_fault2=%s", text)) begin
      take_fault(text);
    end
  end

  function automatic bit fault_active(int index);
    return index < fault_count && (fault_end == 0.0 || $realtime < fault_end);
  endfunction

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

        // Apply an address fault (the row's write reaches the other row too) or a coupling fault
        // (a rising write to the aggressor bit inverts the same bit of the other row)
        for (int index = 0; index < 2; index++) begin
          if (fault_active(index) && waddr_in == 7'(fault_row[index])) begin
            if (fault_kind[index] == FAULT_ALIAS) begin
              for (int bit_index = 0; bit_index < 64; bit_index++) begin
                if (wmask_in[bit_index] === 1'b1) begin
                  memory[fault_other[index]][bit_index] <= wdata_in[bit_index];
                end
              end
            end else if (fault_kind[index] == FAULT_COUPLING && wmask_in[fault_bit[index]] === 1'b1 &&
                         memory[waddr_in][fault_bit[index]] === 1'b0 && wdata_in[fault_bit[index]] === 1'b1) begin
              memory[fault_other[index]][fault_bit[index]] <= ~memory[fault_other[index]][fault_bit[index]];
            end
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
          logic [63:0] word;
          word = memory[raddr_in];

          // Read a stuck cell as its stuck value
          for (int index = 0; index < 2; index++) begin
            if (fault_active(index) && raddr_in == 7'(fault_row[index])) begin
              if (fault_kind[index] == FAULT_STUCK0) begin
                word[fault_bit[index]] = 1'b0;
              end else if (fault_kind[index] == FAULT_STUCK1) begin
                word[fault_bit[index]] = 1'b1;
              end
            end
          end
          rdata_out <= word;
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
