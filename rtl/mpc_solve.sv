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
  // registered one cycle ahead and its product one cycle after, so a and b
  // are fed back as soon as they are clipped.
  logic       active;
  logic [3:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= active & (step == 4'd9);
      if (start) begin
        active <= 1'b1;
        step <= 4'd0;
      end else if (active) begin
        step <= step + 4'd1;
        if (step == 4'd9) begin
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
      4'd5: begin
        next_operand_a = a;
        next_operand_b = x0;
      end
      4'd7: begin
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

  // multiply
  logic signed [23:0] factor_a;
  logic signed [23:0] factor_b;
  logic signed [47:0] full_product;
  logic [47:0]        product;
  logic [47:0]        held_product;

  assign factor_a = operand_a;
  assign factor_b = operand_b;
  assign full_product = factor_a * factor_b;

  always_ff @(posedge clk) begin
    if (active) begin
      product <= full_product;
    end
  end

  always_ff @(posedge clk) begin
    if (active & ((step == 4'd2) | (step == 4'd4) | (step == 4'd7))) begin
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

  assign rounding = (step == 4'd3) | (step == 4'd5);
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
    if (active & ((step == 4'd3) | (step == 4'd5) | (step == 4'd9))) begin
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
    if (active & (step == 4'd4)) begin
      a <= clipped;
      clip_a <= over_range;
    end
    if (active & (step == 4'd6)) begin
      b <= clipped;
      clip_b <= over_range;
    end
  end

  assign clip = clip_a | clip_b;

endmodule
