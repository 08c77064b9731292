module teq_partition_arbiter #(
  parameter WIDTH = 4
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             enable,
  input  wire [WIDTH-1:0] request,
  output reg  [WIDTH-1:0] grant
);

  localparam [3:0] LIMIT = WIDTH;
  localparam [2:0] LAST = WIDTH - 1;

  wire [7:0] request_all = {{(8 - WIDTH){1'b0}}, request};
  reg  [2:0] pointer;
  reg  [2:0] pointer_next;
  reg  [3:0] candidate;
  reg  [7:0] grant_all;
  reg  [2:0] index;
  reg        found;
  integer    offset;

  // rotating priority, starting at pointer
  always @* begin
    grant_all = 8'd0;
    pointer_next = pointer;
    found = 1'b0;
    for (offset = 0; offset < WIDTH; offset = offset + 1) begin
      candidate = {1'b0, pointer} + offset[3:0];
      if (candidate >= LIMIT) begin
        candidate = candidate - LIMIT;
      end
      index = candidate[2:0];
      if (enable && !found && request_all[index]) begin
        found = 1'b1;
        grant_all[index] = 1'b1;
        if (index == LAST) begin
          pointer_next = 3'd0;
        end else begin
          pointer_next = index + 3'd1;
        end
      end
    end
  end

  always @* begin
    grant = grant_all[WIDTH-1:0];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 3'd0;
    end else begin
      pointer <= pointer_next;
    end
  end

endmodule
