module teq_distributor (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [127:0] smp_data,
  input  wire [1:0]   smp_type,
  input  wire         smp_valid,
  input  wire [7:0]   blk_room,
  output reg  [127:0] bus_data,
  output reg  [7:0]   bus_valid,
  output reg  [7:0]   bus_start,
  output reg  [7:0]   bus_abort,
  output reg  [1:0]   bus_cwords,
  output reg          bus_pass2,
  output reg          msg_valid,
  output reg  [3:0]   msg_opcode,
  output reg  [5:0]   msg_addr,
  output reg  [15:0]  msg_data,
  output reg          ev_frame,
  output reg          ev_stray,
  output reg          ev_dropped,
  output reg  [1:0]   ev_aborted,
  output reg          ord_push,
  output reg          ord_erase,
  output reg  [3:0]   ord_last,
  output reg  [2:0]   ord_part
);

  // rst_n is first sampled high at edge 0 and passes the synchroniser at
  // edges 0 and 1 and the pipeline at edges 2 to 4, so the logic runs from
  // edge 5. The link register takes one more reset flop and first captures
  // at edge 6, the beat of cycle 6.
  reg link_rst_n;

  always @(posedge clk)
    link_rst_n <= rst_n;

  // link input register
  reg         link_valid;
  reg [1:0]   link_type;
  reg [127:0] link_data;

  always @(posedge clk) begin
    if (!link_rst_n)
      link_valid <= 1'b0;
    else
      link_valid <= smp_valid;
  end

  always @(posedge clk) begin
    link_type <= smp_type;
    link_data <= smp_data;
  end

  // registers taken into use at each frame start
  reg [1:0] ctrl_cwords;
  reg       ctrl_pass2;
  reg [7:0] frame_blocks;

  wire is_config = link_valid && link_type == 2'd2;
  wire is_write = is_config && link_data[3:0] == 4'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      ctrl_cwords <= 2'd3;
      ctrl_pass2 <= 1'b1;
      frame_blocks <= 8'd8;
    end else if (is_write) begin
      if (link_data[13:8] == 6'h00) begin
        ctrl_cwords <= link_data[19:18];
        ctrl_pass2 <= link_data[16];
      end
      if (link_data[13:8] == 6'h01)
        frame_blocks <= link_data[23:16];
    end
  end

  // frame and block state
  reg       in_frame;
  reg [1:0] frame_cwords;
  reg [7:0] frame_count;
  reg [3:0] phase;
  reg [7:0] block;
  reg [2:0] turn;
  reg       new_open;
  reg       new_live;
  reg [2:0] new_part;
  reg       old_open;
  reg       old_live;
  reg [2:0] old_part;

  wire is_start = link_valid && link_type == 2'd1;
  wire is_beat = link_valid && link_type == 2'd0 && in_frame;
  wire is_stray = link_valid && (link_type == 2'd3 || (link_type == 2'd0 && !in_frame));
  wire early = is_start && in_frame;

  // frame beat in the current frame
  wire [1:0] use_cwords = is_start ? ctrl_cwords : frame_cwords;
  wire [7:0] use_count = is_start ? ((frame_blocks == 8'd0) ? 8'd1 : frame_blocks) : frame_count;
  wire [3:0] use_phase = is_start ? 4'd0 : phase;
  wire [7:0] use_block = is_start ? 8'd0 : block;
  wire [3:0] phase_last = {use_cwords, 2'b11};
  wire       frame_beat = is_start || is_beat;
  wire       opens = frame_beat && use_phase == 4'd0 && use_block != use_count;
  wire       tail_opens = frame_beat && use_phase == 4'd0 && use_block == use_count;
  wire       closes_old = frame_beat && use_phase == 4'd1 && use_block != 8'd0;
  wire       ends_frame = closes_old && use_block == use_count;
  wire       keep_old = !is_start && old_open;
  wire       keep_new = !is_start && new_open;
  wire       old_now = (opens || tail_opens) ? keep_new : keep_old;
  wire       old_now_live = (opens || tail_opens) ? new_live : old_live;
  wire [2:0] old_now_part = (opens || tail_opens) ? new_part : old_part;
  wire       room = blk_room[turn];

  always @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      frame_cwords <= 2'd3;
      frame_count <= 8'd8;
      phase <= 4'd0;
      block <= 8'd0;
      turn <= 3'd0;
      new_open <= 1'b0;
      new_live <= 1'b0;
      new_part <= 3'd0;
      old_open <= 1'b0;
      old_live <= 1'b0;
      old_part <= 3'd0;
    end else begin
      if (is_start) begin
        frame_cwords <= ctrl_cwords;
        frame_count <= use_count;
      end
      if (frame_beat) begin
        in_frame <= !ends_frame;
        phase <= (use_phase == phase_last) ? 4'd0 : use_phase + 4'd1;
        block <= (use_phase == phase_last) ? use_block + 8'd1 : use_block;
      end
      if (opens) begin
        turn <= turn + 3'd1;
        new_open <= 1'b1;
        new_live <= room;
        new_part <= turn;
      end else if (tail_opens || is_start) begin
        new_open <= 1'b0;
        new_live <= 1'b0;
      end
      if (frame_beat) begin
        old_open <= old_now && !closes_old;
        old_live <= old_now_live;
        old_part <= old_now_part;
      end
    end
  end

  // beats, starts and aborts for the partitions
  integer p;

  always @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 8'd0;
      bus_start <= 8'd0;
      bus_abort <= 8'd0;
    end else begin
      for (p = 0; p < 8; p = p + 1) begin
        bus_valid[p] <= frame_beat && ((opens && room && turn == p) || (!opens && keep_new && new_live && new_part == p) || (old_now && old_now_live && old_now_part == p));
        bus_start[p] <= opens && room && turn == p;
        bus_abort[p] <= early && ((new_open && new_live && new_part == p) || (old_open && old_live && old_part == p));
      end
    end
  end

  wire beat_clk;

  teq_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (frame_beat),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always @(posedge beat_clk)
    bus_data <= link_data;

  always @(posedge clk) begin
    if (is_start) begin
      bus_cwords <= ctrl_cwords;
      bus_pass2 <= ctrl_pass2;
    end
  end

  // configuration packets to the status unit
  always @(posedge clk) begin
    if (!rst_n)
      msg_valid <= 1'b0;
    else
      msg_valid <= is_config;
  end

  always @(posedge clk) begin
    msg_opcode <= link_data[3:0];
    msg_addr <= link_data[13:8];
    msg_data <= link_data[31:16];
  end

  // block fates in link order. An undelivered block leaves one erased beat
  // for each net beat that arrived. At a frame start the old block is open
  // only in the beat after the new one opened, so at most one of the two
  // has net beats.
  wire [3:0] full_last = {frame_cwords, 2'b11};
  wire       new_some = phase != 4'd1;
  wire [3:0] new_last = (phase == 4'd0) ? {frame_cwords, 2'b10} : phase - 4'd2;

  always @(posedge clk) begin
    if (!rst_n) begin
      ord_push <= 1'b0;
      ev_frame <= 1'b0;
      ev_stray <= 1'b0;
      ev_dropped <= 1'b0;
      ev_aborted <= 2'd0;
    end else begin
      ord_push <= early ? (old_open || (new_open && new_some)) : closes_old;
      ev_frame <= is_start;
      ev_stray <= is_stray;
      ev_dropped <= opens && !room;
      ev_aborted <= {1'b0, early && new_open && new_live} + {1'b0, early && old_open && old_live};
    end
  end

  always @(posedge clk) begin
    ord_erase <= early || !old_live;
    ord_last <= (early && !old_open) ? new_last : full_last;
    ord_part <= old_part;
  end

endmodule
