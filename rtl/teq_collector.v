module teq_collector (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        ord_push,
  input  wire        ord_erase,
  input  wire [3:0]  ord_last,
  input  wire [2:0]  ord_part,
  input  wire [7:0]  dcs_ready,
  input  wire        dcs_valid,
  input  wire [63:0] dcs_data,
  output reg  [7:0]  dcs_take,
  input  wire        reply_valid,
  input  wire [21:0] reply_data,
  output reg         reply_sent,
  output reg         ev_delivered,
  output reg  [31:0] dec_data,
  output reg  [1:0]  dec_type,
  output reg         dec_valid
);

  integer k;
  genvar e;

  // inputs from the spine
  reg        fate_valid;
  reg        fate_erase;
  reg [3:0]  fate_last;
  reg [2:0]  fate_part;
  reg [7:0]  ready;
  reg        word_valid;
  reg [63:0] word_data;
  reg        reply_in;
  reg [21:0] reply_word;

  always @(posedge clk) begin
    if (!rst_n) begin
      fate_valid <= 1'b0;
      ready <= 8'd0;
      word_valid <= 1'b0;
      reply_in <= 1'b0;
    end else begin
      fate_valid <= ord_push;
      ready <= dcs_ready;
      word_valid <= dcs_valid;
      reply_in <= reply_valid;
    end
  end

  always @(posedge clk) begin
    fate_erase <= ord_erase;
    fate_last <= ord_last;
    fate_part <= ord_part;
    word_data <= dcs_data;
    reply_word <= reply_data;
  end

  // block fates in link order. An entry holds a run of up to 63 erased
  // blocks of one length and then, optionally, one delivered block with
  // its partition. Erased blocks with no net beat leave no entry. Runs are
  // merged, so the queue needs one entry for each block that the partitions
  // can hold (11 a partition with two engines) and one for each change of
  // erased length between them, which takes a frame start or a drop.
  localparam ORDER_DEPTH = 128;

  reg        order_block [0:ORDER_DEPTH-1];
  reg [2:0]  order_part [0:ORDER_DEPTH-1];
  reg [1:0]  order_cwords [0:ORDER_DEPTH-1];
  reg [3:0]  order_run_last [0:ORDER_DEPTH-1];
  reg [5:0]  order_run_count [0:ORDER_DEPTH-1];
  reg [6:0]  order_write;
  reg [6:0]  order_read;
  reg [7:0]  order_count;

  // run still open at the tail
  reg [3:0]  tail_last;
  reg [5:0]  tail_count;

  // head entry, held in registers off the queue's read path
  reg        head_valid;
  reg        head_block;
  reg [2:0]  head_part;
  reg [1:0]  head_cwords;
  reg [3:0]  head_run_last;
  reg [5:0]  head_run_count;

  wire erased_in = fate_valid && fate_erase;
  wire block_in = fate_valid && !fate_erase;
  wire tail_match = tail_count != 6'd0 && tail_count != 6'd63 && tail_last == fate_last;
  wire push_run = erased_in && tail_count != 6'd0 && !tail_match;
  wire flush = !fate_valid && tail_count != 6'd0 && !head_valid && order_count == 8'd0;
  wire push = push_run || block_in || flush;

  wire pop;
  wire head_load = pop || !head_valid;
  wire from_queue = head_load && order_count != 8'd0;
  wire bypass = head_load && order_count == 8'd0 && push;
  wire enqueue = push && !bypass;

  always @(posedge clk) begin
    if (enqueue) begin
      order_block[order_write] <= block_in;
      order_part[order_write] <= fate_part;
      order_cwords[order_write] <= fate_last[3:2];
      order_run_last[order_write] <= tail_last;
      order_run_count[order_write] <= tail_count;
    end
  end

  always @(posedge clk) begin
    if (from_queue) begin
      head_block <= order_block[order_read];
      head_part <= order_part[order_read];
      head_cwords <= order_cwords[order_read];
      head_run_last <= order_run_last[order_read];
      head_run_count <= order_run_count[order_read];
    end else if (bypass) begin
      head_block <= block_in;
      head_part <= fate_part;
      head_cwords <= fate_last[3:2];
      head_run_last <= tail_last;
      head_run_count <= tail_count;
    end
  end

  always @(posedge clk) begin
    if (erased_in && !tail_match)
      tail_last <= fate_last;
  end

  // checks wait for the first reset, because state before it is random.
  // The flag is cleared by its initial value and read by the checks alone,
  // so synthesis removes it.
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  order_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(enqueue && !from_queue && order_count == ORDER_DEPTH));

  // fetch: erased blocks of the head run first, then its delivered block
  // when the block's words fit. Columns 0 and 1 see the take and return
  // their words through the repeater stage, two cycles later than columns
  // 2 and 3, so takes are spaced by the burst length plus two to keep the
  // bursts apart.
  localparam DEPTH = 16;

  reg [5:0] run_taken;
  reg [4:0] fifo_count;
  reg [4:0] inflight;
  reg [3:0] spacing;
  reg [2:0] desc_count;
  reg [4:0] desc [0:3];
  reg [1:0] desc_write;
  reg [1:0] desc_read;

  wire [3:0] head_words = {1'b0, head_cwords, 1'b0} + 4'd3;
  wire       head_run_left = head_run_count != run_taken;

  wire fits = {1'b0, fifo_count} + {1'b0, inflight} + {2'd0, head_words} <= DEPTH;
  wire can_fetch = head_valid && desc_count != 3'd4;
  wire fetch_erased = can_fetch && head_run_left;
  // a take reaches columns 0 and 1 in three cycles and their dcs_ready comes back in three more,
  // so the ready copy of the partition last taken is stale for six cycles. Takes are at least
  // five cycles apart, so no earlier take can still be on its way.
  reg  [2:0] settle;
  reg  [2:0] settle_part;
  wire       settled = settle == 3'd0 || settle_part != head_part;

  wire fetch_take = can_fetch && !head_run_left && head_block && ready[head_part] && settled && fits && spacing == 4'd0;
  wire fetch = fetch_erased || fetch_take;
  wire run_ends = fetch_erased && run_taken + 6'd1 == head_run_count;
  assign pop = fetch_take || (run_ends && !head_block);

  wire word_pop;
  wire desc_pop;

  always @(posedge clk) begin
    if (!rst_n) begin
      order_write <= 7'd0;
      order_read <= 7'd0;
      order_count <= 8'd0;
      head_valid <= 1'b0;
      tail_count <= 6'd0;
      run_taken <= 6'd0;
      inflight <= 5'd0;
      spacing <= 4'd0;
      settle <= 3'd0;
      dcs_take <= 8'd0;
      desc_count <= 3'd0;
      desc_write <= 2'd0;
      desc_read <= 2'd0;
    end else begin
      order_write <= order_write + {6'd0, enqueue};
      order_read <= order_read + {6'd0, from_queue};
      order_count <= order_count + {7'd0, enqueue} - {7'd0, from_queue};
      if (head_load)
        head_valid <= from_queue || bypass;
      if (block_in || flush)
        tail_count <= 6'd0;
      else if (erased_in)
        tail_count <= tail_match ? tail_count + 6'd1 : 6'd1;
      if (pop)
        run_taken <= 6'd0;
      else if (fetch_erased)
        run_taken <= run_taken + 6'd1;
      inflight <= inflight + (fetch_take ? {1'b0, head_words} : 5'd0) - {4'd0, word_valid};
      spacing <= fetch_take ? head_words + 4'd1 : (spacing != 4'd0) ? spacing - 4'd1 : 4'd0;
      settle <= fetch_take ? 3'd6 : (settle != 3'd0) ? settle - 3'd1 : 3'd0;
      for (k = 0; k < 8; k = k + 1)
        dcs_take[k] <= fetch_take && head_part == k;
      desc_count <= desc_count + {2'd0, fetch} - {2'd0, desc_pop};
      if (fetch)
        desc_write <= desc_write + 2'd1;
      if (desc_pop)
        desc_read <= desc_read + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (fetch_take)
      settle_part <= head_part;
  end

  always @(posedge clk) begin
    if (fetch)
      desc[desc_write] <= fetch_erased ? {1'b1, head_run_last} : {1'b0, head_cwords, 2'b11};
  end

  // decision words, one gated register per entry. They are kept out of an
  // array because a memory written on a clock per entry cannot be mapped.
  wire [64*DEPTH-1:0] fifo_words;
  reg  [3:0]          fifo_write;
  reg  [3:0]          fifo_read;

  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      wire       entry_clk;
      reg [63:0] entry_word;

      teq_clock_gate u_gate (
        .clk     (clk),
        .enable  (word_valid && fifo_write == e),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk)
        entry_word <= word_data;

      assign fifo_words[64*e +: 64] = entry_word;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= 4'd0;
      fifo_read <= 4'd0;
      fifo_count <= 5'd0;
    end else begin
      if (word_valid)
        fifo_write <= fifo_write + 4'd1;
      if (word_pop)
        fifo_read <= fifo_read + 4'd1;
      fifo_count <= fifo_count + {4'd0, word_valid} - {4'd0, word_pop};
    end
  end

  // status replies waiting
  reg [21:0] replies [0:7];
  reg [2:0]  reply_write;
  reg [2:0]  reply_read;
  reg [3:0]  reply_count;

  wire reply_pop;

  always @(posedge clk) begin
    if (reply_in)
      replies[reply_write] <= reply_word;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reply_write <= 3'd0;
      reply_read <= 3'd0;
      reply_count <= 4'd0;
    end else begin
      if (reply_in)
        reply_write <= reply_write + 3'd1;
      if (reply_pop)
        reply_read <= reply_read + 3'd1;
      reply_count <= reply_count + {3'd0, reply_in} - {3'd0, reply_pop};
    end
  end

  // emit: replies only between blocks
  reg        in_block;
  reg        block_erase;
  reg [3:0]  block_last;
  reg [3:0]  beat;

  wire [4:0]  next_desc = desc[desc_read];
  wire        between = !in_block;
  assign      reply_pop = between && reply_count != 4'd0;
  wire        open_block = between && reply_count == 4'd0 && desc_count != 3'd0 && (next_desc[4] || fifo_count != 5'd0);
  assign      desc_pop = open_block;
  wire        use_erase = in_block ? block_erase : next_desc[4];
  wire [3:0]  beat_last = in_block ? block_last : next_desc[3:0];
  wire [3:0]  use_beat = in_block ? beat : 4'd0;
  wire        sending = open_block || (in_block && (block_erase || fifo_count != 5'd0));
  wire        upper = !use_beat[0];
  wire        last = use_beat == beat_last;
  assign      word_pop = sending && !use_erase && (upper || last);

  wire [63:0] head_word = fifo_words[64*fifo_read +: 64];

  always @(posedge clk) begin
    if (!rst_n) begin
      in_block <= 1'b0;
      beat <= 4'd0;
      dec_valid <= 1'b0;
      reply_sent <= 1'b0;
      ev_delivered <= 1'b0;
    end else begin
      if (sending) begin
        in_block <= !last;
        beat <= use_beat + 4'd1;
      end
      dec_valid <= sending || reply_pop;
      reply_sent <= reply_pop;
      ev_delivered <= open_block && !next_desc[4];
    end
  end

  always @(posedge clk) begin
    if (open_block) begin
      block_erase <= next_desc[4];
      block_last <= next_desc[3:0];
    end
    if (reply_pop) begin
      dec_type <= 2'd1;
      dec_data <= {10'd0, replies[reply_read]};
    end else begin
      dec_type <= sending && use_erase ? 2'd2 : 2'd0;
      dec_data <= !sending || use_erase ? 32'd0 : upper ? head_word[63:32] : head_word[31:0];
    end
  end

endmodule
