Hold trials for release 1.1
===========================

The rebuild of f953fe8 on a second machine missed hold at sign-off: -5.7 ps at SS and TT
and -10.0 ps at FF in every mode. Its worst path is a direct scan connection,
``u_highlight_seg.read_data[207]`` ``QN`` to ``u_highlight_seg.segment_bin[1][8]`` ``SI``,
whose capture clock arrives 49 ps after its launch clock at FF. Its final ECO had stopped
on that endpoint with RSZ-0064 at -2.5 ps on its own estimate, and the stage went on; the
trunk stage then moved 37 cells and routed 299 clock nets again with no timing after it.
These trials find the cause and judge the fix. Each ran in a build folder of its own from
final-6's databases.

The worst hold endpoints of final-6
-----------------------------------

Trial hold-diag timed final-6's hand-off database (``trunk.odb`` with its SPEF) in mode
func at FF alone and listed every hold endpoint below +15 ps. Of the 453 endpoints below
+8 ps, 298 are scan inputs (``SI``), 99 data inputs and 56 memory inputs. The worst scan
inputs are driven straight from the ``QN`` of the previous flop in the chain, and their
capture clocks arrive 35 to 60 ps after their launch clocks: the two flops hang on
different clock leaves. The worst, +0.79 ps, joins line-buffer bank 2 to bank 0 with 59 ps
between the two clocks.

The chains are stitched by location after global placement, before the tree exists.
Counted on final-6's tree (trial scan-hops), 7,071 of the 12,954 shift hops join flops on
different clock leaf nets.

Chains stitched again by leaf
-----------------------------

``restitch_by_leaf`` (``flow/scan.tcl``) orders each chain's flops so that the flops of
one leaf follow each other, keeping each chain's flops and its two ends.

========================  =============================  ====================================
trial                     input                          result
========================  =============================  ====================================
scan-restitch             final-6's ``cts.odb``          1,120 hops across leaves (7,071
                                                         before); 729 delay cells that drove
                                                         only an old hop removed; chain wire
                                                         32.9 mm against 42.9 mm (Manhattan,
                                                         flop to flop); scan flush PASS
                                                         (eight chains, 5,055 shift cycles)
cts1                      final-6's ``place.odb``,       1,156 hold delay cells against 1,729;
                          the tree stage with the        1,077 endpoints below the margin
                          stitching by leaf and          before repair against 1,778; after
                          ``repair_hold_fully``          the stage, hold +7.6 ps at SS and
                                                         +3.7 ps at FF, setup +24.5 ps at SS
                                                         against +34.3 ps in final-6 (all on
                                                         the placement estimate)
========================  =============================  ====================================

Setup after the tree fell by 9.8 ps at SS in cts1. Its cause was not traced; the chain
wire is shorter, so it is not the scan hops' wire. The route stage repairs setup where it
misses, and the release run gives the routed figure.

The ECO's margin
----------------

Trial eco-margin-10 ran ``flow/final.tcl`` with ``ECO_HOLD_MARGIN_PS = 10`` on final-6's
routed database and SPEF, with its detailed route left out, so that only the repair's cost
shows. Hold before the round: -13.4 ps at SS and -16.2 ps at FF, 1,538 endpoints below
10 ps. The repair reached +10.0 ps at both corners and added 1,370 ``HB4xp67`` cells
(``repair_timing`` reported 123 insertions), and the round marked 14,242 nets to be routed
again. At 5 ps final-6's ECO added 201 cells and routed 2,603 nets again.

On final-4, whose hand-off was the ECO's database, sign-off read hold at FF 3.8 ps below
the ECO's own estimate (+1.2 against +5.0 ps). The flow therefore repairs with a margin of
10 ps at global route, where the delay cells are routed with everything else, and 8 ps in
the ECO. ``repair_hold_fully`` stops any stage that leaves an endpoint below 0 ps.
