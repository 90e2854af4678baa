// Factors of the tile's mu pipeline, design against mutant, from the same fraction stream
module tile_mu_miter (
  input logic        clk,
  input logic [11:0] delay_fraction_1
);

  logic [2:1][16:0] factor_design;
  logic [2:1][16:0] factor_mutant;

  dbf_tile_mu #(.INTERP_ORDER(2)) u_design (
    .clk              (clk),
    .delay_fraction_1 (delay_fraction_1),
    .factor           (factor_design)
  );

  dbf_tile_mu_mutant #(.INTERP_ORDER(2)) u_mutant (
    .clk              (clk),
    .delay_fraction_1 (delay_fraction_1),
    .factor           (factor_mutant)
  );

  always_comb begin
    assert (factor_mutant == factor_design);
  end

endmodule
