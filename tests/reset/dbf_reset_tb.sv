// Four-state reset check of dbf_top from all-X at the minimum reset length
`timescale 1ps/1ps

module dbf_reset_tb;

  // The files after this one have no timescale and take 1 ps from here. The
  // macro model compares $time of its two ports, which a unit of 1 ns would
  // round to one value for two edges 0.889 ns apart.
  localparam int HighPs = 444;
  localparam int LowPs = 445;
  localparam int UnknownEdges = 4;
  localparam int ResetEdges = 4;
  localparam int DrainEdges = 40;
  localparam int BistLimit = 3000;
  localparam int ReportLimit = 20;

  // ports, left at X until driven
  logic        clk = 1'b0;
  logic        rst_n;
  logic [31:0] s_elem_tdata [4];
  logic [2:0]  s_elem_tid;
  logic        s_elem_tvalid;
  logic [31:0] s_cfg_tdata;
  logic        s_cfg_tvalid;
  logic        s_cfg_tlast;
  logic [47:0] m_beam_tdata;
  logic        m_beam_tvalid;
  logic        mbist_start;
  logic        mbist_done;
  logic        mbist_fail;
  logic        scan_en = 1'b0;
  logic [33:0] scan_in = '0;
  logic [33:0] scan_out;

  // The ports are frame-aligned, so all four carry one tag and one valid
  dbf_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_elem0_tdata  (s_elem_tdata[0]),
    .s_elem0_tid    (s_elem_tid),
    .s_elem0_tvalid (s_elem_tvalid),
    .s_elem1_tdata  (s_elem_tdata[1]),
    .s_elem1_tid    (s_elem_tid),
    .s_elem1_tvalid (s_elem_tvalid),
    .s_elem2_tdata  (s_elem_tdata[2]),
    .s_elem2_tid    (s_elem_tid),
    .s_elem2_tvalid (s_elem_tvalid),
    .s_elem3_tdata  (s_elem_tdata[3]),
    .s_elem3_tid    (s_elem_tid),
    .s_elem3_tvalid (s_elem_tvalid),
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

  int seed = 1;
  int traffic_edges = 600;
  int rerun = 0;
  int edge_index = 0;
  int out_of_reset;
  int known_from = -1;
  int checked = 0;
  int errors = 0;
  int beams = 0;
  int frames = 0;
  int cfg_words = 0;
  int packets = 0;

  // element and configuration sources
  int tag = -1;
  logic [31:0] packet [2];
  logic        packet_last [2];
  int packet_length = 0;
  int packet_next = 0;

  function automatic int pick(int range);
    return int'({$random(seed)} % range);
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors <= ReportLimit) $display("ERROR edge %0d: %s", edge_index, message);
  endfunction

  // The values seen now are the ones that the next edge takes
  function automatic void check();
    bit known;
    known = (^{m_beam_tvalid, mbist_done, mbist_fail} !== 1'bx);
    if (known && known_from < 0) known_from = edge_index;
    if (!known) known_from = -1;
    if (edge_index < out_of_reset) return;

    checked++;
    if (^m_beam_tvalid === 1'bx) error($sformatf("m_beam_tvalid is %b", m_beam_tvalid));
    if (^mbist_done === 1'bx) error($sformatf("mbist_done is %b", mbist_done));
    if (^mbist_fail === 1'bx) error($sformatf("mbist_fail is %b", mbist_fail));
    if (m_beam_tvalid === 1'b1) begin
      beams++;
      if (^m_beam_tdata === 1'bx) error($sformatf("m_beam_tdata is %h with m_beam_tvalid high", m_beam_tdata));
    end
  endfunction

  function automatic void drive_unknown();
    rst_n = 1'bx;
    foreach (s_elem_tdata[k]) s_elem_tdata[k] = 'x;
    s_elem_tid = 'x;
    s_elem_tvalid = 1'bx;
    s_cfg_tdata = 'x;
    s_cfg_tvalid = 1'bx;
    s_cfg_tlast = 1'bx;
    mbist_start = 1'bx;
  endfunction

  function automatic void drive_quiet();
    foreach (s_elem_tdata[k]) s_elem_tdata[k] = $random(seed);
    s_elem_tid = 3'($random(seed));
    s_elem_tvalid = 1'b0;
    s_cfg_tdata = $random(seed);
    s_cfg_tvalid = 1'b0;
    s_cfg_tlast = 1'($random(seed));
    mbist_start = 1'b0;
  endfunction

  // Whole frames with a gap now and then
  function automatic void drive_elements();
    if (tag < 0 && pick(8) != 0) tag = 0;
    if (tag < 0) return;
    s_elem_tvalid = 1'b1;
    s_elem_tid = 3'(tag);
    if (tag == 0) frames++;
    tag = (tag == 7) ? -1 : tag + 1;
  endfunction

  // Offset, weight, ratio and commit packets, a few unknown opcodes, and idle edges
  function automatic void new_packet();
    int kind;
    kind = pick(10);
    packet_next = 0;
    packet[1] = $random(seed);
    packet_last[0] = 1'b0;
    packet_last[1] = 1'b1;
    packet_length = 2;
    case (kind)
      0, 1, 2: packet[0] = {4'd1, 23'($random(seed)), 5'(pick(32))};
      3, 4, 5: packet[0] = {4'd2, 23'($random(seed)), 5'(pick(32))};
      6:       packet[0] = {4'd3, 28'($random(seed))};
      7, 8: begin
        packet[0] = {4'd4, 12'($random(seed)), 16'(frames + pick(6))};
        packet_last[0] = 1'b1;
        packet_length = 1;
      end
      default: begin
        packet[0] = {4'(5 + pick(11)), 28'($random(seed))};
        packet_last[0] = 1'b1;
        packet_length = 1;
      end
    endcase
    packets++;
  endfunction

  function automatic void drive_cfg();
    if (pick(4) == 0) return;
    if (packet_next == packet_length) new_packet();
    s_cfg_tvalid = 1'b1;
    s_cfg_tdata = packet[packet_next];
    s_cfg_tlast = packet_last[packet_next];
    packet_next++;
    cfg_words++;
  endfunction

  task automatic step();
    #(LowPs) clk = 1'b1;
    #(HighPs) clk = 1'b0;
    edge_index++;
  endtask

  initial begin
    int reset_low;
    int bist_start_edge;
    int cleared_edge;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("traffic_edges=%d", traffic_edges));
    void'($value$plusargs("rerun=%d", rerun));

    // unknown inputs, then reset at its minimum length with the other inputs still unknown
    reset_low = UnknownEdges;
    out_of_reset = reset_low + ResetEdges + 2;
    $display("RESET seed %0d: rst_n low at edges %0d to %0d, out of reset from edge %0d", seed, reset_low,
             reset_low + ResetEdges - 1, out_of_reset);
    while (edge_index < reset_low + ResetEdges) begin
      check();
      drive_unknown();
      if (edge_index >= reset_low) rst_n = 1'b0;
      step();
    end

    // quiet until the first accepting edge, which takes the sync word
    while (edge_index < out_of_reset) begin
      check();
      rst_n = 1'b1;
      drive_quiet();
      step();
    end
    packet[0] = $random(seed);
    packet_last[0] = 1'b1;
    packet_length = 1;
    packet_next = 0;

    // random traffic
    while (edge_index < out_of_reset + traffic_edges) begin
      check();
      drive_quiet();
      drive_elements();
      drive_cfg();
      step();
    end

    // last frame, then quiet until the frames in flight are out
    while (tag >= 0) begin
      check();
      drive_quiet();
      drive_elements();
      step();
    end
    repeat (DrainEdges) begin
      check();
      drive_quiet();
      step();
    end
    $display("TRAFFIC edges %0d to %0d: %0d frames, %0d configuration words in %0d packets, %0d beam samples",
             out_of_reset, edge_index - 1, frames, cfg_words, packets, beams);

    // memory self-test, for the gated controller's outputs
    check();
    drive_quiet();
    mbist_start = 1'b1;
    bist_start_edge = edge_index;
    step();
    while (mbist_done !== 1'b1 && edge_index <= bist_start_edge + BistLimit) begin
      check();
      drive_quiet();
      step();
    end
    if (mbist_done === 1'b1) begin
      $display("MBIST started at edge %0d, done at edge %0d, mbist_fail %b", bist_start_edge, edge_index,
               mbist_fail);
    end else begin
      error($sformatf("mbist_done is %b %0d edges after the start at edge %0d", mbist_done, BistLimit,
                      bist_start_edge));
    end
    repeat (4) begin
      check();
      drive_quiet();
      step();
    end

    // a rerun from done, for the release 1.2 controller, whose new start register has no reset
    if (rerun != 0) begin
      check();
      drive_quiet();
      mbist_start = 1'b1;
      bist_start_edge = edge_index;
      step();
      while (mbist_done !== 1'b0 && edge_index <= bist_start_edge + 4) begin
        check();
        drive_quiet();
        step();
      end
      cleared_edge = edge_index;
      while (mbist_done !== 1'b1 && edge_index <= bist_start_edge + BistLimit) begin
        check();
        drive_quiet();
        step();
      end
      if (cleared_edge > bist_start_edge + 4) begin
        error($sformatf("rerun from edge %0d: mbist_done is %b at edge %0d, expected low from edge %0d",
                        bist_start_edge, mbist_done, cleared_edge, bist_start_edge + 2));
      end else if (mbist_done === 1'b1) begin
        $display("RERUN started at edge %0d, done low at edge %0d, done again at edge %0d, mbist_fail %b",
                 bist_start_edge, cleared_edge, edge_index, mbist_fail);
      end else begin
        error($sformatf("rerun from edge %0d: mbist_done is %b %0d edges after it", bist_start_edge, mbist_done,
                        BistLimit));
      end
      repeat (4) begin
        check();
        drive_quiet();
        step();
      end
    end

    if (known_from < 0) $display("KNOWN control outputs unknown at the end");
    else $display("KNOWN control outputs known from edge %0d", known_from);
    $display("RESULT %0d edges, %0d checked, %0d beam samples, %0d errors", edge_index, checked, beams, errors);
    if (errors == 0) $display("RESET XCHECK PASS");
    else $display("RESET XCHECK FAIL: %0d errors", errors);
    $finish;
  end

endmodule
