module teq_engine_pack (
    input  wire        clk,
    input  wire        step_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        advance,
    input  wire        valid,
    input  wire        extrinsic,
    input  wire [1:0]  cwords,
    input  wire [1:0]  sym,
    input  wire [5:0]  llr1,
    input  wire [5:0]  llr0,
    output wire        full,
    output wire        out_valid,
    output wire [5:0]  out_addr,
    output wire [63:0] out_data,
    output wire        out_cw_last,
    output wire        out_blk_last,
    input  wire        out_ready
);

    // net symbol count and word address within the pass
    reg  [7:0]   symbol;
    reg  [5:0]   address;
    reg  [179:0] group;
    reg  [61:0]  decisions;

    wire [11:0]  field;
    wire [1:0]   label;
    wire [3:0]   position;
    wire [4:0]   column;
    wire         block_end;
    wire         soft_push;
    wire         hard_push;
    wire         push;
    wire [63:0]  soft_word;
    wire [63:0]  hard_word;
    wire [71:0]  push_entry;

    assign field = {llr1, llr0};
    assign label = {sym[1], sym[1] ^ sym[0]};
    assign position = symbol[3:0];
    assign column = {!symbol[4], symbol[3:0]};
    assign block_end = symbol == {cwords, 6'b111111};

    assign soft_push = position == 4'd5 || position == 4'd10 || position == 4'd15;
    assign hard_push = column == 5'd31 || block_end;
    assign push = advance && valid && (extrinsic ? soft_push : hard_push);

    assign soft_word = (position == 4'd5) ? {field[3:0], group[59:0]} :
                       (position == 4'd10) ? {field[7:0], group[119:64]} :
                       {field, group[179:128]};
    assign hard_word = {2'b00, decisions} | ({62'd0, label} << {column, 1'b0});

    assign push_entry = extrinsic ? {1'b0, position == 4'd15 && symbol[5:4] == 2'd3, address, soft_word} :
                        {block_end, 1'b0, address, hard_word};

    always @(posedge clk) begin
        if (!rst_n) begin
            symbol <= 8'd0;
            address <= 6'd0;
        end else if (advance) begin
            if (!valid) begin
                symbol <= 8'd0;
                address <= extrinsic ? 6'd0 : 6'd48;
            end else begin
                symbol <= symbol + 8'd1;
                if (push)
                    address <= address + 6'd1;
            end
        end
    end

    // field registers, written only on steps
    // the low bits of fields 5 and 10 leave in the word they complete
    genvar k;
    generate
        for (k = 0; k < 15; k = k + 1) begin : gen_field
            if (k == 5) begin : gen_split5
                always @(posedge step_clk) begin
                    if (position == k)
                        group[71:64] <= field[11:4];
                end
            end else if (k == 10) begin : gen_split10
                always @(posedge step_clk) begin
                    if (position == k)
                        group[131:128] <= field[11:8];
                end
            end else begin : gen_whole
                always @(posedge step_clk) begin
                    if (position == k)
                        group[12*k +: 12] <= field;
                end
            end
        end
    endgenerate

    always @(posedge step_clk) begin
        if (!valid || hard_push)
            decisions <= 62'd0;
        else
            decisions <= hard_word[61:0];
    end

    // output buffer of four words
    reg  [71:0] entry0;
    reg  [71:0] entry1;
    reg  [71:0] entry2;
    reg  [71:0] entry3;
    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;
    reg  [2:0]  count;

    wire        pop;
    wire        buffer_clk;
    wire [71:0] head;

    assign pop = out_valid && out_ready;

    teq_clock_gate u_buffer_gate (
        .clk     (clk),
        .enable  (push || !rst_n),
        .scan_en (scan_en),
        .gclk    (buffer_clk)
    );

    always @(posedge buffer_clk) begin
        if (write_pointer == 2'd0)
            entry0 <= push_entry;
        if (write_pointer == 2'd1)
            entry1 <= push_entry;
        if (write_pointer == 2'd2)
            entry2 <= push_entry;
        if (write_pointer == 2'd3)
            entry3 <= push_entry;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 2'd1;
            if (pop)
                read_pointer <= read_pointer + 2'd1;
            count <= count + {2'd0, push} - {2'd0, pop};
        end
    end

    assign head = (read_pointer == 2'd0) ? entry0 :
                  (read_pointer == 2'd1) ? entry1 :
                  (read_pointer == 2'd2) ? entry2 : entry3;

    assign full = count == 3'd4;
    assign out_valid = count != 3'd0;
    assign out_data = head[63:0];
    assign out_addr = head[69:64];
    assign out_cw_last = head[70];
    assign out_blk_last = head[71];

endmodule
