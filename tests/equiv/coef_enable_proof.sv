module coef_enable_proof (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [12:0] in_row,
  input  logic [11:0] in_col,
  input  logic        in_sol,
  input  logic        in_eol,
  input  logic [18:0] in_data
);
  logic        was_valid;
  logic [11:0] last_col;
  logic [5:0]  idle_cycles;
  logic        enable_pin;
  logic        write_pin;
  logic [10:0] address_pin;
  logic        word_used;
  logic [10:0] design_address;
  logic        design_clean;
  logic        same_word;
  logic        same_word_held;

  // u_coef_buffer of the guided filter; its macros are stubs, as only their pins are compared
  catnip_line_buffer #(.WIDTH(19), .BANKS(4)) u_buffer (
    .clk, .rst, .in_valid, .in_row, .in_col, .in_sol, .in_eol, .in_data,
    .out_valid(), .out_row(), .out_col(), .out_sol(), .out_eol(), .out_rows());

  // the coefficient stream: lines of an even number of columns counted from 0 at the line
  // start, on consecutive cycles, at least 32 idle cycles apart; a reset may cut a line
  always_ff @(posedge clk) begin
    was_valid <= in_valid;
    last_col <= in_col;
    if (in_valid) begin
      idle_cycles <= '0;
    end else if (idle_cycles != 6'd32) begin
      idle_cycles <= idle_cycles + 6'd1;
    end
  end

  always_comb begin
    assume (!rst || !in_valid);
    assume (!in_valid || was_valid || (in_sol && in_col == '0 && idle_cycles == 6'd32));
    assume (!in_valid || !was_valid || (!in_sol && in_col == last_col + 12'd1));
    assume (in_valid || !was_valid || last_col[0] || rst);
  end

  // the pins of bank 3 and its read stage, tied by the proof script. The mutant holds the
  // chip enable high, so that its read register loads at every cycle without a write. It
  // gives the design's word where the address is the one that the design read last and no
  // write to it came between.
  always_ff @(posedge clk) begin
    if (enable_pin && !write_pin) begin
      design_address <= address_pin;
      design_clean <= 1'b1;
      same_word <= 1'b1;
    end else if (!write_pin) begin
      same_word <= design_clean && address_pin == design_address;
    end else if (address_pin == design_address) begin
      design_clean <= 1'b0;
    end
    same_word_held <= same_word;
  end

  // the read register is used where stage 5 is valid: for the output row and the rewrite
  always_comb begin
    assert (!write_pin || enable_pin);
    assert (!word_used || same_word_held);
  end
endmodule
