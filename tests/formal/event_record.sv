// Event record reset miter

module event_record (
  input  logic        rst_request_n,
  input  logic        req,
  input  logic        req_write,
  input  logic [11:2] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  input  logic        shape_grant,
  input  logic [31:0] shape_rdata,
  input  logic [3:0]  shape_in_use,
  input  logic        stat_running,
  input  logic        stat_refit_busy,
  input  logic [15:0] stat_epoch_count,
  input  logic        evt_refit_done,
  input  logic        evt_overrun,
  input  logic [7:0]  reserved_seen,
  input  logic        record_valid,
  input  logic [63:0] record_data,
  input  logic        res_ready
);

  // toggle clk at every formal step
  (* gclk *) wire formal_clock;
  logic clk = 1'b0;

  always_ff @(posedge formal_clock) begin
    clk <= ~clk;
  end

  // drive the core reset
  // By default the reset changes at rising edges of clk only, as it does
  // behind the synchronizer. RESET_ANYTIME lets it change at any step, as in
  // test mode, but a low reset must be sampled by one rising edge of clk
  // before it can rise (a step taken with clk low is such an edge).
  // RESET_GLITCH drops that rule and is expected to fail.
  logic rst_n = 1'b0;

`ifdef RESET_ANYTIME
  logic edge_in_reset = 1'b0;

  always_ff @(posedge formal_clock) begin
    if (rst_n) begin
      rst_n <= rst_request_n;
      edge_in_reset <= 1'b0;
    end else begin
      if (!clk) edge_in_reset <= 1'b1;
      if (edge_in_reset || !clk) rst_n <= rst_request_n;
    end
  end
`elsif RESET_GLITCH
  always_ff @(posedge formal_clock) begin
    rst_n <= rst_request_n;
  end
`else
  always_ff @(posedge clk) begin
    rst_n <= rst_request_n;
  end
`endif

  // take the record events from the result stream
  logic evt_record_accepted;
  logic evt_record_sat;

  mpc_result u_result (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .record_valid        (record_valid),
    .record_data         (record_data),
    .res_valid           (),
    .res_data            (),
    .res_ready           (res_ready),
    .evt_record_accepted (evt_record_accepted),
    .evt_record_sat      (evt_record_sat)
  );

  // compare every output of the two register files
  typedef struct packed {
    logic        ack;
    logic [31:0] ack_rdata;
    logic        ack_error;
    logic        irq_level;
    logic        shape_request;
    logic        shape_write;
    logic [8:0]  shape_addr;
    logic [31:0] shape_wdata;
    logic [3:0]  shape_wmask;
    logic [31:0] cfg_channel_enable;
    logic [63:0] cfg_shape_select;
    logic [3:0]  cfg_shape_lock;
    logic [19:0] cfg_epoch_cycles;
    logic        axi_shape_pending;
  } regfile_outputs_t;

  regfile_outputs_t real_out;
  regfile_outputs_t mutant_out;

  mpc_regfile u_real (
    .*,
    .scan_en            (1'b0),
    .ack                (real_out.ack),
    .ack_rdata          (real_out.ack_rdata),
    .ack_error          (real_out.ack_error),
    .irq_level          (real_out.irq_level),
    .shape_request      (real_out.shape_request),
    .shape_write        (real_out.shape_write),
    .shape_addr         (real_out.shape_addr),
    .shape_wdata        (real_out.shape_wdata),
    .shape_wmask        (real_out.shape_wmask),
    .cfg_channel_enable (real_out.cfg_channel_enable),
    .cfg_shape_select   (real_out.cfg_shape_select),
    .cfg_shape_lock     (real_out.cfg_shape_lock),
    .cfg_epoch_cycles   (real_out.cfg_epoch_cycles),
    .axi_shape_pending  (real_out.axi_shape_pending)
  );

  mpc_regfile_mutant u_mutant (
    .*,
    .scan_en            (1'b0),
    .ack                (mutant_out.ack),
    .ack_rdata          (mutant_out.ack_rdata),
    .ack_error          (mutant_out.ack_error),
    .irq_level          (mutant_out.irq_level),
    .shape_request      (mutant_out.shape_request),
    .shape_write        (mutant_out.shape_write),
    .shape_addr         (mutant_out.shape_addr),
    .shape_wdata        (mutant_out.shape_wdata),
    .shape_wmask        (mutant_out.shape_wmask),
    .cfg_channel_enable (mutant_out.cfg_channel_enable),
    .cfg_shape_select   (mutant_out.cfg_shape_select),
    .cfg_shape_lock     (mutant_out.cfg_shape_lock),
    .cfg_epoch_cycles   (mutant_out.cfg_epoch_cycles),
    .axi_shape_pending  (mutant_out.axi_shape_pending)
  );

  always_comb begin
    assert (real_out == mutant_out);
  end

endmodule
