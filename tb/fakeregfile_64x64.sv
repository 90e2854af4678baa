// Simulation model of the fakeregfile_64x64 history macro (two ports, bit write mask)
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];
  logic [63:0] read_word;

  // Access records that find a read and a write of one word at one edge, in either order
  realtime     read_time;
  realtime     write_time;
  realtime     spoiled_time;
  logic [5:0]  read_address;
  logic [5:0]  write_address;
  logic        read_seen;
  logic        write_seen;
  logic        read_spoiled;
  logic        write_spoiled;

  // A random start state may read and write one word before reset reaches the tile, so the
  // check begins after the first 8 read clock edges
  int          read_edges = 0;
  logic        checking;

  // Faults of the fault runs, in two macros of the subsystem only: a read fault (+memory_fault=1),
  // a mask pin stuck enabled (2) or a mask pin stuck disabled (3)
  int          fault_word = -1;
  int          fault_bit = 0;
  logic        fault_value = 1'b0;
  int          fault_mode;
  logic [63:0] mask_stuck_enabled = '0;
  logic [63:0] mask_stuck_disabled = '0;
  logic [63:0] held_value = '0;
  logic [63:0] write_mask;
  string       instance_path;
  string       instance_name;

  function automatic bit name_has(string name, string part);
    for (int index = 0; index + part.len() <= name.len(); index++) begin
      if (name.substr(index, index + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Netlists may escape the instance names, so the backslashes are dropped before the match
  initial begin
    instance_path = $sformatf("%m");
    instance_name = "";
    for (int index = 0; index < instance_path.len(); index++) begin
      if (instance_path[index] != "\\") instance_name = {instance_name, instance_path.substr(index, index)};
    end
    if (!$value$plusargs("memory_fault=%d", fault_mode)) fault_mode = 0;
    if (fault_mode == 1) begin
      if (name_has(instance_name, "u_tile0.") && name_has(instance_name, "history[1]")) begin
        fault_word = 45;
        fault_bit = 12;
        fault_value = 1'b1;
      end else if (name_has(instance_name, "u_tile2.") && name_has(instance_name, "history[3]")) begin
        fault_word = 6;
        fault_bit = 51;
        fault_value = 1'b0;
      end
      if (fault_word >= 0) $display("fakeregfile_64x64: %s reads bit %0d of word %0d as %0b", instance_name,
                                    fault_bit, fault_word, fault_value);
    end
    if (fault_mode == 2) begin
      if (name_has(instance_name, "u_tile1.") && name_has(instance_name, "history[0]")) begin
        mask_stuck_enabled[7] = 1'b1;
      end else if (name_has(instance_name, "u_tile3.") && name_has(instance_name, "history[2]")) begin
        mask_stuck_enabled[30] = 1'b1;
      end
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (mask_stuck_enabled[bit_index]) $display("fakeregfile_64x64: %s has write mask bit %0d stuck enabled",
                                                    instance_name, bit_index);
      end
    end
    if (fault_mode == 3) begin
      if (name_has(instance_name, "u_tile0.") && name_has(instance_name, "history[2]")) begin
        mask_stuck_disabled[40] = 1'b1;
        held_value[40] = 1'b1;
      end else if (name_has(instance_name, "u_tile2.") && name_has(instance_name, "history[1]")) begin
        mask_stuck_disabled[3] = 1'b1;
        held_value[3] = 1'b0;
      end
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (mask_stuck_disabled[bit_index]) $display("fakeregfile_64x64: %s has write mask bit %0d stuck disabled, %s",
                                                     instance_name, bit_index,
                                                     held_value[bit_index] ? "its cells hold 1" : "its cells hold 0");
      end
    end

    // Random start content, so that a read of an unwritten word shows. Cells behind a stuck-disabled
    // pin hold a known value, so that the test does not rest on X pessimism.
    for (int word = 0; word < 64; word++) begin
      memory[word] = {$urandom, $urandom};
      memory[word] = (memory[word] & ~mask_stuck_disabled) | (held_value & mask_stuck_disabled);
    end
  end

  initial begin
    read_seen = 1'b0;
    write_seen = 1'b0;
    read_spoiled = 1'b0;
    write_spoiled = 1'b0;
    read_time = 0;
    write_time = 0;
    spoiled_time = 0;
  end

  // Mask pins as the cells see them
  assign write_mask = (wmask_in | mask_stuck_enabled) & ~mask_stuck_disabled;

  // Write port
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (write_mask[bit_index] === 1'b1) begin
          memory[waddr_in][bit_index] <= wdata_in[bit_index];
        end else if (write_mask[bit_index] !== 1'b0) begin
          memory[waddr_in][bit_index] <= 1'bx;
        end
      end
      write_time = $realtime;
      write_address = waddr_in;
      write_seen = 1'b1;
      if (read_seen && read_time == $realtime && read_address == waddr_in) begin
        write_spoiled = 1'b1;
        spoiled_time = $realtime;
      end
      assert (!checking || !(read_seen && read_time == $realtime && read_address == waddr_in))
        else $error("fakeregfile_64x64: read and write of word %0d at one edge", waddr_in);
    end else if (wen_in === 1'b1 || (wen_in !== 1'b0 && (write_mask !== '0))) begin
      // Unknown enable or address: every word that may have been written is unknown
      for (int word = 0; word < 64; word++) begin
        if ($isunknown(waddr_in) || waddr_in == word[5:0]) begin
          memory[word] <= (memory[word] & mask_stuck_disabled) | ({64{1'bx}} & ~mask_stuck_disabled);
        end
      end
    end
  end

  always @(posedge rclk) begin
    if (read_edges < 8) read_edges <= read_edges + 1;
  end

  assign checking = read_edges >= 8;

  // Read port, registered like a flip-flop
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      read_word <= memory[raddr_in];
      if (int'(raddr_in) == fault_word) read_word[fault_bit] <= fault_value;
      read_time = $realtime;
      read_address = raddr_in;
      read_seen = 1'b1;
      read_spoiled = write_seen && write_time == $realtime && write_address == raddr_in;
      assert (!checking || !(write_seen && write_time == $realtime && write_address == raddr_in))
        else $error("fakeregfile_64x64: read and write of word %0d at one edge", raddr_in);
    end else if (ren_in !== 1'b0) begin
      read_word <= 'x;
      read_time = $realtime;
      read_spoiled = 1'b0;
    end
  end

  assign rdata_out = (read_spoiled || (write_spoiled && spoiled_time == read_time)) ? 'x : read_word;

endmodule
