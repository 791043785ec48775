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
  logic [12:0]      stage_row [1:STAGES];
  logic [11:0]      stage_col [1:STAGES];
  logic             stage_sol [1:STAGES];
  logic             stage_eol [1:STAGES];
  logic [WIDTH-1:0] stage_data [1:STAGES];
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

  always_ff @(posedge clk) begin
    stage_row[1] <= in_row;
    stage_col[1] <= in_col;
    stage_sol[1] <= in_sol;
    stage_eol[1] <= in_eol;
    stage_data[1] <= in_data;
    for (int s = 2; s <= STAGES; s++) begin
      stage_row[s] <= stage_row[s-1];
      stage_col[s] <= stage_col[s-1];
      stage_sol[s] <= stage_sol[s-1];
      stage_eol[s] <= stage_eol[s-1];
      stage_data[s] <= stage_data[s-1];
    end
    even_data <= stage_data[STAGES];
  end

  // memory schedule
  // word w is read when column 2w enters and rewritten four cycles later, when column 2w+1
  // meets the read data; reads and writes then fall on alternate cycles of a line
  assign read_request = stage_valid[1] && !stage_col[1][0];
  assign write_request = stage_valid[STAGES] && stage_col[STAGES][0];
  assign address = write_request ? stage_col[STAGES][11:1] : stage_col[1][11:1];

  // shift every stored row down by one, new row on top
  assign read_pair = read_word[PAIR_WIDTH-1:0];
  assign unused_spare = read_word[WORD_WIDTH-1:PAIR_WIDTH];
  assign write_word = WORD_WIDTH'({stage_data[STAGES], read_pair[PAIR_WIDTH-1:HALF_WIDTH+WIDTH],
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
  assign read_half = stage_col[STAGES][0] ? read_pair[PAIR_WIDTH-1:HALF_WIDTH] : read_pair[HALF_WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid[STAGES];
    end
  end

  always_ff @(posedge clk) begin
    out_row <= stage_row[STAGES];
    out_col <= stage_col[STAGES];
    out_sol <= stage_sol[STAGES];
    out_eol <= stage_eol[STAGES];
    out_rows <= {stage_data[STAGES], read_half};
  end

endmodule
