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

  // multiply by each byte of the shape sample
  // The sample is split into a signed high byte and an unsigned low byte,
  // which halves the partial-product rows of each multiplier. Both products
  // enter the carry-save accumulator unadded.
  logic                   product_valid;
  logic                   product_last;
  logic [4:0]             product_tag;
  logic [LANES-1:0][39:0] product_high;
  logic [LANES-1:0][39:0] product_low;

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
    logic signed [7:0]  factor_high;
    logic signed [8:0]  factor_low;
    logic signed [39:0] full_high;
    logic signed [39:0] full_low;

    assign factor_h = operand_h[lane];
    assign factor_high = operand_r[lane][15:8];
    assign factor_low = {1'b0, operand_r[lane][7:0]};
    assign full_high = factor_h * factor_high;
    assign full_low = factor_h * factor_low;

    always_ff @(posedge clk) begin
      product_high[lane] <= full_high;
      product_low[lane] <= full_low;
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

  logic [55:0] addend [2*LANES];
  logic [55:0] level_sum [2*LANES+1];
  logic [55:0] level_carry [2*LANES+1];

  assign level_sum[0] = acc_fresh ? 56'd0 : acc_sum;
  assign level_carry[0] = acc_fresh ? 56'd0 : acc_carry;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_addend
    assign addend[2*lane] = {{8{product_high[lane][39]}}, product_high[lane], 8'd0};
    assign addend[2*lane+1] = {{16{product_low[lane][39]}}, product_low[lane]};
  end

  for (genvar row = 0; row < 2*LANES; row++) begin : g_compress
    logic [54:0] majority;

    assign majority = (level_sum[row][54:0] & level_carry[row][54:0])
                    | (level_sum[row][54:0] & addend[row][54:0])
                    | (level_carry[row][54:0] & addend[row][54:0]);
    assign level_sum[row+1] = level_sum[row] ^ level_carry[row] ^ addend[row];
    assign level_carry[row+1] = {majority, 1'b0};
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
      acc_sum <= level_sum[2*LANES];
      acc_carry <= level_carry[2*LANES];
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
