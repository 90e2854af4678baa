// Extra history write of the lost-reset mutant, followed on the design for one freely chosen
// half word of one tile. No read that reaches a port takes the half word before it is written
// again, under the MBIST rules of task top. The delay add and the offset banks are cut out, so
// every delay is free, and the helper assertions make the proof inductive.
module tile_write_enable_functional (
  input logic        clk,
  input logic        rst_n_d,
  input logic [31:0] elem_tdata_d,
  input logic [2:0]  elem_tid_d,
  input logic        elem_tvalid_d,
  input logic [5:0]  phase_index_d,
  input logic [16:0] phase_value_d,
  input logic        phase_bank_d,
  input logic        phase_strobe_d,
  input logic        cfg_wr_d,
  input logic [2:0]  cfg_addr_d,
  input logic [16:0] cfg_data_d,
  input logic        cfg_bank_d,
  input logic        cfg_copy_d,
  input logic        bist_active_d,
  input logic [1:0]  bist_write_d,
  input logic        bist_read_d,
  input logic [5:0]  bist_addr_d,
  input logic [1:0]  bist_invert_d,
  input logic        bist_checker_d,
  input logic        scan_en_d,
  input logic [5:0]  scan_in_d,
  input logic [1:0]  tracked_bank,
  input logic [5:0]  tracked_word,
  input logic        tracked_upper
);

  logic        rst_n;
  logic [31:0] elem_tdata;
  logic [2:0]  elem_tid;
  logic        elem_tvalid;
  logic [5:0]  phase_index;
  logic [16:0] phase_value;
  logic        phase_bank;
  logic        phase_strobe;
  logic        cfg_wr;
  logic [2:0]  cfg_addr;
  logic [16:0] cfg_data;
  logic        cfg_bank;
  logic        cfg_copy;
  logic        bist_active;
  logic [1:0]  bist_write;
  logic        bist_read;
  logic [5:0]  bist_addr;
  logic [1:0]  bist_invert;
  logic        bist_checker;
  logic        scan_en;
  logic [5:0]  scan_in;

  logic [3:0]  bist_fail;
  logic        y_valid;
  logic [2:0]  y_slot;
  logic        y_bad;
  logic        y_bank;
  logic [17:0] y_i;
  logic [17:0] y_q;
  logic [5:0]  scan_out;

  // Launch registers
  always_ff @(posedge clk) begin
    rst_n <= rst_n_d;
    elem_tdata <= elem_tdata_d;
    elem_tid <= elem_tid_d;
    elem_tvalid <= elem_tvalid_d;
    phase_index <= phase_index_d;
    phase_value <= phase_value_d;
    phase_bank <= phase_bank_d;
    phase_strobe <= phase_strobe_d;
    cfg_wr <= cfg_wr_d;
    cfg_addr <= cfg_addr_d;
    cfg_data <= cfg_data_d;
    cfg_bank <= cfg_bank_d;
    cfg_copy <= cfg_copy_d;
    bist_active <= bist_active_d;
    bist_write <= bist_write_d;
    bist_read <= bist_read_d;
    bist_addr <= bist_addr_d;
    bist_invert <= bist_invert_d;
    bist_checker <= bist_checker_d;
    scan_en <= scan_en_d;
    scan_in <= scan_in_d;
  end

  dbf_tile u_tile (
    .clk          (clk),
    .rst_n        (rst_n),
    .elem_tdata   (elem_tdata),
    .elem_tid     (elem_tid),
    .elem_tvalid  (elem_tvalid),
    .phase_index  (phase_index),
    .phase_value  (phase_value),
    .phase_bank   (phase_bank),
    .phase_strobe (phase_strobe),
    .cfg_wr       (cfg_wr),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .cfg_bank     (cfg_bank),
    .cfg_copy     (cfg_copy),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_fail    (bist_fail),
    .y_valid      (y_valid),
    .y_slot       (y_slot),
    .y_bad        (y_bad),
    .y_bank       (y_bank),
    .y_i          (y_i),
    .y_q          (y_q),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Active flag of the MBIST command falls only after a reset
  logic bist_active_last;
  logic reset_active_last;

  always_ff @(posedge clk) begin
    bist_active_last <= bist_active;
    reset_active_last <= u_tile.reset_active;
  end

  always_comb begin
    assume (bist_active || !bist_active_last || reset_active_last);
  end

  // MBIST reads of the tracked word follow a write of it since the reset
  logic bist_written;
  logic bist_written_last;

  always_ff @(posedge clk) begin
    if (u_tile.reset_active) begin
      bist_written <= 1'b0;
    end else if (bist_active && bist_write == 2'b11 && bist_addr == tracked_word) begin
      bist_written <= 1'b1;
    end
    bist_written_last <= bist_written;
  end

  always_comb begin
    assume (!(bist_active && bist_read && bist_addr == tracked_word) || bist_written);
  end

  // Tracked half word, free but constant from the first edge on
  logic [8:0] tracked_capture;
  logic       tracked_started;

  always_ff @(posedge clk) begin
    tracked_capture <= {tracked_bank, tracked_word, tracked_upper};
    tracked_started <= 1'b1;
  end

  always_comb begin
    assume (!tracked_started || {tracked_bank, tracked_word, tracked_upper} == tracked_capture);
  end

  // Macro pins and read selects
  logic [3:0]       macro_wen;
  logic [3:0][5:0]  macro_waddr;
  logic [3:0][63:0] macro_wmask;
  logic [3:0]       macro_ren;
  logic [3:0][5:0]  macro_raddr;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign macro_wen[bank] = u_tile.g_history[bank].ram.macro_wen;
    assign macro_waddr[bank] = u_tile.g_history[bank].ram.macro_waddr;
    assign macro_wmask[bank] = u_tile.g_history[bank].ram.macro_wmask;
    assign macro_ren[bank] = u_tile.g_history[bank].ram.macro_ren;
    assign macro_raddr[bank] = u_tile.g_history[bank].ram.macro_raddr;
  end

  // Extra write of the mutant to the tracked bank
  logic extra_armed;
  logic extra_write;
  logic extra_hit;
  logic design_hit;
  logic tracked_read;
  logic window_use;
  logic functional;
  logic dirty;

  always_ff @(posedge clk) begin
    extra_armed <= u_tile.reset_active && u_tile.slot_in_frame && u_tile.index_now[1:0] == tracked_bank;
  end

  assign functional = !u_tile.bist_active_q;
  assign extra_write = extra_armed && functional;
  assign extra_hit = extra_write && u_tile.write_address == tracked_word
                   && (tracked_upper ? u_tile.write_upper : u_tile.write_lower);
  assign design_hit = macro_wen[tracked_bank] && macro_waddr[tracked_bank] == tracked_word
                    && macro_wmask[tracked_bank][tracked_upper ? 32 : 0];

  // The half word differs after an extra write until the design writes it again
  always_ff @(posedge clk) begin
    if (extra_hit) begin
      dirty <= 1'b1;
    end else if (design_hit) begin
      dirty <= 1'b0;
    end
  end

  // Functional reads for a valid slot whose window uses the tracked bank and half
  assign tracked_read = macro_ren[tracked_bank] && macro_raddr[tracked_bank] == tracked_word;

  always_comb begin
    window_use = 1'b0;
    for (int position = 0; position < 3; position++) begin
      if (u_tile.tap_present[position] && 2'(u_tile.window_phase - 2'(position)) == tracked_bank) begin
        window_use = 1'b1;
      end
    end
  end

  // Window of the frame registers and of the slot at stage 1
  logic [5:0] tracked_index;
  logic [2:0] tracked_element;
  logic       frame_window;
  logic       slot_window;

  assign tracked_index = {tracked_word[2:0], tracked_upper, tracked_bank};
  assign tracked_element = tracked_word[5:3];
  assign frame_window = 7'(6'(u_tile.frame.frame_index - tracked_index)) < u_tile.frame.frame_fill;
  assign slot_window = 7'(6'(u_tile.slot_index_1 - tracked_index)) < u_tile.slot_fill_1;

  always_comb begin
    assert (!(functional && dirty && frame_window) || (u_tile.frame.frame_index == tracked_index
            && (design_hit || (u_tile.frame.frame_continues && tracked_element >= u_tile.frame.continue_slot))));
    assert (!(functional && dirty && u_tile.slot_valid_1 && u_tile.slot_1 == tracked_element && slot_window)
            || (u_tile.slot_index_1 == tracked_index && design_hit));
  end

  always_comb begin
    assert (!(dirty && bist_written_last));
  end

  always_comb begin
    assert (!(extra_write && macro_ren[tracked_bank] && macro_raddr[tracked_bank] == u_tile.write_address));
    assert (!(dirty && tracked_read && u_tile.bist_active_q));
    assert (!(functional && dirty && tracked_read && u_tile.read_enable && window_use
              && u_tile.read_upper[tracked_bank] == tracked_upper));
  end

endmodule
