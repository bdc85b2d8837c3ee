module rsi_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         init_active,

  input  logic         mac_valid,
  input  logic         mac_sop,
  input  logic         mac_eop,
  input  logic [4:0]   mac_bytes,
  input  logic         mac_error,
  input  logic [127:0] mac_data,
  input  logic [63:0]  local_time,

  // beats of an open frame, in the cycle after the pins
  output logic         beat_first,
  output logic         beat_third,
  output logic [47:0]  first_dmac,
  output logic [11:0]  first_vid,

  // fields held from beat 0
  output logic [47:0]  dmac,
  output logic [47:0]  smac,
  output logic [11:0]  vid,
  output logic [2:0]   pcp,

  // fields held from beat 1
  output logic [15:0]  ethertype,
  output logic         ip_candidate,
  output logic [5:0]   dscp,

  // addresses and ports, with beat_third
  output logic [95:0]  ip_fields,

  // frame end, one cycle after the last beat leaves the input register
  output logic         frame_done,
  output logic [63:0]  frame_timestamp,
  output logic [13:0]  frame_length,
  output logic         frame_error,
  output logic         runt_event,
  output logic         abort_event
);

  localparam logic [15:0] TPID_CUSTOMER = 16'h8100;
  localparam logic [15:0] TPID_SERVICE = 16'h88A8;
  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [7:0] IPV4_VERSION_IHL = 8'h45;
  localparam logic [7:0] PROTOCOL_UDP = 8'd17;
  localparam logic [2:0] START_SPACING = 3'd6;

  // input register
  logic         in_valid;
  logic         in_sop;
  logic         in_eop;
  logic [4:0]   in_bytes;
  logic         in_error;
  logic [127:0] in_data;
  logic [63:0]  in_time;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= mac_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_sop <= mac_sop;
    in_eop <= mac_eop;
    in_bytes <= mac_bytes;
    in_error <= mac_error;
    in_data <= mac_data;
    in_time <= local_time;
  end

  // byte n of the beat in the input register
  function automatic logic [7:0] beat_byte(input logic [127:0] data, input int n);
    return data[8*n +: 8];
  endfunction

  function automatic logic is_tpid(input logic [15:0] value);
    return value == TPID_CUSTOMER || value == TPID_SERVICE;
  endfunction

  // frame state
  logic       frame_open;
  logic [9:0] beat_count;
  logic       frame_long;
  logic       frame_long_now;
  logic       error_seen;
  logic [2:0] since_start;
  logic       start_beat;
  logic       start_opens;
  logic       next_beat;
  logic       last_beat;
  logic [4:0] last_bytes;
  logic [14:0] length_sum;
  logic       length_runt;
  logic [13:0] length_reported;

  assign start_beat = in_valid & in_sop;
  assign start_opens = start_beat & ~init_active & (since_start >= START_SPACING);
  assign next_beat = in_valid & ~in_sop & frame_open;
  assign last_beat = in_eop & (start_opens | next_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_start <= 3'd7;
    end else if (start_beat) begin
      since_start <= 3'd1;
    end else if (since_start != 3'd7) begin
      since_start <= since_start + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (start_beat) begin
      frame_open <= start_opens & ~in_eop;
    end else if (next_beat & in_eop) begin
      frame_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_opens) begin
      beat_count <= 10'd1;
      frame_long <= 1'b0;
      error_seen <= in_error;
    end else if (next_beat) begin
      beat_count <= beat_count + 10'd1;
      frame_long <= frame_long | (&beat_count);
      error_seen <= error_seen | in_error;
    end
  end

  // beat events for the keys
  assign beat_first = start_opens;
  assign beat_third = next_beat & (beat_count == 10'd2) & ~frame_long;

  // length of the ending frame
  assign last_bytes = (in_bytes == 5'd0 || in_bytes > 5'd16) ? 5'd16 : in_bytes;

  always_comb begin
    if (start_opens) begin
      length_sum = 15'(last_bytes);
    end else begin
      length_sum = {1'b0, beat_count, 4'b0000} + 15'(last_bytes);
    end
  end

  // frame_long belongs to the open frame; a start beat that ends its frame reads none
  assign frame_long_now = frame_long & ~start_opens;
  assign length_runt = ~frame_long_now & (length_sum < 15'd64);
  assign length_reported = (frame_long_now | length_sum[14]) ? 14'd16383 : length_sum[13:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
      runt_event <= 1'b0;
      abort_event <= 1'b0;
    end else begin
      frame_done <= last_beat & ~length_runt;
      runt_event <= last_beat & length_runt;
      abort_event <= start_beat & frame_open;
    end
  end

  always_ff @(posedge clk) begin
    if (last_beat) begin
      frame_length <= length_reported;
      frame_error <= start_opens ? in_error : error_seen | in_error;
    end
  end

  // beat 0 fields
  logic        outer_tagged;
  logic [2:0]  outer_pcp;
  logic [11:0] outer_vid;

  assign outer_tagged = is_tpid({beat_byte(in_data, 12), beat_byte(in_data, 13)});
  assign outer_pcp = in_data[119:117];
  assign outer_vid = {in_data[115:112], beat_byte(in_data, 15)};

  assign first_dmac = {beat_byte(in_data, 0), beat_byte(in_data, 1), beat_byte(in_data, 2),
                       beat_byte(in_data, 3), beat_byte(in_data, 4), beat_byte(in_data, 5)};
  assign first_vid = outer_tagged ? outer_vid : 12'h000;

  logic        held_outer_tagged;
  logic [15:0] held_ethertype;
  logic [7:0]  held_version;
  logic [5:0]  held_dscp;

  logic        first_clk;

  rsi_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (beat_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    frame_timestamp <= in_time;
    dmac <= first_dmac;
    smac <= {beat_byte(in_data, 6), beat_byte(in_data, 7), beat_byte(in_data, 8),
             beat_byte(in_data, 9), beat_byte(in_data, 10), beat_byte(in_data, 11)};
    vid <= first_vid;
    pcp <= outer_tagged ? outer_pcp : 3'd0;
    held_outer_tagged <= outer_tagged;
    held_ethertype <= {beat_byte(in_data, 12), beat_byte(in_data, 13)};
    held_version <= beat_byte(in_data, 14);
    held_dscp <= in_data[127:122];
  end

  // beat 1 fields, by tag count
  logic        beat_second;
  logic        inner_tagged;
  logic [15:0] second_ethertype;
  logic [7:0]  second_version;
  logic [5:0]  second_dscp;
  logic [13:0] second_fragment;
  logic [7:0]  second_protocol;
  logic [47:0] held_bytes_26_31;
  logic [1:0]  tag_count;

  assign beat_second = next_beat & (beat_count == 10'd1) & ~frame_long;
  assign inner_tagged = held_outer_tagged & is_tpid({beat_byte(in_data, 0), beat_byte(in_data, 1)});

  always_comb begin
    if (!held_outer_tagged) begin
      second_ethertype = held_ethertype;
      second_version = held_version;
      second_dscp = held_dscp;
      second_fragment = {in_data[37:32], beat_byte(in_data, 5)};
      second_protocol = beat_byte(in_data, 7);
    end else if (!inner_tagged) begin
      second_ethertype = {beat_byte(in_data, 0), beat_byte(in_data, 1)};
      second_version = beat_byte(in_data, 2);
      second_dscp = in_data[31:26];
      second_fragment = {in_data[69:64], beat_byte(in_data, 9)};
      second_protocol = beat_byte(in_data, 11);
    end else begin
      second_ethertype = {beat_byte(in_data, 4), beat_byte(in_data, 5)};
      second_version = beat_byte(in_data, 6);
      second_dscp = in_data[63:58];
      second_fragment = {in_data[101:96], beat_byte(in_data, 13)};
      second_protocol = beat_byte(in_data, 15);
    end
  end

  logic        second_clk;

  rsi_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (beat_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    tag_count <= {inner_tagged, held_outer_tagged & ~inner_tagged};
    ethertype <= second_ethertype;
    dscp <= second_dscp;
    ip_candidate <= second_ethertype == ETHERTYPE_IPV4 &&
                    second_version == IPV4_VERSION_IHL &&
                    second_fragment == 14'h0000 &&
                    second_protocol == PROTOCOL_UDP;
    held_bytes_26_31 <= in_data[127:80];
  end

  // bytes 26 to 45 with beat 2 in the input register, window moves 4 per tag
  logic [159:0] ip_window;

  always_comb begin
    for (int n = 0; n < 6; n++) begin
      ip_window[159 - 8*n -: 8] = held_bytes_26_31[8*n +: 8];
    end
    for (int n = 0; n < 14; n++) begin
      ip_window[111 - 8*n -: 8] = beat_byte(in_data, n);
    end
  end

  always_comb begin
    case (tag_count)
      2'd0: ip_fields = ip_window[159:64];
      2'd1: ip_fields = ip_window[127:32];
      default: ip_fields = ip_window[95:0];
    endcase
  end

endmodule
