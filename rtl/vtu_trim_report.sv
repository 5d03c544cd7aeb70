// ---------------------------------------------------------------------------
// vtu_trim_report.sv    Trim and fault report queue
// ---------------------------------------------------------------------------

module vtu_trim_report (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_now,
  input  logic                  scan_en,

  // New report from stage C
  input  logic                  push,
  input  logic [7:0]            push_tag,
  input  logic                  push_exception,
  input  logic [7:0]            push_elem,
  input  logic [47:0]           push_va,
  input  logic [1:0]            push_cause,

  // Report port
  output logic                  trim_valid,
  input  logic                  trim_ready,
  output logic [7:0]            trim_tag,
  output logic                  trim_exception,
  output logic [8:0]            trim_vl,
  output logic [47:0]           trim_va,
  output logic [1:0]            trim_cause,

  // Queue state
  output logic                  report_taken,
  output logic                  report_full,
  output logic [1:0]            report_count
);

  localparam int REPORT_W = 67;

  logic                out_valid;
  logic                queue_valid;
  logic [REPORT_W-1:0] push_word;
  logic [REPORT_W-1:0] queue_word;
  logic                out_load;
  logic                queue_clk;
  logic                out_clk;

  assign push_word    = {push_tag, push_exception, push_elem, push_va, push_cause};
  assign report_taken = out_valid & trim_ready;
  assign report_full  = out_valid & queue_valid;
  assign report_count = {1'b0, out_valid} + {1'b0, queue_valid};

  // A push never meets a full queue: stage C waits on report_full
  assign out_load = (push & ~queue_valid & (~out_valid | report_taken)) | (report_taken & queue_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      queue_valid <= 1'b0;
    end else begin
      out_valid   <= out_load | (out_valid & ~report_taken);
      queue_valid <= queue_valid ? ~report_taken : (push & out_valid & ~report_taken);
    end
  end

  vtu_clock_gate u_cg_queue (
    .clk     (clk),
    .en      (push | rst),
    .test_en (scan_en),
    .gclk    (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_word <= push_word;
  end

  vtu_clock_gate u_cg_report (
    .clk     (clk),
    .en      (out_load | rst),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  logic [REPORT_W-1:0] out_word;
  logic [7:0]          out_elem;

  assign out_word = queue_valid ? queue_word : push_word;

  always_ff @(posedge out_clk) begin
    {trim_tag, trim_exception, out_elem, trim_va, trim_cause} <= out_word;
  end

  assign trim_vl    = {1'b0, out_elem};
  assign trim_valid = out_valid & ~rst_now;

endmodule
