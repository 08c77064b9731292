module teq_partition_slots #(
  parameter ENGINES = 4
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 beat_valid,
  input  wire                 beat_start,
  input  wire [1:0]           beat_cwords,
  input  wire                 beat_pass2,
  input  wire                 beat_abort,
  input  wire [ENGINES-1:0]   job_take,
  input  wire [ENGINES-1:0]   slot_release,
  output wire [ENGINES-1:0]   job_valid,
  output wire [2*ENGINES-1:0] job_slot,
  output wire [2*ENGINES-1:0] job_cwords,
  output wire [ENGINES-1:0]   job_pass2,
  output wire                 write_valid,
  output wire [7:0]           write_addr,
  output reg                  room,
  output wire                 protocol_error
);

  localparam [1:0] FREE  = 2'd0;
  localparam [1:0] FILL  = 2'd1;
  localparam [1:0] READY = 2'd2;
  localparam [1:0] BUSY  = 2'd3;

  reg  [1:0] rx_engine;
  reg        receiving;
  reg  [1:0] rx_slot;
  reg  [5:0] rx_word;
  reg  [4:0] rx_left;

  // per-engine vectors hold four entries whatever ENGINES is, so every index stays in range
  wire [3:0]  alloc_free;
  wire [7:0]  alloc_slot;
  wire [3:0]  free_next;
  wire [31:0] state_all;

  // beat decode
  wire start_beat = beat_valid && beat_start;
  wire abort_accept = receiving && (beat_abort || start_beat);
  wire start_accept = start_beat && alloc_free[rx_engine];
  wire continue_beat = receiving && beat_valid && !beat_start && !beat_abort;
  wire complete = continue_beat && (rx_left == 5'd1);

  assign protocol_error = (start_beat && !alloc_free[rx_engine]) || (receiving && start_beat && !beat_abort);

  localparam [1:0] LAST_ENGINE = ENGINES - 1;

  wire [1:0] rx_engine_next = (rx_engine == LAST_ENGINE) ? 2'd0 : rx_engine + 2'd1;

  // while a block is received, room is for the engine that takes the block after it
  wire after_current = start_accept || (receiving && !abort_accept);
  wire [1:0] room_engine = after_current ? rx_engine_next : rx_engine;

  // sample write
  wire [1:0] start_slot = alloc_slot[2*rx_engine +: 2];
  reg  [5:0] start_word;

  always @* begin
    case (start_slot)
      2'd1:    start_word = 6'd18;
      2'd2:    start_word = 6'd36;
      default: start_word = 6'd0;
    endcase
  end

  assign write_valid = start_accept || continue_beat;
  assign write_addr = beat_start ? {rx_engine, start_word} : {rx_engine, rx_word};

  // reception
  always @(posedge clk) begin
    if (!rst_n) begin
      rx_engine <= 2'd0;
      receiving <= 1'b0;
    end else begin
      if (complete) begin
        rx_engine <= rx_engine_next;
      end
      if (start_accept) begin
        receiving <= 1'b1;
      end else if (complete || abort_accept) begin
        receiving <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (start_accept) begin
      rx_slot <= start_slot;
      rx_word <= start_word + 6'd1;
      rx_left <= {1'b0, beat_cwords, 2'b00} + 5'd5;
    end else if (continue_beat) begin
      rx_word <= rx_word + 6'd1;
      rx_left <= rx_left - 5'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= free_next[room_engine];
    end
  end

  genvar e;
  genvar k;
  generate
    for (e = 0; e < ENGINES; e = e + 1) begin : engine
      reg  [1:0] alloc_ptr;
      reg  [1:0] job_ptr;
      reg  [1:0] release_ptr;
      wire [7:0] state_vector;
      wire [7:0] state_next_vector;
      wire [7:0] cwords_vector;
      wire [3:0] pass2_vector;

      localparam [1:0] INDEX = e;

      wire selected = (rx_engine == INDEX);
      wire start_here = start_accept && selected;
      wire abort_here = abort_accept && selected;
      wire complete_here = complete && selected;

      wire [1:0] alloc_state = state_vector[2*alloc_ptr +: 2];
      wire [1:0] job_state = state_vector[2*job_ptr +: 2];
      wire [1:0] release_state = state_vector[2*release_ptr +: 2];
      wire take_here = job_take[e] && (job_state == READY);
      wire release_here = slot_release[e] && (release_state == BUSY);

      // an abort in the cycle of a start hands the aborted slot to the new block
      wire [1:0] slot_for_start = abort_here ? rx_slot : alloc_ptr;
      wire [1:0] slot_after_start = (slot_for_start == 2'd2) ? 2'd0 : slot_for_start + 2'd1;
      wire [1:0] alloc_ptr_next = start_here ? slot_after_start : (abort_here ? rx_slot : alloc_ptr);

      assign alloc_free[e] = abort_here || (alloc_state == FREE);
      assign alloc_slot[2*e +: 2] = slot_for_start;
      assign free_next[e] = (state_next_vector[2*alloc_ptr_next +: 2] == FREE);
      assign state_all[8*e +: 8] = state_vector;

      assign job_valid[e] = (job_state == READY);
      assign job_slot[2*e +: 2] = job_ptr;
      assign job_cwords[2*e +: 2] = cwords_vector[2*job_ptr +: 2];
      assign job_pass2[e] = pass2_vector[job_ptr];

      always @(posedge clk) begin
        if (!rst_n) begin
          alloc_ptr <= 2'd0;
          job_ptr <= 2'd0;
          release_ptr <= 2'd0;
        end else begin
          alloc_ptr <= alloc_ptr_next;
          if (take_here) begin
            job_ptr <= (job_ptr == 2'd2) ? 2'd0 : job_ptr + 2'd1;
          end
          if (release_here) begin
            release_ptr <= (release_ptr == 2'd2) ? 2'd0 : release_ptr + 2'd1;
          end
        end
      end

      for (k = 0; k < 3; k = k + 1) begin : slot
        localparam [1:0] SLOT = k;

        reg [1:0] state;
        reg [1:0] state_next;
        reg [1:0] cwords;
        reg       pass2;

        always @* begin
          state_next = state;
          if (start_here && slot_for_start == SLOT) begin
            state_next = FILL;
          end else if (abort_here && rx_slot == SLOT) begin
            state_next = FREE;
          end else if (complete_here && rx_slot == SLOT) begin
            state_next = READY;
          end else if (take_here && job_ptr == SLOT) begin
            state_next = BUSY;
          end else if (release_here && release_ptr == SLOT) begin
            state_next = FREE;
          end
        end

        always @(posedge clk) begin
          if (!rst_n) begin
            state <= FREE;
          end else begin
            state <= state_next;
          end
        end

        always @(posedge clk) begin
          if (start_here && slot_for_start == SLOT) begin
            cwords <= beat_cwords;
            pass2 <= beat_pass2;
          end
        end

        assign state_vector[2*k +: 2] = state;
        assign state_next_vector[2*k +: 2] = state_next;
        assign cwords_vector[2*k +: 2] = cwords;
        assign pass2_vector[k] = pass2;
      end

      // slot 3 does not exist and never looks free
      assign state_vector[7:6] = BUSY;
      assign state_next_vector[7:6] = BUSY;
      assign cwords_vector[7:6] = 2'd0;
      assign pass2_vector[3] = 1'b0;
    end

    for (e = ENGINES; e < 4; e = e + 1) begin : absent
      assign alloc_free[e] = 1'b0;
      assign alloc_slot[2*e +: 2] = 2'd0;
      assign free_next[e] = 1'b0;
      assign state_all[8*e +: 8] = {4{BUSY}};
    end
  endgenerate

  // checks wait for the first reset, because state before it is random.
  // The flag is cleared by its initial value and read by the checks alone,
  // so synthesis removes it.
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // a beat never lands in a slot that holds a waiting or running block
  wire [1:0] write_slot = start_accept ? start_slot : rx_slot;
  wire [1:0] write_slot_state = state_all[{rx_engine, write_slot, 1'b0} +: 2];

  slot_not_in_use : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    write_valid |-> (write_slot_state != READY) && (write_slot_state != BUSY));

endmodule
