// Weight-and-sum, design against mutant, under the tiles' rule for an invalid lane (proof
// tile_lane_rule). The mutant changes only an input of the frame control, so its two outputs are
// compared, and the rest is the same logic on the same inputs.
module wsum_lane_valid_miter (
  input logic               clk,
  input logic               rst_n_d,
  input logic [3:0]         y_valid_d,
  input logic [3:0][2:0]    y_slot_d,
  input logic [3:0]         y_bad_d,
  input logic [3:0]         y_bank_d,
  input logic [3:0][17:0]   y_i_d,
  input logic [3:0][17:0]   y_q_d,
  input logic               cfg_wr_d,
  input logic [4:0]         cfg_addr_d,
  input logic [19:0]        cfg_data_d,
  input logic               cfg_bank_d,
  input logic               cfg_copy_d,
  input logic               scan_en_d,
  input logic [5:0]         scan_in_d
);

  logic             rst_n;
  logic [3:0]       y_valid;
  logic [3:0][2:0]  y_slot;
  logic [3:0]       y_bad;
  logic [3:0]       y_bank;
  logic [3:0][17:0] y_i;
  logic [3:0][17:0] y_q;
  logic             cfg_wr;
  logic [4:0]       cfg_addr;
  logic [19:0]      cfg_data;
  logic             cfg_bank;
  logic             cfg_copy;
  logic             scan_en;
  logic [5:0]       scan_in;
  logic [3:0]       last_valid;

  logic             beam_valid_design;
  logic [23:0]      beam_i_design;
  logic [23:0]      beam_q_design;
  logic [5:0]       scan_out_design;
  logic             beam_valid_mutant;
  logic [23:0]      beam_i_mutant;
  logic [23:0]      beam_q_mutant;
  logic [5:0]       scan_out_mutant;

  // Launch registers
  always_ff @(posedge clk) begin
    rst_n <= rst_n_d;
    y_valid <= y_valid_d;
    y_slot <= y_slot_d;
    y_bad <= y_bad_d;
    y_bank <= y_bank_d;
    y_i <= y_i_d;
    y_q <= y_q_d;
    cfg_wr <= cfg_wr_d;
    cfg_addr <= cfg_addr_d;
    cfg_data <= cfg_data_d;
    cfg_bank <= cfg_bank_d;
    cfg_copy <= cfg_copy_d;
    scan_en <= scan_en_d;
    scan_in <= scan_in_d;
    last_valid <= y_valid;
  end

  // Tile rule for an invalid lane
  for (genvar k = 0; k < 4; k++) begin : g_rule
    always_comb begin
      assume (y_valid[k] || y_slot[k] == 3'd0);
      assume (last_valid[k] || y_slot[k] == 3'd0);
    end
  end

  dbf_wsum u_design (
    .clk           (clk),
    .rst_n         (rst_n),
    .tile0_y_valid (y_valid[0]),
    .tile0_y_slot  (y_slot[0]),
    .tile0_y_bad   (y_bad[0]),
    .tile0_y_bank  (y_bank[0]),
    .tile0_y_i     (y_i[0]),
    .tile0_y_q     (y_q[0]),
    .tile1_y_valid (y_valid[1]),
    .tile1_y_slot  (y_slot[1]),
    .tile1_y_bad   (y_bad[1]),
    .tile1_y_bank  (y_bank[1]),
    .tile1_y_i     (y_i[1]),
    .tile1_y_q     (y_q[1]),
    .tile2_y_valid (y_valid[2]),
    .tile2_y_slot  (y_slot[2]),
    .tile2_y_bad   (y_bad[2]),
    .tile2_y_bank  (y_bank[2]),
    .tile2_y_i     (y_i[2]),
    .tile2_y_q     (y_q[2]),
    .tile3_y_valid (y_valid[3]),
    .tile3_y_slot  (y_slot[3]),
    .tile3_y_bad   (y_bad[3]),
    .tile3_y_bank  (y_bank[3]),
    .tile3_y_i     (y_i[3]),
    .tile3_y_q     (y_q[3]),
    .cfg_wr        (cfg_wr),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_bank      (cfg_bank),
    .cfg_copy      (cfg_copy),
    .beam_valid    (beam_valid_design),
    .beam_i        (beam_i_design),
    .beam_q        (beam_q_design),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out_design)
  );

  dbf_wsum_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .tile0_y_valid (y_valid[0]),
    .tile0_y_slot  (y_slot[0]),
    .tile0_y_bad   (y_bad[0]),
    .tile0_y_bank  (y_bank[0]),
    .tile0_y_i     (y_i[0]),
    .tile0_y_q     (y_q[0]),
    .tile1_y_valid (y_valid[1]),
    .tile1_y_slot  (y_slot[1]),
    .tile1_y_bad   (y_bad[1]),
    .tile1_y_bank  (y_bank[1]),
    .tile1_y_i     (y_i[1]),
    .tile1_y_q     (y_q[1]),
    .tile2_y_valid (y_valid[2]),
    .tile2_y_slot  (y_slot[2]),
    .tile2_y_bad   (y_bad[2]),
    .tile2_y_bank  (y_bank[2]),
    .tile2_y_i     (y_i[2]),
    .tile2_y_q     (y_q[2]),
    .tile3_y_valid (y_valid[3]),
    .tile3_y_slot  (y_slot[3]),
    .tile3_y_bad   (y_bad[3]),
    .tile3_y_bank  (y_bank[3]),
    .tile3_y_i     (y_i[3]),
    .tile3_y_q     (y_q[3]),
    .cfg_wr        (cfg_wr),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_bank      (cfg_bank),
    .cfg_copy      (cfg_copy),
    .beam_valid    (beam_valid_mutant),
    .beam_i        (beam_i_mutant),
    .beam_q        (beam_q_mutant),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out_mutant)
  );

  always_comb begin
    assert (u_mutant.u_frame.accumulate_first == u_design.u_frame.accumulate_first);
    assert (u_mutant.u_frame.beam_send == u_design.u_frame.beam_send);
    assert (beam_valid_mutant == beam_valid_design);
    assert (scan_out_mutant == scan_out_design);
  end

endmodule
