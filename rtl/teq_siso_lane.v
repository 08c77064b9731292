module teq_siso_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire [63:0] in_data,
  input  wire [3:0]  in_tag,
  input  wire [2:0]  in_part,
  output reg         out_valid,
  output reg  [63:0] out_data,
  output reg  [3:0]  out_tag,
  output reg  [2:0]  out_part,
  output reg         fail,
  output wire        test_ready,
  output wire [27:0] test_next,
  output wire        decoding,
  output wire [767:0] window,
  input  wire [23:0] test_found
);

  integer i;
  genvar k;
  genvar a;
  genvar b;
  genvar j;
  genvar t;
  genvar g;

  // gated clocks of the per-word, decode and emit register groups
  wire word_clk;
  wire decode_clk;
  wire emit_clk;
  reg  word_valid;
  reg  decode_step;
  reg  emit_step;

  teq_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (word_valid),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  teq_clock_gate u_decode_gate (
    .clk     (clk),
    .enable  (decode_step),
    .scan_en (scan_en),
    .gclk    (decode_clk)
  );

  teq_clock_gate u_emit_gate (
    .clk     (clk),
    .enable  (emit_step),
    .scan_en (scan_en),
    .gclk    (emit_clk)
  );

  // input register and delay line. The prior of a plain bit depends only
  // on its sign, so the last two stages keep the odd bits, where every
  // field of a word has its sign.
  reg [63:0] line [0:11];
  reg [31:0] sign_line [0:1];

  always @(posedge clk) begin
    line[0] <= in_data;
    for (i = 1; i < 12; i = i + 1)
      line[i] <= line[i-1];
    for (i = 0; i < 32; i = i + 1) begin
      sign_line[0][i] <= line[11][2*i+1];
      sign_line[1][i] <= sign_line[0][i];
    end
  end

  // word position of the incoming beat
  reg [3:0] in_count;
  reg [1:0] in_group;
  reg [2:0] in_phase;
  reg [3:0] tag_in;
  reg [2:0] part_in;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_count <= 4'd0;
      in_group <= 2'd0;
      in_phase <= 3'b001;
    end else if (in_valid) begin
      in_count <= (in_count == 4'd11) ? 4'd0 : in_count + 4'd1;
      in_group <= (in_count == 4'd11) ? 2'd0 : in_group + {1'b0, in_phase[2]};
      in_phase <= (in_count == 4'd11) ? 3'b001 : {in_phase[1:0], in_phase[2]};
    end
  end

  always @(posedge clk) begin
    if (in_valid && in_count == 4'd11) begin
      tag_in <= in_tag;
      part_in <= in_part;
    end
  end

  // fields completed by the incoming beat, taken apart on the way in
  wire [71:0] in_window = {4'd0, in_data, line[0][63:60]};
  wire [71:0] in_slots = in_phase[0] ? (in_window >> 4) : in_phase[1] ? in_window : (in_window >> 2);
  wire [4:0]  in_base = in_phase[0] ? 5'd0 : in_phase[1] ? 5'd10 : 5'd21;

  wire [5:0]  slot_rel_next [0:10];
  wire [10:0] slot_sign_next;
  wire [6:0]  slot_index_next [0:10];

  generate
    for (k = 0; k < 11; k = k + 1) begin : g_slot
      wire [5:0] llr = in_slots[6*k+5:6*k];
      wire       used = (k < 10) || !in_phase[0];
      wire [4:0] slot_field = in_base + k;
      assign slot_sign_next[k] = llr[5] & used;
      assign slot_rel_next[k] = !used ? 6'd63 : llr[5] ? (~llr + 6'd1) : llr;
      assign slot_index_next[k] = {in_group, slot_field};
    end
  endgenerate

  reg [6:0] word_syndrome_next;
  reg       word_parity_next;

  always @(*) begin
    word_syndrome_next = 7'd0;
    word_parity_next = 1'b0;
    for (i = 0; i < 11; i = i + 1) begin
      if (slot_sign_next[i])
        word_syndrome_next = word_syndrome_next ^ slot_index_next[i];
      word_parity_next = word_parity_next ^ slot_sign_next[i];
    end
  end

  reg        word_first;
  reg        word_last;
  reg [1:0]  word_group;
  reg [2:0]  word_phase;
  reg [5:0]  slot_rel [0:10];
  reg [10:0] slot_sign;
  reg [6:0]  word_syndrome;
  reg        word_parity;

  always @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= in_valid;
  end

  always @(posedge clk) begin
    word_first <= (in_count == 4'd0);
    word_last <= (in_count == 4'd11);
    word_group <= in_group;
    word_phase <= in_phase;
    for (i = 0; i < 11; i = i + 1)
      slot_rel[i] <= slot_rel_next[i];
    slot_sign <= slot_sign_next;
    word_syndrome <= word_syndrome_next;
    word_parity <= word_parity_next;
  end

  // two least reliable bits so far, grouped by index order
  reg [5:0]  least_rel [0:1];
  reg [6:0]  least_index [0:1];
  reg [1:0]  least_sign;
  reg [6:0]  syndrome;
  reg        parity;
  reg [5:0]  rel_zero;
  reg        sign_zero;

  wire [5:0] cand_rel [0:12];
  wire [6:0] cand_index [0:12];
  wire [12:0] cand_sign;

  assign cand_rel[0] = word_first ? 6'd63 : least_rel[0];
  assign cand_rel[1] = word_first ? 6'd63 : least_rel[1];
  assign cand_index[0] = least_index[0];
  assign cand_index[1] = least_index[1];
  assign cand_sign[1:0] = least_sign;

  generate
    for (k = 0; k < 11; k = k + 1) begin : g_cand
      wire [4:0] field = (word_phase[0] ? 5'd0 : word_phase[1] ? 5'd10 : 5'd21) + k;
      assign cand_index[k+2] = {word_group, field};
      assign cand_rel[k+2] = slot_rel[k];
      assign cand_sign[k+2] = slot_sign[k];
    end
  endgenerate

  // order within groups, then across the group heads
  function beat;
    input [5:0] first;
    input [5:0] second;
    input       ahead;
    begin
      beat = ahead ? (first <= second) : (first < second);
    end
  endfunction

  // group 0 is the running pair, groups 1 to 3 hold slots 0-3, 4-7 and 8-10
  wire [5:0]  head_rel [0:3];
  wire [6:0]  head_index [0:3];
  wire [3:0]  head_sign;
  wire [5:0]  next_rel [0:3];
  wire [6:0]  next_index [0:3];
  wire [3:0]  next_sign;

  assign head_rel[0] = cand_rel[0];
  assign head_index[0] = cand_index[0];
  assign head_sign[0] = cand_sign[0];
  assign next_rel[0] = cand_rel[1];
  assign next_index[0] = cand_index[1];
  assign next_sign[0] = cand_sign[1];

  generate
    for (g = 1; g < 4; g = g + 1) begin : g_group
      localparam FIRST = 4 * g - 2;
      localparam SIZE = (g == 3) ? 3 : 4;
      wire [SIZE-1:0] top;
      wire [SIZE-1:0] runner;
      for (b = 0; b < SIZE; b = b + 1) begin : g_member
        wire [SIZE-1:0] beaten;
        for (a = 0; a < SIZE; a = a + 1) begin : g_other
          if (a == b) begin : g_self
            assign beaten[a] = 1'b0;
          end else begin : g_pair
            assign beaten[a] = beat(cand_rel[FIRST+a], cand_rel[FIRST+b], a < b);
          end
        end
        assign top[b] = (beaten == 0);
        assign runner[b] = (beaten != 0) && ((beaten & (beaten - 1'b1)) == 0);
      end
      reg [13:0] top_pick;
      reg [13:0] runner_pick;
      always @(*) begin
        top_pick = 14'd0;
        runner_pick = 14'd0;
        for (i = 0; i < SIZE; i = i + 1) begin
          top_pick = top_pick | ({14{top[i]}} & {cand_rel[FIRST+i], cand_index[FIRST+i], cand_sign[FIRST+i]});
          runner_pick = runner_pick | ({14{runner[i]}} & {cand_rel[FIRST+i], cand_index[FIRST+i], cand_sign[FIRST+i]});
        end
      end
      assign {head_rel[g], head_index[g], head_sign[g]} = top_pick;
      assign {next_rel[g], next_index[g], next_sign[g]} = runner_pick;
    end
  endgenerate

  wire [3:0] winner;
  wire [3:0] second_head;
  wire [15:0] next_wins;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_head
      wire [3:0] beaten;
      for (a = 0; a < 4; a = a + 1) begin : g_other
        if (a == b) begin : g_self
          assign beaten[a] = 1'b0;
          assign next_wins[4*a+b] = 1'b0;
        end else begin : g_pair
          assign beaten[a] = beat(head_rel[a], head_rel[b], a < b);
          assign next_wins[4*a+b] = beat(next_rel[a], head_rel[b], a < b);
        end
      end
      assign winner[b] = (beaten == 4'd0);
      assign second_head[b] = (beaten != 4'd0) && ((beaten & (beaten - 4'd1)) == 4'd0);
    end
  endgenerate

  wire take_next = |{winner[0] & |(second_head & next_wins[3:0]), winner[1] & |(second_head & next_wins[7:4]), winner[2] & |(second_head & next_wins[11:8]), winner[3] & |(second_head & next_wins[15:12])};

  reg [13:0] pick_first;
  reg [13:0] pick_runner;
  reg [13:0] pick_head;

  always @(*) begin
    pick_first = 14'd0;
    pick_runner = 14'd0;
    pick_head = 14'd0;
    for (i = 0; i < 4; i = i + 1) begin
      pick_first = pick_first | ({14{winner[i]}} & {head_rel[i], head_index[i], head_sign[i]});
      pick_runner = pick_runner | ({14{winner[i]}} & {next_rel[i], next_index[i], next_sign[i]});
      pick_head = pick_head | ({14{second_head[i]}} & {head_rel[i], head_index[i], head_sign[i]});
    end
  end

  wire [13:0] pick_second = take_next ? pick_runner : pick_head;

  // syndrome, parity and the syndrome bit itself
  wire [6:0] syndrome_next = word_first ? word_syndrome : syndrome ^ word_syndrome;
  wire       parity_next = word_first ? word_parity : parity ^ word_parity;

  reg [6:0] test_hold [1:3];

  wire [6:0] u1_next = pick_first[7:1];
  wire [6:0] u2_next = pick_second[7:1];

  always @(posedge word_clk) begin
    {least_rel[0], least_index[0], least_sign[0]} <= pick_first;
    {least_rel[1], least_index[1], least_sign[1]} <= pick_second;
    syndrome <= syndrome_next;
    test_hold[1] <= syndrome_next ^ u1_next;
    test_hold[2] <= syndrome_next ^ u2_next;
    test_hold[3] <= syndrome_next ^ u1_next ^ u2_next;
    parity <= parity_next;
    if (word_first) begin
      rel_zero <= slot_rel[0];
      sign_zero <= slot_sign[0];
    end
  end

  // decode, first cycle: test patterns and metrics

  always @(posedge clk) begin
    if (!rst_n) begin
      decode_step <= 1'b0;
      emit_step <= 1'b0;
    end else begin
      decode_step <= word_valid && word_last;
      emit_step <= decode_step;
    end
  end

  wire [6:0] u1 = least_index[0];
  wire [6:0] u2 = least_index[1];

  wire [6:0] test_syndrome [0:3];
  wire [5:0] test_llr [0:3];
  wire [3:0] test_moved;
  wire [3:0] test_parity;

  assign test_syndrome[0] = syndrome;
  assign test_syndrome[1] = test_hold[1];
  assign test_syndrome[2] = test_hold[2];
  assign test_syndrome[3] = test_hold[3];

  // the flipped bits are looked up by the shared lookup unit, which copies
  // the test positions and the codeword of the lane in its last word
  assign test_ready = word_valid && word_last;
  assign test_next = {syndrome_next ^ u1_next ^ u2_next, syndrome_next ^ u2_next, syndrome_next ^ u1_next, syndrome_next};
  assign decoding = decode_step;

  generate
    for (k = 0; k < 12; k = k + 1) begin : g_window
      assign window[64*k+63:64*k] = line[11-k];
    end
  endgenerate

  generate
    for (t = 0; t < 4; t = t + 1) begin : g_found
      assign test_llr[t] = test_found[6*t+5:6*t];
    end
  endgenerate

  generate
    for (t = 0; t < 4; t = t + 1) begin : g_test
      assign test_moved[t] = (test_syndrome[t] != 7'd0);
      assign test_parity[t] = parity ^ (t == 1 || t == 2) ^ test_moved[t];
    end
  endgenerate

  // special positions: bit 0, u1, u2 and the four syndrome flips
  wire [6:0] spot [0:6];
  wire [5:0] spot_llr [0:6];

  assign spot[0] = 7'd0;
  assign spot[1] = u1;
  assign spot[2] = u2;
  assign spot_llr[0] = sign_zero ? (~rel_zero + 6'd1) : rel_zero;
  assign spot_llr[1] = least_sign[0] ? (~least_rel[0] + 6'd1) : least_rel[0];
  assign spot_llr[2] = least_sign[1] ? (~least_rel[1] + 6'd1) : least_rel[1];

  generate
    for (t = 0; t < 4; t = t + 1) begin : g_spot
      assign spot[t+3] = test_syndrome[t];
      assign spot_llr[t+3] = test_llr[t];
    end
  endgenerate

  wire [3:0] flip [0:6];

  generate
    for (j = 0; j < 7; j = j + 1) begin : g_flip
      for (t = 0; t < 4; t = t + 1) begin : g_each
        assign flip[j][t] = ((t % 2 == 1) && spot[j] == u1) ^ ((t >= 2) && spot[j] == u2) ^ (test_moved[t] && spot[j] == test_syndrome[t]) ^ (test_parity[t] && spot[j] == 7'd0);
      end
    end
  endgenerate

  // metric terms, with the test positions compared through the syndrome
  wire same_zero = (syndrome == 7'd0);
  wire same_u1 = (syndrome == u1);
  wire same_u2 = (syndrome == u2);
  wire same_both = (syndrome == (u1 ^ u2));
  wire u1_zero = (u1 == 7'd0);
  wire u2_zero = (u2 == 7'd0);

  wire [3:0] moved = {!same_both, !same_u2, !same_u1, !same_zero};
  wire [3:0] at_u1 = {same_u2, same_both, same_zero, same_u1};
  wire [3:0] at_u2 = {same_u1, same_zero, same_both, same_u2};
  wire [3:0] odd = {4{parity}} ^ 4'b0110 ^ moved;
  wire [3:0] flip_u1 = 4'b1010 ^ (moved & at_u1) ^ (odd & {4{u1_zero}});
  wire [3:0] flip_u2 = 4'b1100 ^ (moved & at_u2) ^ (odd & {4{u2_zero}});
  wire [3:0] alone = moved & ~at_u1 & ~at_u2;
  wire [3:0] zero_alone = odd & {4{!u1_zero && !u2_zero}};

  // the looked-up bit enters as a ones' complement magnitude plus a carry,
  // to keep the absolute value off the lookup path
  wire [5:0] metric_late [0:3];
  wire [3:0] metric_carry;

  generate
    for (t = 0; t < 4; t = t + 1) begin : g_metric
      assign metric_late[t] = alone[t] ? (test_llr[t] ^ {6{test_llr[t][5]}}) : 6'd0;
      assign metric_carry[t] = alone[t] && test_llr[t][5];
    end
  endgenerate

  // pairwise order and saturated gaps
  reg [5:0]  metric_le;
  reg [4:0]  gap [0:15];
  reg [3:0]  spot_flip [0:6];
  reg [6:0]  spot_pos [0:6];
  reg [7:0]  spot_neg [0:6];
  reg [6:0]  spot_hard;

  wire [5:0]  metric_le_next;
  wire [79:0] gap_next;

  wire [15:0] below;

  assign metric_le_next[0] = !below[4*1+0];
  assign metric_le_next[1] = !below[4*2+0];
  assign metric_le_next[2] = !below[4*3+0];
  assign metric_le_next[3] = !below[4*2+1];
  assign metric_le_next[4] = !below[4*3+1];
  assign metric_le_next[5] = !below[4*3+2];

  generate
    for (a = 0; a < 4; a = a + 1) begin : g_gap_row
      for (b = 0; b < 4; b = b + 1) begin : g_gap_col
        wire       only_u1 = flip_u1[a] ^ flip_u1[b];
        wire       only_u2 = flip_u2[a] ^ flip_u2[b];
        wire       only_zero = zero_alone[a] ^ zero_alone[b];
        wire [8:0] term_u1 = {9{only_u1}} & ({3'd0, least_rel[0]} ^ {9{flip_u1[b]}});
        wire [8:0] term_u2 = {9{only_u2}} & ({3'd0, least_rel[1]} ^ {9{flip_u2[b]}});
        wire [8:0] term_zero = {9{only_zero}} & ({3'd0, rel_zero} ^ {9{zero_alone[b]}});
        wire [1:0] early_carries = {1'b0, only_u1 & flip_u1[b]} + {1'b0, only_u2 & flip_u2[b]} + {1'b0, only_zero & zero_alone[b]};
        wire [8:0] early_part = term_u1 + term_u2 + term_zero + {7'd0, early_carries};
        wire [8:0] diff = early_part + {3'd0, metric_late[a]} + ~{3'd0, metric_late[b]} + {7'd0, metric_carry[a]} + {8'd0, !metric_carry[b]};
        assign below[4*a+b] = diff[8];
        assign gap_next[5*(4*a+b)+4:5*(4*a+b)] = diff[8] ? 5'd0 : (diff[7:5] != 3'd0) ? 5'd31 : diff[4:0];
      end
    end
  endgenerate

  always @(posedge decode_clk) begin
    metric_le <= metric_le_next;
    for (i = 0; i < 16; i = i + 1)
      gap[i] <= gap_next[5*i+:5];
    for (i = 0; i < 7; i = i + 1) begin
      spot_flip[i] <= flip[i];
      spot_pos[i] <= spot[i];
      spot_neg[i] <= -{{2{spot_llr[i][5]}}, spot_llr[i]};
      spot_hard[i] <= spot_llr[i][5];
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      fail <= 1'b0;
    else
      fail <= decode_step && (syndrome != 7'd0 || parity);
  end

  // decode, second cycle: decision and soft values of the special bits
  wire [15:0] beats;

  assign beats[0] = 1'b0;
  assign beats[1] = metric_le[0];
  assign beats[2] = metric_le[1];
  assign beats[3] = metric_le[2];
  assign beats[4] = !metric_le[0];
  assign beats[5] = 1'b0;
  assign beats[6] = metric_le[3];
  assign beats[7] = metric_le[4];
  assign beats[8] = !metric_le[1];
  assign beats[9] = !metric_le[3];
  assign beats[10] = 1'b0;
  assign beats[11] = metric_le[5];
  assign beats[12] = !metric_le[2];
  assign beats[13] = !metric_le[4];
  assign beats[14] = !metric_le[5];
  assign beats[15] = 1'b0;

  wire [3:0] decided;

  generate
    for (t = 0; t < 4; t = t + 1) begin : g_decide
      assign decided[t] = (beats[4*t+0] || t == 0) && (beats[4*t+1] || t == 1) && (beats[4*t+2] || t == 2) && (beats[4*t+3] || t == 3);
    end
  endgenerate

  reg [4:0] delta [0:3];

  always @(*) begin
    for (i = 0; i < 4; i = i + 1)
      delta[i] = ({5{decided[0]}} & gap[4*i+0]) | ({5{decided[1]}} & gap[4*i+1]) | ({5{decided[2]}} & gap[4*i+2]) | ({5{decided[3]}} & gap[4*i+3]);
  end

  wire [5:0] spot_prior [0:6];

  generate
    for (j = 0; j < 7; j = j + 1) begin : g_soft
      wire       flip_d = |(decided & spot_flip[j]);
      wire [3:0] differ = spot_flip[j] ^ {4{flip_d}};
      wire [3:0] nearest;
      for (t = 0; t < 4; t = t + 1) begin : g_near
        assign nearest[t] = differ[t] && (!differ[0] || beats[4*t+0] || t == 0) && (!differ[1] || beats[4*t+1] || t == 1) && (!differ[2] || beats[4*t+2] || t == 2) && (!differ[3] || beats[4*t+3] || t == 3);
      end
      wire [4:0] nearest_gap = ({5{nearest[0]}} & delta[0]) | ({5{nearest[1]}} & delta[1]) | ({5{nearest[2]}} & delta[2]) | ({5{nearest[3]}} & delta[3]);
      wire       bit_one = spot_hard[j] ^ flip_d;
      wire [7:0] excess = spot_neg[j] + ({8{bit_one}} ^ {3'd0, nearest_gap}) + {7'd0, bit_one};
      wire [7:0] half = {excess[7], excess[7:1]};
      wire [5:0] fixed = bit_one ? 6'h38 : 6'h08;
      wire [5:0] clipped = (half == 8'he0) ? 6'h21 : half[5:0];
      assign spot_prior[j] = (differ == 4'd0) ? fixed : clipped;
    end
  endgenerate

  // prior words out
  reg        out_busy;
  reg [3:0]  out_count;
  reg [5:0]  prior_hold [0:6];

  always @(posedge clk) begin
    if (!rst_n) begin
      out_busy <= 1'b0;
      out_count <= 4'd0;
    end else begin
      out_busy <= decode_step || (out_busy && out_count != 4'd11);
      out_count <= decode_step ? 4'd0 : out_count + 4'd1;
    end
  end

  always @(posedge emit_clk) begin
    for (i = 0; i < 7; i = i + 1)
      prior_hold[i] <= spot_prior[i];
  end

  // special bits of the next word, found a cycle ahead
  reg [3:0] next_count;
  reg [1:0] next_group;
  reg [2:0] next_phase;

  always @(*) begin
    next_count = decode_step ? 4'd0 : out_count + 4'd1;
    case (next_count)
      4'd0, 4'd1, 4'd2: next_group = 2'd0;
      4'd3, 4'd4, 4'd5: next_group = 2'd1;
      4'd6, 4'd7, 4'd8: next_group = 2'd2;
      default:          next_group = 2'd3;
    endcase
    case (next_count)
      4'd0, 4'd3, 4'd6, 4'd9:  next_phase = 3'b001;
      4'd1, 4'd4, 4'd7, 4'd10: next_phase = 3'b010;
      default:                 next_phase = 3'b100;
    endcase
  end

  wire [4:0] next_base = next_phase[0] ? 5'd0 : next_phase[1] ? 5'd10 : 5'd21;
  wire [83:0] hit_next;

  generate
    for (k = 0; k < 12; k = k + 1) begin : g_next
      wire [4:0] next_field = next_base + k;
      for (j = 0; j < 7; j = j + 1) begin : g_spot
        assign hit_next[7*k+j] = decode_step ? (spot[j] == k) : (spot_pos[j] == {next_group, next_field});
      end
    end
  endgenerate

  reg [83:0] hit_hold;
  reg [2:0]  out_phase;

  always @(posedge clk) begin
    hit_hold <= hit_next;
    out_phase <= next_phase;
  end

  // signs in place, other bits of the window are never used
  reg [63:0] sign_word;
  reg [3:0]  sign_next;

  always @(*) begin
    sign_word = 64'd0;
    for (i = 0; i < 32; i = i + 1)
      sign_word[2*i+1] = sign_line[1][i];
    sign_next = {sign_line[0][1], 1'b0, sign_line[0][0], 1'b0};
  end

  wire [71:0] out_window = {sign_next, sign_word, 4'd0};
  wire [71:0] out_slots = out_phase[0] ? (out_window >> 4) : out_phase[1] ? out_window : (out_window >> 2);
  wire [71:0] out_priors;

  generate
    for (k = 0; k < 12; k = k + 1) begin : g_out
      wire [5:0] llr = out_slots[6*k+5:6*k];
      wire [5:0] plain = llr[5] ? 6'h38 : 6'h08;
      wire [6:0] hit = hit_hold[7*k+6:7*k];
      wire [5:0] chosen [0:6];
      for (j = 0; j < 7; j = j + 1) begin : g_hit
        assign chosen[j] = {6{hit[j]}} & (emit_step ? spot_prior[j] : prior_hold[j]);
      end
      wire [5:0] special = chosen[0] | chosen[1] | chosen[2] | chosen[3] | chosen[4] | chosen[5] | chosen[6];
      assign out_priors[6*k+5:6*k] = (hit != 7'd0) ? special : plain;
    end
  endgenerate

  wire [63:0] out_word = out_phase[0] ? out_priors[63:0] : out_phase[1] ? out_priors[67:4] : out_priors[65:2];

  always @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= out_busy;
  end

  always @(posedge clk)
    out_data <= out_word;

  // the next codeword's tag arrives with its last word, at least 12
  // cycles later
  always @(posedge emit_clk) begin
    out_tag <= tag_in;
    out_part <= part_in;
  end

endmodule
