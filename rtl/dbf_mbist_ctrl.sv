// March C- controller for the 16 history macros, followed by a pass over the write mask.
// The run makes one read or one write per cycle over 64 words, first on the solid and then on
// the checkerboard background, and sends the command to all four tiles at once. The mask pass
// writes each half of a word alone with the opposite background and reads the whole word back,
// so every mask pin is seen both enabled and disabled. Done and fail are set together once the
// compare of the last read has had time to return from the tiles.
// The controller runs on a gated clock that is enabled in reset, at a start and during a run,
// so it holds its state while idle or done.
module dbf_mbist_ctrl (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        mbist_start,
  input  logic [15:0] fail_bits,
  output logic        bist_active,
  output logic [1:0]  bist_write,
  output logic        bist_read,
  output logic [5:0]  bist_addr,
  output logic [1:0]  bist_invert,
  output logic        bist_checker,
  output logic        started,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // edges from the last command to the returned compare: two channel stages
  // and the tile's input register, three edges to the tile's fail register,
  // and two return stages, plus 8 edges of margin
  localparam logic [4:0] DRAIN_EDGES = 5'd16;

  logic       start_request;
  logic       launch;
  logic       running;
  logic       draining;
  logic [4:0] drain_count;
  logic       background;
  logic [2:0] element;
  logic [1:0] step;
  logic [5:0] address;
  logic       enable;
  logic       gated_clk;
  logic       descending;
  logic [1:0] op_write;
  logic       op_read;
  logic [1:0] op_invert;
  logic       address_last;
  logic       op_last;

  // start input register
  always_ff @(posedge clk) begin
    start_request <= reset_n & mbist_start;
  end

  assign launch = start_request & ~started;
  assign enable = ~reset_n | launch | running | draining;

  dbf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Elements and their operations, with the write halves and the inversion as {upper, lower}:
  // 0 up w0; 1 up r0 w1; 2 up r1 w0; 3 down r0 w1; 4 down r1 w0; 5 up r0;
  // 6 up w1 to the lower half, r(upper 0, lower 1), w0 to the lower half;
  // 7 up w1 to the upper half, r(upper 1, lower 0).
  // A half write drives the inverted background on all 64 data pins, so a mask pin that is
  // stuck enabled changes the half that should hold.
  always_comb begin
    op_write = 2'b00;
    op_read = 1'b0;
    op_invert = 2'b00;
    op_last = 1'b1;
    case (element)
      3'd0: begin
        op_write = 2'b11;
      end
      3'd1, 3'd3: begin
        op_last = step == 2'd1;
        op_read = step == 2'd0;
        op_write = {2{step == 2'd1}};
        op_invert = {2{step == 2'd1}};
      end
      3'd2, 3'd4: begin
        op_last = step == 2'd1;
        op_read = step == 2'd0;
        op_write = {2{step == 2'd1}};
        op_invert = {2{step == 2'd0}};
      end
      3'd5: begin
        op_read = 1'b1;
      end
      3'd6: begin
        op_last = step == 2'd2;
        op_read = step == 2'd1;
        op_write = {1'b0, step != 2'd1};
        op_invert = {step == 2'd0, step != 2'd2};
      end
      default: begin
        op_last = step == 2'd1;
        op_read = step == 2'd1;
        op_write = {step == 2'd0, 1'b0};
        op_invert = {1'b1, step == 2'd0};
      end
    endcase
  end

  assign descending = (element == 3'd3) | (element == 3'd4);
  assign address_last = descending ? (address == 6'd0) : (address == 6'd63);

  // sequencer
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      started <= 1'b0;
      running <= 1'b0;
      draining <= 1'b0;
      drain_count <= 5'd0;
      background <= 1'b0;
      element <= 3'd0;
      step <= 2'd0;
      address <= 6'd0;
    end else if (launch) begin
      started <= 1'b1;
      running <= 1'b1;
    end else if (running) begin
      if (!op_last) begin
        step <= step + 2'd1;
      end else begin
        step <= 2'd0;
        if (!address_last) begin
          address <= descending ? address - 6'd1 : address + 6'd1;
        end else if (element != 3'd7) begin
          element <= element + 3'd1;
          address <= ((element == 3'd2) | (element == 3'd3)) ? 6'd63 : 6'd0;
        end else if (!background) begin
          background <= 1'b1;
          element <= 3'd0;
          address <= 6'd0;
        end else begin
          running <= 1'b0;
          draining <= 1'b1;
          drain_count <= DRAIN_EDGES;
        end
      end
    end else if (draining) begin
      if (drain_count == 5'd0) begin
        draining <= 1'b0;
      end else begin
        drain_count <= drain_count - 5'd1;
      end
    end
  end

  // command register
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      bist_active <= 1'b0;
      bist_write <= 2'b00;
      bist_read <= 1'b0;
    end else begin
      bist_active <= started;
      bist_write <= {2{running}} & op_write;
      bist_read <= running & op_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    bist_addr <= address;
    bist_invert <= op_invert;
    bist_checker <= background;
  end

  // result
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (draining & (drain_count == 5'd0)) begin
      mbist_done <= 1'b1;
      mbist_fail <= |fail_bits;
    end
  end

endmodule
