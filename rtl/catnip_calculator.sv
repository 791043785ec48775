module catnip_calculator
  import catnip_tables_pkg::*;
#(
  parameter int REGION_COLS = 16
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_enable,

  input  logic                        calc_start,
  input  logic                        frame_start,
  input  logic [11:0]                 frame_width,
  input  logic [11:0]                 frame_height,
  input  logic [8:0]                  region_width,
  input  logic [8:0]                  region_height,
  input  logic [13:0]                 threshold,

  output logic                        calc_mem_read,
  output logic                        calc_mem_write,
  output logic                        calc_mem_select,
  output logic [7:0]                  calc_mem_address,
  output logic [63:0]                 calc_mem_wdata,
  input  logic [63:0]                 calc_mem_rdata,

  output logic [9*15-1:0]             curve_knots,
  output logic                        gains_valid
);

  localparam int REGIONS = 8 * REGION_COLS;

  // gain words: region row i in memory i mod 2 of the set, six gains a word, word w of the row
  // at address {GAIN_PAGE, i[2:1], w}, above the records (addresses 0 to 239 at 160 regions)
  localparam logic [3:0] GAIN_PAGE = 4'hf;
  localparam logic [5:0] GAIN_WRITE_STEP = 6'd12;

  // pass length from the calc_start cycle: sizes, five products, regions, histogram, nine knots
  localparam int REGION_STEPS = 44;
  localparam int PASS_CYCLES = 1 + (REGION_COLS - 1) + 5 * 17 + REGIONS * REGION_STEPS + 16 + 9 * 18;
  localparam int WINDOW_CYCLES = 48 * REGIONS + 64;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] SIZE = 3'd1;
  localparam logic [2:0] PRODUCT = 3'd2;
  localparam logic [2:0] REGION = 3'd3;
  localparam logic [2:0] HISTOGRAM = 3'd4;
  localparam logic [2:0] CURVE = 3'd5;

  // region steps: word k is read in steps 3k to 3k + 2 and returns in steps 3k + 5 to 3k + 7,
  // one bin a step, since the wrapper's read data is valid for one cycle; the clearing writes
  // follow in steps 9 to 11
  localparam logic [5:0] DIVIDE_STEP = 6'd11;
  localparam logic [5:0] DIFFERENCE_STEP = 6'd26;
  localparam logic [5:0] MULTIPLY_STEP = 6'd27;
  localparam logic [5:0] GAIN_STEP = 6'd43;

  logic [2:0]  state;
  logic [5:0]  step;
  logic        pass_clk;
  logic        busy;

  assign busy = state != IDLE;

  catnip_clock_gate u_pass_gate (
    .clk(clk),
    .enable(busy || calc_start || rst),
    .test_enable(test_enable),
    .gated_clk(pass_clk)
  );

  // sizes of the last region column and row
  logic [11:0] last_width;
  logic [11:0] last_height;

  // pixel counts: inner, last row, last column, corner, frame
  logic [2:0]  job;
  logic [17:0] pixels_inner;
  logic [17:0] pixels_bottom;
  logic [17:0] pixels_right;
  logic [17:0] pixels_corner;
  logic [23:0] frame_pixels;

  // region walk
  logic [7:0]  region_index;
  logic [4:0]  region_column;
  logic [2:0]  region_row;
  logic [8:0]  word_base;
  logic        last_region;

  assign last_region = region_index == 8'(REGIONS - 1);

  // one region record
  logic [9:0]  sum_low;
  logic [9:0]  sum_middle;
  logic [11:0] sum_high;
  logic [17:0] count;
  logic [13:0] peak;
  logic        count_zero;
  logic [13:0] difference;

  // frame results
  logic [23:0] histogram [8];
  logic [13:0] global_peak;
  logic [23:0] histogram_last;
  logic [7:0]  occupied;
  logic [3:0]  occupied_count;
  logic [18:0] reciprocal;
  logic [18:0] cumulative;
  logic [14:0] projection;
  logic [3:0]  knot_index;

  // units
  logic        divide_start;
  logic [31:0] divide_dividend;
  logic [17:0] divide_divisor;
  logic        divide_done;
  logic [13:0] quotient;
  logic        share_done;
  logic [8:0]  share;
  logic [17:0] region_pixels;
  logic        multiply_start;
  logic [14:0] multiplicand;
  logic [14:0] multiplier;
  logic        multiply_done;
  logic [29:0] product;

  logic        divide_busy;
  logic        share_busy;
  logic        multiply_busy;

  // sequence
  always_ff @(posedge pass_clk) begin
    if (rst) begin
      state <= IDLE;
      step <= '0;
      job <= '0;
      knot_index <= '0;
    end else if (calc_start) begin
      state <= SIZE;
      step <= '0;
      job <= '0;
      knot_index <= '0;
    end else begin
      step <= step + 6'd1;
      case (state)
        SIZE: begin
          if (step == 6'(REGION_COLS - 2)) begin
            state <= PRODUCT;
            step <= '0;
          end
        end
        PRODUCT: begin
          if (multiply_done) begin
            job <= job + 3'd1;
            step <= '0;
            if (job == 3'd4) begin
              state <= REGION;
            end
          end
        end
        REGION: begin
          if (step == GAIN_STEP) begin
            step <= '0;
            if (last_region) begin
              state <= HISTOGRAM;
            end
          end
        end
        HISTOGRAM: begin
          if (step == 6'd15) begin
            state <= CURVE;
            step <= '0;
          end
        end
        CURVE: begin
          if (step == 6'd17) begin
            step <= '0;
            knot_index <= knot_index + 4'd1;
            if (knot_index == 4'd8) begin
              state <= IDLE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // region walk in index order
  always_ff @(posedge pass_clk) begin
    if (calc_start) begin
      region_index <= '0;
      region_column <= '0;
      region_row <= '0;
      word_base <= '0;
    end else if (state == REGION && step == GAIN_STEP) begin
      region_index <= region_index + 8'd1;
      word_base <= word_base + 9'd3;
      if (region_column == 5'(REGION_COLS - 1)) begin
        region_column <= '0;
        region_row <= region_row + 3'd1;
      end else begin
        region_column <= region_column + 5'd1;
      end
    end
  end

  // memory accesses, registered: word k of region r is in memory (r + k) mod 2;
  // a completed gain word is written in step 7 of the next region or of the histogram
  logic [1:0] word;
  logic       access_read;
  logic       access_write;
  logic       gain_write_due;
  logic       gain_write;
  logic       gain_writing;
  logic       gain_select;
  // row and word of the gain word, the low bits of its address below GAIN_PAGE
  logic [3:0] gain_address;

  always_comb begin
    access_read = state == REGION && step <= 6'd8;
    access_write = state == REGION && step >= 6'd9 && step <= 6'd11;
    if (access_write) begin
      word = 2'(step - 6'd9);
    end else if (step >= 6'd6) begin
      word = 2'd2;
    end else if (step >= 6'd3) begin
      word = 2'd1;
    end else begin
      word = 2'd0;
    end
  end

  assign gain_write = gain_write_due && (state == REGION || state == HISTOGRAM) && step == GAIN_WRITE_STEP;

  always_ff @(posedge pass_clk) begin
    if (rst) begin
      calc_mem_read <= 1'b0;
      calc_mem_write <= 1'b0;
      gain_writing <= 1'b0;
    end else begin
      calc_mem_read <= access_read;
      calc_mem_write <= access_write || gain_write;
      gain_writing <= gain_write;
    end
  end

  always_ff @(posedge pass_clk) begin
    if (gain_write) begin
      calc_mem_select <= gain_select;
      calc_mem_address <= {GAIN_PAGE, gain_address};
    end else begin
      calc_mem_select <= word_base[0] ^ (word == 2'd1);
      case (word)
        2'd0: calc_mem_address <= word_base[8:1];
        2'd1: calc_mem_address <= word_base[8:1] + 8'(word_base[0]);
        default: calc_mem_address <= word_base[8:1] + 8'd1;
      endcase
    end
  end

  // sizes
  always_ff @(posedge pass_clk) begin
    if (calc_start) begin
      last_width <= frame_width;
      last_height <= frame_height;
    end else if (state == SIZE) begin
      last_width <= last_width - 12'(region_width);
      if (step < 6'd7) begin
        last_height <= last_height - 12'(region_height);
      end
    end
  end

  // products: the four region counts shift in as jobs 0 to 3 finish, the frame's count is job 4
  logic count_clk;
  logic frame_count_clk;

  catnip_clock_gate u_count_gate (
    .clk(clk),
    .enable((state == PRODUCT && multiply_done && job != 3'd4) || rst),
    .test_enable(test_enable),
    .gated_clk(count_clk)
  );

  catnip_clock_gate u_frame_count_gate (
    .clk(clk),
    .enable((state == PRODUCT && multiply_done && job == 3'd4) || rst),
    .test_enable(test_enable),
    .gated_clk(frame_count_clk)
  );

  always_ff @(posedge count_clk) begin
    pixels_inner <= pixels_bottom;
    pixels_bottom <= pixels_right;
    pixels_right <= pixels_corner;
    pixels_corner <= product[17:0];
  end

  always_ff @(posedge frame_count_clk) begin
    frame_pixels <= product[23:0];
  end

  // record fields: the sums of words 0 and 1 are kept, word 2 is used as it returns
  assign sum_high = calc_mem_rdata[61:50];
  assign count = calc_mem_rdata[35:18];
  assign peak = calc_mem_rdata[49:36];

  always_ff @(posedge pass_clk) begin
    if (state == REGION && step == 6'd5) begin
      sum_low <= calc_mem_rdata[63:54];
    end
    if (state == REGION && step == 6'd8) begin
      sum_middle <= calc_mem_rdata[63:54];
    end
  end

  // histogram: eight rotations per region add bins 0 to 6, registered as the words return (bin 7
  // is derived at the end); eight more at the end walk the bins for the occupancy test
  logic        rotate;
  logic [17:0] bin;
  logic [17:0] bin_q;
  logic [23:0] occupancy_value;
  logic        occupancy_bit;

  assign rotate = (state == REGION && step >= 6'd6 && step <= 6'd13) || (state == HISTOGRAM && step <= 6'd7);

  always_comb begin
    bin = '0;
    if (state == REGION) begin
      case (step)
        6'd5, 6'd8, 6'd11: bin = calc_mem_rdata[17:0];
        6'd6, 6'd9: bin = calc_mem_rdata[35:18];
        6'd7, 6'd10: bin = calc_mem_rdata[53:36];
        default: bin = '0;
      endcase
    end
  end

  always_ff @(posedge pass_clk) begin
    bin_q <= bin;
  end
  assign occupancy_value = step == 6'd7 ? histogram_last : histogram[0];
  assign occupancy_bit = occupancy_value > 24'(frame_pixels[23:6]);

  // the first region's rotations load its bins, so the histogram needs no clearing
  logic first_region;
  logic histogram_clk;

  assign first_region = state == REGION && region_index == 8'd0;

  catnip_clock_gate u_histogram_gate (
    .clk(clk),
    .enable(rotate || rst),
    .test_enable(test_enable),
    .gated_clk(histogram_clk)
  );

  always_ff @(posedge histogram_clk) begin
    for (int k = 0; k < 7; k++) begin
      histogram[k] <= histogram[k + 1];
    end
    histogram[7] <= (first_region ? 24'd0 : histogram[0]) + 24'(bin_q);
  end

  // bin 7 summed over all regions is the frame's pixel count less bins 0 to 6 (DR-5)
  always_ff @(posedge pass_clk) begin
    if (state == REGION && step == GAIN_STEP && last_region) begin
      histogram_last <= frame_pixels;
    end else if (state == HISTOGRAM && step <= 6'd6) begin
      histogram_last <= histogram_last - histogram[0];
    end
  end

  always_ff @(posedge pass_clk) begin
    if (calc_start) begin
      global_peak <= '0;
    end else if (state == REGION && step == DIVIDE_STEP && peak > global_peak) begin
      global_peak <= peak;
    end
  end

  always_ff @(posedge pass_clk) begin
    if (state == REGION && step == DIVIDE_STEP) begin
      count_zero <= count == 18'd0;
    end
    if (state == REGION && step == DIFFERENCE_STEP) begin
      difference <= quotient - threshold;
    end
  end

  // occupancy
  always_ff @(posedge pass_clk) begin
    if (state == REGION) begin
      occupied <= '0;
      occupied_count <= '0;
    end else if (state == HISTOGRAM && step <= 6'd7) begin
      occupied <= {occupancy_bit, occupied[7:1]};
      occupied_count <= occupied_count + 4'(occupancy_bit);
    end else if (state == HISTOGRAM && step == 6'd8) begin
      reciprocal <= projection_recip(occupied_count);
    end else if (state == CURVE && step == 6'd0) begin
      occupied <= {1'b0, occupied[7:1]};
    end
  end

  // projection: cumulative holds cum[k] * R[n]; the knot takes (cum[k] * R[n]) >> 4 (at most 16384)
  always_ff @(posedge pass_clk) begin
    if (state == HISTOGRAM) begin
      cumulative <= '0;
    end else if (state == CURVE && step == 6'd0) begin
      if (occupied[0]) begin
        cumulative <= cumulative + reciprocal;
      end
      if (occupied_count == 4'd0) begin
        projection <= {knot_index, 11'd0};
      end else begin
        projection <= cumulative[18:4];
      end
    end
  end

  // dividers: mean and curve scale on one, share on the other
  always_comb begin
    region_pixels = pixels_inner;
    if (region_row == 3'd7 && region_column == 5'(REGION_COLS - 1)) begin
      region_pixels = pixels_corner;
    end else if (region_row == 3'd7) begin
      region_pixels = pixels_bottom;
    end else if (region_column == 5'(REGION_COLS - 1)) begin
      region_pixels = pixels_right;
    end
  end

  assign divide_start = (state == REGION && step == DIVIDE_STEP) || (state == HISTOGRAM && step == 6'd0);
  assign divide_dividend = state == REGION ? {sum_high, sum_middle, sum_low} : 32'(16383 << 12);
  assign divide_divisor = state == REGION ? count : 18'(global_peak < 14'd4096 ? 14'd4096 : global_peak);

  catnip_sequential_divider #(
    .DIVIDEND_WIDTH(32),
    .DIVISOR_WIDTH(18),
    .QUOTIENT_WIDTH(14)
  ) u_mean_divider (
    .clk(pass_clk),
    .rst(rst),
    .start(divide_start),
    .dividend(divide_dividend),
    .divisor(divide_divisor),
    .busy(divide_busy),
    .done(divide_done),
    .quotient(quotient)
  );

  catnip_sequential_divider #(
    .DIVIDEND_WIDTH(26),
    .DIVISOR_WIDTH(18),
    .QUOTIENT_WIDTH(9)
  ) u_share_divider (
    .clk(pass_clk),
    .rst(rst),
    .start(state == REGION && step == DIVIDE_STEP),
    .dividend({count, 8'd0}),
    .divisor(region_pixels),
    .busy(share_busy),
    .done(share_done),
    .quotient(share)
  );

  // multiplier: pixel counts, region gain, knots
  always_comb begin
    multiply_start = 1'b0;
    multiplicand = '0;
    multiplier = '0;
    case (state)
      PRODUCT: begin
        multiply_start = step == 6'd0;
        case (job)
          3'd0: begin
            multiplicand = 15'(region_width);
            multiplier = 15'(region_height);
          end
          3'd1: begin
            multiplicand = 15'(region_width);
            multiplier = 15'(last_height);
          end
          3'd2: begin
            multiplicand = 15'(last_width);
            multiplier = 15'(region_height);
          end
          3'd3: begin
            multiplicand = 15'(last_width);
            multiplier = 15'(last_height);
          end
          default: begin
            multiplicand = 15'(frame_width);
            multiplier = 15'(frame_height);
          end
        endcase
      end
      REGION: begin
        multiply_start = step == MULTIPLY_STEP;
        multiplicand = 15'(difference);
        multiplier = 15'(share);
      end
      CURVE: begin
        multiply_start = step == 6'd1;
        multiplicand = projection;
        multiplier = 15'(quotient);
      end
      default: begin
      end
    endcase
  end

  catnip_sequential_multiplier #(
    .MULTIPLICAND_WIDTH(15),
    .MULTIPLIER_WIDTH(15)
  ) u_multiplier (
    .clk(pass_clk),
    .rst(rst),
    .start(multiply_start),
    .multiplicand(multiplicand),
    .multiplier(multiplier),
    .busy(multiply_busy),
    .done(multiply_done),
    .product(product)
  );

  // region gain, 8 fraction bits, saturating at 1023
  logic [9:0] gain;
  logic [9:0] scaled;

  assign scaled = product[21:12];
  assign gain = count_zero ? 10'd256 : (scaled >= 10'd768 ? 10'd1023 : scaled + 10'd256);

  // knot, rounded and limited to 16384
  logic [16:0] knot_rounded;
  logic [14:0] knot;

  assign knot_rounded = 17'(product[28:12]) + 17'(product[11]);
  assign knot = knot_rounded >= 17'd16384 ? 15'd16384 : knot_rounded[14:0];

  // gain words: each gain goes to its slot of the word under a clock gate of its own
  logic [2:0]  gain_slot;
  logic [1:0]  gain_word;
  logic        gain_shift;
  logic        gain_word_end;
  logic [59:0] gain_slots;

  assign gain_shift = state == REGION && step == GAIN_STEP;
  assign gain_word_end = gain_slot == 3'd5 || region_column == 5'(REGION_COLS - 1);

  for (genvar slot = 0; slot < 6; slot++) begin : g_gain_slot
    logic       slot_clk;
    logic [9:0] slot_gain;

    catnip_clock_gate u_slot_gate (
      .clk(clk),
      .enable((gain_shift && gain_slot == 3'(slot)) || rst),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_gain <= gain;
    end

    assign gain_slots[10*slot +: 10] = slot_gain;
  end

  always_ff @(posedge pass_clk) begin
    if (rst) begin
      gain_write_due <= 1'b0;
    end else if (calc_start || gain_write) begin
      gain_write_due <= 1'b0;
    end else if (gain_shift && gain_word_end) begin
      gain_write_due <= 1'b1;
    end
  end

  always_ff @(posedge pass_clk) begin
    if (calc_start) begin
      gain_slot <= '0;
      gain_word <= '0;
    end else if (gain_shift) begin
      if (gain_word_end) begin
        gain_slot <= '0;
        gain_word <= region_column == 5'(REGION_COLS - 1) ? 2'd0 : gain_word + 2'd1;
        gain_select <= region_row[0];
        gain_address <= {region_row[2:1], gain_word};
      end else begin
        gain_slot <= gain_slot + 3'd1;
      end
    end
  end

  // write data is 0 for the clearing writes
  assign calc_mem_wdata = gain_writing ? {4'd0, gain_slots} : 64'd0;

  // knots shift into the active registers in index order at the end of the pass: no pixel is
  // in the expander from the calculator window to the next start of frame, so this has the
  // effect of a shadow that becomes active at the next start of frame; after reset, identity
  logic knot_shift;
  logic knot_clk;

  assign knot_shift = state == CURVE && step == 6'd17;

  catnip_clock_gate u_knot_gate (
    .clk(clk),
    .enable(knot_shift || rst),
    .test_enable(test_enable),
    .gated_clk(knot_clk)
  );

  always_ff @(posedge knot_clk) begin
    if (rst) begin
      for (int k = 0; k < 9; k++) begin
        curve_knots[15*k +: 15] <= 15'(2048 * k);
      end
    end else begin
      curve_knots <= {knot, curve_knots[9*15-1:15]};
    end
  end

  // the gains, kept in the set that the pass read, become valid at the next start of frame
  // if the pass finished; after reset they are unity
  logic finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      finished <= 1'b0;
    end else if (calc_start || frame_start) begin
      finished <= 1'b0;
    end else if (knot_shift && knot_index == 4'd8) begin
      finished <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gains_valid <= 1'b0;
    end else if (frame_start && finished) begin
      gains_valid <= 1'b1;
    end
  end

  // the pass fits the calculator window and ends before the next start of frame
  assert property (@(posedge clk) PASS_CYCLES <= WINDOW_CYCLES);

  // a gain word leaves in a step without record access, before the next gain arrives
  assert property (@(posedge clk) disable iff (rst) !(gain_write_due && gain_shift));
  assert property (@(posedge clk) disable iff (rst) !frame_start || !busy);

  // the fixed schedule meets the unit latencies
  assert property (@(posedge clk) disable iff (rst) !(state == REGION && step == DIFFERENCE_STEP) || (divide_done && !share_busy));
  assert property (@(posedge clk) disable iff (rst) !(state == REGION && step == GAIN_STEP) || multiply_done);
  assert property (@(posedge clk) disable iff (rst) !(state == CURVE && step == 6'd0 && knot_index == 4'd0) || !divide_busy);
  assert property (@(posedge clk) disable iff (rst) !(state == CURVE && step == 6'd17) || (multiply_done && !multiply_busy && !product[29]));
  assert property (@(posedge clk) disable iff (rst) !(state == REGION && step == MULTIPLY_STEP) || (share_done || !share_busy));

  // every highlight pixel is at least the threshold, so the mean is too
  assert property (@(posedge clk) disable iff (rst) !(state == REGION && step == DIFFERENCE_STEP && !count_zero) || quotient >= threshold);

endmodule
