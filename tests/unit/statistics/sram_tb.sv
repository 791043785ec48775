module sram_tb;

  logic        clk = 1'b0;
  logic        chip_enable = 1'b0;
  logic        write_enable = 1'b0;
  logic [7:0]  address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] read_data;
  logic [63:0] reference [256];
  logic [63:0] expected [5];
  logic        expect_valid [5];
  int          errors = 0;
  int          reads = 0;

  catnip_sram_256x64 dut (
    .clk(clk),
    .chip_enable(chip_enable),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

  always #5 clk = !clk;

  // read_data must hold the word read three edges earlier
  always @(posedge clk) begin
    #1;
    if (expect_valid[4]) begin
      reads++;
      if (read_data !== expected[4]) begin
        $display("sram: read gave %h, expected %h", read_data, expected[4]);
        errors++;
      end
    end
  end

  always @(posedge clk) begin
    expect_valid[1] <= expect_valid[0];
    expect_valid[2] <= expect_valid[1];
    expect_valid[3] <= expect_valid[2];
    expect_valid[4] <= expect_valid[3];
    expected[1] <= expected[0];
    expected[2] <= expected[1];
    expected[3] <= expected[2];
    expected[4] <= expected[3];
  end

  initial begin
    logic [7:0] a;
    for (int i = 0; i < 5; i++) begin
      expect_valid[i] = 1'b0;
    end
    // fill every word
    for (int i = 0; i < 256; i++) begin
      @(negedge clk);
      chip_enable = 1'b1;
      write_enable = 1'b1;
      address = 8'(i);
      write_data = {$urandom, $urandom};
      reference[i] = write_data;
    end
    // random mix, including a read two cycles after a write to the same word
    for (int i = 0; i < 5000; i++) begin
      @(negedge clk);
      a = 8'($urandom_range(0, 7));
      chip_enable = $urandom_range(0, 3) != 0;
      write_enable = $urandom_range(0, 1);
      address = a;
      write_data = {$urandom, $urandom};
      expect_valid[0] = chip_enable && !write_enable;
      expected[0] = reference[a];
      if (chip_enable && write_enable) begin
        reference[a] = write_data;
      end
    end
    @(negedge clk);
    chip_enable = 1'b0;
    expect_valid[0] = 1'b0;
    repeat (5) @(negedge clk);
    if (errors == 0 && reads > 1000) begin
      $display("PASS sram (%0d reads)", reads);
    end else begin
      $display("FAIL sram: %0d errors in %0d reads", errors, reads);
    end
    $finish;
  end

endmodule
