module rsi_lookup
  import rsi_pkg::*;
#(
  parameter int STASH_ENTRIES = STASH_ENTRIES_DEFAULT,
  localparam int STASH_INDEX_WIDTH = $clog2(STASH_ENTRIES),
  localparam int DEST_INDEX_WIDTH = $clog2(DEST_ENTRIES)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        init_active,
  input  logic [7:0]                  init_index,
  input  logic [QUEUE_WIDTH-1:0]      miss_queue,

  // probes from the keys
  input  logic                        probe_valid,
  input  logic                        probe_first,
  input  logic [1:0]                  probe_type,
  input  logic [KEY_WIDTH-1:0]        probe_key,

  // frame fields, with frame_done
  input  logic                        frame_done,
  input  logic [63:0]                 frame_timestamp,
  input  logic [LENGTH_WIDTH-1:0]     frame_length,
  input  logic                        frame_error,
  input  logic [VID_WIDTH-1:0]        frame_vid,
  input  logic [2:0]                  frame_pcp,
  input  logic [15:0]                 frame_ethertype,
  input  logic                        frame_ip_key,

  // host table operations
  input  logic                        table_req,
  input  logic                        table_write,
  input  logic [1:0]                  table_target,
  input  logic [7:0]                  table_index,
  input  logic [ENTRY_WIDTH-1:0]      table_wdata,
  output logic                        table_done,
  output logic                        table_error,
  output logic [ENTRY_WIDTH-1:0]      table_rdata,

  // destination table access
  output logic                        dest_write,
  output logic [DEST_INDEX_WIDTH-1:0] dest_index,
  input  logic [ENTRY_WIDTH-1:0]      dest_rdata,

  output logic                        res_valid,
  output logic [DESC_WIDTH-1:0]       res_descriptor
);

  // host operation, held until done
  logic       op_pending;
  logic       op_write;
  logic [1:0] op_target;
  logic [7:0] op_index;
  logic       op_way;
  logic       op_range_error;
  logic       op_execute;
  logic       way_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_pending <= 1'b0;
    end else if (table_req) begin
      op_pending <= 1'b1;
    end else if (op_execute) begin
      op_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_req) begin
      op_write <= table_write;
      op_target <= table_target;
      op_index <= table_index;
    end
  end

  assign op_way = op_target == TARGET_WAY0 || op_target == TARGET_WAY1;
  assign op_range_error = (op_target == TARGET_STASH && op_index >= 8'(STASH_ENTRIES)) ||
                          (op_target == TARGET_DEST && op_index >= 8'(DEST_ENTRIES));

  // a way access takes a cycle with no probe and no initialisation
  assign way_grant = op_pending & op_way & ~probe_valid & ~init_active;
  assign op_execute = way_grant | (op_pending & ~op_way);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_done <= 1'b0;
      table_error <= 1'b0;
    end else begin
      table_done <= op_execute;
      table_error <= op_execute & op_range_error;
    end
  end

  // way sram ports
  logic [7:0]             hash0;
  logic [7:0]             hash1;
  logic                   way0_enable;
  logic                   way1_enable;
  logic                   way0_write;
  logic                   way1_write;
  logic [7:0]             way0_address;
  logic [7:0]             way1_address;
  logic [ENTRY_WIDTH-1:0] way_write_data;
  logic [ENTRY_WIDTH-1:0] way0_read_data;
  logic [ENTRY_WIDTH-1:0] way1_read_data;

  rsi_hash u_hash (
    .data  ({probe_type, probe_key}),
    .hash0 (hash0),
    .hash1 (hash1)
  );

  assign way0_enable = init_active | probe_valid | (way_grant & op_target == TARGET_WAY0);
  assign way1_enable = init_active | probe_valid | (way_grant & op_target == TARGET_WAY1);
  assign way0_write = init_active | (way_grant & op_write & op_target == TARGET_WAY0);
  assign way1_write = init_active | (way_grant & op_write & op_target == TARGET_WAY1);
  assign way_write_data = init_active ? '0 : table_wdata;

  always_comb begin
    if (init_active) begin
      way0_address = init_index;
      way1_address = init_index;
    end else if (probe_valid) begin
      way0_address = hash0;
      way1_address = hash1;
    end else begin
      way0_address = op_index;
      way1_address = op_index;
    end
  end

  rsi_sram_256x128 u_way0 (
    .clk        (clk),
    .enable     (way0_enable),
    .write      (way0_write),
    .address    (way0_address),
    .write_data (way_write_data),
    .read_data  (way0_read_data)
  );

  rsi_sram_256x128 u_way1 (
    .clk        (clk),
    .enable     (way1_enable),
    .write      (way1_write),
    .address    (way1_address),
    .write_data (way_write_data),
    .read_data  (way1_read_data)
  );

  // stash and destination table
  logic                         stash_match;
  logic [STREAM_WIDTH-1:0]      stash_stream_id;
  logic [QUEUE_WIDTH-1:0]       stash_queue;
  logic                         stash_write;
  logic [ENTRY_WIDTH-1:0]       stash_rdata;

  assign stash_write = op_pending & op_write & op_target == TARGET_STASH & ~op_range_error;

  rsi_stash #(
    .STASH_ENTRIES (STASH_ENTRIES)
  ) u_stash (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .probe_type      (probe_type),
    .probe_key       (probe_key),
    .match           (stash_match),
    .match_stream_id (stash_stream_id),
    .match_queue     (stash_queue),
    .write           (stash_write),
    .index           (op_index[STASH_INDEX_WIDTH-1:0]),
    .write_data      (table_wdata),
    .read_data       (stash_rdata)
  );

  assign dest_write = op_pending & op_write & op_target == TARGET_DEST & ~op_range_error;
  assign dest_index = op_index[DEST_INDEX_WIDTH-1:0];

  // read data in the cycle of table_done
  always_comb begin
    case (op_target)
      TARGET_WAY0: table_rdata = way0_read_data;
      TARGET_WAY1: table_rdata = way1_read_data;
      TARGET_STASH: table_rdata = op_range_error ? '0 : stash_rdata;
      default: table_rdata = op_range_error ? '0 : dest_rdata;
    endcase
  end

  // compare stage, the cycle after the sram read
  logic                    compare_valid;
  logic                    compare_first;
  logic [1:0]              compare_type;
  logic [KEY_WIDTH-1:0]    compare_key;
  logic                    compare_stash_match;
  logic [STREAM_WIDTH-1:0] compare_stash_stream_id;
  logic [QUEUE_WIDTH-1:0]  compare_stash_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= probe_valid & ~init_active;
    end
  end

  always_ff @(posedge clk) begin
    compare_first <= probe_first;
    compare_type <= probe_type;
    compare_key <= probe_key;
    compare_stash_match <= stash_match;
    compare_stash_stream_id <= stash_stream_id;
    compare_stash_queue <= stash_queue;
  end

  logic                    way0_match;
  logic                    way1_match;
  logic                    probe_hit;
  logic                    probe_takes;
  logic [STREAM_WIDTH-1:0] found_stream_id;
  logic [QUEUE_WIDTH-1:0]  found_queue;

  assign way0_match = way0_read_data[127:126] == compare_type && way0_read_data[113:0] == compare_key;
  assign way1_match = way1_read_data[127:126] == compare_type && way1_read_data[113:0] == compare_key;
  assign probe_hit = way0_match | way1_match | compare_stash_match;

  always_comb begin
    if (way0_match) begin
      found_stream_id = way0_read_data[125:117];
      found_queue = way0_read_data[116:114];
    end else if (way1_match) begin
      found_stream_id = way1_read_data[125:117];
      found_queue = way1_read_data[116:114];
    end else begin
      found_stream_id = compare_stash_stream_id;
      found_queue = compare_stash_queue;
    end
  end

  // ip over null over source, probed null, source, ip
  logic                    best_hit;
  logic [1:0]              best_type;
  logic [STREAM_WIDTH-1:0] best_stream_id;
  logic [QUEUE_WIDTH-1:0]  best_queue;

  assign probe_takes = probe_hit & (compare_first | compare_type == KEY_IP | ~best_hit);

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      best_hit <= probe_hit | (best_hit & ~compare_first);
    end
    if (compare_valid & probe_takes) begin
      best_type <= compare_type;
      best_stream_id <= found_stream_id;
      best_queue <= found_queue;
    end
  end

  // resolve, two cycles after the frame's last beat leaves the input register
  logic [63:0]             info_timestamp;
  logic [LENGTH_WIDTH-1:0] info_length;
  logic                    info_error;
  logic [VID_WIDTH-1:0]    info_vid;
  logic [2:0]              info_pcp;
  logic [15:0]             info_ethertype;
  logic                    info_ip_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= frame_done;
    end
  end

  logic                    info_clk;

  rsi_clock_gate u_info_gate (
    .clk         (clk),
    .enable      (frame_done),
    .test_enable (scan_en),
    .gated_clk   (info_clk)
  );

  always_ff @(posedge info_clk) begin
    info_timestamp <= frame_timestamp;
    info_length <= frame_length;
    info_error <= frame_error;
    info_vid <= frame_vid;
    info_pcp <= frame_pcp;
    info_ethertype <= frame_ethertype;
    info_ip_key <= frame_ip_key;
  end

  assign res_descriptor = {info_ip_key,
                           info_ethertype,
                           info_pcp,
                           info_vid,
                           info_error,
                           best_hit ? best_type : KEY_EMPTY,
                           best_hit,
                           info_length,
                           best_hit & ~info_error ? best_queue : miss_queue,
                           best_hit ? best_stream_id : 9'd0,
                           info_timestamp};

endmodule
