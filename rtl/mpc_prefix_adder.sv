// Kogge-Stone adder

module mpc_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bit [LEVELS+1];
  logic [WIDTH-1:0] propagate_bit [LEVELS+1];
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH:0]   carry;

  // bit generate and propagate, carry-in folded into bit 0
  assign half_sum = a ^ b;

  always_comb begin
    generate_bit[0] = a & b;
    propagate_bit[0] = half_sum;
    generate_bit[0][0] = (a[0] & b[0]) | (half_sum[0] & carry_in);
  end

  // prefix levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign generate_bit[level+1][i] = generate_bit[level][i] | (propagate_bit[level][i] & generate_bit[level][i-SPAN]);
        assign propagate_bit[level+1][i] = propagate_bit[level][i] & propagate_bit[level][i-SPAN];
      end else begin : g_pass
        assign generate_bit[level+1][i] = generate_bit[level][i];
        assign propagate_bit[level+1][i] = propagate_bit[level][i];
      end
    end
  end

  // sum bits
  assign carry[0] = carry_in;
  assign carry[WIDTH:1] = generate_bit[LEVELS];
  assign sum = half_sum ^ carry[WIDTH-1:0];
  assign carry_out = carry[WIDTH];

endmodule
