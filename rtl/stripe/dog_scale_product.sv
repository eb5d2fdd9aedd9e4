// ============================================================================
// dog_scale_product.sv       Product of a cell mass and the resampling scale
// ============================================================================

// The product is summed from its twelve partial products in carry-save rows
// and one prefix adder, because the multiplier that synthesis made of
// s2_mass_q * scale_q missed setup at stage 3 by 39.6 ps at SS after the
// clock tree. The module stays a netlist module of its own, so that ABC
// maps the rows for their own depth instead of relaxing them to the
// partition's deepest path. The product is below 2^36, so carries out of
// bit 35 are dropped.
(* keep_hierarchy *)
module dog_scale_product (
  input  logic [11:0] mass,
  input  logic [23:0] scale,
  output logic [35:0] product
);

  logic [11:0][35:0] partial;
  logic [7:0][35:0]  first;
  logic [5:0][35:0]  second;
  logic [3:0][35:0]  third;
  logic [2:0][35:0]  fourth;
  logic [1:0][35:0]  fifth;

  function automatic logic [35:0] save_carry(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Partial products
  always_comb begin
    for (int j = 0; j < 12; j++) begin
      partial[j] = mass[j] ? 36'(scale) << j : 36'd0;
    end
  end

  // Carry-save rows, three rows into two at each step
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      first[2 * g]     = partial[3 * g] ^ partial[3 * g + 1] ^ partial[3 * g + 2];
      first[2 * g + 1] = save_carry(partial[3 * g], partial[3 * g + 1], partial[3 * g + 2]);
    end

    for (int g = 0; g < 2; g++) begin
      second[2 * g]     = first[3 * g] ^ first[3 * g + 1] ^ first[3 * g + 2];
      second[2 * g + 1] = save_carry(first[3 * g], first[3 * g + 1], first[3 * g + 2]);
    end
    second[4] = first[6];
    second[5] = first[7];

    for (int g = 0; g < 2; g++) begin
      third[2 * g]     = second[3 * g] ^ second[3 * g + 1] ^ second[3 * g + 2];
      third[2 * g + 1] = save_carry(second[3 * g], second[3 * g + 1], second[3 * g + 2]);
    end

    fourth[0] = third[0] ^ third[1] ^ third[2];
    fourth[1] = save_carry(third[0], third[1], third[2]);
    fourth[2] = third[3];

    fifth[0] = fourth[0] ^ fourth[1] ^ fourth[2];
    fifth[1] = save_carry(fourth[0], fourth[1], fourth[2]);
  end

  // Final sum
  dog_prefix_adder #(
    .WIDTH (36)
  ) u_sum (
    .augend (fifth[0]),
    .addend (fifth[1]),
    .sum    (product)
  );

endmodule
