// AXI4-Lite slave

module mpc_axi_slave (
  input  logic        aclk,
  input  logic        rst_n,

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

  output logic        req,
  output logic        req_write,
  output logic [11:2] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        core_ready,

  input  logic        irq_level,
  output logic        irq
);

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        address_held;
  logic        data_held;
  logic        read_held;
  logic [11:2] write_addr_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strb_q;
  logic [11:2] read_addr_q;
  logic        bvalid_q;
  logic        berror_q;
  logic        rvalid_q;
  logic        rerror_q;
  logic [31:0] rdata_q;
  logic        req_q;
  logic        req_write_q;
  logic [11:2] req_addr_q;
  logic [31:0] req_wdata_q;
  logic [3:0]  req_wstrb_q;
  logic        irq_q;

  logic        address_take;
  logic        data_take;
  logic        read_take;
  logic        slave_idle;
  logic        issue_write;
  logic        issue_read;
  logic        request_done;
  logic        address_held_next;
  logic        data_held_next;
  logic        read_held_next;

  // channel handshakes
  assign address_take = s_axi_awvalid & s_axi_awready;
  assign data_take = s_axi_wvalid & s_axi_wready;
  assign read_take = s_axi_arvalid & s_axi_arready;

  // one transfer at a time, write first
  // A new request waits for ack to fall and for the previous response to
  // leave, so the core never sees two requests back to back.
  assign slave_idle = !req_q & !ack & !bvalid_q & !rvalid_q;
  assign issue_write = slave_idle & address_held & data_held;
  assign issue_read = slave_idle & read_held & !(address_held & data_held);
  assign request_done = req_q & ack;

  // buffer occupancy
  assign address_held_next = address_take | (address_held & !issue_write);
  assign data_held_next = data_take | (data_held & !issue_write);
  assign read_held_next = read_take | (read_held & !issue_read);

  // ready and buffer flags
  // Readies are flops because the port budgets leave no time for a path
  // from valid to ready.
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      read_held <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      read_held <= read_held_next;
      awready_q <= !address_held_next;
      wready_q <= !data_held_next;
      arready_q <= !read_held_next;
    end
  end

  // channel buffers
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr_q <= '0;
      write_data_q <= '0;
      write_strb_q <= '0;
      read_addr_q <= '0;
    end else begin
      if (address_take) begin
        write_addr_q <= s_axi_awaddr[11:2];
      end
      if (data_take) begin
        write_data_q <= s_axi_wdata;
        write_strb_q <= s_axi_wstrb;
      end
      if (read_take) begin
        read_addr_q <= s_axi_araddr[11:2];
      end
    end
  end

  // request to the core
  // Every request flop crosses to clk, so all of them are reset here.
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      req_write_q <= 1'b0;
      req_addr_q <= '0;
      req_wdata_q <= '0;
      req_wstrb_q <= '0;
    end else begin
      if (issue_write) begin
        req_q <= 1'b1;
        req_write_q <= 1'b1;
        req_addr_q <= write_addr_q;
        req_wdata_q <= write_data_q;
        req_wstrb_q <= write_strb_q;
      end else if (issue_read) begin
        req_q <= 1'b1;
        req_write_q <= 1'b0;
        req_addr_q <= read_addr_q;
        req_wdata_q <= '0;
        req_wstrb_q <= '0;
      end else if (request_done) begin
        req_q <= 1'b0;
      end
    end
  end

  // write response
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      bvalid_q <= 1'b0;
      berror_q <= 1'b0;
    end else if (request_done & req_write_q) begin
      bvalid_q <= 1'b1;
      berror_q <= ack_error;
    end else if (s_axi_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  // read response
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
      rerror_q <= 1'b0;
      rdata_q <= '0;
    end else if (request_done & !req_write_q) begin
      rvalid_q <= 1'b1;
      rerror_q <= ack_error;
      rdata_q <= ack_rdata;
    end else if (s_axi_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  // interrupt
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_level;
    end
  end

  // outputs
  // Gate the readies with the core reset, which changes only at aclk edges,
  // so no transfer is taken after the edge at which the core reset acts.
  assign s_axi_awready = awready_q & core_ready;
  assign s_axi_wready = wready_q & core_ready;
  assign s_axi_arready = arready_q & core_ready;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = {berror_q, 1'b0};
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rresp = {rerror_q, 1'b0};
  assign s_axi_rdata = rdata_q;

  assign req = req_q;
  assign req_write = req_write_q;
  assign req_addr = req_addr_q;
  assign req_wdata = req_wdata_q;
  assign req_wstrb = req_wstrb_q;

  assign irq = irq_q;

endmodule
