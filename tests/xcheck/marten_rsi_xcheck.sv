`timescale 1ns/1ps

module marten_rsi_xcheck;

  localparam real CLK_PERIOD = 1.12;
  localparam real PCLK_PERIOD = 10.0;
  localparam int CORE_RESET_CLK = 64;
  localparam int CORE_RESET_PCLK = 6;
  localparam int APB_RESET_PCLK = 4;
  localparam int INIT_LIMIT = 2 + 1 + 256 + 8;
  localparam int FRAMES_PER_PORT = 6;
  localparam int DESCRIPTORS_PER_PORT = 5;
  localparam int REPORT_LIMIT = 20;

  // clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  // design ports
  logic         rst_n;
  logic         presetn;
  logic [7:0]   mac_valid;
  logic [7:0]   mac_sop;
  logic [7:0]   mac_eop;
  logic [7:0]   mac_error;
  logic [4:0]   mac_bytes [0:7];
  logic [127:0] mac_data [0:7];
  logic [63:0]  time_in;
  logic         lane0_valid;
  logic         lane0_ready;
  logic [127:0] lane0_data;
  logic         lane1_valid;
  logic         lane1_ready;
  logic [127:0] lane1_data;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [15:0]  apb_addr;
  logic [31:0]  apb_wdata;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         scan_apb_in;
  logic         scan_apb_out;

  marten_rsi dut (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .mac0_valid   (mac_valid[0]),
    .mac0_sop     (mac_sop[0]),
    .mac0_eop     (mac_eop[0]),
    .mac0_bytes   (mac_bytes[0]),
    .mac0_error   (mac_error[0]),
    .mac0_data    (mac_data[0]),
    .mac1_valid   (mac_valid[1]),
    .mac1_sop     (mac_sop[1]),
    .mac1_eop     (mac_eop[1]),
    .mac1_bytes   (mac_bytes[1]),
    .mac1_error   (mac_error[1]),
    .mac1_data    (mac_data[1]),
    .mac2_valid   (mac_valid[2]),
    .mac2_sop     (mac_sop[2]),
    .mac2_eop     (mac_eop[2]),
    .mac2_bytes   (mac_bytes[2]),
    .mac2_error   (mac_error[2]),
    .mac2_data    (mac_data[2]),
    .mac3_valid   (mac_valid[3]),
    .mac3_sop     (mac_sop[3]),
    .mac3_eop     (mac_eop[3]),
    .mac3_bytes   (mac_bytes[3]),
    .mac3_error   (mac_error[3]),
    .mac3_data    (mac_data[3]),
    .mac4_valid   (mac_valid[4]),
    .mac4_sop     (mac_sop[4]),
    .mac4_eop     (mac_eop[4]),
    .mac4_bytes   (mac_bytes[4]),
    .mac4_error   (mac_error[4]),
    .mac4_data    (mac_data[4]),
    .mac5_valid   (mac_valid[5]),
    .mac5_sop     (mac_sop[5]),
    .mac5_eop     (mac_eop[5]),
    .mac5_bytes   (mac_bytes[5]),
    .mac5_error   (mac_error[5]),
    .mac5_data    (mac_data[5]),
    .mac6_valid   (mac_valid[6]),
    .mac6_sop     (mac_sop[6]),
    .mac6_eop     (mac_eop[6]),
    .mac6_bytes   (mac_bytes[6]),
    .mac6_error   (mac_error[6]),
    .mac6_data    (mac_data[6]),
    .mac7_valid   (mac_valid[7]),
    .mac7_sop     (mac_sop[7]),
    .mac7_eop     (mac_eop[7]),
    .mac7_bytes   (mac_bytes[7]),
    .mac7_error   (mac_error[7]),
    .mac7_data    (mac_data[7]),
    .time_in      (time_in),
    .lane0_valid  (lane0_valid),
    .lane0_ready  (lane0_ready),
    .lane0_data   (lane0_data),
    .lane1_valid  (lane1_valid),
    .lane1_ready  (lane1_ready),
    .lane1_data   (lane1_data),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_apb_in  (scan_apb_in),
    .scan_apb_out (scan_apb_out)
  );

  // partition probes
  wire [7:0]  port_init_done;
  wire [7:0]  port_desc_valid;
  wire [7:0]  port_desc_ready;
  wire [7:0]  port_req_valid;
  wire [7:0]  port_rsp_valid;
  wire [7:0]  port_rsp_error;
  wire [13:0] port_req_control [0:7];
  wire [125:0] port_desc_data [0:7];

  `define PORT_PROBE(N, PORT) \
    assign port_init_done[N] = dut.PORT.init_done; \
    assign port_desc_valid[N] = dut.PORT.desc_valid; \
    assign port_desc_ready[N] = dut.PORT.desc_ready; \
    assign port_desc_data[N] = dut.PORT.desc_data; \
    assign port_req_valid[N] = dut.PORT.cfg_out_req[46]; \
    assign port_req_control[N] = dut.PORT.cfg_out_req[45:32]; \
    assign port_rsp_valid[N] = dut.PORT.cfg_out_rsp[33]; \
    assign port_rsp_error[N] = dut.PORT.cfg_out_rsp[32];

  `PORT_PROBE(0, u_port0)
  `PORT_PROBE(1, u_port1)
  `PORT_PROBE(2, u_port2)
  `PORT_PROBE(3, u_port3)
  `PORT_PROBE(4, u_port4)
  `PORT_PROBE(5, u_port5)
  `PORT_PROBE(6, u_port6)
  `PORT_PROBE(7, u_port7)

  // sram pins, and a plain write in place of the kit model's OR
  wire [47:0] ram_enable;
  wire [47:0] ram_write;
  wire [7:0]  ram_address [0:47];

  `define RAM_PROBE(N, RAM) \
    assign ram_enable[N] = RAM.ce_in; \
    assign ram_write[N] = RAM.we_in; \
    assign ram_address[N] = RAM.addr_in; \
    always @(posedge RAM.clk) \
      if (RAM.ce_in === 1'b1 && RAM.we_in === 1'b1) \
        RAM.mem[RAM.addr_in] <= #0.01 RAM.wd_in;

  `define PORT_RAMS(N, PORT) \
    `RAM_PROBE(6 * N + 0, dut.PORT.u_lookup.u_way0.u_ram) \
    `RAM_PROBE(6 * N + 1, dut.PORT.u_lookup.u_way1.u_ram) \
    `RAM_PROBE(6 * N + 2, dut.PORT.u_counters.u_bank0.u_ram) \
    `RAM_PROBE(6 * N + 3, dut.PORT.u_counters.u_bank1.u_ram) \
    `RAM_PROBE(6 * N + 4, dut.PORT.u_counters.u_bank2.u_ram) \
    `RAM_PROBE(6 * N + 5, dut.PORT.u_counters.u_bank3.u_ram)

  `PORT_RAMS(0, u_port0)
  `PORT_RAMS(1, u_port1)
  `PORT_RAMS(2, u_port2)
  `PORT_RAMS(3, u_port3)
  `PORT_RAMS(4, u_port4)
  `PORT_RAMS(5, u_port5)
  `PORT_RAMS(6, u_port6)
  `PORT_RAMS(7, u_port7)

  // handshake between the apb side and the core side
  wire bridge_req = dut.u_bridge.req;
  wire bridge_ack = dut.u_bridge.ack;
  wire bridge_busy = dut.u_bridge.busy;

  // results
  bit          core_released;
  bit          checking;
  int unsigned unknowns;
  int unsigned early_unknowns;
  int unsigned errors;
  int unsigned clk_samples;
  int unsigned pclk_samples;
  real         last_early_ns;

  // A reduction rather than $isunknown, which gave stale results in Icarus
  // after a short-circuited operand.
  function automatic bit unknown_bits(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic unknown(input string what);
    if (checking) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT)
        $display("XCHECK X: %s at %0.2f ns", what, $realtime);
    end else begin
      if (early_unknowns == 0)
        $display("note: first unknown after the core reset ended: %s at %0.2f ns", what, $realtime);
      early_unknowns++;
      last_early_ns = $realtime;
    end
  endtask

  task automatic error(input string what);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("XCHECK ERROR: %s at %0.2f ns", what, $realtime);
  endtask

  // clk domain checks, sampled before the edge updates anything
  always @(posedge clk) begin
    if (core_released) begin
      if (checking)
        clk_samples++;
      if (unknown_bits(lane0_valid))
        unknown("lane0_valid");
      if (unknown_bits(lane1_valid))
        unknown("lane1_valid");
      if (lane0_valid === 1'b1 && unknown_bits(lane0_data))
        unknown("lane0_data while lane0_valid");
      if (lane1_valid === 1'b1 && unknown_bits(lane1_data))
        unknown("lane1_data while lane1_valid");
      if (unknown_bits({bridge_ack, bridge_busy}))
        unknown("core side ack or busy");
      for (int port = 0; port < 8; port++) begin
        if (unknown_bits(port_desc_valid[port]))
          unknown($sformatf("u_port%0d.desc_valid", port));
        if (unknown_bits(port_desc_ready[port]))
          unknown($sformatf("u_port%0d.desc_ready", port));
        if (port_desc_valid[port] === 1'b1 && unknown_bits(port_desc_data[port]))
          unknown($sformatf("u_port%0d.desc_data while desc_valid", port));
        if (unknown_bits(port_req_valid[port]))
          unknown($sformatf("u_port%0d.cfg_out_req valid", port));
        if (port_req_valid[port] === 1'b1 && unknown_bits(port_req_control[port]))
          unknown($sformatf("u_port%0d.cfg_out_req write, hop or register", port));
        if (unknown_bits(port_rsp_valid[port]))
          unknown($sformatf("u_port%0d.cfg_out_rsp valid", port));
        if (port_rsp_valid[port] === 1'b1 && unknown_bits(port_rsp_error[port]))
          unknown($sformatf("u_port%0d.cfg_out_rsp error", port));
      end
      for (int ram = 0; ram < 48; ram++) begin
        if (unknown_bits(ram_enable[ram]))
          unknown($sformatf("u_port%0d sram %0d enable", ram / 6, ram % 6));
        else if (ram_enable[ram] && unknown_bits({ram_write[ram], ram_address[ram]}))
          unknown($sformatf("u_port%0d sram %0d write or address", ram / 6, ram % 6));
      end
    end
  end

  // pclk domain checks
  always @(posedge pclk) begin
    if (core_released) begin
      if (checking)
        pclk_samples++;
      if (unknown_bits(apb_ready))
        unknown("apb_ready");
      if (unknown_bits(apb_slverr))
        unknown("apb_slverr");
      if (unknown_bits(bridge_req))
        unknown("apb side req");
    end
  end

  // frames

  localparam int KIND_PLAIN = 0;
  localparam int KIND_VLAN_IP = 1;
  localparam int KIND_QINQ_IP = 2;

  function automatic logic [47:0] port_dmac(input int port);
    return {32'h02_00_5E_00, 8'(port), 8'h0A};
  endfunction

  function automatic logic [47:0] port_smac(input int port);
    return {32'h02_11_22_33, 8'(port), 8'h0B};
  endfunction

  function automatic logic [11:0] port_vid(input int port);
    return 12'h100 + 12'(port);
  endfunction

  function automatic logic [7:0] frame_byte(input int port, input int kind, input int frame_number, input int position);
    logic [47:0] dmac;
    logic [47:0] smac;
    logic [15:0] outer_tci;
    int          ip_start;

    dmac = port_dmac(port);
    smac = port_smac(port);
    outer_tci = {3'd5, 1'b0, port_vid(port)};
    ip_start = kind == KIND_PLAIN ? 14 : kind == KIND_VLAN_IP ? 18 : 22;

    if (position < 6)
      return dmac[47 - 8 * position -: 8];
    if (position < 12)
      return smac[47 - 8 * (position - 6) -: 8];

    // tags and ethertype
    if (kind == KIND_PLAIN) begin
      if (position == 12)
        return 8'h88;
      if (position == 13)
        return 8'hB5;
    end else begin
      case (position)
        12: return kind == KIND_QINQ_IP ? 8'h88 : 8'h81;
        13: return kind == KIND_QINQ_IP ? 8'hA8 : 8'h00;
        14: return outer_tci[15:8];
        15: return outer_tci[7:0];
        default: ;
      endcase
      if (kind == KIND_QINQ_IP) begin
        case (position)
          16: return 8'h81;
          17: return 8'h00;
          18: return 8'h00;
          19: return 8'h07;
          default: ;
        endcase
      end
      if (position == ip_start - 2)
        return 8'h08;
      if (position == ip_start - 1)
        return 8'h00;

      // ipv4 and udp headers
      case (position - ip_start)
        0: return 8'h45;
        1: return 8'(8'hB8 + frame_number);
        6: return 8'h00;
        7: return 8'h00;
        9: return 8'd17;
        12: return 8'd10;
        15: return 8'(port);
        16: return 8'd192;
        19: return 8'(frame_number);
        20: return 8'h13;
        21: return 8'h88;
        22: return 8'h04;
        23: return 8'(8'hD2 + port);
        default: ;
      endcase
    end

    // payload
    return 8'(position * 13 + frame_number * 7 + port);
  endfunction

  // Bytes past the end of the frame, and the fields that the MAC contract
  // leaves unread, are driven unknown.
  task automatic mac_idle(input int port, input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      mac_valid[port] <= 1'b0;
      mac_sop[port] <= 1'bx;
      mac_eop[port] <= 1'bx;
      mac_error[port] <= 1'bx;
      mac_bytes[port] <= 'x;
      mac_data[port] <= 'x;
    end
  endtask

  task automatic mac_frame(input int port, input int kind, input int frame_number, input int length,
                           input bit error, input int pause_after, input bit last);
    int          beats;
    logic [127:0] data;

    beats = (length + 15) / 16;
    for (int beat = 0; beat < beats; beat++) begin
      for (int lane_byte = 0; lane_byte < 16; lane_byte++) begin
        if (16 * beat + lane_byte < length)
          data[8 * lane_byte +: 8] = frame_byte(port, kind, frame_number, 16 * beat + lane_byte);
        else
          data[8 * lane_byte +: 8] = 8'hxx;
      end
      @(posedge clk);
      mac_valid[port] <= 1'b1;
      mac_sop[port] <= beat == 0;
      mac_eop[port] <= last && beat == beats - 1;
      mac_error[port] <= error && beat == 1;
      mac_bytes[port] <= (beat == beats - 1) ? 5'(length - 16 * beat) : 5'bx;
      mac_data[port] <= data;
      if (beat == pause_after)
        mac_idle(port, 2);
    end
  endtask

  // counts per port
  int sent_descriptors [0:7];
  int received_descriptors [0:7];
  int received_hits [0:7];

  function automatic bit all_received();
    for (int port = 0; port < 8; port++) begin
      if (received_descriptors[port] != sent_descriptors[port])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int total_received();
    int total;

    total = 0;
    for (int port = 0; port < 8; port++)
      total += received_descriptors[port];
    return total;
  endfunction

  task automatic port_traffic(input int port);
    int spacing;

    repeat (3 * port) @(posedge clk);

    // a stray beat and an aborted frame
    if (port == 7) begin
      @(posedge clk);
      mac_valid[port] <= 1'b1;
      mac_sop[port] <= 1'b0;
      mac_eop[port] <= 1'b0;
      mac_error[port] <= 1'b0;
      mac_bytes[port] <= 5'bx;
      mac_data[port] <= {8{16'hA5C3}};
      mac_idle(port, 2);
      mac_frame(port, KIND_PLAIN, 9, 48, 1'b0, -1, 1'b0);
      mac_idle(port, 3);
    end

    for (int frame_number = 0; frame_number < FRAMES_PER_PORT; frame_number++) begin
      spacing = 2 + $urandom_range(0, 6);
      case (frame_number)
        0: mac_frame(port, KIND_PLAIN, frame_number, 64, 1'b0, -1, 1'b1);
        1: mac_frame(port, KIND_VLAN_IP, frame_number, 100, 1'b0, 2, 1'b1);
        2: begin
          mac_frame(port, KIND_PLAIN, frame_number, 40, 1'b0, -1, 1'b1);
          spacing = spacing + 3;
        end
        3: mac_frame(port, KIND_QINQ_IP, frame_number, 130, 1'b0, 4, 1'b1);
        4: mac_frame(port, KIND_PLAIN, frame_number, 77, 1'b1, 1, 1'b1);
        default: mac_frame(port, KIND_PLAIN, frame_number, 200, 1'b0, -1, 1'b1);
      endcase
      mac_idle(port, spacing);
    end
    sent_descriptors[port] += DESCRIPTORS_PER_PORT;
  endtask

  // lanes
  int lane_ready_percent = 100;

  task automatic take_descriptor(input int lane, input logic [127:0] data);
    int port;

    port = 4 * lane + int'(data[127:126]);
    received_descriptors[port]++;
    if (data[90] === 1'b1)
      received_hits[port]++;
  endtask

  int lane_stalls;

  always @(posedge clk) begin
    if (lane0_valid === 1'b1 && lane0_ready !== 1'b1)
      lane_stalls++;
    if (lane1_valid === 1'b1 && lane1_ready !== 1'b1)
      lane_stalls++;
    if (lane0_valid === 1'b1 && lane0_ready === 1'b1)
      take_descriptor(0, lane0_data);
    if (lane1_valid === 1'b1 && lane1_ready === 1'b1)
      take_descriptor(1, lane1_data);
    lane0_ready <= $urandom_range(0, 99) < lane_ready_percent;
    lane1_ready <= $urandom_range(0, 99) < lane_ready_percent;
  end

  // time
  always @(posedge clk)
    time_in <= time_in + 64'd1;

  // apb
  localparam logic [3:0] TARGET_TOP = 4'd8;
  localparam logic [9:0] TOP_ID = 10'h000;
  localparam logic [9:0] TOP_STATUS = 10'h001;
  localparam logic [9:0] TOP_SCRATCH = 10'h002;
  localparam logic [9:0] PORT_ID = 10'h000;
  localparam logic [9:0] PORT_CONTROL = 10'h001;
  localparam logic [9:0] PORT_STATUS = 10'h002;
  localparam logic [9:0] PORT_TABLE_CMD = 10'h004;
  localparam logic [9:0] PORT_TABLE_DATA0 = 10'h005;
  localparam logic [9:0] PORT_COUNTER_CMD = 10'h009;
  localparam logic [9:0] PORT_FRAMES_LO = 10'h00A;
  localparam logic [9:0] PORT_OCTETS_LO = 10'h00C;
  localparam logic [9:0] PORT_FRAMES_OUT = 10'h010;
  localparam logic [9:0] PORT_RUNT_DROPS = 10'h011;
  localparam logic [9:0] PORT_ABORTS = 10'h013;
  localparam logic [9:0] PORT_MISSES = 10'h014;

  int apb_transfers;

  task automatic apb_access(input bit write, input logic [3:0] target, input logic [9:0] register,
                            input logic [31:0] write_data, output logic [31:0] read_data,
                            output logic slave_error);
    int waited;

    @(posedge pclk);
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    apb_write <= write;
    apb_addr <= {target, register, 2'bxx};
    apb_wdata <= write ? write_data : 32'bx;
    @(posedge pclk);
    apb_enable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < 200);
    if (apb_ready !== 1'b1)
      error($sformatf("apb transfer to target %0d register 0x%03h never completed", target, register));
    read_data = apb_rdata;
    slave_error = apb_slverr;
    apb_transfers++;
    if (!write && unknown_bits(apb_rdata))
      unknown($sformatf("apb_rdata of a read of target %0d register 0x%03h", target, register));

    // idle: only psel and penable are defined
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_write <= 1'bx;
    apb_addr <= 'x;
    apb_wdata <= 'x;
  endtask

  task automatic apb_expect(input logic [3:0] target, input logic [9:0] register,
                            input logic [31:0] expected, input logic expected_error);
    logic [31:0] value;
    logic        slave_error;

    apb_access(1'b0, target, register, 32'b0, value, slave_error);
    if (slave_error !== expected_error || (!expected_error && value !== expected))
      error($sformatf("read of target %0d register 0x%03h gave 0x%08h error %b, expected 0x%08h error %b",
                      target, register, value, slave_error, expected, expected_error));
  endtask

  task automatic apb_store(input logic [3:0] target, input logic [9:0] register, input logic [31:0] data);
    logic [31:0] value;
    logic        slave_error;

    apb_access(1'b1, target, register, data, value, slave_error);
    if (slave_error !== 1'b0)
      error($sformatf("write of target %0d register 0x%03h gave an error", target, register));
  endtask

  task automatic table_store(input logic [3:0] target, input logic [1:0] table_target,
                             input logic [7:0] index, input logic [127:0] entry);
    for (int word = 0; word < 4; word++)
      apb_store(target, PORT_TABLE_DATA0 + 10'(word), entry[32 * word +: 32]);
    apb_store(target, PORT_TABLE_CMD, {19'd0, 1'b1, 2'b0, table_target, index});
  endtask

  // way index of a key, msb first
  function automatic logic [7:0] crc8(input logic [7:0] poly, input logic [115:0] bits);
    logic [7:0] crc;

    crc = 8'h00;
    for (int position = 115; position >= 0; position--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bits[position]) ? poly : 8'h00);
    return crc;
  endfunction

  // stimulus
  logic [113:0] null_key;
  logic [113:0] source_key;
  logic [127:0] dest_entry;
  int           seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    scan_apb_in = 1'bx;
    time_in = 64'h0000_0100_0000_0000;
    lane0_ready = 1'b0;
    lane1_ready = 1'b0;
    mac_valid = '0;
    mac_sop = 'x;
    mac_eop = 'x;
    mac_error = 'x;
    for (int port = 0; port < 8; port++) begin
      mac_bytes[port] = 'x;
      mac_data[port] = 'x;
    end
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'bx;
    apb_addr = 'x;
    apb_wdata = 'x;

    // both resets for their minimum lengths
    fork
      begin
        repeat (APB_RESET_PCLK) @(posedge pclk);
        presetn <= 1'b1;
        $display("note: presetn released at %0.2f ns", $realtime);
      end
      begin
        fork
          repeat (CORE_RESET_CLK) @(posedge clk);
          repeat (CORE_RESET_PCLK) @(posedge pclk);
        join
        rst_n <= 1'b1;
        $display("note: rst_n released at %0.2f ns", $realtime);
        @(posedge clk);
        core_released <= 1'b1;
      end
    join

    // a frame while the initialisers run is ignored
    repeat (40) @(posedge clk);
    mac_frame(3, KIND_PLAIN, 7, 64, 1'b0, -1, 1'b1);
    mac_idle(3, 1);

    for (int cycle = 0; cycle < INIT_LIMIT && port_init_done !== 8'hFF; cycle++)
      @(posedge clk);
    if (port_init_done !== 8'hFF) begin
      error($sformatf("initialisers not done %0d cycles after rst_n rose (%b)", INIT_LIMIT, port_init_done));
    end
    @(posedge clk);
    checking <= 1'b1;
    $display("note: initialisers done, checking from %0.2f ns", $realtime);

    // registers after reset
    apb_expect(TARGET_TOP, TOP_ID, 32'h52534954, 1'b0);
    apb_expect(TARGET_TOP, TOP_STATUS, 32'h0000_0000, 1'b0);
    apb_store(TARGET_TOP, TOP_SCRATCH, 32'h1234_ABCD);
    apb_expect(TARGET_TOP, TOP_SCRATCH, 32'h1234_ABCD, 1'b0);
    apb_expect(4'd3, PORT_ID, 32'h52534931, 1'b0);
    apb_expect(4'd6, PORT_STATUS, 32'h0000_0001, 1'b0);
    apb_expect(4'd9, 10'h000, 32'h0, 1'b1);
    apb_expect(4'd5, 10'h3FF, 32'h0, 1'b1);
    // every register of one partition at its reset value: ID, STATUS with INIT_DONE,
    // TIME_STEP 1, all others 0 (interface manual, "Partition registers")
    for (int address = 'h000; address <= 'h016; address++)
      apb_expect(4'd6, 10'(address), address == 'h000 ? 32'h52534931 : address == 'h002 || address == 'h003 ? 32'd1 : 32'd0, 1'b0);

    // a null entry in port 0's stash, a source entry in port 2's way 0
    // and a destination for port 1's tagged frames
    null_key = {54'd0, port_dmac(0), 12'd0};
    table_store(4'd0, 2'd2, 8'd1, {2'd1, 9'd5, 3'd2, null_key});
    source_key = {54'd0, port_smac(2), 12'd0};
    table_store(4'd2, 2'd0, crc8(8'h07, {2'd2, source_key}), {2'd2, 9'd9, 3'd4, source_key});
    dest_entry = '0;
    dest_entry[127] = 1'b1;
    dest_entry[71:60] = 12'h0AB;
    dest_entry[59:48] = port_vid(1);
    dest_entry[47:0] = port_dmac(1);
    table_store(4'd1, 2'd3, 8'd0, dest_entry);
    apb_store(4'd4, PORT_CONTROL, 32'd6);

    // traffic on every port, with host reads alongside
    lane_ready_percent = 70;
    fork
      port_traffic(0);
      port_traffic(1);
      port_traffic(2);
      port_traffic(3);
      port_traffic(4);
      port_traffic(5);
      port_traffic(6);
      port_traffic(7);
      begin
        apb_expect(4'd4, PORT_CONTROL, 32'd6, 1'b0);
        apb_expect(TARGET_TOP, TOP_ID, 32'h52534954, 1'b0);
        apb_expect(4'd7, PORT_ID, 32'h52534931, 1'b0);
      end
    join

    // drain
    lane_ready_percent = 100;
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(posedge clk);
      if (all_received())
        break;
    end
    for (int port = 0; port < 8; port++) begin
      if (received_descriptors[port] != sent_descriptors[port])
        error($sformatf("port %0d: %0d descriptors, expected %0d", port, received_descriptors[port], sent_descriptors[port]));
    end
    if (received_hits[0] != 3 || received_hits[2] != 3)
      error($sformatf("hits on ports 0 and 2: %0d and %0d, expected 3 each", received_hits[0], received_hits[2]));

    // counters and events after traffic
    apb_store(4'd0, PORT_COUNTER_CMD, 32'd5);
    apb_expect(4'd0, PORT_FRAMES_LO, 32'd2, 1'b0);
    apb_expect(4'd0, PORT_OCTETS_LO, 32'd264, 1'b0);
    apb_store(4'd2, PORT_COUNTER_CMD, 32'd9);
    apb_expect(4'd2, PORT_FRAMES_LO, 32'd2, 1'b0);
    apb_expect(4'd0, PORT_FRAMES_OUT, 32'd5, 1'b0);
    apb_expect(4'd3, PORT_RUNT_DROPS, 32'd1, 1'b0);
    apb_store(4'd3, PORT_RUNT_DROPS, 32'd0);
    apb_expect(4'd3, PORT_RUNT_DROPS, 32'd0, 1'b0);
    apb_expect(4'd7, PORT_ABORTS, 32'd1, 1'b0);
    apb_expect(4'd4, PORT_MISSES, 32'd5, 1'b0);
    apb_expect(TARGET_TOP, TOP_STATUS, 32'h0000_0000, 1'b0);

    // idle with free inputs unknown
    repeat (200) @(posedge clk);

    $display("note: %0d clk and %0d pclk cycles checked, %0d unknowns during initialisation, %0d apb transfers, %0d descriptors, %0d lane stalls",
             clk_samples, pclk_samples, early_unknowns, apb_transfers, total_received(), lane_stalls);
    if (early_unknowns != 0)
      $display("note: the last unknown before the initialisers ended was at %0.2f ns", last_early_ns);
    if (unknowns == 0 && errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown, %0d other errors", unknowns, errors);
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("XCHECK FAIL: watchdog at %0.2f ns", $realtime);
    $finish;
  end

endmodule
