module teq_engine_samples (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         start,
    input  wire [1:0]   slot,
    input  wire [1:0]   cwords,
    input  wire         pass2,
    output wire         smp_req,
    output wire [5:0]   smp_addr,
    input  wire         smp_gnt,
    input  wire [127:0] smp_rdata,
    input  wire         load,
    input  wire         consume,
    output reg          beat_valid,
    output reg  [127:0] beat,
    output wire [7:0]   sample,
    output reg          slot_release
);

    // reader
    reg        reading;
    reg        second;
    reg  [4:0] beat_index;
    reg  [5:0] base;
    reg  [5:0] address;
    reg  [1:0] used;
    reg        return1;
    reg        return2;
    reg        final1;
    reg        final2;

    wire [4:0] last_beat;
    wire       grant;
    wire       last_read;

    assign last_beat = {cwords, 2'b01} + 5'd4;
    assign smp_req = reading && used != 2'd2;
    assign smp_addr = address;
    assign grant = smp_req && smp_gnt;
    assign last_read = beat_index == last_beat && (second || !pass2);

    always @(posedge clk) begin
        if (!rst_n) begin
            reading <= 1'b0;
            second <= 1'b0;
            beat_index <= 5'd0;
            base <= 6'd0;
            address <= 6'd0;
        end else if (start) begin
            reading <= 1'b1;
            second <= 1'b0;
            beat_index <= 5'd0;
            base <= {slot, 4'd0} + {3'd0, slot, 1'b0};
            address <= {slot, 4'd0} + {3'd0, slot, 1'b0};
        end else if (grant) begin
            if (beat_index == last_beat) begin
                beat_index <= 5'd0;
                address <= base;
                second <= 1'b1;
                if (last_read)
                    reading <= 1'b0;
            end else begin
                beat_index <= beat_index + 5'd1;
                address <= address + 6'd1;
            end
        end
    end

    // read data returns two cycles after the grant
    always @(posedge clk) begin
        if (!rst_n) begin
            return1 <= 1'b0;
            return2 <= 1'b0;
            final1 <= 1'b0;
            final2 <= 1'b0;
            slot_release <= 1'b0;
        end else begin
            return1 <= grant;
            return2 <= return1;
            final1 <= grant && last_read;
            final2 <= final1;
            slot_release <= final2;
        end
    end

    // prefetch buffer of two beats
    reg  [127:0] entry0;
    reg  [127:0] entry1;
    reg          write_pointer;
    reg          read_pointer;
    reg  [1:0]   count;
    reg  [3:0]   index;

    wire         refill;
    wire         buffer_enable;
    wire         buffer_clk;

    assign refill = count != 2'd0 && (!beat_valid || (consume && index == 4'd15));
    assign buffer_enable = return2 || refill || !rst_n;

    teq_clock_gate u_buffer_gate (
        .clk     (clk),
        .enable  (buffer_enable),
        .scan_en (scan_en),
        .gclk    (buffer_clk)
    );

    always @(posedge buffer_clk) begin
        if (return2 && !write_pointer)
            entry0 <= smp_rdata;
        if (return2 && write_pointer)
            entry1 <= smp_rdata;
        if (refill)
            beat <= read_pointer ? entry1 : entry0;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            count <= 2'd0;
            used <= 2'd0;
            beat_valid <= 1'b0;
            index <= 4'd0;
        end else begin
            if (return2)
                write_pointer <= !write_pointer;
            if (refill)
                read_pointer <= !read_pointer;
            count <= count + {1'b0, return2} - {1'b0, refill};
            used <= used + {1'b0, grant} - {1'b0, refill};
            if (refill)
                beat_valid <= 1'b1;
            else if (consume && index == 4'd15)
                beat_valid <= 1'b0;
            if (load)
                index <= 4'd15;
            else if (consume)
                index <= index + 4'd1;
        end
    end

    assign sample = beat[8*index +: 8];

endmodule
