module teq_partition_write_buffer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        in_valid,
  output wire        in_ready,
  input  wire [5:0]  in_addr,
  input  wire [63:0] in_data,
  input  wire        in_cw_last,
  input  wire        in_blk_last,
  output wire        head_valid,
  output wire [5:0]  head_addr,
  output wire [63:0] head_data,
  output wire        head_cw_last,
  output wire        head_blk_last,
  input  wire        pop
);

  reg  [1:0] count;

  wire push = in_valid && in_ready;

  assign in_ready = (count != 2'd2);
  assign head_valid = (count != 2'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else if (push && !pop) begin
      count <= count + 2'd1;
    end else if (pop && !push) begin
      count <= count - 2'd1;
    end
  end

  // the head always sits in the first entry, so the store reads it without a select
  wire [71:0] in_word = {in_blk_last, in_cw_last, in_addr, in_data};
  wire        head_load = (push && (count == 2'd0 || (count == 2'd1 && pop))) || (pop && count == 2'd2);
  wire        next_load = push && ((count == 2'd1 && !pop) || (count == 2'd2 && pop));
  wire        head_clk;
  wire        next_clk;
  reg  [71:0] head_word;
  reg  [71:0] next_word;

  teq_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  teq_clock_gate u_next_gate (
    .clk     (clk),
    .enable  (next_load),
    .scan_en (scan_en),
    .gclk    (next_clk)
  );

  always @(posedge head_clk) begin
    head_word <= (count == 2'd2) ? next_word : in_word;
  end

  always @(posedge next_clk) begin
    next_word <= in_word;
  end

  assign head_blk_last = head_word[71];
  assign head_cw_last = head_word[70];
  assign head_addr = head_word[69:64];
  assign head_data = head_word[63:0];

endmodule
