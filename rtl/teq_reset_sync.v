module teq_reset_sync (
  input  wire clk,
  input  wire rst_n,
  output wire rst_sync_n
);

  reg first;
  reg second;

  always @(posedge clk) begin
    first <= rst_n;
    second <= first;
  end

  assign rst_sync_n = second;

endmodule
