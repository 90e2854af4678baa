// Top rule for the offset buses: no tile gets an offset write and a bank copy in one cycle, since
// the decoder drops every write while the swap window that issues the copy is open
module top_offset_write_copy (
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

  for (genvar k = 0; k < 4; k++) begin : g_tile
    always_comb begin
      assert (!(u_launch.u_top.tile_cfg_wr[k] && u_launch.u_top.tile_cfg_copy[k]));
    end
  end

endmodule
