// Inverted clock at the gate of tile 3's offset word of bank 1, element 0. The word then loads
// half a cycle early in every cycle in which its gate is enabled (task word), and no valid slot
// takes the word in such a cycle. The inputs keep scan_en low, as in functional use.
module top_word_clock_rule (
  input logic             clk,
  input logic             rst_n_d,
  input logic [3:0][31:0] elem_tdata_d,
  input logic [3:0][2:0]  elem_tid_d,
  input logic [3:0]       elem_tvalid_d,
  input logic [31:0]      cfg_tdata_d,
  input logic             cfg_tvalid_d,
  input logic             cfg_tlast_d,
  input logic             mbist_start_d,
  input logic             scan_en_d,
  input logic [33:0]      scan_in_d
);

  top_launch u_launch (.*);

  logic word_enable;
  logic reset_active;
  logic frame_open;
  logic staged_bank;
  logic slot_in_frame;
  logic bank_now;
  logic [2:0] next_slot;
  logic next_read;

  assign word_enable = u_launch.u_top.u_tile3.offsets.g_bank[1].g_element[0].word_enable;
  assign reset_active = u_launch.u_top.u_tile3.reset_active;
  assign frame_open = u_launch.u_top.u_tile3.frame_open;
  assign staged_bank = u_launch.u_top.u_tile3.staged_bank;
  assign slot_in_frame = u_launch.u_top.u_tile3.slot_in_frame;
  assign bank_now = u_launch.u_top.u_tile3.bank_now;
  assign next_slot = u_launch.u_top.u_tile3.next_slot;

  // Functional use
  always_comb begin
    assume (!scan_en_d);
  end

  // The next-slot register takes the word in an enabled cycle
  always_ff @(posedge clk) begin
    next_read <= word_enable && bank_now && next_slot == 3'd0;
  end

  always_comb begin
    assert (!(word_enable && frame_open && staged_bank && !reset_active));
    assert (!(next_read && !frame_open && slot_in_frame && !reset_active));
  end

endmodule
