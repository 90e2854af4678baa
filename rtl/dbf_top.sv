// MILONGA-DBF subsystem top: four element tiles, the weight-and-sum, and the
// top's own frame timer, phase broadcast, configuration decoder, commit
// control, MBIST controller and beam output register.
// The reset is registered once for the five partitions and once more for the
// top's own logic, so every unit leaves reset at the same edge. The element
// ports go straight to the tiles, and the top follows port 0 on its own copy.
module dbf_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_elem0_tdata,
  input  logic [2:0]  s_elem0_tid,
  input  logic        s_elem0_tvalid,
  input  logic [31:0] s_elem1_tdata,
  input  logic [2:0]  s_elem1_tid,
  input  logic        s_elem1_tvalid,
  input  logic [31:0] s_elem2_tdata,
  input  logic [2:0]  s_elem2_tid,
  input  logic        s_elem2_tvalid,
  input  logic [31:0] s_elem3_tdata,
  input  logic [2:0]  s_elem3_tid,
  input  logic        s_elem3_tvalid,
  input  logic [31:0] s_cfg_tdata,
  input  logic        s_cfg_tvalid,
  input  logic        s_cfg_tlast,
  output logic [47:0] m_beam_tdata,
  output logic        m_beam_tvalid,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [33:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [33:0] scan_out
);

  // reset registers
  logic reset_partition_n;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_partition_n <= rst_n;
    reset_n <= reset_partition_n;
  end

  // frame timer
  logic        frame_open;
  logic        frame_strobe;
  logic [15:0] frame_index;
  logic [15:0] frame_index_next;

  dbf_frame_timer u_frame_timer (
    .clk              (clk),
    .reset_n          (reset_n),
    .elem_tvalid      (s_elem0_tvalid),
    .elem_tid         (s_elem0_tid),
    .frame_open       (frame_open),
    .frame_strobe     (frame_strobe),
    .frame_index      (frame_index),
    .frame_index_next (frame_index_next)
  );

  // configuration decoder
  logic        swap_window;
  logic        bank_copy;
  logic        live_bank;
  logic        commit_valid;
  logic [15:0] commit_index;
  logic        ratio_write;
  logic [31:0] ratio_data;
  logic [3:0]  offset_wr;
  logic [16:0] offset_data;
  logic        weight_wr;
  logic [19:0] weight_data;
  logic [4:0]  cfg_element;
  logic        cfg_bank;
  logic        cfg_copy;

  dbf_cfg_decoder u_cfg_decoder (
    .clk          (clk),
    .reset_n      (reset_n),
    .s_cfg_tdata  (s_cfg_tdata),
    .s_cfg_tvalid (s_cfg_tvalid),
    .s_cfg_tlast  (s_cfg_tlast),
    .swap_window  (swap_window),
    .live_bank    (live_bank),
    .bank_copy    (bank_copy),
    .commit_valid (commit_valid),
    .commit_index (commit_index),
    .ratio_write  (ratio_write),
    .ratio_data   (ratio_data),
    .offset_wr    (offset_wr),
    .offset_data  (offset_data),
    .weight_wr    (weight_wr),
    .weight_data  (weight_data),
    .cfg_element  (cfg_element),
    .cfg_bank     (cfg_bank),
    .cfg_copy     (cfg_copy)
  );

  // commit control
  dbf_commit_ctrl u_commit_ctrl (
    .clk              (clk),
    .reset_n          (reset_n),
    .frame_open       (frame_open),
    .frame_index      (frame_index),
    .frame_index_next (frame_index_next),
    .commit_valid     (commit_valid),
    .commit_index     (commit_index),
    .swap_window      (swap_window),
    .bank_copy        (bank_copy),
    .live_bank        (live_bank)
  );

  // ratio accumulator
  logic [16:0] phase_value;

  dbf_ratio_accum u_ratio_accum (
    .clk         (clk),
    .reset_n     (reset_n),
    .frame_open  (frame_open),
    .live_bank   (live_bank),
    .ratio_write (ratio_write),
    .ratio_data  (ratio_data),
    .bank_copy   (bank_copy),
    .phase_value (phase_value)
  );

  // MBIST controller
  logic        bist_active;
  logic [1:0]  bist_write;
  logic        bist_read;
  logic [5:0]  bist_addr;
  logic [1:0]  bist_invert;
  logic        bist_checker;
  logic        mbist_started;
  logic [15:0] fail_bits;

  dbf_mbist_ctrl u_mbist_ctrl (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .mbist_start  (mbist_start),
    .fail_bits    (fail_bits),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .started      (mbist_started),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  // channel stages to each tile
  logic [5:0]  tile_phase_index   [4];
  logic [16:0] tile_phase_value   [4];
  logic        tile_phase_bank    [4];
  logic        tile_phase_strobe  [4];
  logic        tile_cfg_wr        [4];
  logic [2:0]  tile_cfg_addr      [4];
  logic [16:0] tile_cfg_data      [4];
  logic        tile_cfg_bank      [4];
  logic        tile_cfg_copy      [4];
  logic        tile_bist_active   [4];
  logic [1:0]  tile_bist_write    [4];
  logic        tile_bist_read     [4];
  logic [5:0]  tile_bist_addr     [4];
  logic [1:0]  tile_bist_invert   [4];
  logic        tile_bist_checker  [4];
  logic [3:0]  tile_bist_fail     [4];
  logic        tile_y_valid       [4];
  logic [2:0]  tile_y_slot        [4];
  logic        tile_y_bad         [4];
  logic        tile_y_bank        [4];
  logic [17:0] tile_y_i           [4];
  logic [17:0] tile_y_q           [4];

  for (genvar k = 0; k < 4; k++) begin : g_channel

    // phase broadcast: two stages, tile pin register at start(m) + 4, staging at + 5
    dbf_pipe #(.WIDTH(1), .DEPTH(2), .RESET(1'b1)) u_phase_strobe (
      .clk     (clk),
      .reset_n (reset_n),
      .d       (frame_strobe),
      .q       (tile_phase_strobe[k])
    );

    dbf_pipe #(.WIDTH(24), .DEPTH(2), .RESET(1'b0)) u_phase_data (
      .clk     (clk),
      .reset_n (reset_n),
      .d       ({frame_index_next[5:0], phase_value, live_bank}),
      .q       ({tile_phase_index[k], tile_phase_value[k], tile_phase_bank[k]})
    );

    // offset bus: two stages after the decoder's output register
    dbf_pipe #(.WIDTH(2), .DEPTH(2), .RESET(1'b1)) u_cfg_control (
      .clk     (clk),
      .reset_n (reset_n),
      .d       ({offset_wr[k], cfg_copy}),
      .q       ({tile_cfg_wr[k], tile_cfg_copy[k]})
    );

    dbf_pipe #(.WIDTH(21), .DEPTH(2), .RESET(1'b0)) u_cfg_data (
      .clk     (clk),
      .reset_n (reset_n),
      .d       ({cfg_element[2:0], offset_data, cfg_bank}),
      .q       ({tile_cfg_addr[k], tile_cfg_data[k], tile_cfg_bank[k]})
    );

    // MBIST command: two stages after the controller's command register
    dbf_pipe #(.WIDTH(4), .DEPTH(2), .RESET(1'b1)) u_bist_control (
      .clk     (clk),
      .reset_n (reset_n),
      .d       ({bist_active, bist_write, bist_read}),
      .q       ({tile_bist_active[k], tile_bist_write[k], tile_bist_read[k]})
    );

    dbf_pipe #(.WIDTH(9), .DEPTH(2), .RESET(1'b0)) u_bist_data (
      .clk     (clk),
      .reset_n (reset_n),
      .d       ({bist_addr, bist_invert, bist_checker}),
      .q       ({tile_bist_addr[k], tile_bist_invert[k], tile_bist_checker[k]})
    );

    // MBIST fail return: two stages
    dbf_pipe #(.WIDTH(4), .DEPTH(2), .RESET(1'b1)) u_fail_return (
      .clk     (clk),
      .reset_n (reset_n),
      .d       (tile_bist_fail[k]),
      .q       (fail_bits[4 * k +: 4])
    );

  end

  // weight bus: two stages after the decoder's output register
  logic        wsum_cfg_wr;
  logic        wsum_cfg_copy;
  logic [4:0]  wsum_cfg_addr;
  logic [19:0] wsum_cfg_data;
  logic        wsum_cfg_bank;

  dbf_pipe #(.WIDTH(2), .DEPTH(2), .RESET(1'b1)) u_weight_control (
    .clk     (clk),
    .reset_n (reset_n),
    .d       ({weight_wr, cfg_copy}),
    .q       ({wsum_cfg_wr, wsum_cfg_copy})
  );

  dbf_pipe #(.WIDTH(26), .DEPTH(2), .RESET(1'b0)) u_weight_data (
    .clk     (clk),
    .reset_n (reset_n),
    .d       ({cfg_element, weight_data, cfg_bank}),
    .q       ({wsum_cfg_addr, wsum_cfg_data, wsum_cfg_bank})
  );

  // element tiles
  dbf_tile u_tile0 (
    .clk          (clk),
    .rst_n        (reset_partition_n),
    .elem_tdata   (s_elem0_tdata),
    .elem_tid     (s_elem0_tid),
    .elem_tvalid  (s_elem0_tvalid),
    .phase_index  (tile_phase_index[0]),
    .phase_value  (tile_phase_value[0]),
    .phase_bank   (tile_phase_bank[0]),
    .phase_strobe (tile_phase_strobe[0]),
    .cfg_wr       (tile_cfg_wr[0]),
    .cfg_addr     (tile_cfg_addr[0]),
    .cfg_data     (tile_cfg_data[0]),
    .cfg_bank     (tile_cfg_bank[0]),
    .cfg_copy     (tile_cfg_copy[0]),
    .bist_active  (tile_bist_active[0]),
    .bist_write   (tile_bist_write[0]),
    .bist_read    (tile_bist_read[0]),
    .bist_addr    (tile_bist_addr[0]),
    .bist_invert  (tile_bist_invert[0]),
    .bist_checker (tile_bist_checker[0]),
    .bist_fail    (tile_bist_fail[0]),
    .y_valid      (tile_y_valid[0]),
    .y_slot       (tile_y_slot[0]),
    .y_bad        (tile_y_bad[0]),
    .y_bank       (tile_y_bank[0]),
    .y_i          (tile_y_i[0]),
    .y_q          (tile_y_q[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:0]),
    .scan_out     (scan_out[5:0])
  );

  dbf_tile u_tile1 (
    .clk          (clk),
    .rst_n        (reset_partition_n),
    .elem_tdata   (s_elem1_tdata),
    .elem_tid     (s_elem1_tid),
    .elem_tvalid  (s_elem1_tvalid),
    .phase_index  (tile_phase_index[1]),
    .phase_value  (tile_phase_value[1]),
    .phase_bank   (tile_phase_bank[1]),
    .phase_strobe (tile_phase_strobe[1]),
    .cfg_wr       (tile_cfg_wr[1]),
    .cfg_addr     (tile_cfg_addr[1]),
    .cfg_data     (tile_cfg_data[1]),
    .cfg_bank     (tile_cfg_bank[1]),
    .cfg_copy     (tile_cfg_copy[1]),
    .bist_active  (tile_bist_active[1]),
    .bist_write   (tile_bist_write[1]),
    .bist_read    (tile_bist_read[1]),
    .bist_addr    (tile_bist_addr[1]),
    .bist_invert  (tile_bist_invert[1]),
    .bist_checker (tile_bist_checker[1]),
    .bist_fail    (tile_bist_fail[1]),
    .y_valid      (tile_y_valid[1]),
    .y_slot       (tile_y_slot[1]),
    .y_bad        (tile_y_bad[1]),
    .y_bank       (tile_y_bank[1]),
    .y_i          (tile_y_i[1]),
    .y_q          (tile_y_q[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:6]),
    .scan_out     (scan_out[11:6])
  );

  dbf_tile u_tile2 (
    .clk          (clk),
    .rst_n        (reset_partition_n),
    .elem_tdata   (s_elem2_tdata),
    .elem_tid     (s_elem2_tid),
    .elem_tvalid  (s_elem2_tvalid),
    .phase_index  (tile_phase_index[2]),
    .phase_value  (tile_phase_value[2]),
    .phase_bank   (tile_phase_bank[2]),
    .phase_strobe (tile_phase_strobe[2]),
    .cfg_wr       (tile_cfg_wr[2]),
    .cfg_addr     (tile_cfg_addr[2]),
    .cfg_data     (tile_cfg_data[2]),
    .cfg_bank     (tile_cfg_bank[2]),
    .cfg_copy     (tile_cfg_copy[2]),
    .bist_active  (tile_bist_active[2]),
    .bist_write   (tile_bist_write[2]),
    .bist_read    (tile_bist_read[2]),
    .bist_addr    (tile_bist_addr[2]),
    .bist_invert  (tile_bist_invert[2]),
    .bist_checker (tile_bist_checker[2]),
    .bist_fail    (tile_bist_fail[2]),
    .y_valid      (tile_y_valid[2]),
    .y_slot       (tile_y_slot[2]),
    .y_bad        (tile_y_bad[2]),
    .y_bank       (tile_y_bank[2]),
    .y_i          (tile_y_i[2]),
    .y_q          (tile_y_q[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[17:12]),
    .scan_out     (scan_out[17:12])
  );

  dbf_tile u_tile3 (
    .clk          (clk),
    .rst_n        (reset_partition_n),
    .elem_tdata   (s_elem3_tdata),
    .elem_tid     (s_elem3_tid),
    .elem_tvalid  (s_elem3_tvalid),
    .phase_index  (tile_phase_index[3]),
    .phase_value  (tile_phase_value[3]),
    .phase_bank   (tile_phase_bank[3]),
    .phase_strobe (tile_phase_strobe[3]),
    .cfg_wr       (tile_cfg_wr[3]),
    .cfg_addr     (tile_cfg_addr[3]),
    .cfg_data     (tile_cfg_data[3]),
    .cfg_bank     (tile_cfg_bank[3]),
    .cfg_copy     (tile_cfg_copy[3]),
    .bist_active  (tile_bist_active[3]),
    .bist_write   (tile_bist_write[3]),
    .bist_read    (tile_bist_read[3]),
    .bist_addr    (tile_bist_addr[3]),
    .bist_invert  (tile_bist_invert[3]),
    .bist_checker (tile_bist_checker[3]),
    .bist_fail    (tile_bist_fail[3]),
    .y_valid      (tile_y_valid[3]),
    .y_slot       (tile_y_slot[3]),
    .y_bad        (tile_y_bad[3]),
    .y_bank       (tile_y_bank[3]),
    .y_i          (tile_y_i[3]),
    .y_q          (tile_y_q[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:18]),
    .scan_out     (scan_out[23:18])
  );

  // weight-and-sum
  logic        beam_valid;
  logic [23:0] beam_i;
  logic [23:0] beam_q;

  dbf_wsum u_wsum (
    .clk           (clk),
    .rst_n         (reset_partition_n),
    .tile0_y_valid (tile_y_valid[0]),
    .tile0_y_slot  (tile_y_slot[0]),
    .tile0_y_bad   (tile_y_bad[0]),
    .tile0_y_bank  (tile_y_bank[0]),
    .tile0_y_i     (tile_y_i[0]),
    .tile0_y_q     (tile_y_q[0]),
    .tile1_y_valid (tile_y_valid[1]),
    .tile1_y_slot  (tile_y_slot[1]),
    .tile1_y_bad   (tile_y_bad[1]),
    .tile1_y_bank  (tile_y_bank[1]),
    .tile1_y_i     (tile_y_i[1]),
    .tile1_y_q     (tile_y_q[1]),
    .tile2_y_valid (tile_y_valid[2]),
    .tile2_y_slot  (tile_y_slot[2]),
    .tile2_y_bad   (tile_y_bad[2]),
    .tile2_y_bank  (tile_y_bank[2]),
    .tile2_y_i     (tile_y_i[2]),
    .tile2_y_q     (tile_y_q[2]),
    .tile3_y_valid (tile_y_valid[3]),
    .tile3_y_slot  (tile_y_slot[3]),
    .tile3_y_bad   (tile_y_bad[3]),
    .tile3_y_bank  (tile_y_bank[3]),
    .tile3_y_i     (tile_y_i[3]),
    .tile3_y_q     (tile_y_q[3]),
    .cfg_wr        (wsum_cfg_wr),
    .cfg_addr      (wsum_cfg_addr),
    .cfg_data      (wsum_cfg_data),
    .cfg_bank      (wsum_cfg_bank),
    .cfg_copy      (wsum_cfg_copy),
    .beam_valid    (beam_valid),
    .beam_i        (beam_i),
    .beam_q        (beam_q),
    .scan_en       (scan_en),
    .scan_in       (scan_in[29:24]),
    .scan_out      (scan_out[29:24])
  );

  // beam output register, closed for good once MBIST has started
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_beam_tvalid <= 1'b0;
    end else begin
      m_beam_tvalid <= beam_valid & ~mbist_started;
    end
  end

  always_ff @(posedge clk) begin
    m_beam_tdata <= {beam_q, beam_i};
  end

  // top chains are stitched after synthesis
  assign scan_out[33:30] = 4'd0;

endmodule
