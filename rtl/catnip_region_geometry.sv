module catnip_region_geometry #(
  parameter int REGION_COLS = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [11:0] frame_width,
  input  logic [11:0] frame_height,
  output logic [8:0]  region_width,
  output logic [8:0]  region_height,
  output logic [13:0] region_width_recip,
  output logic [16:0] region_height_recip,
  output logic        done
);

  import catnip_tables_pkg::region_scale;

  localparam int SCALE = region_scale(REGION_COLS);
  localparam int SCALE_WIDTH = $clog2(SCALE + 1);
  localparam int STEP_WIDTH = $clog2(SCALE_WIDTH + 1);
  localparam int PRODUCT_WIDTH = 12 + SCALE_WIDTH;
  localparam logic [SCALE_WIDTH-1:0] SCALE_BITS = SCALE_WIDTH'(SCALE);
  localparam int DEFAULT_WIDTH = (3840 * SCALE) >> 16;
  localparam int DEFAULT_HEIGHT = 2160 >> 3;

  logic                     multiply_busy;
  logic [STEP_WIDTH-1:0]    multiply_step;
  logic [PRODUCT_WIDTH-1:0] product;
  logic [8:0]               height_divisor;
  logic [5:0]               unused_bits;
  logic                     divide_start;
  logic [8:0]               width_result;
  logic                     width_busy;
  logic                     width_done;
  logic [13:0]              width_quotient;
  logic                     height_busy;
  logic                     height_done;
  logic [16:0]              height_quotient;

  // RW = (W * SCALE) >> 16 by shift and add, scale bits from the top
  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_busy <= 1'b0;
      multiply_step <= '0;
      divide_start <= 1'b0;
    end else begin
      divide_start <= 1'b0;
      if (start) begin
        multiply_busy <= 1'b1;
        multiply_step <= STEP_WIDTH'(SCALE_WIDTH - 1);
      end else if (multiply_busy) begin
        multiply_step <= multiply_step - 1'b1;
        if (multiply_step == '0) begin
          multiply_busy <= 1'b0;
          divide_start <= 1'b1;
        end
      end
    end
  end

  // the active format holds from one start of frame to the next, long after the results,
  // so it is used as it stands
  always_ff @(posedge clk) begin
    if (start) begin
      product <= '0;
    end else if (multiply_busy) begin
      product <= {product[PRODUCT_WIDTH-2:0], 1'b0}
                 + (SCALE_BITS[multiply_step] ? PRODUCT_WIDTH'(frame_width) : '0);
    end
  end

  assign height_divisor = frame_height[11:3];
  assign unused_bits = {width_busy, width_done, height_busy, frame_height[2:0]};

  assign width_result = 9'(product >> 16);

  // reciprocals floor(65536 / RW) and floor(65536 / RH)
  catnip_sequential_divider #(
    .DIVIDEND_WIDTH(17),
    .DIVISOR_WIDTH(9),
    .QUOTIENT_WIDTH(14)
  ) u_width_divider (
    .clk(clk),
    .rst(rst),
    .start(divide_start),
    .dividend(17'd65536),
    .divisor(width_result),
    .busy(width_busy),
    .done(width_done),
    .quotient(width_quotient)
  );

  catnip_sequential_divider #(
    .DIVIDEND_WIDTH(17),
    .DIVISOR_WIDTH(9),
    .QUOTIENT_WIDTH(17)
  ) u_height_divider (
    .clk(clk),
    .rst(rst),
    .start(divide_start),
    .dividend(17'd65536),
    .divisor(height_divisor),
    .busy(height_busy),
    .done(height_done),
    .quotient(height_quotient)
  );

  // the height quotient is the longer one, so both are ready at its done
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= height_done;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      region_width <= 9'(DEFAULT_WIDTH);
      region_height <= 9'(DEFAULT_HEIGHT);
      region_width_recip <= 14'(65536 / DEFAULT_WIDTH);
      region_height_recip <= 17'(65536 / DEFAULT_HEIGHT);
    end else if (height_done) begin
      region_width <= width_result;
      region_height <= height_divisor;
      region_width_recip <= width_quotient;
      region_height_recip <= height_quotient;
    end
  end

endmodule
