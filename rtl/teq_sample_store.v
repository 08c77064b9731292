module teq_sample_store #(
  parameter ENGINES = 4
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire                 beat_valid,
  input  wire                 write_valid,
  input  wire [7:0]           write_addr,
  input  wire [127:0]         write_data,
  input  wire [ENGINES-1:0]   read_request,
  input  wire [6*ENGINES-1:0] read_addr,
  output wire [ENGINES-1:0]   read_grant,
  output wire [127:0]         read_data
);

  // Reads also wait in the cycle of a beat that is dropped, so the address select does not
  // depend on the slot decode.
  teq_partition_arbiter #(
    .WIDTH (ENGINES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (!beat_valid),
    .request (read_request),
    .grant   (read_grant)
  );

  reg [7:0] grant_addr;
  integer   e;

  always @* begin
    grant_addr = 8'd0;
    for (e = 0; e < ENGINES; e = e + 1) begin
      if (read_grant[e]) begin
        grant_addr = grant_addr | {e[1:0], read_addr[6*e +: 6]};
      end
    end
  end

  wire       read_now = |read_grant;
  wire       ram_ce = write_valid || read_now;
  wire [7:0] ram_addr = beat_valid ? write_addr : grant_addr;
  wire [127:0] ram_rdata;

  teq_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (write_valid),
    .addr  (ram_addr),
    .wdata (write_data),
    .rdata (ram_rdata)
  );

  // read data register, second cycle of the read
  reg read_done;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_now;
    end
  end

  wire data_clk;

  teq_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (read_done),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  reg [127:0] data_q;

  always @(posedge data_clk) begin
    data_q <= ram_rdata;
  end

  assign read_data = data_q;

endmodule
