// Beam of the weight-and-sum against the samples of invalid lane cycles, which the second copy
// takes freely. The weight banks and the complex multiplies are cut out, so the proof holds for
// any weights and any two-stage multiplier. The frame rule is assumed here and proved on one copy
// by task frame, which leaves the helper assertions inductive in one step.
module wsum_invalid_samples_miter (
  input logic               clk,
  input logic               rst_n_d,
  input logic [3:0]         y_valid_d,
  input logic [3:0][2:0]    y_slot_d,
  input logic [3:0]         y_bad_d,
  input logic [3:0]         y_bank_d,
  input logic [3:0][17:0]   y_i_d,
  input logic [3:0][17:0]   y_q_d,
  input logic [3:0][17:0]   other_i_d,
  input logic [3:0][17:0]   other_q_d,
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
  logic [3:0][17:0] other_i;
  logic [3:0][17:0] other_q;
  logic             cfg_wr;
  logic [4:0]       cfg_addr;
  logic [19:0]      cfg_data;
  logic             cfg_bank;
  logic             cfg_copy;
  logic             scan_en;
  logic [5:0]       scan_in;
  logic [3:0][17:0] second_i;
  logic [3:0][17:0] second_q;

  // Launch registers
  always_ff @(posedge clk) begin
    rst_n <= rst_n_d;
    y_valid <= y_valid_d;
    y_slot <= y_slot_d;
    y_bad <= y_bad_d;
    y_bank <= y_bank_d;
    y_i <= y_i_d;
    y_q <= y_q_d;
    other_i <= other_i_d;
    other_q <= other_q_d;
    cfg_wr <= cfg_wr_d;
    cfg_addr <= cfg_addr_d;
    cfg_data <= cfg_data_d;
    cfg_bank <= cfg_bank_d;
    cfg_copy <= cfg_copy_d;
    scan_en <= scan_en_d;
    scan_in <= scan_in_d;
  end

  for (genvar k = 0; k < 4; k++) begin : g_second
    assign second_i[k] = y_valid[k] ? y_i[k] : other_i[k];
    assign second_q[k] = y_valid[k] ? y_q[k] : other_q[k];
  end

  logic [1:0]       beam_valid;
  logic [1:0][23:0] beam_i;
  logic [1:0][23:0] beam_q;
  logic [1:0][5:0]  scan_out;

  dbf_wsum u_first (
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
    .beam_valid    (beam_valid[0]),
    .beam_i        (beam_i[0]),
    .beam_q        (beam_q[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out[0])
  );

  dbf_wsum u_second (
    .clk           (clk),
    .rst_n         (rst_n),
    .tile0_y_valid (y_valid[0]),
    .tile0_y_slot  (y_slot[0]),
    .tile0_y_bad   (y_bad[0]),
    .tile0_y_bank  (y_bank[0]),
    .tile0_y_i     (second_i[0]),
    .tile0_y_q     (second_q[0]),
    .tile1_y_valid (y_valid[1]),
    .tile1_y_slot  (y_slot[1]),
    .tile1_y_bad   (y_bad[1]),
    .tile1_y_bank  (y_bank[1]),
    .tile1_y_i     (second_i[1]),
    .tile1_y_q     (second_q[1]),
    .tile2_y_valid (y_valid[2]),
    .tile2_y_slot  (y_slot[2]),
    .tile2_y_bad   (y_bad[2]),
    .tile2_y_bank  (y_bank[2]),
    .tile2_y_i     (second_i[2]),
    .tile2_y_q     (second_q[2]),
    .tile3_y_valid (y_valid[3]),
    .tile3_y_slot  (y_slot[3]),
    .tile3_y_bad   (y_bad[3]),
    .tile3_y_bank  (y_bank[3]),
    .tile3_y_i     (second_i[3]),
    .tile3_y_q     (second_q[3]),
    .cfg_wr        (cfg_wr),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_bank      (cfg_bank),
    .cfg_copy      (cfg_copy),
    .beam_valid    (beam_valid[1]),
    .beam_i        (beam_i[1]),
    .beam_q        (beam_q[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out[1])
  );

  // Multiplier pipelines: equal operands give equal products two cycles later
  logic [3:0] operands_equal;
  logic [3:0] operands_equal_1;
  logic [3:0] operands_equal_2;

  for (genvar k = 0; k < 4; k++) begin : g_multiply
    assign operands_equal[k] = u_second.g_lane[k].u_lane.held_i == u_first.g_lane[k].u_lane.held_i
                            && u_second.g_lane[k].u_lane.held_q == u_first.g_lane[k].u_lane.held_q
                            && u_second.g_lane[k].u_lane.lane_weight == u_first.g_lane[k].u_lane.lane_weight;

    always_comb begin
      assume (!operands_equal_2[k] || (u_second.product_i[k] == u_first.product_i[k]
                                       && u_second.product_q[k] == u_first.product_q[k]));
    end
  end

  always_ff @(posedge clk) begin
    operands_equal_1 <= operands_equal;
    operands_equal_2 <= operands_equal_1;
  end

  // Valid tags
  logic [3:0] tag_sample;
  logic [3:0] tag_held;
  logic [3:0] tag_half;
  logic [3:0] tag_product;
  logic       sum_clean;

  wsum_valid_tags u_tags (
    .clk              (clk),
    .y_valid          (y_valid),
    .accumulate_first (u_first.u_accumulate.accumulate_first),
    .tag_sample       (tag_sample),
    .tag_held         (tag_held),
    .tag_half         (tag_half),
    .tag_product      (tag_product),
    .sum_clean        (sum_clean)
  );

  // Equal weights
  always_comb begin
    assume (u_second.weight == u_first.weight);
  end

  // Equal controls
  always_comb begin
    assert (u_second.reset_n == u_first.reset_n);
    assert (u_second.lane_valid == u_first.lane_valid);
    assert (u_second.lane_slot == u_first.lane_slot);
    assert (u_second.lane_bad == u_first.lane_bad);
    assert (u_second.lane_bank == u_first.lane_bank);
    assert (u_second.u_frame.frame_open == u_first.u_frame.frame_open);
    assert (u_second.u_frame.frame_slot == u_first.u_frame.frame_slot);
    assert (u_second.u_frame.frame_bad == u_first.u_frame.frame_bad);
    assert (u_second.u_frame.frame_first == u_first.u_frame.frame_first);
    assert (u_second.u_frame.frame_last == u_first.u_frame.frame_last);
    assert (u_second.u_frame.first_delay == u_first.u_frame.first_delay);
    assert (u_second.u_frame.send_delay == u_first.u_frame.send_delay);
    assert (u_second.accumulate_first == u_first.accumulate_first);
    assert (u_second.beam_send == u_first.beam_send);
  end

  // Equal samples down each lane while they are valid
  for (genvar k = 0; k < 4; k++) begin : g_lane
    always_comb begin
      assert (u_second.g_lane[k].u_lane.lane_weight == u_first.g_lane[k].u_lane.lane_weight);
      assert (!tag_sample[k] || u_second.g_lane[k].u_lane.sample_i == u_first.g_lane[k].u_lane.sample_i);
      assert (!tag_sample[k] || u_second.g_lane[k].u_lane.sample_q == u_first.g_lane[k].u_lane.sample_q);
      assert (!tag_held[k] || u_second.g_lane[k].u_lane.held_i == u_first.g_lane[k].u_lane.held_i);
      assert (!tag_held[k] || u_second.g_lane[k].u_lane.held_q == u_first.g_lane[k].u_lane.held_q);
      assert (!tag_half[k] || operands_equal_1[k]);
      assert (!tag_product[k] || operands_equal_2[k]);
      assert (!tag_product[k] || u_second.product_i[k] == u_first.product_i[k]);
      assert (!tag_product[k] || u_second.product_q[k] == u_first.product_q[k]);
    end
  end

  // Equal sums while the accumulator holds valid samples only
  always_comb begin
    assert (!sum_clean || u_second.u_accumulate.sum_i == u_first.u_accumulate.sum_i);
    assert (!sum_clean || u_second.u_accumulate.sum_q == u_first.u_accumulate.sum_q);
  end

  // Frame rule, proved by task frame
  always_comb begin
    assume (!u_first.beam_send || sum_clean);
  end

  // Beam outputs
  always_comb begin
    assert (beam_valid[1] == beam_valid[0]);
    assert (beam_i[1] == beam_i[0]);
    assert (beam_q[1] == beam_q[0]);
  end

endmodule
