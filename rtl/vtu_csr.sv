// ---------------------------------------------------------------------------
// vtu_csr.sv    Configuration and status registers, core domain
// ---------------------------------------------------------------------------

module vtu_csr (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Request from the AXI domain
  input  logic              csr_req,
  input  logic              csr_write,
  input  logic [9:0]        csr_addr,
  input  logic [31:0]       csr_wdata,
  input  logic [3:0]        csr_wstrb,
  output logic              csr_ack,
  output logic [31:0]       csr_rdata,
  output logic              csr_error,

  // Configuration to the datapath
  output logic [7:0]        ctrl_reserved,
  output logic [16*32-1:0]  range_base,
  output logic [16*32-1:0]  range_limit,
  output logic [16*36-1:0]  range_offset,
  output logic [15:0]       range_valid,
  output logic [15:0]       range_r,
  output logic [15:0]       range_w,
  output logic [15:0]       range_x,
  output logic [15:0]       range_u,
  output logic [15:0]       range_device,
  output logic              flush_all,
  output logic              flush_asid_start,
  output logic [15:0]       flush_asid,
  input  logic              flush_busy,
  input  logic              status_busy,
  input  logic              status_walk_pending,
  input  logic              status_walker_wait
);

  localparam int ENTRIES = 16;

  // -------------------------------------------------------------------------
  // Address decode
  // -------------------------------------------------------------------------
  // Word address: 0 CTRL, 1 STATUS, 2 FLUSH, 0x40 to 0x7F range entries

  logic       sel_ctrl;
  logic       sel_status;
  logic       sel_flush;
  logic       sel_range;
  logic [3:0] range_entry;
  logic [1:0] range_field;

  assign sel_ctrl    = (csr_addr == 10'h000);
  assign sel_status  = (csr_addr == 10'h001);
  assign sel_flush   = (csr_addr == 10'h002);
  assign sel_range   = (csr_addr[9:6] == 4'h1);
  assign range_entry = csr_addr[5:2];
  assign range_field = csr_addr[1:0];

  // -------------------------------------------------------------------------
  // Handshake
  // -------------------------------------------------------------------------
  // An access is done once per request. The acknowledge follows one edge
  // later, so an access done at the first edge of a core reset is never
  // acknowledged and is done again after the reset.

  logic taken;
  logic ack_reg;
  logic start;
  logic write_start;

  assign start       = csr_req & ~taken & ~(sel_flush & csr_write & flush_busy);
  assign write_start = start & csr_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken   <= 1'b0;
      ack_reg <= 1'b0;
    end else begin
      taken   <= csr_req & (taken | start);
      ack_reg <= csr_req & taken;
    end
  end

  assign csr_ack = ack_reg & ~rst;

  // -------------------------------------------------------------------------
  // Register storage
  // -------------------------------------------------------------------------
  // Every byte lane has its own clock gate, enabled by its write or by reset.

  logic [31:0] write_data;
  logic [3:0]  lane_write;

  assign write_data = csr_wdata & {32{~rst}};
  assign lane_write = {4{write_start}} & csr_wstrb;

  logic       ctrl_gclk;

  vtu_clock_gate u_cg_ctrl (
    .clk     (clk),
    .en      (rst | (sel_ctrl & lane_write[0])),
    .test_en (scan_en),
    .gclk    (ctrl_gclk)
  );

  always_ff @(posedge ctrl_gclk) begin
    ctrl_reserved <= write_data[7:0];
  end

  for (genvar n = 0; n < ENTRIES; n++) begin : g_entry
    logic [3:0] field_sel;

    assign field_sel[0] = sel_range & (range_entry == 4'(n)) & (range_field == 2'd0);
    assign field_sel[1] = sel_range & (range_entry == 4'(n)) & (range_field == 2'd1);
    assign field_sel[2] = sel_range & (range_entry == 4'(n)) & (range_field == 2'd2);
    assign field_sel[3] = sel_range & (range_entry == 4'(n)) & (range_field == 2'd3);

    for (genvar k = 0; k < 4; k++) begin : g_lane
      logic [7:0] base_byte;
      logic [7:0] limit_byte;
      logic [7:0] offset_byte;
      logic       base_gclk;
      logic       limit_gclk;
      logic       offset_gclk;

      vtu_clock_gate u_cg_base (
        .clk     (clk),
        .en      (rst | (field_sel[0] & lane_write[k])),
        .test_en (scan_en),
        .gclk    (base_gclk)
      );

      vtu_clock_gate u_cg_limit (
        .clk     (clk),
        .en      (rst | (field_sel[1] & lane_write[k])),
        .test_en (scan_en),
        .gclk    (limit_gclk)
      );

      vtu_clock_gate u_cg_offset (
        .clk     (clk),
        .en      (rst | (field_sel[2] & lane_write[k])),
        .test_en (scan_en),
        .gclk    (offset_gclk)
      );

      always_ff @(posedge base_gclk) begin
        base_byte <= write_data[8*k +: 8];
      end

      always_ff @(posedge limit_gclk) begin
        limit_byte <= write_data[8*k +: 8];
      end

      always_ff @(posedge offset_gclk) begin
        offset_byte <= write_data[8*k +: 8];
      end

      assign range_base[32*n+8*k +: 8]   = base_byte;
      assign range_limit[32*n+8*k +: 8]  = limit_byte;
      assign range_offset[36*n+8*k +: 8] = offset_byte;
    end

    logic [5:0] attr_low;
    logic [3:0] attr_high;
    logic       attr_low_gclk;
    logic       attr_high_gclk;

    vtu_clock_gate u_cg_attr_low (
      .clk     (clk),
      .en      (rst | (field_sel[3] & lane_write[0])),
      .test_en (scan_en),
      .gclk    (attr_low_gclk)
    );

    vtu_clock_gate u_cg_attr_high (
      .clk     (clk),
      .en      (rst | (field_sel[3] & lane_write[1])),
      .test_en (scan_en),
      .gclk    (attr_high_gclk)
    );

    always_ff @(posedge attr_low_gclk) begin
      attr_low <= write_data[5:0];
    end

    always_ff @(posedge attr_high_gclk) begin
      attr_high <= write_data[11:8];
    end

    assign range_offset[36*n+32 +: 4] = attr_high;
    assign range_valid[n]             = attr_low[0];
    assign range_r[n]                 = attr_low[1];
    assign range_w[n]                 = attr_low[2];
    assign range_x[n]                 = attr_low[3];
    assign range_u[n]                 = attr_low[4];
    assign range_device[n]            = attr_low[5];
  end

  // -------------------------------------------------------------------------
  // Flush commands
  // -------------------------------------------------------------------------
  // A flush acts only with all four strobes, and a full flush wins.

  logic flush_command;
  logic asid_command;
  logic asid_gclk;

  assign flush_command = write_start & sel_flush & (&csr_wstrb);
  assign asid_command  = flush_command & csr_wdata[1] & ~csr_wdata[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_all        <= 1'b0;
      flush_asid_start <= 1'b0;
    end else begin
      flush_all        <= flush_command & csr_wdata[0];
      flush_asid_start <= asid_command;
    end
  end

  vtu_clock_gate u_cg_flush_asid (
    .clk     (clk),
    .en      (rst | asid_command),
    .test_en (scan_en),
    .gclk    (asid_gclk)
  );

  always_ff @(posedge asid_gclk) begin
    flush_asid <= write_data[31:16];
  end

  // -------------------------------------------------------------------------
  // Read data and response
  // -------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [31:0] range_value;
  logic        mapped;
  logic        response_gclk;

  always_comb begin
    case (range_field)
      2'd0:    range_value = range_base[32*range_entry +: 32];
      2'd1:    range_value = range_limit[32*range_entry +: 32];
      2'd2:    range_value = range_offset[36*range_entry +: 32];
      default: range_value = {20'd0, range_offset[36*range_entry+32 +: 4], 2'd0, range_device[range_entry], range_u[range_entry], range_x[range_entry], range_w[range_entry], range_r[range_entry], range_valid[range_entry]};
    endcase
  end

  assign mapped = sel_ctrl | sel_status | sel_flush | sel_range;

  always_comb begin
    read_value = '0;
    if (sel_ctrl) begin
      read_value = {24'd0, ctrl_reserved};
    end
    if (sel_status) begin
      read_value = {28'd0, status_walker_wait, status_walk_pending, flush_busy, status_busy};
    end
    if (sel_range) begin
      read_value = range_value;
    end
  end

  vtu_clock_gate u_cg_response (
    .clk     (clk),
    .en      (rst | start),
    .test_en (scan_en),
    .gclk    (response_gclk)
  );

  always_ff @(posedge response_gclk) begin
    if (rst) begin
      csr_rdata <= '0;
      csr_error <= 1'b0;
    end else begin
      csr_rdata <= read_value;
      csr_error <= ~mapped;
    end
  end

endmodule
