// Refit scheduler

module mpc_scheduler (
  input  logic        clk,
  input  logic        rst_n,

  output logic        bank_clear_valid,
  output logic [8:0]  bank_clear_addr,
  output logic [7:0]  bank_req_valid,
  output logic        bank_req_clear,
  output logic [8:0]  bank_req_addr,
  input  logic [7:0]  bank_req_taken,
  output logic        running,
  output logic        accum_half,

  input  logic [31:0] cfg_channel_enable,
  input  logic [63:0] cfg_shape_select,
  input  logic [3:0]  cfg_shape_lock,
  input  logic [19:0] cfg_epoch_cycles,
  input  logic        axi_shape_pending,

  output logic        stat_running,
  output logic        stat_refit_busy,
  output logic [15:0] stat_epoch_count,
  output logic        evt_refit_done,
  output logic        evt_overrun,

  output logic        fit_start,
  output logic [4:0]  fit_channel,
  output logic [1:0]  fit_shape,
  input  logic        fit_idle,
  input  logic        record_held
);

  typedef enum logic [1:0] {
    PHASE_SELECT,
    PHASE_REQUEST,
    PHASE_FINISH,
    PHASE_DRAIN
  } phase_t;

  // clear every bank word after reset
  // The last clear is taken at edge 514 and written at edge 519, so the
  // capture enable rises at edge 519 and the first sample is taken at 520.
  logic [9:0] clear_count;
  logic       clearing;

  assign clearing = ~clear_count[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= 10'd0;
      running <= 1'b0;
    end else if (!running) begin
      clear_count <= clear_count + 10'd1;
      if (clear_count == 10'd516) begin
        running <= 1'b1;
      end
    end
  end

  assign stat_running = running;

  // count the epoch
  // The counter holds the number of edges of the epoch including the
  // coming one, so a boundary is due when it reaches EPOCH_CYCLES.
  logic        counting;
  logic [19:0] epoch_edges;
  logic [19:0] epoch_edges_next;
  logic        epoch_full;
  logic        toggle_pending;
  logic        refit_busy;
  logic        boundary;
  logic        toggle;

  mpc_prefix_adder #(
    .WIDTH (20)
  ) u_epoch_increment (
    .a         (epoch_edges),
    .b         (20'd0),
    .carry_in  (1'b1),
    .sum       (epoch_edges_next),
    .carry_out ()
  );

  mpc_prefix_adder #(
    .WIDTH (20)
  ) u_epoch_compare (
    .a         (epoch_edges),
    .b         (~cfg_epoch_cycles),
    .carry_in  (1'b1),
    .sum       (),
    .carry_out (epoch_full)
  );

  assign boundary = counting & epoch_full & ~toggle_pending;
  assign toggle = (boundary | toggle_pending) & ~refit_busy;
  assign evt_overrun = boundary & refit_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      epoch_edges <= 20'd1;
      toggle_pending <= 1'b0;
      accum_half <= 1'b0;
    end else begin
      counting <= running;
      if (!counting | toggle) begin
        epoch_edges <= 20'd1;
      end else if (!toggle_pending) begin
        epoch_edges <= epoch_edges_next;
      end
      if (toggle) begin
        accum_half <= ~accum_half;
        toggle_pending <= 1'b0;
      end else if (evt_overrun) begin
        toggle_pending <= 1'b1;
      end
    end
  end

  // count toggles
  logic [15:0] epoch_count_next;

  mpc_prefix_adder #(
    .WIDTH (16)
  ) u_toggle_increment (
    .a         (stat_epoch_count),
    .b         (16'd0),
    .carry_in  (1'b1),
    .sum       (epoch_count_next),
    .carry_out ()
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_epoch_count <= 16'd0;
    end else if (toggle) begin
      stat_epoch_count <= epoch_count_next;
    end
  end

  // visit channels 0 to 31
  // The drain before the first channel lets the updates of the old half
  // reach the array, and the drain after the last lets the final clears do
  // the same before the half is accumulated again. The first drain is two
  // edges shorter than the second because a request spends those edges on
  // its way into the bank queue.
  phase_t     phase;
  logic [2:0] hold;
  logic [4:0] channel;
  logic [5:0] request_bin;
  logic       request_clear;
  logic [2:0] credit;
  logic       request_issue;
  logic       request_returned;
  logic       channel_fits;
  logic [1:0] channel_shape;
  logic       start_allowed;

  assign channel_shape = cfg_shape_select[{channel, 1'b1} -: 2];
  assign channel_fits = cfg_channel_enable[channel] & ~cfg_shape_lock[channel_shape];
  assign start_allowed = ~axi_shape_pending & fit_idle & ~record_held;
  assign request_issue = refit_busy & (phase == PHASE_REQUEST) & (credit != 3'd0);
  assign request_returned = |bank_req_taken;
  assign evt_refit_done = refit_busy & (phase == PHASE_DRAIN) & (hold == 3'd0);

  // count free bank queue entries
  // Only the bank of the current channel can hold requests, because a
  // channel ends only when every credit has come back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 3'd4;
    end else if (request_issue & ~request_returned) begin
      credit <= credit - 3'd1;
    end else if (request_returned & ~request_issue) begin
      credit <= credit + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refit_busy <= 1'b0;
      phase <= PHASE_SELECT;
      hold <= 3'd0;
      channel <= 5'd0;
      request_bin <= 6'd0;
      request_clear <= 1'b0;
      fit_start <= 1'b0;
      fit_shape <= 2'd0;
    end else begin
      fit_start <= 1'b0;
      if (toggle) begin
        refit_busy <= 1'b1;
        phase <= PHASE_SELECT;
        hold <= 3'd4;
        channel <= 5'd0;
      end else if (refit_busy) begin
        case (phase)
          PHASE_SELECT: begin
            if (hold != 3'd0) begin
              hold <= hold - 3'd1;
            end else if (start_allowed) begin
              phase <= PHASE_REQUEST;
              request_bin <= 6'd0;
              request_clear <= ~channel_fits;
              fit_start <= channel_fits;
              fit_shape <= channel_shape;
            end
          end
          PHASE_REQUEST: begin
            if (request_issue) begin
              request_bin <= request_bin + 6'd1;
              if (request_bin == 6'd63) begin
                phase <= PHASE_FINISH;
              end
            end
          end
          PHASE_FINISH: begin
            if ((credit == 3'd4) & fit_idle & ~record_held) begin
              channel <= channel + 5'd1;
              if (channel == 5'd31) begin
                phase <= PHASE_DRAIN;
                hold <= 3'd6;
              end else begin
                phase <= PHASE_SELECT;
              end
            end
          end
          default: begin
            if (hold != 3'd0) begin
              hold <= hold - 3'd1;
            end else begin
              refit_busy <= 1'b0;
              phase <= PHASE_SELECT;
            end
          end
        endcase
      end
    end
  end

  assign stat_refit_busy = refit_busy;
  assign fit_channel = channel;

  // register the bank requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_req_valid <= 8'd0;
    end else begin
      bank_req_valid <= 8'd0;
      if (request_issue) begin
        bank_req_valid[channel[4:2]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_issue) begin
      bank_req_clear <= request_clear;
      bank_req_addr <= {channel[1:0], ~accum_half, request_bin};
    end
  end

  // broadcast the post-reset clear
  assign bank_clear_valid = clearing;
  assign bank_clear_addr = clear_count[8:0];

endmodule
