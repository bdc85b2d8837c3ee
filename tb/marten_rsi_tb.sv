`timescale 1ns/1ps

// a copy of the sources names its own case folder
`ifndef RSI_CASES
`define RSI_CASES "tests/cases/"
`endif

module marten_rsi_tb;

  // clocks
  real period_ns;
  real pclk_phase_ns;
  bit phase_drawn = 1'b0;
  bit clk;
  bit pclk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.12;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The phase is drawn after the seed is taken, in the case interpreter's initial block, so
  // this clock waits for it instead of reading it at time 0.
  initial begin
    pclk = 1'b0;
    wait (phase_drawn);
    #(pclk_phase_ns);
    $display("pclk starts at %0.3f ns, first rises at %0.3f ns (seed %0d)", $realtime, $realtime + 5.0, seed);
    forever #5.0 pclk = ~pclk;
  end

  // design ports
  logic rst_n;
  logic presetn;
  logic [7:0] mac_valid;
  logic [7:0] mac_sop;
  logic [7:0] mac_eop;
  logic [7:0] mac_error;
  logic [4:0] mac_bytes [8];
  logic [127:0] mac_data [8];
  logic [63:0] time_in;
  logic [1:0] lane_valid;
  logic [1:0] lane_ready;
  logic [127:0] lane_data [2];
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [15:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic [3:0] scan_out;
  logic scan_apb_out;

  marten_rsi dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .mac0_valid(mac_valid[0]), .mac0_sop(mac_sop[0]), .mac0_eop(mac_eop[0]), .mac0_bytes(mac_bytes[0]), .mac0_error(mac_error[0]), .mac0_data(mac_data[0]),
    .mac1_valid(mac_valid[1]), .mac1_sop(mac_sop[1]), .mac1_eop(mac_eop[1]), .mac1_bytes(mac_bytes[1]), .mac1_error(mac_error[1]), .mac1_data(mac_data[1]),
    .mac2_valid(mac_valid[2]), .mac2_sop(mac_sop[2]), .mac2_eop(mac_eop[2]), .mac2_bytes(mac_bytes[2]), .mac2_error(mac_error[2]), .mac2_data(mac_data[2]),
    .mac3_valid(mac_valid[3]), .mac3_sop(mac_sop[3]), .mac3_eop(mac_eop[3]), .mac3_bytes(mac_bytes[3]), .mac3_error(mac_error[3]), .mac3_data(mac_data[3]),
    .mac4_valid(mac_valid[4]), .mac4_sop(mac_sop[4]), .mac4_eop(mac_eop[4]), .mac4_bytes(mac_bytes[4]), .mac4_error(mac_error[4]), .mac4_data(mac_data[4]),
    .mac5_valid(mac_valid[5]), .mac5_sop(mac_sop[5]), .mac5_eop(mac_eop[5]), .mac5_bytes(mac_bytes[5]), .mac5_error(mac_error[5]), .mac5_data(mac_data[5]),
    .mac6_valid(mac_valid[6]), .mac6_sop(mac_sop[6]), .mac6_eop(mac_eop[6]), .mac6_bytes(mac_bytes[6]), .mac6_error(mac_error[6]), .mac6_data(mac_data[6]),
    .mac7_valid(mac_valid[7]), .mac7_sop(mac_sop[7]), .mac7_eop(mac_eop[7]), .mac7_bytes(mac_bytes[7]), .mac7_error(mac_error[7]), .mac7_data(mac_data[7]),
    .time_in(time_in),
    .lane0_valid(lane_valid[0]), .lane0_ready(lane_ready[0]), .lane0_data(lane_data[0]),
    .lane1_valid(lane_valid[1]), .lane1_ready(lane_ready[1]), .lane1_data(lane_data[1]),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(1'b0),
    .scan_in(4'b0000),
    .scan_out(scan_out),
    .scan_apb_in(1'b0),
    .scan_apb_out(scan_apb_out)
  );

  // case records
  typedef struct {
    longint start;
    int unsigned nbeats;
    int unsigned last_bytes;
    bit sop;
    bit eop;
    int unsigned error_beat;
    bit [31:0] gaps;
    bit [383:0] header;
    bit has_descriptor;
    bit [61:0] descriptor_high;
    int race;
  } frame_t;

  typedef struct {
    bit [125:0] descriptor;
    longint last;
    bit measured;
    int race;
  } expect_t;

  // a frame whose probes may straddle a table write, with each outcome and the range of cycles,
  // from its start beat, at whose end the write must land for the frame to see that outcome
  typedef struct {
    int write;
    int count;
    longint start;
    longint low [4];
    longint high [4];
    bit [61:0] outcome [4];
    bit mixed [4];
  } race_t;

  typedef struct {
    int port;
    int stream;
    longint last;
    int unsigned length;
  } update_t;

  typedef struct {
    string kind;
    int target;
    int register;
    bit [31:0] data;
    bit [31:0] expect_value;
    bit [31:0] other_value;
    bit [31:0] mask;
    int error;
    int adjust;
    int tries;
    bit [31:0] values [5];
    bit [31:0] masks [5];
    bit [31:0] others [5];
  } apb_op_t;

  frame_t frames [8][$];
  expect_t resolving [8][$];
  expect_t expected [8][$];
  update_t updates [$];
  race_t races [$];
  longint landing_low [int];
  longint landing_high [int];
  int race_mixed;
  int first_outcomes;
  int second_outcomes;
  apb_op_t apb_queue [$];
  int served [int];
  int cleared [int];

  // clk domain state
  longint cycle;
  longint time_value;
  longint time_increment;
  bit [63:0] time_history [32];
  bit [31:0] time_steps [8];
  bit [63:0] stamp [8];
  bit [7:0] active;
  frame_t current [8];
  int unsigned beat [8];
  longint next_beat [8];
  int reset_generation_at_start [8];
  bit measured_frame [8];
  int lane_mode [2];
  longint lane_not_ready [2];
  bit [1:0] last_valid;
  bit [1:0] last_ready;
  bit [127:0] last_data [2];
  longint first_valid [2];
  int drops [8];
  int full_takes [8];

  // descriptor fifos, skid buffers and lane output stages, as the interface manual gives them
  bit [125:0] fifo_held [8][4];
  int fifo_count [8];
  bit [125:0] skid_held [8][2];
  int skid_count [8];
  bit [1:0] lane_full;
  bit [127:0] lane_held [2];
  bit [1:0] spare_full;
  bit [127:0] spare_held [2];
  int fifo_race [8][4];
  int skid_race [8][2];
  int lane_race [2];
  int spare_race [2];
  int lane_last [2];
  bit measuring;
  longint measure_first [8];
  longint measure_last [8];
  int measure_frames [8];
  int measure_received [8];
  int max_latency;
  int latency_samples;
  longint core_assert_at;
  longint core_release_at;
  longint apb_assert_at;
  longint apb_release_at;
  int reset_generation;
  longint watchdog_cycles;

  // apb state
  bit apb_busy;
  bit apb_at_falling_edge;
  bit flexible_ok;
  longint apb_start_cycle;
  longint apb_end_cycle;

  bit trace;
  string test_name;
  string case_names [$];
  int seed;
  int case_file;

  bit failed;

  task automatic fail(input string reason);
    if (!failed)
      $display("BENCH FAIL: %s (cycle %0d, time %0t)", reason, cycle, $time);
    failed = 1'b1;
    $finish;
  endtask

  // timestamps and data

  // Each partition's time_out is its time_in of two cycles earlier plus twice
  // its TIME_STEP (the interface specification, "Time").
  function automatic bit [63:0] expected_stamp(input int port, input longint start);
    bit [63:0] value;
    value = time_history[(start - 2 - 2 * port) & 31];
    for (int index = 0; index <= port; index++)
      value += {31'd0, time_steps[index], 1'b0};
    return value;
  endfunction

  function automatic bit [7:0] header_byte(input frame_t frame, input int position);
    return frame.header[383 - 8 * position -: 8];
  endfunction

  function automatic bit [127:0] beat_data(input frame_t frame, input int unsigned index);
    bit [127:0] data;
    for (int position = 0; position < 16; position++) begin
      int byte_index;
      byte_index = 16 * index + position;
      if (byte_index < 48)
        data[8 * position +: 8] = header_byte(frame, byte_index);
      else
        data[8 * position +: 8] = 8'($urandom);
    end
    return data;
  endfunction

  // descriptor checks

  function automatic string describe(input bit [125:0] descriptor);
    return $sformatf("stream %0d queue %0d length %0d hit %0d type %0d error %0d vid %0d pcp %0d ethertype %04x ip %0d time %0d",
                     descriptor[72:64], descriptor[75:73], descriptor[89:76], descriptor[90], descriptor[92:91],
                     descriptor[93], descriptor[105:94], descriptor[108:106], descriptor[124:109],
                     descriptor[125], descriptor[63:0]);
  endfunction

  task automatic receive(input int lane, input bit [127:0] data);
    int port;
    int latency;
    expect_t head;
    port = 4 * lane + int'(data[127:126]);
    if (expected[port].size() == 0) begin
      fail($sformatf("unexpected descriptor on lane %0d port %0d: %s", lane, port, describe(data[125:0])));
      return;
    end
    head = expected[port].pop_front();
    if (head.race >= 0)
      race_outcome(head, data[125:0]);
    else if (head.descriptor != data[125:0]) begin
      fail($sformatf("descriptor mismatch on port %0d\n  got      %s\n  expected %s", port,
                     describe(data[125:0]), describe(head.descriptor)));
      return;
    end
    latency = int'(first_valid[lane] - head.last);
    if (lane_mode[lane] == 0 && lane_not_ready[lane] + 64 < head.last && head.last > core_release_at + 300) begin
      if (latency > 9)
        fail($sformatf("latency %0d cycles on port %0d, over 9 with the lane ready", latency, port));
      if (latency > max_latency)
        max_latency = latency;
      latency_samples++;
    end
    if (head.measured)
      measure_received[port]++;
  endtask

  // the cycle in which a table write lands, narrowed by its transfer and by each race frame
  task automatic narrow_landing(input int write, input longint low, input longint high, input string what);
    if (!landing_low.exists(write)) begin
      landing_low[write] = low;
      landing_high[write] = high;
    end else begin
      if (low > landing_low[write])
        landing_low[write] = low;
      if (high < landing_high[write])
        landing_high[write] = high;
    end
    if (landing_low[write] > landing_high[write])
      fail($sformatf("table write %0d: %s leaves no cycle for the write to land in", write, what));
  endtask

  task automatic race_outcome(input expect_t head, input bit [125:0] data);
    race_t race;
    race = races[head.race];
    if (data[63:0] != head.descriptor[63:0]) begin
      fail($sformatf("descriptor of a race frame out of order\n  got      %s\n  expected time %0d",
                     describe(data), head.descriptor[63:0]));
      return;
    end
    for (int index = 0; index < race.count; index++)
      if (data[125:64] == race.outcome[index]) begin
        if (race.mixed[index])
          race_mixed++;
        narrow_landing(race.write, race.start + race.low[index], race.start + race.high[index],
                       $sformatf("the frame of cycle %0d (%s)", race.start, describe(data)));
        return;
      end
    fail($sformatf("frame of cycle %0d racing table write %0d: %s is none of its outcomes", race.start, race.write,
                   describe(data)));
  endtask

  task automatic clear_model();
    for (int port = 0; port < 8; port++) begin
      fifo_count[port] = 0;
      skid_count[port] = 0;
    end
    lane_full = 2'b00;
    spare_full = 2'b00;
    lane_last = '{3, 3};
  endtask

  task automatic purge_after_reset();
    for (int port = 0; port < 8; port++) begin
      resolving[port].delete();
      expected[port].delete();
      drops[port] = 0;
      time_steps[port] = 1;
    end
    clear_model();
    updates.delete();
    served.delete();
    cleared.delete();
  endtask

  // Steps the model through the cycle that just ended, after its lane pins were checked. A port's
  // FIFO offers while it holds a descriptor, and its skid buffer takes it while it holds at most
  // one. A frame resolves 3 cycles after its last beat, and is dropped when it finds 4 descriptors
  // held and none taken in that cycle.
  task automatic step_model();
    bit [7:0] take;
    for (int port = 0; port < 8; port++)
      take[port] = fifo_count[port] > 0 && skid_count[port] < 2;

    // round robin from the port after the last grant, while the spare is empty
    for (int lane = 0; lane < 2; lane++) begin
      bit incoming;
      bit [127:0] granted;
      int granted_race;
      incoming = 1'b0;
      granted = '0;
      granted_race = -1;
      for (int step = 1; step <= 4 && !spare_full[lane] && !incoming; step++) begin
        int port;
        port = 4 * lane + (lane_last[lane] + step) % 4;
        if (skid_count[port] > 0) begin
          incoming = 1'b1;
          granted = {2'(port % 4), skid_held[port][0]};
          granted_race = skid_race[port][0];
          skid_held[port][0] = skid_held[port][1];
          skid_race[port][0] = skid_race[port][1];
          skid_count[port]--;
          lane_last[lane] = port % 4;
        end
      end
      if (!lane_full[lane] || lane_ready[lane]) begin
        lane_full[lane] = spare_full[lane] || incoming;
        lane_held[lane] = spare_full[lane] ? spare_held[lane] : granted;
        lane_race[lane] = spare_full[lane] ? spare_race[lane] : granted_race;
        spare_full[lane] = 1'b0;
      end else if (incoming) begin
        spare_full[lane] = 1'b1;
        spare_held[lane] = granted;
        spare_race[lane] = granted_race;
      end
    end

    for (int port = 0; port < 8; port++) begin
      int held;
      expect_t entry;
      held = fifo_count[port];
      if (take[port]) begin
        skid_held[port][skid_count[port]] = fifo_held[port][0];
        skid_race[port][skid_count[port]] = fifo_race[port][0];
        skid_count[port]++;
        for (int index = 0; index < 3; index++) begin
          fifo_held[port][index] = fifo_held[port][index + 1];
          fifo_race[port][index] = fifo_race[port][index + 1];
        end
        fifo_count[port]--;
      end
      if (resolving[port].size() == 0 || resolving[port][0].last + 3 > cycle)
        continue;
      entry = resolving[port].pop_front();
      if (entry.last + 3 < cycle)
        fail($sformatf("bench: frame of port %0d missed its resolve", port));
      if (held == 4 && !take[port]) begin
        drops[port]++;
        continue;
      end
      if (held == 4)
        full_takes[port]++;
      fifo_held[port][fifo_count[port]] = entry.descriptor;
      fifo_race[port][fifo_count[port]] = entry.race;
      fifo_count[port]++;
      expected[port].push_back(entry);
    end
  endtask

  // lane monitor, for the cycle that just ended

  task automatic monitor();
    bit in_reset_window;
    in_reset_window = cycle == 0 || (cycle >= core_assert_at && cycle < core_assert_at + 10);
    for (int lane = 0; lane < 2; lane++) begin
      if (in_reset_window) begin
        last_valid[lane] = 1'b0;
        continue;
      end
      if (cycle >= core_assert_at + 10 && cycle < core_release_at && lane_valid[lane])
        fail($sformatf("lane %0d valid while the core is in reset", lane));
      if (lane_valid[lane] != lane_full[lane] || (lane_full[lane] && lane_race[lane] < 0 && lane_data[lane] != lane_held[lane])
          || (lane_full[lane] && lane_race[lane] >= 0 && {lane_data[lane][127:126], lane_data[lane][63:0]}
                                                        != {lane_held[lane][127:126], lane_held[lane][63:0]})) begin
        if (lane_full[lane])
          fail($sformatf("lane %0d valid %0d, expected port %0d: %s", lane, lane_valid[lane],
                         4 * lane + int'(lane_held[lane][127:126]), describe(lane_held[lane][125:0])));
        else
          fail($sformatf("lane %0d valid with port %0d: %s, expected no descriptor", lane,
                         4 * lane + int'(lane_data[lane][127:126]), describe(lane_data[lane][125:0])));
      end
      if (last_valid[lane] && !last_ready[lane]) begin
        if (!lane_valid[lane])
          fail($sformatf("lane %0d dropped valid before ready", lane));
        if (lane_data[lane] != last_data[lane])
          fail($sformatf("lane %0d data changed while waiting for ready", lane));
      end else if (lane_valid[lane]) begin
        first_valid[lane] = cycle;
      end
      if (lane_valid[lane] && lane_ready[lane])
        receive(lane, lane_data[lane]);
      last_valid[lane] = lane_valid[lane];
      last_ready[lane] = lane_ready[lane];
      last_data[lane] = lane_data[lane];
    end
    step_model();
  endtask

  // mac drivers, for the cycle about to start

  task automatic finish_frame(input int port);
    frame_t frame;
    expect_t entry;
    update_t update;
    frame = current[port];
    if (trace)
      $display("frame port %0d last beat %0d descriptor %0d stream %0d length %0d", port, cycle,
               frame.has_descriptor, frame.descriptor_high[8:0], frame.descriptor_high[25:12]);
    if (!frame.has_descriptor || reset_generation_at_start[port] != reset_generation)
      return;
    entry.descriptor = {frame.descriptor_high, stamp[port]};
    entry.last = cycle;
    entry.measured = measured_frame[port];
    entry.race = frame.race;
    resolving[port].push_back(entry);
    if (frame.race < 0 && frame.descriptor_high[26] && !frame.descriptor_high[29]) begin
      update.port = port;
      update.stream = int'(frame.descriptor_high[8:0]);
      update.last = cycle;
      update.length = frame.descriptor_high[25:12];
      updates.push_back(update);
    end
  endtask

  task automatic drive_port(input int port);
    frame_t frame;
    if (!active[port] && frames[port].size() > 0) begin
      current[port] = frames[port].pop_front();
      if (current[port].start < cycle)
        fail($sformatf("frame on port %0d scheduled at %0d overlaps the previous one", port, current[port].start));
      active[port] = 1'b1;
      beat[port] = 0;
      next_beat[port] = current[port].start;
    end
    frame = current[port];
    if (active[port] && next_beat[port] == cycle) begin
      mac_valid[port] <= 1'b1;
      mac_sop[port] <= frame.sop && beat[port] == 0;
      mac_eop[port] <= frame.eop && beat[port] == frame.nbeats - 1;
      mac_error[port] <= frame.error_beat == beat[port] + 1;
      mac_bytes[port] <= beat[port] == frame.nbeats - 1 ? 5'(frame.last_bytes) : 5'($urandom);
      mac_data[port] <= beat_data(frame, beat[port]);
      if (beat[port] == 0) begin
        if (frame.race >= 0)
          races[frame.race].start = cycle;
        stamp[port] = expected_stamp(port, cycle);
        reset_generation_at_start[port] = reset_generation;
        measured_frame[port] = measuring;
        if (measuring) begin
          if (measure_frames[port] == 0)
            measure_first[port] = cycle;
          measure_last[port] = cycle;
          measure_frames[port]++;
        end
      end
      if (beat[port] == frame.nbeats - 1) begin
        finish_frame(port);
        active[port] = 1'b0;
      end else begin
        beat[port]++;
        next_beat[port] = cycle + 1;
        if (beat[port] <= 8)
          next_beat[port] += longint'(frame.gaps[4 * (beat[port] - 1) +: 4]);
      end
    end else begin
      mac_valid[port] <= 1'b0;
      mac_sop[port] <= 1'($urandom);
      mac_eop[port] <= 1'($urandom);
      mac_error[port] <= 1'($urandom);
      mac_bytes[port] <= 5'($urandom);
      // idle data changes in one cycle of four, since every change costs simulation time in all
      // the partitions' input logic
      if ($urandom % 4 == 0)
        mac_data[port] <= {$urandom, $urandom, $urandom, $urandom};
    end
  endtask

  always @(posedge clk) begin
    monitor();
    cycle = cycle + 1;
    if (cycle > watchdog_cycles)
      fail("watchdog: the case ran too long");

    rst_n <= !(cycle >= core_assert_at && cycle < core_release_at);
    presetn <= !(cycle >= apb_assert_at && cycle < apb_release_at);
    if (cycle == core_assert_at)
      reset_generation++;
    if (cycle == core_assert_at + 10)
      purge_after_reset();

    time_history[cycle & 31] = time_value;
    time_in <= time_value;
    time_value += time_increment;

    for (int lane = 0; lane < 2; lane++) begin
      bit ready;
      case (lane_mode[lane])
        0: ready = 1'b1;
        1: ready = 1'b0;
        2: ready = 1'($urandom);
        3: ready = ($urandom % 10) != 0;
        default: ready = (cycle / 32) % 2 == 0;
      endcase
      if (!ready)
        lane_not_ready[lane] = cycle;
      lane_ready[lane] <= ready;
    end

    for (int port = 0; port < 8; port++)
      drive_port(port);
  end

  // apb master

  function automatic bit [15:0] address(input int target, input int register);
    return {4'(target), 10'(register), 2'($urandom)};
  endfunction

  // apb signals change on the falling edge of pclk, so that the design samples them race free
  task automatic apb_idle();
    apb_at_falling_edge = 1'b1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'($urandom);
    apb_addr = 16'($urandom);
    apb_wdata = $urandom;
  endtask

  task automatic apb_transfer(input bit write, input int target, input int register, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error, output bit aborted,
                              output int waits);
    aborted = 1'b0;
    waits = 0;
    rdata = 0;
    error = 1'b0;
    if (!apb_at_falling_edge)
      @(negedge pclk);
    apb_at_falling_edge = 1'b0;
    if (!presetn) begin
      aborted = 1'b1;
      apb_idle();
      return;
    end
    apb_start_cycle = cycle;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address(target, register);
    apb_wdata = write ? wdata : $urandom;
    @(posedge pclk);
    @(negedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
      apb_idle();
      return;
    end
    apb_enable = 1'b1;
    apb_at_falling_edge = 1'b0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        @(negedge pclk);
        apb_idle();
        return;
      end
      if (apb_ready)
        break;
      waits++;
      if (waits > 4000) begin
        fail($sformatf("apb transfer to target %0d register %03x never completed", target, register));
        return;
      end
    end
    rdata = apb_rdata;
    error = apb_slverr;
    apb_end_cycle = cycle;
    if (trace)
      $display("apb %s target %0d register %03x data %08x error %0d cycles %0d to %0d", write ? "write" : "read",
               target, register, write ? wdata : rdata, error, apb_start_cycle, apb_end_cycle);
    @(negedge pclk);
    apb_idle();
  endtask

  function automatic bit reset_overlap(input int generation, input longint start);
    return generation != reset_generation || (core_assert_at <= cycle && start <= core_release_at + 400);
  endfunction

  task automatic check_error(input apb_op_t op, input bit error, input int waits, input bit relaxed);
    string where;
    where = $sformatf("%s target %0d register %03x", op.kind, op.target, op.register);
    case (op.error)
      0: if (error && !relaxed) fail({where, ": unexpected PSLVERR"});
      1: if (!error) fail({where, ": PSLVERR expected"});
      3: flexible_ok = !error;
      4: if (!error || waits != 0) fail({where, ": PSLVERR at once expected"});
      default: ;
    endcase
  endtask

  task automatic counter_operation(input apb_op_t op);
    bit [31:0] values [5];
    bit [31:0] rdata;
    bit error;
    bit aborted;
    int waits;
    int generation;
    longint start;
    longint finish;
    bit [55:0] frames_count;
    bit [55:0] octets_count;
    generation = reset_generation;
    apb_transfer(1'b1, op.target, 'h009, 32'(op.register) | (32'(op.data) << 16), rdata, error, aborted, waits);
    start = apb_start_cycle;
    finish = apb_end_cycle;
    if (aborted || reset_overlap(generation, start))
      return;
    if (error)
      fail($sformatf("counter command on port %0d stream %0d: PSLVERR", op.target, op.register));
    for (int index = 0; index < 5; index++) begin
      apb_transfer(1'b0, op.target, 'h00A + index, 0, values[index], error, aborted, waits);
      if (aborted || reset_overlap(generation, start))
        return;
      if (error)
        fail("counter result read: PSLVERR");
    end
    frames_count = {values[1][23:0], values[0]};
    octets_count = {values[3][23:0], values[2]};
    if (op.kind == "AY") begin
      bit before_match;
      bit after_match;
      before_match = 1'b1;
      after_match = 1'b1;
      for (int index = 0; index < 5; index++) begin
        bit [31:0] mask;
        mask = index == 1 || index == 3 ? 32'h00FFFFFF : index == 4 ? 32'hF : 32'hFFFFFFFF;
        before_match &= (values[index] & mask) == (op.values[index] & mask);
        after_match &= (values[index] & mask) == (op.others[index] & mask);
      end
      if (!before_match && !after_match)
        fail($sformatf("counter read port %0d stream %0d: got %08x %08x %08x %08x %x, expected %08x %08x %08x %08x %x or %08x %08x %08x %08x %x",
                       op.target, op.register, values[0], values[1], values[2], values[3], values[4],
                       op.values[0], op.values[1], op.values[2], op.values[3], op.values[4],
                       op.others[0], op.others[1], op.others[2], op.others[3], op.others[4]));
      if (before_match)
        first_outcomes++;
      else
        second_outcomes++;
      return;
    end
    if (op.kind == "AX") begin
      int key;
      int count;
      key = 512 * op.target + op.register;
      count = 0;
      foreach (updates[index])
        if (updates[index].port == op.target && updates[index].stream == op.register && updates[index].last <= finish)
          count++;
      served[key] = count;
      if (op.data != 0)
        cleared[key] = count;
      for (int index = 0; index < 5; index++) begin
        bit [31:0] mask;
        mask = op.masks[index];
        if ((values[index] & mask) != (op.values[index] & mask)) begin
          fail($sformatf("counter read port %0d stream %0d word %0d: got %08x %08x %08x %08x %x, expected %08x %08x %08x %08x %x",
                         op.target, op.register, index, values[0], values[1], values[2], values[3], values[4],
                         op.values[0], op.values[1], op.values[2], op.values[3], op.values[4]));
          return;
        end
      end
    end else begin
      int key;
      int must;
      int may;
      int count;
      int base;
      int total;
      longint sum;
      longint base_sum;
      key = 512 * op.target + op.register;
      must = 0;
      may = 0;
      count = 0;
      sum = 0;
      base_sum = 0;
      base = cleared.exists(key) ? cleared[key] : 0;
      foreach (updates[index]) begin
        if (updates[index].port != op.target || updates[index].stream != op.register)
          continue;
        if (updates[index].last < start - 8)
          must = count + 1;
        if (updates[index].last <= finish)
          may = count + 1;
        count++;
      end
      if (served.exists(key) && served[key] > must)
        must = served[key];
      total = base + int'(frames_count);
      if (values[4][3:0] != 0)
        fail($sformatf("counter read port %0d stream %0d: status %x", op.target, op.register, values[4][3:0]));
      if (total < must || total > may)
        fail($sformatf("counter read port %0d stream %0d: %0d frames, expected %0d to %0d",
                       op.target, op.register, frames_count, must - base, may - base));
      count = 0;
      foreach (updates[index]) begin
        if (updates[index].port != op.target || updates[index].stream != op.register)
          continue;
        if (count < base)
          base_sum += updates[index].length;
        if (count < total)
          sum += updates[index].length;
        count++;
      end
      if (octets_count != 56'(sum - base_sum))
        fail($sformatf("counter read port %0d stream %0d: %0d octets for %0d frames, expected %0d",
                       op.target, op.register, octets_count, frames_count, sum - base_sum));
      served[key] = total;
      if (op.data != 0)
        cleared[key] = total;
    end
  endtask

  task automatic apb_operation(input apb_op_t op);
    bit [31:0] rdata;
    bit error;
    bit aborted;
    int waits;
    int generation;
    bit relaxed;
    bit [31:0] expect_value;
    generation = reset_generation;
    if (op.kind == "Z") begin
      drops[op.target] = 0;
      return;
    end
    if (op.kind == "AD") begin
      repeat (op.tries)
        @(negedge pclk);
      apb_idle();
      return;
    end
    if (op.kind == "AT") begin
      apb_transfer(1'b1, op.target, 'h004, op.data, rdata, error, aborted, waits);
      if (aborted || error)
        fail($sformatf("table write %0d: PSLVERR", op.register));
      narrow_landing(op.register, apb_start_cycle, apb_end_cycle, "its transfer");
      return;
    end
    if (op.kind == "AC" || op.kind == "AX" || op.kind == "AY") begin
      counter_operation(op);
      return;
    end
    if (op.kind == "AP") begin
      for (int attempt = 0; attempt < op.tries; attempt++) begin
        apb_transfer(1'b0, op.target, op.register, 0, rdata, error, aborted, waits);
        if (!error && (rdata & op.mask) == op.expect_value)
          return;
      end
      fail($sformatf("register %03x of target %0d never reached %08x", op.register, op.target, op.expect_value));
    end
    apb_transfer(op.kind == "AW", op.target, op.register, op.data, rdata, error, aborted, waits);
    if (aborted)
      return;
    relaxed = op.target < 8 && reset_overlap(generation, apb_start_cycle);
    check_error(op, error, waits, relaxed);
    if (op.kind == "AW" || (error && op.error != 1 && op.error != 4))
      return;
    expect_value = op.expect_value;
    if (op.kind == "AR" && op.target < 8 && op.adjust != 0)
      expect_value = expect_value + 32'(op.adjust * drops[op.target]);
    if (op.kind == "AQ" && !flexible_ok)
      expect_value = op.other_value;
    if (op.kind == "AE" && (rdata & op.mask) == (op.other_value & op.mask))
      return;
    if ((rdata & op.mask) != (expect_value & op.mask))
      fail($sformatf("read of target %0d register %03x: got %08x expected %08x (mask %08x)",
                     op.target, op.register, rdata & op.mask, expect_value & op.mask, op.mask));
  endtask

  initial begin
    apb_op_t op;
    apb_busy = 1'b0;
    forever begin
      if (!presetn || apb_queue.size() == 0) begin
        @(negedge pclk);
        apb_idle();
        continue;
      end
      apb_busy = 1'b1;
      op = apb_queue.pop_front();
      apb_operation(op);
      apb_busy = 1'b0;
    end
  end

  // case interpreter

  task automatic wait_cycles(input longint count);
    longint target;
    target = cycle + count;
    wait (cycle >= target);
  endtask

  task automatic wait_apb();
    longint limit;
    limit = cycle + 2000000;
    wait ((apb_queue.size() == 0 && !apb_busy) || cycle > limit);
    if (cycle > limit)
      fail("host accesses never finished");
  endtask

  function automatic bit frames_pending();
    for (int port = 0; port < 8; port++)
      if (active[port] || frames[port].size() > 0 || resolving[port].size() > 0 || expected[port].size() > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_drained();
    longint limit;
    limit = cycle + 20000;
    while (frames_pending() && cycle <= limit)
      @(posedge clk);
    if (cycle > limit)
      fail($sformatf("frames never drained: %0d descriptors on lane 0 and %0d on lane 1 still expected",
                     expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size(),
                     expected[4].size() + expected[5].size() + expected[6].size() + expected[7].size()));
  endtask

  task automatic reset_pulse(input string kind, input longint delay, input longint length);
    longint start;
    start = cycle + 1 + delay;
    if (kind != "RA") begin
      core_assert_at = start;
      core_release_at = start + length;
    end
    if (kind != "RC") begin
      apb_assert_at = start;
      apb_release_at = start + length;
    end
    wait_cycles(delay + length);
  endtask

  task automatic print_figures();
    real lowest;
    lowest = 1.0e9;
    for (int port = 0; port < 8; port++) begin
      real rate;
      if (measure_frames[port] == 0)
        continue;
      rate = 1000.0 * real'(measure_received[port])
             / (real'(measure_last[port] - measure_first[port] + 6) * period_ns);
      $display("port %0d: %0d descriptors of %0d frames, %0.2f Mframes/s", port, measure_received[port],
               measure_frames[port], rate);
      if (rate < lowest)
        lowest = rate;
    end
    if (lowest < 1.0e9) begin
      $display("FIGURE port_mframes_per_s %0.2f", lowest);
      $display("FIGURE max_latency_cycles %0d", max_latency);
    end
  endtask

  function automatic int tokens(input string line);
    int count;
    bit in_token;
    count = 0;
    in_token = 1'b0;
    for (int index = 0; index < line.len(); index++) begin
      bit blank;
      blank = line.getc(index) == " " || line.getc(index) == "\n" || line.getc(index) == "\t";
      if (!blank && !in_token)
        count++;
      in_token = !blank;
    end
    return count;
  endfunction

  task automatic run_case();
    string line;
    string command;
    int port;
    int fields;
    frame_t frame;
    apb_op_t op;
    int first;
    int second;
    int third;
    longint delay;
    longint length;
    forever begin
      if ($fgets(line, case_file) == 0) begin
        fail("case file ended without END");
        return;
      end
      if (line.len() < 2 || line.getc(0) == "#")
        continue;
      void'($sscanf(line, "%s", command));
      case (command)
        "END": begin
          wait_drained();
          wait_apb();
          wait_drained();
          return;
        end
        "T": begin
          void'($sscanf(line, "%s %d", command, delay));
          wait_cycles(delay);
        end
        "F": begin
          fields = $sscanf(line, "%s %d %d %d %d %d %d %h %h %d %h", command, port, delay, frame.nbeats,
                           frame.last_bytes, first, frame.error_beat, frame.gaps, frame.header,
                           second, frame.descriptor_high);
          if (fields != 11) begin
            fail({"bad case line: ", line});
            return;
          end
          frame.start = cycle + 1 + delay;
          frame.sop = first[0];
          frame.eop = first[1];
          frame.has_descriptor = second[0];
          frame.race = -1;
          frames[port].push_back(frame);
        end
        "FR": begin
          race_t race;
          bit [61:0] outcomes [4];
          longint lows [4];
          longint highs [4];
          int mixed [4];
          fields = $sscanf(line, "%s %d %d %d %d %d %d %h %h %d %d %d %d %h %d %d %d %h %d %d %d %h %d %d %d %h %d",
                           command, port, delay, frame.nbeats, frame.last_bytes, first, frame.error_beat, frame.gaps,
                           frame.header, second, third, lows[0], highs[0], outcomes[0], mixed[0], lows[1],
                           highs[1], outcomes[1], mixed[1], lows[2], highs[2], outcomes[2], mixed[2], lows[3],
                           highs[3], outcomes[3], mixed[3]);
          if (third < 1 || third > 4 || fields != 27) begin
            fail($sformatf("bad case line (%0d fields): %s", fields, line));
            return;
          end
          race.write = second;
          race.count = third;
          for (int index = 0; index < 4; index++) begin
            race.low[index] = lows[index];
            race.high[index] = highs[index];
            race.outcome[index] = outcomes[index];
            race.mixed[index] = mixed[index][0];
          end
          race.start = -1;
          frame.start = cycle + 1 + delay;
          frame.sop = first[0];
          frame.eop = first[1];
          frame.has_descriptor = 1'b1;
          frame.descriptor_high = outcomes[0];
          frame.race = races.size();
          races.push_back(race);
          frames[port].push_back(frame);
        end
        "WA": wait_apb();
        "WD": wait_drained();
        "L": begin
          void'($sscanf(line, "%s %d %d", command, first, second));
          lane_mode[first] = second;
        end
        "M": begin
          void'($sscanf(line, "%s %d", command, first));
          measuring = first[0];
        end
        "TI": begin
          void'($sscanf(line, "%s %d", command, delay));
          time_increment = delay;
        end
        "TS": begin
          void'($sscanf(line, "%s %d %d", command, first, second));
          time_steps[first] = 32'(second);
        end
        "RC", "RA", "RB": begin
          void'($sscanf(line, "%s %d %d", command, delay, length));
          reset_pulse(command, delay, length);
        end
        "KD": begin
          void'($sscanf(line, "%s %d %d %d", command, port, first, second));
          if (drops[port] < first || drops[port] > second) begin
            fail($sformatf("port %0d dropped %0d descriptors, expected %0d to %0d", port, drops[port], first, second));
            return;
          end
          $display("port %0d: %0d descriptors dropped at a full FIFO", port, drops[port]);
        end
        "KF": begin
          void'($sscanf(line, "%s %d", command, first));
          if (full_takes.sum() < first) begin
            fail($sformatf("%0d frames resolved at a full FIFO while it offered one, at least %0d expected",
                           full_takes.sum(), first));
            return;
          end
        end
        "KY": begin
          void'($sscanf(line, "%s %d", command, first));
          if (first_outcomes < first || second_outcomes < first) begin
            fail($sformatf("%0d counter reads gave the first outcome and %0d the second, at least %0d of each expected",
                           first_outcomes, second_outcomes, first));
            return;
          end
          if (first > 0)
            $display("%0d counter reads gave the first outcome and %0d the second", first_outcomes, second_outcomes);
          first_outcomes = 0;
          second_outcomes = 0;
        end
        "AW", "AR", "AQ", "AE", "AP", "AC", "AX", "AY", "AD", "Z", "AT": begin
          op.kind = command;
          op.adjust = 0;
          op.error = 0;
          op.mask = 32'hFFFFFFFF;
          case (command)
            "AW": fields = $sscanf(line, "%s %d %h %h %d", command, op.target, op.register, op.data, op.error) - 4;
            "AR": fields = $sscanf(line, "%s %d %h %h %h %d %d", command, op.target, op.register, op.expect_value,
                                   op.mask, op.error, op.adjust) - 6;
            "AQ", "AE": fields = $sscanf(line, "%s %d %h %h %h %h", command, op.target, op.register,
                                         op.expect_value, op.other_value, op.mask) - 5;
            "AP": fields = $sscanf(line, "%s %d %h %h %h %d", command, op.target, op.register, op.expect_value,
                                   op.mask, op.tries) - 5;
            "AC": fields = $sscanf(line, "%s %d %d %d", command, op.target, op.register, op.data) - 3;
            "AD": fields = $sscanf(line, "%s %d", command, op.tries) - 1;
            "AT": fields = $sscanf(line, "%s %d %h %d", command, op.target, op.data, op.register) - 3;
            "Z": fields = $sscanf(line, "%s %d", command, op.target) - 1;
            "AY": fields = $sscanf(line, "%s %d %d %d %h %h %h %h %h %h %h %h %h %h", command, op.target,
                                   op.register, op.data, op.values[0], op.values[1], op.values[2], op.values[3],
                                   op.values[4], op.others[0], op.others[1], op.others[2], op.others[3],
                                   op.others[4]) - 13;
            default: begin
              op.masks = '{32'hFFFFFFFF, 32'h00FFFFFF, 32'hFFFFFFFF, 32'h00FFFFFF, 32'hF};
              if (tokens(line) == 14)
                fields = $sscanf(line, "%s %d %d %d %h %h %h %h %h %h %h %h %h %h", command, op.target, op.register,
                                 op.data, op.values[0], op.values[1], op.values[2], op.values[3], op.values[4],
                                 op.masks[0], op.masks[1], op.masks[2], op.masks[3], op.masks[4]) - 13;
              else
                fields = $sscanf(line, "%s %d %d %d %h %h %h %h %h", command, op.target, op.register, op.data,
                                 op.values[0], op.values[1], op.values[2], op.values[3], op.values[4]) - 8;
            end
          endcase
          if (fields != 1) begin
            fail({"bad case line: ", line});
            return;
          end
          apb_queue.push_back(op);
        end
        default: begin
          fail({"unknown case command: ", line});
          return;
        end
      endcase
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    pclk_phase_ns = real'($urandom % 1000) / 100.0;
    phase_drawn = 1'b1;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 400000;
    for (int index = 0, first = 0; index <= test_name.len(); index++)
      if (index == test_name.len() || test_name.getc(index) == ",") begin
        case_names.push_back(test_name.substr(first, index - 1));
        first = index + 1;
      end

    failed = 1'b0;
    cycle = 0;
    time_value = 64'(longint'({$urandom, $urandom}));
    time_increment = 1;
    foreach (time_steps[port])
      time_steps[port] = 1;
    active = 0;
    lane_mode = '{0, 0};
    lane_not_ready = '{-1000, -1000};
    last_valid = 0;
    last_ready = 0;
    measuring = 1'b0;
    foreach (measure_frames[port]) begin
      measure_frames[port] = 0;
      measure_received[port] = 0;
      measure_first[port] = 0;
      measure_last[port] = 0;
    end
    first_valid = '{0, 0};
    clear_model();
    apb_busy = 1'b0;
    apb_at_falling_edge = 1'b0;
    flexible_ok = 1'b0;
    max_latency = 0;
    latency_samples = 0;
    reset_generation = 0;
    core_assert_at = 1;
    core_release_at = 1 + 64;
    apb_assert_at = 1;
    apb_release_at = 1 + 36;
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    foreach (drops[port]) begin
      drops[port] = 0;
      full_takes[port] = 0;
    end
    race_mixed = 0;
    first_outcomes = 0;
    second_outcomes = 0;
    mac_valid = 0;
    lane_ready = 0;

    wait (cycle > core_release_at);

    // a later case starts from a reset of both domains, as the first does from power-up
    foreach (case_names[index]) begin
      if (index > 0) begin
        reset_pulse("RB", 0, 64);
        wait (cycle > core_release_at);
        time_increment = 1;
        lane_mode = '{0, 0};
        measuring = 1'b0;
        landing_low.delete();
        landing_high.delete();
      end
      path = {`RSI_CASES, case_names[index], ".txt"};
      case_file = $fopen(path, "r");
      if (case_file == 0)
        fail({"cannot open ", path});
      run_case();
      $fclose(case_file);
    end
    if (!failed) begin
      print_figures();
      if (races.size() > 0) begin
        longint widest;
        widest = 0;
        foreach (landing_low[write])
          if (landing_high[write] - landing_low[write] + 1 > widest)
            widest = landing_high[write] - landing_low[write] + 1;
        $display("%0d frames raced table writes, %0d of them saw a write between two of their probes", races.size(),
                 race_mixed);
        $display("%0d table writes, each placed within %0d cycles by its transfer and frames", landing_low.num(),
                 widest);
      end
      $display("%0d clk cycles, %0d latency samples, largest latency %0d, %0d frames resolved at a full FIFO while it offered one",
               cycle, latency_samples, max_latency, full_takes.sum());
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
