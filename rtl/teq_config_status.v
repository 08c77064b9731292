module teq_config_status (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         msg_valid,
  input  wire [3:0]   msg_opcode,
  input  wire [5:0]   msg_addr,
  input  wire [15:0]  msg_data,
  input  wire         ev_frame,
  input  wire         ev_stray,
  input  wire         ev_dropped,
  input  wire [1:0]   ev_aborted,
  input  wire         ev_delivered,
  input  wire         reply_sent,
  input  wire [1:0]   ev_syndrome,
  input  wire [1:0]   ev_idle,
  input  wire         ev_lms,
  input  wire [7:0]   sts_stall,
  input  wire [7:0]   sts_finished,
  input  wire [7:0]   sts_wait,
  input  wire [7:0]   sts_error,
  input  wire [39:0]  sts_turnaround,
  input  wire [119:0] taps,
  input  wire         offer_valid,
  input  wire [3:0]   offer_index,
  input  wire [7:0]   offer_value,
  output wire         offer_take,
  output wire         tap_write,
  output wire [3:0]   tap_index,
  output wire [7:0]   tap_value,
  output reg          lms_enable,
  output reg  [3:0]   lms_step,
  output reg          cfg_write,
  output reg  [5:0]   cfg_addr,
  output reg  [15:0]  cfg_data,
  output reg          reply_valid,
  output reg  [21:0]  reply_data
);

  integer k;

  // inputs from the ends of the spine
  reg         in_valid;
  reg [3:0]   in_opcode;
  reg [5:0]   in_addr;
  reg [15:0]  in_data;
  reg         in_frame;
  reg         in_stray;
  reg         in_dropped;
  reg [1:0]   in_aborted;
  reg         in_delivered;
  reg         in_sent;
  reg [7:0]   in_stall;
  reg [7:0]   in_finished;
  reg [7:0]   in_wait;
  reg [7:0]   in_error;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_frame <= 1'b0;
      in_stray <= 1'b0;
      in_dropped <= 1'b0;
      in_aborted <= 2'd0;
      in_delivered <= 1'b0;
      in_sent <= 1'b0;
      in_stall <= 8'd0;
      in_finished <= 8'd0;
      in_wait <= 8'd0;
      in_error <= 8'd0;
    end else begin
      in_valid <= msg_valid;
      in_frame <= ev_frame;
      in_stray <= ev_stray;
      in_dropped <= ev_dropped;
      in_aborted <= ev_aborted;
      in_delivered <= ev_delivered;
      in_sent <= reply_sent;
      in_stall <= sts_stall;
      in_finished <= sts_finished;
      in_wait <= sts_wait;
      in_error <= sts_error;
    end
  end

  always @(posedge clk) begin
    in_opcode <= msg_opcode;
    in_addr <= msg_addr;
    in_data <= msg_data;
  end

  // address decode
  wire is_tap = in_addr[5:4] == 2'b01 && in_addr[3:0] != 4'hf;
  wire is_target = in_addr[5:4] == 2'b10 && in_addr[3:0] <= 4'h6;
  wire is_control = in_addr <= 6'h02;
  wire is_counter = in_addr[5:4] == 2'b11 && in_addr[3:0] <= 4'hd;
  wire clearable = is_counter && in_addr[3:0] != 4'h4 && in_addr[3:0] != 4'h6 && in_addr[3:0] != 4'hd;
  wire writable = is_control || is_tap || is_target;
  wire readable = writable || is_counter;
  wire do_write = in_valid && in_opcode == 4'd1 && writable;
  wire do_read = in_valid && (in_opcode == 4'd2 || in_opcode == 4'd3);

  reg [3:0] waiting;
  wire      full = (waiting == 4'd8);
  wire      answer = do_read && !full;
  wire      error = in_valid && !((in_opcode == 4'd1 && writable) || (in_opcode == 4'd2 && readable && !full) ||
                                  (in_opcode == 4'd3 && clearable && !full));

  // read and clear: the counter restarts at the edge that takes the reply's
  // value, from that cycle's own events
  wire        clear = answer && in_opcode == 4'd3 && clearable;
  wire [15:0] cleared = clear ? 16'd1 << in_addr[3:0] : 16'd0;

  // registers
  reg [3:0]  ctrl;
  reg [7:0]  frame_blocks;
  reg [5:0]  target1;
  reg [4:0]  tail [0:5];

  always @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= 4'hd;
      frame_blocks <= 8'd8;
      lms_step <= 4'd1;
      target1 <= 6'd8;
      for (k = 0; k < 6; k = k + 1)
        tail[k] <= 5'd0;
    end else if (do_write) begin
      if (in_addr == 6'h00)
        ctrl <= in_data[3:0];
      if (in_addr == 6'h01)
        frame_blocks <= in_data[7:0];
      if (in_addr == 6'h02)
        lms_step <= in_data[3:0];
      if (in_addr == 6'h20)
        target1 <= in_data[5:0];
      for (k = 0; k < 6; k = k + 1) begin
        if (in_addr == 6'h21 + k)
          tail[k] <= in_data[4:0];
      end
    end
  end

  always @(*)
    lms_enable = ctrl[1];

  // configuration bus: writes first, then the adapter's taps. The adapter
  // sees a tap write in the same cycle, so the tap's pending flag is
  // cleared before the next offer and a read that follows gets the new tap.
  wire bus_write = do_write && (is_tap || is_target);

  assign offer_take = offer_valid && !bus_write;
  assign tap_write = do_write && is_tap;
  assign tap_index = in_addr[3:0];
  assign tap_value = in_data[7:0];

  always @(posedge clk) begin
    if (!rst_n)
      cfg_write <= 1'b0;
    else
      cfg_write <= bus_write || offer_valid;
  end

  always @(posedge clk) begin
    cfg_addr <= bus_write ? in_addr : {2'b01, offer_index};
    cfg_data <= bus_write ? (is_tap ? {8'd0, in_data[7:0]} : in_addr[3:0] == 4'd0 ? {10'd0, in_data[5:0]} : {11'd0, in_data[4:0]}) : {8'd0, offer_value};
  end

  // counters
  reg [15:0] delivered;
  reg [15:0] dropped;
  reg [15:0] aborted;
  reg [15:0] frames;
  reg [15:0] syndrome_fails;
  reg [15:0] stray;
  reg [4:0]  turnaround_max;
  reg [15:0] decoder_idle;
  reg [15:0] pass2_stalls;
  reg [15:0] lms_updates;
  reg [15:0] cfg_errors;
  reg [15:0] blk_finished;
  reg [15:0] sample_waits;
  reg [15:0] port_errors;

  reg [3:0] stall_sum;
  reg [3:0] finished_sum;
  reg [3:0] wait_sum;
  reg [3:0] error_sum;
  reg [4:0] worst;

  always @(*) begin
    stall_sum = 4'd0;
    finished_sum = 4'd0;
    wait_sum = 4'd0;
    error_sum = 4'd0;
    worst = 5'd0;
    for (k = 0; k < 8; k = k + 1) begin
      stall_sum = stall_sum + {3'd0, in_stall[k]};
      finished_sum = finished_sum + {3'd0, in_finished[k]};
      wait_sum = wait_sum + {3'd0, in_wait[k]};
      error_sum = error_sum + {3'd0, in_error[k]};
      if (sts_turnaround[5*k+:5] > worst)
        worst = sts_turnaround[5*k+:5];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      delivered <= 16'd0;
      dropped <= 16'd0;
      aborted <= 16'd0;
      frames <= 16'd0;
      syndrome_fails <= 16'd0;
      stray <= 16'd0;
      turnaround_max <= 5'd0;
      decoder_idle <= 16'd0;
      pass2_stalls <= 16'd0;
      lms_updates <= 16'd0;
      cfg_errors <= 16'd0;
      blk_finished <= 16'd0;
      sample_waits <= 16'd0;
      port_errors <= 16'd0;
      waiting <= 4'd0;
    end else begin
      delivered <= (cleared[0] ? 16'd0 : delivered) + {15'd0, in_delivered};
      dropped <= (cleared[1] ? 16'd0 : dropped) + {15'd0, in_dropped};
      aborted <= (cleared[2] ? 16'd0 : aborted) + {14'd0, in_aborted};
      frames <= (cleared[3] ? 16'd0 : frames) + {15'd0, in_frame};
      syndrome_fails <= syndrome_fails + {14'd0, ev_syndrome};
      stray <= (cleared[5] ? 16'd0 : stray) + {15'd0, in_stray};
      turnaround_max <= worst;
      decoder_idle <= (cleared[7] ? 16'd0 : decoder_idle) + {14'd0, ev_idle};
      pass2_stalls <= (cleared[8] ? 16'd0 : pass2_stalls) + {12'd0, stall_sum};
      lms_updates <= (cleared[9] ? 16'd0 : lms_updates) + {15'd0, ev_lms};
      cfg_errors <= (cleared[10] ? 16'd0 : cfg_errors) + {15'd0, error};
      blk_finished <= (cleared[11] ? 16'd0 : blk_finished) + {12'd0, finished_sum};
      sample_waits <= (cleared[12] ? 16'd0 : sample_waits) + {12'd0, wait_sum};
      port_errors <= port_errors + {12'd0, error_sum};
      waiting <= waiting + {3'd0, answer} - {3'd0, in_sent};
    end
  end

  // status reads
  reg [15:0] value;

  always @(*) begin
    value = 16'd0;
    if (is_tap)
      value = {8'd0, taps[8*in_addr[3:0]+:8]};
    else if (in_addr == 6'h20)
      value = {10'd0, target1};
    else if (is_target)
      value = {11'd0, tail[in_addr[2:0]-3'd1]};
    else
      case (in_addr)
        6'h00: value = {12'd0, ctrl};
        6'h01: value = {8'd0, frame_blocks};
        6'h02: value = {12'd0, lms_step};
        6'h30: value = delivered;
        6'h31: value = dropped;
        6'h32: value = aborted;
        6'h33: value = frames;
        6'h34: value = syndrome_fails;
        6'h35: value = stray;
        6'h36: value = {11'd0, turnaround_max};
        6'h37: value = decoder_idle;
        6'h38: value = pass2_stalls;
        6'h39: value = lms_updates;
        6'h3a: value = cfg_errors;
        6'h3b: value = blk_finished;
        6'h3c: value = sample_waits;
        6'h3d: value = port_errors;
        default: value = 16'd0;
      endcase
  end

  always @(posedge clk) begin
    if (!rst_n)
      reply_valid <= 1'b0;
    else
      reply_valid <= answer;
  end

  always @(posedge clk)
    reply_data <= {in_addr, readable ? value : 16'd0};

endmodule
