// Fit solve unit

module mpc_solve (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [23:0] x0,
  input  logic [23:0] x1,
  input  logic [23:0] p,
  input  logic [23:0] q,
  input  logic [23:0] t,

  output logic        done,
  output logic [23:0] a,
  output logic [23:0] b,
  output logic        clip,
  output logic [48:0] energy
);

  // sequence the steps
  // One multiplier serves all six products. The operands of a step are
  // registered one cycle ahead and its product two cycles after, so a and b
  // are fed back as soon as they are clipped.
  logic       active;
  logic [3:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= active & (step == 4'd11);
      if (start) begin
        active <= 1'b1;
        step <= 4'd0;
      end else if (active) begin
        step <= step + 4'd1;
        if (step == 4'd11) begin
          active <= 1'b0;
        end
      end
    end
  end

  // select operands
  logic [23:0] operand_a;
  logic [23:0] operand_b;
  logic [23:0] next_operand_a;
  logic [23:0] next_operand_b;

  always_comb begin
    next_operand_a = operand_a;
    next_operand_b = operand_b;
    case (step)
      4'd0: begin
        next_operand_a = p;
        next_operand_b = x0;
      end
      4'd1: begin
        next_operand_a = q;
        next_operand_b = x1;
      end
      4'd2: begin
        next_operand_a = q;
        next_operand_b = x0;
      end
      4'd3: begin
        next_operand_a = t;
        next_operand_b = x1;
      end
      4'd6: begin
        next_operand_a = a;
        next_operand_b = x0;
      end
      4'd8: begin
        next_operand_a = b;
        next_operand_b = x1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (active) begin
      operand_a <= next_operand_a;
      operand_b <= next_operand_b;
    end
  end

  // multiply by each byte of operand b
  // Three 24x8 products have a third of the partial-product rows of one
  // 24x24 product, so each fits a cycle with its own final adder.
  logic signed [23:0] factor_a;
  logic signed [7:0]  factor_high;
  logic signed [8:0]  factor_middle;
  logic signed [8:0]  factor_low;
  logic signed [31:0] full_high;
  logic signed [31:0] full_middle;
  logic signed [31:0] full_low;
  logic [31:0]        partial_high;
  logic [31:0]        partial_middle;
  logic [31:0]        partial_low;

  assign factor_a = operand_a;
  assign factor_high = operand_b[23:16];
  assign factor_middle = {1'b0, operand_b[15:8]};
  assign factor_low = {1'b0, operand_b[7:0]};
  assign full_high = factor_a * factor_high;
  assign full_middle = factor_a * factor_middle;
  assign full_low = factor_a * factor_low;

  always_ff @(posedge clk) begin
    partial_high <= full_high;
    partial_middle <= full_middle;
    partial_low <= full_low;
  end

  // join the three products
  logic [47:0] join_high;
  logic [47:0] join_middle;
  logic [47:0] join_low;
  logic [47:0] join_sum;
  logic [47:0] join_carry;
  logic [47:0] joined;
  logic [47:0] product;
  logic [47:0] held_product;

  assign join_high = {partial_high, 16'd0};
  assign join_middle = {{8{partial_middle[31]}}, partial_middle, 8'd0};
  assign join_low = {{16{partial_low[31]}}, partial_low};
  assign join_sum = join_high ^ join_middle ^ join_low;
  assign join_carry = {(join_high[46:0] & join_middle[46:0])
                     | (join_high[46:0] & join_low[46:0])
                     | (join_middle[46:0] & join_low[46:0]), 1'b0};

  mpc_prefix_adder #(
    .WIDTH (48)
  ) u_join (
    .a         (join_sum),
    .b         (join_carry),
    .carry_in  (1'b0),
    .sum       (joined),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    product <= joined;
  end

  // The step rests at 0 or 12 outside a solve, so it enables the hold alone.
  always_ff @(posedge clk) begin
    if ((step == 4'd3) | (step == 4'd5) | (step == 4'd9)) begin
      held_product <= product;
    end
  end

  // add the product pair, with the rounding half for a and b
  logic        rounding;
  logic [48:0] addend_held;
  logic [48:0] addend_product;
  logic [48:0] addend_round;
  logic [48:0] partial_sum;
  logic [48:0] partial_carry;
  logic [48:0] pair_sum;
  logic [48:0] sum;

  assign rounding = (step == 4'd4) | (step == 4'd6);
  assign addend_held = {held_product[47], held_product};
  assign addend_product = {product[47], product};
  assign addend_round = rounding ? 49'h400000 : 49'd0;
  assign partial_sum = addend_held ^ addend_product ^ addend_round;
  assign partial_carry = {(addend_held[47:0] & addend_product[47:0])
                        | (addend_held[47:0] & addend_round[47:0])
                        | (addend_product[47:0] & addend_round[47:0]), 1'b0};

  mpc_prefix_adder #(
    .WIDTH (49)
  ) u_pair_add (
    .a         (partial_sum),
    .b         (partial_carry),
    .carry_in  (1'b0),
    .sum       (pair_sum),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    if (active & ((step == 4'd4) | (step == 4'd6) | (step == 4'd11))) begin
      sum <= pair_sum;
    end
  end

  assign energy = sum;

  // clip to 24 bits
  logic [25:0] scaled;
  logic        over_range;
  logic [23:0] clipped;

  assign scaled = sum[48:23];
  assign over_range = (scaled[25:23] != 3'b000) & (scaled[25:23] != 3'b111);
  assign clipped = over_range ? {scaled[25], {23{~scaled[25]}}} : scaled[23:0];

  logic clip_a;
  logic clip_b;

  always_ff @(posedge clk) begin
    if (active & (step == 4'd5)) begin
      a <= clipped;
      clip_a <= over_range;
    end
    if (active & (step == 4'd7)) begin
      b <= clipped;
      clip_b <= over_range;
    end
  end

  assign clip = clip_a | clip_b;

endmodule
