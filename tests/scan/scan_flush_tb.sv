`timescale 1ns / 1ps

module scan_flush_tb;

  // chain lengths and inversions of the netlist under test, written by scan_flush.py
  `include "chains.svh"

  localparam int CHAINS = 8;
  localparam int HALF_PERIOD_NS = 5;

  logic        vclk;
  logic        scan_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [23:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tuser;
  logic        m_axis_tlast;

  catnip_itm dut (
    .vclk(vclk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(24'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast)
  );

  function automatic int chain_length(int chain);
    return CHAIN_LENGTHS[chain * 16 +: 16];
  endfunction

  // first segment: a walking one at a cycle of its own in each chain, so crossed chains differ;
  // second segment: alternating values, so every stage passes both values and both transitions
  function automatic logic pattern_bit(int chain, int cycle, int segment);
    if (cycle < segment) begin
      return cycle == 1 + 8 * chain;
    end
    if (cycle < 2 * segment) begin
      return (cycle + chain) % 2 == 1;
    end
    return 1'b0;
  endfunction

  int longest;
  int segment;
  int total_cycles;
  int length;
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int measured [CHAINS];
  int failures;
  logic expected;
  logic observed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length(chain) > longest) begin
        longest = chain_length(chain);
      end
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      measured[chain] = -1;
    end
    segment = longest + PATTERN_MARGIN;
    total_cycles = 2 * segment + longest + PATTERN_MARGIN;

    // shift mode: the clock mux selects scan_clk, the clock gates pass it
    vclk = 1'b0;
    scan_clk = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    #(HALF_PERIOD_NS);

    // scan_out before edge t carries scan_in of edge t - length, inverted when the chain's inversions are odd
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle, segment);
      end
      #(HALF_PERIOD_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = chain_length(chain);
        observed = scan_out[chain] ^ CHAIN_INVERTS[chain];
        // the last one out before the alternating segment is the walking one; earlier ones are the flops' initial state
        if (cycle < segment && observed === 1'b1) begin
          measured[chain] = cycle - (1 + 8 * chain);
        end
        if (cycle >= length) begin
          expected = pattern_bit(chain, cycle - length, segment);
          if (observed !== 1'b0 && observed !== 1'b1) begin
            if (unknowns[chain] < 3) begin
              $display("chain %0d cycle %0d: scan_out unknown", chain, cycle);
            end
            unknowns[chain]++;
          end else if (observed !== expected) begin
            if (mismatches[chain] < 3) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected ^ CHAIN_INVERTS[chain]);
            end
            mismatches[chain]++;
          end
        end
      end
      scan_clk = 1'b1;
      #(HALF_PERIOD_NS);
      scan_clk = 1'b0;
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, inverting %0d, walking one after %0d cycles, %0d mismatches, %0d unknown",
               chain, chain_length(chain), CHAIN_INVERTS[chain], measured[chain], mismatches[chain], unknowns[chain]);
      if (mismatches[chain] != 0 || unknowns[chain] != 0 || measured[chain] != chain_length(chain)) begin
        failures++;
      end
    end
    $display("pattern: walking one and alternating, %0d cycles each, %0d shift cycles", segment, total_cycles);
    if (failures == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL: %0d chains", failures);
    end
    $finish;
  end

endmodule
