final-10: the release runs
==========================

Both runs: ``signoff run signoff/catnip_itm.toml --release --out <own folder> -j 7`` in the
clone that built final-10 (runs/final-10.rst), on its build, with the locked limits beside
the clone, at the same time as that commit's ``make signoff`` (``SIGNOFF_THREADS=7``).

Run 1, at d35900a (views of final-10 committed, signoff/pending still holding final-9's
three rows), 32 minutes; its routing check was the last to end (1,900 s). The checks
routing, parasitics and clocks failed only on their pending rows: each of their other
items passed, and the failed item read "nothing fails under the pending row
catnip_itm:CHECK: remove the row". The ``make signoff`` beside it was stopped. Verdict::

    SIGNOFF FAIL catnip_itm (not signed off): 27 passed; failed: routing, parasitics, clocks; not applicable: frozen, antenna, levels, faults

Checks of run 1, as the run printed them:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 66 s
    PASS  bench        16 of 16 items passed, 70 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 103 s
    PASS  crossings    6 of 6 items passed, 144 s
    PASS  placement    4 of 4 items passed, 266 s
    PASS  gatesim      24 of 24 items passed, 404 s
    PASS  lvs          7 of 7 items passed, 419 s
    PASS  power        4 of 4 items passed, 547 s
    PASS  rtl          7 of 7 items passed, 552 s
    PASS  electrical   19 of 19 items passed, 963 s
    FAIL  parasitics   3 of 4 items passed, 964 s
    PASS  corners      14 of 14 items passed, 965 s
    PASS  slack        54 of 54 items passed, 967 s
    PASS  grid         7 of 7 items passed, 989 s
    PASS  mutants      2 of 2 items passed, 1058 s
    PASS  exceptions   3 of 3 items passed, 1276 s
    FAIL  clocks       15 of 16 items passed, 1277 s
    PASS  constrained  26 of 26 items passed, 1277 s
    PASS  sdc          30 of 30 items passed, 1277 s
    PASS  macros       11 of 11 items passed, 1295 s
    PASS  drc          3 of 3 items passed, 1494 s
    PASS  ir           2 of 2 items passed, 1532 s
    FAIL  routing      5 of 6 items passed, 1900 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s

Items of the three checks in run 1 (report.json):

::

    routing | opens | 0 of 56380 signal nets open
    routing | rules | 0 violations
    routing | shorts | 0 shorts
    parasitics | SS | 0 of 56373 loaded nets have no or partial parasitics (unrouted or open?)
    parasitics | TT | 0 of 56373 loaded nets have no or partial parasitics (unrouted or open?)
    parasitics | FF | 0 of 56373 loaded nets have no or partial parasitics (unrouted or open?)
    clocks | slew/func/TT | 32.763 ps (at most 60), rows_data[14]$_DFF_P_/CLK; 0 of 12962 pins over
    clocks | port_skew/func/SS/vclk | 0.02383 ns (at most 0.046295); 0 of 68 port registers over

Figures of run 1: setup +12.6 ps at SS (``u_highlight_seg.flush_first_memory`` to
``flush_wdata[45]``), hold +3.4 ps at SS, +1.7 ps at TT and +0.6 ps at FF (``scan_in[4]``
to ``u_highlight_seg.segment_bin[3][7]`` SI, in every mode), clock skew 58.8 ps, port skew
23.8 ps, clock slew 32.8 ps at TT, power 107.2 mW, IR drop 1.646% on VDD and 2.062% on VSS,
wire 285,037 um, 55,917 placed cells, utilization 54.0%. Power, IR drop and hold at a
memory input rest on the memories' typical-only views and are estimates.

Run 2, at 5145a1c (signoff/pending emptied), 31 minutes; its routing check was the last to
end (1,661 s). Its figures equal run 1's. Verdict::

    SIGNOFF PASS catnip_itm: 30 passed; not applicable: frozen, antenna, levels, faults

Checks of run 2, as the run printed them:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    6 of 6 items passed, 34 s
    PASS  design       14 of 14 items passed, 40 s
    PASS  equiv        6 of 6 items passed, 45 s
    PASS  bench        16 of 16 items passed, 57 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 104 s
    PASS  crossings    6 of 6 items passed, 129 s
    PASS  gatesim      24 of 24 items passed, 366 s
    PASS  lvs          7 of 7 items passed, 397 s
    PASS  rtl          7 of 7 items passed, 533 s
    PASS  placement    4 of 4 items passed, 555 s
    PASS  power        4 of 4 items passed, 770 s
    PASS  grid         7 of 7 items passed, 781 s
    PASS  mutants      2 of 2 items passed, 836 s
    PASS  electrical   19 of 19 items passed, 990 s
    PASS  parasitics   3 of 3 items passed, 992 s
    PASS  corners      14 of 14 items passed, 993 s
    PASS  slack        54 of 54 items passed, 994 s
    PASS  macros       11 of 11 items passed, 1021 s
    PASS  ir           2 of 2 items passed, 1081 s
    PASS  exceptions   3 of 3 items passed, 1255 s
    PASS  constrained  26 of 26 items passed, 1255 s
    PASS  clocks       15 of 15 items passed, 1255 s
    PASS  sdc          30 of 30 items passed, 1255 s
    PASS  drc          3 of 3 items passed, 1288 s
    PASS  routing      5 of 5 items passed, 1661 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s

``make signoff`` at 5145a1c, beside run 2, found every stage up to date and ended::

    passed: signoff scan_flush fourstate rules stage_summary
    MAKE SIGNOFF PASS

Its whole sign-off run (``--record``) ended SIGNOFF PASS; the rule report read 0
violations in reserved M7, clock trunks and padding, with 6,702 M7 shapes judged, 6,568 of
them of vias. runs/signoff.csv is that run's record.
