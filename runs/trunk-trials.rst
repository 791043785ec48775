trunk-trials: clock trunk pin access laid again on the routed block
===================================================================

Trials of ``flow/trunk.tcl`` on final-4's routed database (``final.odb`` of the closure run
final-4, build of commit a3d5537), each in an OpenROAD session of its own with 8 threads and
its own build folder. They decided what the trunk stage does. Counts come from the rule
report's own check (``flow/rules.py``, through ``flow/trunk_nets.py``) on the stage's
clock-net facts.

Cause
-----

Final-4's rule report lists 928 trunk pieces below M5 beyond pin access on 340 of the 781
trunk nets: 633 on the tree's own nets, 255 on the nets between the balance buffers and the
tree, 25 on the delay nets of the vclk port and 15 on the memory feed nets. 878 lie within
0.5 um of a pin of their net; the median piece goes 0.12 um beyond the access that the
plan's geometry allows (M2 0.082 um along the row, M3 0.151 um across it, M4 0.389 um and
0.151 um).

The global route gives each trunk pin a stack of guides from M1 to M5 in the pin's gcell,
and M5 and M6 elsewhere. The detailed router does not keep to the plan's allowance, for two
reasons read from final-4's database:

- A gcell is 0.57 um square, wider than the allowance: of 914 listed pieces (the 14 pieces
  of two nets whose names the reading script could not resolve are left out), 452 lie wholly
  inside a guide of their own layer, 389 partly and 73 wholly outside.
- The router leaves the guides for a short lower-layer jog rather than two more vias. On
  ``clknet_1_1_1_clk_regs`` the guides hold the stack at the gcell 216.60 to 217.17 um and
  the vertical trunk on M5 in the gcell column 217.74 to 218.31 um. The router reached the
  driver's output pin at x = 217.37 um, outside the stack's gcell, and ran 0.63 um of M4 to
  the trunk's M5 track at x = 217.98 um, where the guides give M6 for that step.

On the balance nets the two cells sit in adjacent rows 1.1 to 1.9 um apart, and the router
joins their pins with M2 in one cell's row beside the other cell, beyond that cell's access.

Trials that stopped
-------------------

- Routing the trunks first, with the other removed nets made special for that route: the
  router stopped with DRT-0218 (guide not connected to design) on 800 special nets. It
  checks the guides of special nets against their pins.
- A plain ``global_route`` for guides in the stage: it routes only nets without wires
  ("Routed nets: 0" before any wire was removed).

Trial 1: trunks and blocking nets routed again
----------------------------------------------

The wires of the 340 failing trunk nets and of 11,719 signal nets with a shape on M2 to M5
or a V1 to V4 cut inside the access windows (each pin's cell grown by the largest reach,
0.389 um by 0.151 um, and each failing piece) were removed and routed again in one detailed
route. Router markers by iteration: 13,558, 887, 423, 2, 0; 39.6 minutes, 27.2 GB peak.

Result: 299 nets with 821 pieces (tree 573, balance 211, delay 20, memory 17). Timing of
mode func on the extracted result against final-4's own stage report: setup at SS +21.7 ps
(final-4 +20.7 ps), hold at SS +8.2 ps (+7.0 ps), hold at FF +1.0 ps (+1.2 ps).

Trial 2: short pairs abutted, trunks alone routed again
-------------------------------------------------------

With the fill removed inside an incremental global route, each failing trunk net of two
cells within 5 um had one cell moved beside the other in the other's row, abutting or up
to three sites away, where the sites were free and a free site stayed next to any padded
cell: 36 cells moved. The moved cells' nets were routed globally again, and the wires of
the 293 trunk nets still failing were removed. The detailed route stopped once with
DRT-1231 on the SE pin of a scan flop next to a moved buffer; the stage removed that cell's
wires and routed again. Markers by iteration: 545, 54, 33, 0; 50.6 minutes, 25.6 GB peak.
``check_placement`` passed after the fill was placed again.

Result: 271 nets with 787 pieces (tree 580, balance 173, delay 19, memory 15).

Decision
--------

The trunk stage of the flow removes fill, abuts the short pairs, removes the wires of the
failing trunks and of the blocking nets (trial 1's windows) and routes once
(``TRUNK_ROUNDS = 1``). Neither trial reaches 0: the router does not keep to an allowance
tighter than its gcell, and it prefers a lower-layer jog outside the guides to two vias. A
second round repeats the same choices, so the stage runs one. What would close the rule is
listed in the README's open items.

Final-5 ran the stage with the blocking nets (791 pieces, runs/final-5.rst). Since that
gained nothing over trial 2, commit d615e31 turned the blockers off (``TRUNK_BLOCKERS = 0``)
and keeps clock nets out of them. Final-6 ran it so on a clean build: 789 pieces, none on
the vclk port net, and 7 on the scan_clk port net, which the stage routed again as a
failing trunk (runs/final-6.rst).
