module teq_partition_readout #(
  parameter ENGINES = 4
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire [ENGINES-1:0]   decision_pending,
  input  wire [4*ENGINES-1:0] decision_last,
  output wire                 copy_request,
  output wire [7:0]           copy_addr,
  input  wire                 copy_grant,
  output wire [ENGINES-1:0]   copy_finish,
  input  wire [63:0]          ram_rdata,
  input  wire                 dcs_take,
  output reg                  dcs_ready,
  output reg  [63:0]          dcs_data,
  output reg                  dcs_valid,
  output reg                  block_loaded,
  output reg                  take_error
);

  reg  [1:0] copy_engine;
  reg  [3:0] copy_word;
  reg        loaded;
  reg  [3:0] buffer_last;
  reg        read_valid;
  reg  [3:0] read_word;
  reg        land_valid;
  reg  [3:0] land_word;

  reg        take_accept;
  reg        send_delay;
  reg        send_active;
  reg        send_busy;
  reg  [3:0] send_count;
  reg  [3:0] send_last;

  wire [3:0]  pending_all = {{(4 - ENGINES){1'b0}}, decision_pending};
  wire [15:0] last_all = {{(16 - 4 * ENGINES){1'b0}}, decision_last};

  // copy of the oldest finished block, in engine order
  wire [3:0] copy_last = last_all[4*copy_engine +: 4];
  wire       copy_at_last = (copy_word == copy_last);
  wire       word_free = !send_busy || (copy_word < send_count) || (copy_word > send_last);

  localparam [1:0] LAST_ENGINE = ENGINES - 1;

  wire [1:0] copy_engine_next = (copy_engine == LAST_ENGINE) ? 2'd0 : copy_engine + 2'd1;

  assign copy_request = pending_all[copy_engine] && !loaded && word_free;
  assign copy_addr = {copy_engine, 2'b11, copy_word};

  genvar e;
  generate
    for (e = 0; e < ENGINES; e = e + 1) begin : finish
      localparam [1:0] INDEX = e;

      assign copy_finish[e] = copy_grant && copy_at_last && (copy_engine == INDEX);
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      copy_engine <= 2'd0;
      copy_word <= 4'd0;
      loaded <= 1'b0;
      read_valid <= 1'b0;
      land_valid <= 1'b0;
      block_loaded <= 1'b0;
    end else begin
      read_valid <= copy_grant;
      land_valid <= read_valid;
      block_loaded <= copy_grant && copy_at_last;
      if (copy_grant) begin
        if (copy_at_last) begin
          copy_word <= 4'd0;
          copy_engine <= copy_engine_next;
        end else begin
          copy_word <= copy_word + 4'd1;
        end
      end
      if (copy_grant && copy_at_last) begin
        loaded <= 1'b1;
      end else if (take_accept) begin
        loaded <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (copy_grant) begin
      read_word <= copy_word;
    end
    if (read_valid) begin
      land_word <= read_word;
    end
    if (copy_grant && copy_at_last) begin
      buffer_last <= copy_last;
    end
  end

  // readout buffer, one clock gate a word
  wire [63:0] buffer_word [0:8];

  genvar w;
  generate
    for (w = 0; w < 9; w = w + 1) begin : word
      wire word_clk;
      reg  [63:0] data;

      teq_clock_gate u_gate (
        .clk     (clk),
        .enable  (land_valid && (land_word == w)),
        .scan_en (scan_en),
        .gclk    (word_clk)
      );

      always @(posedge word_clk) begin
        data <= ram_rdata;
      end

      assign buffer_word[w] = data;
    end
  endgenerate

  // take and send
  always @(posedge clk) begin
    if (!rst_n) begin
      take_accept <= 1'b0;
      take_error <= 1'b0;
      dcs_ready <= 1'b0;
      send_delay <= 1'b0;
      send_active <= 1'b0;
      send_busy <= 1'b0;
      send_count <= 4'd0;
      dcs_valid <= 1'b0;
    end else begin
      take_accept <= dcs_take && dcs_ready;
      take_error <= dcs_take && !dcs_ready;
      // dcs_take acts on the flag directly, so it is low in the cycle after the take
      dcs_ready <= loaded && !send_busy && !take_accept && !(dcs_take && dcs_ready);
      send_delay <= take_accept;
      dcs_valid <= send_active;
      if (take_accept) begin
        send_count <= 4'd0;
      end
      if (send_delay) begin
        send_active <= 1'b1;
      end else if (send_active) begin
        send_count <= send_count + 4'd1;
        if (send_count == send_last) begin
          send_active <= 1'b0;
        end
      end
      if (take_accept) begin
        send_busy <= 1'b1;
      end else if (send_active && send_count == send_last) begin
        send_busy <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (take_accept) begin
      send_last <= buffer_last;
    end
  end

  wire data_clk;

  teq_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (send_active),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  reg [63:0] send_word;

  always @* begin
    case (send_count)
      4'd0:    send_word = buffer_word[0];
      4'd1:    send_word = buffer_word[1];
      4'd2:    send_word = buffer_word[2];
      4'd3:    send_word = buffer_word[3];
      4'd4:    send_word = buffer_word[4];
      4'd5:    send_word = buffer_word[5];
      4'd6:    send_word = buffer_word[6];
      4'd7:    send_word = buffer_word[7];
      default: send_word = buffer_word[8];
    endcase
  end

  always @(posedge data_clk) begin
    dcs_data <= send_word;
  end

  // checks wait for the first reset, because state before it is random.
  // The flag is cleared by its initial value and read by the checks alone,
  // so synthesis removes it.
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // a copy never lands on a word that is still to be sent
  buffer_not_overwritten : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (land_valid && send_busy) |-> (land_word < send_count) || (land_word > send_last));

endmodule
