module teq_top_lookup (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire [2:0]    test_ready,
  input  wire [83:0]   test_next,
  input  wire [2:0]    decoding,
  input  wire [2303:0] window,
  output wire [23:0]   test_found
);

  integer l;
  genvar k;
  genvar t;

  // grants are one a cycle, so no two lanes reach their last word together
  reg [27:0]  position;
  reg [767:0] chosen;
  reg [27:0]  position_next;
  reg [767:0] chosen_next;

  always @(*) begin
    position_next = 28'd0;
    chosen_next = 768'd0;
    for (l = 0; l < 3; l = l + 1) begin
      position_next = position_next | ({28{test_ready[l]}} & test_next[28*l+:28]);
      chosen_next = chosen_next | ({768{test_ready[l]}} & window[768*l+:768]);
    end
  end

  wire copy_clk;

  teq_clock_gate u_copy_gate (
    .clk     (clk),
    .enable  (test_ready != 3'b000),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  always @(posedge copy_clk) begin
    position <= position_next;
    chosen <= chosen_next;
  end

  wire [5:0] field [0:127];

  generate
    for (k = 0; k < 128; k = k + 1) begin : g_field
      assign field[k] = chosen[6*k+5:6*k];
    end
    for (t = 0; t < 4; t = t + 1) begin : g_test
      assign test_found[6*t+5:6*t] = field[position[7*t+6:7*t]];
    end
  endgenerate

  // checks wait for the first reset, because state before it is random.
  // The flag is cleared by its initial value and read by the checks alone,
  // so synthesis removes it.
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  one_ready : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0(test_ready));
  one_decoding : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0(decoding));

endmodule
