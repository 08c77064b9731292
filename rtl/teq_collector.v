module teq_collector (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        ord_push_old,
  input  wire        ord_erase_old,
  input  wire [1:0]  ord_cwords_old,
  input  wire        ord_push_new,
  input  wire        ord_erase_new,
  input  wire [1:0]  ord_cwords_new,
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
  reg        push_old;
  reg        erase_old;
  reg [1:0]  cwords_old;
  reg        push_new;
  reg        erase_new;
  reg [1:0]  cwords_new;
  reg [7:0]  ready;
  reg        word_valid;
  reg [63:0] word_data;
  reg        reply_in;
  reg [21:0] reply_word;

  always @(posedge clk) begin
    if (!rst_n) begin
      push_old <= 1'b0;
      push_new <= 1'b0;
      ready <= 8'd0;
      word_valid <= 1'b0;
      reply_in <= 1'b0;
    end else begin
      push_old <= ord_push_old;
      push_new <= ord_push_new;
      ready <= dcs_ready;
      word_valid <= dcs_valid;
      reply_in <= reply_valid;
    end
  end

  always @(posedge clk) begin
    erase_old <= ord_erase_old;
    cwords_old <= ord_cwords_old;
    erase_new <= ord_erase_new;
    cwords_new <= ord_cwords_new;
    word_data <= dcs_data;
    reply_word <= reply_data;
  end

  // block fates in link order. Dropped blocks of short frames pile up behind
  // blocks still in the partitions, so the queue holds one fate bit for each
  // of 512 blocks, and the block length once for each run of equal lengths.
  reg       order_erase [0:511];
  reg [8:0] order_write;
  reg [8:0] order_read;
  reg [9:0] order_count;

  wire [8:0] order_second = push_old ? order_write + 9'd1 : order_write;
  wire [1:0] order_pushes = {1'b0, push_old} + {1'b0, push_new};

  always @(posedge clk) begin
    if (push_old)
      order_erase[order_write] <= erase_old;
    if (push_new)
      order_erase[order_second] <= erase_new;
  end

  // runs of equal block length
  reg [1:0] run_cwords [0:15];
  reg [8:0] run_count [0:15];
  reg [3:0] run_head;
  reg [3:0] run_tail;
  reg [4:0] run_used;

  wire [1:0] push_cwords = push_old ? cwords_old : cwords_new;
  wire [3:0] run_last = run_tail - 4'd1;
  wire       run_join = order_pushes != 2'd0 && run_used != 5'd0 && run_cwords[run_last] == push_cwords && run_count[run_last] < 9'd510;
  wire       run_open = order_pushes != 2'd0 && !run_join;

  wire       head_erase = order_erase[order_read];
  wire [1:0] head_cwords = run_cwords[run_head];
  wire [3:0] head_words = {1'b0, head_cwords, 1'b0} + 4'd3;

  // fetch: ask for a delivered block when its words fit. Columns 0 and 1
  // see the take and return their words through the repeater stage, two
  // cycles later than columns 2 and 3, so takes are spaced by the burst
  // length plus two to keep the bursts apart.
  localparam DEPTH = 16;

  reg [2:0] block_part;
  reg [4:0] fifo_count;
  reg [4:0] inflight;
  reg [3:0] spacing;
  reg [2:0] desc_count;
  reg [2:0] desc [0:3];
  reg [1:0] desc_write;
  reg [1:0] desc_read;

  wire fits = {1'b0, fifo_count} + {1'b0, inflight} + {2'd0, head_words} <= DEPTH;
  wire can_fetch = order_count != 10'd0 && desc_count != 3'd4;
  wire fetch_erased = can_fetch && head_erase;
  wire fetch_take = can_fetch && !head_erase && ready[block_part] && fits && spacing == 4'd0;
  wire fetch = fetch_erased || fetch_take;

  wire word_pop;
  wire desc_pop;

  always @(posedge clk) begin
    if (!rst_n) begin
      order_write <= 9'd0;
      order_read <= 9'd0;
      order_count <= 10'd0;
      block_part <= 3'd0;
      inflight <= 5'd0;
      spacing <= 4'd0;
      dcs_take <= 8'd0;
      desc_count <= 3'd0;
      desc_write <= 2'd0;
      desc_read <= 2'd0;
    end else begin
      order_write <= order_write + {7'd0, order_pushes};
      order_read <= order_read + {8'd0, fetch};
      order_count <= order_count + {8'd0, order_pushes} - {9'd0, fetch};
      if (fetch)
        block_part <= block_part + 3'd1;
      inflight <= inflight + (fetch_take ? {1'b0, head_words} : 5'd0) - {4'd0, word_valid};
      spacing <= fetch_take ? head_words + 4'd1 : (spacing != 4'd0) ? spacing - 4'd1 : 4'd0;
      for (k = 0; k < 8; k = k + 1)
        dcs_take[k] <= fetch_take && block_part == k;
      desc_count <= desc_count + {2'd0, fetch} - {2'd0, desc_pop};
      if (fetch)
        desc_write <= desc_write + 2'd1;
      if (desc_pop)
        desc_read <= desc_read + 2'd1;
    end
  end

  wire shared_run = run_join && run_last == run_head;
  wire head_done = fetch && !shared_run && run_count[run_head] == 9'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      run_head <= 4'd0;
      run_tail <= 4'd0;
      run_used <= 5'd0;
    end else begin
      run_head <= run_head + {3'd0, head_done};
      run_tail <= run_tail + {3'd0, run_open};
      run_used <= run_used + {4'd0, run_open} - {4'd0, head_done};
    end
  end

  always @(posedge clk) begin
    if (run_open) begin
      run_cwords[run_tail] <= push_cwords;
      run_count[run_tail] <= {7'd0, order_pushes};
    end
    if (run_join)
      run_count[run_last] <= run_count[run_last] + {7'd0, order_pushes} - {8'd0, fetch && shared_run};
    if (fetch && !shared_run)
      run_count[run_head] <= run_count[run_head] - 9'd1;
  end

  always @(posedge clk) begin
    if (fetch)
      desc[desc_write] <= {head_erase, head_cwords};
  end

  // decision words, one gated register per entry
  reg [63:0] fifo [0:DEPTH-1];
  reg [3:0]  fifo_write;
  reg [3:0]  fifo_read;

  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      wire entry_clk;
      teq_clock_gate u_gate (
        .clk     (clk),
        .enable  (word_valid && fifo_write == e),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );
      always @(posedge entry_clk)
        fifo[e] <= word_data;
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
  reg [1:0]  block_cwords;
  reg [3:0]  beat;

  wire [2:0]  next_desc = desc[desc_read];
  wire        between = !in_block;
  assign      reply_pop = between && reply_count != 4'd0;
  wire        open_block = between && reply_count == 4'd0 && desc_count != 3'd0 && (next_desc[2] || fifo_count != 5'd0);
  assign      desc_pop = open_block;
  wire        use_erase = in_block ? block_erase : next_desc[2];
  wire [1:0]  use_cwords = in_block ? block_cwords : next_desc[1:0];
  wire [3:0]  use_beat = in_block ? beat : 4'd0;
  wire        sending = open_block || (in_block && (block_erase || fifo_count != 5'd0));
  wire [3:0]  beat_last = {use_cwords, 2'b11};
  wire        upper = !use_beat[0];
  wire        last = use_beat == beat_last;
  assign      word_pop = sending && !use_erase && (upper || last);

  wire [63:0] head_word = fifo[fifo_read];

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
      ev_delivered <= open_block && !next_desc[2];
    end
  end

  always @(posedge clk) begin
    if (open_block) begin
      block_erase <= next_desc[2];
      block_cwords <= next_desc[1:0];
    end
    if (reply_pop) begin
      dec_type <= 2'd1;
      dec_data <= {10'd0, replies[reply_read]};
    end else begin
      dec_type <= use_erase ? 2'd2 : 2'd0;
      dec_data <= use_erase ? 32'd0 : upper ? head_word[63:32] : head_word[31:0];
    end
  end

endmodule
