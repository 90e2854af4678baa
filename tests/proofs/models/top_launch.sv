// The subsystem top behind the launch registers of its inputs
module top_launch (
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

  logic             rst_n;
  logic [3:0][31:0] elem_tdata;
  logic [3:0][2:0]  elem_tid;
  logic [3:0]       elem_tvalid;
  logic [31:0]      cfg_tdata;
  logic             cfg_tvalid;
  logic             cfg_tlast;
  logic             mbist_start;
  logic             scan_en;
  logic [33:0]      scan_in;
  logic [47:0]      m_beam_tdata;
  logic             m_beam_tvalid;
  logic             mbist_done;
  logic             mbist_fail;
  logic [33:0]      scan_out;

  top_inputs u_inputs (.*);

  dbf_top u_top (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_elem0_tdata  (elem_tdata[0]),
    .s_elem0_tid    (elem_tid[0]),
    .s_elem0_tvalid (elem_tvalid[0]),
    .s_elem1_tdata  (elem_tdata[1]),
    .s_elem1_tid    (elem_tid[1]),
    .s_elem1_tvalid (elem_tvalid[1]),
    .s_elem2_tdata  (elem_tdata[2]),
    .s_elem2_tid    (elem_tid[2]),
    .s_elem2_tvalid (elem_tvalid[2]),
    .s_elem3_tdata  (elem_tdata[3]),
    .s_elem3_tid    (elem_tid[3]),
    .s_elem3_tvalid (elem_tvalid[3]),
    .s_cfg_tdata    (cfg_tdata),
    .s_cfg_tvalid   (cfg_tvalid),
    .s_cfg_tlast    (cfg_tlast),
    .m_beam_tdata   (m_beam_tdata),
    .m_beam_tvalid  (m_beam_tvalid),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
