module teq_lms_adapter (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [7:0]   lms_valid,
  input  wire [127:0] lms_data,
  output reg  [7:0]   lms_ack,
  input  wire         lms_enable,
  input  wire [3:0]   lms_step,
  input  wire         tap_write,
  input  wire [3:0]   tap_index,
  input  wire [7:0]   tap_value,
  output wire [119:0] taps,
  output wire         offer_valid,
  output reg  [3:0]   offer_index,
  output wire [7:0]   offer_value,
  input  wire         offer_take,
  output reg          applied
);

  integer k;
  genvar t;

  // valids as seen at the spine centre. A report stays unchanged until its
  // ack, so the data is taken straight from the spine registers.
  reg [7:0] report_valid;

  always @(posedge clk) begin
    if (!rst_n)
      report_valid <= 8'd0;
    else
      report_valid <= lms_valid;
  end

  // a partition's valid stays high for a few cycles after its ack, so it is
  // ignored for 8 cycles
  reg [2:0] quiet [0:7];
  reg [2:0] turn;
  reg       taken;
  reg [15:0] taken_data;

  wire [7:0] ready;

  generate
    for (t = 0; t < 8; t = t + 1) begin : g_ready
      assign ready[t] = report_valid[t] && quiet[t] == 3'd0 && !lms_ack[t];
    end
  endgenerate

  wire [15:0] ready_twice = {ready, ready} >> turn;
  reg  [2:0]  pick_offset;
  reg         pick_any;

  always @(*) begin
    pick_offset = 3'd0;
    pick_any = 1'b0;
    for (k = 7; k >= 0; k = k - 1) begin
      if (ready_twice[k]) begin
        pick_offset = k[2:0];
        pick_any = 1'b1;
      end
    end
  end

  wire [2:0] pick = turn + pick_offset;

  always @(posedge clk) begin
    if (!rst_n) begin
      lms_ack <= 8'd0;
      turn <= 3'd0;
      taken <= 1'b0;
      for (k = 0; k < 8; k = k + 1)
        quiet[k] <= 3'd0;
    end else begin
      taken <= pick_any;
      for (k = 0; k < 8; k = k + 1) begin
        lms_ack[k] <= pick_any && pick == k;
        if (pick_any && pick == k)
          quiet[k] <= 3'd7;
        else if (quiet[k] != 3'd0)
          quiet[k] <= quiet[k] - 3'd1;
      end
      if (pick_any)
        turn <= pick + 3'd1;
    end
  end

  always @(posedge clk)
    taken_data <= lms_data[16*pick+:16];

  // sign-sign update of the accumulators
  reg [13:0] acc [0:14];
  reg [14:0] pending;

  wire        update = taken && lms_enable;
  wire [14:0] changed;
  wire [13:0] acc_next [0:14];

  generate
    for (t = 0; t < 15; t = t + 1) begin : g_tap
      wire        down = (taken_data[15] == taken_data[t]);
      wire [14:0] wide = down ? {acc[t][13], acc[t]} - {11'd0, lms_step} : {acc[t][13], acc[t]} + {11'd0, lms_step};
      wire [13:0] limited = (wide[14] != wide[13]) ? {wide[14], {13{!wide[14]}}} : wide[13:0];
      wire        written = tap_write && tap_index == t;
      assign acc_next[t] = written ? {tap_value, 6'd0} : update ? limited : acc[t];
      assign changed[t] = update && !written && limited[13:6] != acc[t][13:6];
      assign taps[8*t+7:8*t] = acc[t][13:6];
    end
  endgenerate

  reg [14:0] written_mask;

  always @(*) begin
    for (k = 0; k < 15; k = k + 1)
      written_mask[k] = tap_write && tap_index == k;
  end

  wire [14:0] sent = offer_take ? (15'd1 << offer_index) : 15'd0;

  // accumulators change only on an update or a write
  wire acc_clk;

  teq_clock_gate u_acc_gate (
    .clk     (clk),
    .enable  (update || tap_write || !rst_n),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  always @(posedge acc_clk) begin
    for (k = 0; k < 15; k = k + 1)
      acc[k] <= !rst_n ? ((k == 7) ? 14'd2048 : 14'd0) : acc_next[k];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 15'd0;
      applied <= 1'b0;
    end else begin
      pending <= (pending & ~sent & ~written_mask) | changed;
      applied <= update;
    end
  end

  // lowest changed tap goes out first
  assign offer_valid = pending != 15'd0;

  always @(*) begin
    offer_index = 4'd0;
    for (k = 14; k >= 0; k = k - 1) begin
      if (pending[k])
        offer_index = k[3:0];
    end
  end

  assign offer_value = taps[8*offer_index+:8];

endmodule
