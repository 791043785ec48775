module catnip_line_buffer #(
  parameter int WIDTH = 24,
  parameter int BANKS = 5
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic [12:0]        in_row,
  input  logic [11:0]        in_col,
  input  logic               in_sol,
  input  logic               in_eol,
  input  logic [WIDTH-1:0]   in_data,
  output logic               out_valid,
  output logic [12:0]        out_row,
  output logic [11:0]        out_col,
  output logic               out_sol,
  output logic               out_eol,
  output logic [5*WIDTH-1:0] out_rows
);

  localparam int LATENCY = 6;

  // a word holds two columns of four stored rows, column 2w in the low half,
  // each half ordered from the oldest row up
  localparam int HALF_WIDTH = 4 * WIDTH;
  localparam int PAIR_WIDTH = 2 * HALF_WIDTH;
  localparam int WORD_WIDTH = 39 * BANKS;

  // stage 1 is the input register, stage 5 meets the read data of its word
  localparam int STAGES = LATENCY - 1;

  logic             stage_valid [1:STAGES];
  logic [11:0]      read_col;
  logic             ahead_sol;
  logic             ahead_eol;
  logic             write_sol;
  logic             write_eol;
  logic [11:0]      write_col;
  logic [12:0]      line_row;
  logic [WIDTH-1:0] write_data;
  logic [WIDTH-1:0] even_data;

  logic                  read_request;
  logic                  write_request;
  logic [10:0]           address;
  logic [WORD_WIDTH-1:0] write_word;
  logic [WORD_WIDTH-1:0] read_word;
  logic [PAIR_WIDTH-1:0] read_pair;
  logic [HALF_WIDTH-1:0] read_half;
  logic [WORD_WIDTH-PAIR_WIDTH-1:0] unused_spare;

  // stream pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= STAGES; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= in_valid;
      for (int s = 2; s <= STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  catnip_delay #(
    .WIDTH(2),
    .DEPTH(STAGES - 1)
  ) u_position_delay (
    .clk(clk),
    .in_data({in_sol, in_eol}),
    .out_data({ahead_sol, ahead_eol})
  );

  catnip_delay #(
    .WIDTH(WIDTH),
    .DEPTH(STAGES)
  ) u_data_delay (
    .clk(clk),
    .in_data(in_data),
    .out_data(write_data)
  );

  // column of the read stage as given, column of the write stage counted from the line start
  catnip_delay #(
    .WIDTH(12),
    .DEPTH(1)
  ) u_read_col_delay (
    .clk(clk),
    .in_data(in_col),
    .out_data(read_col)
  );

  always_ff @(posedge clk) begin
    write_sol <= ahead_sol;
    write_eol <= ahead_eol;
    if (stage_valid[STAGES-1]) begin
      write_col <= ahead_sol ? 12'd0 : write_col + 12'd1;
    end
    even_data <= write_data;
  end

  // the row is constant over a line: taken at the input line start, it is read at the
  // output line start LATENCY cycles later, well within the line period
  always_ff @(posedge clk) begin
    if (in_valid && in_sol) begin
      line_row <= in_row;
    end
  end

  // memory schedule
  // word w is read when column 2w enters and rewritten four cycles later, when column 2w+1
  // meets the read data; reads and writes then fall on alternate cycles of a line
  assign read_request = stage_valid[1] && !read_col[0];
  assign write_request = stage_valid[STAGES] && write_col[0];
  assign address = write_request ? write_col[11:1] : read_col[11:1];

  // shift every stored row down by one, new row on top
  assign read_pair = read_word[PAIR_WIDTH-1:0];
  assign unused_spare = read_word[WORD_WIDTH-1:PAIR_WIDTH];
  assign write_word = WORD_WIDTH'({write_data, read_pair[PAIR_WIDTH-1:HALF_WIDTH+WIDTH],
                                   even_data, read_pair[HALF_WIDTH-1:WIDTH]});

  for (genvar b = 0; b < BANKS; b++) begin : bank
    catnip_sram_2048x39 u_sram (
      .clk(clk),
      .chip_enable(read_request || write_request),
      .write_enable(write_request),
      .address(address),
      .write_data(write_word[39*b +: 39]),
      .read_data(read_word[39*b +: 39])
    );
  end

  // output register
  assign read_half = write_col[0] ? read_pair[PAIR_WIDTH-1:HALF_WIDTH] : read_pair[HALF_WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid[STAGES];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[STAGES] && write_sol) begin
      out_row <= line_row;
    end
    out_col <= write_col;
    out_sol <= write_sol;
    out_eol <= write_eol;
    out_rows <= {write_data, read_half};
  end

endmodule
