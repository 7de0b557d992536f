// Multipath estimator top

module mpc #(
  parameter int FIT_BINS = 1
) (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        smp_valid,
  input  logic [1:0]  smp_slot,
  input  logic [95:0] smp_data,
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq
);

  // reset synchronizers
  // The core reset is synchronized on aclk, whose edges are clk edges, so
  // that it acts only at edges where the AXI slave can stop accepting.
  logic core_rst_n;
  logic axi_rst_n;

  mpc_reset_sync u_core_reset (
    .clk       (aclk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  mpc_reset_sync u_axi_reset (
    .clk       (aclk),
    .rst_in_n  (aresetn),
    .test_mode (test_mode),
    .rst_out_n (axi_rst_n)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // banks
  logic             bank_clear_valid;
  logic [8:0]       bank_clear_addr;
  logic [7:0]       bank_req_valid;
  logic             bank_req_clear;
  logic [8:0]       bank_req_addr;
  logic [7:0]       bank_req_taken;
  logic [7:0]       bank_load_valid;
  logic [7:0][31:0] bank_load_data;
  logic [7:0]       reserved_seen;
  logic             running;
  logic             accum_half;

  for (genvar k = 0; k < 8; k++) begin : u_bank
    mpc_bank u_pipe (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .smp_valid     (smp_valid),
      .smp_slot      (smp_slot),
      .lane          (smp_data[12*k +: 12]),
      .running       (running),
      .accum_half    (accum_half),
      .clear_valid   (bank_clear_valid),
      .clear_addr    (bank_clear_addr),
      .req_valid     (bank_req_valid[k]),
      .req_clear     (bank_req_clear),
      .req_addr      (bank_req_addr),
      .req_taken     (bank_req_taken[k]),
      .load_valid    (bank_load_valid[k]),
      .load_data     (bank_load_data[k]),
      .reserved_seen (reserved_seen[k])
    );
  end

  // scheduler
  logic [31:0] cfg_channel_enable;
  logic [63:0] cfg_shape_select;
  logic [3:0]  cfg_shape_lock;
  logic [19:0] cfg_epoch_cycles;
  logic        axi_shape_pending;
  logic        stat_running;
  logic        stat_refit_busy;
  logic [15:0] stat_epoch_count;
  logic        evt_refit_done;
  logic        evt_overrun;
  logic        fit_start;
  logic [4:0]  fit_channel;
  logic [1:0]  fit_shape;
  logic        fit_idle;

  mpc_scheduler u_scheduler (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .bank_clear_valid   (bank_clear_valid),
    .bank_clear_addr    (bank_clear_addr),
    .bank_req_valid     (bank_req_valid),
    .bank_req_clear     (bank_req_clear),
    .bank_req_addr      (bank_req_addr),
    .bank_req_taken     (bank_req_taken),
    .running            (running),
    .accum_half         (accum_half),
    .cfg_channel_enable (cfg_channel_enable),
    .cfg_shape_select   (cfg_shape_select),
    .cfg_shape_lock     (cfg_shape_lock),
    .cfg_epoch_cycles   (cfg_epoch_cycles),
    .axi_shape_pending  (axi_shape_pending),
    .stat_running       (stat_running),
    .stat_refit_busy    (stat_refit_busy),
    .stat_epoch_count   (stat_epoch_count),
    .evt_refit_done     (evt_refit_done),
    .evt_overrun        (evt_overrun),
    .fit_start          (fit_start),
    .fit_channel        (fit_channel),
    .fit_shape          (fit_shape),
    .fit_idle           (fit_idle),
    .record_held        (res_valid)
  );

  // fit engine
  logic        fit_shape_busy;
  logic        fit_rd0_en;
  logic [8:0]  fit_rd0_addr;
  logic        fit_rd1_en;
  logic [8:0]  fit_rd1_addr;
  logic [31:0] shape_dout0;
  logic [31:0] shape_dout1;
  logic [3:0]  shape_in_use;
  logic        record_valid;
  logic [63:0] record_data;

  mpc_fit_engine #(
    .FIT_BINS (FIT_BINS)
  ) u_fit (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .fit_start       (fit_start),
    .fit_channel     (fit_channel),
    .fit_shape       (fit_shape),
    .fit_idle        (fit_idle),
    .bank_load_valid (bank_load_valid),
    .bank_load_data  (bank_load_data),
    .fit_shape_busy  (fit_shape_busy),
    .fit_rd0_en      (fit_rd0_en),
    .fit_rd0_addr    (fit_rd0_addr),
    .fit_rd1_en      (fit_rd1_en),
    .fit_rd1_addr    (fit_rd1_addr),
    .shape_dout0     (shape_dout0),
    .shape_dout1     (shape_dout1),
    .shape_in_use    (shape_in_use),
    .record_valid    (record_valid),
    .record_data     (record_data)
  );

  // result stream
  logic evt_record_accepted;
  logic evt_record_sat;

  mpc_result u_result (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .record_valid        (record_valid),
    .record_data         (record_data),
    .res_valid           (res_valid),
    .res_data            (res_data),
    .res_ready           (res_ready),
    .evt_record_accepted (evt_record_accepted),
    .evt_record_sat      (evt_record_sat)
  );

  // shape memory
  logic        shape_request;
  logic        shape_write;
  logic [8:0]  shape_addr;
  logic [31:0] shape_wdata;
  logic [3:0]  shape_wmask;
  logic        shape_grant;
  logic [31:0] shape_rdata;

  mpc_shape_port u_shape_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .fit_shape_busy (fit_shape_busy),
    .fit_rd0_en     (fit_rd0_en),
    .fit_rd0_addr   (fit_rd0_addr),
    .fit_rd1_en     (fit_rd1_en),
    .fit_rd1_addr   (fit_rd1_addr),
    .shape_dout0    (shape_dout0),
    .shape_dout1    (shape_dout1),
    .axi_request    (shape_request),
    .axi_write      (shape_write),
    .axi_addr       (shape_addr),
    .axi_wdata      (shape_wdata),
    .axi_wmask      (shape_wmask),
    .axi_grant      (shape_grant),
    .axi_rdata      (shape_rdata)
  );

  // register file
  logic        req;
  logic        req_write;
  logic [11:2] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        irq_level;

  mpc_regfile u_regfile (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .req                 (req),
    .req_write           (req_write),
    .req_addr            (req_addr),
    .req_wdata           (req_wdata),
    .req_wstrb           (req_wstrb),
    .ack                 (ack),
    .ack_rdata           (ack_rdata),
    .ack_error           (ack_error),
    .irq_level           (irq_level),
    .shape_request       (shape_request),
    .shape_write         (shape_write),
    .shape_addr          (shape_addr),
    .shape_wdata         (shape_wdata),
    .shape_wmask         (shape_wmask),
    .shape_grant         (shape_grant),
    .shape_rdata         (shape_rdata),
    .cfg_channel_enable  (cfg_channel_enable),
    .cfg_shape_select    (cfg_shape_select),
    .cfg_shape_lock      (cfg_shape_lock),
    .cfg_epoch_cycles    (cfg_epoch_cycles),
    .shape_in_use        (shape_in_use),
    .axi_shape_pending   (axi_shape_pending),
    .stat_running        (stat_running),
    .stat_refit_busy     (stat_refit_busy),
    .stat_epoch_count    (stat_epoch_count),
    .evt_refit_done      (evt_refit_done),
    .evt_overrun         (evt_overrun),
    .evt_record_accepted (evt_record_accepted),
    .evt_record_sat      (evt_record_sat),
    .reserved_seen       (reserved_seen)
  );

  // AXI slave
  mpc_axi_slave u_axi (
    .aclk          (aclk),
    .rst_n         (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error),
    .core_ready    (core_rst_n),
    .irq_level     (irq_level),
    .irq           (irq)
  );

endmodule
