`timescale 1ns/1ps

module rsi_port_fifo_tb;

  // clock
  real period_ns;
  bit clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.12;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // design ports
  logic rst_n;
  logic mac_valid;
  logic mac_sop;
  logic mac_eop;
  logic [4:0] mac_bytes;
  logic mac_error;
  logic [127:0] mac_data;
  logic desc_valid;
  logic desc_ready;
  logic [125:0] desc_data;
  logic [46:0] cfg_out_req;
  logic [33:0] cfg_out_rsp;
  logic [63:0] time_in;
  logic [63:0] time_out;
  logic [3:0] scan_out;

  rsi_port dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'b0000),
    .scan_out(scan_out),
    .mac_valid(mac_valid),
    .mac_sop(mac_sop),
    .mac_eop(mac_eop),
    .mac_bytes(mac_bytes),
    .mac_error(mac_error),
    .mac_data(mac_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .cfg_in_req(47'd0),
    .cfg_in_rsp(34'd0),
    .cfg_out_req(cfg_out_req),
    .cfg_out_rsp(cfg_out_rsp),
    .time_in(time_in),
    .time_out(time_out)
  );

  // records
  typedef struct {
    longint start;
    int unsigned nbeats;
    int unsigned last_bytes;
    int unsigned idle_beat;
    bit error;
    bit [47:0] dmac;
    bit [47:0] smac;
    bit [15:0] ethertype;
  } frame_t;

  typedef struct {
    bit [125:0] descriptor;
    longint resolve;
  } resolve_t;

  frame_t frames [$];
  resolve_t resolving [$];
  bit [125:0] held [$];

  // state
  longint cycle;
  longint release_at;
  longint free_from;
  longint watchdog_cycles;
  bit [63:0] time_value;
  bit [63:0] time_history [8];
  bit active;
  frame_t current;
  int unsigned beat;
  longint next_beat;
  bit [63:0] stamp;
  int ready_mode;
  int ready_phase;
  longint window_start;
  longint window_end;
  bit last_valid;
  bit last_ready;
  bit [125:0] last_data;
  longint offer_due;
  int resolved;
  int taken;
  int dropped;
  int full_takes;
  bit failed;
  bit trace;

  task automatic fail(input string reason);
    if (!failed)
      $display("BENCH FAIL: %s (cycle %0d, time %0t)", reason, cycle, $time);
    failed = 1'b1;
    $finish;
  endtask

  function automatic string describe(input bit [125:0] descriptor);
    return $sformatf("length %0d error %0d ethertype %04x time %0d", descriptor[89:76], descriptor[93],
                     descriptor[124:109], descriptor[63:0]);
  endfunction

  // Every frame misses, since the initialiser leaves the table empty and the bench writes no entry,
  // so its descriptor carries stream 0, queue 0 (CONTROL.MISS_QUEUE at reset) and no key.
  function automatic bit [125:0] expected_descriptor(input frame_t frame, input bit [63:0] time_stamp);
    bit [125:0] descriptor;
    descriptor = '0;
    descriptor[63:0] = time_stamp;
    descriptor[89:76] = 14'(16 * (frame.nbeats - 1) + frame.last_bytes);
    descriptor[93] = frame.error;
    descriptor[124:109] = frame.ethertype;
    return descriptor;
  endfunction

  function automatic bit [127:0] beat_data(input frame_t frame, input int unsigned index);
    bit [127:0] data;
    data = {$urandom, $urandom, $urandom, $urandom};
    if (index == 0) begin
      for (int position = 0; position < 6; position++) begin
        data[8 * position +: 8] = frame.dmac[47 - 8 * position -: 8];
        data[8 * (position + 6) +: 8] = frame.smac[47 - 8 * position -: 8];
      end
      data[103:96] = frame.ethertype[15:8];
      data[111:104] = frame.ethertype[7:0];
    end
    return data;
  endfunction

  // descriptor FIFO monitor, for the cycle that just ended

  task automatic monitor();
    int count;
    bit take;
    resolve_t entry;
    if (cycle < release_at) begin
      resolving.delete();
      held.delete();
      last_valid = 1'b0;
      return;
    end
    count = held.size();
    take = desc_valid && desc_ready;
    if (trace)
      $display("cycle %0d valid %0d ready %0d held %0d data %s resolve %0d", cycle, desc_valid, desc_ready, count,
               describe(desc_data), resolving.size() > 0 && resolving[0].resolve == cycle);

    if (last_valid && !last_ready && !(desc_valid && desc_data == last_data))
      fail("desc_valid fell or desc_data changed before desc_ready took the descriptor");
    if (desc_valid && count == 0)
      fail($sformatf("descriptor offered while the FIFO holds none: %s", describe(desc_data)));
    if (offer_due == cycle && !(desc_valid && desc_data == held[0]))
      fail($sformatf("the descriptor that entered the empty FIFO is not offered: %s", describe(held[0])));
    if (take) begin
      if (desc_data != held[0])
        fail($sformatf("FIFO order\n  got      %s\n  expected %s", describe(desc_data), describe(held[0])));
      void'(held.pop_front());
      taken++;
    end

    if (resolving.size() > 0 && resolving[0].resolve == cycle) begin
      entry = resolving.pop_front();
      resolved++;
      if (count < 4 || take) begin
        held.push_back(entry.descriptor);
        if (count == 0)
          offer_due = cycle + 1;
        if (count == 4)
          full_takes++;
      end else begin
        dropped++;
      end
    end

    last_valid = desc_valid;
    last_ready = desc_ready;
    last_data = desc_data;
  endtask

  // drivers, for the cycle about to start

  task automatic drive_mac();
    frame_t frame;
    if (!active && frames.size() > 0 && frames[0].start <= cycle) begin
      if (frames[0].start < cycle)
        fail("a frame was scheduled over the previous one");
      current = frames.pop_front();
      active = 1'b1;
      beat = 0;
      next_beat = cycle;
    end
    frame = current;
    if (active && next_beat == cycle) begin
      mac_valid <= 1'b1;
      mac_sop <= beat == 0;
      mac_eop <= beat == frame.nbeats - 1;
      mac_error <= frame.error && beat == 1;
      mac_bytes <= beat == frame.nbeats - 1 ? 5'(frame.last_bytes) : 5'($urandom);
      mac_data <= beat_data(frame, beat);
      if (beat == 0)
        stamp = time_history[(cycle - 2) & 7] + 64'd2;
      if (beat == frame.nbeats - 1) begin
        resolving.push_back('{expected_descriptor(frame, stamp), cycle + 3});
        active = 1'b0;
      end else begin
        beat++;
        next_beat = cycle + 1 + longint'(beat == frame.idle_beat);
      end
    end else begin
      mac_valid <= 1'b0;
      mac_sop <= 1'($urandom);
      mac_eop <= 1'($urandom);
      mac_error <= 1'($urandom);
      mac_bytes <= 5'($urandom);
      mac_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  endtask

  always @(posedge clk) begin
    bit ready;
    monitor();
    cycle = cycle + 1;
    if (cycle > watchdog_cycles)
      fail("watchdog: the run took too long");

    rst_n <= cycle >= 1 + 64;
    time_history[cycle & 7] = time_value;
    time_in <= time_value;
    time_value += 64'd1;

    case (ready_mode)
      0: ready = 1'b1;
      1: ready = 1'b0;
      2: ready = $urandom % 8 == 0;
      3: ready = cycle >= window_start && cycle % 6 == ready_phase;
      default: ready = cycle >= window_start && cycle < window_end;
    endcase
    desc_ready <= ready;

    drive_mac();
  end

  // stimulus

  task automatic wait_cycles(input longint count);
    longint target;
    target = cycle + count;
    wait (cycle >= target);
  endtask

  function automatic frame_t new_frame(input longint start, input int unsigned nbeats,
                                       input int unsigned last_bytes, input int unsigned idle_beat);
    frame_t frame;
    frame.start = start;
    frame.nbeats = nbeats;
    frame.last_bytes = last_bytes;
    frame.idle_beat = idle_beat;
    frame.error = $urandom % 8 == 0;
    frame.dmac = {$urandom, $urandom};
    frame.smac = {$urandom, $urandom};
    do
      frame.ethertype = 16'($urandom);
    while (frame.ethertype == 16'h8100 || frame.ethertype == 16'h88A8 || frame.ethertype == 16'h0800);
    return frame;
  endfunction

  // 64-byte frames every 6 cycles from first, so that they resolve at first + 6, first + 12 and so on
  task automatic steady_frames(input int count, output longint first);
    first = cycle + 2 > free_from ? cycle + 2 : free_from;
    for (int index = 0; index < count; index++)
      frames.push_back(new_frame(first + 6 * index, 4, 16, 0));
    free_from = first + 6 * count;
  endtask

  // frames of 64 to 111 bytes, some with an idle cycle, at the MAC's minimum spacing or a little more
  task automatic mixed_frames(input int count);
    longint start;
    start = cycle + 2 > free_from ? cycle + 2 : free_from;
    for (int index = 0; index < count; index++) begin
      int unsigned nbeats;
      int unsigned last_bytes;
      int unsigned idle_beat;
      nbeats = 4 + $urandom % 4;
      last_bytes = nbeats == 4 ? 16 : 1 + $urandom % 16;
      idle_beat = $urandom % 4 == 0 ? 1 + $urandom % (nbeats - 1) : 0;
      frames.push_back(new_frame(start, nbeats, last_bytes, idle_beat));
      start += (nbeats + (idle_beat != 0) > 6 ? nbeats + (idle_beat != 0) : 6) + $urandom % 3;
    end
    free_from = start;
  endtask

  task automatic drained();
    longint limit;
    limit = cycle + 200;
    wait ((!active && frames.size() == 0 && resolving.size() == 0 && held.size() == 0) || cycle > limit);
    if (cycle > limit)
      fail($sformatf("FIFO still holds %0d descriptors after the drain", held.size()));
  endtask

  initial begin
    int seed;
    longint first;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 20000;

    trace = $test$plusargs("trace");
    failed = 1'b0;
    cycle = 0;
    free_from = 0;
    time_value = {$urandom, $urandom};
    foreach (time_history[index])
      time_history[index] = '0;
    active = 1'b0;
    beat = 0;
    next_beat = -1;
    stamp = '0;
    ready_mode = 1;
    ready_phase = 0;
    window_start = 0;
    window_end = 0;
    last_valid = 1'b0;
    last_ready = 1'b0;
    last_data = '0;
    offer_due = -1;
    resolved = 0;
    taken = 0;
    dropped = 0;
    full_takes = 0;
    rst_n = 1'b0;
    mac_valid = 1'b0;
    desc_ready = 1'b0;

    // reset of the specification's minimum length, then the initialiser's 256 cycles and a margin
    release_at = 1 + 64;
    wait_cycles(64 + 256 + 40);

    // A stall fills the FIFO, and desc_ready then opens for 1, 2 or 4 cycles from each phase of
    // the resolves, so that some openings start in a resolve's cycle.
    steady_frames(140, first);
    for (int offset = 0; offset < 6; offset++) begin
      for (int width = 1; width <= 4; width *= 2) begin
        window_start = cycle + 36;
        while (window_start % 6 != (first + offset) % 6)
          window_start++;
        window_end = window_start + width;
        ready_mode = 4;
        wait (cycle >= window_end);
      end
    end
    ready_mode = 1;
    wait (!active && frames.size() == 0);

    // Single takes every 6 cycles at each phase, from the fifth resolve on, by which the FIFO is
    // full whatever it held before.
    steady_frames(66, first);
    window_start = first + 30;
    ready_mode = 3;
    for (int offset = 0; offset < 6; offset++) begin
      ready_phase = int'((first + offset) % 6);
      wait (cycle >= window_start + 60 * (offset + 1));
    end
    ready_mode = 1;
    wait (!active && frames.size() == 0);

    // desc_ready high in one cycle of eight at random, under frames of mixed lengths
    ready_mode = 2;
    mixed_frames(120);
    wait ((!active && frames.size() == 0) || cycle > watchdog_cycles);
    ready_mode = 0;
    drained();

    $display("%0d frames resolved: %0d descriptors taken, %0d dropped at a full FIFO", resolved, taken, dropped);
    $display("%0d frames resolved at a full FIFO while desc_ready took one", full_takes);
    // the three openings and eleven single takes in phase with the resolves meet a full FIFO whatever
    // the random draws
    if (full_takes < 14)
      fail($sformatf("only %0d frames resolved at a full FIFO while desc_ready took one, at least 14 expected",
                     full_takes));
    if (!failed) begin
      $display("%0d clk cycles", cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
