// Lost reset of the history write enables, design against mutant at the write launch registers.
// The mutant also raises a bank's enable in the cycle after the first edge of a reset, for the
// slot in flight, and changes nothing else.
module tile_write_enable_pins (
  input logic        clk,
  input logic        reset_active_d,
  input logic        slot_in_frame_d,
  input logic [2:0]  slot_number_d,
  input logic        slot_has_tag_d,
  input logic [31:0] sample_d,
  input logic [5:0]  index_now_d
);

  logic             reset_active;
  logic             slot_in_frame;
  logic [2:0]       slot_number;
  logic             slot_has_tag;
  logic [31:0]      sample;
  logic [5:0]       index_now;
  logic [1:0][3:0]  write_enable;
  logic [1:0][5:0]  write_address;
  logic [1:0][31:0] write_data;
  logic [1:0]       write_upper;
  logic [1:0]       write_lower;
  logic [3:0]       extra_armed;

  // Launch registers
  always_ff @(posedge clk) begin
    reset_active <= reset_active_d;
    slot_in_frame <= slot_in_frame_d;
    slot_number <= slot_number_d;
    slot_has_tag <= slot_has_tag_d;
    sample <= sample_d;
    index_now <= index_now_d;
  end

  dbf_tile_write u_design (
    .clk           (clk),
    .reset_active  (reset_active),
    .slot_in_frame (slot_in_frame),
    .slot_number   (slot_number),
    .slot_has_tag  (slot_has_tag),
    .sample        (sample),
    .index_now     (index_now),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .write_upper   (write_upper[0]),
    .write_lower   (write_lower[0])
  );

  dbf_tile_write_mutant u_mutant (
    .clk           (clk),
    .reset_active  (reset_active),
    .slot_in_frame (slot_in_frame),
    .slot_number   (slot_number),
    .slot_has_tag  (slot_has_tag),
    .sample        (sample),
    .index_now     (index_now),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .write_upper   (write_upper[1]),
    .write_lower   (write_lower[1])
  );

  // Extra enable of the mutant, as task functional models it
  for (genvar bank = 0; bank < 4; bank++) begin : g_extra
    always_ff @(posedge clk) begin
      extra_armed[bank] <= reset_active && slot_in_frame && index_now[1:0] == 2'(bank);
    end
  end

  always_comb begin
    assert (write_enable[1] == (write_enable[0] | extra_armed));
    assert (write_address[1] == write_address[0]);
    assert (write_data[1] == write_data[0]);
    assert (write_upper[1] == write_upper[0]);
    assert (write_lower[1] == write_lower[0]);
  end

endmodule
