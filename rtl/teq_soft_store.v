module teq_soft_store #(
  parameter ENGINES = 4
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  scan_en,
  input  wire                  prior_valid,
  input  wire [3:0]            prior_tag,
  input  wire [63:0]           prior_data,
  input  wire [ENGINES-1:0]    pri_req,
  input  wire [6*ENGINES-1:0]  pri_addr,
  output wire [ENGINES-1:0]    pri_gnt,
  output wire [63:0]           pri_rdata,
  output wire [4*ENGINES-1:0]  pri_ready,
  input  wire [ENGINES-1:0]    job_take,
  input  wire [ENGINES-1:0]    out_valid,
  input  wire [6*ENGINES-1:0]  out_addr,
  input  wire [64*ENGINES-1:0] out_data,
  input  wire [ENGINES-1:0]    out_cw_last,
  input  wire [ENGINES-1:0]    out_blk_last,
  output wire [ENGINES-1:0]    out_ready,
  input  wire                  grant,
  output reg                   ext_req,
  output reg  [63:0]           ext_data,
  output reg                   ext_valid,
  output reg  [3:0]            ext_tag,
  input  wire                  dcs_take,
  output wire                  dcs_ready,
  output wire [63:0]           dcs_data,
  output wire                  dcs_valid,
  output wire [4:0]            turnaround,
  output wire                  block_loaded,
  output wire                  protocol_error
);

  // prior beats first, engine reads in free cycles
  reg  [3:0] prior_count;
  reg  [5:0] prior_base;

  always @* begin
    case (prior_tag[1:0])
      2'd1:    prior_base = 6'd12;
      2'd2:    prior_base = 6'd24;
      2'd3:    prior_base = 6'd36;
      default: prior_base = 6'd0;
    endcase
  end

  wire [7:0] prior_addr = {prior_tag[3:2], prior_base + {2'b00, prior_count}};
  wire       prior_last = prior_valid && (prior_count == 4'd11);

  always @(posedge clk) begin
    if (!rst_n) begin
      prior_count <= 4'd0;
    end else if (prior_valid && !prior_last) begin
      prior_count <= prior_count + 4'd1;
    end else begin
      prior_count <= 4'd0;
    end
  end

  teq_partition_arbiter #(
    .WIDTH (ENGINES)
  ) u_prior_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (!prior_valid),
    .request (pri_req),
    .grant   (pri_gnt)
  );

  reg [7:0] prior_read_addr;
  integer   r;

  always @* begin
    prior_read_addr = 8'd0;
    for (r = 0; r < ENGINES; r = r + 1) begin
      if (pri_gnt[r]) begin
        prior_read_addr = prior_read_addr | {r[1:0], pri_addr[6*r +: 6]};
      end
    end
  end

  wire        prior_read = |pri_gnt;
  wire [63:0] prior_ram_rdata;

  teq_sram_256x64 u_prior_sram (
    .clk   (clk),
    .ce    (prior_valid || prior_read),
    .we    (prior_valid),
    .addr  (prior_valid ? prior_addr : prior_read_addr),
    .wdata (prior_data),
    .rdata (prior_ram_rdata)
  );

  reg prior_read_done;

  always @(posedge clk) begin
    if (!rst_n) begin
      prior_read_done <= 1'b0;
    end else begin
      prior_read_done <= prior_read;
    end
  end

  wire prior_data_clk;

  teq_clock_gate u_prior_data_gate (
    .clk     (clk),
    .enable  (prior_read_done),
    .scan_en (scan_en),
    .gclk    (prior_data_clk)
  );

  reg [63:0] prior_read_data;

  always @(posedge prior_data_clk) begin
    prior_read_data <= prior_ram_rdata;
  end

  assign pri_rdata = prior_read_data;

  // engine write buffers
  reg        stage_write;
  reg        stage_copy;
  reg  [7:0] stage_addr;
  reg        stage_cw_last;
  reg        stage_blk_last;
  reg  [1:0] stage_codeword;

  wire [ENGINES-1:0]    head_valid;
  wire [6*ENGINES-1:0]  head_addr;
  wire [64*ENGINES-1:0] head_data;
  wire [ENGINES-1:0]    head_cw_last;
  wire [ENGINES-1:0]    head_blk_last;
  wire [ENGINES-1:0]    head_request;
  wire [ENGINES-1:0]    write_grant;
  wire                  copy_grant;
  wire                  copy_request;
  wire [7:0]            copy_addr;
  wire [ENGINES-1:0]    copy_finish;
  wire [ENGINES-1:0]    decision_pending;
  wire [4*ENGINES-1:0]  decision_last;

  genvar e;
  generate
    for (e = 0; e < ENGINES; e = e + 1) begin : engine
      localparam [1:0] INDEX = e;

      teq_partition_write_buffer u_buffer (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .in_valid      (out_valid[e]),
        .in_ready      (out_ready[e]),
        .in_addr       (out_addr[6*e +: 6]),
        .in_data       (out_data[64*e +: 64]),
        .in_cw_last    (out_cw_last[e]),
        .in_blk_last   (out_blk_last[e]),
        .head_valid    (head_valid[e]),
        .head_addr     (head_addr[6*e +: 6]),
        .head_data     (head_data[64*e +: 64]),
        .head_cw_last  (head_cw_last[e]),
        .head_blk_last (head_blk_last[e]),
        .pop           (write_grant[e])
      );

      // decision words wait from the grant of the previous block's last word until that block is
      // copied out. The hold is set from the grant, because the staged flag below comes a cycle late.
      wire head_decision = (head_addr[6*e+4 +: 2] == 2'b11);
      wire last_granted = write_grant[e] && head_blk_last[e];
      reg  hold;

      always @(posedge clk) begin
        if (!rst_n) begin
          hold <= 1'b0;
        end else if (last_granted) begin
          hold <= 1'b1;
        end else if (copy_finish[e]) begin
          hold <= 1'b0;
        end
      end

      assign head_request[e] = head_valid[e] && !(head_decision && hold);

      reg       pending;
      reg [3:0] last_word;

      always @(posedge clk) begin
        if (!rst_n) begin
          pending <= 1'b0;
        end else if (stage_write && stage_blk_last && stage_addr[7:6] == INDEX) begin
          pending <= 1'b1;
        end else if (copy_finish[e]) begin
          pending <= 1'b0;
        end
      end

      assign decision_pending[e] = pending;

      always @(posedge clk) begin
        if (stage_write && stage_blk_last && stage_addr[7:6] == INDEX) begin
          last_word <= stage_addr[3:0];
        end
      end

      assign decision_last[4*e +: 4] = last_word;

      // priors present for each codeword
      reg [3:0] ready_bits;
      integer   k;

      always @(posedge clk) begin
        if (!rst_n) begin
          ready_bits <= 4'd0;
        end else begin
          for (k = 0; k < 4; k = k + 1) begin
            if (prior_last && prior_tag[3:2] == INDEX && prior_tag[1:0] == k[1:0]) begin
              ready_bits[k] <= 1'b1;
            end else if (job_take[e]) begin
              ready_bits[k] <= 1'b0;
            end
          end
        end
      end

      assign pri_ready[4*e +: 4] = ready_bits;
    end
  endgenerate

  // burst state
  reg        burst_active;
  reg  [3:0] burst_word;
  reg  [3:0] burst_tag;
  reg        burst_read_done;
  reg        burst_read_last;
  reg  [3:0] burst_read_tag;
  wire       burst_ending = burst_active && (burst_word == 4'd11);
  wire       burst_start;
  wire       burst_next = burst_start || (burst_active && !burst_ending);

  // The winner among the write buffers and the copy is staged in registers and drives the
  // extrinsics SRAM one cycle later, to keep the arbiter off the macro pins. A burst holds the
  // SRAM, so the arbiter stops one cycle ahead of it.
  teq_partition_arbiter #(
    .WIDTH (ENGINES + 1)
  ) u_ext_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (!burst_next),
    .request ({copy_request, head_request}),
    .grant   ({copy_grant, write_grant})
  );

  reg [5:0]  grant_addr;
  reg [63:0] grant_data;
  reg        grant_cw_last;
  reg        grant_blk_last;
  reg [1:0]  grant_engine;
  integer    g;

  always @* begin
    grant_addr = 6'd0;
    grant_data = 64'd0;
    grant_cw_last = 1'b0;
    grant_blk_last = 1'b0;
    grant_engine = 2'd0;
    for (g = 0; g < ENGINES; g = g + 1) begin
      if (write_grant[g]) begin
        grant_addr = grant_addr | head_addr[6*g +: 6];
        grant_data = grant_data | head_data[64*g +: 64];
        grant_cw_last = grant_cw_last | head_cw_last[g];
        grant_blk_last = grant_blk_last | head_blk_last[g];
        grant_engine = grant_engine | g[1:0];
      end
    end
  end

  wire       grant_write = |write_grant;
  wire       take_error;
  reg  [1:0] grant_codeword;

  always @* begin
    if (grant_addr >= 6'd36) begin
      grant_codeword = 2'd3;
    end else if (grant_addr >= 6'd24) begin
      grant_codeword = 2'd2;
    end else if (grant_addr >= 6'd12) begin
      grant_codeword = 2'd1;
    end else begin
      grant_codeword = 2'd0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_write <= 1'b0;
      stage_copy <= 1'b0;
    end else begin
      stage_write <= grant_write;
      stage_copy <= copy_grant;
    end
  end

  always @(posedge clk) begin
    if (grant_write) begin
      stage_addr <= {grant_engine, grant_addr};
      stage_cw_last <= grant_cw_last;
      stage_blk_last <= grant_blk_last;
      stage_codeword <= grant_codeword;
    end else if (copy_grant) begin
      stage_addr <= copy_addr;
    end
  end

  wire stage_data_clk;

  teq_clock_gate u_stage_data_gate (
    .clk     (clk),
    .enable  (grant_write),
    .scan_en (scan_en),
    .gclk    (stage_data_clk)
  );

  reg [63:0] stage_data;

  always @(posedge stage_data_clk) begin
    stage_data <= grant_data;
  end

  reg [5:0] burst_base;

  always @* begin
    case (burst_tag[1:0])
      2'd1:    burst_base = 6'd12;
      2'd2:    burst_base = 6'd24;
      2'd3:    burst_base = 6'd36;
      default: burst_base = 6'd0;
    endcase
  end

  wire [7:0]  burst_addr = {burst_tag[3:2], burst_base + {2'b00, burst_word}};
  wire [7:0]  ext_ram_addr = burst_active ? burst_addr : stage_addr;
  wire        ext_ram_ce = burst_active || stage_write || stage_copy;
  wire [63:0] ext_ram_rdata;

  teq_sram_256x64 u_ext_sram (
    .clk   (clk),
    .ce    (ext_ram_ce),
    .we    (stage_write),
    .addr  (ext_ram_addr),
    .wdata (stage_data),
    .rdata (ext_ram_rdata)
  );

  // codeword queue, oldest first
  wire       queue_push = stage_write && stage_cw_last;
  wire [3:0] queue_tag = {stage_addr[7:6], stage_codeword};
  reg  [3:0] queue_entry [0:15];
  reg  [3:0] queue_write_ptr;
  reg  [3:0] queue_read_ptr;
  reg  [4:0] queue_count;

  wire queue_empty = (queue_count == 5'd0);

  assign burst_start = grant && !queue_empty && (!burst_active || burst_ending);

  always @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write_ptr] <= queue_tag;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_write_ptr <= 4'd0;
      queue_read_ptr <= 4'd0;
      queue_count <= 5'd0;
      ext_req <= 1'b0;
    end else begin
      ext_req <= queue_push;
      if (queue_push) begin
        queue_write_ptr <= queue_write_ptr + 4'd1;
      end
      if (burst_start) begin
        queue_read_ptr <= queue_read_ptr + 4'd1;
      end
      if (queue_push && !burst_start) begin
        queue_count <= queue_count + 5'd1;
      end else if (burst_start && !queue_push) begin
        queue_count <= queue_count - 5'd1;
      end
    end
  end

  // burst of 12 reads, beats at the port from the fourth cycle after the grant
  always @(posedge clk) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      burst_word <= 4'd0;
      burst_read_done <= 1'b0;
      burst_read_last <= 1'b0;
      ext_valid <= 1'b0;
      ext_tag <= 4'd0;
    end else begin
      if (burst_start) begin
        burst_active <= 1'b1;
        burst_word <= 4'd0;
      end else if (burst_ending) begin
        burst_active <= 1'b0;
      end else if (burst_active) begin
        burst_word <= burst_word + 4'd1;
      end
      burst_read_done <= burst_active;
      burst_read_last <= burst_ending;
      ext_valid <= burst_read_done;
      if (burst_read_done) begin
        ext_tag <= burst_read_tag;
      end
    end
  end

  always @(posedge clk) begin
    if (burst_start) begin
      burst_tag <= queue_entry[queue_read_ptr];
    end
    burst_read_tag <= burst_tag;
  end

  wire ext_data_clk;

  teq_clock_gate u_ext_data_gate (
    .clk     (clk),
    .enable  (burst_read_done),
    .scan_en (scan_en),
    .gclk    (ext_data_clk)
  );

  always @(posedge ext_data_clk) begin
    ext_data <= ext_ram_rdata;
  end

  assign protocol_error = (grant && !burst_start) || take_error;

  // turnaround measurement
  teq_partition_turnaround #(
    .ENGINES (ENGINES)
  ) u_turnaround (
    .clk         (clk),
    .rst_n       (rst_n),
    .start_valid (burst_read_last),
    .start_tag   (burst_read_tag),
    .stop_valid  (prior_last),
    .stop_tag    (prior_tag),
    .worst       (turnaround)
  );

  // decision readout
  teq_partition_readout #(
    .ENGINES (ENGINES)
  ) u_readout (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .decision_pending (decision_pending),
    .decision_last    (decision_last),
    .copy_request     (copy_request),
    .copy_addr        (copy_addr),
    .copy_grant       (copy_grant),
    .copy_finish      (copy_finish),
    .ram_rdata        (ext_ram_rdata),
    .dcs_take         (dcs_take),
    .dcs_ready        (dcs_ready),
    .dcs_data         (dcs_data),
    .dcs_valid        (dcs_valid),
    .block_loaded     (block_loaded),
    .take_error       (take_error)
  );

  wire decision_write = stage_write && (stage_addr[5:4] == 2'b11);

  wire [3:0] pending_all = {{(4 - ENGINES){1'b0}}, decision_pending};

  // checks wait for the first reset, because state before it is random.
  // The flag is cleared by its initial value and read by the checks alone,
  // so synthesis removes it.
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  decision_not_overwritten : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    decision_write |-> !pending_all[stage_addr[7:6]]);

endmodule
