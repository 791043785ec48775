module catnip_highlight_seg #(
  parameter int REGION_COLS = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        base_valid,
  input  logic [11:0] base_row,
  input  logic        base_sol,
  input  logic        base_eol,
  input  logic [13:0] base_value,

  input  logic [13:0] threshold,
  input  logic [8:0]  region_width,
  input  logic [8:0]  region_height,
  input  logic        frame_parity,
  input  logic        calc_start,

  input  logic        calc_mem_read,
  input  logic        calc_mem_write,
  input  logic        calc_mem_select,
  input  logic [7:0]  calc_mem_address,
  input  logic [63:0] calc_mem_wdata,
  output logic [63:0] calc_mem_rdata,

  input  logic        gain_read,
  input  logic [7:0]  gain_even_address,
  input  logic [7:0]  gain_odd_address,
  output logic [63:0] gain_even_data,
  output logic [63:0] gain_odd_data
);

  localparam int ROW_STEP = 3 * REGION_COLS;

  // input registers
  logic        in_valid;
  logic        in_sol;
  logic        in_eol;
  logic        in_first_row;
  logic [13:0] in_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= base_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_sol <= base_sol;
    in_eol <= base_eol;
    in_first_row <= base_row == 12'd0;
    in_value <= base_value;
  end

  // region geometry less one, static within a frame
  logic [8:0] width_last;
  logic [8:0] height_last;

  always_ff @(posedge clk) begin
    width_last <= region_width - 9'd1;
    height_last <= region_height - 9'd1;
  end

  // row regions: row_word_base is 3 * REGION_COLS * region row
  logic [8:0] rows_left;
  logic [2:0] region_row;
  logic [8:0] row_word_base;
  logic       row_start;
  logic [8:0] current_row_word_base;

  assign row_start = in_valid && in_sol && in_first_row;
  assign current_row_word_base = row_start ? 9'd0 : row_word_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_left <= '0;
      region_row <= '0;
      row_word_base <= '0;
    end else if (row_start) begin
      rows_left <= height_last;
      region_row <= '0;
      row_word_base <= '0;
    end else if (in_valid && in_eol && region_row != 3'd7) begin
      if (rows_left == 9'd0) begin
        rows_left <= height_last;
        region_row <= region_row + 3'd1;
        row_word_base <= row_word_base + 9'(ROW_STEP);
      end else begin
        rows_left <= rows_left - 9'd1;
      end
    end
  end

  // column regions: a segment ends at a region boundary or at the line end
  logic [8:0] columns_left;
  logic [4:0] region_column;
  logic [8:0] word_base;
  logic       segment_done;
  logic [8:0] current_columns_left;
  logic [4:0] current_region_column;
  logic [8:0] current_word_base;
  logic       boundary;

  assign current_columns_left = in_sol ? width_last : columns_left;
  assign current_region_column = in_sol ? 5'd0 : region_column;
  assign current_word_base = in_sol ? current_row_word_base : word_base;
  assign boundary = current_columns_left == 9'd0 && current_region_column != 5'(REGION_COLS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      columns_left <= '0;
      region_column <= '0;
      word_base <= '0;
      segment_done <= 1'b1;
    end else if (in_valid) begin
      segment_done <= boundary || in_eol;
      if (boundary) begin
        columns_left <= width_last;
        region_column <= current_region_column + 5'd1;
        word_base <= current_word_base + 9'd3;
      end else begin
        columns_left <= current_columns_left - 9'd1;
        region_column <= current_region_column;
        word_base <= current_word_base;
      end
    end
  end

  // classification
  logic       pixel_valid;
  logic       pixel_first;
  logic       pixel_last;
  logic [8:0] pixel_word_base;
  logic [6:0] pixel_bin;
  logic       pixel_highlight;
  logic [13:0] pixel_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    pixel_first <= in_sol || segment_done;
    pixel_last <= boundary || in_eol;
    pixel_word_base <= current_word_base;
    pixel_highlight <= in_value >= threshold;
    pixel_value <= in_value;
    for (int k = 0; k < 7; k++) begin
      pixel_bin[k] <= in_value[13:11] == 3'(k);
    end
  end

  // row-segment accumulators
  logic        accumulator_clk;
  logic [8:0]  segment_bin [7];
  logic [8:0]  segment_count;
  logic [22:0] segment_sum;
  logic [13:0] segment_peak;
  logic [8:0]  segment_word_base;
  logic        segment_last;

  catnip_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(pixel_valid || rst),
    .test_enable(test_enable),
    .gated_clk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    for (int k = 0; k < 7; k++) begin
      segment_bin[k] <= (pixel_first ? 9'd0 : segment_bin[k]) + 9'(pixel_bin[k]);
    end
    segment_count <= (pixel_first ? 9'd0 : segment_count) + 9'(pixel_highlight);
    segment_sum <= (pixel_first ? 23'd0 : segment_sum) + (pixel_highlight ? 23'(pixel_value) : 23'd0);
    if (pixel_first || pixel_value > segment_peak) begin
      segment_peak <= pixel_value;
    end
    segment_word_base <= pixel_word_base;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      segment_last <= 1'b0;
    end else begin
      segment_last <= pixel_valid && pixel_last;
    end
  end

  // flush buffer, loaded at the end of each segment; segments end at least 8 cycles apart
  logic        flush_clk;
  logic [8:0]  flush_bin [7];
  logic [8:0]  flush_count;
  logic [22:0] flush_sum;
  logic [13:0] flush_peak;
  logic        flush_set;
  logic        flush_first_memory;
  logic [7:0]  flush_address [3];

  catnip_clock_gate u_flush_gate (
    .clk(clk),
    .enable(segment_last || rst),
    .test_enable(test_enable),
    .gated_clk(flush_clk)
  );

  always_ff @(posedge flush_clk) begin
    for (int k = 0; k < 7; k++) begin
      flush_bin[k] <= segment_bin[k];
    end
    flush_count <= segment_count;
    flush_sum <= segment_sum;
    flush_peak <= segment_peak;
    flush_set <= frame_parity;
    flush_first_memory <= segment_word_base[0];
    flush_address[0] <= segment_word_base[8:1];
    flush_address[1] <= segment_word_base[8:1] + 8'(segment_word_base[0]);
    flush_address[2] <= segment_word_base[8:1] + 8'd1;
  end

  // flush schedule: word k is read in phase k and written in phase k + 5;
  // words 0 and 2 share one memory, which sees phases 0, 2, 5 and 7
  logic [7:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= {phase[6:0], segment_last};
    end
  end

  logic       flush_read;
  logic       flush_write;
  logic       flush_memory;
  logic [7:0] flush_op_address;

  assign flush_read = phase[0] || phase[1] || phase[2];
  assign flush_write = phase[5] || phase[6] || phase[7];
  assign flush_memory = flush_first_memory ^ (phase[1] || phase[6]);

  always_comb begin
    if (phase[0] || phase[5]) begin
      flush_op_address = flush_address[0];
    end else if (phase[1] || phase[6]) begin
      flush_op_address = flush_address[1];
    end else begin
      flush_op_address = flush_address[2];
    end
  end

  // addend of the word read back, one cycle ahead of its data
  logic [8:0]  addend_low;
  logic [8:0]  addend_middle;
  logic [8:0]  addend_high;
  logic [9:0]  addend_sum;
  logic [13:0] addend_peak;

  always_ff @(posedge clk) begin
    if (phase[3]) begin
      addend_low <= flush_bin[0];
      addend_middle <= flush_bin[1];
      addend_high <= flush_bin[2];
      addend_sum <= flush_sum[9:0];
    end else if (phase[4]) begin
      addend_low <= flush_bin[3];
      addend_middle <= flush_bin[4];
      addend_high <= flush_bin[5];
      addend_sum <= flush_sum[19:10];
    end else begin
      addend_low <= flush_bin[6];
      addend_middle <= flush_count;
      addend_high <= '0;
      addend_sum <= 10'(flush_sum[22:20]);
    end
    addend_peak <= flush_peak;
  end

  // read-modify-write of words 0, 1 and 2 in phases 4, 5 and 6
  logic [63:0] read_data [4];
  logic [63:0] flush_rdata;
  logic [17:0] updated_low;
  logic [17:0] updated_middle;
  logic [17:0] updated_high;
  logic [10:0] updated_sum_low;
  logic [11:0] updated_sum_high;
  logic [13:0] updated_peak;
  logic        sum_carry;
  logic [63:0] flush_wdata;

  assign flush_rdata = read_data[{flush_set, flush_first_memory ^ phase[5]}];
  assign updated_low = flush_rdata[17:0] + 18'(addend_low);
  assign updated_middle = flush_rdata[35:18] + 18'(addend_middle);
  assign updated_high = flush_rdata[53:36] + 18'(addend_high);
  assign updated_sum_low = flush_rdata[63:54] + addend_sum + 10'(sum_carry && !phase[4]);
  assign updated_sum_high = flush_rdata[61:50] + 12'(addend_sum[2:0]) + 12'(sum_carry);
  assign updated_peak = addend_peak > flush_rdata[49:36] ? addend_peak : flush_rdata[49:36];

  // the write data is used in the cycle after it is formed, so it needs no hold
  always_ff @(posedge clk) begin
    if (phase[6]) begin
      flush_wdata <= {2'b00, updated_sum_high, updated_peak, updated_middle, updated_low};
    end else begin
      flush_wdata <= {updated_sum_low[9:0], updated_high, updated_middle, updated_low};
    end
    if (phase[4] || phase[5]) begin
      sum_carry <= updated_sum_low[10];
    end
  end

  // clearing after reset, all four memories in parallel
  logic       clearing;
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  // the calculator reads and clears the set of the frame just finished and writes the gains of
  // that frame into its words above the records; the expander reads them in the next frame,
  // while the segmentation accumulates into the other set
  logic       closed_set;
  logic       calc_access;
  logic [7:0] gain_address [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      closed_set <= 1'b0;
    end else if (calc_start) begin
      closed_set <= frame_parity;
    end
  end

  assign calc_access = calc_mem_read || calc_mem_write;
  assign gain_address[0] = gain_even_address;
  assign gain_address[1] = gain_odd_address;

  // memory i is memory (i mod 2) of set (i / 2); the flush, the calculator and the clearing
  // never write in the same cycle, so all four memories share one write data
  logic        chip_enable [4];
  logic        write_enable [4];
  logic [7:0]  address [4];
  logic [63:0] write_data;

  assign write_data = flush_write ? flush_wdata : calc_mem_wdata;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic flush_hit;
      logic calc_hit;
      logic gain_hit;
      flush_hit = (flush_read || flush_write) && flush_set == i[1] && flush_memory == i[0];
      calc_hit = calc_access && closed_set == i[1] && calc_mem_select == i[0];
      gain_hit = gain_read && closed_set == i[1];
      chip_enable[i] = clearing || flush_hit || calc_hit || gain_hit;
      write_enable[i] = clearing || (flush_hit && flush_write) || (calc_hit && calc_mem_write);
      if (clearing) begin
        address[i] = clear_address;
      end else if (calc_hit) begin
        address[i] = calc_mem_address;
      end else if (gain_hit) begin
        address[i] = gain_address[i % 2];
      end else begin
        address[i] = flush_op_address;
      end
    end
  end

  catnip_sram_256x64 u_set0_memory0 (
    .clk(clk),
    .chip_enable(chip_enable[0]),
    .write_enable(write_enable[0]),
    .address(address[0]),
    .write_data(write_data),
    .read_data(read_data[0])
  );

  catnip_sram_256x64 u_set0_memory1 (
    .clk(clk),
    .chip_enable(chip_enable[1]),
    .write_enable(write_enable[1]),
    .address(address[1]),
    .write_data(write_data),
    .read_data(read_data[1])
  );

  catnip_sram_256x64 u_set1_memory0 (
    .clk(clk),
    .chip_enable(chip_enable[2]),
    .write_enable(write_enable[2]),
    .address(address[2]),
    .write_data(write_data),
    .read_data(read_data[2])
  );

  catnip_sram_256x64 u_set1_memory1 (
    .clk(clk),
    .chip_enable(chip_enable[3]),
    .write_enable(write_enable[3]),
    .address(address[3]),
    .write_data(write_data),
    .read_data(read_data[3])
  );

  // read data of the closed set; the calculator's, aligned with the wrapper latency
  logic [3:0] calc_select_delay;

  always_ff @(posedge clk) begin
    calc_select_delay <= {calc_select_delay[2:0], calc_mem_select};
  end

  assign gain_even_data = closed_set ? read_data[2] : read_data[0];
  assign gain_odd_data = closed_set ? read_data[3] : read_data[1];
  assign calc_mem_rdata = calc_select_delay[3] ? gain_odd_data : gain_even_data;

  // segments end at least 8 cycles apart (DR-6), so flushes never overlap
  assert property (@(posedge clk) disable iff (rst) !segment_last || phase[6:0] == '0);

  // the calculator runs in its window only, when no segment is flushed and the clearing is over
  assert property (@(posedge clk) disable iff (rst) !(calc_access && (flush_read || flush_write)));
  assert property (@(posedge clk) disable iff (rst) !(clearing && (flush_read || flush_write || calc_access || gain_read)));

  // no base pixel while the calculator reads or writes, since its pass also changes the knots
  assert property (@(posedge clk) disable iff (rst) !(base_valid && calc_access));

  // the expander reads gains only in frames, when the calculator is idle, and never from the set that accumulates
  assert property (@(posedge clk) disable iff (rst) !(gain_read && calc_access));
  assert property (@(posedge clk) disable iff (rst) !(gain_read && (flush_read || flush_write) && flush_set == closed_set));

endmodule
