module rsi_merger_skid
  import rsi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic [DESC_WIDTH-1:0] desc_data,

  output logic                  head_valid,
  output logic [DESC_WIDTH-1:0] head_data,
  input  logic                  take
);

  logic                  tail_valid;
  logic [DESC_WIDTH-1:0] tail_data;
  logic                  push;
  logic                  pop;
  logic                  head_from_input;
  logic                  head_from_tail;
  logic                  tail_from_input;
  logic                  head_valid_next;
  logic                  tail_valid_next;
  logic                  head_clk;
  logic                  tail_clk;
  logic [DESC_WIDTH-1:0] head_next_data;

  // The lane takes a head only into an output stage that has room, and that room is a
  // register of the lane, so no input of the block reaches these registers.
  assign push = desc_valid && desc_ready;
  assign pop = take && head_valid;

  // The head is always the older entry. The tail fills only behind a head
  // that stays, and moves up when the head is taken.
  assign head_from_tail = pop && tail_valid;
  assign head_from_input = push && (!head_valid || (pop && !tail_valid));
  assign tail_from_input = push && head_valid && !pop;

  assign head_valid_next = head_from_tail || head_from_input || (head_valid && !pop);
  assign tail_valid_next = tail_from_input || (tail_valid && !pop);

  // desc_ready is a registered level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      desc_ready <= !tail_valid_next;
    end
  end

  // entries
  // The head's gate opens on anything that could load it. The tail may take
  // the input while it stays invalid.
  rsi_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (tail_valid || desc_valid),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  rsi_merger_head_next u_head_next (
    .head_valid (head_valid),
    .tail_valid (tail_valid),
    .push       (push),
    .pop        (pop),
    .head_data  (head_data),
    .tail_data  (tail_data),
    .desc_data  (desc_data),
    .next_data  (head_next_data)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_next_data;
  end

  rsi_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_data <= desc_data;
  end

endmodule
