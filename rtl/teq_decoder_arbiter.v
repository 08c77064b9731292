module teq_decoder_arbiter (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [7:0] request,
  output reg  [7:0] grant,
  output reg  [2:0] lane_grant,
  output reg  [2:0] lane_part,
  output reg  [1:0] idle
);

  integer k;

  // codewords waiting, by partition
  reg [4:0] waiting [0:7];
  reg [3:0] part_since [0:7];
  reg [3:0] lane_since [0:2];
  reg [2:0] turn;

  wire [7:0] eligible;
  wire [2:0] lane_free;

  genvar p;

  generate
    for (p = 0; p < 8; p = p + 1) begin : g_part
      assign eligible[p] = waiting[p] != 5'd0 && part_since[p] >= 4'd11;
    end
    for (p = 0; p < 3; p = p + 1) begin : g_lane
      assign lane_free[p] = lane_since[p] >= 4'd11;
    end
  endgenerate

  // round robin among partitions; a lane whose burst is ending goes first,
  // then the lowest free lane
  wire [15:0] eligible_twice = {eligible, eligible} >> turn;
  reg  [2:0]  pick_offset;
  reg         pick_any;

  always @(*) begin
    pick_offset = 3'd0;
    pick_any = 1'b0;
    for (k = 7; k >= 0; k = k - 1) begin
      if (eligible_twice[k]) begin
        pick_offset = k[2:0];
        pick_any = 1'b1;
      end
    end
  end

  wire [2:0] pick = turn + pick_offset;
  wire [2:0] lane_due = {lane_since[2] == 4'd11, lane_since[1] == 4'd11, lane_since[0] == 4'd11};
  wire [2:0] lane_pick = (lane_due != 3'b000) ? lane_due : lane_free[0] ? 3'b001 : lane_free[1] ? 3'b010 : lane_free[2] ? 3'b100 : 3'b000;
  wire       issue = pick_any && lane_pick != 3'b000;
  wire [2:0] lane_now = issue ? lane_pick : 3'b000;
  wire       any_waiting = (waiting[0] | waiting[1] | waiting[2] | waiting[3] | waiting[4] | waiting[5] | waiting[6] | waiting[7]) != 5'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      grant <= 8'd0;
      lane_grant <= 3'd0;
      turn <= 3'd0;
      idle <= 2'd0;
      for (k = 0; k < 8; k = k + 1) begin
        waiting[k] <= 5'd0;
        part_since[k] <= 4'd15;
      end
      for (k = 0; k < 3; k = k + 1)
        lane_since[k] <= 4'd15;
    end else begin
      lane_grant <= lane_now;
      if (issue)
        turn <= pick + 3'd1;
      idle <= any_waiting ? {1'b0, lane_free[0] && !lane_now[0]} + {1'b0, lane_free[1] && !lane_now[1]} + {1'b0, lane_free[2] && !lane_now[2]} : 2'd0;
      for (k = 0; k < 8; k = k + 1) begin
        grant[k] <= issue && pick == k;
        waiting[k] <= waiting[k] + {4'd0, request[k]} - {4'd0, issue && pick == k};
        if (issue && pick == k)
          part_since[k] <= 4'd0;
        else if (part_since[k] != 4'd15)
          part_since[k] <= part_since[k] + 4'd1;
      end
      for (k = 0; k < 3; k = k + 1) begin
        if (lane_now[k])
          lane_since[k] <= 4'd0;
        else if (lane_since[k] != 4'd15)
          lane_since[k] <= lane_since[k] + 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (issue)
      lane_part <= pick;
  end

  // checks wait for the first reset, because state before it is random.
  // The flag is cleared by its initial value and read by the checks alone,
  // so synthesis removes it.
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // a lane that finishes a burst while a codeword is grantable is granted
  // in that cycle or the next
  genvar l;

  generate
    for (l = 0; l < 3; l = l + 1) begin : g_check
      lane_gap : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (lane_since[l] == 4'd11 && pick_any && !lane_now[l]) |=> (lane_now[l] || !pick_any));
    end
  endgenerate

endmodule
