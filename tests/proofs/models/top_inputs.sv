// Launch registers for every input of the subsystem top, so that the inputs change only at a
// rising edge of the free clock, as a source on clk drives them
module top_inputs (
  input  logic             clk,
  input  logic             rst_n_d,
  input  logic [3:0][31:0] elem_tdata_d,
  input  logic [3:0][2:0]  elem_tid_d,
  input  logic [3:0]       elem_tvalid_d,
  input  logic [31:0]      cfg_tdata_d,
  input  logic             cfg_tvalid_d,
  input  logic             cfg_tlast_d,
  input  logic             mbist_start_d,
  input  logic             scan_en_d,
  input  logic [33:0]      scan_in_d,
  output logic             rst_n,
  output logic [3:0][31:0] elem_tdata,
  output logic [3:0][2:0]  elem_tid,
  output logic [3:0]       elem_tvalid,
  output logic [31:0]      cfg_tdata,
  output logic             cfg_tvalid,
  output logic             cfg_tlast,
  output logic             mbist_start,
  output logic             scan_en,
  output logic [33:0]      scan_in
);

  always_ff @(posedge clk) begin
    rst_n <= rst_n_d;
    elem_tdata <= elem_tdata_d;
    elem_tid <= elem_tid_d;
    elem_tvalid <= elem_tvalid_d;
    cfg_tdata <= cfg_tdata_d;
    cfg_tvalid <= cfg_tvalid_d;
    cfg_tlast <= cfg_tlast_d;
    mbist_start <= mbist_start_d;
    scan_en <= scan_en_d;
    scan_in <= scan_in_d;
  end

endmodule
