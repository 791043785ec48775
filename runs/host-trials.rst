Where two builds part
=====================

A clean checkout of f953fe8, built with ``make signoff`` on a second machine of the same
kind (15 cores, 47 GB) at the Makefile's thread counts, parted from run final-6 at the
route stage. Its first global route gave 379,742 um against final-6's 379,751 um, and its
hand-off failed hold at FF by 10.0 ps. These trials look for the cause on one machine. Each
trial runs one stage of the flow on a copy of final-6's input database in a build folder of
its own, with the thread count of the Makefile.

Route stage, global route
-------------------------

Trial gr1 ran ``flow/route.tcl`` up to ``write_guides`` on final-6's ``cts.odb`` with 8
threads. Its log equals final-6's route log line for line up to the detailed route: the
same capacity on every layer, 379,751 um of global route, 613 balance buffers and the same
slacks after the repair (``grt_repair_slacks.txt`` is equal byte for byte). On one input the
global route repeats.

The second machine's log differs before the global route starts: its M2 capacity is
1,776,671 against 1,776,669, and its via count after routing 416,992 against 416,988. Capacity
follows the cells' pin and obstruction shapes, so its ``cts.odb`` differed from final-6's in
the cells' places or orientations. The global route only repeated a difference that came from
an earlier stage.

Placement
---------

Seven trials ran ``flow/place.tcl`` on final-6's ``pdn.odb`` with 4 threads, and each
placed DEF was compared line by line with the others and with final-6's:

=======  ==========================================  ==============================  =======================
trial    how it ran                                  cells that differ               HPWL after legalisation
=======  ==========================================  ==============================  =======================
pl1      as the Makefile runs it                     1 against final-6               239,492.4 um
pl2      as the Makefile runs it                     3 against final-6, 2 against    239,492.0 um
                                                     pl1
pl3      ``setarch -R`` (no address randomisation)   2 against final-6, 1 against    239,492.5 um
                                                     pl1
pl4      as pl3                                      0 against pl3                   239,492.5 um
pl5      as pl3, with a 20 kB variable added to the  2 against pl3                   239,492.0 um
         environment
pl6      ``optimize_mirroring`` left out             (none of them mirrored)         242,969.8 um
pl7      as pl6, with the 20 kB variable added       0 against pl6                   242,969.8 um
=======  ==========================================  ==============================  =======================

Every difference is the orientation of one cell at the same place (for example
``_76805_``, a NAND2x1, is FN in pl1 to pl4 and N in final-6 and pl5). The cells and
their places agree. So ``optimize_mirroring``, which flips cells where the flip shortens
their nets, chooses among flips of equal gain in an order that follows memory addresses:
two runs without address randomisation and with the same environment repeat, and a change
of the environment's size alone changes the result. Without ``optimize_mirroring`` two runs
with different environments repeat exactly (pl6 and pl7). Its 1.4% of wire length buys no
timing: the placed block's setup is +10.4 ps without it (pl6) and +10.2 ps with it (pl1).

The flow leaves ``optimize_mirroring`` out of the placement and tree stages. The change
goes into the release build of 1.1.

What stays host-dependent
-------------------------

- Only placement and the route stage's global route were repeated here. The tree stage,
  the detailed route and the ECO were not run twice on one input, so a dependence of the
  same kind in them is neither shown nor ruled out.
- A second machine was not available to these trials. The machines of this kind may differ
  in processor model; a tool whose floating-point results follow the processor's
  instruction set would part two builds in the same way, and is not ruled out.
- The hand-off views are those of the release build. ``rebuilt`` in the whole sign-off run
  compares a rebuild with them at 1%; the rebuild of f953fe8 elsewhere missed it on two
  clock pins' capacitance and on the ``s_axis_tdata[11]`` arcs, once its layout had parted.
