// Register file

module mpc_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req,
  input  logic        req_write,
  input  logic [11:2] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,
  output logic        irq_level,

  output logic        shape_request,
  output logic        shape_write,
  output logic [8:0]  shape_addr,
  output logic [31:0] shape_wdata,
  output logic [3:0]  shape_wmask,
  input  logic        shape_grant,
  input  logic [31:0] shape_rdata,

  output logic [31:0] cfg_channel_enable,
  output logic [63:0] cfg_shape_select,
  output logic [3:0]  cfg_shape_lock,
  output logic [19:0] cfg_epoch_cycles,
  input  logic [3:0]  shape_in_use,
  output logic        axi_shape_pending,

  input  logic        stat_running,
  input  logic        stat_refit_busy,
  input  logic [15:0] stat_epoch_count,
  input  logic        evt_refit_done,
  input  logic        evt_overrun,
  input  logic        evt_record_accepted,
  input  logic        evt_record_sat,
  input  logic [7:0]  reserved_seen
);

  localparam logic [31:0] BLOCK_ID = 32'h4D50_4301;
  localparam logic [19:0] EPOCH_CYCLES_RESET = 20'd75000;

  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_STATUS = 4'd1;
  localparam logic [3:0] INDEX_CHANNEL_ENABLE = 4'd2;
  localparam logic [3:0] INDEX_SHAPE_LOCK = 4'd3;
  localparam logic [3:0] INDEX_SHAPE_SELECT_LO = 4'd4;
  localparam logic [3:0] INDEX_SHAPE_SELECT_HI = 4'd5;
  localparam logic [3:0] INDEX_EPOCH_CYCLES = 4'd6;
  localparam logic [3:0] INDEX_IRQ_ENABLE = 4'd7;
  localparam logic [3:0] INDEX_IRQ_STATUS = 4'd8;
  localparam logic [3:0] INDEX_OVERRUN_COUNT = 4'd9;
  localparam logic [3:0] INDEX_RESERVED_COUNT = 4'd10;
  localparam logic [3:0] INDEX_RECORD_COUNT = 4'd11;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SHAPE_ISSUED,
    STATE_SHAPE_DATA
  } state_t;

  state_t      state;
  logic        active;
  logic        ack_q;
  logic        ack_error_q;
  logic [31:0] ack_rdata_q;
  logic        irq_level_q;

  logic [31:0] channel_enable;
  logic [31:0] shape_select_lo;
  logic [31:0] shape_select_hi;
  logic [3:0]  shape_lock;
  logic [19:0] epoch_cycles;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_status;
  logic [15:0] overrun_count;
  logic [15:0] reserved_count;
  logic [15:0] record_count;
  logic [3:0]  reserved_lanes;

  logic [3:0]  register_index;
  logic        is_shape;
  logic        is_register;
  logic        is_error;
  logic        start;
  logic        lock_sets;
  logic        lock_blocked;
  logic        register_access;
  logic        register_write;
  logic        any_strobe;
  logic [31:0] read_data;

  // address decode
  assign register_index = req_addr[5:2];
  assign is_shape = req_addr[11];
  assign is_register = !req_addr[11] & (req_addr[10:6] == 5'd0) & (register_index <= INDEX_RECORD_COUNT);
  assign is_error = !is_shape & !is_register;
  assign any_strobe = |req_wstrb;

  // request start
  // The active flop keeps a request that is held across a core reset away
  // from the shape memory until the first edge after release.
  assign start = active & req & !ack_q & (state == STATE_IDLE);

  // shape lock hold
  // A write that sets the lock of a shape in use waits for that fit to make
  // its last shape read. It also raises axi_shape_pending, so no channel
  // starts at the edge at which a new lock bit is written.
  assign lock_sets = req_write & is_register & (register_index == INDEX_SHAPE_LOCK) & req_wstrb[0] & (|(req_wdata[3:0] & ~shape_lock));
  assign lock_blocked = lock_sets & (|(req_wdata[3:0] & ~shape_lock & shape_in_use));

  assign register_access = start & !is_shape & !lock_blocked;
  assign register_write = register_access & req_write & is_register;
  assign axi_shape_pending = start & (is_shape | lock_sets);

  // shape memory request
  assign shape_request = start & is_shape;
  assign shape_write = req_write;
  assign shape_addr = req_addr[10:2];
  assign shape_wdata = req_wdata;
  assign shape_wmask = req_wstrb;

  // control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      state <= STATE_IDLE;
      ack_q <= 1'b0;
      ack_error_q <= 1'b0;
    end else begin
      active <= 1'b1;
      case (state)
        STATE_IDLE: begin
          if (shape_request & shape_grant) begin
            state <= STATE_SHAPE_ISSUED;
          end
        end
        STATE_SHAPE_ISSUED: begin
          state <= STATE_SHAPE_DATA;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
      if (!req) begin
        ack_q <= 1'b0;
      end else if (register_access) begin
        ack_q <= 1'b1;
        ack_error_q <= is_error;
      end else if (state == STATE_SHAPE_DATA) begin
        ack_q <= 1'b1;
        ack_error_q <= 1'b0;
      end
    end
  end

  // read data
  always_comb begin
    case (register_index)
      INDEX_ID: read_data = BLOCK_ID;
      INDEX_STATUS: read_data = {stat_epoch_count, 14'd0, stat_refit_busy, stat_running};
      INDEX_CHANNEL_ENABLE: read_data = channel_enable;
      INDEX_SHAPE_LOCK: read_data = {28'd0, shape_lock};
      INDEX_SHAPE_SELECT_LO: read_data = shape_select_lo;
      INDEX_SHAPE_SELECT_HI: read_data = shape_select_hi;
      INDEX_EPOCH_CYCLES: read_data = {12'd0, epoch_cycles};
      INDEX_IRQ_ENABLE: read_data = {28'd0, irq_enable};
      INDEX_IRQ_STATUS: read_data = {28'd0, irq_status};
      INDEX_OVERRUN_COUNT: read_data = {16'd0, overrun_count};
      INDEX_RESERVED_COUNT: read_data = {16'd0, reserved_count};
      INDEX_RECORD_COUNT: read_data = {16'd0, record_count};
      default: read_data = 32'd0;
    endcase
  end

  // capture read data
  logic rdata_load;
  logic rdata_clock;

  assign rdata_load = (register_access & !req_write) | ((state == STATE_SHAPE_DATA) & req & !req_write);

  mpc_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (rdata_load),
    .scan_en (scan_en),
    .gclk    (rdata_clock)
  );

  always_ff @(posedge rdata_clock or negedge rst_n) begin
    if (!rst_n) begin
      ack_rdata_q <= 32'd0;
    end else if (state == STATE_SHAPE_DATA) begin
      ack_rdata_q <= shape_rdata;
    end else if (is_error) begin
      ack_rdata_q <= 32'd0;
    end else begin
      ack_rdata_q <= read_data;
    end
  end

  // byte write enables
  logic [3:0] write_channel_enable;
  logic [3:0] write_select_lo;
  logic [3:0] write_select_hi;
  logic [2:0] write_epoch_cycles;
  logic       write_shape_lock;
  logic       write_irq_enable;

  assign write_channel_enable = {4{register_write & (register_index == INDEX_CHANNEL_ENABLE)}} & req_wstrb;
  assign write_select_lo = {4{register_write & (register_index == INDEX_SHAPE_SELECT_LO)}} & req_wstrb;
  assign write_select_hi = {4{register_write & (register_index == INDEX_SHAPE_SELECT_HI)}} & req_wstrb;
  assign write_epoch_cycles = {3{register_write & (register_index == INDEX_EPOCH_CYCLES)}} & req_wstrb[2:0];
  assign write_shape_lock = register_write & (register_index == INDEX_SHAPE_LOCK) & req_wstrb[0];
  assign write_irq_enable = register_write & (register_index == INDEX_IRQ_ENABLE) & req_wstrb[0];

  // 32-bit RW registers, one clock gate per byte
  logic [3:0] channel_enable_clock;
  logic [3:0] select_lo_clock;
  logic [3:0] select_hi_clock;

  for (genvar b = 0; b < 4; b++) begin : g_byte
    logic [7:0] enable_byte;
    logic [7:0] select_lo_byte;
    logic [7:0] select_hi_byte;

    mpc_clock_gate u_enable_gate (
      .clk     (clk),
      .enable  (write_channel_enable[b]),
      .scan_en (scan_en),
      .gclk    (channel_enable_clock[b])
    );

    mpc_clock_gate u_select_lo_gate (
      .clk     (clk),
      .enable  (write_select_lo[b]),
      .scan_en (scan_en),
      .gclk    (select_lo_clock[b])
    );

    mpc_clock_gate u_select_hi_gate (
      .clk     (clk),
      .enable  (write_select_hi[b]),
      .scan_en (scan_en),
      .gclk    (select_hi_clock[b])
    );

    always_ff @(posedge channel_enable_clock[b] or negedge rst_n) begin
      if (!rst_n) begin
        enable_byte <= 8'd0;
      end else begin
        enable_byte <= req_wdata[8*b +: 8];
      end
    end

    always_ff @(posedge select_lo_clock[b] or negedge rst_n) begin
      if (!rst_n) begin
        select_lo_byte <= 8'd0;
      end else begin
        select_lo_byte <= req_wdata[8*b +: 8];
      end
    end

    always_ff @(posedge select_hi_clock[b] or negedge rst_n) begin
      if (!rst_n) begin
        select_hi_byte <= 8'd0;
      end else begin
        select_hi_byte <= req_wdata[8*b +: 8];
      end
    end

    assign channel_enable[8*b +: 8] = enable_byte;
    assign shape_select_lo[8*b +: 8] = select_lo_byte;
    assign shape_select_hi[8*b +: 8] = select_hi_byte;
  end

  // epoch length, bytes 0 to 2
  logic [2:0] epoch_clock;

  for (genvar b = 0; b < 3; b++) begin : g_epoch
    localparam int WIDTH = (b == 2) ? 4 : 8;

    logic [WIDTH-1:0] epoch_byte;

    mpc_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_epoch_cycles[b]),
      .scan_en (scan_en),
      .gclk    (epoch_clock[b])
    );

    always_ff @(posedge epoch_clock[b] or negedge rst_n) begin
      if (!rst_n) begin
        epoch_byte <= EPOCH_CYCLES_RESET[8*b +: WIDTH];
      end else begin
        epoch_byte <= req_wdata[8*b +: WIDTH];
      end
    end

    assign epoch_cycles[8*b +: WIDTH] = epoch_byte;
  end

  // shape lock and interrupt enable
  logic shape_lock_clock;
  logic irq_enable_clock;

  mpc_clock_gate u_lock_gate (
    .clk     (clk),
    .enable  (write_shape_lock),
    .scan_en (scan_en),
    .gclk    (shape_lock_clock)
  );

  mpc_clock_gate u_irq_enable_gate (
    .clk     (clk),
    .enable  (write_irq_enable),
    .scan_en (scan_en),
    .gclk    (irq_enable_clock)
  );

  always_ff @(posedge shape_lock_clock or negedge rst_n) begin
    if (!rst_n) begin
      shape_lock <= 4'd0;
    end else begin
      shape_lock <= req_wdata[3:0];
    end
  end

  always_ff @(posedge irq_enable_clock or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 4'd0;
    end else begin
      irq_enable <= req_wdata[3:0];
    end
  end

  // reserved lanes of one cycle
  // The lane count is registered ahead of the counter add, and the
  // RESERVED status bit is set from the same register, so both change at
  // the same edge.
  logic [3:0] reserved_sum;

  always_comb begin
    reserved_sum = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      reserved_sum = reserved_sum + {3'd0, reserved_seen[lane]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_lanes <= 4'd0;
    end else begin
      reserved_lanes <= reserved_sum;
    end
  end

  // register the events
  // Every event is registered ahead of its counter and status bit, because
  // the record handshake arrives late from the res_ready pin.
  logic event_refit_done;
  logic event_overrun;
  logic event_record;
  logic event_saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_refit_done <= 1'b0;
      event_overrun <= 1'b0;
      event_record <= 1'b0;
      event_saturated <= 1'b0;
    end else begin
      event_refit_done <= evt_refit_done;
      event_overrun <= evt_overrun;
      event_record <= evt_record_accepted;
      event_saturated <= evt_record_sat;
    end
  end

  // interrupt status
  logic [3:0] irq_events;
  logic [3:0] irq_clear;
  logic       irq_status_update;
  logic       irq_status_clock;

  assign irq_events = {event_saturated, (reserved_lanes != 4'd0), event_overrun, event_refit_done};
  assign irq_clear = {4{register_write & (register_index == INDEX_IRQ_STATUS) & req_wstrb[0]}} & req_wdata[3:0];
  assign irq_status_update = (|irq_events) | (|irq_clear);

  mpc_clock_gate u_irq_status_gate (
    .clk     (clk),
    .enable  (irq_status_update),
    .scan_en (scan_en),
    .gclk    (irq_status_clock)
  );

  always_ff @(posedge irq_status_clock or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 4'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_level_q <= 1'b0;
    end else begin
      irq_level_q <= |(irq_status & irq_enable);
    end
  end

  // event counters
  // A clear and an event at the same edge leave the count of that event.
  logic clear_overrun;
  logic clear_reserved;
  logic clear_record;

  assign clear_overrun = register_write & (register_index == INDEX_OVERRUN_COUNT) & any_strobe;
  assign clear_reserved = register_write & (register_index == INDEX_RESERVED_COUNT) & any_strobe;
  assign clear_record = register_write & (register_index == INDEX_RECORD_COUNT) & any_strobe;

  logic [15:0] overrun_base;
  logic [15:0] overrun_sum;
  logic        overrun_carry;
  logic        overrun_clock;

  assign overrun_base = clear_overrun ? 16'd0 : overrun_count;

  mpc_prefix_adder #(
    .WIDTH (16)
  ) u_overrun_add (
    .a         (overrun_base),
    .b         (16'd0),
    .carry_in  (event_overrun),
    .sum       (overrun_sum),
    .carry_out (overrun_carry)
  );

  mpc_clock_gate u_overrun_gate (
    .clk     (clk),
    .enable  (event_overrun | clear_overrun),
    .scan_en (scan_en),
    .gclk    (overrun_clock)
  );

  always_ff @(posedge overrun_clock or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count <= 16'd0;
    end else if (overrun_carry) begin
      overrun_count <= 16'hFFFF;
    end else begin
      overrun_count <= overrun_sum;
    end
  end

  logic [15:0] reserved_base;
  logic [15:0] reserved_total;
  logic        reserved_carry;
  logic        reserved_clock;

  assign reserved_base = clear_reserved ? 16'd0 : reserved_count;

  mpc_prefix_adder #(
    .WIDTH (16)
  ) u_reserved_add (
    .a         (reserved_base),
    .b         ({12'd0, reserved_lanes}),
    .carry_in  (1'b0),
    .sum       (reserved_total),
    .carry_out (reserved_carry)
  );

  mpc_clock_gate u_reserved_gate (
    .clk     (clk),
    .enable  ((reserved_lanes != 4'd0) | clear_reserved),
    .scan_en (scan_en),
    .gclk    (reserved_clock)
  );

  always_ff @(posedge reserved_clock or negedge rst_n) begin
    if (!rst_n) begin
      reserved_count <= 16'd0;
    end else if (reserved_carry) begin
      reserved_count <= 16'hFFFF;
    end else begin
      reserved_count <= reserved_total;
    end
  end

  logic [15:0] record_base;
  logic [15:0] record_sum;
  logic        record_clock;

  assign record_base = clear_record ? 16'd0 : record_count;

  // drop the carry, the record count wraps
  mpc_prefix_adder #(
    .WIDTH (16)
  ) u_record_add (
    .a         (record_base),
    .b         (16'd0),
    .carry_in  (event_record),
    .sum       (record_sum),
    .carry_out ()
  );

  mpc_clock_gate u_record_gate (
    .clk     (clk),
    .enable  (event_record | clear_record),
    .scan_en (scan_en),
    .gclk    (record_clock)
  );

  always_ff @(posedge record_clock or negedge rst_n) begin
    if (!rst_n) begin
      record_count <= 16'd0;
    end else begin
      record_count <= record_sum;
    end
  end

  // outputs
  assign ack = ack_q;
  assign ack_error = ack_error_q;
  assign ack_rdata = ack_rdata_q;
  assign irq_level = irq_level_q;

  assign cfg_channel_enable = channel_enable;
  assign cfg_shape_select = {shape_select_hi, shape_select_lo};
  assign cfg_shape_lock = shape_lock;
  assign cfg_epoch_cycles = epoch_cycles;

endmodule
