module rsi_merger
  import rsi_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [7:0]                 desc_valid,
  output logic [7:0]                 desc_ready,
  input  logic [7:0][DESC_WIDTH-1:0] desc_data,

  output logic                       lane0_valid,
  input  logic                       lane0_ready,
  output logic [DESC_WIDTH+1:0]      lane0_data,
  output logic                       lane1_valid,
  input  logic                       lane1_ready,
  output logic [DESC_WIDTH+1:0]      lane1_data
);

  logic [7:0]                 head_valid;
  logic [7:0][DESC_WIDTH-1:0] head_data;
  logic [7:0]                 take;

  // A skid buffer for each port. lane_ready reaches only the lanes' output
  // stages, whose spare entries let the skid buffers see a registered ready.
  rsi_merger_skid u_skid0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .desc_valid (desc_valid[0]),
    .desc_ready (desc_ready[0]),
    .desc_data  (desc_data[0]),
    .head_valid (head_valid[0]),
    .head_data  (head_data[0]),
    .take       (take[0])
  );

  rsi_merger_skid u_skid1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .desc_valid (desc_valid[1]),
    .desc_ready (desc_ready[1]),
    .desc_data  (desc_data[1]),
    .head_valid (head_valid[1]),
    .head_data  (head_data[1]),
    .take       (take[1])
  );

  rsi_merger_skid u_skid2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .desc_valid (desc_valid[2]),
    .desc_ready (desc_ready[2]),
    .desc_data  (desc_data[2]),
    .head_valid (head_valid[2]),
    .head_data  (head_data[2]),
    .take       (take[2])
  );

  rsi_merger_skid u_skid3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .desc_valid (desc_valid[3]),
    .desc_ready (desc_ready[3]),
    .desc_data  (desc_data[3]),
    .head_valid (head_valid[3]),
    .head_data  (head_data[3]),
    .take       (take[3])
  );

  rsi_merger_skid u_skid4 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .desc_valid (desc_valid[4]),
    .desc_ready (desc_ready[4]),
    .desc_data  (desc_data[4]),
    .head_valid (head_valid[4]),
    .head_data  (head_data[4]),
    .take       (take[4])
  );

  rsi_merger_skid u_skid5 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .desc_valid (desc_valid[5]),
    .desc_ready (desc_ready[5]),
    .desc_data  (desc_data[5]),
    .head_valid (head_valid[5]),
    .head_data  (head_data[5]),
    .take       (take[5])
  );

  rsi_merger_skid u_skid6 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .desc_valid (desc_valid[6]),
    .desc_ready (desc_ready[6]),
    .desc_data  (desc_data[6]),
    .head_valid (head_valid[6]),
    .head_data  (head_data[6]),
    .take       (take[6])
  );

  rsi_merger_skid u_skid7 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .desc_valid (desc_valid[7]),
    .desc_ready (desc_ready[7]),
    .desc_data  (desc_data[7]),
    .head_valid (head_valid[7]),
    .head_data  (head_data[7]),
    .take       (take[7])
  );

  // lane 0 serves ports 0 to 3, lane 1 ports 4 to 7
  rsi_merger_lane u_lane0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .head_valid (head_valid[3:0]),
    .head_data  (head_data[3:0]),
    .take       (take[3:0]),
    .lane_valid (lane0_valid),
    .lane_ready (lane0_ready),
    .lane_data  (lane0_data)
  );

  rsi_merger_lane u_lane1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .head_valid (head_valid[7:4]),
    .head_data  (head_data[7:4]),
    .take       (take[7:4]),
    .lane_valid (lane1_valid),
    .lane_ready (lane1_ready),
    .lane_data  (lane1_data)
  );

endmodule
