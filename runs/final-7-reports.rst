final-7: report excerpts
========================

Excerpts of the whole sign-off run of ``make signoff`` on final-7 (commit 3662729,
``build/catnip_itm/signoff_run/report.json``), written out from the report by a short script
that is not part of the project. The routed picture is runs/final.png (M3 to M5 only).

Worst paths by mode and corner
------------------------------

Sign-off's timing, each mode and corner in a session of its own, on the extracted
parasitics. Slack in ps; paths that touch the memories rest on their typical-only views.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - slack (ps)
     - path
   * - func
     - SS
     - setup +7.0
     - ``u_highlight_seg.closed_set$_SDFFE_PP0P_/QN`` to ``u_calculator.global_peak[3]$_SDFFE_PP0P_/D``
   * - func
     - SS
     - hold +16.6
     - ``u_highlight_seg.pixel_bin[5]/QN`` to ``u_highlight_seg.segment_bin[5][0]/D``
   * - func
     - TT
     - setup +257.0
     - ``u_highlight_seg.closed_set$_SDFFE_PP0P_/QN`` to ``u_calculator.global_peak[3]$_SDFFE_PP0P_/D``
   * - func
     - TT
     - hold +13.4
     - ``u_highlight_seg.pixel_bin[4]/QN`` to ``u_highlight_seg.segment_bin[4][0]/D``
   * - func
     - FF
     - setup +366.1
     - ``s_axis_tuser`` to ``u_input_stage.beat_user/D``
   * - func
     - FF
     - hold -5.9
     - ``u_line_buffer.bank[2].u_sram.data_pin[10]/QN`` to ``u_line_buffer.bank[2].u_sram.u_macro/wd_in[10]; 2 of 26687 endpoints miss, by 0.007661 ns in all``
   * - shift
     - SS
     - setup +255.9
     - ``rst_n`` to ``u_calculator.g_gain_slot[5].u_slot_gate.u_icg/ENA``
   * - shift
     - SS
     - hold +16.6
     - ``u_highlight_seg.pixel_bin[5]/QN`` to ``u_highlight_seg.segment_bin[5][0]/D``
   * - shift
     - TT
     - setup +453.1
     - ``rst_n`` to ``u_calculator.g_gain_slot[5].u_slot_gate.u_icg/ENA``
   * - shift
     - TT
     - hold +13.4
     - ``u_highlight_seg.pixel_bin[4]/QN`` to ``u_highlight_seg.segment_bin[4][0]/D``
   * - shift
     - FF
     - setup +563.4
     - ``rst_n`` to ``u_calculator.g_gain_slot[5].u_slot_gate.u_icg/ENA``
   * - shift
     - FF
     - hold -5.9
     - ``u_line_buffer.bank[2].u_sram.data_pin[10]/QN`` to ``u_line_buffer.bank[2].u_sram.u_macro/wd_in[10]; 2 of 26687 endpoints miss, by 0.007661 ns in all``
   * - capture
     - SS
     - setup +7.0
     - ``u_highlight_seg.closed_set$_SDFFE_PP0P_/QN`` to ``u_calculator.global_peak[3]$_SDFFE_PP0P_/D``
   * - capture
     - SS
     - hold +16.6
     - ``u_highlight_seg.pixel_bin[5]/QN`` to ``u_highlight_seg.segment_bin[5][0]/D``
   * - capture
     - TT
     - setup +257.0
     - ``u_highlight_seg.closed_set$_SDFFE_PP0P_/QN`` to ``u_calculator.global_peak[3]$_SDFFE_PP0P_/D``
   * - capture
     - TT
     - hold +13.4
     - ``u_highlight_seg.pixel_bin[4]/QN`` to ``u_highlight_seg.segment_bin[4][0]/D``
   * - capture
     - FF
     - setup +366.1
     - ``s_axis_tuser`` to ``u_input_stage.beat_user/D``
   * - capture
     - FF
     - hold -5.9
     - ``u_line_buffer.bank[2].u_sram.data_pin[10]/QN`` to ``u_line_buffer.bank[2].u_sram.u_macro/wd_in[10]; 2 of 26687 endpoints miss, by 0.007661 ns in all``

Checks
------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  bench        16 of 16 items passed, 107 s
    PASS  coverage     3 of 3 items passed, 186 s
    PASS  mutants      2 of 2 items passed, 321 s
    PASS  gatesim      24 of 24 items passed, 446 s
    PASS  size         2 of 2 items passed, 75 s
    PASS  equiv        6 of 6 items passed, 193 s
    PASS  rtl          7 of 7 items passed, 1213 s
    PASS  structure    6 of 6 items passed, 80 s
    PASS  crossings    6 of 6 items passed, 293 s
    N/A   frozen       0 of 0 items passed, 0 s
    PASS  placement    4 of 4 items passed, 292 s
    PASS  macros       11 of 11 items passed, 1731 s
    PASS  grid         7 of 7 items passed, 540 s
    FAIL  routing      4 of 5 items passed, 3817 s
    N/A   antenna      0 of 0 items passed, 188 s
    PASS  power        4 of 4 items passed, 1546 s
    PASS  ir           2 of 2 items passed, 2357 s
    PASS  drc          3 of 3 items passed, 1773 s
    PASS  lvs          7 of 7 items passed, 789 s
    PASS  corners      14 of 14 items passed, 1811 s
    PASS  parasitics   3 of 3 items passed, 1805 s
    FAIL  slack        51 of 54 items passed, 1811 s
    PASS  clocks       15 of 15 items passed, 2500 s
    FAIL  electrical   16 of 19 items passed, 1806 s
    PASS  sdc          30 of 30 items passed, 2500 s
    PASS  constrained  26 of 26 items passed, 2500 s
    PASS  exceptions   3 of 3 items passed, 2498 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    N/A   levels       0 of 0 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       0 of 0 items passed, 0 s
    N/A   record       0 of 0 items passed, 0 s

clocks
~~~~~~

::

    pass  tree/func: 12975 clock pins
    pass  port_skew/func/SS/vclk: 0.036101 ns (at most 0.046295), u_calculator.histogram[3][12]$_DFF_P_/CLK at 0.4653, mean 0.4292; 0 of 69 port registers over
    pass  slew/func/TT: 33.481 ps (at most 60), frame_height[10]$_SDFF_PP0_/CLK; 0 of 12962 pins over
    pass  port_skew/func/TT/vclk: 0.023242 ns (at most 0.046295), u_calculator.histogram[3][12]$_DFF_P_/CLK at 0.3388, mean 0.3156; 0 of 69 port registers over
    pass  port_skew/func/FF/vclk: 0.016839 ns (at most 0.046295), u_calculator.histogram[3][12]$_DFF_P_/CLK at 0.2679, mean 0.2511; 0 of 69 port registers over
    pass  tree/shift: 12975 clock pins
    pass  port_skew/shift/SS/scan_clk: 0.036102 ns (at most 0.5), u_calculator.histogram[3][12]$_DFF_P_/CLK at 0.4681, mean 0.432; 0 of 69 port registers over
    pass  slew/shift/TT: 33.481 ps (at most 60), frame_height[10]$_SDFF_PP0_/CLK; 0 of 12962 pins over
    pass  port_skew/shift/TT/scan_clk: 0.023242 ns (at most 0.5), u_calculator.histogram[3][12]$_DFF_P_/CLK at 0.3406, mean 0.3174; 0 of 69 port registers over
    pass  port_skew/shift/FF/scan_clk: 0.016839 ns (at most 0.5), u_calculator.histogram[3][12]$_DFF_P_/CLK at 0.2689, mean 0.252; 0 of 69 port registers over
    pass  tree/capture: 12975 clock pins
    pass  port_skew/capture/SS/vclk: 0.036101 ns (at most 0.046295), u_calculator.histogram[3][12]$_DFF_P_/CLK at 0.4653, mean 0.4292; 0 of 69 port registers over
    pass  slew/capture/TT: 33.481 ps (at most 60), frame_height[10]$_SDFF_PP0_/CLK; 0 of 12962 pins over
    pass  port_skew/capture/TT/vclk: 0.023242 ns (at most 0.046295), u_calculator.histogram[3][12]$_DFF_P_/CLK at 0.3388, mean 0.3156; 0 of 69 port registers over
    pass  port_skew/capture/FF/vclk: 0.016839 ns (at most 0.046295), u_calculator.histogram[3][12]$_DFF_P_/CLK at 0.2679, mean 0.2511; 0 of 69 port registers over

ir
~~

::

    pass  drop/VDD: 2.3404 % (at most 3), 16.4 mV at u_calculator.g_gain_slot[3].u_slot_gate.u_icg (215.028, 46.17)
    pass  drop/VSS: 2.2084 % (at most 3), 15.5 mV at clkbuf_6_33_0_clk_regs (232.038, 21.06)
    note: static, with ideal supplies: VDD at the 175 points of power.sources; VSS at the 120 points of power.sources

power
~~~~~

::

    pass  annotated: 100 % (at least 95), of 195673 pins
    pass  total: 106 mW on the run test=workload, mode func, corner TT
    pass  period/vclk: the workload test=workload runs vclk at 0.926 ns, and the mode func signs it off at 0.9259 ns
    pass  period/scan_clk: the workload test=workload runs scan_clk at 10 ns, and the mode func signs it off at 10 ns
    note: activity comes from a run without cell delays, so glitch power is left out
    note: the power of fakeram7_2048x39, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

drc
~~~

::

    pass  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    pass  gds/cells: 0 cells differ between the GDS and the database
    pass  deck: ran 258 rules; markers in /var/cache/catnip-itm/rel7/build/catnip_itm/signoff_run/drc/violations.txt
    note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39, fakeram_256x64
    note: the deck ran on 168 of the die's 840 windows; --seed draws others
    note: 95608 markers lie in 15 rules that stock blocks break too, and are not judged

routing
~~~~~~~

::

    pass  inside: 0 signal nets have a wire or pin wholly outside the die
    pass  opens: 0 of 55425 signal nets open
    fail  rules/Cut_Short/V5: 36 in /var/cache/catnip-itm/rel7/build/catnip_itm/signoff_run/routing/violations.txt: clknet_0_u_calculator.knot_clk at 181.068 45.136 um, clknet_0_u_calculator.knot_clk at 181.068 46.544 um, clknet_0_u_calculator.knot_clk at 181.068 50.320 um and 33 more
    pass  shorts: 0 shorts
    pass  top_layer: 0 nets above M7
    note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

goals
~~~~~

::

    pass  bench_throughput_pct: 100 (at least 100)
    pass  bench_max_latency_cycles: 16112 (at most 16160)
    pass  die_area_um2: 81699 (at most 81700)

placement
~~~~~~~~~

::

    pass  placed: 0 instances are not placed
    pass  inside: 0 cells lie outside the die
    pass  legal: check_placement: clean
    pass  taps: 12.42 um (at most 30), from _48476_ at (162.432, 72.09) to a tap; 0 cells are too far

size
~~~~

::

    pass  mapped: 0 cell types with no Liberty and no [[macro]] entry
    pass  cells: 49861 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
    note: the design has 49861 of the 100000 cells planned

rebuilt
~~~~~~~

::

    pass  views/catnip_itm.lef: equals build/catnip_itm/views/catnip_itm.lef
    pass  views/catnip_itm_ss.lib: 0 entries differ from build/catnip_itm/views/catnip_itm_ss.lib
    pass  views/catnip_itm_ff.lib: 0 entries differ from build/catnip_itm/views/catnip_itm_ff.lib

coverage
~~~~~~~~

::

    pass  pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
    pass  lines: 99.736 % (at least 90), 1509 of 1513 covered; not rtl/catnip_calculator.sv:183, rtl/catnip_calculator.sv:184, rtl/catnip_calculator.sv:416, rtl/catnip_calculator.sv:417; see /var/cache/catnip-itm/rel7/build/catnip_itm/signoff_run/coverage/uncovered.txt
    pass  branches: 99.491 % (at least 90), 586 of 589 covered; not rtl/catnip_calculator.sv:183 (case), rtl/catnip_calculator.sv:416 (if), rtl/catnip_reset_sync.sv:18 (cond_then); see /var/cache/catnip-itm/rel7/build/catnip_itm/signoff_run/coverage/uncovered.txt
    note: 8 points in constant functions, or in code that constants switch off, are not counted

mutants
~~~~~~~

::

    pass  all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent); see /var/cache/catnip-itm/rel7/build/catnip_itm/signoff_run/mutants/mutants.csv
    pass  control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent); see /var/cache/catnip-itm/rel7/build/catnip_itm/signoff_run/mutants/mutants.csv
    note: survivor 16 (all): rtl/catnip_sram_2048x39.sv:22: u_guided_filter.u_coef_buffer.bank[3].u_sram.enable_pin stuck at 1
    note: survivor 23 (all): rtl/catnip_window_clamp.sv:74: bit 2 of a constant inverted in 'select[k]', in the logic of u_guided_filter.u_coef_clamp.selected (Yosys's $memrd_v2, pin ADDR, bit 2 of 3)
    note: survivor 91 (control): rtl/catnip_box5.sv:60: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_guided_filter.u_box_b.pair_valid
    note: survivor 92 (control): rtl/catnip_window_clamp.sv:46: bit 0 of a constant inverted in 'select[k][j] <= top_source == 3'(j);', in the logic of u_guided_filter.u_coef_clamp.select
    note: survivor 99 (control): rtl/catnip_frame_timing.sv:154: u_input_stage.u_frame_timing.window_count[5] inverted (Yosys's $dff, pin Q, bit 5 of 13)

