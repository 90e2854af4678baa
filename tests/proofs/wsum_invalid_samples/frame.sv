// Frame rule of the weight-and-sum, which the miter assumes: a frame is sent only when the
// accumulator has summed valid samples only
module wsum_invalid_samples_frame (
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
  logic             beam_valid;
  logic [23:0]      beam_i;
  logic [23:0]      beam_q;
  logic [5:0]       scan_out;
  logic [3:0]       tag_sample;
  logic [3:0]       tag_held;
  logic [3:0]       tag_half;
  logic [3:0]       tag_product;
  logic             sum_clean;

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
  end

  dbf_wsum u_wsum (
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
    .beam_valid    (beam_valid),
    .beam_i        (beam_i),
    .beam_q        (beam_q),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  wsum_valid_tags u_tags (
    .clk              (clk),
    .y_valid          (y_valid),
    .accumulate_first (u_wsum.u_accumulate.accumulate_first),
    .tag_sample       (tag_sample),
    .tag_held         (tag_held),
    .tag_half         (tag_half),
    .tag_product      (tag_product),
    .sum_clean        (sum_clean)
  );

  // Frame rule
  always_comb begin
    assert (!u_wsum.beam_send || sum_clean);
  end

endmodule
