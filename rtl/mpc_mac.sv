// Fit multiply-accumulate

module mpc_mac #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  input  logic                   in_last,
  input  logic [4:0]             in_tag,
  input  logic [LANES-1:0][31:0] in_h,
  input  logic [LANES-1:0][15:0] in_r,

  output logic                   out_valid,
  output logic [4:0]             out_tag,
  output logic [55:0]            out_sum
);

  // register operands
  logic                   operand_valid;
  logic                   operand_last;
  logic [4:0]             operand_tag;
  logic [LANES-1:0][31:0] operand_h;
  logic [LANES-1:0][15:0] operand_r;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_last <= in_last;
    operand_tag <= in_tag;
    operand_h <= in_h;
    operand_r <= in_r;
  end

  // multiply, one multiplier per lane
  logic                   product_valid;
  logic                   product_last;
  logic [4:0]             product_tag;
  logic [LANES-1:0][47:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_last <= operand_last;
    product_tag <= operand_tag;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_multiply
    logic signed [31:0] factor_h;
    logic signed [15:0] factor_r;
    logic signed [47:0] full_product;

    assign factor_h = operand_h[lane];
    assign factor_r = operand_r[lane];
    assign full_product = factor_h * factor_r;

    always_ff @(posedge clk) begin
      product[lane] <= full_product;
    end
  end

  // accumulate in carry-save form
  // A group marked last leaves the accumulator marked fresh, so the first
  // group of the next tag starts from zero while the resolve stage still
  // reads the finished pair.
  logic        acc_fresh;
  logic        acc_ready;
  logic [4:0]  acc_tag;
  logic [55:0] acc_sum;
  logic [55:0] acc_carry;

  logic [55:0] level_sum [LANES+1];
  logic [55:0] level_carry [LANES+1];

  assign level_sum[0] = acc_fresh ? 56'd0 : acc_sum;
  assign level_carry[0] = acc_fresh ? 56'd0 : acc_carry;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_compress
    logic [55:0] addend;
    logic [54:0] majority;

    assign addend = {{8{product[lane][47]}}, product[lane]};
    assign majority = (level_sum[lane][54:0] & level_carry[lane][54:0])
                    | (level_sum[lane][54:0] & addend[54:0])
                    | (level_carry[lane][54:0] & addend[54:0]);
    assign level_sum[lane+1] = level_sum[lane] ^ level_carry[lane] ^ addend;
    assign level_carry[lane+1] = {majority, 1'b0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_fresh <= 1'b1;
      acc_ready <= 1'b0;
    end else begin
      acc_ready <= product_valid & product_last;
      if (product_valid) begin
        acc_fresh <= product_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      acc_sum <= level_sum[LANES];
      acc_carry <= level_carry[LANES];
      acc_tag <= product_tag;
    end
  end

  // resolve the finished pair
  logic [55:0] resolved;

  mpc_prefix_adder #(
    .WIDTH (56)
  ) u_resolve (
    .a         (acc_sum),
    .b         (acc_carry),
    .carry_in  (1'b0),
    .sum       (resolved),
    .carry_out ()
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= acc_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_ready) begin
      out_sum <= resolved;
      out_tag <= acc_tag;
    end
  end

endmodule
