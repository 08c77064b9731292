module teq_prefilter_lane (
    input  wire         clk,
    input  wire         load,
    input  wire [127:0] beat,
    input  wire [7:0]   sample,
    input  wire [119:0] taps,
    output wire [14:0]  window_sign,
    output reg  [9:0]   y
);

    reg  [119:0] window;
    reg  [239:0] product;
    reg  [18:0]  part0;
    reg  [18:0]  part1;
    reg  [18:0]  part2;

    wire [119:0] beat_reversed;
    wire [20:0]  total;
    wire [15:0]  scaled;

    genvar k;

    // sample window, x(n+7-k) in entry k
    generate
        for (k = 0; k < 15; k = k + 1) begin : gen_window
            assign beat_reversed[8*k +: 8] = beat[8*(14-k) +: 8];
            assign window_sign[k] = window[8*k + 7];
        end
    endgenerate

    always @(posedge clk) begin
        if (load)
            window <= beat_reversed;
        else
            window <= {window[111:0], sample};
    end

    // tap products
    generate
        for (k = 0; k < 15; k = k + 1) begin : gen_product
            always @(posedge clk) begin
                product[16*k +: 16] <= $signed(taps[8*k +: 8]) * $signed(window[8*k +: 8]);
            end
        end
    endgenerate

    // partial sums of five products
    always @(posedge clk) begin
        part0 <= $signed(product[15:0]) + $signed(product[31:16]) + $signed(product[47:32]) + $signed(product[63:48]) + $signed(product[79:64]);
        part1 <= $signed(product[95:80]) + $signed(product[111:96]) + $signed(product[127:112]) + $signed(product[143:128]) + $signed(product[159:144]);
        part2 <= $signed(product[175:160]) + $signed(product[191:176]) + $signed(product[207:192]) + $signed(product[223:208]) + $signed(product[239:224]);
    end

    // scale by 1/32 and saturate
    assign total = $signed(part0) + $signed(part1) + $signed(part2);
    assign scaled = total[20:5];

    always @(posedge clk) begin
        if ($signed(scaled) > 16'sd511)
            y <= 10'd511;
        else if ($signed(scaled) < -16'sd512)
            y <= 10'h200;
        else
            y <= scaled[9:0];
    end

endmodule
