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
