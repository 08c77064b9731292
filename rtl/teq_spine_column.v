module teq_spine_column #(
  parameter COLUMN = 0,
  parameter REPEAT = 0,
  parameter EAST_WIDTH = 1,
  parameter WEST_WIDTH = 1
) (
  input  wire                  clk,
  input  wire                  scan_en,
  input  wire                  reset_in,
  output wire [1:0]            part_rst_n,

  input  wire [EAST_WIDTH-1:0] east_in,
  output wire [EAST_WIDTH-1:0] east_out,
  input  wire [WEST_WIDTH-1:0] west_in,
  output wire [WEST_WIDTH-1:0] west_out,

  input  wire [127:0]          smp_data,
  input  wire [1:0]            smp_valid,
  input  wire [1:0]            smp_start,
  input  wire [1:0]            smp_abort,
  input  wire [1:0]            smp_cwords,
  input  wire                  smp_pass2,
  output reg  [127:0]          blk_data,
  output reg  [1:0]            blk_valid,
  output reg  [1:0]            blk_start,
  output reg  [1:0]            blk_abort,
  output reg  [1:0]            blk_cwords,
  output reg                   blk_pass2,
  input  wire [1:0]            part_blk_room,
  output reg  [1:0]            room,

  input  wire                  bus_write,
  input  wire [5:0]            bus_addr,
  input  wire [15:0]           bus_data,
  output reg                   cfg_write,
  output reg  [5:0]            cfg_addr,
  output reg  [15:0]           cfg_data,

  input  wire [1:0]            part_ext_req,
  input  wire [127:0]          part_ext_data,
  input  wire [1:0]            part_ext_valid,
  input  wire [7:0]            part_ext_tag,
  output reg  [1:0]            ext_req,
  output reg  [127:0]          ext_data,
  output reg  [1:0]            ext_valid,
  output reg  [7:0]            ext_tag,
  input  wire [1:0]            gnt,
  output reg  [1:0]            ext_gnt,

  input  wire [2:0]            lane_valid,
  input  wire [191:0]          lane_data,
  input  wire [11:0]           lane_tag,
  input  wire [8:0]            lane_part,
  output reg  [127:0]          pri_data,
  output reg  [1:0]            pri_valid,
  output reg  [7:0]            pri_tag,

  input  wire [1:0]            take,
  output reg  [1:0]            dcs_take,
  input  wire [1:0]            part_dcs_ready,
  input  wire [127:0]          part_dcs_data,
  input  wire [1:0]            part_dcs_valid,
  output reg  [1:0]            dcs_ready,
  output reg  [127:0]          dcs_data,
  output reg  [1:0]            dcs_valid,

  input  wire [1:0]            part_lms_valid,
  input  wire [31:0]           part_lms_data,
  output reg  [1:0]            lms_valid,
  output reg  [31:0]           lms_data,
  input  wire [1:0]            ack,
  output reg  [1:0]            lms_ack,

  input  wire [7:0]            part_sts_event,
  input  wire [9:0]            part_sts_turnaround,
  output reg  [7:0]            sts_event,
  output reg  [9:0]            sts_turnaround
);

  integer k;
  integer l;

  // reset pipeline, stages 2 and 3
  reg       reset_stage;
  reg [1:0] reset_port;
  reg       reset_local;

  always @(posedge clk) begin
    reset_stage <= reset_in;
    reset_port <= {2{reset_stage}};
    reset_local <= reset_stage;
  end

  assign part_rst_n = reset_port;

  wire rst_n = reset_local;

  // repeater stages for buses that pass the column
  generate
    if (REPEAT) begin : g_repeat
      reg [EAST_WIDTH-1:0] east_stage;
      reg [WEST_WIDTH-1:0] west_stage;
      always @(posedge clk) begin
        east_stage <= east_in;
        west_stage <= west_in;
      end
      assign east_out = east_stage;
      assign west_out = west_stage;
    end else begin : g_through
      assign east_out = east_in;
      assign west_out = west_in;
    end
  endgenerate

  // sample beats, shared by the two partitions
  wire sample_clk;

  teq_clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (smp_valid != 2'b00 || !rst_n),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always @(posedge sample_clk) begin
    blk_data <= smp_data;
    blk_cwords <= smp_cwords;
    blk_pass2 <= smp_pass2;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      blk_valid <= 2'b00;
      blk_start <= 2'b00;
      blk_abort <= 2'b00;
      room <= 2'b00;
    end else begin
      blk_valid <= smp_valid;
      blk_start <= smp_start;
      blk_abort <= smp_abort;
      room <= part_blk_room;
    end
  end

  // configuration bus
  wire config_clk;

  teq_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (bus_write || !rst_n),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always @(posedge config_clk) begin
    cfg_addr <= bus_addr;
    cfg_data <= bus_data;
  end

  always @(posedge clk) begin
    if (!rst_n)
      cfg_write <= 1'b0;
    else
      cfg_write <= bus_write;
  end

  // extrinsics out, grants in
  always @(posedge clk) begin
    if (!rst_n) begin
      ext_req <= 2'b00;
      ext_valid <= 2'b00;
      ext_gnt <= 2'b00;
    end else begin
      ext_req <= part_ext_req;
      ext_valid <= part_ext_valid;
      ext_gnt <= gnt;
    end
  end

  always @(posedge clk) begin
    ext_data <= part_ext_data;
    ext_tag <= part_ext_tag;
  end

  // priors in, from the lane that decoded the codeword
  reg [1:0]   prior_hit;
  reg [127:0] prior_pick;
  reg [7:0]   prior_tag_pick;

  always @(*) begin
    prior_hit = 2'b00;
    prior_pick = 128'd0;
    prior_tag_pick = 8'd0;
    for (k = 0; k < 2; k = k + 1) begin
      for (l = 0; l < 3; l = l + 1) begin
        if (lane_valid[l] && lane_part[3*l+:3] == 2 * COLUMN + k) begin
          prior_hit[k] = 1'b1;
          prior_pick[64*k+:64] = prior_pick[64*k+:64] | lane_data[64*l+:64];
          prior_tag_pick[4*k+:4] = prior_tag_pick[4*k+:4] | lane_tag[4*l+:4];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      pri_valid <= 2'b00;
    else
      pri_valid <= prior_hit;
  end

  always @(posedge clk) begin
    pri_data <= prior_pick;
    pri_tag <= prior_tag_pick;
  end

  // decisions out
  always @(posedge clk) begin
    if (!rst_n) begin
      dcs_take <= 2'b00;
      dcs_ready <= 2'b00;
      dcs_valid <= 2'b00;
    end else begin
      dcs_take <= take;
      dcs_ready <= part_dcs_ready;
      dcs_valid <= part_dcs_valid;
    end
  end

  always @(posedge clk)
    dcs_data <= part_dcs_data;

  // error reports and status
  always @(posedge clk) begin
    if (!rst_n) begin
      lms_valid <= 2'b00;
      lms_ack <= 2'b00;
      sts_event <= 8'd0;
      sts_turnaround <= 10'd0;
    end else begin
      lms_valid <= part_lms_valid;
      lms_ack <= ack;
      sts_event <= part_sts_event;
      sts_turnaround <= part_sts_turnaround;
    end
  end

  always @(posedge clk)
    lms_data <= part_lms_data;

endmodule
