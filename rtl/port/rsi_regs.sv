module rsi_regs
  import rsi_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // chain access, fields stable until the response
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [9:0]   access_address,
  input  logic [31:0]  access_data,
  output logic         response_valid,
  output logic         response_error,
  output logic [31:0]  response_data,

  input  logic         init_active,
  input  logic         init_done,

  output logic [2:0]   miss_queue,
  output logic [31:0]  time_step,

  // table operations
  output logic         table_req,
  output logic         table_write,
  output logic [1:0]   table_target,
  output logic [7:0]   table_index,
  output logic [127:0] table_wdata,
  input  logic         table_done,
  input  logic         table_error,
  input  logic [127:0] table_rdata,

  // counter operations
  output logic         counter_req,
  output logic [8:0]   counter_stream,
  output logic         counter_clear,
  input  logic         counter_done,
  input  logic [55:0]  counter_frames,
  input  logic [55:0]  counter_octets,
  input  logic [3:0]   counter_status,

  output logic         inject_flip_a,
  output logic         inject_flip_b,
  output logic [5:0]   inject_bit_a,
  output logic [5:0]   inject_bit_b,
  output logic         inject_octets,
  input  logic         inject_taken,

  // events
  input  logic         frames_out_event,
  input  logic         runt_event,
  input  logic         fifo_drop_event,
  input  logic         abort_event,
  input  logic         miss_event,
  input  logic [3:0]   ecc_corrected,
  input  logic [3:0]   ecc_uncorrectable
);

  // access sequencing
  logic pending;
  logic waiting;
  logic start;
  logic table_start;
  logic counter_start;
  logic finish;
  logic finish_error;

  assign start = pending & ~waiting & ~init_active;
  assign table_start = start & access_write & (access_address == REG_TABLE_CMD);
  assign counter_start = start & access_write & (access_address == REG_COUNTER_CMD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      waiting <= 1'b0;
      table_req <= 1'b0;
      counter_req <= 1'b0;
    end else begin
      pending <= (pending & ~finish) | access_valid;
      waiting <= (waiting & ~finish) | table_start | counter_start;
      table_req <= table_start;
      counter_req <= counter_start;
    end
  end

  // address decode
  logic [31:0] frames_out_count;
  logic [31:0] runt_count;
  logic [31:0] fifo_drop_count;
  logic [31:0] abort_count;
  logic [31:0] miss_count;
  logic [31:0] corrected_count;
  logic [31:0] uncorrectable_count;
  logic known;
  logic [31:0] read_value;

  always_comb begin
    known = 1'b1;
    read_value = 32'd0;
    case (access_address)
      REG_ID:                read_value = PORT_ID_VALUE;
      REG_CONTROL:           read_value = {29'd0, miss_queue};
      REG_STATUS:            read_value = {31'd0, init_done};
      REG_TIME_STEP:         read_value = time_step;
      REG_TABLE_CMD:         read_value = {19'd0, table_write, 2'd0, table_target, table_index};
      REG_TABLE_DATA0:       read_value = table_wdata[31:0];
      REG_TABLE_DATA1:       read_value = table_wdata[63:32];
      REG_TABLE_DATA2:       read_value = table_wdata[95:64];
      REG_TABLE_DATA3:       read_value = table_wdata[127:96];
      REG_COUNTER_CMD:       read_value = {15'd0, counter_clear, 7'd0, counter_stream};
      REG_FRAMES_LO:         read_value = counter_frames[31:0];
      REG_FRAMES_HI:         read_value = {8'd0, counter_frames[55:32]};
      REG_OCTETS_LO:         read_value = counter_octets[31:0];
      REG_OCTETS_HI:         read_value = {8'd0, counter_octets[55:32]};
      REG_COUNTER_STATUS:    read_value = {28'd0, counter_status};
      REG_ECC_INJECT:        read_value = {13'd0, inject_octets, inject_flip_b, inject_flip_a, 2'd0, inject_bit_b, 2'd0, inject_bit_a};
      REG_FRAMES_OUT:        read_value = frames_out_count;
      REG_RUNT_DROPS:        read_value = runt_count;
      REG_FIFO_DROPS:        read_value = fifo_drop_count;
      REG_ABORTS:            read_value = abort_count;
      REG_MISSES:            read_value = miss_count;
      REG_ECC_CORRECTED:     read_value = corrected_count;
      REG_ECC_UNCORRECTABLE: read_value = uncorrectable_count;
      default:               known = 1'b0;
    endcase
  end

  // plain accesses finish in their first cycle, table and counter commands
  // when their unit reports completion.
  always_comb begin
    if (waiting) begin
      finish = table_done | counter_done;
      finish_error = table_done & table_error;
    end else begin
      finish = start & ~table_start & ~counter_start;
      finish_error = ~known;
    end
  end

  assign response_valid = finish;
  assign response_error = finish_error;
  assign response_data = (finish & ~waiting & ~access_write) ? read_value : 32'd0;

  // register writes
  logic write_now;
  logic inject_write;
  logic [1:0] inject_written;

  assign write_now = start & access_write;
  assign inject_write = write_now & (access_address == REG_ECC_INJECT);

  // The counters copy ECC_INJECT through two register stages, so an update that
  // takes the flips in either of the two cycles after a write has the pattern from
  // before it; the flips it clears are those of a later write, which stay.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_written <= 2'b00;
    end else begin
      inject_written <= {inject_written[0], inject_write};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_queue <= 3'd0;
      time_step <= TIME_STEP_RESET;
      table_write <= 1'b0;
      table_target <= 2'd0;
      table_index <= 8'd0;
      counter_clear <= 1'b0;
      counter_stream <= 9'd0;
      inject_flip_a <= 1'b0;
      inject_flip_b <= 1'b0;
      inject_bit_a <= 6'd0;
      inject_bit_b <= 6'd0;
      inject_octets <= 1'b0;
    end else begin
      if (write_now & (access_address == REG_CONTROL)) begin
        miss_queue <= access_data[2:0];
      end
      if (write_now & (access_address == REG_TIME_STEP)) begin
        time_step <= access_data;
      end
      if (table_start) begin
        table_write <= access_data[12];
        table_target <= access_data[9:8];
        table_index <= access_data[7:0];
      end
      if (counter_start) begin
        counter_clear <= access_data[16];
        counter_stream <= access_data[8:0];
      end
      if (inject_write) begin
        inject_bit_a <= access_data[5:0];
        inject_bit_b <= access_data[13:8];
        inject_flip_a <= access_data[16];
        inject_flip_b <= access_data[17];
        inject_octets <= access_data[18];
      end else if (inject_taken & ~|inject_written) begin
        inject_flip_a <= 1'b0;
        inject_flip_b <= 1'b0;
      end
    end
  end

  // table data, written by the host or by a table read
  logic       table_load;
  logic [3:0] table_word_write;
  logic [3:0] table_word_clk;
  logic [31:0] table_data0;
  logic [31:0] table_data1;
  logic [31:0] table_data2;
  logic [31:0] table_data3;

  assign table_wdata = {table_data3, table_data2, table_data1, table_data0};

  assign table_load = waiting & table_done & ~table_error & ~table_write;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      table_word_write[i] = write_now & (access_address == REG_TABLE_DATA0 + 10'(i));
    end
  end

  rsi_clock_gate u_table_data0_gate (
    .clk         (clk),
    .enable      (table_load | table_word_write[0] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_word_clk[0])
  );

  rsi_clock_gate u_table_data1_gate (
    .clk         (clk),
    .enable      (table_load | table_word_write[1] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_word_clk[1])
  );

  rsi_clock_gate u_table_data2_gate (
    .clk         (clk),
    .enable      (table_load | table_word_write[2] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_word_clk[2])
  );

  rsi_clock_gate u_table_data3_gate (
    .clk         (clk),
    .enable      (table_load | table_word_write[3] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_word_clk[3])
  );

  always_ff @(posedge table_word_clk[0]) begin
    if (!rst_n) begin
      table_data0 <= '0;
    end else begin
      table_data0 <= table_load ? table_rdata[31:0] : access_data;
    end
  end

  always_ff @(posedge table_word_clk[1]) begin
    if (!rst_n) begin
      table_data1 <= '0;
    end else begin
      table_data1 <= table_load ? table_rdata[63:32] : access_data;
    end
  end

  always_ff @(posedge table_word_clk[2]) begin
    if (!rst_n) begin
      table_data2 <= '0;
    end else begin
      table_data2 <= table_load ? table_rdata[95:64] : access_data;
    end
  end

  always_ff @(posedge table_word_clk[3]) begin
    if (!rst_n) begin
      table_data3 <= '0;
    end else begin
      table_data3 <= table_load ? table_rdata[127:96] : access_data;
    end
  end

  // event counts, cleared by any write
  // The addresses are qualified because Icarus takes an imported name in a
  // port connection for an implicit net.
  logic [2:0]  corrected_sum;
  logic [2:0]  uncorrectable_sum;

  assign corrected_sum = 3'(ecc_corrected[0]) + 3'(ecc_corrected[1]) + 3'(ecc_corrected[2]) + 3'(ecc_corrected[3]);
  assign uncorrectable_sum = 3'(ecc_uncorrectable[0]) + 3'(ecc_uncorrectable[1]) + 3'(ecc_uncorrectable[2]) + 3'(ecc_uncorrectable[3]);

  rsi_event_count u_frames_out_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (write_now & (access_address == rsi_pkg::REG_FRAMES_OUT)),
    .increment ({2'd0, frames_out_event}),
    .count     (frames_out_count)
  );

  rsi_event_count u_runt_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (write_now & (access_address == rsi_pkg::REG_RUNT_DROPS)),
    .increment ({2'd0, runt_event}),
    .count     (runt_count)
  );

  rsi_event_count u_fifo_drop_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (write_now & (access_address == rsi_pkg::REG_FIFO_DROPS)),
    .increment ({2'd0, fifo_drop_event}),
    .count     (fifo_drop_count)
  );

  rsi_event_count u_abort_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (write_now & (access_address == rsi_pkg::REG_ABORTS)),
    .increment ({2'd0, abort_event}),
    .count     (abort_count)
  );

  rsi_event_count u_miss_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (write_now & (access_address == rsi_pkg::REG_MISSES)),
    .increment ({2'd0, miss_event}),
    .count     (miss_count)
  );

  rsi_event_count u_corrected_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (write_now & (access_address == rsi_pkg::REG_ECC_CORRECTED)),
    .increment (corrected_sum),
    .count     (corrected_count)
  );

  rsi_event_count u_uncorrectable_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (write_now & (access_address == rsi_pkg::REG_ECC_UNCORRECTABLE)),
    .increment (uncorrectable_sum),
    .count     (uncorrectable_count)
  );

endmodule
