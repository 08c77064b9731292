module teq_error_reporter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        report_valid,
  input  wire [15:0] report_data,
  input  wire        ack,
  output reg         lms_valid,
  output reg  [15:0] lms_data
);

  // reports that arise while one waits are dropped
  wire load = report_valid && !lms_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      lms_valid <= 1'b0;
    end else if (lms_valid) begin
      lms_valid <= !ack;
    end else begin
      lms_valid <= report_valid;
    end
  end

  wire data_clk;

  teq_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always @(posedge data_clk) begin
    lms_data <= report_data;
  end

endmodule
