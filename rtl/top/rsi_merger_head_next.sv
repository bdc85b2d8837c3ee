module rsi_merger_head_next
  import rsi_pkg::*;
(
  input  logic                  head_valid,
  input  logic                  tail_valid,
  input  logic                  push,
  input  logic                  pop,
  input  logic [DESC_WIDTH-1:0] head_data,
  input  logic [DESC_WIDTH-1:0] tail_data,
  input  logic [DESC_WIDTH-1:0] desc_data,
  output logic [DESC_WIDTH-1:0] next_data
);

  logic [DESC_WIDTH-1:0] pop_data;
  logic [DESC_WIDTH-1:0] stay_data;

  // next head after a pop
  always_comb begin
    if (tail_valid) begin
      pop_data = tail_data;
    end else if (push) begin
      pop_data = desc_data;
    end else begin
      pop_data = head_data;
    end
  end

  // next head without a pop
  assign stay_data = (push && !head_valid) ? desc_data : head_data;

  assign next_data = pop ? pop_data : stay_data;

endmodule
