module teq_read_clear_logic (
  input  wire         running_n,
  input  wire         valid_n,
  input  wire [3:0]   opcode_n,
  input  wire [5:0]   address_n,
  input  wire [3:0]   waiting_n,
  input  wire         sent_n,
  input  wire         delivered_n,
  input  wire         dropped_n,
  input  wire [1:0]   aborted_n,
  input  wire         frame_n,
  input  wire         stray_n,
  input  wire [1:0]   idle_n,
  input  wire         lms_n,
  input  wire [7:0]   stall_n,
  input  wire [7:0]   finished_n,
  input  wire [7:0]   wait_n,
  input  wire [15:0]  cfg_errors_n,
  input  wire [175:0] count_old,
  input  wire [3:0]   waiting_old,
  input  wire         reply_valid_old,
  output reg  [175:0] count_next,
  output wire [3:0]   waiting_next,
  output wire         reply_valid_next
);

  integer k;

  // the status unit's registers, taken from their inverted outputs
  wire       running = ~running_n;
  wire       valid = ~valid_n;
  wire [3:0] opcode = ~opcode_n;
  wire [5:0] address = ~address_n;
  wire [3:0] waiting = ~waiting_n;

  wire full = waiting == 4'd8;
  wire read_clear = running && valid && opcode == 4'd3 && !full;
  wire clearable = address[5:4] == 2'b11 && address[3:0] <= 4'hc && address[3:0] != 4'h4 && address[3:0] != 4'h6;
  wire clear = read_clear && clearable;

  // events that each counter adds in the cycle of its clear
  reg [3:0] stall_sum;
  reg [3:0] finished_sum;
  reg [3:0] wait_sum;

  always @(*) begin
    stall_sum = 4'd0;
    finished_sum = 4'd0;
    wait_sum = 4'd0;
    for (k = 0; k < 8; k = k + 1) begin
      stall_sum = stall_sum + {3'd0, ~stall_n[k]};
      finished_sum = finished_sum + {3'd0, ~finished_n[k]};
      wait_sum = wait_sum + {3'd0, ~wait_n[k]};
    end
  end

  // counters 0x30 to 0x3c in address order, 0x34 and 0x36 left out
  wire [15:0] restart [0:10];
  assign restart[0] = {15'd0, ~delivered_n};
  assign restart[1] = {15'd0, ~dropped_n};
  assign restart[2] = {14'd0, ~aborted_n};
  assign restart[3] = {15'd0, ~frame_n};
  assign restart[4] = {15'd0, ~stray_n};
  assign restart[5] = {14'd0, ~idle_n};
  assign restart[6] = {12'd0, stall_sum};
  assign restart[7] = {15'd0, ~lms_n};
  assign restart[8] = 16'd0;
  assign restart[9] = {12'd0, finished_sum};
  assign restart[10] = {12'd0, wait_sum};

  wire [3:0] offset [0:10];
  assign offset[0] = 4'h0;
  assign offset[1] = 4'h1;
  assign offset[2] = 4'h2;
  assign offset[3] = 4'h3;
  assign offset[4] = 4'h5;
  assign offset[5] = 4'h7;
  assign offset[6] = 4'h8;
  assign offset[7] = 4'h9;
  assign offset[8] = 4'ha;
  assign offset[9] = 4'hb;
  assign offset[10] = 4'hc;

  // An answered read and clear of another counter is no longer an error,
  // so CFG_ERRORS holds where the old logic counted one.
  always @(*) begin
    for (k = 0; k < 11; k = k + 1) begin
      if (clear && address[3:0] == offset[k])
        count_next[16*k+:16] = restart[k];
      else if (k == 8 && clear)
        count_next[16*k+:16] = ~cfg_errors_n;
      else
        count_next[16*k+:16] = count_old[16*k+:16];
    end
  end

  // a read and clear is answered and waits as a read does
  assign waiting_next = read_clear ? (~sent_n ? waiting : waiting + 4'd1) : waiting_old;
  assign reply_valid_next = reply_valid_old || read_clear;

endmodule
