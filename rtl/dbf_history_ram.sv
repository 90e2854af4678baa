// One history bank: the 64x64 macro with its MBIST collar, write clock gate and capture register.
// Every macro input has exactly one 2:1 collar mux, selected by the registered bist_active, between
// its launch register and the pin. In a test the mask pins take the command's two half enables. The read data go straight into the capture register, which
// serves the window and the MBIST compare alike.
module dbf_history_ram (
  input  logic        clk,
  input  logic        reset_active,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        write_upper,
  input  logic        write_lower,
  input  logic        read_enable,
  input  logic [5:0]  read_address,

  input  logic        bist_active,
  input  logic        bist_write,
  input  logic [1:0]  bist_write_half,
  input  logic        bist_read,
  input  logic [5:0]  bist_address,
  input  logic [1:0]  bist_pattern_even,
  input  logic [1:0]  bist_pattern_odd,

  output logic [63:0] read_data
);

  logic        macro_wen;
  logic        macro_ren;
  logic [5:0]  macro_waddr;
  logic [5:0]  macro_raddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic [63:0] macro_rdata;
  logic [63:0] bist_data;
  logic        write_clock_enable;
  logic        write_clock;

  // Collar
  assign bist_data   = {{16{bist_pattern_odd[1], bist_pattern_even[1]}}, {16{bist_pattern_odd[0], bist_pattern_even[0]}}};
  assign macro_wen   = bist_active ? bist_write : write_enable;
  assign macro_waddr = bist_active ? bist_address : write_address;
  assign macro_wdata = bist_active ? bist_data : {write_data, write_data};
  assign macro_wmask = bist_active ? {{32{bist_write_half[1]}}, {32{bist_write_half[0]}}} : {{32{write_upper}}, {32{write_lower}}};
  assign macro_ren   = bist_active ? bist_read : read_enable;
  assign macro_raddr = bist_active ? bist_address : read_address;

  // Write clock gate
  assign write_clock_enable = reset_active | macro_wen;

  dbf_clock_gate write_gate (
    .clk         (clk),
    .enable      (write_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  fakeregfile_64x64 macro (
    .rclk      (clk),
    .wclk      (write_clock),
    .ren_in    (macro_ren),
    .wen_in    (macro_wen),
    .raddr_in  (macro_raddr),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask),
    .rdata_out (macro_rdata)
  );

  // Capture register
  always_ff @(posedge clk) begin
    read_data <= macro_rdata;
  end

endmodule
