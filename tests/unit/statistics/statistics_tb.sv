module statistics_tb;

  parameter int REGION_COLS = 16;
  localparam int REGIONS = 8 * REGION_COLS;
  localparam int WINDOW_CYCLES = 48 * REGIONS + 64;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        base_valid = 1'b0;
  logic [11:0] base_row = '0;
  logic        base_sol = 1'b0;
  logic        base_eol = 1'b0;
  logic [13:0] base_value = '0;
  logic [11:0] frame_width = 12'd3840;
  logic [11:0] frame_height = 12'd2160;
  logic [8:0]  region_width = 9'd240;
  logic [8:0]  region_height = 9'd270;
  logic [13:0] threshold = 14'd12288;
  logic        frame_parity = 1'b0;
  logic        frame_start = 1'b0;
  logic        calc_start = 1'b0;

  logic        calc_mem_read;
  logic        calc_mem_write;
  logic        calc_mem_select;
  logic [7:0]  calc_mem_address;
  logic [63:0] calc_mem_wdata;
  logic [63:0] calc_mem_rdata;
  logic [9*15-1:0] curve_knots;
  logic        gains_valid;
  logic [63:0] gain_even_data;
  logic [63:0] gain_odd_data;

  // gain words above the records: region row i in memory i mod 2 of the set, six gains a word,
  // word w of the row at address 240 + 4 * (i / 2) + w
  localparam int GAIN_ADDRESS = 240;

  int errors = 0;
  int checks = 0;

  catnip_highlight_seg #(
    .REGION_COLS(REGION_COLS)
  ) u_highlight_seg (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .base_valid(base_valid),
    .base_row(base_row),
    .base_sol(base_sol),
    .base_eol(base_eol),
    .base_value(base_value),
    .threshold(threshold),
    .region_width(region_width),
    .region_height(region_height),
    .frame_parity(frame_parity),
    .calc_start(calc_start),
    .calc_mem_read(calc_mem_read),
    .calc_mem_write(calc_mem_write),
    .calc_mem_select(calc_mem_select),
    .calc_mem_address(calc_mem_address),
    .calc_mem_wdata(calc_mem_wdata),
    .calc_mem_rdata(calc_mem_rdata),
    .gain_read(1'b0),
    .gain_even_address(8'd0),
    .gain_odd_address(8'd0),
    .gain_even_data(gain_even_data),
    .gain_odd_data(gain_odd_data)
  );

  catnip_calculator #(
    .REGION_COLS(REGION_COLS)
  ) u_calculator (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .calc_start(calc_start),
    .frame_start(frame_start),
    .frame_width(frame_width),
    .frame_height(frame_height),
    .region_width(region_width),
    .region_height(region_height),
    .threshold(threshold),
    .calc_mem_read(calc_mem_read),
    .calc_mem_write(calc_mem_write),
    .calc_mem_select(calc_mem_select),
    .calc_mem_address(calc_mem_address),
    .calc_mem_wdata(calc_mem_wdata),
    .calc_mem_rdata(calc_mem_rdata),
    .curve_knots(curve_knots),
    .gains_valid(gains_valid)
  );

  always #5 clk = !clk;

  // memory i is memory (i mod 2) of set (i / 2)
  function automatic logic [63:0] peek(input int memory, input int address);
    case (memory)
      0: peek = u_highlight_seg.u_set0_memory0.u_macro.memory[address];
      1: peek = u_highlight_seg.u_set0_memory1.u_macro.memory[address];
      2: peek = u_highlight_seg.u_set1_memory0.u_macro.memory[address];
      default: peek = u_highlight_seg.u_set1_memory1.u_macro.memory[address];
    endcase
  endfunction

  task automatic poke(input int memory, input int address, input logic [63:0] value);
    case (memory)
      0: u_highlight_seg.u_set0_memory0.u_macro.memory[address] = value;
      1: u_highlight_seg.u_set0_memory1.u_macro.memory[address] = value;
      2: u_highlight_seg.u_set1_memory0.u_macro.memory[address] = value;
      default: u_highlight_seg.u_set1_memory1.u_macro.memory[address] = value;
    endcase
  endtask

  function automatic int word_memory(input int set, input int region, input int k);
    word_memory = 2 * set + (3 * region + k) % 2;
  endfunction

  function automatic int word_address(input int region, input int k);
    word_address = (3 * region + k) / 2;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %s", message);
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apply_reset(input int length);
    rst = 1'b1;
    base_valid = 1'b0;
    calc_start = 1'b0;
    frame_start = 1'b0;
    cycles(length);
    rst = 1'b0;
    frame_parity = 1'b0;
  endtask

  int file;
  logic [8*12-1:0] command;

  // one frame of base pixels, rows gap cycles apart; a reset may cut it
  task automatic drive_frame(input int gap, input int reset_at);
    int value;
    int index;
    bit cut;
    index = 0;
    cut = 0;
    for (int r = 0; r < frame_height; r++) begin
      for (int c = 0; c < frame_width; c++) begin
        void'($fscanf(file, "%d", value));
        if (!cut && index == reset_at) begin
          cut = 1;
          checks++;
          if (u_highlight_seg.phase == '0) begin
            fail("the reset missed the segment flush");
          end
          apply_reset(3);
        end
        if (!cut) begin
          base_valid = 1'b1;
          base_row = 12'(r);
          base_sol = c == 0;
          base_eol = c == frame_width - 1;
          base_value = 14'(value);
          @(negedge clk);
        end
        index++;
      end
      base_valid = 1'b0;
      base_sol = 1'b0;
      base_eol = 1'b0;
      base_value = 'x;
      base_row = 'x;
      if (!cut) begin
        cycles(gap);
      end
    end
  endtask

  // the calculator pass, optionally cut by a reset
  task automatic run_calculator(input int reset_at);
    int elapsed;
    calc_start = 1'b1;
    @(negedge clk);
    calc_start = 1'b0;
    elapsed = 1;
    while (!u_calculator.finished && elapsed < WINDOW_CYCLES + 100) begin
      if (elapsed == reset_at) begin
        checks++;
        if (!u_calculator.busy) begin
          fail("the reset missed the calculator pass");
        end
        apply_reset(3);
        return;
      end
      @(negedge clk);
      elapsed++;
    end
    checks++;
    if (elapsed != u_calculator.PASS_CYCLES) begin
      fail($sformatf("calculator took %0d cycles, PASS_CYCLES is %0d", elapsed, u_calculator.PASS_CYCLES));
    end
    if (elapsed > WINDOW_CYCLES) begin
      fail($sformatf("calculator took %0d cycles, window %0d", elapsed, WINDOW_CYCLES));
    end else begin
      $display("calculator pass %0d cycles, window %0d", elapsed, WINDOW_CYCLES);
    end
  endtask

  task automatic check_words(input int count);
    logic [63:0] expected;
    logic [63:0] actual;
    for (int r = 0; r < count; r++) begin
      for (int k = 0; k < 3; k++) begin
        void'($fscanf(file, "%h", expected));
        actual = peek(word_memory(frame_parity, r, k), word_address(r, k));
        checks++;
        if (actual !== expected) begin
          fail($sformatf("region %0d word %0d: %h, expected %h", r, k, actual, expected));
        end
      end
    end
  endtask

  task automatic load_words(input int count);
    logic [63:0] value;
    for (int r = 0; r < count; r++) begin
      for (int k = 0; k < 3; k++) begin
        void'($fscanf(file, "%h", value));
        poke(word_memory(frame_parity, r, k), word_address(r, k), value);
      end
    end
  endtask

  task automatic check_cleared(input int first_memory, input int last_memory, input int addresses);
    for (int i = first_memory; i <= last_memory; i++) begin
      for (int a = 0; a < addresses; a++) begin
        checks++;
        if (peek(i, a) !== 64'd0) begin
          fail($sformatf("memory %0d address %0d not cleared: %h", i, a, peek(i, a)));
        end
      end
    end
  endtask

  task automatic check_tables();
    int expected;
    for (int k = 0; k < 9; k++) begin
      void'($fscanf(file, "%d", expected));
      checks++;
      if (int'(curve_knots[15*k +: 15]) !== expected) begin
        fail($sformatf("knot %0d: %0d, expected %0d", k, curve_knots[15*k +: 15], expected));
      end
    end
    // gains: 256 until a finished pass becomes active, then the words of the set that the pass read
    for (int r = 0; r < REGIONS; r++) begin
      int row;
      int column;
      int gain;
      logic [63:0] word;
      void'($fscanf(file, "%d", expected));
      row = r / REGION_COLS;
      column = r % REGION_COLS;
      word = peek(2 * int'(u_highlight_seg.closed_set) + row % 2, GAIN_ADDRESS + 4 * (row / 2) + column / 6);
      gain = gains_valid ? int'(word[10 * (column % 6) +: 10]) : 256;
      checks++;
      if (gain !== expected) begin
        fail($sformatf("gain %0d: %0d, expected %0d", r, gain, expected));
      end
    end
  endtask

  initial begin
    string path;
    int a;
    int b;
    int c;
    int d;
    int e;
    if (!$value$plusargs("stimulus=%s", path)) begin
      $display("FAIL no +stimulus file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    apply_reset(4);
    while ($fscanf(file, "%s", command) == 1) begin
      case (command)
        "geometry": begin
          void'($fscanf(file, "%d %d %d %d %d", a, b, c, d, e));
          frame_width = 12'(a);
          frame_height = 12'(b);
          region_width = 9'(c);
          region_height = 9'(d);
          threshold = 14'(e);
        end
        "reset": begin
          void'($fscanf(file, "%d", a));
          apply_reset(a);
        end
        "idle": begin
          void'($fscanf(file, "%d", a));
          cycles(a);
        end
        "start": begin
          frame_start = 1'b1;
          frame_parity = !frame_parity;
          @(negedge clk);
          frame_start = 1'b0;
        end
        "frame": begin
          void'($fscanf(file, "%d %d", a, b));
          drive_frame(a, b);
        end
        "calc": begin
          void'($fscanf(file, "%d", a));
          run_calculator(a);
        end
        "words": begin
          void'($fscanf(file, "%d", a));
          check_words(a);
        end
        "load": begin
          void'($fscanf(file, "%d", a));
          load_words(a);
        end
        "cleared": begin
          void'($fscanf(file, "%d %d", a, b));
          check_cleared(a, b, 256);
        end
        "closed": begin
          check_cleared(2 * int'(frame_parity), 2 * int'(frame_parity) + 1, GAIN_ADDRESS);
        end
        "tables": begin
          check_tables();
        end
        default: begin
          fail($sformatf("unknown command %0s", command));
        end
      endcase
    end
    if (errors == 0 && checks > 0) begin
      $display("PASS statistics REGION_COLS %0d: %0d checks", REGION_COLS, checks);
    end else begin
      $display("FAIL statistics REGION_COLS %0d: %0d errors in %0d checks", REGION_COLS, errors, checks);
    end
    $finish;
  end

endmodule
