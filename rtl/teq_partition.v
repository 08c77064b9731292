module teq_partition #(
  parameter ENGINES = 2
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,
  input  wire [127:0] blk_data,
  input  wire         blk_valid,
  input  wire         blk_start,
  input  wire [1:0]   blk_cwords,
  input  wire         blk_pass2,
  input  wire         blk_abort,
  output wire         blk_room,
  input  wire         cfg_write,
  input  wire [5:0]   cfg_addr,
  input  wire [15:0]  cfg_data,
  output wire         ext_req,
  input  wire         ext_gnt,
  output wire [63:0]  ext_data,
  output wire         ext_valid,
  output wire [3:0]   ext_tag,
  input  wire [63:0]  pri_data,
  input  wire         pri_valid,
  input  wire [3:0]   pri_tag,
  output wire         dcs_ready,
  input  wire         dcs_take,
  output wire [63:0]  dcs_data,
  output wire         dcs_valid,
  output wire         lms_valid,
  output wire [15:0]  lms_data,
  input  wire         lms_ack,
  output wire [3:0]   sts_event,
  output wire [4:0]   sts_turnaround
);

  // chains are stitched by the flow
  assign scan_out = 8'd0;

  // input port registers
  reg blk_valid_q;
  reg blk_start_q;
  reg blk_abort_q;
  reg [1:0] blk_cwords_q;
  reg blk_pass2_q;
  reg cfg_write_q;
  reg ext_gnt_q;
  reg pri_valid_q;
  reg lms_ack_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      blk_valid_q <= 1'b0;
      blk_abort_q <= 1'b0;
      cfg_write_q <= 1'b0;
      ext_gnt_q <= 1'b0;
      pri_valid_q <= 1'b0;
      lms_ack_q <= 1'b0;
    end else begin
      blk_valid_q <= blk_valid;
      blk_abort_q <= blk_abort;
      cfg_write_q <= cfg_write;
      ext_gnt_q <= ext_gnt;
      pri_valid_q <= pri_valid;
      lms_ack_q <= lms_ack;
    end
  end

  always @(posedge clk) begin
    blk_start_q <= blk_start;
    blk_cwords_q <= blk_cwords;
    blk_pass2_q <= blk_pass2;
  end

  wire blk_data_clk;

  teq_clock_gate u_blk_data_gate (
    .clk     (clk),
    .enable  (blk_valid),
    .scan_en (scan_en),
    .gclk    (blk_data_clk)
  );

  reg [127:0] blk_data_q;

  always @(posedge blk_data_clk) begin
    blk_data_q <= blk_data;
  end

  wire cfg_clk;

  teq_clock_gate u_cfg_gate (
    .clk     (clk),
    .enable  (cfg_write),
    .scan_en (scan_en),
    .gclk    (cfg_clk)
  );

  reg [5:0]  cfg_addr_q;
  reg [15:0] cfg_data_q;

  always @(posedge cfg_clk) begin
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  wire pri_clk;

  teq_clock_gate u_pri_gate (
    .clk     (clk),
    .enable  (pri_valid),
    .scan_en (scan_en),
    .gclk    (pri_clk)
  );

  reg [3:0]  pri_tag_q;
  reg [63:0] pri_data_q;

  always @(posedge pri_clk) begin
    pri_tag_q <= pri_tag;
    pri_data_q <= pri_data;
  end

  // configuration copies
  wire [119:0] taps;
  wire [35:0]  target;

  teq_partition_config u_config (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (cfg_write_q),
    .addr    (cfg_addr_q),
    .data    (cfg_data_q),
    .taps    (taps),
    .target  (target)
  );

  // engine connections
  wire [ENGINES-1:0]    job_valid;
  wire [2*ENGINES-1:0]  job_slot;
  wire [2*ENGINES-1:0]  job_cwords;
  wire [ENGINES-1:0]    job_pass2;
  wire [ENGINES-1:0]    job_take;
  wire [ENGINES-1:0]    smp_req;
  wire [6*ENGINES-1:0]  smp_addr;
  wire [ENGINES-1:0]    smp_gnt;
  wire [127:0]          smp_rdata;
  wire [4*ENGINES-1:0]  pri_ready;
  wire [ENGINES-1:0]    pri_req;
  wire [6*ENGINES-1:0]  pri_addr;
  wire [ENGINES-1:0]    pri_gnt;
  wire [63:0]           pri_rdata;
  wire [ENGINES-1:0]    out_valid;
  wire [6*ENGINES-1:0]  out_addr;
  wire [64*ENGINES-1:0] out_data;
  wire [ENGINES-1:0]    out_cw_last;
  wire [ENGINES-1:0]    out_blk_last;
  wire [ENGINES-1:0]    out_ready;
  wire [ENGINES-1:0]    slot_release;
  wire [ENGINES-1:0]    err_valid;
  wire [16*ENGINES-1:0] err_data;
  wire [ENGINES-1:0]    stall_pri;
  wire [ENGINES-1:0]    stall_smp;

  // slots and sample store
  wire       sample_write;
  wire [7:0] sample_addr;
  wire       slot_error;

  teq_partition_slots #(
    .ENGINES (ENGINES)
  ) u_slots (
    .clk            (clk),
    .rst_n          (rst_n),
    .beat_valid     (blk_valid_q),
    .beat_start     (blk_start_q),
    .beat_cwords    (blk_cwords_q),
    .beat_pass2     (blk_pass2_q),
    .beat_abort     (blk_abort_q),
    .job_take       (job_take),
    .slot_release   (slot_release),
    .job_valid      (job_valid),
    .job_slot       (job_slot),
    .job_cwords     (job_cwords),
    .job_pass2      (job_pass2),
    .write_valid    (sample_write),
    .write_addr     (sample_addr),
    .room           (blk_room),
    .protocol_error (slot_error)
  );

  teq_sample_store #(
    .ENGINES (ENGINES)
  ) u_sample_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .beat_valid   (blk_valid_q),
    .write_valid  (sample_write),
    .write_addr   (sample_addr),
    .write_data   (blk_data_q),
    .read_request (smp_req),
    .read_addr    (smp_addr),
    .read_grant   (smp_gnt),
    .read_data    (smp_rdata)
  );

  // priors, extrinsics and decisions
  wire block_loaded;
  wire soft_error;

  teq_soft_store #(
    .ENGINES (ENGINES)
  ) u_soft_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .prior_valid    (pri_valid_q),
    .prior_tag      (pri_tag_q),
    .prior_data     (pri_data_q),
    .pri_req        (pri_req),
    .pri_addr       (pri_addr),
    .pri_gnt        (pri_gnt),
    .pri_rdata      (pri_rdata),
    .pri_ready      (pri_ready),
    .job_take       (job_take),
    .out_valid      (out_valid),
    .out_addr       (out_addr),
    .out_data       (out_data),
    .out_cw_last    (out_cw_last),
    .out_blk_last   (out_blk_last),
    .out_ready      (out_ready),
    .grant          (ext_gnt_q),
    .ext_req        (ext_req),
    .ext_data       (ext_data),
    .ext_valid      (ext_valid),
    .ext_tag        (ext_tag),
    .dcs_take       (dcs_take),
    .dcs_ready      (dcs_ready),
    .dcs_data       (dcs_data),
    .dcs_valid      (dcs_valid),
    .turnaround     (sts_turnaround),
    .block_loaded   (block_loaded),
    .protocol_error (soft_error)
  );

  // error reports from engine 0
  teq_error_reporter u_error_reporter (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .report_valid (err_valid[0]),
    .report_data  (err_data[15:0]),
    .ack          (lms_ack_q),
    .lms_valid    (lms_valid),
    .lms_data     (lms_data)
  );

  // status events
  reg [3:0] sts_event_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      sts_event_q <= 4'd0;
    end else begin
      sts_event_q[0] <= block_loaded;
      sts_event_q[1] <= |stall_pri;
      sts_event_q[2] <= |stall_smp;
      sts_event_q[3] <= slot_error || soft_error;
    end
  end

  assign sts_event = sts_event_q;

  // trellis engines
  genvar e;
  generate
    for (e = 0; e < ENGINES; e = e + 1) begin : engine
      teq_engine #(
        .ENGINE_ID (e)
      ) u_engine (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .job_valid    (job_valid[e]),
        .job_slot     (job_slot[2*e +: 2]),
        .job_cwords   (job_cwords[2*e +: 2]),
        .job_pass2    (job_pass2[e]),
        .job_take     (job_take[e]),
        .taps         (taps),
        .target       (target),
        .smp_req      (smp_req[e]),
        .smp_addr     (smp_addr[6*e +: 6]),
        .smp_gnt      (smp_gnt[e]),
        .smp_rdata    (smp_rdata),
        .pri_ready    (pri_ready[4*e +: 4]),
        .pri_req      (pri_req[e]),
        .pri_addr     (pri_addr[6*e +: 6]),
        .pri_gnt      (pri_gnt[e]),
        .pri_rdata    (pri_rdata),
        .out_valid    (out_valid[e]),
        .out_addr     (out_addr[6*e +: 6]),
        .out_data     (out_data[64*e +: 64]),
        .out_cw_last  (out_cw_last[e]),
        .out_blk_last (out_blk_last[e]),
        .out_ready    (out_ready[e]),
        .slot_release (slot_release[e]),
        .err_valid    (err_valid[e]),
        .err_data     (err_data[16*e +: 16]),
        .stall_pri    (stall_pri[e]),
        .stall_smp    (stall_smp[e])
      );
    end
  endgenerate

endmodule
