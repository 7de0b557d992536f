// Record hold harness

module record_hold (
  input  logic         rst_request_n,
  input  logic [7:0]   bank_req_taken,
  input  logic [31:0]  cfg_channel_enable,
  input  logic [63:0]  cfg_shape_select,
  input  logic [3:0]   cfg_shape_lock,
  input  logic [19:0]  cfg_epoch_cycles,
  input  logic         axi_shape_pending,
  input  logic [7:0]   bank_load_valid,
  input  logic [255:0] bank_load_data,
  input  logic [31:0]  shape_dout0,
  input  logic [31:0]  shape_dout1,
  input  logic         res_ready
);

  // toggle clk at every formal step
  (* gclk *) wire formal_clock;
  logic clk = 1'b0;

  always_ff @(posedge formal_clock) begin
    clk <= ~clk;
  end

  // drive the core reset
  // By default the reset changes at rising edges of clk only.
  // RESET_ANYTIME lets it change at any step, with no rule at all.
  logic rst_n = 1'b0;

`ifdef RESET_ANYTIME
  always_ff @(posedge formal_clock) begin
    rst_n <= rst_request_n;
  end
`else
  always_ff @(posedge clk) begin
    rst_n <= rst_request_n;
  end
`endif

  // close the loop of scheduler, fit engine and result stream
  logic        fit_start;
  logic [4:0]  fit_channel;
  logic [1:0]  fit_shape;
  logic        fit_idle;
  logic        record_valid;
  logic [63:0] record_data;
  logic        res_valid;

  mpc_scheduler u_scheduler (
    .clk                (clk),
    .rst_n              (rst_n),
    .bank_clear_valid   (),
    .bank_clear_addr    (),
    .bank_req_valid     (),
    .bank_req_clear     (),
    .bank_req_addr      (),
    .bank_req_taken     (bank_req_taken),
    .running            (),
    .accum_half         (),
    .cfg_channel_enable (cfg_channel_enable),
    .cfg_shape_select   (cfg_shape_select),
    .cfg_shape_lock     (cfg_shape_lock),
    .cfg_epoch_cycles   (cfg_epoch_cycles),
    .axi_shape_pending  (axi_shape_pending),
    .stat_running       (),
    .stat_refit_busy    (),
    .stat_epoch_count   (),
    .evt_refit_done     (),
    .evt_overrun        (),
    .fit_start          (fit_start),
    .fit_channel        (fit_channel),
    .fit_shape          (fit_shape),
    .fit_idle           (fit_idle),
    .record_held        (res_valid)
  );

  mpc_fit_engine u_fit (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .fit_start       (fit_start),
    .fit_channel     (fit_channel),
    .fit_shape       (fit_shape),
    .fit_idle        (fit_idle),
    .bank_load_valid (bank_load_valid),
    .bank_load_data  (bank_load_data),
    .fit_shape_busy  (),
    .fit_rd0_en      (),
    .fit_rd0_addr    (),
    .fit_rd1_en      (),
    .fit_rd1_addr    (),
    .shape_dout0     (shape_dout0),
    .shape_dout1     (shape_dout1),
    .shape_in_use    (),
    .record_valid    (record_valid),
    .record_data     (record_data)
  );

  mpc_result u_result (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .record_valid        (record_valid),
    .record_data         (record_data),
    .res_valid           (res_valid),
    .res_data            (),
    .res_ready           (res_ready),
    .evt_record_accepted (),
    .evt_record_sat      ()
  );

endmodule
