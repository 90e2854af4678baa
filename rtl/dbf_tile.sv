// Element tile: history, delay and Farrow interpolation of the eight elements of one port.
// A slot accepted at edge t0 + s is written to its history bank at t0 + s + 2, its window is read
// from all four banks at t0 + s + 3 and the interpolated sample leaves the output register at
// t0 + s + 10. The slot's valid, number, bad mark and bank travel beside the datapath. The MBIST
// command from the top takes the macros over through the collars in the four history banks.
module dbf_tile #(
  parameter int INTERP_ORDER = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] elem_tdata,
  input  logic [2:0]  elem_tid,
  input  logic        elem_tvalid,

  input  logic [5:0]  phase_index,
  input  logic [16:0] phase_value,
  input  logic        phase_bank,
  input  logic        phase_strobe,

  input  logic        cfg_wr,
  input  logic [2:0]  cfg_addr,
  input  logic [16:0] cfg_data,
  input  logic        cfg_bank,
  input  logic        cfg_copy,

  input  logic        bist_active,
  input  logic [1:0]  bist_write,
  input  logic        bist_read,
  input  logic [5:0]  bist_addr,
  input  logic [1:0]  bist_invert,
  input  logic        bist_checker,
  output logic [3:0]  bist_fail,

  output logic        y_valid,
  output logic [2:0]  y_slot,
  output logic        y_bad,
  output logic        y_bank,
  output logic [17:0] y_i,
  output logic [17:0] y_q,

  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  localparam int TAPS = INTERP_ORDER + 1;
  localparam int TAG_DEPTH = 9;

  logic                            reset_n_q;
  logic                            reset_active;

  logic                            frame_open;
  logic                            slot_in_frame;
  logic [2:0]                      slot_number;
  logic                            slot_has_tag;
  logic [31:0]                     sample;
  logic [5:0]                      index_now;
  logic [16:0]                     staged_phase;
  logic                            staged_bank;
  logic [16:0]                     frame_phase;
  logic                            bank_now;
  logic [2:0]                      next_slot;
  logic                            slot_valid_1;
  logic [2:0]                      slot_1;
  logic                            slot_bad_1;
  logic                            slot_bank_1;
  logic [5:0]                      slot_index_1;
  logic [6:0]                      slot_fill_1;

  logic [16:0]                     open_offset;
  logic [16:0]                     continue_offset;
  logic [5:0]                      delay_integer_1;
  logic [11:0]                     delay_fraction_1;

  logic [3:0]                      write_enable;
  logic [5:0]                      write_address;
  logic [31:0]                     write_data;
  logic                            write_upper;
  logic                            write_lower;
  logic                            read_enable;
  logic [3:0][5:0]                 read_address;
  logic [3:0]                      read_upper;
  logic [1:0]                      window_phase;
  logic [TAPS-1:0]                 tap_present;
  logic [3:0][63:0]                read_data;

  logic                            bist_active_q;
  logic                            bist_write_q;
  logic [1:0]                      bist_write_half_q;
  logic                            bist_read_q;
  logic [5:0]                      bist_address_q;
  logic [1:0]                      bist_pattern_even;
  logic [1:0]                      bist_pattern_odd;

  logic [TAPS-1:0][31:0]           tap;
  logic [INTERP_ORDER:0][15:0]     tap_i;
  logic [INTERP_ORDER:0][15:0]     tap_q;
  logic [INTERP_ORDER:1][16:0]     factor;

  logic [TAG_DEPTH-1:0][5:0]       tag;
  logic                            scan_unused;

  // Reset, registered once at the pin
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset_active = !reset_n_q;

  // Frame rule and staging
  dbf_tile_frame frame (
    .clk           (clk),
    .reset_active  (reset_active),
    .elem_tdata    (elem_tdata),
    .elem_tid      (elem_tid),
    .elem_tvalid   (elem_tvalid),
    .phase_index   (phase_index),
    .phase_value   (phase_value),
    .phase_bank    (phase_bank),
    .phase_strobe  (phase_strobe),
    .frame_open    (frame_open),
    .slot_in_frame (slot_in_frame),
    .slot_number   (slot_number),
    .slot_has_tag  (slot_has_tag),
    .sample        (sample),
    .index_now     (index_now),
    .staged_phase  (staged_phase),
    .staged_bank   (staged_bank),
    .frame_phase   (frame_phase),
    .bank_now      (bank_now),
    .next_slot     (next_slot),
    .slot_valid_1  (slot_valid_1),
    .slot_1        (slot_1),
    .slot_bad_1    (slot_bad_1),
    .slot_bank_1   (slot_bank_1),
    .slot_index_1  (slot_index_1),
    .slot_fill_1   (slot_fill_1)
  );

  // Offset banks
  dbf_tile_offsets offsets (
    .clk              (clk),
    .reset_active     (reset_active),
    .scan_en          (scan_en),
    .cfg_wr           (cfg_wr),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .cfg_bank         (cfg_bank),
    .cfg_copy         (cfg_copy),
    .open_bank        (staged_bank),
    .open_offset      (open_offset),
    .next_bank        (bank_now),
    .next_element     (next_slot),
    .continue_offset  (continue_offset)
  );

  // Delay add
  dbf_tile_delay delay (
    .clk              (clk),
    .frame_open       (frame_open),
    .staged_phase     (staged_phase),
    .open_offset      (open_offset),
    .frame_phase      (frame_phase),
    .continue_offset  (continue_offset),
    .delay_integer_1  (delay_integer_1),
    .delay_fraction_1 (delay_fraction_1)
  );

  // History write and read addresses
  dbf_tile_write write (
    .clk           (clk),
    .reset_active  (reset_active),
    .slot_in_frame (slot_in_frame),
    .slot_number   (slot_number),
    .slot_has_tag  (slot_has_tag),
    .sample        (sample),
    .index_now     (index_now),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_upper   (write_upper),
    .write_lower   (write_lower)
  );

  dbf_tile_address #(.TAPS(TAPS)) address (
    .clk             (clk),
    .reset_active    (reset_active),
    .slot_valid_1    (slot_valid_1),
    .slot_1          (slot_1),
    .slot_index_1    (slot_index_1),
    .slot_fill_1     (slot_fill_1),
    .delay_integer_1 (delay_integer_1),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_upper      (read_upper),
    .window_phase    (window_phase),
    .tap_present     (tap_present)
  );

  // History banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_history
    dbf_history_ram ram (
      .clk               (clk),
      .reset_active      (reset_active),
      .scan_en           (scan_en),
      .write_enable      (write_enable[bank]),
      .write_address     (write_address),
      .write_data        (write_data),
      .write_upper       (write_upper),
      .write_lower       (write_lower),
      .read_enable       (read_enable),
      .read_address      (read_address[bank]),
      .bist_active       (bist_active_q),
      .bist_write        (bist_write_q),
      .bist_write_half   (bist_write_half_q),
      .bist_read         (bist_read_q),
      .bist_address      (bist_address_q),
      .bist_pattern_even (bist_pattern_even),
      .bist_pattern_odd  (bist_pattern_odd),
      .read_data         (read_data[bank])
    );
  end

  // MBIST command and compare
  dbf_tile_bist bist (
    .clk          (clk),
    .reset_active (reset_active),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .read_data    (read_data),
    .active       (bist_active_q),
    .write        (bist_write_q),
    .write_half   (bist_write_half_q),
    .read         (bist_read_q),
    .address      (bist_address_q),
    .pattern_even (bist_pattern_even),
    .pattern_odd  (bist_pattern_odd),
    .bist_fail    (bist_fail)
  );

  // Window
  dbf_tile_window #(.TAPS(TAPS)) window (
    .clk          (clk),
    .window_phase (window_phase),
    .read_upper   (read_upper),
    .tap_present  (tap_present),
    .read_data    (read_data),
    .tap          (tap)
  );

  for (genvar position = 0; position < TAPS; position++) begin : g_tap
    assign tap_i[position] = tap[position][15:0];
    assign tap_q[position] = tap[position][31:16];
  end

  // mu factors
  dbf_tile_mu #(.INTERP_ORDER(INTERP_ORDER)) mu (
    .clk              (clk),
    .delay_fraction_1 (delay_fraction_1),
    .factor           (factor)
  );

  // Farrow lane
  dbf_tile_farrow #(.INTERP_ORDER(INTERP_ORDER)) farrow_i (
    .clk    (clk),
    .tap    (tap_i),
    .factor (factor),
    .sample (y_i)
  );

  dbf_tile_farrow #(.INTERP_ORDER(INTERP_ORDER)) farrow_q (
    .clk    (clk),
    .tap    (tap_q),
    .factor (factor),
    .sample (y_q)
  );

  // Slot tag beside the datapath, stages 2 to 10
  always_ff @(posedge clk) begin
    if (reset_active) begin
      tag <= '0;
    end else begin
      tag <= {tag[TAG_DEPTH-2:0], slot_valid_1, slot_1, slot_bad_1, slot_bank_1};
    end
  end

  assign {y_valid, y_slot, y_bad, y_bank} = tag[TAG_DEPTH-1];

  // Scan chains are stitched after synthesis.
  assign scan_out = 6'd0;
  assign scan_unused = ^scan_in;

endmodule
