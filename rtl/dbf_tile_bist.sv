// MBIST command registers and compare of the tile's four history banks.
// The command registers drive the collars directly, so a read registered at edge c reaches the
// macros at c + 1 and the capture registers at c + 2. The expected word travels beside it and
// each bank's sticky fail bit is updated at c + 3. The two write bits enable the upper and lower
// halves of the word, and the two invert bits give each half its own background polarity, so
// the mask pass can write one half while the other holds.
module dbf_tile_bist (
  input  logic            clk,
  input  logic            reset_active,

  input  logic            bist_active,
  input  logic [1:0]      bist_write,
  input  logic            bist_read,
  input  logic [5:0]      bist_addr,
  input  logic [1:0]      bist_invert,
  input  logic            bist_checker,

  input  logic [3:0][63:0] read_data,

  output logic            active,
  output logic            write,
  output logic [1:0]      write_half,
  output logic            read,
  output logic [5:0]      address,
  output logic [1:0]      pattern_even,
  output logic [1:0]      pattern_odd,
  output logic [3:0]      bist_fail
);

  logic [1:0]  inverted;
  logic        checkerboard;
  logic        compare_1;
  logic        compare_2;
  logic [1:0]  expected_even_1;
  logic [1:0]  expected_odd_1;
  logic [1:0]  expected_even_2;
  logic [1:0]  expected_odd_2;
  logic [63:0] expected;

  // Command registers
  always_ff @(posedge clk) begin
    if (reset_active) begin
      active <= 1'b0;
      write_half <= 2'b00;
      read <= 1'b0;
      address <= 6'd0;
      inverted <= 2'b00;
      checkerboard <= 1'b0;
    end else begin
      active <= bist_active;
      write_half <= bist_write;
      read <= bist_read;
      address <= bist_addr;
      inverted <= bist_invert;
      checkerboard <= bist_checker;
    end
  end

  // Every tile input goes straight to a register, so the write is the OR of
  // the registered halves, in front of the collar's write-enable mux
  assign write = |write_half;

  // Background: checkerboard 0x5555... in even words and 0xAAAA... in odd words, else solid zero,
  // each half inverted on its own
  assign pattern_even = {2{checkerboard && !address[0]}} ^ inverted;
  assign pattern_odd = {2{checkerboard && address[0]}} ^ inverted;

  // Expected data beside the read
  always_ff @(posedge clk) begin
    if (reset_active) begin
      compare_1 <= 1'b0;
      compare_2 <= 1'b0;
    end else begin
      compare_1 <= active && read;
      compare_2 <= compare_1;
    end
  end

  always_ff @(posedge clk) begin
    expected_even_1 <= pattern_even;
    expected_odd_1 <= pattern_odd;
    expected_even_2 <= expected_even_1;
    expected_odd_2 <= expected_odd_1;
  end

  assign expected = {{16{expected_odd_2[1], expected_even_2[1]}}, {16{expected_odd_2[0], expected_even_2[0]}}};

  // Sticky fail bits
  for (genvar bank = 0; bank < 4; bank++) begin : g_fail
    always_ff @(posedge clk) begin
      if (reset_active) begin
        bist_fail[bank] <= 1'b0;
      end else begin
        bist_fail[bank] <= bist_fail[bank] || (compare_2 && read_data[bank] != expected);
      end
    end
  end

endmodule
