// MBIST rules of the top for tile 3, which task functional assumes: the active flag falls only
// after a reset, and a word is read only after both of its halves were written since the reset.
// The clock toggles at every step, and the helper assertions make the proof inductive.
module tile_write_enable_top (
  input logic             rst_n_d,
  input logic [3:0][31:0] elem_tdata_d,
  input logic [3:0][2:0]  elem_tid_d,
  input logic [3:0]       elem_tvalid_d,
  input logic [31:0]      cfg_tdata_d,
  input logic             cfg_tvalid_d,
  input logic             cfg_tlast_d,
  input logic             mbist_start_d,
  input logic             scan_en_d,
  input logic [33:0]      scan_in_d,
  input logic [5:0]       tracked_word
);

  logic clk;

  formal_clock u_clock (.clk(clk));

  top_launch u_launch (.*);

  // Tracked word, free but constant from the first edge on
  logic [5:0] tracked_capture;
  logic       tracked_started;

  always_ff @(posedge clk) begin
    tracked_capture <= tracked_word;
    tracked_started <= 1'b1;
  end

  always_comb begin
    assume (!tracked_started || tracked_word == tracked_capture);
  end

  // MBIST command at the pins of tile 3
  logic       reset_active;
  logic       bist_active;
  logic [1:0] bist_write;
  logic       bist_read;
  logic [5:0] bist_addr;
  logic       reset_active_last;
  logic       bist_active_last;
  logic       written;

  assign reset_active = u_launch.u_top.u_tile3.reset_active;
  assign bist_active = u_launch.u_top.tile_bist_active[3];
  assign bist_write = u_launch.u_top.tile_bist_write[3];
  assign bist_read = u_launch.u_top.tile_bist_read[3];
  assign bist_addr = u_launch.u_top.tile_bist_addr[3];

  always_ff @(posedge clk) begin
    reset_active_last <= reset_active;
    bist_active_last <= bist_active;
    if (reset_active) begin
      written <= 1'b0;
    end else if (bist_active && bist_write == 2'b11 && bist_addr == tracked_word) begin
      written <= 1'b1;
    end
  end

  always_comb begin
    assert (bist_active || !bist_active_last || reset_active_last);
    assert (!(bist_active && bist_read && bist_addr == tracked_word) || written);
  end

  // Controller progress over the tracked word
  logic       reset_n;
  logic       started;
  logic       running;
  logic       draining;
  logic       background;
  logic [2:0] element;
  logic [1:0] step;
  logic [5:0] address;
  logic       command_write;
  logic       command_written;
  logic       command_written_now;
  logic [1:0] command_written_last;

  assign reset_n = u_launch.u_top.reset_n;
  assign started = u_launch.u_top.u_mbist_ctrl.started;
  assign running = u_launch.u_top.u_mbist_ctrl.running;
  assign draining = u_launch.u_top.u_mbist_ctrl.draining;
  assign background = u_launch.u_top.u_mbist_ctrl.background;
  assign element = u_launch.u_top.u_mbist_ctrl.element;
  assign step = u_launch.u_top.u_mbist_ctrl.step;
  assign address = u_launch.u_top.u_mbist_ctrl.address;
  assign command_write = u_launch.u_top.u_mbist_ctrl.bist_active && u_launch.u_top.u_mbist_ctrl.bist_write == 2'b11
                       && u_launch.u_top.u_mbist_ctrl.bist_addr == tracked_word;
  assign command_written_now = command_written || command_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_written <= 1'b0;
      command_written_last <= 2'b00;
    end else begin
      command_written <= command_written_now;
      command_written_last <= {command_written_last[0], command_written_now};
    end
  end

  // The active flag passes the command register and two channel stages, all cleared in reset
  logic command_active;
  logic stage_active_0;
  logic stage_active_1;

  assign command_active = u_launch.u_top.u_mbist_ctrl.bist_active;
  assign stage_active_0 = u_launch.u_top.g_channel[3].u_bist_control.stage[0][3];
  assign stage_active_1 = u_launch.u_top.g_channel[3].u_bist_control.stage[1][3];

  always_comb begin
    assert (stage_active_1 == bist_active);
    assert (!stage_active_1 || stage_active_0);
    assert (!stage_active_0 || command_active);
    assert (!command_active || started);
    assert (reset_n == !reset_active);
  end

  always_comb begin
    assert (started || (!running && !draining && !background && element == 3'd0 && step == 2'd0 && address == 6'd0));
    assert (!running || started);
    assert (!draining || (started && !running));
    assert (!(running && (background || element != 3'd0)) || command_written_now);
    assert (!draining || command_written_now);
    assert (!(running && !background && element == 3'd0 && address > tracked_word) || command_written_now);
    assert (!command_written_last[1] || written || (bist_active && bist_write == 2'b11 && bist_addr == tracked_word));
  end

endmodule
