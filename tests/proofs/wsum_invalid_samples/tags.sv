// Valid tags beside the lane pipeline of the weight-and-sum, and whether the accumulator holds
// valid samples only since its last restart
module wsum_valid_tags (
  input  logic       clk,
  input  logic [3:0] y_valid,
  input  logic       accumulate_first,
  output logic [3:0] tag_sample,
  output logic [3:0] tag_held,
  output logic [3:0] tag_half,
  output logic [3:0] tag_product,
  output logic       sum_clean
);

  // Input register, weight select, half products, product
  always_ff @(posedge clk) begin
    tag_sample <= y_valid;
    tag_held <= tag_sample;
    tag_half <= tag_held;
    tag_product <= tag_half;
    sum_clean <= (accumulate_first || sum_clean) && (&tag_product);
  end

endmodule
