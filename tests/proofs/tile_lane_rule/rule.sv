// Lane rule of the element tile: an invalid output slot is slot 0, and so is the slot after it
module tile_lane_rule (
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
  input logic [5:0]  scan_in_d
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
  logic        last_valid;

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
    last_valid <= y_valid;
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

  always_comb begin
    assert (y_valid || y_slot == 3'd0);
    assert (last_valid || y_slot == 3'd0);
  end

endmodule
