grid-eco: the stronger grid added to the routed block
=====================================================

Run: ``flow/grid_eco.tcl`` on final-4's routed database (``final.odb`` of the closure run
final-4, build of commit a3d5537), 2 threads, then ``flow/ir_estimate.tcl`` (static drop
from the bump sources of ``signoff/catnip_itm.bumps.toml`` at 0.7 V, with each instance's
power from the power table of final-4's sign-off run and 3 mW for each 2048x39 memory and
1 mW for each 256x64 memory, 105.83 mW in all). No routing ran in this study. The grid
stage of the flow (``make grid``) runs the same script on the final stage's database.

Cause
-----

The worst VSS instance of final-4 is ``clkbuf_leaf_454_clk_regs`` at (248.670, 4.860) um,
at the south edge in the channel between the statistics memories, up to 42 um from a VSS
bump (runs/ir-grid-trial.rst gives the path of the drop). The flow's grid has one VSS and
VDD pair of M7 straps in every second band period.

Fix
---

The missing M7 straps of the trial grid of runs/ir-grid-trial.rst: a VSS and VDD pair in
each band period that the grid leaves empty, and a second VSS strap east of the pair in
every period, with V6 vias to the M6 straps (cut pitch 0.34 x 0.08 um, as
``flow/pdn.tcl`` connects M6 to M7) and V7 vias to the M8 straps. pdngen builds them as a
grid of its own, since it takes the existing supply wires as fixed shapes. It also fitted
221 single-column V6 vias into gaps of the existing via arrays; the script removes every
added via that is not on a new strap. The reserved M7 bands stay empty (the same check as
``flow/pdn.tcl``). M5, M6, M8 and M9 stay as they are, and no cell moves.

Added: 83 M7 straps, 3,569 V6 vias and 729 V7 vias. The VSS strap of the pattern at
x = 344.564 um is not laid, since no M6 or M8 VSS shape lies there; the new VSS straps at
x = 336.1 and 341.2 um get no V7 via, since the M8 VSS rows end at 333.556 um.
``check_power_grid`` passes on both nets.

Results
-------

======================================================  ===================  ===================
database                                                VDD worst            VSS worst
======================================================  ===================  ===================
final-4 as routed                                       14.46 mV (2.066%)    20.74 mV (2.963%)
final-4 with the added M7 straps (the grid stage)       13.46 mV (1.923%)    13.33 mV (1.904%)
final-4, grid rebuilt with only M8 and M9 centred       14.52 mV (2.075%)    21.08 mV (3.012%)
  on the bump lines (second part of the trial grid)
final-4, grid rebuilt with the trial's M7 pattern       13.46 mV (1.923%)    13.33 mV (1.905%)
final-4, grid rebuilt with both parts (trial grid)      13.52 mV (1.931%)    13.37 mV (1.910%)
======================================================  ===================  ===================

The first row matches final-4's sign-off ir check (2.07% and 2.97%). The rebuilt rows use
``pdngen -ripup`` and the whole grid again in a scratch session; rebuilt with the flow's
own settings it reproduced final-4's grid shape for shape (164,021 shapes). Centring M8 and
M9 adds nothing here: it loses the east VDD M9 strap (13 VDD M9 straps instead of 14) and
moves the M8 rows 0.8 um further from the south edge, so the grid stage leaves M8 and M9
alone. The worst instances stay the same in every case: ``delaybuf_9_vclk`` at
(209.682, 46.170) um for VDD and ``clkbuf_leaf_454_clk_regs`` for VSS. The margin below
the plan's 2% aim is 0.08% on VDD and 0.10% on VSS on this estimate.

Signal nets
-----------

Five signal nets have M7 jogs on the new straps: ``net1124``, ``net3743``, ``net3744``,
``u_guided_filter.u_coef_buffer.bank[0].u_sram.data_in[27]`` and
``u_line_buffer.bank[1].u_sram.data_in[26]``. The grid stage lists them, and the trunk
stage routes them again. The other 7 signal nets on M7 lie 0.124 um or more from a new
strap. No signal shape on M6 or M8 and no V6 cut comes within spacing of a new V6 or V7
via. The router's own check (``drt::check_drc`` in tiles, no routing) found 12 new markers,
all M7 shorts or spacings between those 5 nets and the straps.

The kit's deck on six windows of the streamed GDS found no new rule class; new markers fall
only in V6.M7.AUX.2 and V7.M8.AUX.2, which are among the rules that sign-off does not
judge. The new straps lie over 6,347 um of M6 signal wire in 999 nets, 452 um of it on 130
clock nets, so the block is extracted and timed again after the trunk stage. M7 straps take
19.8% of the core's width, against 6.7% before.

Not run in this study: a detailed route, extraction, timing or a sign-off run of the grid
stage's database. The closure run final-5 runs them.
