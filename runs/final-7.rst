final-7: the release build of 1.1, from a clean checkout
=========================================================

Run: a fresh clone of the repository with an empty build folder, on this machine (15 cores,
47 GB), with the Makefile's thread counts (``THREADS`` 4 up to placement,
``POST_PLACE_THREADS`` 8 after it). ``make cts`` ran at commit 30341ec. The clone was then
brought to 3dca7b2, whose changes touch only the route stage's inputs (the trunk
pre-route's planner and its tests), and ``make signoff`` built the route stage and the ECO;
the stamps kept placement and the tree as built. The final stage stopped once after its
ECO route (DPL-0033, see below); commit aea48d6 fixed the order of two steps in
``flow/final.tcl`` and the final stage ran again from the routed database. ``make views``
then ran, the views were committed, and ``make signoff SIGNOFF_FLAGS=--release`` found every
stage up to date and ran the whole sign-off run with the release bars and the project's own
checks. RTL: the frozen RTL (a2048e6) with the change listed in the plan's "RTL freeze"
section (112e005), as in final-6.

What changed since final-6, and why:

- Power grid: ``flow/pdn.tcl`` lays the grid stage's M7 pattern (a VSS and VDD pair and a
  second VSS strap in every band period); the grid stage is gone.
- Placement and tree: no ``optimize_mirroring``, whose flips follow memory addresses
  (runs/host-trials.rst).
- Scan: the chains are stitched again by clock leaf after the tree (runs/hold-trials.rst).
- Hold: ``repair_hold_fully`` in every stage that repairs hold; margins 5 ps (tree), 10 ps
  (global route) and 8 ps (ECO); a stage stops on any endpoint below 0 ps.
- Trunks: the route stage lays every clock trunk before the detailed route and holds it as
  special wiring (runs/trunk-preroute.rst); the trunk stage is gone, and the ECO's database
  is the hand-off.

Stages
------

=================  =========================================================================
stage              result
=================  =========================================================================
placement          7 minutes; func +10.4 ps at SS with ideal clocks, as trial pl6; HPWL
                   242,969.8 um
clock tree         23 minutes; 1,613 tree cells (574 balance buffers); chains stitched by
                   leaf: 6,792 of the shift hops crossed leaves before, 1,112 after, 24 hop
                   cells without a load removed; 1,134 hold delay cells (final-6: 1,729).
                   On the placement estimate: func +35.2 ps at SS, hold +7.3 ps SS and
                   +3.9 ps FF, skew 51.8 ps SS and 53.0 ps FF
route              global route 375,569 um; 72 balance buffers; setup repair 3 buffers;
                   hold repair at 10 ps margin, 532 endpoints; 815 trunk nets laid (2,658
                   pins; M2 116.4 um, M3 74.4 um, M4 239.2 um, M5 5,747.6 um, M6 5,581.5 um;
                   1 landing at its allowance; checker PASS) in 214 s; global route around
                   them 362,811 um, no overflow; detailed route 1 h 00 min at 8 threads,
                   27.6 GB at its peak, violations by pass 13,171, 1,172, 466, 3, 0;
                   1,670 hold delay cells in the routed block (final-6: 1,823)
route, extracted   setup +7.1 ps at SS, hold -20.8 ps at SS and -13.9 ps at FF
                   (``reports/final_input_slacks.txt``, both corners in one session)
final ECO          211 hold endpoints below the margin; hold repaired from -20.8 to +8.0 ps on the ECO's
                   own timing with no endpoint left for a delay cell of its own; 200 delay
                   cells added (1,870 in the hand-off); no setup repair needed; 1,999 nets
                   routed again; violations by pass 1,768, 178, 65, 9, 9, 0, 50.5 minutes,
                   28.7 GB at its peak; no DRT-1231. The trunks were held as special wiring
                   during the route and released after it with their shapes unchanged
hand-off           54,963 cells (9,183 taps besides), 6.7% SLVT, 9,385.3 um2 of cells, 53.9%
                   utilization; the rule report on ``final.odb``: reserved M7, clock trunks
                   and padding pass, 0 violations in each class
=================  =========================================================================

The final stage's first run stopped after its ECO route: ``check_placement`` failed with
DPL-0033 (blocked layers) on the 16 clock gates, whose M2 clock pins lie under the
obstructions that hold their trunks. The route stage releases the trunks before its own
placement check, the final stage did not. Commit aea48d6 moved the release before the
check, and the stage ran again from the same routed database with the same result up to
that point (211 endpoints, 1,999 nets, the same violations by pass).

Times on this machine: synthesis to placement 12 minutes, the tree stage 23 and its timing
4, the route stage 93 (15 of them held while trial dr1's detailed route finished, so that
two detailed routes never shared the memory), extraction 1, the final stage 58 (its first
run 59 more), extraction, GDS and picture 4, views 5.

Whole sign-off run
------------------

``make signoff`` at 3662729 found every stage up to date and ran the whole sign-off run
(``-j 14``, 64 minutes; its routing check alone took 3,817 s) and the project's own checks.
Verdict::

    SIGNOFF FAIL catnip_itm (not signed off): 26 passed; failed: routing, slack, electrical;
    not applicable: frozen, antenna, levels, faults, record

The three failures, with their causes as far as they were traced:

- ``slack``: hold at FF -5.9 ps in every mode, 2 of 26,687 endpoints, the memory input
  ``u_line_buffer.bank[2].u_sram.u_macro/wd_in[10]`` from ``data_pin[10]``. The ECO read
  +8.0 ps there on its own estimate. Hold at SS is +16.6 ps and at TT +13.4 ps. Setup is
  +7.0 ps at SS (``u_highlight_seg.closed_set`` to ``u_calculator.global_peak[3]``),
  +257.0 ps at TT and +366.1 ps at FF.
- ``electrical``: slew at SS 0.3596 ns at
  ``u_guided_filter.u_carry_delay.line.stage[23][13]`` ``SI`` and 0.323 ns at
  ``u_guided_filter.u_coef_buffer.bank[1].u_sram.enable_pin`` ``SI``, against 0.32 ns. Their
  drivers, the previous flops of their chains after the stitching by leaf, stand 179.2 um
  and 181.7 um away and drive the hop unbuffered; the tree stage repairs no slew after the
  stitching.
- ``routing``: 36 cut shorts on V5, all on laid clock trunks (the first at
  ``clknet_0_u_calculator.knot_clk``, 181.068 um, 45.136 um). The pre-route's checker, the
  detailed router and the kit's deck (``drc`` passes) did not report them. Which shape each
  cut touches was not looked up.

Other figures: skew and port skew pass (port skew 36.1 ps at SS, at most 46.3 ps), clock
slew 33.5 ps at TT; IR drop 2.34% (16.4 mV) on VDD and 2.21% (15.5 mV) on VSS, within the
3% limit and over the plan's 2% aim (final-6: 1.925% and 1.906%; the worst instances are
now a clock gate and a clock buffer; not traced); power 106.0 mW; DRC 0 markers beyond the
95,608 stock ones on 168 of 840 windows; LVS, rtl, equiv, gatesim, bench (12 runs),
coverage (99.7% of lines, 99.5% of branches) and mutants (28 of 30, 17 of 20) pass;
``rebuilt`` passes; 54,963 placed cells; wire 284,856 um and 506,182 vias.

runs/final-7-reports.rst gives the worst path of every mode and corner and the items of
the checks.

The project's own checks in the same ``make signoff``: the scan flush through all eight
chains of ``final.odb`` passes, the four-state check passes, the rule report passes (0 in
each class), and the stage summary passes on skew, SLVT share and utilization. The verdict
line is ``MAKE SIGNOFF FAIL: signoff``. The stage summary, each mode and corner in a session
of its own on ``final.spef``::

    mode     corner   WNS ps     TNS ps  hold ps   hold TNS  sinks  ins mean  ins min  ins max  skew ps
    func     ss          7.0        0.0     16.6        0.0  12975     457.7    431.3    501.8     70.4
    func     ff        299.4        0.0     -5.9       -7.7  12975     267.5    254.0    292.6     38.6
    shift    ss        255.9        0.0     16.6        0.0  12975     461.0    434.6    505.0     70.4
    shift    ff        563.4        0.0     -5.9       -7.7  12975     268.2    254.6    293.3     38.6
    capture  ss          7.0        0.0     16.6        0.0  12975     457.7    431.3    501.8     70.4
    capture  ff        299.4        0.0     -5.9       -7.7  12975     267.5    254.0    292.6     38.6

       cells  SLVT %   cell um2  macro um2   core um2  utilization %
       54963     6.7     9385.3    33291.8    79201.1           53.9
    final summary of skew, SLVT share and utilization (timing shown, not judged): PASS

The flow's own timing on the extracted parasitics reads the same -5.9 ps at FF as sign-off,
so the gap lies between the ECO's estimate (+8.0 ps, new nets estimated from their global
route) and the extracted block, not between the flow and sign-off. Skew over all 12,975
sinks is 70.4 ps at SS and 38.6 ps at FF (final-6: 66.9 and 44.1 ps).
