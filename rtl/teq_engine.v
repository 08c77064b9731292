module teq_engine #(
    parameter ENGINE_ID = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         job_valid,
    input  wire [1:0]   job_slot,
    input  wire [1:0]   job_cwords,
    input  wire         job_pass2,
    output reg          job_take,
    input  wire [119:0] taps,
    input  wire [35:0]  target,
    output wire         smp_req,
    output wire [5:0]   smp_addr,
    input  wire         smp_gnt,
    input  wire [127:0] smp_rdata,
    input  wire [3:0]   pri_ready,
    output wire         pri_req,
    output wire [5:0]   pri_addr,
    input  wire         pri_gnt,
    input  wire [63:0]  pri_rdata,
    output wire         out_valid,
    output wire [5:0]   out_addr,
    output wire [63:0]  out_data,
    output wire         out_cw_last,
    output wire         out_blk_last,
    input  wire         out_ready,
    output wire         slot_release,
    output wire         err_valid,
    output wire [15:0]  err_data,
    output wire         stall_pri,
    output wire         stall_smp
);

    // job and pass state
    reg        busy;
    reg        second_pass;
    reg  [1:0] cwords;
    reg        pass2;
    reg  [8:0] tick;
    reg        prior_open;

    // step flags, valid for the current tick
    reg        load;
    reg        front_on;
    reg  [4:0] warm;
    reg        acs_on;
    reg        prior_on;
    reg        out_on;
    reg        take_sign;
    reg        take_y;
    reg        report;
    reg        last;

    wire       take;
    wire       beat_valid;
    wire       group_valid;
    wire       out_full;
    wire       advance;

    assign take = !busy && job_valid;
    assign advance = busy && (!front_on || beat_valid) && (!prior_on || group_valid) && !out_full;
    assign stall_smp = busy && front_on && !beat_valid;
    assign stall_pri = busy && prior_on && !group_valid;

    // next tick and its flags
    wire [8:0] tick_next;
    wire       second_next;
    wire [8:0] size;

    assign size = {cwords, 6'd0} + 9'd64;
    assign tick_next = (take || last) ? 9'd0 : tick + 9'd1;
    assign second_next = take ? 1'b0 : (last ? 1'b1 : second_pass);

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            second_pass <= 1'b0;
            cwords <= 2'd0;
            pass2 <= 1'b0;
            tick <= 9'd0;
            job_take <= 1'b0;
        end else begin
            job_take <= take;
            if (take) begin
                busy <= 1'b1;
                second_pass <= 1'b0;
                cwords <= job_cwords;
                pass2 <= job_pass2;
                tick <= 9'd0;
            end else if (advance) begin
                tick <= tick_next;
                second_pass <= second_next;
                if (last && (second_pass || !pass2))
                    busy <= 1'b0;
            end
        end
    end

    // flags from the next tick; the block size is taken from the job
    // inputs at the take because cwords is written in the same cycle
    wire [8:0] flag_size;

    assign flag_size = take ? {job_cwords, 6'd0} + 9'd64 : size;

    always @(posedge clk) begin
        if (!rst_n) begin
            load <= 1'b0;
            front_on <= 1'b0;
            warm <= 5'd0;
            acs_on <= 1'b0;
            prior_on <= 1'b0;
            out_on <= 1'b0;
            take_sign <= 1'b0;
            take_y <= 1'b0;
            report <= 1'b0;
            last <= 1'b0;
        end else if (take || advance) begin
            load <= tick_next == 9'd0;
            front_on <= tick_next <= flag_size + 9'd17;
            warm[0] <= tick_next >= 9'd6;
            warm[1] <= tick_next >= 9'd7;
            warm[2] <= tick_next >= 9'd8;
            warm[3] <= tick_next >= 9'd9;
            warm[4] <= tick_next >= 9'd10;
            acs_on <= tick_next >= 9'd6;
            prior_on <= second_next && tick_next >= 9'd14 && tick_next <= flag_size + 9'd13;
            out_on <= tick_next >= 9'd27;
            take_sign <= tick_next[4:0] == 5'd18;
            take_y <= tick_next[4:0] == 5'd21;
            report <= !second_next && tick_next[4:0] == 5'd3 && tick_next >= 9'd35 && tick_next <= flag_size + 9'd3;
            last <= tick_next == flag_size + 9'd26;
        end
    end

    // priors may be fetched once pass one is well under way, long after
    // the soft store has cleared the ready bits of the previous block
    always @(posedge clk) begin
        if (!rst_n)
            prior_open <= 1'b0;
        else if (take)
            prior_open <= 1'b0;
        else if (busy && pass2 && (tick[5] || second_pass))
            prior_open <= 1'b1;
    end

    // clock gates
    wire hold_clk;
    wire step_clk;

    teq_clock_gate u_hold_gate (
        .clk     (clk),
        .enable  (take || !rst_n),
        .scan_en (scan_en),
        .gclk    (hold_clk)
    );

    teq_clock_gate u_step_gate (
        .clk     (clk),
        .enable  (advance || !rst_n),
        .scan_en (scan_en),
        .gclk    (step_clk)
    );

    // taps and target held for the block
    reg  [119:0] tap_hold;
    reg  [31:0]  head_table;
    reg  [167:0] tail_table;

    wire [7:0]   gain1;
    wire [7:0]   gain1_triple;

    assign gain1 = {{2{target[5]}}, target[5:0]};
    assign gain1_triple = {gain1[6:0], 1'b0} + gain1;

    always @(posedge hold_clk) begin
        tap_hold <= taps;
        head_table <= {gain1_triple, gain1, -gain1, -gain1_triple};
    end

    genvar m;
    generate
        for (m = 0; m < 6; m = m + 1) begin : gen_tail_table
            wire [6:0] gain;
            wire [6:0] gain_triple;
            assign gain = {{2{target[5*m+10]}}, target[5*m+6 +: 5]};
            assign gain_triple = {gain[5:0], 1'b0} + gain;
            always @(posedge hold_clk) begin
                tail_table[28*m +: 28] <= {gain_triple, gain, -gain, -gain_triple};
            end
        end
    endgenerate

    // samples
    wire [127:0] beat;
    wire [7:0]   sample;

    teq_engine_samples u_samples (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .start        (take),
        .slot         (job_slot),
        .cwords       (cwords),
        .pass2        (pass2),
        .smp_req      (smp_req),
        .smp_addr     (smp_addr),
        .smp_gnt      (smp_gnt),
        .smp_rdata    (smp_rdata),
        .load         (advance && load),
        .consume      (advance && front_on && !load),
        .beat_valid   (beat_valid),
        .beat         (beat),
        .sample       (sample),
        .slot_release (slot_release)
    );

    // priors
    wire [35:0] cost;

    teq_engine_priors u_priors (
        .clk         (clk),
        .step_clk    (step_clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .start       (take),
        .open        (prior_open),
        .cwords      (cwords),
        .pri_ready   (pri_ready),
        .pri_req     (pri_req),
        .pri_addr    (pri_addr),
        .pri_gnt     (pri_gnt),
        .pri_rdata   (pri_rdata),
        .active      (prior_on),
        .consume     (advance && prior_on),
        .group_valid (group_valid),
        .cost        (cost)
    );

    // prefilter
    wire [14:0] window_sign;
    wire [9:0]  y;

    teq_prefilter_lane u_lane (
        .clk         (step_clk),
        .load        (load),
        .beat        (beat),
        .sample      (sample),
        .taps        (tap_hold),
        .window_sign (window_sign),
        .y           (y)
    );

    // detector
    wire [1:0] sym;
    wire [5:0] llr1;
    wire [5:0] llr0;

    teq_trellis_core u_trellis (
        .clk        (step_clk),
        .acs_on     (acs_on),
        .warm       (warm),
        .y          (y),
        .cost       (cost),
        .head_table (head_table),
        .tail_table (tail_table),
        .out_sym    (sym),
        .out_llr1   (llr1),
        .out_llr0   (llr0)
    );

    // output words
    teq_engine_pack u_pack (
        .clk          (clk),
        .step_clk     (step_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .advance      (advance),
        .valid        (out_on),
        .extrinsic    (pass2 && !second_pass),
        .cwords       (cwords),
        .sym          (sym),
        .llr1         (llr1),
        .llr0         (llr0),
        .full         (out_full),
        .out_valid    (out_valid),
        .out_addr     (out_addr),
        .out_data     (out_data),
        .out_cw_last  (out_cw_last),
        .out_blk_last (out_blk_last),
        .out_ready    (out_ready)
    );

    // error reports from engine 0 only
    generate
        if (ENGINE_ID == 0) begin : gen_report
            teq_engine_report u_report (
                .clk         (clk),
                .step_clk    (step_clk),
                .rst_n       (rst_n),
                .advance     (advance),
                .take_sign   (take_sign),
                .take_y      (take_y),
                .report      (report),
                .window_sign (window_sign),
                .y           (y),
                .sym         (sym),
                .head_table  (head_table),
                .tail_table  (tail_table),
                .err_valid   (err_valid),
                .err_data    (err_data)
            );
        end else begin : gen_no_report
            assign err_valid = 1'b0;
            assign err_data = 16'd0;
        end
    endgenerate

endmodule
