module teq_trellis_core (
    input  wire         clk,
    input  wire         acs_on,
    input  wire [4:0]   warm,
    input  wire [9:0]   y,
    input  wire [35:0]  cost,
    input  wire [31:0]  head_table,
    input  wire [167:0] tail_table,
    output reg  [1:0]   out_sym,
    output reg  [5:0]   out_llr1,
    output reg  [5:0]   out_llr0
);

    // decisions, path metrics and survivors, state s in slice s
    reg  [7:0]   dec1;
    reg  [7:0]   dec2;
    reg  [47:0]  pm;
    reg  [47:0]  pm2;
    reg  [71:0]  sym;
    reg  [359:0] rel;
    reg  [35:0]  pre_tail;

    // branch metric pipeline
    reg  [159:0] tail;
    reg  [43:0]  head;
    reg  [511:0] bmc;

    reg  [1:0]   best;

    genvar s;
    genvar p;
    genvar q;
    genvar r;
    genvar j;

    // tables of G(k) L(a), 7 bits an entry
    function [6:0] tail_term;
        input [167:0] table_bits;
        input integer k;
        input [1:0] a;
        begin
            tail_term = table_bits[28*(k-2) + 7*a +: 7];
        end
    endfunction

    // candidate tails, state q reached from r
    generate
        for (q = 0; q < 4; q = q + 1) begin : gen_tail_q
            for (r = 0; r < 4; r = r + 1) begin : gen_tail_r
                wire [6:0] term2;
                wire [6:0] term3;
                wire [8:0] older;
                assign term2 = warm[0] ? tail_term(tail_table, 2, q) : 7'd0;
                assign term3 = warm[1] ? tail_term(tail_table, 3, r) : 7'd0;
                assign older = pre_tail[9*dec1[2*r +: 2] +: 9];
                always @(posedge clk) begin
                    tail[10*(4*q+r) +: 10] <= $signed(term2) + $signed(term3) + $signed(older);
                end
            end
        end
    endgenerate

    // sample less the previous symbol
    generate
        for (p = 0; p < 4; p = p + 1) begin : gen_head
            always @(posedge clk) begin
                head[11*p +: 11] <= $signed(y) - $signed(head_table[8*p +: 8]);
            end
        end
    endgenerate

    // branch metric candidates; the current symbol moves z by a multiple
    // of 16, so the four states share the low nibble b of z = 16a + b and
    // floor(z^2 / 16) = 16a^2 + 2ab + floor(b^2 / 16)
    wire [39:0] tail_sel;

    generate
        for (q = 0; q < 4; q = q + 1) begin : gen_tail_sel
            assign tail_sel[10*q +: 10] = tail[10*(4*q + dec1[2*q +: 2]) +: 10];
        end
        for (p = 0; p < 4; p = p + 1) begin : gen_bm_p
            for (q = 0; q < 4; q = q + 1) begin : gen_bm_q
                wire [10:0] u;
                wire [3:0]  nibble;
                wire [7:0]  nibble_square;
                assign u = $signed(head[11*p +: 11]) - $signed(tail_sel[10*q +: 10]);
                assign nibble = u[3:0];
                assign nibble_square = nibble * nibble;
                for (s = 0; s < 4; s = s + 1) begin : gen_bm_s
                    wire [6:0] high;
                    wire [2:0] a;
                    wire [5:0] a_square;
                    wire [7:0] a_nibble;
                    wire [9:0] metric;
                    wire       clip;
                    assign high = $signed(u[10:4]) + 3 - 2 * s;
                    assign a = high[2:0];
                    assign a_square = $signed(a) * $signed(a);
                    assign a_nibble = $signed(a) * $signed({1'b0, nibble});
                    assign metric = {a_square, 4'd0} + {a_nibble[7], a_nibble, 1'b0} + {6'd0, nibble_square[7:4]};
                    assign clip = ($signed(high) > 7'sd3) || ($signed(high) < -7'sd4) || (high == 7'h7c && nibble == 4'd0);
                    always @(posedge clk) begin
                        bmc[8*(16*s + 4*p + q) +: 8] <= clip ? 8'd248 : metric[7:0];
                    end
                end
            end
        end
    endgenerate

    // add, compare, select
    generate
        for (s = 0; s < 4; s = s + 1) begin : gen_acs
            wire [31:0] bm;
            wire [47:0] metric;
            wire [11:0] gap01;
            wire [11:0] gap02;
            wire [11:0] gap03;
            wire [11:0] gap12;
            wire [11:0] gap13;
            wire [11:0] gap23;
            wire        win01;
            wire        win02;
            wire        win03;
            wire        win12;
            wire        win13;
            wire        win23;
            wire [3:0]  first;
            wire [3:0]  second;
            wire [11:0] metric1;
            wire [11:0] metric2;
            wire [8:0]  cost_s;

            assign cost_s = cost[9*s +: 9];

            for (p = 0; p < 4; p = p + 1) begin : gen_add
                assign bm[8*p +: 8] = bmc[8*(16*s + 4*p + dec1[2*p +: 2]) +: 8];
                assign metric[12*p +: 12] = pm[12*p +: 12] + bm[8*p +: 8] + cost_s;
            end

            // the prior cost is common to the four candidates, so the
            // comparisons leave it out
            assign gap01 = pm[23:12] + bm[15:8] - pm[11:0] - bm[7:0];
            assign gap02 = pm[35:24] + bm[23:16] - pm[11:0] - bm[7:0];
            assign gap03 = pm[47:36] + bm[31:24] - pm[11:0] - bm[7:0];
            assign gap12 = pm[35:24] + bm[23:16] - pm[23:12] - bm[15:8];
            assign gap13 = pm[47:36] + bm[31:24] - pm[23:12] - bm[15:8];
            assign gap23 = pm[47:36] + bm[31:24] - pm[35:24] - bm[23:16];

            assign win01 = !gap01[11];
            assign win02 = !gap02[11];
            assign win03 = !gap03[11];
            assign win12 = !gap12[11];
            assign win13 = !gap13[11];
            assign win23 = !gap23[11];

            assign first[0] = win01 & win02 & win03;
            assign first[1] = !win01 & win12 & win13;
            assign first[2] = !win02 & !win12 & win23;
            assign first[3] = !win03 & !win13 & !win23;

            assign second[0] = ({1'b0, !win01} + {1'b0, !win02} + {1'b0, !win03}) == 2'd1;
            assign second[1] = ({1'b0, win01} + {1'b0, !win12} + {1'b0, !win13}) == 2'd1;
            assign second[2] = ({1'b0, win02} + {1'b0, win12} + {1'b0, !win23}) == 2'd1;
            assign second[3] = ({1'b0, win03} + {1'b0, win13} + {1'b0, win23}) == 2'd1;

            assign metric1 = ({12{first[0]}} & metric[11:0]) | ({12{first[1]}} & metric[23:12]) | ({12{first[2]}} & metric[35:24]) | ({12{first[3]}} & metric[47:36]);
            assign metric2 = ({12{second[0]}} & metric[11:0]) | ({12{second[1]}} & metric[23:12]) | ({12{second[2]}} & metric[35:24]) | ({12{second[3]}} & metric[47:36]);

            always @(posedge clk) begin
                if (acs_on) begin
                    pm[12*s +: 12] <= metric1;
                    pm2[12*s +: 12] <= metric2;
                    dec1[2*s +: 2] <= {first[2] | first[3], first[1] | first[3]};
                    dec2[2*s +: 2] <= {second[2] | second[3], second[1] | second[3]};
                end else begin
                    pm[12*s +: 12] <= 12'd0;
                    pm2[12*s +: 12] <= 12'd0;
                    dec1[2*s +: 2] <= 2'd0;
                    dec2[2*s +: 2] <= 2'd0;
                end
            end
        end
    endgenerate

    // survivor and reliability update, one step behind the decisions
    generate
        for (s = 0; s < 4; s = s + 1) begin : gen_survivor
            wire [11:0] spread;
            wire [4:0]  delta;
            wire [1:0]  win1;
            wire [1:0]  win2;
            wire [17:0] sym1;
            wire [17:0] sym2;
            wire [89:0] rel1;
            wire [17:0] sym_next;
            wire [89:0] rel_next;

            assign spread = pm2[12*s +: 12] - pm[12*s +: 12];
            assign delta = (spread[11:7] != 5'd0) ? 5'd31 : spread[6:2];
            assign win1 = dec1[2*s +: 2];
            assign win2 = dec2[2*s +: 2];
            assign sym1 = sym[18*win1 +: 18];
            assign sym2 = sym[18*win2 +: 18];
            assign rel1 = rel[90*win1 +: 90];

            assign sym_next[1:0] = win1;
            assign rel_next[9:5] = (win1[1] ^ win2[1]) ? delta : 5'd31;
            assign rel_next[4:0] = (win1[1] ^ win1[0] ^ win2[1] ^ win2[0]) ? delta : 5'd31;

            for (j = 2; j < 10; j = j + 1) begin : gen_entry
                wire [1:0] a1;
                wire [1:0] a2;
                wire [4:0] r1;
                wire [4:0] r0;
                wire       flip1;
                wire       flip0;
                assign a1 = sym1[2*(j-2) +: 2];
                assign a2 = sym2[2*(j-2) +: 2];
                assign r0 = rel1[10*(j-2) +: 5];
                assign r1 = rel1[10*(j-2) + 5 +: 5];
                assign flip1 = a1[1] ^ a2[1];
                assign flip0 = a1[1] ^ a1[0] ^ a2[1] ^ a2[0];
                assign sym_next[2*(j-1) +: 2] = a1;
                assign rel_next[10*(j-1) + 5 +: 5] = (flip1 && delta < r1) ? delta : r1;
                assign rel_next[10*(j-1) +: 5] = (flip0 && delta < r0) ? delta : r0;
            end

            // tail terms of G4 to G7 over the new survivor, masked as they
            // will be in the next cycle where they are used
            wire [6:0] term4;
            wire [6:0] term5;
            wire [6:0] term6;
            wire [6:0] term7;
            assign term4 = warm[1] ? tail_term(tail_table, 4, s) : 7'd0;
            assign term5 = warm[2] ? tail_term(tail_table, 5, sym_next[1:0]) : 7'd0;
            assign term6 = warm[3] ? tail_term(tail_table, 6, sym_next[3:2]) : 7'd0;
            assign term7 = warm[4] ? tail_term(tail_table, 7, sym_next[5:4]) : 7'd0;

            always @(posedge clk) begin
                sym[18*s +: 18] <= sym_next;
                rel[90*s +: 90] <= rel_next;
                pre_tail[9*s +: 9] <= $signed(term4) + $signed(term5) + $signed(term6) + $signed(term7);
            end
        end
    endgenerate

    // best state, lowest index on ties
    wire [11:0] lead01;
    wire [11:0] lead02;
    wire [11:0] lead03;
    wire [11:0] lead12;
    wire [11:0] lead13;
    wire [11:0] lead23;

    assign lead01 = pm[23:12] - pm[11:0];
    assign lead02 = pm[35:24] - pm[11:0];
    assign lead03 = pm[47:36] - pm[11:0];
    assign lead12 = pm[35:24] - pm[23:12];
    assign lead13 = pm[47:36] - pm[23:12];
    assign lead23 = pm[47:36] - pm[35:24];

    always @(posedge clk) begin
        if (!lead01[11] && !lead02[11] && !lead03[11])
            best <= 2'd0;
        else if (!lead12[11] && !lead13[11])
            best <= 2'd1;
        else if (!lead23[11])
            best <= 2'd2;
        else
            best <= 2'd3;
    end

    // decision and its bit reliabilities
    wire [1:0] final_sym;
    wire [4:0] final_rel1;
    wire [4:0] final_rel0;
    wire       final_bit1;
    wire       final_bit0;

    assign final_sym = sym[18*best + 16 +: 2];
    assign final_rel0 = rel[90*best + 80 +: 5];
    assign final_rel1 = rel[90*best + 85 +: 5];
    assign final_bit1 = final_sym[1];
    assign final_bit0 = final_sym[1] ^ final_sym[0];

    always @(posedge clk) begin
        out_sym <= final_sym;
        out_llr1 <= final_bit1 ? -{1'b0, final_rel1} : {1'b0, final_rel1};
        out_llr0 <= final_bit0 ? -{1'b0, final_rel0} : {1'b0, final_rel0};
    end

endmodule
