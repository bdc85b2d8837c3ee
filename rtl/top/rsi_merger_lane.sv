module rsi_merger_lane
  import rsi_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [3:0]                 head_valid,
  input  logic [3:0][DESC_WIDTH-1:0] head_data,
  output logic [3:0]                 take,

  output logic                       lane_valid,
  input  logic                       lane_ready,
  output logic [DESC_WIDTH+1:0]      lane_data
);

  logic       lane_free;
  logic       lane_clk;
  logic       spare_clk;
  logic       spare_valid;
  logic       incoming;
  logic [1:0] last_port;
  logic [1:0] grant_port;
  logic [1:0] candidate;
  logic [DESC_WIDTH+1:0] spare_data;
  logic [DESC_WIDTH+1:0] grant_data;
  logic [DESC_WIDTH+1:0] fill_data;
  logic [DESC_WIDTH+1:0] idle_data;

  // round robin: the first waiting port after the last grant wins, so the
  // scan runs from the farthest port to the nearest
  always_comb begin
    grant_port = last_port;
    for (int step = 3; step >= 1; step--) begin
      candidate = last_port + 2'(step);
      if (head_valid[candidate]) begin
        grant_port = candidate;
      end
    end
  end

  // The output stage holds two entries: the lane register and a spare behind
  // it. A head is taken whenever the spare is empty, which is a register, so
  // lane_ready reaches only this stage and not the skid buffers. The spare
  // fills only while the lane register waits for lane_ready.
  assign incoming = !spare_valid && (|head_valid);
  assign lane_free = !lane_valid || lane_ready;

  always_comb begin
    take = '0;
    take[grant_port] = incoming;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      spare_valid <= 1'b0;
      last_port <= 2'd3;
    end else begin
      if (incoming) begin
        last_port <= grant_port;
      end
      if (lane_free) begin
        lane_valid <= spare_valid || incoming;
        spare_valid <= 1'b0;
      end else if (incoming) begin
        spare_valid <= 1'b1;
      end
    end
  end

  rsi_merger_grant_data u_grant_data (
    .grant_port  (grant_port),
    .head_data   (head_data),
    .spare_valid (spare_valid),
    .spare_data  (spare_data),
    .lane_valid  (lane_valid),
    .lane_data   (lane_data),
    .grant_data  (grant_data),
    .fill_data   (fill_data),
    .idle_data   (idle_data)
  );

  // the spare takes every granted head; it counts only while the lane waits
  rsi_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (incoming),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= grant_data;
  end

  // lane_ready selects at the registers rather than in the gate's enable,
  // because a gate's enable must settle long before its registers' clock edge.
  // The gate is closed while nothing could load the lane register.
  rsi_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (spare_valid || (|head_valid)),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_data <= lane_ready ? fill_data : idle_data;
  end

endmodule
