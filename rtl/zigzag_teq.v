module zigzag_teq (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [127:0] smp_data,
  input  wire [1:0]   smp_type,
  input  wire         smp_valid,
  output wire [31:0]  dec_data,
  output wire [1:0]   dec_type,
  output wire         dec_valid,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  genvar c;

  // reset: synchroniser and first pipeline stage at the clock corner, then
  // stages 2 and 3 beside each unit and each partition
  wire reset_sync_n;
  reg  reset_stage1;

  teq_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (reset_sync_n)
  );

  always @(posedge clk)
    reset_stage1 <= reset_sync_n;

  reg [1:0] reset_left;
  reg [1:0] reset_mid;
  reg [1:0] reset_right;

  always @(posedge clk) begin
    reset_left <= {reset_left[0], reset_stage1};
    reset_mid <= {reset_mid[0], reset_stage1};
    reset_right <= {reset_right[0], reset_stage1};
  end

  wire left_rst_n = reset_left[1];
  wire mid_rst_n = reset_mid[1];
  wire right_rst_n = reset_right[1];

  // partition ports, by partition
  wire [7:0]    part_rst_n;
  wire [511:0]  blk_data;
  wire [7:0]    blk_valid;
  wire [7:0]    blk_start;
  wire [7:0]    blk_abort;
  wire [7:0]    blk_cwords;
  wire [3:0]    blk_pass2;
  wire [7:0]    blk_room;
  wire [3:0]    cfg_write;
  wire [23:0]   cfg_addr;
  wire [63:0]   cfg_data;
  wire [7:0]    ext_req;
  wire [7:0]    ext_gnt;
  wire [511:0]  ext_data;
  wire [7:0]    ext_valid;
  wire [31:0]   ext_tag;
  wire [511:0]  pri_data;
  wire [7:0]    pri_valid;
  wire [31:0]   pri_tag;
  wire [7:0]    dcs_ready;
  wire [7:0]    dcs_take;
  wire [511:0]  dcs_data;
  wire [7:0]    dcs_valid;
  wire [7:0]    lms_valid;
  wire [127:0]  lms_data;
  wire [7:0]    lms_ack;
  wire [31:0]   sts_event;
  wire [39:0]   sts_turnaround;

  // the same ports as registered on the spine side
  wire [7:0]    spine_room;
  wire [7:0]    spine_ext_req;
  wire [511:0]  spine_ext_data;
  wire [7:0]    spine_ext_valid;
  wire [31:0]   spine_ext_tag;
  wire [7:0]    spine_dcs_ready;
  wire [511:0]  spine_dcs_data;
  wire [7:0]    spine_dcs_valid;
  wire [7:0]    spine_lms_valid;
  wire [127:0]  spine_lms_data;
  wire [31:0]   spine_sts_event;
  wire [39:0]   spine_sts_turnaround;

  // distributor, left end
  wire [127:0] dist_data;
  wire [7:0]   dist_valid;
  wire [7:0]   dist_start;
  wire [7:0]   dist_abort;
  wire [1:0]   dist_cwords;
  wire         dist_pass2;
  wire         msg_valid;
  wire [3:0]   msg_opcode;
  wire [5:0]   msg_addr;
  wire [15:0]  msg_data;
  wire         ev_frame;
  wire         ev_stray;
  wire         ev_dropped;
  wire [1:0]   ev_aborted;
  wire [8:0]   order_push;
  wire [7:0]   room_seen;

  teq_distributor u_distributor (
    .clk            (clk),
    .rst_n          (left_rst_n),
    .scan_en        (scan_en),
    .smp_data       (smp_data),
    .smp_type       (smp_type),
    .smp_valid      (smp_valid),
    .blk_room       (room_seen),
    .bus_data       (dist_data),
    .bus_valid      (dist_valid),
    .bus_start      (dist_start),
    .bus_abort      (dist_abort),
    .bus_cwords     (dist_cwords),
    .bus_pass2      (dist_pass2),
    .msg_valid      (msg_valid),
    .msg_opcode     (msg_opcode),
    .msg_addr       (msg_addr),
    .msg_data       (msg_data),
    .ev_frame       (ev_frame),
    .ev_stray       (ev_stray),
    .ev_dropped     (ev_dropped),
    .ev_aborted     (ev_aborted),
    .ord_push       (order_push[0]),
    .ord_erase      (order_push[1]),
    .ord_last       (order_push[5:2]),
    .ord_part       (order_push[8:6])
  );

  // inner decoder, adapter and status, spine centre
  wire [2:0]   lane_valid;
  wire [191:0] lane_data;
  wire [11:0]  lane_tag;
  wire [8:0]   lane_part;
  wire [7:0]   grant;
  wire [1:0]   ev_syndrome;
  wire [1:0]   ev_idle;

  teq_inner_decoder u_decoder (
    .clk         (clk),
    .rst_n       (mid_rst_n),
    .scan_en     (scan_en),
    .ext_req     (spine_ext_req),
    .ext_data    (spine_ext_data),
    .ext_valid   (spine_ext_valid),
    .ext_tag     (spine_ext_tag),
    .ext_gnt     (grant),
    .pri_valid   (lane_valid),
    .pri_data    (lane_data),
    .pri_tag     (lane_tag),
    .pri_part    (lane_part),
    .ev_syndrome (ev_syndrome),
    .ev_idle     (ev_idle)
  );

  wire [7:0]   ack;
  wire         lms_enable;
  wire [3:0]   lms_step;
  wire         tap_write;
  wire [3:0]   tap_index;
  wire [7:0]   tap_value;
  wire [119:0] taps;
  wire         offer_valid;
  wire [3:0]   offer_index;
  wire [7:0]   offer_value;
  wire         offer_take;
  wire         ev_lms;

  teq_lms_adapter u_adapter (
    .clk         (clk),
    .rst_n       (mid_rst_n),
    .scan_en     (scan_en),
    .lms_valid   (spine_lms_valid),
    .lms_data    (spine_lms_data),
    .lms_ack     (ack),
    .lms_enable  (lms_enable),
    .lms_step    (lms_step),
    .tap_write   (tap_write),
    .tap_index   (tap_index),
    .tap_value   (tap_value),
    .taps        (taps),
    .offer_valid (offer_valid),
    .offer_index (offer_index),
    .offer_value (offer_value),
    .offer_take  (offer_take),
    .applied     (ev_lms)
  );

  wire        bus_write;
  wire [5:0]  bus_addr;
  wire [15:0] bus_data;
  wire        reply_valid;
  wire [21:0] reply_data;
  wire        reply_sent;
  wire        ev_delivered;
  wire [7:0]  stall;
  wire [7:0]  finished;
  wire [7:0]  sample_wait;
  wire [7:0]  port_error;

  generate
    for (c = 0; c < 8; c = c + 1) begin : g_stall
      assign finished[c] = spine_sts_event[4*c];
      assign stall[c] = spine_sts_event[4*c+1];
      assign sample_wait[c] = spine_sts_event[4*c+2];
      assign port_error[c] = spine_sts_event[4*c+3];
    end
  endgenerate

  teq_config_status u_status (
    .clk            (clk),
    .rst_n          (mid_rst_n),
    .msg_valid      (msg_valid),
    .msg_opcode     (msg_opcode),
    .msg_addr       (msg_addr),
    .msg_data       (msg_data),
    .ev_frame       (ev_frame),
    .ev_stray       (ev_stray),
    .ev_dropped     (ev_dropped),
    .ev_aborted     (ev_aborted),
    .ev_delivered   (ev_delivered),
    .reply_sent     (reply_sent),
    .ev_syndrome    (ev_syndrome),
    .ev_idle        (ev_idle),
    .ev_lms         (ev_lms),
    .sts_stall      (stall),
    .sts_finished   (finished),
    .sts_wait       (sample_wait),
    .sts_error      (port_error),
    .sts_turnaround (spine_sts_turnaround),
    .taps           (taps),
    .offer_valid    (offer_valid),
    .offer_index    (offer_index),
    .offer_value    (offer_value),
    .offer_take     (offer_take),
    .tap_write      (tap_write),
    .tap_index      (tap_index),
    .tap_value      (tap_value),
    .lms_enable     (lms_enable),
    .lms_step       (lms_step),
    .cfg_write      (bus_write),
    .cfg_addr       (bus_addr),
    .cfg_data       (bus_data),
    .reply_valid    (reply_valid),
    .reply_data     (reply_data)
  );

  // collector, right end
  wire [7:0]  take;
  wire [8:0]  order_seen;
  wire [3:0]  west_ready;
  wire        west_valid;
  wire [63:0] west_data;
  wire [3:0]  west_take;

  // decision words of columns 0 and 1 pass the repeater in column 1
  reg [63:0] west_merge;
  reg [63:0] east_merge;

  integer m;

  always @(*) begin
    west_merge = 64'd0;
    east_merge = 64'd0;
    for (m = 0; m < 4; m = m + 1) begin
      west_merge = west_merge | ({64{spine_dcs_valid[m]}} & spine_dcs_data[64*m+:64]);
      east_merge = east_merge | ({64{spine_dcs_valid[m+4]}} & spine_dcs_data[64*(m+4)+:64]);
    end
  end

  teq_collector u_collector (
    .clk            (clk),
    .rst_n          (right_rst_n),
    .scan_en        (scan_en),
    .ord_push       (order_seen[0]),
    .ord_erase      (order_seen[1]),
    .ord_last       (order_seen[5:2]),
    .ord_part       (order_seen[8:6]),
    .dcs_ready      ({spine_dcs_ready[7:4], west_ready}),
    .dcs_valid      (west_valid || spine_dcs_valid[7:4] != 4'd0),
    .dcs_data       (west_data | east_merge),
    .dcs_take       (take),
    .reply_valid    (reply_valid),
    .reply_data     (reply_data),
    .reply_sent     (reply_sent),
    .ev_delivered   (ev_delivered),
    .dec_data       (dec_data),
    .dec_type       (dec_type),
    .dec_valid      (dec_valid)
  );

  // buses through the repeater stage of column 1
  localparam EAST_WIDTH = 143 + 9 + 65 + 4;
  localparam WEST_WIDTH = 8;

  wire [EAST_WIDTH-1:0] east_in = {spine_dcs_ready[3:0], spine_dcs_valid[3:0] != 4'd0, west_merge, order_push, dist_data, dist_valid[7:4], dist_start[7:4], dist_abort[7:4], dist_cwords, dist_pass2};
  wire [EAST_WIDTH-1:0] east_out;
  wire [WEST_WIDTH-1:0] west_in = {take[3:0], spine_room[7:4]};
  wire [WEST_WIDTH-1:0] west_out;

  wire [127:0] east_data = east_out[142:15];
  wire [3:0]   east_valid = east_out[14:11];
  wire [3:0]   east_start = east_out[10:7];
  wire [3:0]   east_abort = east_out[6:3];
  wire [1:0]   east_cwords = east_out[2:1];
  wire         east_pass2 = east_out[0];

  assign order_seen = east_out[151:143];
  assign west_data = east_out[215:152];
  assign west_valid = east_out[216];
  assign west_ready = east_out[220:217];
  assign west_take = west_out[7:4];
  assign room_seen = {west_out[3:0], spine_room[3:0]};

  // spine columns: column k holds u_part(2k) below and u_part(2k+1) above
  teq_spine_column #(
    .COLUMN     (0),
    .REPEAT     (0),
    .EAST_WIDTH (1),
    .WEST_WIDTH (1)
  ) u_column0 (
    .clk                 (clk),
    .scan_en             (scan_en),
    .reset_in            (reset_stage1),
    .part_rst_n          (part_rst_n[1:0]),
    .east_in             (1'b0),
    .east_out            (),
    .west_in             (1'b0),
    .west_out            (),
    .smp_data            (dist_data),
    .smp_valid           (dist_valid[1:0]),
    .smp_start           (dist_start[1:0]),
    .smp_abort           (dist_abort[1:0]),
    .smp_cwords          (dist_cwords),
    .smp_pass2           (dist_pass2),
    .blk_data            (blk_data[127:0]),
    .blk_valid           (blk_valid[1:0]),
    .blk_start           (blk_start[1:0]),
    .blk_abort           (blk_abort[1:0]),
    .blk_cwords          (blk_cwords[1:0]),
    .blk_pass2           (blk_pass2[0]),
    .part_blk_room       (blk_room[1:0]),
    .room                (spine_room[1:0]),
    .bus_write           (bus_write),
    .bus_addr            (bus_addr),
    .bus_data            (bus_data),
    .cfg_write           (cfg_write[0]),
    .cfg_addr            (cfg_addr[5:0]),
    .cfg_data            (cfg_data[15:0]),
    .part_ext_req        (ext_req[1:0]),
    .part_ext_data       (ext_data[127:0]),
    .part_ext_valid      (ext_valid[1:0]),
    .part_ext_tag        (ext_tag[7:0]),
    .ext_req             (spine_ext_req[1:0]),
    .ext_data            (spine_ext_data[127:0]),
    .ext_valid           (spine_ext_valid[1:0]),
    .ext_tag             (spine_ext_tag[7:0]),
    .gnt                 (grant[1:0]),
    .ext_gnt             (ext_gnt[1:0]),
    .lane_valid          (lane_valid),
    .lane_data           (lane_data),
    .lane_tag            (lane_tag),
    .lane_part           (lane_part),
    .pri_data            (pri_data[127:0]),
    .pri_valid           (pri_valid[1:0]),
    .pri_tag             (pri_tag[7:0]),
    .take                (west_take[1:0]),
    .dcs_take            (dcs_take[1:0]),
    .part_dcs_ready      (dcs_ready[1:0]),
    .part_dcs_data       (dcs_data[127:0]),
    .part_dcs_valid      (dcs_valid[1:0]),
    .dcs_ready           (spine_dcs_ready[1:0]),
    .dcs_data            (spine_dcs_data[127:0]),
    .dcs_valid           (spine_dcs_valid[1:0]),
    .part_lms_valid      (lms_valid[1:0]),
    .part_lms_data       (lms_data[31:0]),
    .lms_valid           (spine_lms_valid[1:0]),
    .lms_data            (spine_lms_data[31:0]),
    .ack                 (ack[1:0]),
    .lms_ack             (lms_ack[1:0]),
    .part_sts_event      (sts_event[7:0]),
    .part_sts_turnaround (sts_turnaround[9:0]),
    .sts_event           (spine_sts_event[7:0]),
    .sts_turnaround      (spine_sts_turnaround[9:0])
  );

  teq_spine_column #(
    .COLUMN     (1),
    .REPEAT     (1),
    .EAST_WIDTH (EAST_WIDTH),
    .WEST_WIDTH (WEST_WIDTH)
  ) u_column1 (
    .clk                 (clk),
    .scan_en             (scan_en),
    .reset_in            (reset_stage1),
    .part_rst_n          (part_rst_n[3:2]),
    .east_in             (east_in),
    .east_out            (east_out),
    .west_in             (west_in),
    .west_out            (west_out),
    .smp_data            (dist_data),
    .smp_valid           (dist_valid[3:2]),
    .smp_start           (dist_start[3:2]),
    .smp_abort           (dist_abort[3:2]),
    .smp_cwords          (dist_cwords),
    .smp_pass2           (dist_pass2),
    .blk_data            (blk_data[255:128]),
    .blk_valid           (blk_valid[3:2]),
    .blk_start           (blk_start[3:2]),
    .blk_abort           (blk_abort[3:2]),
    .blk_cwords          (blk_cwords[3:2]),
    .blk_pass2           (blk_pass2[1]),
    .part_blk_room       (blk_room[3:2]),
    .room                (spine_room[3:2]),
    .bus_write           (bus_write),
    .bus_addr            (bus_addr),
    .bus_data            (bus_data),
    .cfg_write           (cfg_write[1]),
    .cfg_addr            (cfg_addr[11:6]),
    .cfg_data            (cfg_data[31:16]),
    .part_ext_req        (ext_req[3:2]),
    .part_ext_data       (ext_data[255:128]),
    .part_ext_valid      (ext_valid[3:2]),
    .part_ext_tag        (ext_tag[15:8]),
    .ext_req             (spine_ext_req[3:2]),
    .ext_data            (spine_ext_data[255:128]),
    .ext_valid           (spine_ext_valid[3:2]),
    .ext_tag             (spine_ext_tag[15:8]),
    .gnt                 (grant[3:2]),
    .ext_gnt             (ext_gnt[3:2]),
    .lane_valid          (lane_valid),
    .lane_data           (lane_data),
    .lane_tag            (lane_tag),
    .lane_part           (lane_part),
    .pri_data            (pri_data[255:128]),
    .pri_valid           (pri_valid[3:2]),
    .pri_tag             (pri_tag[15:8]),
    .take                (west_take[3:2]),
    .dcs_take            (dcs_take[3:2]),
    .part_dcs_ready      (dcs_ready[3:2]),
    .part_dcs_data       (dcs_data[255:128]),
    .part_dcs_valid      (dcs_valid[3:2]),
    .dcs_ready           (spine_dcs_ready[3:2]),
    .dcs_data            (spine_dcs_data[255:128]),
    .dcs_valid           (spine_dcs_valid[3:2]),
    .part_lms_valid      (lms_valid[3:2]),
    .part_lms_data       (lms_data[63:32]),
    .lms_valid           (spine_lms_valid[3:2]),
    .lms_data            (spine_lms_data[63:32]),
    .ack                 (ack[3:2]),
    .lms_ack             (lms_ack[3:2]),
    .part_sts_event      (sts_event[15:8]),
    .part_sts_turnaround (sts_turnaround[19:10]),
    .sts_event           (spine_sts_event[15:8]),
    .sts_turnaround      (spine_sts_turnaround[19:10])
  );

  teq_spine_column #(
    .COLUMN     (2),
    .REPEAT     (0),
    .EAST_WIDTH (1),
    .WEST_WIDTH (1)
  ) u_column2 (
    .clk                 (clk),
    .scan_en             (scan_en),
    .reset_in            (reset_stage1),
    .part_rst_n          (part_rst_n[5:4]),
    .east_in             (1'b0),
    .east_out            (),
    .west_in             (1'b0),
    .west_out            (),
    .smp_data            (east_data),
    .smp_valid           (east_valid[1:0]),
    .smp_start           (east_start[1:0]),
    .smp_abort           (east_abort[1:0]),
    .smp_cwords          (east_cwords),
    .smp_pass2           (east_pass2),
    .blk_data            (blk_data[383:256]),
    .blk_valid           (blk_valid[5:4]),
    .blk_start           (blk_start[5:4]),
    .blk_abort           (blk_abort[5:4]),
    .blk_cwords          (blk_cwords[5:4]),
    .blk_pass2           (blk_pass2[2]),
    .part_blk_room       (blk_room[5:4]),
    .room                (spine_room[5:4]),
    .bus_write           (bus_write),
    .bus_addr            (bus_addr),
    .bus_data            (bus_data),
    .cfg_write           (cfg_write[2]),
    .cfg_addr            (cfg_addr[17:12]),
    .cfg_data            (cfg_data[47:32]),
    .part_ext_req        (ext_req[5:4]),
    .part_ext_data       (ext_data[383:256]),
    .part_ext_valid      (ext_valid[5:4]),
    .part_ext_tag        (ext_tag[23:16]),
    .ext_req             (spine_ext_req[5:4]),
    .ext_data            (spine_ext_data[383:256]),
    .ext_valid           (spine_ext_valid[5:4]),
    .ext_tag             (spine_ext_tag[23:16]),
    .gnt                 (grant[5:4]),
    .ext_gnt             (ext_gnt[5:4]),
    .lane_valid          (lane_valid),
    .lane_data           (lane_data),
    .lane_tag            (lane_tag),
    .lane_part           (lane_part),
    .pri_data            (pri_data[383:256]),
    .pri_valid           (pri_valid[5:4]),
    .pri_tag             (pri_tag[23:16]),
    .take                (take[5:4]),
    .dcs_take            (dcs_take[5:4]),
    .part_dcs_ready      (dcs_ready[5:4]),
    .part_dcs_data       (dcs_data[383:256]),
    .part_dcs_valid      (dcs_valid[5:4]),
    .dcs_ready           (spine_dcs_ready[5:4]),
    .dcs_data            (spine_dcs_data[383:256]),
    .dcs_valid           (spine_dcs_valid[5:4]),
    .part_lms_valid      (lms_valid[5:4]),
    .part_lms_data       (lms_data[95:64]),
    .lms_valid           (spine_lms_valid[5:4]),
    .lms_data            (spine_lms_data[95:64]),
    .ack                 (ack[5:4]),
    .lms_ack             (lms_ack[5:4]),
    .part_sts_event      (sts_event[23:16]),
    .part_sts_turnaround (sts_turnaround[29:20]),
    .sts_event           (spine_sts_event[23:16]),
    .sts_turnaround      (spine_sts_turnaround[29:20])
  );

  teq_spine_column #(
    .COLUMN     (3),
    .REPEAT     (0),
    .EAST_WIDTH (1),
    .WEST_WIDTH (1)
  ) u_column3 (
    .clk                 (clk),
    .scan_en             (scan_en),
    .reset_in            (reset_stage1),
    .part_rst_n          (part_rst_n[7:6]),
    .east_in             (1'b0),
    .east_out            (),
    .west_in             (1'b0),
    .west_out            (),
    .smp_data            (east_data),
    .smp_valid           (east_valid[3:2]),
    .smp_start           (east_start[3:2]),
    .smp_abort           (east_abort[3:2]),
    .smp_cwords          (east_cwords),
    .smp_pass2           (east_pass2),
    .blk_data            (blk_data[511:384]),
    .blk_valid           (blk_valid[7:6]),
    .blk_start           (blk_start[7:6]),
    .blk_abort           (blk_abort[7:6]),
    .blk_cwords          (blk_cwords[7:6]),
    .blk_pass2           (blk_pass2[3]),
    .part_blk_room       (blk_room[7:6]),
    .room                (spine_room[7:6]),
    .bus_write           (bus_write),
    .bus_addr            (bus_addr),
    .bus_data            (bus_data),
    .cfg_write           (cfg_write[3]),
    .cfg_addr            (cfg_addr[23:18]),
    .cfg_data            (cfg_data[63:48]),
    .part_ext_req        (ext_req[7:6]),
    .part_ext_data       (ext_data[511:384]),
    .part_ext_valid      (ext_valid[7:6]),
    .part_ext_tag        (ext_tag[31:24]),
    .ext_req             (spine_ext_req[7:6]),
    .ext_data            (spine_ext_data[511:384]),
    .ext_valid           (spine_ext_valid[7:6]),
    .ext_tag             (spine_ext_tag[31:24]),
    .gnt                 (grant[7:6]),
    .ext_gnt             (ext_gnt[7:6]),
    .lane_valid          (lane_valid),
    .lane_data           (lane_data),
    .lane_tag            (lane_tag),
    .lane_part           (lane_part),
    .pri_data            (pri_data[511:384]),
    .pri_valid           (pri_valid[7:6]),
    .pri_tag             (pri_tag[31:24]),
    .take                (take[7:6]),
    .dcs_take            (dcs_take[7:6]),
    .part_dcs_ready      (dcs_ready[7:6]),
    .part_dcs_data       (dcs_data[511:384]),
    .part_dcs_valid      (dcs_valid[7:6]),
    .dcs_ready           (spine_dcs_ready[7:6]),
    .dcs_data            (spine_dcs_data[511:384]),
    .dcs_valid           (spine_dcs_valid[7:6]),
    .part_lms_valid      (lms_valid[7:6]),
    .part_lms_data       (lms_data[127:96]),
    .lms_valid           (spine_lms_valid[7:6]),
    .lms_data            (spine_lms_data[127:96]),
    .ack                 (ack[7:6]),
    .lms_ack             (lms_ack[7:6]),
    .part_sts_event      (sts_event[31:24]),
    .part_sts_turnaround (sts_turnaround[39:30]),
    .sts_event           (spine_sts_event[31:24]),
    .sts_turnaround      (spine_sts_turnaround[39:30])
  );

  // partitions, even ones in the lower row, and the scan chains through them
  wire [71:0] chain;

  assign chain[7:0] = scan_in;
  assign scan_out = chain[71:64];

  teq_partition u_part0 (
    .clk            (clk),
    .rst_n          (part_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (chain[7:0]),
    .scan_out       (chain[15:8]),
    .blk_data       (blk_data[127:0]),
    .blk_valid      (blk_valid[0]),
    .blk_start      (blk_start[0]),
    .blk_cwords     (blk_cwords[1:0]),
    .blk_pass2      (blk_pass2[0]),
    .blk_abort      (blk_abort[0]),
    .blk_room       (blk_room[0]),
    .cfg_write      (cfg_write[0]),
    .cfg_addr       (cfg_addr[5:0]),
    .cfg_data       (cfg_data[15:0]),
    .ext_req        (ext_req[0]),
    .ext_gnt        (ext_gnt[0]),
    .ext_data       (ext_data[63:0]),
    .ext_valid      (ext_valid[0]),
    .ext_tag        (ext_tag[3:0]),
    .pri_data       (pri_data[63:0]),
    .pri_valid      (pri_valid[0]),
    .pri_tag        (pri_tag[3:0]),
    .dcs_ready      (dcs_ready[0]),
    .dcs_take       (dcs_take[0]),
    .dcs_data       (dcs_data[63:0]),
    .dcs_valid      (dcs_valid[0]),
    .lms_valid      (lms_valid[0]),
    .lms_data       (lms_data[15:0]),
    .lms_ack        (lms_ack[0]),
    .sts_event      (sts_event[3:0]),
    .sts_turnaround (sts_turnaround[4:0])
  );

  teq_partition u_part1 (
    .clk            (clk),
    .rst_n          (part_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (chain[15:8]),
    .scan_out       (chain[23:16]),
    .blk_data       (blk_data[127:0]),
    .blk_valid      (blk_valid[1]),
    .blk_start      (blk_start[1]),
    .blk_cwords     (blk_cwords[1:0]),
    .blk_pass2      (blk_pass2[0]),
    .blk_abort      (blk_abort[1]),
    .blk_room       (blk_room[1]),
    .cfg_write      (cfg_write[0]),
    .cfg_addr       (cfg_addr[5:0]),
    .cfg_data       (cfg_data[15:0]),
    .ext_req        (ext_req[1]),
    .ext_gnt        (ext_gnt[1]),
    .ext_data       (ext_data[127:64]),
    .ext_valid      (ext_valid[1]),
    .ext_tag        (ext_tag[7:4]),
    .pri_data       (pri_data[127:64]),
    .pri_valid      (pri_valid[1]),
    .pri_tag        (pri_tag[7:4]),
    .dcs_ready      (dcs_ready[1]),
    .dcs_take       (dcs_take[1]),
    .dcs_data       (dcs_data[127:64]),
    .dcs_valid      (dcs_valid[1]),
    .lms_valid      (lms_valid[1]),
    .lms_data       (lms_data[31:16]),
    .lms_ack        (lms_ack[1]),
    .sts_event      (sts_event[7:4]),
    .sts_turnaround (sts_turnaround[9:5])
  );

  teq_partition u_part2 (
    .clk            (clk),
    .rst_n          (part_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (chain[23:16]),
    .scan_out       (chain[31:24]),
    .blk_data       (blk_data[255:128]),
    .blk_valid      (blk_valid[2]),
    .blk_start      (blk_start[2]),
    .blk_cwords     (blk_cwords[3:2]),
    .blk_pass2      (blk_pass2[1]),
    .blk_abort      (blk_abort[2]),
    .blk_room       (blk_room[2]),
    .cfg_write      (cfg_write[1]),
    .cfg_addr       (cfg_addr[11:6]),
    .cfg_data       (cfg_data[31:16]),
    .ext_req        (ext_req[2]),
    .ext_gnt        (ext_gnt[2]),
    .ext_data       (ext_data[191:128]),
    .ext_valid      (ext_valid[2]),
    .ext_tag        (ext_tag[11:8]),
    .pri_data       (pri_data[191:128]),
    .pri_valid      (pri_valid[2]),
    .pri_tag        (pri_tag[11:8]),
    .dcs_ready      (dcs_ready[2]),
    .dcs_take       (dcs_take[2]),
    .dcs_data       (dcs_data[191:128]),
    .dcs_valid      (dcs_valid[2]),
    .lms_valid      (lms_valid[2]),
    .lms_data       (lms_data[47:32]),
    .lms_ack        (lms_ack[2]),
    .sts_event      (sts_event[11:8]),
    .sts_turnaround (sts_turnaround[14:10])
  );

  teq_partition u_part3 (
    .clk            (clk),
    .rst_n          (part_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (chain[31:24]),
    .scan_out       (chain[39:32]),
    .blk_data       (blk_data[255:128]),
    .blk_valid      (blk_valid[3]),
    .blk_start      (blk_start[3]),
    .blk_cwords     (blk_cwords[3:2]),
    .blk_pass2      (blk_pass2[1]),
    .blk_abort      (blk_abort[3]),
    .blk_room       (blk_room[3]),
    .cfg_write      (cfg_write[1]),
    .cfg_addr       (cfg_addr[11:6]),
    .cfg_data       (cfg_data[31:16]),
    .ext_req        (ext_req[3]),
    .ext_gnt        (ext_gnt[3]),
    .ext_data       (ext_data[255:192]),
    .ext_valid      (ext_valid[3]),
    .ext_tag        (ext_tag[15:12]),
    .pri_data       (pri_data[255:192]),
    .pri_valid      (pri_valid[3]),
    .pri_tag        (pri_tag[15:12]),
    .dcs_ready      (dcs_ready[3]),
    .dcs_take       (dcs_take[3]),
    .dcs_data       (dcs_data[255:192]),
    .dcs_valid      (dcs_valid[3]),
    .lms_valid      (lms_valid[3]),
    .lms_data       (lms_data[63:48]),
    .lms_ack        (lms_ack[3]),
    .sts_event      (sts_event[15:12]),
    .sts_turnaround (sts_turnaround[19:15])
  );

  teq_partition u_part4 (
    .clk            (clk),
    .rst_n          (part_rst_n[4]),
    .scan_en        (scan_en),
    .scan_in        (chain[39:32]),
    .scan_out       (chain[47:40]),
    .blk_data       (blk_data[383:256]),
    .blk_valid      (blk_valid[4]),
    .blk_start      (blk_start[4]),
    .blk_cwords     (blk_cwords[5:4]),
    .blk_pass2      (blk_pass2[2]),
    .blk_abort      (blk_abort[4]),
    .blk_room       (blk_room[4]),
    .cfg_write      (cfg_write[2]),
    .cfg_addr       (cfg_addr[17:12]),
    .cfg_data       (cfg_data[47:32]),
    .ext_req        (ext_req[4]),
    .ext_gnt        (ext_gnt[4]),
    .ext_data       (ext_data[319:256]),
    .ext_valid      (ext_valid[4]),
    .ext_tag        (ext_tag[19:16]),
    .pri_data       (pri_data[319:256]),
    .pri_valid      (pri_valid[4]),
    .pri_tag        (pri_tag[19:16]),
    .dcs_ready      (dcs_ready[4]),
    .dcs_take       (dcs_take[4]),
    .dcs_data       (dcs_data[319:256]),
    .dcs_valid      (dcs_valid[4]),
    .lms_valid      (lms_valid[4]),
    .lms_data       (lms_data[79:64]),
    .lms_ack        (lms_ack[4]),
    .sts_event      (sts_event[19:16]),
    .sts_turnaround (sts_turnaround[24:20])
  );

  teq_partition u_part5 (
    .clk            (clk),
    .rst_n          (part_rst_n[5]),
    .scan_en        (scan_en),
    .scan_in        (chain[47:40]),
    .scan_out       (chain[55:48]),
    .blk_data       (blk_data[383:256]),
    .blk_valid      (blk_valid[5]),
    .blk_start      (blk_start[5]),
    .blk_cwords     (blk_cwords[5:4]),
    .blk_pass2      (blk_pass2[2]),
    .blk_abort      (blk_abort[5]),
    .blk_room       (blk_room[5]),
    .cfg_write      (cfg_write[2]),
    .cfg_addr       (cfg_addr[17:12]),
    .cfg_data       (cfg_data[47:32]),
    .ext_req        (ext_req[5]),
    .ext_gnt        (ext_gnt[5]),
    .ext_data       (ext_data[383:320]),
    .ext_valid      (ext_valid[5]),
    .ext_tag        (ext_tag[23:20]),
    .pri_data       (pri_data[383:320]),
    .pri_valid      (pri_valid[5]),
    .pri_tag        (pri_tag[23:20]),
    .dcs_ready      (dcs_ready[5]),
    .dcs_take       (dcs_take[5]),
    .dcs_data       (dcs_data[383:320]),
    .dcs_valid      (dcs_valid[5]),
    .lms_valid      (lms_valid[5]),
    .lms_data       (lms_data[95:80]),
    .lms_ack        (lms_ack[5]),
    .sts_event      (sts_event[23:20]),
    .sts_turnaround (sts_turnaround[29:25])
  );

  teq_partition u_part6 (
    .clk            (clk),
    .rst_n          (part_rst_n[6]),
    .scan_en        (scan_en),
    .scan_in        (chain[55:48]),
    .scan_out       (chain[63:56]),
    .blk_data       (blk_data[511:384]),
    .blk_valid      (blk_valid[6]),
    .blk_start      (blk_start[6]),
    .blk_cwords     (blk_cwords[7:6]),
    .blk_pass2      (blk_pass2[3]),
    .blk_abort      (blk_abort[6]),
    .blk_room       (blk_room[6]),
    .cfg_write      (cfg_write[3]),
    .cfg_addr       (cfg_addr[23:18]),
    .cfg_data       (cfg_data[63:48]),
    .ext_req        (ext_req[6]),
    .ext_gnt        (ext_gnt[6]),
    .ext_data       (ext_data[447:384]),
    .ext_valid      (ext_valid[6]),
    .ext_tag        (ext_tag[27:24]),
    .pri_data       (pri_data[447:384]),
    .pri_valid      (pri_valid[6]),
    .pri_tag        (pri_tag[27:24]),
    .dcs_ready      (dcs_ready[6]),
    .dcs_take       (dcs_take[6]),
    .dcs_data       (dcs_data[447:384]),
    .dcs_valid      (dcs_valid[6]),
    .lms_valid      (lms_valid[6]),
    .lms_data       (lms_data[111:96]),
    .lms_ack        (lms_ack[6]),
    .sts_event      (sts_event[27:24]),
    .sts_turnaround (sts_turnaround[34:30])
  );

  teq_partition u_part7 (
    .clk            (clk),
    .rst_n          (part_rst_n[7]),
    .scan_en        (scan_en),
    .scan_in        (chain[63:56]),
    .scan_out       (chain[71:64]),
    .blk_data       (blk_data[511:384]),
    .blk_valid      (blk_valid[7]),
    .blk_start      (blk_start[7]),
    .blk_cwords     (blk_cwords[7:6]),
    .blk_pass2      (blk_pass2[3]),
    .blk_abort      (blk_abort[7]),
    .blk_room       (blk_room[7]),
    .cfg_write      (cfg_write[3]),
    .cfg_addr       (cfg_addr[23:18]),
    .cfg_data       (cfg_data[63:48]),
    .ext_req        (ext_req[7]),
    .ext_gnt        (ext_gnt[7]),
    .ext_data       (ext_data[511:448]),
    .ext_valid      (ext_valid[7]),
    .ext_tag        (ext_tag[31:28]),
    .pri_data       (pri_data[511:448]),
    .pri_valid      (pri_valid[7]),
    .pri_tag        (pri_tag[31:28]),
    .dcs_ready      (dcs_ready[7]),
    .dcs_take       (dcs_take[7]),
    .dcs_data       (dcs_data[511:448]),
    .dcs_valid      (dcs_valid[7]),
    .lms_valid      (lms_valid[7]),
    .lms_data       (lms_data[127:112]),
    .lms_ack        (lms_ack[7]),
    .sts_event      (sts_event[31:28]),
    .sts_turnaround (sts_turnaround[39:35])
  );

  // the check waits until every partition has seen its own reset, because
  // state before it is random. The flags are cleared by their initial value
  // and read by the check alone, so synthesis removes them.
  reg [7:0] part_reset_seen = 8'd0;

  always @(posedge clk) begin
    part_reset_seen <= part_reset_seen | ~part_rst_n;
  end

  // no partition sees a protocol error at its ports
  partition_protocol : assert property (@(posedge clk) disable iff (mid_rst_n !== 1'b1 || part_reset_seen != 8'hff) (sts_event & 32'h88888888) == 32'd0);

endmodule
