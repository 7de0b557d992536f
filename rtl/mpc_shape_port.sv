// Shape memory port

module mpc_shape_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        fit_shape_busy,
  input  logic        fit_rd0_en,
  input  logic [8:0]  fit_rd0_addr,
  input  logic        fit_rd1_en,
  input  logic [8:0]  fit_rd1_addr,
  output logic [31:0] shape_dout0,
  output logic [31:0] shape_dout1,

  input  logic        axi_request,
  input  logic        axi_write,
  input  logic [8:0]  axi_addr,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wmask,
  output logic        axi_grant,
  output logic [31:0] axi_rdata
);

  logic        csb0;
  logic        web0;
  logic [8:0]  addr0;
  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        read_pending;
  logic [31:0] rdata_q;

  // port 0 select
  // The fit engine owns port 0 while fit_shape_busy is 1. An AXI access is
  // presented in any other cycle and is taken at the edge that ends it.
  assign axi_grant = axi_request & !fit_shape_busy;

  assign csb0 = fit_shape_busy ? !fit_rd0_en : !axi_request;
  assign web0 = fit_shape_busy | !axi_write;
  assign addr0 = fit_shape_busy ? fit_rd0_addr : axi_addr;

  mpc_sram u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .csb0      (csb0),
    .web0      (web0),
    .wmask0    (axi_wmask),
    .addr0     (addr0),
    .din0      (axi_wdata),
    .dout0     (dout0),
    .csb1      (!fit_rd1_en),
    .addr1     (fit_rd1_addr),
    .dout1     (dout1)
  );

  // AXI read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= axi_grant & !axi_write;
    end
  end

  logic rdata_clock;

  mpc_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (read_pending),
    .scan_en (scan_en),
    .gclk    (rdata_clock)
  );

  // Register dout0 at the edge after the read edge, when the macro output
  // has settled after the falling edge.
  always_ff @(posedge rdata_clock) begin
    rdata_q <= dout0;
  end

  assign axi_rdata = rdata_q;
  assign shape_dout0 = dout0;
  assign shape_dout1 = dout1;

endmodule
