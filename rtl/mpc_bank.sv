// Bank update pipeline

module mpc_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        smp_valid,
  input  logic [1:0]  smp_slot,
  input  logic [11:0] lane,
  input  logic        running,
  input  logic        accum_half,

  input  logic        clear_valid,
  input  logic [8:0]  clear_addr,
  input  logic        req_valid,
  input  logic        req_clear,
  input  logic [8:0]  req_addr,
  output logic        req_taken,

  output logic        load_valid,
  output logic [31:0] load_data,
  output logic        reserved_seen
);

  localparam logic [1:0] OP_NONE   = 2'd0;
  localparam logic [1:0] OP_UPDATE = 2'd1;
  localparam logic [1:0] OP_LOAD   = 2'd2;
  localparam logic [1:0] OP_CLEAR  = 2'd3;

  // operand select, one-hot, newest sum first
  localparam int SEL_READ     = 0;
  localparam int SEL_SUM      = 1;
  localparam int SEL_WRITE    = 2;
  localparam int SEL_HISTORY1 = 3;
  localparam int SEL_HISTORY2 = 4;

  logic [1:0]  transport_op;
  logic [8:0]  transport_address;
  logic [1:0]  macro_op;
  logic [8:0]  macro_address;
  logic [1:0]  read_op;
  logic [8:0]  read_address;
  logic        sum_valid;
  logic [8:0]  sum_address;
  logic [31:0] sum_data;
  logic        write_valid;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic        history1_valid;
  logic [31:0] history1_data;
  logic [31:0] history2_data;

  // Capture (E0)

  // classify the lane
  logic lane_update;
  logic lane_reserved;

  assign lane_update = running & smp_valid & (lane[11] ^ lane[10]);
  assign lane_reserved = running & smp_valid & lane[11] & lane[10];

  logic capture_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_update <= 1'b0;
      reserved_seen <= 1'b0;
    end else begin
      capture_update <= lane_update;
      reserved_seen <= lane_reserved;
    end
  end

  // register the lane
  logic capture_clk;

  mpc_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (lane_update),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  logic [1:0] capture_slot;
  logic [5:0] capture_bin;
  logic [3:0] capture_sample;
  logic       capture_falling;

  always_ff @(posedge capture_clk) begin
    capture_slot <= smp_slot;
    capture_bin <= lane[9:4];
    capture_sample <= lane[3:0];
    capture_falling <= lane[11];
  end

  // form address and increment
  logic [8:0] capture_address;
  logic [4:0] capture_increment;

  assign capture_address = {capture_slot, accum_half, capture_bin};
  assign capture_increment = capture_falling ? -{capture_sample[3], capture_sample} : {capture_sample[3], capture_sample};

  // Compare with the four entries ahead while they are still in the
  // transport, macro, read and sum stages. They will stand in the sum, write
  // and two history registers when this entry is added, so the add cycle
  // needs only the registered select.
  logic [3:0] capture_match;

  assign capture_match[0] = (transport_op != OP_NONE) & (transport_address == capture_address);
  assign capture_match[1] = (macro_op != OP_NONE) & (macro_address == capture_address);
  assign capture_match[2] = (read_op != OP_NONE) & (read_address == capture_address);
  assign capture_match[3] = sum_valid & (sum_address == capture_address);

  // pick the newest match
  logic [4:0] capture_select;

  assign capture_select[SEL_READ] = ~|capture_match;
  assign capture_select[SEL_SUM] = capture_match[0];
  assign capture_select[SEL_WRITE] = capture_match[1] & ~capture_match[0];
  assign capture_select[SEL_HISTORY1] = capture_match[2] & ~|capture_match[1:0];
  assign capture_select[SEL_HISTORY2] = capture_match[3] & ~|capture_match[2:0];

  // Request queue

  // An entry taken at one edge is refilled four edges later through the
  // scheduler's credit, so four entries keep a request ready for every free
  // slot. The scheduler holds one credit for each entry, so a push never
  // meets a full queue.
  logic [3:0] queue_valid;
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [3:0] queue_clear;
  logic [8:0] queue_addr [4];
  logic       head_valid;
  logic       head_clear;
  logic [8:0] head_addr;
  logic       head_taken;

  assign head_valid = queue_valid[queue_read];
  assign head_clear = queue_clear[queue_read];
  assign head_addr = queue_addr[queue_read];

  // take the head into a slot without an update or a clear
  assign head_taken = head_valid & ~capture_update & ~clear_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 4'd0;
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      req_taken <= 1'b0;
    end else begin
      if (req_valid) begin
        queue_valid[queue_write] <= 1'b1;
        queue_write <= queue_write + 2'd1;
      end
      if (head_taken) begin
        queue_valid[queue_read] <= 1'b0;
        queue_read <= queue_read + 2'd1;
      end
      req_taken <= head_taken;
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_queue_entry
    logic entry_clk;

    mpc_clock_gate u_gate (
      .clk     (clk),
      .enable  (req_valid & (queue_write == 2'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic       stored_clear;
    logic [8:0] stored_addr;

    always_ff @(posedge entry_clk) begin
      stored_clear <= req_clear;
      stored_addr <= req_addr;
    end

    assign queue_clear[entry] = stored_clear;
    assign queue_addr[entry] = stored_addr;
  end

  // Transport (E1)

  logic [1:0] transport_op_next;

  always_comb begin
    if (capture_update) begin
      transport_op_next = OP_UPDATE;
    end else if (clear_valid) begin
      transport_op_next = OP_CLEAR;
    end else if (head_valid) begin
      transport_op_next = head_clear ? OP_CLEAR : OP_LOAD;
    end else begin
      transport_op_next = OP_NONE;
    end
  end

  // Port 1 stays deselected for an update that takes a forwarded sum, so
  // the macro never reads a word on the edge at which port 0 writes it.
  logic transport_read_n;
  logic transport_read_next;

  assign transport_read_next = (capture_update & capture_select[SEL_READ]) | (head_taken & ~head_clear);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transport_op <= OP_NONE;
      transport_read_n <= 1'b1;
    end else begin
      transport_op <= transport_op_next;
      transport_read_n <= ~transport_read_next;
    end
  end

  // register the entry
  logic transport_clk;

  mpc_clock_gate u_transport_gate (
    .clk     (clk),
    .enable  (capture_update | clear_valid | head_valid),
    .scan_en (scan_en),
    .gclk    (transport_clk)
  );

  // A load or clear adds 0 to no operand, which writes 0.
  logic [4:0] transport_increment;
  logic [4:0] transport_select;

  always_ff @(posedge transport_clk) begin
    if (capture_update) begin
      transport_address <= capture_address;
      transport_increment <= capture_increment;
      transport_select <= capture_select;
    end else begin
      transport_address <= clear_valid ? clear_addr : head_addr;
      transport_increment <= 5'd0;
      transport_select <= 5'd0;
    end
  end

  // Macro read (E2)

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_op <= OP_NONE;
    end else begin
      macro_op <= transport_op;
    end
  end

  logic macro_clk;

  mpc_clock_gate u_macro_gate (
    .clk     (clk),
    .enable  (transport_op != OP_NONE),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  logic [4:0] macro_increment;
  logic [4:0] macro_select;

  always_ff @(posedge macro_clk) begin
    macro_address <= transport_address;
    macro_increment <= transport_increment;
    macro_select <= transport_select;
  end

  // Read data (E3)

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_op <= OP_NONE;
      load_valid <= 1'b0;
    end else begin
      read_op <= macro_op;
      load_valid <= macro_op == OP_LOAD;
    end
  end

  logic read_clk;

  mpc_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (macro_op != OP_NONE),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // register port 1 data after the falling edge
  logic [31:0] port1_data;
  logic [31:0] read_data;
  logic [4:0]  read_increment;
  logic [4:0]  read_select;

  always_ff @(posedge read_clk) begin
    read_data <= port1_data;
    read_address <= macro_address;
    read_increment <= macro_increment;
    read_select <= macro_select;
  end

  assign load_data = read_data;

  // Add (E4)

  // select the operand
  logic [31:0] operand;

  assign operand = ({32{read_select[SEL_READ]}} & read_data)
                 | ({32{read_select[SEL_SUM]}} & sum_data)
                 | ({32{read_select[SEL_WRITE]}} & write_data)
                 | ({32{read_select[SEL_HISTORY1]}} & history1_data)
                 | ({32{read_select[SEL_HISTORY2]}} & history2_data);

  // add the increment
  logic [31:0] raw_sum;

  mpc_prefix_adder #(
    .WIDTH (32)
  ) u_adder (
    .a         (operand),
    .b         ({{27{read_increment[4]}}, read_increment}),
    .carry_in  (1'b0),
    .sum       (raw_sum),
    .carry_out ()
  );

  // Detect overflow beside the adder rather than from the sign of its sum,
  // so the limit select is settled before the carry arrives. An increment
  // of at most 8 overflows upward only when bits 30:5 are all ones and the
  // low five bits carry, and downward only when bits 30:5 are all zeros and
  // the low five bits do not carry.
  logic        low_carry;
  logic        overflow;
  logic [31:0] add_result;

  assign low_carry = ({1'b0, operand[4:0]} + {1'b0, read_increment}) > 6'd31;
  assign overflow = operand[31] ? (read_increment[4] & ~|operand[30:5] & ~low_carry)
                                : (~read_increment[4] & (&operand[30:5]) & low_carry);

  // saturate at the 32-bit limits
  assign add_result = overflow ? {operand[31], {31{~operand[31]}}} : raw_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= read_op != OP_NONE;
    end
  end

  logic sum_clk;

  mpc_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (read_op != OP_NONE),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_address <= read_address;
    sum_data <= add_result;
  end

  // Write (E5)

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      history1_valid <= 1'b0;
    end else begin
      write_valid <= sum_valid;
      history1_valid <= write_valid;
    end
  end

  logic write_clk;

  mpc_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (sum_valid),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= sum_address;
    write_data <= sum_data;
  end

  // History of the two sums last written
  logic history1_clk;
  logic history2_clk;

  mpc_clock_gate u_history1_gate (
    .clk     (clk),
    .enable  (write_valid),
    .scan_en (scan_en),
    .gclk    (history1_clk)
  );

  mpc_clock_gate u_history2_gate (
    .clk     (clk),
    .enable  (history1_valid),
    .scan_en (scan_en),
    .gclk    (history2_clk)
  );

  always_ff @(posedge history1_clk) begin
    history1_data <= write_data;
  end

  always_ff @(posedge history2_clk) begin
    history2_data <= history1_data;
  end

  // Bank memory
  mpc_sram u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .csb0      (~write_valid),
    .web0      (1'b0),
    .wmask0    (4'hf),
    .addr0     (write_address),
    .din0      (write_data),
    .dout0     (),
    .csb1      (transport_read_n),
    .addr1     (transport_address),
    .dout1     (port1_data)
  );

endmodule
