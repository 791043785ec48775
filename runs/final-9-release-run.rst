final-9: the release run
========================

Run: ``signoff run signoff/catnip_itm.toml --release --out <own folder> -j 7`` in a clean
checkout of commit 5fbc282 (flow, RTL, constraints and the views of run final-9), on the
build of final-9 (runs/final-9.rst), with the locked limits beside the checkout. It ran at
the same time as that commit's ``make signoff`` (``SIGNOFF_THREADS=7``) and took 70
minutes; its routing check was the last to end (4,164 s).

Verdict::

    SIGNOFF FAIL catnip_itm (not signed off): 27 passed; failed: routing, parasitics, clocks; not applicable: frozen, antenna, levels, faults

Checks, as the run printed them:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  size         2 of 2 items passed, 91 s
    PASS  structure    6 of 6 items passed, 104 s
    PASS  design       14 of 14 items passed, 105 s
    PASS  bench        16 of 16 items passed, 121 s
    PASS  coverage     3 of 3 items passed, 191 s
    PASS  equiv        6 of 6 items passed, 247 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    6 of 6 items passed, 383 s
    PASS  placement    4 of 4 items passed, 773 s
    PASS  gatesim      24 of 24 items passed, 922 s
    PASS  lvs          7 of 7 items passed, 1112 s
    PASS  rtl          7 of 7 items passed, 1503 s
    PASS  grid         7 of 7 items passed, 1655 s
    PASS  mutants      2 of 2 items passed, 1698 s
    FAIL  parasitics   0 of 3 items passed, 2267 s
    PASS  electrical   19 of 19 items passed, 2267 s
    PASS  corners      14 of 14 items passed, 2274 s
    PASS  slack        54 of 54 items passed, 2277 s
    PASS  power        4 of 4 items passed, 2281 s
    PASS  macros       11 of 11 items passed, 2325 s
    PASS  exceptions   3 of 3 items passed, 2709 s
    PASS  constrained  26 of 26 items passed, 2710 s
    FAIL  clocks       12 of 15 items passed, 2710 s
    PASS  sdc          30 of 30 items passed, 2710 s
    PASS  drc          3 of 3 items passed, 3265 s
    PASS  ir           2 of 2 items passed, 3325 s
    FAIL  routing      4 of 6 items passed, 4164 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s

Failed items:

::

    fail rules/Lef58EolKeepOut/M5: 3 in routing/violations.txt: clknet_4_7_0_clk_regs at 158.208 180.580 um, clknet_4_7_0_clk_regs at 158.220 180.580 um, clknet_4_7_0_clk_regs at 158.232 180.580 um
    fail rules/Lef58SpacingEndOfLine/M5: 1 in routing/violations.txt: clknet_4_7_0_clk_regs at 158.220 180.580 um
    fail SS: 1 of 56383 loaded nets have no or partial parasitics (unrouted or open?): clknet_6_36_0_clk_regs
    fail TT: 1 of 56383 loaded nets have no or partial parasitics (unrouted or open?): clknet_6_36_0_clk_regs
    fail FF: 1 of 56383 loaded nets have no or partial parasitics (unrouted or open?): clknet_6_36_0_clk_regs
    fail slew/func/TT: 91.102 ps (at most 60), u_input_stage.beat_data[20]$_DFF_P_/CLK; 2 of 12962 pins over
    fail slew/shift/TT: 91.102 ps (at most 60), u_input_stage.beat_data[20]$_DFF_P_/CLK; 2 of 12962 pins over
    fail slew/capture/TT: 91.102 ps (at most 60), u_input_stage.beat_data[20]$_DFF_P_/CLK; 2 of 12962 pins over

Figures (report.json): setup +53.3 ps at SS (func), hold +15.0 ps at SS, +8.4 ps at TT and
+5.1 ps at FF (scan_in[2] to ``u_calculator.histogram[4][10]`` SI), clock skew 60.1 ps,
port skew 25.9 ps, power 107.2 mW at TT (estimate), IR drop 1.65% on VDD and 2.06% on VSS
(estimate), wire 285,185 um, routing 0 opens and 0 shorts in 56,390 signal nets. The three
misses are listed in signoff/pending with their causes as far as they were traced. The
run's report was read in full for the failed items and the figures above; the notes of the
passed checks were read as printed.
