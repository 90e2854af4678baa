// One history bank with its macro, design against mutant, with a free clock
module history_write_gate_miter (
  input logic        clk,
  input logic        reset_active_d,
  input logic        scan_en_d,
  input logic        write_enable_d,
  input logic [5:0]  write_address_d,
  input logic [31:0] write_data_d,
  input logic        write_upper_d,
  input logic        write_lower_d,
  input logic        read_enable_d,
  input logic [5:0]  read_address_d,
  input logic        bist_active_d,
  input logic        bist_write_d,
  input logic [1:0]  bist_write_half_d,
  input logic        bist_read_d,
  input logic [5:0]  bist_address_d,
  input logic [1:0]  bist_pattern_even_d,
  input logic [1:0]  bist_pattern_odd_d
);

  logic        reset_active;
  logic        scan_en;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [31:0] write_data;
  logic        write_upper;
  logic        write_lower;
  logic        read_enable;
  logic [5:0]  read_address;
  logic        bist_active;
  logic        bist_write;
  logic [1:0]  bist_write_half;
  logic        bist_read;
  logic [5:0]  bist_address;
  logic [1:0]  bist_pattern_even;
  logic [1:0]  bist_pattern_odd;
  logic [63:0] read_data_design;
  logic [63:0] read_data_mutant;

  // Launch registers
  always_ff @(posedge clk) begin
    reset_active <= reset_active_d;
    scan_en <= scan_en_d;
    write_enable <= write_enable_d;
    write_address <= write_address_d;
    write_data <= write_data_d;
    write_upper <= write_upper_d;
    write_lower <= write_lower_d;
    read_enable <= read_enable_d;
    read_address <= read_address_d;
    bist_active <= bist_active_d;
    bist_write <= bist_write_d;
    bist_write_half <= bist_write_half_d;
    bist_read <= bist_read_d;
    bist_address <= bist_address_d;
    bist_pattern_even <= bist_pattern_even_d;
    bist_pattern_odd <= bist_pattern_odd_d;
  end

  dbf_history_ram u_design (
    .clk               (clk),
    .reset_active      (reset_active),
    .scan_en           (scan_en),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_upper       (write_upper),
    .write_lower       (write_lower),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .bist_active       (bist_active),
    .bist_write        (bist_write),
    .bist_write_half   (bist_write_half),
    .bist_read         (bist_read),
    .bist_address      (bist_address),
    .bist_pattern_even (bist_pattern_even),
    .bist_pattern_odd  (bist_pattern_odd),
    .read_data         (read_data_design)
  );

  dbf_history_ram_mutant u_mutant (
    .clk               (clk),
    .reset_active      (reset_active),
    .scan_en           (scan_en),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_upper       (write_upper),
    .write_lower       (write_lower),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .bist_active       (bist_active),
    .bist_write        (bist_write),
    .bist_write_half   (bist_write_half),
    .bist_read         (bist_read),
    .bist_address      (bist_address),
    .bist_pattern_even (bist_pattern_even),
    .bist_pattern_odd  (bist_pattern_odd),
    .read_data         (read_data_mutant)
  );

  always_comb begin
    assert (read_data_mutant == read_data_design);
  end

endmodule
