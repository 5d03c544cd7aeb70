// ---------------------------------------------------------------------------
// vtu_axi_slave.sv    AXI4-Lite slave, request to the core domain
// ---------------------------------------------------------------------------

module vtu_axi_slave (
  input  logic        axi_clk,
  input  logic        rst_now,
  input  logic        rst,
  input  logic        core_first,
  input  logic        core_rst,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Request to the core domain
  output logic        csr_req,
  output logic        csr_write,
  output logic [9:0]  csr_addr,
  output logic [31:0] csr_wdata,
  output logic [3:0]  csr_wstrb,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata,
  input  logic        csr_error
);

  logic core_down;
  logic write_ready;
  logic read_ready;
  logic held;
  logic request;
  logic write_resp;
  logic read_resp;
  logic resp_error;
  logic idle;
  logic write_take;
  logic read_take;
  logic done;
  logic abort;

  // -------------------------------------------------------------------------
  // Core domain status
  // -------------------------------------------------------------------------

  // Both terms are registers of this domain's copy of the core reset. The
  // first rises at the first edge after rst_n falls, and closes the readies
  // at the second. The core registers reset only after that edge.
  assign core_down = core_first | core_rst;

  // -------------------------------------------------------------------------
  // Address and data channels
  // -------------------------------------------------------------------------
  // Readies are registered and offered only once both AW and W, or AR, are
  // valid, so a write is taken whole and wins over a read at the same edge.

  assign idle       = ~(write_ready | read_ready | held | request | write_resp | read_resp | csr_ack);
  assign write_take = write_ready & axi_awvalid & axi_wvalid;
  assign read_take  = read_ready & axi_arvalid;

  always_ff @(posedge axi_clk) begin
    if (rst | core_down) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
    end else begin
      write_ready <= write_ready ? ~write_take : (idle & axi_awvalid & axi_wvalid);
      read_ready  <= read_ready ? ~read_take : (idle & ~(axi_awvalid & axi_wvalid) & axi_arvalid);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (rst) begin
      csr_write <= 1'b0;
      csr_addr  <= '0;
      csr_wdata <= '0;
      csr_wstrb <= '0;
    end else if (write_take | read_take) begin
      csr_write <= write_take;
      csr_addr  <= write_take ? axi_awaddr[11:2] : axi_araddr[11:2];
      csr_wdata <= axi_wdata;
      csr_wstrb <= axi_wstrb;
    end
  end

  // -------------------------------------------------------------------------
  // Request and acknowledge
  // -------------------------------------------------------------------------
  // The request rises one edge after the access is taken. A take at the first
  // edge of an AXI reset is not a transfer, since the ports were already low,
  // and by the next edge rst masks it. A core reset ends an access still
  // unanswered at the third edge with an error response. The core registers
  // are in reset by then, so no acknowledge can come.

  assign done  = request & csr_ack;
  assign abort = (held | request) & core_rst;

  always_ff @(posedge axi_clk) begin
    if (rst) begin
      held    <= 1'b0;
      request <= 1'b0;
    end else begin
      held    <= write_take | read_take;
      request <= ~core_rst & (held | (request & ~csr_ack));
    end
  end

  assign csr_req = request & ~rst;

  // -------------------------------------------------------------------------
  // Responses
  // -------------------------------------------------------------------------

  always_ff @(posedge axi_clk) begin
    if (rst) begin
      write_resp <= 1'b0;
      read_resp  <= 1'b0;
      resp_error <= 1'b0;
      axi_rdata  <= '0;
    end else begin
      write_resp <= write_resp ? ~axi_bready : ((done | abort) & csr_write);
      read_resp  <= read_resp ? ~axi_rready : ((done | abort) & ~csr_write);
      if (done | abort) begin
        resp_error <= abort | csr_error;
      end
      if ((done | abort) & ~csr_write) begin
        axi_rdata <= csr_rdata & {32{~abort}};
      end
    end
  end

  assign axi_bresp = {resp_error, 1'b0};
  assign axi_rresp = {resp_error, 1'b0};

  // -------------------------------------------------------------------------
  // Port handshakes, forced low at once by reset
  // -------------------------------------------------------------------------

  assign axi_awready = write_ready & ~rst_now;
  assign axi_wready  = write_ready & ~rst_now;
  assign axi_arready = read_ready & ~rst_now;
  assign axi_bvalid  = write_resp & ~rst_now;
  assign axi_rvalid  = read_resp & ~rst_now;

endmodule
