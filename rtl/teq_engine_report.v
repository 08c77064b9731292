module teq_engine_report (
    input  wire         clk,
    input  wire         step_clk,
    input  wire         rst_n,
    input  wire         advance,
    input  wire         take_sign,
    input  wire         take_y,
    input  wire         report,
    input  wire [14:0]  window_sign,
    input  wire [9:0]   y,
    input  wire [1:0]   sym,
    input  wire [31:0]  head_table,
    input  wire [167:0] tail_table,
    output reg          err_valid,
    output reg  [15:0]  err_data
);

    reg  [14:0] sign_hold;
    reg  [9:0]  y_hold;
    reg  [13:0] history;

    always @(posedge step_clk) begin
        if (take_sign)
            sign_hold <= window_sign;
        if (take_y)
            y_hold <= y;
        history <= {history[11:0], sym};
    end

    // error against the target over the decided symbols
    wire [6:0]  level0;
    wire [7:0]  term1;
    wire [6:0]  term2;
    wire [6:0]  term3;
    wire [6:0]  term4;
    wire [6:0]  term5;
    wire [6:0]  term6;
    wire [6:0]  term7;
    wire [11:0] error;

    assign level0 = {sym, 5'd0} - 7'd48;
    assign term1 = head_table[8*history[1:0] +: 8];
    assign term2 = tail_table[7*history[3:2] +: 7];
    assign term3 = tail_table[28 + 7*history[5:4] +: 7];
    assign term4 = tail_table[56 + 7*history[7:6] +: 7];
    assign term5 = tail_table[84 + 7*history[9:8] +: 7];
    assign term6 = tail_table[112 + 7*history[11:10] +: 7];
    assign term7 = tail_table[140 + 7*history[13:12] +: 7];
    assign error = $signed(y_hold) - $signed(level0) - $signed(term1) - $signed(term2) - $signed(term3) - $signed(term4) - $signed(term5) - $signed(term6) - $signed(term7);

    always @(posedge clk) begin
        if (!rst_n)
            err_valid <= 1'b0;
        else
            err_valid <= advance && report;
    end

    always @(posedge clk) begin
        if (advance && report)
            err_data <= {error[11], sign_hold};
    end

endmodule
