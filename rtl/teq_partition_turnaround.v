module teq_partition_turnaround #(
  parameter ENGINES = 4
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       start_valid,
  input  wire [3:0] start_tag,
  input  wire       stop_valid,
  input  wire [3:0] stop_tag,
  output reg  [4:0] worst
);

  localparam TAGS = 4 * ENGINES;

  wire [15:0] armed_all;
  wire [79:0] count_all;

  // one saturating counter per codeword tag, from its last extrinsic beat
  genvar t;
  generate
    for (t = 0; t < TAGS; t = t + 1) begin : tag
      reg       armed;
      reg [4:0] count;

      wire start_here = start_valid && (start_tag == t);
      wire stop_here = stop_valid && (stop_tag == t);

      always @(posedge clk) begin
        if (!rst_n) begin
          armed <= 1'b0;
          count <= 5'd0;
        end else begin
          if (start_here) begin
            armed <= 1'b1;
            count <= 5'd0;
          end else begin
            if (stop_here) begin
              armed <= 1'b0;
            end
            if (armed && count != 5'd31) begin
              count <= count + 5'd1;
            end
          end
        end
      end

      assign armed_all[t] = armed;
      assign count_all[5*t +: 5] = count;
    end

    for (t = TAGS; t < 16; t = t + 1) begin : absent
      assign armed_all[t] = 1'b0;
      assign count_all[5*t +: 5] = 5'd0;
    end
  endgenerate

  wire       stop_armed = armed_all[stop_tag];
  wire [4:0] stop_count = count_all[5*stop_tag +: 5];

  always @(posedge clk) begin
    if (!rst_n) begin
      worst <= 5'd0;
    end else if (stop_valid && stop_armed && stop_count > worst) begin
      worst <= stop_count;
    end
  end

endmodule
