module teq_inner_decoder (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [7:0]   ext_req,
  input  wire [511:0] ext_data,
  input  wire [7:0]   ext_valid,
  input  wire [31:0]  ext_tag,
  output wire [7:0]   ext_gnt,
  output wire [2:0]   pri_valid,
  output wire [191:0] pri_data,
  output wire [11:0]  pri_tag,
  output wire [8:0]   pri_part,
  output reg  [1:0]   ev_syndrome,
  output wire [1:0]   ev_idle
);

  // requests as seen at the spine centre
  reg [7:0] request;

  always @(posedge clk) begin
    if (!rst_n)
      request <= 8'd0;
    else
      request <= ext_req;
  end

  wire [2:0] lane_grant;
  wire [2:0] lane_part;

  teq_decoder_arbiter u_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (request),
    .grant      (ext_gnt),
    .lane_grant (lane_grant),
    .lane_part  (lane_part),
    .idle       (ev_idle)
  );

  // the burst of a grant reaches the lane 7 cycles later, so the lane
  // switches its source after 6 and listens for 12 beats
  genvar l;
  wire [2:0]    fail;
  wire [2:0]    test_ready;
  wire [83:0]   test_next;
  wire [2:0]    decoding;
  wire [2303:0] window;
  wire [23:0]   test_found;

  generate
    for (l = 0; l < 3; l = l + 1) begin : g_lane
      reg  [2:0] delay;
      reg  [2:0] next_source;
      reg  [2:0] source;
      reg  [3:0] listen;

      always @(posedge clk) begin
        if (!rst_n) begin
          delay <= 3'd0;
          listen <= 4'd0;
        end else begin
          if (lane_grant[l])
            delay <= 3'd5;
          else if (delay != 3'd0)
            delay <= delay - 3'd1;
          if (delay == 3'd1)
            listen <= 4'd12;
          else if (listen != 4'd0)
            listen <= listen - 4'd1;
        end
      end

      always @(posedge clk) begin
        if (lane_grant[l])
          next_source <= lane_part;
        if (delay == 3'd1)
          source <= next_source;
      end

      wire        in_valid = listen != 4'd0 && ext_valid[source];
      wire [63:0] in_data = ext_data[64*source+:64];
      wire [3:0]  in_tag = ext_tag[4*source+:4];

      teq_siso_lane u_lane (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (in_valid),
        .in_data   (in_data),
        .in_tag    (in_tag),
        .in_part   (source),
        .out_valid (pri_valid[l]),
        .out_data  (pri_data[64*l+:64]),
        .out_tag   (pri_tag[4*l+:4]),
        .out_part  (pri_part[3*l+:3]),
        .fail       (fail[l]),
        .test_ready (test_ready[l]),
        .test_next  (test_next[28*l+:28]),
        .decoding   (decoding[l]),
        .window     (window[768*l+:768]),
        .test_found (test_found)
      );
    end
  endgenerate

  // flipped-bit lookups, shared by the lanes
  teq_top_lookup u_lookup (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_ready (test_ready),
    .test_next  (test_next),
    .decoding   (decoding),
    .window     (window),
    .test_found (test_found)
  );

  always @(posedge clk) begin
    if (!rst_n)
      ev_syndrome <= 2'd0;
    else
      ev_syndrome <= {1'b0, fail[0]} + {1'b0, fail[1]} + {1'b0, fail[2]};
  end

endmodule
