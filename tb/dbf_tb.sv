// Self-checking top-level testbench of the beamformer subsystem
`timescale 1ns/1ps

module dbf_tb;

  localparam int StimDepth = 32768;
  localparam int BeamDepth = 4096;
  localparam int MetaDepth = 64;
  localparam int TakeDelay = 25;
  localparam int BistLength = 1939;  // mbist_done edge after the start, from the reference model
  localparam logic [31:0] None = 32'hFFFF_FFFF;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [31:0] s_elem0_tdata;
  logic [31:0] s_elem1_tdata;
  logic [31:0] s_elem2_tdata;
  logic [31:0] s_elem3_tdata;
  logic [2:0] s_elem0_tid;
  logic [2:0] s_elem1_tid;
  logic [2:0] s_elem2_tid;
  logic [2:0] s_elem3_tid;
  logic s_elem0_tvalid;
  logic s_elem1_tvalid;
  logic s_elem2_tvalid;
  logic s_elem3_tvalid;
  logic [31:0] s_cfg_tdata;
  logic s_cfg_tvalid;
  logic s_cfg_tlast;
  logic [47:0] m_beam_tdata;
  logic m_beam_tvalid;
  logic mbist_start;
  logic mbist_done;
  logic mbist_fail;
  logic scan_en = 1'b0;
  logic [33:0] scan_in = '0;
  logic [33:0] scan_out;

  dbf_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_elem0_tdata  (s_elem0_tdata),
    .s_elem0_tid    (s_elem0_tid),
    .s_elem0_tvalid (s_elem0_tvalid),
    .s_elem1_tdata  (s_elem1_tdata),
    .s_elem1_tid    (s_elem1_tid),
    .s_elem1_tvalid (s_elem1_tvalid),
    .s_elem2_tdata  (s_elem2_tdata),
    .s_elem2_tid    (s_elem2_tid),
    .s_elem2_tvalid (s_elem2_tvalid),
    .s_elem3_tdata  (s_elem3_tdata),
    .s_elem3_tid    (s_elem3_tid),
    .s_elem3_tvalid (s_elem3_tvalid),
    .s_cfg_tdata    (s_cfg_tdata),
    .s_cfg_tvalid   (s_cfg_tvalid),
    .s_cfg_tlast    (s_cfg_tlast),
    .m_beam_tdata   (m_beam_tdata),
    .m_beam_tvalid  (m_beam_tvalid),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // vectors
  logic [179:0] stim [StimDepth];
  logic [79:0] beam [BeamDepth];
  logic [31:0] meta [MetaDepth];

  string test;
  real period_ns;
  real half_ns;
  int edges = 0;
  int samples;
  int errors = 0;
  int report_limit = 20;
  int taken = 0;
  int first_low = -1;

  // self-test records
  int bist_count;
  int bist_start [4];
  int bist_stop [4];
  int bist_done_at [4];
  bit bist_fail_at [4];
  bit bist_expect_fail [4];
  bit fail_reported = 1'b0;
  int memory_fault = 0;
  bit compare_values = 1'b1;
  bit done_reported = 1'b0;

  // frame openings on port 0, for the latency figure
  int last_open = -1;

  // figures
  int latency_first;
  int latency_last;
  int latency_worst = -1;
  int interval_first;
  int interval_last;
  int interval_count = 0;
  int interval_from = -1;
  int interval_to = -1;

  function automatic string beam_text(logic [47:0] value);
    return $sformatf("I %0d Q %0d (%012h)", $signed(value[23:0]), $signed(value[47:24]), value);
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors <= report_limit) $display("ERROR %s", message);
  endfunction

  function automatic string purpose(string name);
    case (name)
      "workload": return "sustained traffic on all elements with configuration and commits between frames";
      "latency":  return "zero-delay latency, delays at 0, 60 and saturated, phase at both bounds, beam saturation";
      "commit":   return "commit distances, empty and repeated commits, held commits, pauses during swaps";
      "packets":  return "malformed, truncated and overlong packets, unknown opcodes, reset inside a packet";
      "reset":    return "reset released at every tag phase, at its minimum length, during configuration and swaps";
      "frames":   return "gaps, repeated and lost tags, skewed ports and a short frame, each with recovery";
      "mbist":    return "memory self-test from quiet and during traffic, starts that are ignored, stop of the beam";
      "mbist_fault": return "memory self-test with a read or mask fault in two history macros, fail with done";
      "bounds":   return "beam next to both saturation bounds, delays with mu at 1 and 4095, every mu on every element";
      default:    return "no description";
    endcase
  endfunction

  function automatic int field(int index);
    return (meta[index] == None) ? -1 : int'(meta[index]);
  endfunction

  function automatic void apply(logic [179:0] line);
    {rst_n, mbist_start, s_cfg_tvalid, s_cfg_tlast} = line[179:176];
    s_cfg_tdata = line[175:144];
    {s_elem3_tvalid, s_elem3_tid, s_elem3_tdata} = line[143:108];
    {s_elem2_tvalid, s_elem2_tid, s_elem2_tdata} = line[107:72];
    {s_elem1_tvalid, s_elem1_tid, s_elem1_tdata} = line[71:36];
    {s_elem0_tvalid, s_elem0_tid, s_elem0_tdata} = line[35:0];
  endfunction

  // The values seen now are the ones that edge e takes. Outputs are judged from the
  // third edge after the first low rst_n, once the internal reset has cleared them.
  function automatic void observe(int e);
    int expected_edge;
    int active;
    if (first_low < 0 || e < first_low + 3) return;

    // beam samples
    expected_edge = (taken < samples) ? int'(beam[taken][79:48]) + TakeDelay : -1;
    if (m_beam_tvalid) begin
      if (expected_edge != e) begin
        if (taken < samples)
          error($sformatf("edge %0d: unexpected beam sample %s, next expected is sample %0d at edge %0d",
                          e, beam_text(m_beam_tdata), taken, expected_edge));
        else
          error($sformatf("edge %0d: extra beam sample %s after all %0d expected", e,
                          beam_text(m_beam_tdata), samples));
      end else begin
        if (compare_values && m_beam_tdata !== beam[taken][47:0])
          error($sformatf("edge %0d: beam sample %0d of the frame opened at edge %0d is %s, expected %s", e,
                          taken, expected_edge - TakeDelay, beam_text(m_beam_tdata),
                          beam_text(beam[taken][47:0])));
        taken++;
      end
      if (e >= latency_first && e <= latency_last && latency_first >= 0) begin
        if (last_open < 0)
          error($sformatf("edge %0d: beam sample with no frame opened on port 0", e));
        else if (e - last_open > latency_worst)
          latency_worst = e - last_open;
      end
      if (e >= interval_first && e <= interval_last && interval_first >= 0) begin
        if (interval_count == 0) interval_from = e;
        interval_to = e;
        interval_count++;
      end
    end else if (expected_edge == e) begin
      error($sformatf("edge %0d: missing beam sample %0d of the frame opened at edge %0d, expected %s", e,
                      taken, e - TakeDelay, beam_text(beam[taken][47:0])));
      taken++;
    end

    // memory self-test
    active = -1;
    for (int j = 0; j < bist_count; j++)
      if (e > bist_start[j] && (bist_stop[j] < 0 || e <= bist_stop[j] + 2)) active = j;
    // mbist_fail rises with mbist_done, and only in a run that expects a fault
    if (!fail_reported && mbist_fail !== (active >= 0 && bist_expect_fail[active] && mbist_done)) begin
      fail_reported = 1'b1;
      error($sformatf("edge %0d: mbist_fail is %0b (done %0b, fault %s)", e, mbist_fail, mbist_done,
                      (active >= 0 && bist_expect_fail[active]) ? "expected" : "not expected"));
    end
    if (active < 0) begin
      if (mbist_done && !done_reported) begin
        done_reported = 1'b1;
        error($sformatf("edge %0d: mbist_done is high with no self-test running", e));
      end
    end else begin
      if (mbist_done && bist_done_at[active] < 0) begin
        bist_done_at[active] = e;
        bist_fail_at[active] = mbist_fail;
        if (e - bist_start[active] != BistLength)
          error($sformatf("edge %0d: mbist_done after %0d edges, not %0d", e, e - bist_start[active],
                          BistLength));
      end
      if (!mbist_done && bist_done_at[active] >= 0 && !done_reported) begin
        done_reported = 1'b1;
        error($sformatf("edge %0d: mbist_done fell before a reset", e));
      end
      if (!mbist_done && e == bist_start[active] + BistLength)
        error($sformatf("edge %0d: mbist_done not high %0d edges after the start at edge %0d", e, BistLength,
                        bist_start[active]));
    end
  endfunction

  // port 0 by the frame rule, from the values that edge e samples
  function automatic void follow(int e);
    bit accepting;
    accepting = (e >= 2) && stim[e - 2][179];
    if (!accepting) last_open = -1;
    else if (stim[e][35] && stim[e][34:32] == 3'd0 && (last_open < 0 || e - last_open > 7)) last_open = e;
    if (!stim[e][179] && first_low < 0) first_low = e;
  endfunction

  // A process may run on after $finish in Verilator, so the verdict is printed in one place
  string verdict = "";

  task automatic run_test();
    string base;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    void'($value$plusargs("report_limit=%d", report_limit));
    void'($value$plusargs("memory_fault=%d", memory_fault));
    half_ns = period_ns / 2.0;
    base = {"tests/cases/", test};
    $display("RUN %s (clock period %0.3f ns): %s", test, period_ns, purpose(test));

    // header
    foreach (meta[i]) meta[i] = None;
    $readmemh({base, ".meta.hex"}, meta);
    edges = field(0);
    samples = field(1);
    latency_first = field(2);
    latency_last = field(3);
    interval_first = field(4);
    interval_last = field(5);
    bist_count = field(6);
    if (edges < 1 || edges > StimDepth || samples < 0 || samples > BeamDepth || bist_count < 0 ||
        bist_count > 4) begin
      verdict = $sformatf("%s.meta.hex is missing or has a bad header", base);
      return;
    end
    for (int j = 0; j < bist_count; j++) begin
      bist_start[j] = field(7 + 3 * j);
      bist_stop[j] = field(8 + 3 * j);
      bist_expect_fail[j] = field(9 + 3 * j) == 1;
      bist_done_at[j] = -1;
      bist_fail_at[j] = 1'b0;
    end

    // A mask pin fault also corrupts functional writes: a pin stuck enabled overwrites one bit of
    // sample n with each write of sample n + 4, and one stuck disabled never writes its bit. In a run
    // planned for a macro fault the beam samples are then checked for their edges only.
    if (memory_fault >= 2 && bist_count > 0 && bist_expect_fail[0]) begin
      compare_values = 1'b0;
      $display("beam values are not compared: the write-mask fault corrupts the history");
    end

    // a last line left at all ones means a missing or short file
    stim[edges - 1] = '1;
    $readmemh({base, ".stim.hex"}, stim, 0, edges - 1);
    if (samples > 0) begin
      beam[samples - 1] = '1;
      $readmemh({base, ".beam.hex"}, beam, 0, samples - 1);
    end
    if (stim[edges - 1] == '1 || (samples > 0 && beam[samples - 1] == '1)) begin
      verdict = $sformatf("%s.stim.hex or %s.beam.hex is missing or shorter than its header says", base, base);
      return;
    end

    // drive each line half a period before the edge that samples it
    for (int e = 0; e < edges; e++) begin
      observe(e);
      follow(e);
      apply(stim[e]);
      #(half_ns) clk = 1'b1;
      #(half_ns) clk = 1'b0;
    end

    if (taken < samples)
      error($sformatf("end of run: %0d expected beam samples never came, the first at edge %0d", samples - taken,
                      int'(beam[taken][79:48]) + TakeDelay));
    for (int j = 0; j < bist_count; j++)
      if (bist_done_at[j] >= 0)
        $display("self-test %0d: started at edge %0d, mbist_done seen at edge %0d (%0d edges), mbist_fail %0b", j,
                 bist_start[j], bist_done_at[j], bist_done_at[j] - bist_start[j], bist_fail_at[j]);
      else
        $display("self-test %0d: started at edge %0d, stopped by reset at edge %0d", j, bist_start[j],
                 bist_stop[j]);
    $display("%s: %0d edges, %0d of %0d beam samples taken, %0d errors", test, edges, taken, samples, errors);

    // figures
    if (latency_first >= 0) begin
      if (latency_worst < 0) error("no beam sample in the latency window");
      else $display("FIGURE latency_cycles %0d", latency_worst);
    end
    if (interval_first >= 0) begin
      if (interval_count < 2) error("fewer than two beam samples in the throughput window");
      else if ((interval_to - interval_from) % (interval_count - 1) == 0)
        $display("FIGURE beam_interval_cycles %0d", (interval_to - interval_from) / (interval_count - 1));
      else
        $display("FIGURE beam_interval_cycles %0.3f",
                 real'(interval_to - interval_from) / real'(interval_count - 1));
    end
    if (errors > 0) verdict = $sformatf("%s, %0d errors", test, errors);
  endtask

  initial begin
    run_test();
    if (verdict == "") $display("BENCH PASS");
    else $display("BENCH FAIL: %s", verdict);
    $finish;
  end

  // watchdog, armed once the header is read
  initial begin
    wait (edges != 0);
    #(period_ns * real'(edges + 1000));
    $display("BENCH FAIL: watchdog after %0d edges", edges + 1000);
    $finish;
  end

endmodule
