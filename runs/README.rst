Runs
====

Each run that decided something has a record beside this file. Timing is at SS (0.63 V,
100 C) with 5% derates and 30 ps setup uncertainty, ideal clocks until a clock tree
exists. WNS and TNS are for mode func; shift has over 160 ps of slack in every run. From the clock
tree on, hold is given at SS and FF and the cell count includes tree and hold buffers.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - placed cells
     - cell area (um2)
     - die (um)
   * - place-0
     - before 024e183
     - placement
     - -51.8
     - -410.5
     - not run
     - not run
     - not run
     - 68,314
     - 11,588
     - 361.6 x 242.5
   * - synth-trials
     - between 09ec71b and 116fdfd
     - placement
     - +45.6 (adopted setting)
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
     - not recorded
   * - place-1
     - 116fdfd
     - placement
     - +6.4
     - 0
     - not run
     - not run
     - not run
     - 51,063
     - 8,909
     - 349.9 x 235.4
   * - place-2
     - 4f8d843
     - placement
     - -44.3
     - -1,754.9
     - not run
     - not run
     - not run
     - 50,111
     - 8,578
     - 347.1 x 235.4
   * - place-3
     - 711ace6
     - placement
     - -15.6
     - -123.8
     - not run
     - not run
     - not run
     - 49,858
     - 8,556
     - 346.9 x 235.4
   * - place-4
     - a2048e6
     - placement
     - +71.7
     - 0
     - not run
     - not run
     - not run
     - 49,958
     - 8,574
     - 347.0 x 235.4
   * - cts-1
     - a2048e6
     - clock tree
     - +27.1
     - 0
     - +7.9 SS, +3.6 FF
     - not run
     - not run
     - 52,641
     - 8,931
     - 347.0 x 235.4
   * - route-1
     - a2048e6
     - detailed route, stopped at fill
     - -3.5 (global route)
     - not recorded
     - +5.1 SS, +0.3 FF (global route)
     - 0
     - 0 router markers
     - 52,643
     - not recorded
     - 347.0 x 235.4
   * - route-2
     - a2048e6
     - routed and filled (tree of cts-1)
     - +30.8 (extracted)
     - 0
     - -7.5 SS, -8.6 FF (extracted)
     - 0
     - 0 router markers
     - 52,643
     - not recorded
     - 347.0 x 235.4
   * - cts-2
     - a2048e6
     - clock tree (balanced)
     - +49.4
     - 0
     - +5.5 SS, +2.9 FF
     - not run
     - not run
     - 52,899
     - 8,977
     - 347.0 x 235.4
   * - route-3, final-1
     - a2048e6
     - routed, one ECO round
     - +68.3 (extracted)
     - 0
     - +3.9 SS, -2.8 FF; shift -12.4 SS
     - 0
     - 0 router markers
     - 53,022
     - 8,990
     - 347.0 x 235.4
   * - final-2
     - a2048e6
     - ECO with tree balance; whole sign-off run
     - +68.4 (sign-off)
     - 0
     - +5.0 SS, -3.4 FF on 4 endpoints (sign-off)
     - 0
     - 0 router markers, 0 DRC markers
     - 53,127
     - 9,001
     - 347.0 x 235.4
   * - eco-trials
     - a2048e6
     - trials on route-3's and cts-2's databases: extraction against the global-route
       estimate, hold repair with changed nets estimated, balance at global route
     - not recorded
     - not recorded
     - -27.6 FF extracted against -0.4 FF estimated (flow's constraints)
     - 0
     - not run
     - not recorded
     - not recorded
     - 347.0 x 235.4
   * - ir-grid-trial
     - a2048e6
     - IR analysis of final-2's cells and of a placement, old and trial grid; global
       route only
     - +71.7 (placement)
     - 0
     - not run
     - 0
     - not run
     - not recorded
     - not recorded
     - 347.0 x 235.4
   * - final-4
     - 112e005
     - clean checkout to GDS, ECO, views, make signoff (SIGNOFF PASS)
     - +20.7 (sign-off)
     - 0
     - +7.0 SS, +7.0 TT, +1.2 FF (sign-off)
     - 0
     - 0 router markers, 0 DRC markers
     - 55,103
     - 9,398
     - 347.0 x 235.4
   * - final-5
     - 112e005
     - final-4's build with the grid and trunk stages, views, make signoff (SIGNOFF PASS)
     - +22.4 (sign-off)
     - 0
     - +7.7 SS, +7.1 TT, +1.1 FF (sign-off)
     - 0
     - 0 router markers, 0 DRC markers
     - 55,103
     - 9,398
     - 347.0 x 235.4
   * - final-6
     - 112e005
     - clean checkout of a60568f to GDS, trunk stage without blockers, views, make signoff (SIGNOFF PASS)
     - +20.6 (sign-off)
     - 0
     - +8.1 SS, +8.0 TT, +0.8 FF (sign-off)
     - 0
     - 0 router markers, 0 DRC markers
     - 55,103
     - 9,398
     - 347.0 x 235.4
   * - final-7
     - 112e005
     - clean checkout to GDS with the trunk pre-route, views, make signoff (SIGNOFF FAIL: routing, slack, electrical)
     - +7.0 (sign-off)
     - 0
     - +16.6 SS, +13.4 TT, -5.9 FF on 2 endpoints (sign-off)
     - 0
     - 0 router markers, 0 DRC markers; 36 V5 cut shorts (sign-off routing)
     - 54,963
     - 9,385
     - 347.0 x 235.4
   * - final-8
     - 112e005
     - clean checkout to GDS with the closing ECO, views, make signoff and release run (SIGNOFF PASS)
     - +5.3 (sign-off)
     - 0
     - +16.7 SS, +13.6 TT, +0.9 FF (sign-off)
     - 0
     - 0 router markers, 0 DRC markers, routing check passes
     - 54,967
     - 9,386
     - 347.0 x 235.4
   * - final-9
     - 4711fc7
     - clean checkout to GDS with the RTL after the freeze, closing ECO at c687853, views, make signoff and release run (SIGNOFF FAIL: routing, parasitics, clocks)
     - +53.3 (sign-off)
     - 0
     - +15.0 SS, +8.4 TT, +5.1 FF (sign-off)
     - 0
     - 0 router markers; 4 M5 end-of-line markers on one trunk net (sign-off routing)
     - 55,927
     - 9,480
     - 347.0 x 235.4
   * - final-10
     - 4711fc7
     - clean checkout to GDS with the trunk planner and balance fixes (flow at e6d5be4), views, make signoff and release run at 5145a1c (SIGNOFF PASS)
     - +12.6 (sign-off)
     - 0
     - +3.4 SS, +1.7 TT, +0.6 FF (sign-off)
     - 0
     - 0 router markers, 0 DRC markers, routing and parasitics checks pass
     - 55,917
     - 9,479
     - 347.0 x 235.4

Placed cells exclude taps (9,183 to 9,847). Records: place-0.rst, synth-trials.rst, synth-size.rst,
place-1.rst, place-2.rst, place-3.rst, place-4.rst, cts-1.rst, route-1.rst, route-2.rst, cts-2.rst,
route-3.rst, final-2.rst, final-2-reports.rst, eco-trials.rst, ir-grid-trial.rst,
rtl-names.rst, final-4.rst, final-4-reports.rst, release-1.0.rst (the release run's verdict),
grid-eco.rst, trunk-trials.rst, final-5.rst, final-5-reports.rst, final-6.rst,
final-6-reports.rst, host-trials.rst (where two builds part: trials gr1 and pl1 to pl7),
hold-trials.rst (hold-diag, scan-restitch, cts1, eco-margin-10), trunk-preroute.rst (trial
dr1), final-7.rst, final-7-reports.rst, ir-trace.rst (final-6 against final-7), final-8.rst,
final-8-reports.rst, release-1.1.rst, final-9.rst, final-9-release-run.rst, final-10.rst
and final-10-release-run.rst. The layout picture place.png is from place-4, final.png (M3
to M5) from final-10; signoff.csv holds the figures of the whole sign-off run of ``make
signoff`` on final-10. From route-2 on, timing is on
the extracted parasitics, each mode and corner in a session of its own.

Function checks in the whole sign-off run on final-6 (commit 11d9a49, RTL 112e005):

=========  =====================================================================
check      result
=========  =====================================================================
bench      12 runs pass; latency 16,112 cycles at P = 4000; throughput 100%
gatesim    every run passes on the synthesized and the routed netlist, from three
           random starts and all ones
coverage   passes: 99.7% of lines, 99.5% of branches
mutants    passes: 28 of 30 caught, 17 of 20 in control logic (bars 85% and 70%)
=========  =====================================================================

The five survivors that remain are shown equivalent by ``tests/equiv/prove.py``
(doc/verification.rst).
