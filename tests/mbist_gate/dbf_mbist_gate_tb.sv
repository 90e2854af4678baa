// Memory self-test bench for the linked final netlists of dbf_top and its partitions
`timescale 1ns/1ps

module dbf_mbist_gate_tb;

  localparam int ResetEdges = 4;
  localparam int FirstJudged = 3;
  localparam int HoldEdges = 32;
  localparam real SettleNs = 10.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        mbist_start = 1'b0;
  wire  [47:0] m_beam_tdata;
  wire         m_beam_tvalid;
  wire         mbist_done;
  wire         mbist_fail;
  wire  [33:0] scan_out;

  // Traffic, configuration and scan held low throughout
  dbf_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_elem0_tdata  (32'd0),
    .s_elem0_tid    (3'd0),
    .s_elem0_tvalid (1'b0),
    .s_elem1_tdata  (32'd0),
    .s_elem1_tid    (3'd0),
    .s_elem1_tvalid (1'b0),
    .s_elem2_tdata  (32'd0),
    .s_elem2_tid    (3'd0),
    .s_elem2_tvalid (1'b0),
    .s_elem3_tdata  (32'd0),
    .s_elem3_tid    (3'd0),
    .s_elem3_tvalid (1'b0),
    .s_cfg_tdata    (32'd0),
    .s_cfg_tvalid   (1'b0),
    .s_cfg_tlast    (1'b0),
    .m_beam_tdata   (m_beam_tdata),
    .m_beam_tvalid  (m_beam_tvalid),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .scan_en        (1'b0),
    .scan_in        (34'd0),
    .scan_out       (scan_out)
  );

  int  seed;
  int  length;
  int  expect_fail;
  real period_ns;
  int  report_limit = 10;
  int  errors = 0;
  int  start_edge;
  int  done_edge = -1;
  bit  done_fail;
  int  rerun = -1;
  int  rerun_held = 0;
  int  rerun_accepted = 0;
  int  rerun_edge = -1;
  int  rerun_reset = -1;
  int  restart = -1;
  int  reset_edge = -1;
  int  restart_edge = -1;
  int  low_from = -1;
  int  low_until = -1;
  int  cleared_edge = -1;
  int  again_edge = -1;
  bit  again_fail;
  int  edges;
  int  clock_edges = 0;
  real edge_time = 0.0;
  real input_ns;

`ifdef MEMORY_PROBE
  // Start content of every macro, from a list that the check writes from the netlists
  `include "memory_probe.svh"
`endif

  // The outputs that edge e takes are read where a register on the subsystem's clock tree
  // would take them: mid-cycle in a zero-delay run, and with SDF at the clock pin of the top's
  // reset register. There the inputs change 200 ps after that pin's edge, inside their budgets,
  // which the constraints give against the mean clock arrival at the registers.
`ifdef CLOCK_PROBE
  wire register_clock;
  `include "clock_probe.svh"
`endif

`ifdef SDF
  string sdf_top;
  string sdf_tile;
  string sdf_wsum;

  // Each level's SDF goes on its own instances, since OpenSTA writes one file per netlist
  initial begin
    if ($value$plusargs("sdf_tile=%s", sdf_tile)) begin
      $sdf_annotate(sdf_tile, dut.u_tile0);
      $sdf_annotate(sdf_tile, dut.u_tile1);
      $sdf_annotate(sdf_tile, dut.u_tile2);
      $sdf_annotate(sdf_tile, dut.u_tile3);
    end
    if ($value$plusargs("sdf_wsum=%s", sdf_wsum)) $sdf_annotate(sdf_wsum, dut.u_wsum);
    if ($value$plusargs("sdf_top=%s", sdf_top)) $sdf_annotate(sdf_top, dut);
  end
`endif

  // Output delay after the clock edge, which shows whether delays were annotated
  always @(posedge clk) begin
    clock_edges++;
    edge_time = $realtime;
  end

  always @(mbist_done) begin
    if (mbist_done === 1'b1 && clock_edges > ResetEdges + 2)
      $display("DELAY mbist_done rose %0.0f ps after the clock edge", ($realtime - edge_time) * 1000.0);
  end

  function automatic void error(string message);
    errors++;
    if (errors <= report_limit) $display("ERROR %s", message);
  endfunction

  // The values seen now are the ones that edge e takes. An accepted rerun at edge s clears both
  // outputs from s + 2 until its own done at s + length. A reset in the rerun stops it, so they
  // stay low until the done of the start that follows the reset.
  function automatic void observe(int e);
    int expected_edge;
    int last_start;
    bit cleared;
    expected_edge = start_edge + length;
    last_start = (restart_edge >= 0) ? restart_edge : rerun_edge;
    cleared = rerun_accepted && e >= rerun_edge + 2 && e < last_start + length;
    if (e < FirstJudged) return;
    if (m_beam_tvalid !== 1'b0) error($sformatf("edge %0d: m_beam_tvalid is %b", e, m_beam_tvalid));
    if (mbist_done === 1'b1 && done_edge < 0) begin
      done_edge = e;
      done_fail = mbist_fail;
    end
    if (rerun_edge >= 0 && e >= rerun_edge + 2 && e >= expected_edge) begin
      if (mbist_done === 1'b0 && cleared_edge < 0) cleared_edge = e;
      if (mbist_done === 1'b1 && cleared_edge >= 0 && again_edge < 0) begin
        again_edge = e;
        again_fail = mbist_fail;
      end
    end

    // both outputs low without a break from s + 2
    if (reset_edge >= 0 && e >= rerun_edge + 2 && low_until < 0) begin
      if (mbist_done === 1'b0 && mbist_fail === 1'b0) begin
        if (low_from < 0) low_from = e;
      end else if (low_from >= 0) begin
        low_until = e - 1;
      end
    end
    if (e < expected_edge || cleared) begin
      if (mbist_done !== 1'b0) error($sformatf("edge %0d: mbist_done is %b before edge %0d", e, mbist_done,
                                               cleared ? last_start + length : expected_edge));
      if (mbist_fail !== 1'b0) error($sformatf("edge %0d: mbist_fail is %b before edge %0d", e, mbist_fail,
                                               cleared ? last_start + length : expected_edge));
    end else begin
      if (mbist_done !== 1'b1) error($sformatf("edge %0d: mbist_done is %b, expected high from edge %0d", e,
                                               mbist_done, rerun_accepted && e >= rerun_edge + 2
                                               ? last_start + length : expected_edge));
      if (mbist_fail !== 1'(expect_fail)) error($sformatf("edge %0d: mbist_fail is %b, expected %0d", e,
                                                          mbist_fail, expect_fail));
    end
  endfunction

  task automatic drive(int e);
    rst_n = (e >= ResetEdges) && !(reset_edge >= 0 && e >= reset_edge && e < reset_edge + ResetEdges);
    mbist_start = (e == start_edge) || (e == rerun_edge) || (e == restart_edge)
                  || (rerun_held != 0 && rerun_edge >= 0 && e > rerun_edge);
  endtask

  // The first edge comes after the inputs have settled, since the scan enable tree takes
  // longer than a cycle at SS and a register would load an unknown select at the first edge
  initial begin
    wait (period_ns > 0.0);
    #(SettleNs);
    forever begin
      #(period_ns * 0.5) clk = 1'b1;
      #(period_ns * 0.5) clk = 1'b0;
    end
  end

  initial begin
    #0.2;
    $display("START seed %0d: scan_out %09h, mbist_done %b, mbist_fail %b, m_beam_tvalid %b", seed, scan_out,
             mbist_done, mbist_fail, m_beam_tvalid);
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed) || !$value$plusargs("length=%d", length) ||
        !$value$plusargs("expect_fail=%d", expect_fail)) begin
      $display("MBIST BENCH FAIL: +seed, +length and +expect_fail are needed");
      $finish;
    end
    if (!$value$plusargs("input_ns=%f", input_ns)) input_ns = 0.2;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    void'($value$plusargs("rerun=%d", rerun));
    void'($value$plusargs("rerun_held=%d", rerun_held));
    void'($value$plusargs("rerun_accepted=%d", rerun_accepted));
    void'($value$plusargs("rerun_reset=%d", rerun_reset));
    void'($value$plusargs("restart=%d", restart));
    if ((rerun_reset >= 0 || restart >= 0)
        && (rerun_accepted == 0 || rerun_reset < 0 || restart < rerun_reset + ResetEdges)) begin
      $display("MBIST BENCH FAIL: +rerun_reset and +restart need an accepted +rerun and a start after the reset");
      $finish;
    end
    start_edge = ResetEdges + 2;
    rerun_edge = (rerun >= 0) ? start_edge + rerun : -1;
    reset_edge = (rerun_reset >= 0) ? rerun_edge + rerun_reset : -1;
    restart_edge = (restart >= 0) ? rerun_edge + restart : -1;
    edges = (restart_edge >= 0 ? restart_edge : rerun_accepted ? rerun_edge : start_edge) + length + HoldEdges;

    // Reset at its minimum length, then a start at the first accepting edge
    drive(0);
    for (int e = 0; e < edges; e++) begin
`ifdef CLOCK_PROBE
      @(posedge register_clock);
      observe(e);
      #(input_ns) drive(e + 1);
`else
      if (e > 0) @(negedge clk);
      observe(e);
      drive(e);
`endif
    end

    $display("RESET rst_n low at edges 0 to %0d, mbist_start high at edge %0d", ResetEdges - 1, start_edge);
    if (done_edge < 0)
      $display("MBIST mbist_done never high up to edge %0d, expected at edge %0d", edges - 1, start_edge + length);
    else
      $display("MBIST mbist_done first high at edge %0d (t + %0d), mbist_fail %b, expected t + %0d and %0d",
               done_edge, done_edge - start_edge, done_fail, length, expect_fail);
    if (rerun_edge >= 0) begin
      string held;
      string outcome;
      held = "";
      if (rerun_held != 0) held = " and after";
      outcome = "ignored";
      if (rerun_accepted != 0) outcome = "accepted";
      $display("RERUN mbist_start high at edge %0d (t + %0d)%s, expected %s", rerun_edge, rerun, held, outcome);
      if (cleared_edge < 0)
        $display("RERUN mbist_done stayed high from edge %0d to %0d", start_edge + length, edges - 1);
      else if (again_edge < 0)
        $display("RERUN mbist_done low from edge %0d (s + %0d), never high again up to edge %0d", cleared_edge,
                 cleared_edge - rerun_edge, edges - 1);
      else
        $display("RERUN mbist_done low from edge %0d (s + %0d), high again at edge %0d (s + %0d), mbist_fail %b",
                 cleared_edge, cleared_edge - rerun_edge, again_edge, again_edge - rerun_edge, again_fail);
    end
    if (reset_edge >= 0) begin
      $display("RESTART rst_n low at edges %0d to %0d (s + %0d to s + %0d), mbist_start high at edge %0d (s + %0d)",
               reset_edge, reset_edge + ResetEdges - 1, rerun_reset, rerun_reset + ResetEdges - 1, restart_edge,
               restart);
      if (low_from < 0)
        $display("RESTART mbist_done and mbist_fail never both low from edge %0d to %0d", rerun_edge + 2, edges - 1);
      else if (low_until < 0)
        $display("RESTART mbist_done and mbist_fail low from edge %0d (s + %0d) to the last edge %0d", low_from,
                 low_from - rerun_edge, edges - 1);
      else
        $display("RESTART mbist_done and mbist_fail low from edge %0d (s + %0d) to edge %0d (s + %0d)", low_from,
                 low_from - rerun_edge, low_until, low_until - rerun_edge);
    end
    $display("RESULT %0d edges, %0d errors", edges, errors);
    if (errors == 0) $display("MBIST BENCH PASS");
    else $display("MBIST BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
