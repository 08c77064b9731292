module teq_partition_config (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         write,
  input  wire [5:0]   addr,
  input  wire [15:0]  data,
  output wire [119:0] taps,
  output wire [35:0]  target
);

  // taps at 0x10 to 0x1e, reset to a pass-through filter
  genvar k;
  generate
    for (k = 0; k < 15; k = k + 1) begin : tap
      wire       tap_clk;
      reg  [7:0] value;

      teq_clock_gate u_gate (
        .clk     (clk),
        .enable  (!rst_n || (write && addr == 6'h10 + k)),
        .scan_en (scan_en),
        .gclk    (tap_clk)
      );

      always @(posedge tap_clk) begin
        if (!rst_n) begin
          value <= (k == 7) ? 8'd32 : 8'd0;
        end else begin
          value <= data[7:0];
        end
      end

      assign taps[8*k +: 8] = value;
    end
  endgenerate

  // target at 0x20 to 0x26
  wire       g1_clk;
  reg  [5:0] g1;

  teq_clock_gate u_g1_gate (
    .clk     (clk),
    .enable  (!rst_n || (write && addr == 6'h20)),
    .scan_en (scan_en),
    .gclk    (g1_clk)
  );

  always @(posedge g1_clk) begin
    if (!rst_n) begin
      g1 <= 6'd8;
    end else begin
      g1 <= data[5:0];
    end
  end

  assign target[5:0] = g1;

  genvar m;
  generate
    for (m = 0; m < 6; m = m + 1) begin : tail
      wire       tail_clk;
      reg  [4:0] value;

      teq_clock_gate u_gate (
        .clk     (clk),
        .enable  (!rst_n || (write && addr == 6'h21 + m)),
        .scan_en (scan_en),
        .gclk    (tail_clk)
      );

      always @(posedge tail_clk) begin
        if (!rst_n) begin
          value <= 5'd0;
        end else begin
          value <= data[4:0];
        end
      end

      assign target[5*m+6 +: 5] = value;
    end
  endgenerate

endmodule
