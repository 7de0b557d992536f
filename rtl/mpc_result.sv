// Result stream

module mpc_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        record_valid,
  input  logic [63:0] record_data,

  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,

  output logic        evt_record_accepted,
  output logic        evt_record_sat
);

  // hold the record until it is accepted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (record_valid) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  // load the record through its own gate
  logic record_clk;

  mpc_clock_gate u_record_gate (
    .clk     (clk),
    .enable  (record_valid),
    .scan_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= 64'd0;
    end else begin
      res_data <= record_data;
    end
  end

  // report the transfer
  assign evt_record_accepted = res_valid & res_ready;
  assign evt_record_sat = res_valid & res_ready & res_data[1];

endmodule
