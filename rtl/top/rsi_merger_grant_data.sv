module rsi_merger_grant_data
  import rsi_pkg::*;
(
  input  logic [1:0]                 grant_port,
  input  logic [3:0][DESC_WIDTH-1:0] head_data,
  input  logic                       spare_valid,
  input  logic [DESC_WIDTH+1:0]      spare_data,
  input  logic                       lane_valid,
  input  logic [DESC_WIDTH+1:0]      lane_data,
  output logic [DESC_WIDTH+1:0]      grant_data,
  output logic [DESC_WIDTH+1:0]      fill_data,
  output logic [DESC_WIDTH+1:0]      idle_data
);

  // the granted head, tagged with its port
  assign grant_data = {grant_port, head_data[grant_port]};
  // next lane entry with lane_ready high (the spare entry first), and with it low
  assign fill_data = spare_valid ? spare_data : grant_data;
  assign idle_data = lane_valid ? lane_data : fill_data;

endmodule
