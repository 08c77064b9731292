module teq_engine_priors (
    input  wire        clk,
    input  wire        step_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire        open,
    input  wire [1:0]  cwords,
    input  wire [3:0]  pri_ready,
    output wire        pri_req,
    output wire [5:0]  pri_addr,
    input  wire        pri_gnt,
    input  wire [63:0] pri_rdata,
    input  wire        active,
    input  wire        consume,
    output reg         group_valid,
    output reg  [35:0] cost
);

    // reader
    reg        reading;
    reg  [5:0] address;
    reg  [1:0] codeword;
    reg  [3:0] word;
    reg  [1:0] allocated;
    reg        return1;
    reg        return2;

    wire       grant;

    assign pri_req = open && reading && allocated != 2'd3 && pri_ready[codeword];
    assign pri_addr = address;
    assign grant = pri_req && pri_gnt;

    always @(posedge clk) begin
        if (!rst_n) begin
            reading <= 1'b0;
            address <= 6'd0;
            codeword <= 2'd0;
            word <= 4'd0;
        end else if (start) begin
            reading <= 1'b1;
            address <= 6'd0;
            codeword <= 2'd0;
            word <= 4'd0;
        end else if (grant) begin
            address <= address + 6'd1;
            if (word == 4'd11) begin
                word <= 4'd0;
                codeword <= codeword + 2'd1;
                if (codeword == cwords)
                    reading <= 1'b0;
            end else begin
                word <= word + 4'd1;
            end
        end
    end

    // next group assembled from three words, current group consumed
    reg  [191:0] next_group;
    reg  [191:0] group;
    reg  [1:0]   filled;
    reg  [3:0]   position;

    wire         transfer;
    wire         group_enable;
    wire         group_clk;

    assign transfer = filled == 2'd3 && (!group_valid || (consume && position == 4'd15));
    assign group_enable = return2 || transfer || !rst_n;

    teq_clock_gate u_group_gate (
        .clk     (clk),
        .enable  (group_enable),
        .scan_en (scan_en),
        .gclk    (group_clk)
    );

    always @(posedge group_clk) begin
        if (return2 && filled == 2'd0)
            next_group[63:0] <= pri_rdata;
        if (return2 && filled == 2'd1)
            next_group[127:64] <= pri_rdata;
        if (return2 && filled == 2'd2)
            next_group[191:128] <= pri_rdata;
        if (transfer)
            group <= next_group;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            return1 <= 1'b0;
            return2 <= 1'b0;
            allocated <= 2'd0;
            filled <= 2'd0;
            group_valid <= 1'b0;
            position <= 4'd0;
        end else begin
            return1 <= grant;
            return2 <= return1;
            if (start || transfer)
                allocated <= 2'd0;
            else if (grant)
                allocated <= allocated + 2'd1;
            if (start || transfer)
                filled <= 2'd0;
            else if (return2)
                filled <= filled + 2'd1;
            if (start)
                group_valid <= 1'b0;
            else if (transfer)
                group_valid <= 1'b1;
            else if (consume && position == 4'd15)
                group_valid <= 1'b0;
            if (start)
                position <= 4'd0;
            else if (consume)
                position <= position + 4'd1;
        end
    end

    // prior cost of each state
    wire [11:0] field;
    wire [5:0]  prior1;
    wire [5:0]  prior0;
    wire [5:0]  plus1;
    wire [5:0]  minus1;
    wire [5:0]  plus0;
    wire [5:0]  minus0;

    assign field = group[12*position +: 12];
    assign prior0 = field[5:0];
    assign prior1 = field[11:6];
    assign plus1 = prior1[5] ? 6'd0 : prior1;
    assign minus1 = prior1[5] ? -prior1 : 6'd0;
    assign plus0 = prior0[5] ? 6'd0 : prior0;
    assign minus0 = prior0[5] ? -prior0 : 6'd0;

    always @(posedge step_clk) begin
        if (active) begin
            cost[8:0] <= {{1'b0, minus1} + {1'b0, minus0}, 2'b00};
            cost[17:9] <= {{1'b0, minus1} + {1'b0, plus0}, 2'b00};
            cost[26:18] <= {{1'b0, plus1} + {1'b0, plus0}, 2'b00};
            cost[35:27] <= {{1'b0, plus1} + {1'b0, minus0}, 2'b00};
        end else begin
            cost <= 36'd0;
        end
    end

endmodule
