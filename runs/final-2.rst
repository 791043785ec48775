final-2: ECO with the routed tree balanced, and the whole sign-off run
=====================================================================

Run: the final stage of flow commit b4b7fee (one ECO round, ``flow/final.tcl``) on the
routed database of route-3, run by hand with the Makefile's settings in a build folder of
its own while the sign-off run on final-1 still read the main one, then copied into
``build/catnip_itm``. RTL a2048e6. In the later two-round flow (commit fe236cf) this is
the round ``eco1``.

ECO round on route-3's extracted parasitics: 6 balance buffers for the sink groups more
than 55 ps below the latest sinks (the coefficient memories' clock pins among them); the
video ports' shift-mode budgets added; no setup repair needed; 214 hold endpoints, 221
hold buffers; 445 nets routed again, 0 router markers.

Each mode alone on the extracted parasitics (``flow/stage_summary.py``)::

    mode     corner   WNS ps     TNS ps  hold ps   hold TNS  sinks  ins mean  ins min  ins max  skew ps
    func     ss         68.4        0.0      9.4        0.0  12134     422.2    403.7    467.6     63.9
    func     ff        294.7        0.0     -3.4      -10.3  12134     246.6    234.6    276.4     41.8
    shift    ss        314.2        0.0     -5.9       -5.9  12134     417.6    399.1    463.0     63.9
    shift    ff        515.7        0.0     -3.4      -10.3  12134     242.6    230.6    272.4     41.8
    capture  ss         68.4        0.0      9.4        0.0  12134     422.2    403.7    467.6     63.9
    capture  ff        294.7        0.0     -3.4      -10.3  12134     246.6    234.6    276.4     41.8

    cells 53,127, SLVT 7.2%, utilization 53.4%; final summary: PASS

Skew is 63.9 ps at SS and 41.8 ps at FF over all sinks, within the 80 ps target. The
remaining hold misses at FF are inputs of the coefficient memories, whose clock pins the
round delayed: their new buffers' nets had no wire parasitics while it repaired hold.

Whole sign-off run: ``signoff run signoff/catnip_itm.toml --record --out
build/so-final-2`` (42 minutes). Verdict SIGNOFF FAIL: 20 checks passed; ``rtl`` and
``slack`` open on their pending rows; routing, power, drc, corners, parasitics,
electrical and record failed only because their pending rows had nothing under them
(removed since). Not applicable: frozen, antenna (the kit has no antenna rules), rebuilt,
levels, faults.

=============  ===========================================================================
check          result on final-2
=============  ===========================================================================
slack          setup +68.4 ps (SS), hold +5.0 ps (SS), +4.8 ps (TT), -3.4 ps (FF) on 4 of
               25,005 endpoints, the same in all three modes
clocks         passes; skew 60.6 ps, port skew 32.7 ps, clock slew 37.2 ps
power          103.1 mW at TT on the workload (macros 70.6 mW, clock 9.2 mW)
ir             passes; 20.4 mV (2.92%) on VSS, 1.75% on VDD
drc            passes; 0 markers beyond the kit's stock rules on 168 of 840 windows
lvs            passes; the memories are black boxes taken as their LEF pins
routing        passes; 0 router markers, 282,921 um of wire, 491,518 vias
gatesim        passes; every bench run on both netlists, from three random starts and all ones
equiv          passes (final netlist against the synthesized one, scan_en = 0)
rtl            open: 7,519 of 12,121 flops paired with the RTL (signoff/pending)
coverage       99.7% of lines, 99.5% of branches
mutants        28 of 30 (93.3%) and 17 of 20 in control logic (85%)
=============  ===========================================================================

runs/signoff.csv holds the run's recorded figures. runs/final-2-reports.rst has the
worst paths, the congestion report and the rule report.

Trial final-3: a second ECO round on final-2's own SPEF, run by hand with the same script
(``FINAL_FROM`` set to final-2's database, no balance). It found 16 hold endpoints, added
12 hold buffers and set 30 nets to be routed again. Its detailed route left 105 markers
after the first pass and 86 M1 and M2 spacing markers after the second (15 minutes a pass
on 8 threads while other runs shared the machine), and did not converge, so it was
stopped. The flow keeps one round.
