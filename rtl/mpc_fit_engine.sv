// Fit engine

module mpc_fit_engine #(
  parameter int FIT_BINS = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             fit_start,
  input  logic [4:0]       fit_channel,
  input  logic [1:0]       fit_shape,
  output logic             fit_idle,

  input  logic [7:0]       bank_load_valid,
  input  logic [7:0][31:0] bank_load_data,

  output logic             fit_shape_busy,
  output logic             fit_rd0_en,
  output logic [8:0]       fit_rd0_addr,
  output logic             fit_rd1_en,
  output logic [8:0]       fit_rd1_addr,
  input  logic [31:0]      shape_dout0,
  input  logic [31:0]      shape_dout1,
  output logic [3:0]       shape_in_use,

  output logic             record_valid,
  output logic [63:0]      record_data
);

  localparam int LANES = FIT_BINS;

  function automatic logic [5:0] bit_length(input logic [37:0] value);
    bit_length = 6'd0;
    for (int i = 0; i < 38; i++) begin
      if (value[i]) begin
        bit_length = 6'(i + 1);
      end
    end
  endfunction

  // gate the engine clock while idle
  logic engine_busy;
  logic engine_clk;

  mpc_clock_gate u_engine_gate (
    .clk     (clk),
    .enable  (engine_busy | fit_start),
    .scan_en (scan_en),
    .gclk    (engine_clk)
  );

  assign fit_idle = ~engine_busy;

  // hold the channel context
  logic [4:0] channel;
  logic [1:0] shape;
  logic       emit;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
    end else if (fit_start) begin
      engine_busy <= 1'b1;
    end else if (emit) begin
      engine_busy <= 1'b0;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (fit_start) begin
      channel <= fit_channel;
      shape <= fit_shape;
    end
  end

  // read the shape samples on port 1
  logic       sample_read;
  logic [4:0] sample_word;
  logic       sample_arrive;
  logic [4:0] sample_arrive_word;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_read <= 1'b0;
      sample_word <= 5'd0;
      sample_arrive <= 1'b0;
    end else begin
      sample_arrive <= sample_read;
      if (fit_start) begin
        sample_read <= 1'b1;
        sample_word <= 5'd0;
      end else if (sample_read) begin
        sample_word <= sample_word + 5'd1;
        if (sample_word == 5'd31) begin
          sample_read <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    sample_arrive_word <= sample_word;
  end

  assign fit_rd1_en = sample_read;
  assign fit_rd1_addr = {shape, 2'b00, sample_word};

  // store shape words
  logic [31:0] shape_word [32];

  for (genvar word = 0; word < 32; word++) begin : g_shape_word
    logic word_clk;

    mpc_clock_gate u_gate (
      .clk     (clk),
      .enable  (sample_arrive & (sample_arrive_word == word)),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    logic [31:0] stored;

    always_ff @(posedge word_clk) begin
      stored <= shape_dout1;
    end

    assign shape_word[word] = stored;
  end

  // find the largest sample magnitude
  logic        latest_valid;
  logic [31:0] latest_word;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      latest_valid <= 1'b0;
    end else begin
      latest_valid <= sample_arrive;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (sample_arrive) begin
      latest_word <= shape_dout1;
    end
  end

  logic [15:0] magnitude_low;
  logic [15:0] magnitude_high;

  mpc_prefix_adder #(
    .WIDTH (16)
  ) u_abs_low (
    .a         (latest_word[15:0] ^ {16{latest_word[15]}}),
    .b         (16'd0),
    .carry_in  (latest_word[15]),
    .sum       (magnitude_low),
    .carry_out ()
  );

  mpc_prefix_adder #(
    .WIDTH (16)
  ) u_abs_high (
    .a         (latest_word[31:16] ^ {16{latest_word[31]}}),
    .b         (16'd0),
    .carry_in  (latest_word[31]),
    .sum       (magnitude_high),
    .carry_out ()
  );

  logic        magnitude_valid;
  logic [15:0] sample_low;
  logic [15:0] sample_high;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= latest_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (latest_valid) begin
      sample_low <= magnitude_low;
      sample_high <= magnitude_high;
    end
  end

  logic low_not_less;

  mpc_prefix_adder #(
    .WIDTH (16)
  ) u_pair_compare (
    .a         (sample_low),
    .b         (~sample_high),
    .carry_in  (1'b1),
    .sum       (),
    .carry_out (low_not_less)
  );

  logic        pair_valid;
  logic [15:0] pair_max;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (magnitude_valid) begin
      pair_max <= low_not_less ? sample_low : sample_high;
    end
  end

  logic        shape_max_not_less;
  logic [15:0] shape_max;

  mpc_prefix_adder #(
    .WIDTH (16)
  ) u_max_compare (
    .a         (shape_max),
    .b         (~pair_max),
    .carry_in  (1'b1),
    .sum       (),
    .carry_out (shape_max_not_less)
  );

  always_ff @(posedge engine_clk) begin
    if (fit_start) begin
      shape_max <= 16'd0;
    end else if (pair_valid & ~shape_max_not_less) begin
      shape_max <= pair_max;
    end
  end

  // receive bin loads
  logic [2:0]  bank;
  logic [6:0]  load_count;
  logic        load_write;
  logic [5:0]  load_bin;
  logic [31:0] load_word;

  assign bank = channel[4:2];

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_write <= 1'b0;
      load_count <= 7'd0;
    end else begin
      load_write <= bank_load_valid[bank] & ~fit_start;
      if (fit_start) begin
        load_count <= 7'd0;
      end else if (bank_load_valid[bank]) begin
        load_count <= load_count + 7'd1;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    load_word <= bank_load_data[bank];
    load_bin <= load_count[5:0];
  end

  // store bins
  logic [31:0] bin_word [64];

  for (genvar word = 0; word < 64; word++) begin : g_bin_word
    logic word_clk;

    mpc_clock_gate u_gate (
      .clk     (clk),
      .enable  (load_write & (load_bin == word)),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    logic [31:0] stored;

    always_ff @(posedge word_clk) begin
      stored <= load_word;
    end

    assign bin_word[word] = stored;
  end

  // sum bin magnitudes and flag saturation
  logic [31:0] bin_magnitude;

  mpc_prefix_adder #(
    .WIDTH (32)
  ) u_abs_bin (
    .a         (load_word ^ {32{load_word[31]}}),
    .b         (32'd0),
    .carry_in  (load_word[31]),
    .sum       (bin_magnitude),
    .carry_out ()
  );

  logic        magnitude_add;
  logic        magnitude_last;
  logic [31:0] magnitude_word;
  logic        saturated;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_add <= 1'b0;
      magnitude_last <= 1'b0;
    end else begin
      magnitude_add <= load_write;
      magnitude_last <= load_write & (load_bin == 6'd63);
    end
  end

  always_ff @(posedge engine_clk) begin
    if (load_write) begin
      magnitude_word <= bin_magnitude;
    end
    if (fit_start) begin
      saturated <= 1'b0;
    end else if (load_write & (load_word[30:0] == {31{~load_word[31]}})) begin
      saturated <= 1'b1;
    end
  end

  logic [37:0] magnitude_total;
  logic [37:0] magnitude_next;

  mpc_prefix_adder #(
    .WIDTH (38)
  ) u_magnitude_sum (
    .a         (magnitude_total),
    .b         ({6'd0, magnitude_word}),
    .carry_in  (1'b0),
    .sum       (magnitude_next),
    .carry_out ()
  );

  always_ff @(posedge engine_clk) begin
    if (fit_start) begin
      magnitude_total <= 38'd0;
    end else if (magnitude_add) begin
      magnitude_total <= magnitude_next;
    end
  end

  // fix the shift
  logic       total_ready;
  logic       length_ready;
  logic       shift_ready;
  logic [5:0] length_total;
  logic [5:0] length_shape;
  logic [5:0] length_sum;
  logic [4:0] shift;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_ready <= 1'b0;
      length_ready <= 1'b0;
      shift_ready <= 1'b0;
    end else begin
      total_ready <= magnitude_last;
      length_ready <= total_ready;
      if (fit_start) begin
        shift_ready <= 1'b0;
      end else if (length_ready) begin
        shift_ready <= 1'b1;
      end
    end
  end

  assign length_sum = length_total + length_shape;

  always_ff @(posedge engine_clk) begin
    if (total_ready) begin
      length_total <= bit_length(magnitude_total);
      length_shape <= bit_length({22'd0, shape_max});
    end
    if (length_ready) begin
      shift <= (length_sum > 6'd23) ? 5'(length_sum - 6'd23) : 5'd0;
    end
  end

  // issue products, lane j at bin n + j for delay d
  logic                  issue_active;
  logic                  issue_first;
  logic                  issue_last;
  logic [4:0]            delay;
  logic [LANES-1:0][6:0] bin_index;
  logic [LANES-1:0][5:0] sample_index;

  assign issue_last = bin_index[LANES-1][6] | (bin_index[LANES-1][5:0] == 6'd63);

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_first <= 1'b0;
    end else if (load_write & (load_bin == 6'd63)) begin
      issue_active <= 1'b1;
      issue_first <= 1'b1;
    end else if (issue_active) begin
      issue_first <= issue_last;
      if (issue_last & (delay == 5'd16)) begin
        issue_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (fit_start) begin
      delay <= 5'd1;
      for (int lane = 0; lane < LANES; lane++) begin
        bin_index[lane] <= 7'(lane + 1);
        sample_index[lane] <= 6'(lane);
      end
    end else if (issue_active) begin
      if (issue_last) begin
        delay <= delay + 5'd1;
        for (int lane = 0; lane < LANES; lane++) begin
          bin_index[lane] <= {2'b00, delay} + 7'(lane + 1);
          sample_index[lane] <= 6'(lane);
        end
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          bin_index[lane] <= bin_index[lane] + 7'(LANES);
          sample_index[lane] <= sample_index[lane] + 6'(LANES);
        end
      end
    end
  end

  // read the arrays for the multiply-accumulate
  // Lane 0 also carries the direct products while the bins load, with the
  // sample index taken from the arriving bin. Idle lanes are forced to zero
  // so that unwritten words never reach the accumulator.
  // Each read is split by a register: the first level picks one word in
  // every quarter of the array and the second picks the quarter.
  logic       read_valid;
  logic       read_last;
  logic [4:0] read_tag;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_active | load_write;
    end
  end

  always_ff @(posedge engine_clk) begin
    read_last <= issue_active ? issue_last : (load_bin == 6'd63);
    read_tag <= issue_active ? delay : 5'd0;
  end

  logic [LANES-1:0][31:0] mac_h;
  logic [LANES-1:0][15:0] mac_r;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_read_port
    logic [5:0]       sample_address;
    logic [1:0]       next_bin_quarter;
    logic             lane_live;
    logic [3:0][31:0] bin_pick;
    logic [3:0][15:0] sample_pick;
    logic [31:0]      bin_first;

    // pick one word in each quarter
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      logic [31:0] sample_pair;

      assign bin_pick[quarter] = bin_word[{2'(quarter), bin_index[lane][3:0]}];
      assign sample_pair = shape_word[{2'(quarter), sample_address[3:1]}];
      assign sample_pick[quarter] = sample_address[0] ? sample_pair[31:16] : sample_pair[15:0];
    end

    if (lane == 0) begin : g_shared
      assign sample_address = issue_active ? sample_index[lane] : load_bin;
      assign next_bin_quarter = issue_active ? bin_index[lane][5:4] : 2'd0;
      assign lane_live = issue_active | load_write;
      assign bin_first = issue_active ? bin_pick[0] : load_word;
    end else begin : g_issue
      assign sample_address = sample_index[lane];
      assign next_bin_quarter = bin_index[lane][5:4];
      assign lane_live = issue_active & ~bin_index[lane][6];
      assign bin_first = bin_pick[0];
    end

    logic             read_live;
    logic [1:0]       bin_quarter;
    logic [1:0]       sample_quarter;
    logic [3:0][31:0] bin_held;
    logic [3:0][15:0] sample_held;

    always_ff @(posedge engine_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_live <= 1'b0;
      end else begin
        read_live <= lane_live;
      end
    end

    always_ff @(posedge engine_clk) begin
      bin_quarter <= next_bin_quarter;
      sample_quarter <= sample_address[5:4];
      bin_held <= {bin_pick[3:1], bin_first};
      sample_held <= sample_pick;
    end

    // pick the quarter
    assign mac_h[lane] = read_live ? bin_held[bin_quarter] : 32'd0;
    assign mac_r[lane] = read_live ? sample_held[sample_quarter] : 16'd0;
  end

  logic        mac_out_valid;
  logic [4:0]  mac_out_tag;
  logic [55:0] mac_out_sum;

  mpc_mac #(
    .LANES (LANES)
  ) u_mac (
    .clk       (engine_clk),
    .rst_n     (rst_n),
    .in_valid  (read_valid),
    .in_last   (read_last),
    .in_tag    (read_tag),
    .in_h      (mac_h),
    .in_r      (mac_r),
    .out_valid (mac_out_valid),
    .out_tag   (mac_out_tag),
    .out_sum   (mac_out_sum)
  );

  // fetch p, q and t of each delay on port 0
  // Two entry sets, by delay parity, because the solve of one delay still
  // reads its entries while those of the next delay arrive.
  logic       entry_read;
  logic [1:0] entry_left;
  logic [6:0] entry_offset;
  logic       entry_parity;
  logic       entry_arrive;
  logic [1:0] entry_arrive_kind;
  logic       entry_arrive_parity;
  logic       shape_busy;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_read <= 1'b0;
      entry_left <= 2'd0;
      entry_arrive <= 1'b0;
      shape_busy <= 1'b0;
    end else begin
      entry_arrive <= entry_read;
      if (issue_active & issue_first) begin
        entry_read <= 1'b1;
        entry_left <= 2'd2;
      end else if (entry_read) begin
        entry_left <= entry_left - 2'd1;
        if (entry_left == 2'd0) begin
          entry_read <= 1'b0;
        end
      end
      if (fit_start) begin
        shape_busy <= 1'b1;
      end else if (entry_read & (entry_offset == 7'd79)) begin
        shape_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (fit_start) begin
      entry_offset <= 7'd32;
    end else if (entry_read) begin
      entry_offset <= entry_offset + 7'd1;
    end
    if (issue_active & issue_first) begin
      entry_parity <= delay[0];
    end
    entry_arrive_kind <= 2'd2 - entry_left;
    entry_arrive_parity <= entry_parity;
  end

  assign fit_shape_busy = shape_busy;
  assign fit_rd0_en = entry_read;
  assign fit_rd0_addr = {shape, entry_offset};

  always_comb begin
    shape_in_use = 4'd0;
    if (fit_start) begin
      shape_in_use[fit_shape] = 1'b1;
    end else if (shape_busy) begin
      shape_in_use[shape] = 1'b1;
    end
  end

  logic [23:0] entry_p [2];
  logic [23:0] entry_q [2];
  logic [23:0] entry_t [2];

  always_ff @(posedge engine_clk) begin
    if (entry_arrive) begin
      case (entry_arrive_kind)
        2'd0: entry_p[entry_arrive_parity] <= shape_dout0[23:0];
        2'd1: entry_q[entry_arrive_parity] <= shape_dout0[23:0];
        default: entry_t[entry_arrive_parity] <= shape_dout0[23:0];
      endcase
    end
  end

  // scale correlations to 24 bits
  logic [55:0] scaled;
  logic        direct_ready;
  logic        direct_scaled;
  logic [23:0] x0;
  logic [23:0] x1;
  logic        solve_start;
  logic [4:0]  solve_delay;

  assign scaled = signed'(mac_out_sum) >>> shift;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      direct_ready <= 1'b0;
      direct_scaled <= 1'b0;
      solve_start <= 1'b0;
    end else begin
      solve_start <= mac_out_valid & (mac_out_tag != 5'd0);
      if (fit_start) begin
        direct_ready <= 1'b0;
        direct_scaled <= 1'b0;
      end else begin
        if (mac_out_valid & (mac_out_tag == 5'd0)) begin
          direct_ready <= 1'b1;
        end
        if (direct_ready & shift_ready) begin
          direct_scaled <= 1'b1;
        end
      end
    end
  end

  // The direct sum stays in the output register until delay 1 resolves,
  // which is long after the shift is fixed.
  always_ff @(posedge engine_clk) begin
    if (direct_ready & shift_ready & ~direct_scaled) begin
      x0 <= scaled[23:0];
    end
    if (mac_out_valid & (mac_out_tag != 5'd0)) begin
      x1 <= scaled[23:0];
      solve_delay <= mac_out_tag;
    end
  end

  // solve the previous delay
  logic        solve_done;
  logic [23:0] solve_a;
  logic [23:0] solve_b;
  logic        solve_clip;
  logic [48:0] solve_energy;

  mpc_solve u_solve (
    .clk    (engine_clk),
    .rst_n  (rst_n),
    .start  (solve_start),
    .x0     (x0),
    .x1     (x1),
    .p      (entry_p[solve_delay[0]]),
    .q      (entry_q[solve_delay[0]]),
    .t      (entry_t[solve_delay[0]]),
    .done   (solve_done),
    .a      (solve_a),
    .b      (solve_b),
    .clip   (solve_clip),
    .energy (solve_energy)
  );

  // keep the best delay, lowest delay on a tie
  logic [48:0] best_energy;
  logic [3:0]  best_delay;
  logic [23:0] best_a;
  logic [23:0] best_b;
  logic        best_clip;
  logic [49:0] energy_difference;
  logic        energy_greater;

  mpc_prefix_adder #(
    .WIDTH (50)
  ) u_energy_compare (
    .a         ({best_energy[48], best_energy}),
    .b         (~{solve_energy[48], solve_energy}),
    .carry_in  (1'b1),
    .sum       (energy_difference),
    .carry_out ()
  );

  assign energy_greater = energy_difference[49];

  always_ff @(posedge engine_clk) begin
    if (solve_done & ((solve_delay == 5'd1) | energy_greater)) begin
      best_energy <= solve_energy;
      best_delay <= 4'(solve_delay - 5'd1);
      best_a <= solve_a;
      best_b <= solve_b;
      best_clip <= solve_clip;
    end
  end

  // hand the record to the stream
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      emit <= 1'b0;
    end else begin
      emit <= solve_done & (solve_delay == 5'd16);
    end
  end

  assign record_valid = emit;
  assign record_data = {channel, best_delay, shift, best_a, best_b, saturated, best_clip};

endmodule
