// Offset banks of a tile, design against mutant with the inverted clock at the gate of the word
// of bank 1, element 0. The outputs differ only where the word is read in a cycle in which its
// gate is enabled. The inputs keep scan_en low, as in functional use.
module top_word_clock_miter (
  input logic        clk,
  input logic        reset_active_d,
  input logic        scan_en_d,
  input logic        cfg_wr_d,
  input logic [2:0]  cfg_addr_d,
  input logic [16:0] cfg_data_d,
  input logic        cfg_bank_d,
  input logic        cfg_copy_d,
  input logic        open_bank_d,
  input logic        next_bank_d,
  input logic [2:0]  next_element_d
);

  logic        reset_active;
  logic        scan_en;
  logic        cfg_wr;
  logic [2:0]  cfg_addr;
  logic [16:0] cfg_data;
  logic        cfg_bank;
  logic        cfg_copy;
  logic        open_bank;
  logic        next_bank;
  logic [2:0]  next_element;
  logic [16:0] open_offset_design;
  logic [16:0] continue_offset_design;
  logic [16:0] open_offset_mutant;
  logic [16:0] continue_offset_mutant;
  logic        word_enable;
  logic        next_read;

  // Launch registers
  always_ff @(posedge clk) begin
    reset_active <= reset_active_d;
    scan_en <= scan_en_d;
    cfg_wr <= cfg_wr_d;
    cfg_addr <= cfg_addr_d;
    cfg_data <= cfg_data_d;
    cfg_bank <= cfg_bank_d;
    cfg_copy <= cfg_copy_d;
    open_bank <= open_bank_d;
    next_bank <= next_bank_d;
    next_element <= next_element_d;
  end

  // Functional use
  always_comb begin
    assume (!scan_en_d);
  end

  dbf_tile_offsets u_design (
    .clk             (clk),
    .reset_active    (reset_active),
    .scan_en         (scan_en),
    .cfg_wr          (cfg_wr),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_bank        (cfg_bank),
    .cfg_copy        (cfg_copy),
    .open_bank       (open_bank),
    .open_offset     (open_offset_design),
    .next_bank       (next_bank),
    .next_element    (next_element),
    .continue_offset (continue_offset_design)
  );

  dbf_tile_offsets_mutant u_mutant (
    .clk             (clk),
    .reset_active    (reset_active),
    .scan_en         (scan_en),
    .cfg_wr          (cfg_wr),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_bank        (cfg_bank),
    .cfg_copy        (cfg_copy),
    .open_bank       (open_bank),
    .open_offset     (open_offset_mutant),
    .next_bank       (next_bank),
    .next_element    (next_element),
    .continue_offset (continue_offset_mutant)
  );

  assign word_enable = u_design.g_bank[1].g_element[0].word_enable;

  always_ff @(posedge clk) begin
    next_read <= word_enable && next_bank && next_element == 3'd0;
  end

  always_comb begin
    assert (open_offset_mutant == open_offset_design || (word_enable && open_bank));
    assert (continue_offset_mutant == continue_offset_design || next_read);
  end

endmodule
