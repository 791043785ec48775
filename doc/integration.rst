Catnip-ITM integration notes
============================

Catnip-ITM (``catnip_itm``) is handed to the chip as a hardened block: the routed layout
with its abstract, timing models, netlists, parasitics and constraints. The converter holds
four instances, one for each output channel. The block is 347.004 x 235.440 um, uses M1 to
M7 for its signals and M8 and M9 for its supply straps, and runs on one supply (VDD, VSS).
The port behaviour is specified in doc/interface.rst and the design in doc/plan.rst.

Every figure below names the run that made it. The flow builds the block in these stages:
synthesis, floorplan, pins, power grid, placement, clock tree, routing and the final ECO
(doc/flow.rst, "Stages"). The power-grid stage (``flow/pdn.tcl``) lays the whole grid
before placement, M7 included, with a VSS and VDD pair and a second VSS strap in every band
period. The tree stage stitches the scan chains again by clock leaf. The route stage lays
every clock trunk net before the signal nets' detailed route (``flow/trunk_route.tcl``,
``flow/trunk_route.py``), holds the trunks as special wiring while the router runs, and
releases them as ordinary wiring after it. The final stage's ECO holds and releases them in
the same way. The hand-off database is the final stage's ``final.odb``, with
``final.gds``, ``final.def``, ``final.v`` and ``final.spef`` (``HANDOFF`` is ``final`` in
the Makefile). The RTL is the RTL frozen at a2048e6 plus the one change listed in
doc/plan.rst ("RTL freeze"). The flow balances the clock tree at global route and runs one
ECO round in the final stage.

Run final-8 is the release build of release 1.1. It is a clean build of commit 6ba8e59
from an empty build folder, with the Makefile's defaults, to the final stage; the closing
ECO (``flow/eco.tcl``, the hand-off stage) ran at 35d2a37, whose changes touch only that
stage and the documents. ``make views`` wrote the views, which were committed (2be614e),
and ``make signoff`` at that commit found every stage up to date and ended MAKE SIGNOFF
PASS; the release run (``signoff run --release``) beside it ended SIGNOFF PASS with 30
checks passed (runs/final-8.rst, runs/release-1.1.rst). The final stage's extracted timing
left hold at -5.9 ps at FF at ``u_line_buffer.bank[2].u_sram.u_macro/wd_in[10]`` and the
slew at two scan inputs over 0.32 ns at SS, as in final-7; the closing ECO put a delay cell
before each of the two memory inputs below 0 ps and a buffer on each of the two long scan
hops, and routed 38 nets again. Sign-off reads setup +5.3 ps at SS, hold +16.7 ps at SS,
+13.6 ps at TT and +0.9 ps at FF (``u_line_buffer.bank[1].u_sram.u_macro/addr_in[5]``), IR
1.61% on VDD and 2.21% on VSS, 106.0 mW, and ``rebuilt`` passes on the committed views.
That hold path rests on the memories' typical-only timing views, so the figure is an
estimate, and flat timing at the chip may read it a few ps worse: a top should allow for
the block's +0.9 ps at FF. ``make views-compare`` was not run on final-8; the port timing
tables below come from final-7 or final-6 where they name them.

Run final-7, the first build of this flow, ended SIGNOFF FAIL on routing (36 V5 cut shorts
on laid trunks), slack (hold -5.9 ps at FF) and electrical (two scan inputs' slew), and no
release run judged it (runs/final-7.rst).

Run final-6, the closure run of the earlier flow, gives the figures that final-7 did not
measure. It is a clean build of commit a60568f from an empty build folder, and ``make
signoff`` at commit 11d9a49, which holds the Liberty files rebuilt from that build, found
every stage and view up to date (runs/final-6.rst). In that flow a grid stage added 83 M7
straps to the routed block after the ECO (runs/grid-eco.rst), and a trunk stage then laid
the clock trunks' pin access again. In final-6 the trunk stage moved 36 cells of short
trunk pairs beside their partners, and routed the 293 failing trunks and the grid stage's
5 listed signal nets again (runs/trunk-trials.rst). The hand-off database of final-6 is the
trunk stage's ``trunk.odb``, with ``trunk.gds``, ``trunk.def``, ``trunk.v`` and
``trunk.spef``. "Sign-off run on final-6" is the whole sign-off run of ``make signoff`` at
commit 11d9a49 on that build, with its figures in ``signoff_run/report.json`` of the build
folder. The present flow lays the same M7 pattern in the power-grid stage and the trunks
before the detailed route, so final-7's tree, chain order and wires differ from final-6's.

The sign-off run on final-6 ended SIGNOFF PASS: 29 checks passed, lock among them, and
frozen, antenna, levels, faults and record did not apply. Release 1.0 is final-4, and its
release run with ``--release`` is recorded in runs/release-1.0.rst. No release run has
judged final-5 or final-6. Final-6 is not a clean hand-off: ``make signoff`` as a whole
fails on the product rule report, which finds 789 pieces of clock trunk wire below M5
beyond pin access on ``trunk.odb`` (488.0 um on 271 nets, against 791 pieces and 469.7 um
on final-5). The reserved M7 tracks and the padding pass that report, and the scan flush
and the four-state check of ``make signoff`` pass. On final-7's hand-off database the rule
report passes in all three classes: no clock trunk wire below M5 beyond pin access, no
block wire in a reserved track, and padding on every listed instance (``make rules-report
STAGE=final``, ``reports/rules_final.txt``). In mode func the worst slack on final-6 is
20.6 ps of setup at SS and 0.8 ps of hold at FF, and 245.4 ps of setup and 8.0 ps of hold
at TT (sign-off run on final-6). The hold figure at FF is on a scan path between two
flip-flops of the line buffer. Slack on paths through the memories rests on their
typical-only timing views, so it is an estimate.

Pins
----

Video enters on the west edge and leaves on the east edge, in bus order from south to
north, on M4 at the height of the south band. Clocks, reset and scan ports sit in the
middle of the south edge on M5. Every pin is 0.024 um wide and reaches 0.084 um into the
block from its edge. The table gives the centre of each pin along its edge (y on the west
and east edges, x on the south edge), from the die's lower left corner.

The table is generated by ``make pin-table`` (``flow/views_pins.py``) from the abstract's
facts (``views_work/lef_facts.json`` of ``make views``), and is not edited by hand. On the
facts of run final-7, ``flow/views_pins.py`` writes the same table as on those of final-6
and final-5. The pins stage (``flow/pins.tcl``) has not changed since final-2, and no later
stage moves a pin, so the table of final-7 is the same as that of final-6, final-5, final-4
and final-2.

.. pin table: generated by make pin-table (flow/views_pins.py) from the final database

====================  =========  ======  =====  =====  ===========
pin                   direction  use     edge   layer  centre (um)
====================  =========  ======  =====  =====  ===========
``s_axis_tdata[0]``   in         signal  west   M4     47.532
``s_axis_tdata[1]``   in         signal  west   M4     48.060
``s_axis_tdata[2]``   in         signal  west   M4     48.588
``s_axis_tdata[3]``   in         signal  west   M4     49.116
``s_axis_tdata[4]``   in         signal  west   M4     49.644
``s_axis_tdata[5]``   in         signal  west   M4     50.172
``s_axis_tdata[6]``   in         signal  west   M4     50.700
``s_axis_tdata[7]``   in         signal  west   M4     51.228
``s_axis_tdata[8]``   in         signal  west   M4     51.756
``s_axis_tdata[9]``   in         signal  west   M4     52.284
``s_axis_tdata[10]``  in         signal  west   M4     52.812
``s_axis_tdata[11]``  in         signal  west   M4     53.340
``s_axis_tdata[12]``  in         signal  west   M4     53.868
``s_axis_tdata[13]``  in         signal  west   M4     54.396
``s_axis_tdata[14]``  in         signal  west   M4     54.924
``s_axis_tdata[15]``  in         signal  west   M4     55.452
``s_axis_tdata[16]``  in         signal  west   M4     55.980
``s_axis_tdata[17]``  in         signal  west   M4     56.508
``s_axis_tdata[18]``  in         signal  west   M4     57.036
``s_axis_tdata[19]``  in         signal  west   M4     57.564
``s_axis_tdata[20]``  in         signal  west   M4     58.092
``s_axis_tdata[21]``  in         signal  west   M4     58.620
``s_axis_tdata[22]``  in         signal  west   M4     59.148
``s_axis_tdata[23]``  in         signal  west   M4     59.676
``s_axis_tvalid``     in         signal  west   M4     60.204
``s_axis_tuser``      in         signal  west   M4     60.732
``s_axis_tlast``      in         signal  west   M4     61.260
``scan_in[0]``        in         signal  south  M5     170.028
``scan_in[1]``        in         signal  south  M5     170.556
``scan_in[2]``        in         signal  south  M5     171.084
``scan_in[3]``        in         signal  south  M5     171.612
``scan_in[4]``        in         signal  south  M5     172.140
``scan_in[5]``        in         signal  south  M5     172.668
``scan_in[6]``        in         signal  south  M5     173.196
``scan_in[7]``        in         signal  south  M5     173.724
``rst_n``             in         signal  south  M5     174.252
``test_mode``         in         signal  south  M5     174.780
``scan_en``           in         signal  south  M5     175.308
``scan_clk``          in         clock   south  M5     175.836
``vclk``              in         clock   south  M5     176.364
``scan_out[0]``       out        signal  south  M5     176.892
``scan_out[1]``       out        signal  south  M5     177.420
``scan_out[2]``       out        signal  south  M5     177.948
``scan_out[3]``       out        signal  south  M5     178.476
``scan_out[4]``       out        signal  south  M5     179.004
``scan_out[5]``       out        signal  south  M5     179.532
``scan_out[6]``       out        signal  south  M5     180.060
``scan_out[7]``       out        signal  south  M5     180.588
``m_axis_tdata[0]``   out        signal  east   M4     38.556
``m_axis_tdata[1]``   out        signal  east   M4     39.084
``m_axis_tdata[2]``   out        signal  east   M4     39.612
``m_axis_tdata[3]``   out        signal  east   M4     40.140
``m_axis_tdata[4]``   out        signal  east   M4     40.668
``m_axis_tdata[5]``   out        signal  east   M4     41.196
``m_axis_tdata[6]``   out        signal  east   M4     41.724
``m_axis_tdata[7]``   out        signal  east   M4     42.252
``m_axis_tdata[8]``   out        signal  east   M4     42.780
``m_axis_tdata[9]``   out        signal  east   M4     43.308
``m_axis_tdata[10]``  out        signal  east   M4     43.836
``m_axis_tdata[11]``  out        signal  east   M4     44.364
``m_axis_tdata[12]``  out        signal  east   M4     44.892
``m_axis_tdata[13]``  out        signal  east   M4     45.420
``m_axis_tdata[14]``  out        signal  east   M4     45.948
``m_axis_tdata[15]``  out        signal  east   M4     46.476
``m_axis_tdata[16]``  out        signal  east   M4     47.004
``m_axis_tdata[17]``  out        signal  east   M4     47.532
``m_axis_tdata[18]``  out        signal  east   M4     48.060
``m_axis_tdata[19]``  out        signal  east   M4     48.588
``m_axis_tdata[20]``  out        signal  east   M4     49.116
``m_axis_tdata[21]``  out        signal  east   M4     49.644
``m_axis_tdata[22]``  out        signal  east   M4     50.172
``m_axis_tdata[23]``  out        signal  east   M4     50.700
``m_axis_tvalid``     out        signal  east   M4     51.228
``m_axis_tuser``      out        signal  east   M4     51.756
``m_axis_tlast``      out        signal  east   M4     52.284
====================  =========  ======  =====  =====  ===========

.. end of pin table

Supplies and power grid
-----------------------

The supply pins of the abstract are the block's top straps. Both rails have straps of
1.6 um on M9 (vertical) and on M8 (horizontal), each rail every 25 um, and the chip's own
M8 and M9 grid must continue this pattern over the block. Below them the block has its own
grid down to the cell rails (doc/flow.rst, "Power grid"). ``flow/pdn.tcl`` lays the
whole grid before placement. On M7 it lays a VSS and VDD pair and a second VSS strap in
every band period. The M7 straps are 0.544 um wide, lie between the reserved bands and stay
under the abstract's M7 obstruction. The straps on M5, M6, M8 and M9 are final-4's. The
other part of the trial grid of runs/ir-grid-trial.rst, M8 and M9 straps centred on the
bump lines, is not in the flow.

In final-7 the power-grid stage laid all 126 M7 straps. Against final-6, whose grid stage
added 83 of its M7 straps to the routed block (runs/grid-eco.rst), the abstract facts list
one more VSS strap on M7 at the core's east edge (x = 344.564 um), which the grid stage had
left out, and the abstract's VSS pins on M8 reach x = 344.836 um in place of 333.556 um.
The other straps lie at the same places (abstract facts of final-6 and final-7).

.. list-table:: Supply straps (final-7, abstract and abstract facts of ``make views``)
   :header-rows: 1

   * - rail
     - layer
     - straps
     - centres (um)
     - extent (um)
   * - VDD
     - M9
     - 14
     - x = 19.702 + 25 i, i = 0 to 13
     - y = 2.151 to 233.289
   * - VSS
     - M9
     - 13
     - x = 25.702 + 25 i, i = 0 to 12
     - y = 2.151 to 233.289
   * - VDD
     - M8
     - 9
     - y = 13.920 + 25 j, j = 0 to 8
     - x = 6.876 to 345.502
   * - VSS
     - M8
     - 9
     - y = 19.920 + 25 j, j = 0 to 8
     - x = 5.332 to 344.836
   * - VDD
     - M7
     - 42
     - x = 7.148 + 8.192 k, k = 0 to 41
     - y = 2.913 to 230.001
   * - VSS
     - M7
     - 84
     - x = 5.604 + 8.192 k, k = 0 to 41, and x = 8.692 + 8.192 k, k = 0 to 41
     - y = 2.529 to 229.617

The static IR drop was analysed with the chip's bumps placed as below, each rail's bumps on
a 50 um grid, the VSS grid offset from the VDD grid by 25 um in both directions, and 16 um
pads. Each bump feeds its rail's M9 strap at five points along the pad
(``signoff/catnip_itm.bumps.toml``, written by ``flow/bumps.py``).

.. list-table:: Bump map assumed for the IR analysis
   :header-rows: 1

   * - rail
     - bumps
     - bump centres (um)
   * - VDD
     - 35
     - x = 23.502 + 50 i (i = 0 to 6), y = 17.720 + 50 j (j = 0 to 4)
   * - VSS
     - 24
     - x = 48.502 + 50 i (i = 0 to 5), y = 42.720 + 50 j (j = 0 to 3)

.. list-table:: Static IR drop at TT, 0.7 V, on the workload's power (estimate)
   :header-rows: 1

   * - rail
     - worst drop
     - at
     - run
   * - VDD
     - 13.5 mV (1.925%)
     - ``delaybuf_9_vclk`` (209.682, 46.170)
     - sign-off run on final-6
   * - VSS
     - 13.3 mV (1.906%)
     - ``clkbuf_leaf_454_clk_regs`` (248.670, 4.860)
     - sign-off run on final-6

The drop rests on the power below, in which the memories count with their typical view and
the stated 3 mW and 1 mW, so it is an estimate. The sign-off check ir passes on both rails
against the 3% limit. That limit holds for the block and the chip together, since their
drops add, and the plan's aim for the block alone is 2%. The stronger M7 pattern brings
the block's own drop under that aim on both rails. The drop falls from 2.07% to 1.925% on
VDD and from 2.97% to 1.906% on VSS (sign-off runs on final-4 and final-6), against 1.92%
and 1.91% in the sign-off run on final-5. That is 0.075% of VDD and 0.094% of VSS below
the aim, and it leaves 1.075% of VDD and 1.094% of VSS to the chip's grid and package. The
worst points have not moved since final-4, and the worst VSS point still lies at the south
edge between the two pairs of statistics memories. runs/ir-grid-trial.rst gives the cause,
and runs/grid-eco.rst the estimate of the stronger pattern on final-4's cells (1.92% on VDD
and 1.90% on VSS), which the sign-off run on final-6 matches within 0.01%.

Routing over the block
----------------------

The chip may route its own signals over the block on M7, in the reserved bands. There are
42 bands across the die, each of 32 M7 tracks in every 128, and they run the full height of
the block. M7 is vertical with a pitch of 0.064 um and a minimum width of 0.032 um. No M7
shape of the block lies in a band or within 0.056 um of one (``flow/views_lef.py`` on the
hand-off database of final-7, which checked its 149 M7 shapes, 126 of them supply straps).
The product rule report on the hand-off database of final-7 (``make rules-report
STAGE=final``, ``reports/rules_final.txt``) finds no block wire in a reserved track.

.. list-table:: Reserved M7 bands (rule set of flow/rules.py on the installed kit)
   :header-rows: 1

   * - item
     - value
   * - band k (k = 0 to 41)
     - x = 3.056 + 8.192 k to 5.104 + 8.192 k um, y = 0 to 235.440 um
   * - tracks of band k
     - x = 3.088 + 8.192 k + 0.064 t um, t = 0 to 31 (the kit's M7 tracks 128 k + 48 to 128 k + 79)
   * - opening in the abstract
     - the band and 0.056 um on each side
   * - last band
     - x = 338.928 to 340.976 um

The abstract's M7 obstruction stops 0.056 um outside each band, so that a wire of minimum
width on a band's outer track keeps the layer's spacing to a wide shape (0.072 um) from the
obstruction. ``flow/views_lef.py`` checks that every M7 shape of the block still lies
under the obstruction, and writes no abstract otherwise. A wider wire, or one with extra
spacing, must keep to the inner tracks of a band. The chip's wires cross the block
straight on M7 and change layer outside its outline: M1 to M6 are obstructed over the whole
block, and M8 and M9 carry the supplies. The chip must route no signal on M8 or M9 over the
block.

Clock
-----

``vclk`` (1.08 GHz, 925.9 ps) and ``scan_clk`` (100 MHz) meet in the clock mux
``u_clock_mux.u_mux`` (``AO22x2_ASAP7_75t_L``, with ``u_select_inverter``), which selects
``scan_clk`` when ``test_mode`` and ``scan_en`` are both 1. One tree is built from the mux
output for both clocks. The chip's clock controller must hold both clocks low while
``test_mode`` or ``scan_en`` changes, since the mux is a plain AND-OR gate.

Settle time of the test controls
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both clocks must stand low at the block's pins for at least 3 ns after each change of
``scan_en`` and for at least 1 ns after each change of ``test_mode``. ``scan_en`` reaches
the SE pin of the 12,962 scan flip-flops, the SE pin of the 16 clock gates and the clock
mux select. ``test_mode`` reaches the clock mux select and the reset selection, and through
the internal reset the D pin of 945 flip-flops and the enable of the 16 clock gates. No
sign-off mode times these paths, since each mode fixes both controls by case analysis.
``make settle`` (``flow/settle.tcl``, ``flow/settle.py``) measures them without case
analysis, one control at a time, on the hand-off database with its extracted parasitics at
SS, with the chip's driver and load of the port constraints (``BUFx4_ASAP7_75t_L``, 5 fF)
and the 5% derates, and writes ``reports/settle_ss.txt``. A stand time is the latest
arrival of the control plus 120 ps, rounded up to a whole ns; the 120 ps cover the largest
setup time of a reached pin in the kit's SS tables (116.5 ps at the clock gates' SE). The
clock's insertion delay from the pin to the registers is not counted against it.

.. list-table:: Arrival of the test controls from the block's pins at SS (run final-9, ``make settle``)
   :header-rows: 1

   * - control
     - pins reached
     - latest
     - at
     - earliest
   * - ``scan_en``
     - SE of 12,962 scan flip-flops
     - 2,284.1 ps
     - ``u_guided_filter.u_coef_buffer.bank[3].u_sram.enable_pin``
     - 120.8 ps
   * - ``scan_en``
     - SE of 16 clock gates
     - 879.5 ps
     - ``u_expander.u_gain_interp.u_chain_gate.u_icg``
     - 199.0 ps
   * - ``scan_en``
     - clock mux select
     - 285.9 ps
     - ``u_clock_mux.u_mux/A2``
     - 195.8 ps
   * - ``test_mode``
     - clock mux select
     - 155.3 ps
     - ``u_clock_mux.u_mux/A2``
     - 90.8 ps
   * - ``test_mode``
     - reset selection (13 gates)
     - 147.0 ps
     - ``_76719_/B2``
     - 33.0 ps
   * - ``test_mode``
     - D of 945 flip-flops, through the internal reset
     - 584.1 ps
     - ``u_input_stage.u_parameters.pending_period[6]``
     - 137.9 ps
   * - ``test_mode``
     - enable of 16 clock gates, through the internal reset
     - 553.7 ps
     - ``u_calculator.g_gain_slot[2].u_slot_gate.u_icg``
     - 134.0 ps

The 3 ns come from the distribution of ``scan_en`` to the scan flip-flops, which on a
placed trial database ran through a chain of about 40 buffers, not a tree. A change may
follow the falling edge of the last clock pulse at once. At SS the last rising edge of
``vclk`` reaches the latest register at most 46.0 ps after the next falling edge at the pin
(insertion delay up to 508.9 ps against a half period of 463.0 ps, final-9's stage
summary); the earliest ``scan_en`` arrives at an SE pin 120.8 ps after the change, and the
SE hold time is at most 35.2 ps in the kit's SS tables.

.. list-table:: Clock of the routed block, mode func
   :header-rows: 1

   * - figure
     - SS
     - FF
     - run
   * - insertion delay over all 12,975 sinks, mean (min to max), with the chip's driver and 5% derates
     - 443.0 ps (419.4 to 486.3)
     - 260.2 ps (246.4 to 290.5)
     - final-6 (``flow/stage_timing.tcl``, ``reports/trunk_summary.txt``)
   * - skew over all sinks, memory clock pins included
     - 66.9 ps
     - 44.1 ps
     - final-6 (``reports/trunk_summary.txt``)
   * - mean arrival at the registers, sign-off's measure
     - 414.9 ps
     - 244.1 ps
     - sign-off run on final-6
   * - mean arrival at the registers in the block's own timing of ``make views-compare``
     - 429.2 ps
     - 251.1 ps
     - final-7 (the scripts of ``make views-compare``)
   * - skew, sign-off's measure (one figure for the run)
     - 60.9 ps
     -
     - sign-off run on final-6
   * - largest distance of the 69 port registers from the mean arrival
     - 37.9 ps
     - 17.5 ps
     - sign-off run on final-6
   * - mean register insertion in the models' terms (no derate, no driver)
     - 398.8 ps
     - 238.6 ps
     - final-7 (``make views``)
   * - ``min_clock_tree_path`` and ``max_clock_tree_path`` of the models, rising edge
     - 367.5 ps and 447.8 ps
     - 222.0 ps and 266.4 ps
     - final-7 (``make views``)
   * - capacitance of the ``vclk`` pin
     - 16.9 fF
     - 17.0 fF
     - final-7 (``make views``)

The port budgets of the block (370 ps in, 460 ps out) count from the mean clock arrival at
the block's registers. The chip must therefore clock the registers that talk to the block
at that arrival, so that the block's ``vclk`` pin sees the clock earlier by the block's
insertion delay. In the models' terms this is 398.8 ps at SS and 238.6 ps at FF (final-7).

Port timing
-----------

The timing models (``catnip_itm_ss.lib``, ``catnip_itm_ff.lib``) describe the functional
mode. They are written by ``write_timing_model``, one corner a session, from the routed
SPEF and from the functional mode's SDC without a driver on ``vclk``. Their arcs are
setup and hold constraints at the inputs and clock-to-output delays at the outputs, all
from the rising edge of ``vclk``. ``test_mode`` and ``scan_en`` are held by case analysis
and ``scan_clk`` is not a clock in this mode, so these three have no arcs. No model is
written for scan shift and capture: the chip times them with the SDC of each mode and the
netlist and SPEF of the views.

``make views-compare`` turns each arc into slack at the port budgets, with the models'
insertion delay as above, 30 ps of setup and 8 ps of hold uncertainty, and 5 fF on each
output. It prints it beside the block's own timing at its port registers, on the same
database and SPEF, with the sign-off run's functional SDC (5% derates, the chip's driver on
every input). Each row is the bit whose own timing is worst. The arc is the setup or hold
constraint of an input, or the clock-to-output delay of an output at 5 fF.

.. list-table:: Slack at the port budgets, final-7 (the scripts of ``make views-compare``), ps
   :header-rows: 1

   * - port
     - check
     - SS arc
     - SS model
     - SS block
     - FF arc
     - FF model
     - FF block
   * - ``s_axis_tdata``
     - setup
     - -164.1
     - 291.2
     - 233.8
     - -112.8
     - 400.1
     - 366.9
   * - ``s_axis_tdata``
     - hold
     - 314.3
     - 76.5
     - 22.9
     - 183.5
     - 47.1
     - 15.5
   * - ``s_axis_tvalid``
     - setup
     - -235.9
     - 363.0
     - 307.8
     - -146.2
     - 433.5
     - 401.2
   * - ``s_axis_tvalid``
     - hold
     - 280.9
     - 109.9
     - 55.0
     - 169.5
     - 61.1
     - 29.0
   * - ``s_axis_tuser``
     - setup
     - -167.0
     - 294.1
     - 235.4
     - -113.0
     - 400.3
     - 366.1
   * - ``s_axis_tuser``
     - hold
     - 207.6
     - 183.2
     - 124.3
     - 137.5
     - 93.1
     - 59.0
   * - ``s_axis_tlast``
     - setup
     - -171.2
     - 298.3
     - 239.4
     - -116.2
     - 403.5
     - 369.4
   * - ``s_axis_tlast``
     - hold
     - 211.2
     - 179.6
     - 121.0
     - 140.6
     - 90.0
     - 56.1
   * - ``scan_in``
     - setup
     - -189.4
     - 316.5
     - 260.5
     - -112.3
     - 399.6
     - 366.5
   * - ``scan_in``
     - hold
     - 285.2
     - 105.6
     - 47.3
     - 177.3
     - 53.3
     - 20.5
   * - ``m_axis_tdata``
     - setup
     - 534.2
     - 300.5
     - 314.8
     - 304.5
     - 370.0
     - 377.4
   * - ``m_axis_tdata``
     - hold
     - 512.2
     - 105.4
     - 76.1
     - 296.1
     - 49.5
     - 34.6
   * - ``m_axis_tvalid``
     - setup
     - 521.3
     - 313.4
     - 328.2
     - 298.5
     - 376.0
     - 383.7
   * - ``m_axis_tvalid``
     - hold
     - 517.0
     - 110.2
     - 81.3
     - 298.2
     - 51.6
     - 37.0
   * - ``m_axis_tuser``
     - setup
     - 524.3
     - 310.4
     - 325.1
     - 299.5
     - 375.0
     - 382.4
   * - ``m_axis_tuser``
     - hold
     - 519.4
     - 112.6
     - 83.3
     - 299.4
     - 52.8
     - 37.9
   * - ``m_axis_tlast``
     - setup
     - 524.0
     - 310.7
     - 325.4
     - 299.2
     - 375.3
     - 382.6
   * - ``m_axis_tlast``
     - hold
     - 518.3
     - 111.5
     - 82.0
     - 299.0
     - 52.4
     - 37.4
   * - ``scan_out``
     - setup
     - 666.0
     - 168.7
     - 174.8
     - 385.0
     - 289.5
     - 292.8
   * - ``scan_out``
     - hold
     - 562.4
     - 155.6
     - 121.7
     - 317.6
     - 71.0
     - 54.9

The worst bits are ``s_axis_tdata[20]`` (setup, SS), ``s_axis_tdata[3]`` (setup, FF) and
``s_axis_tdata[5]`` (hold, both corners), ``scan_in[0]`` (setup) and ``scan_in[3]`` at SS or
``scan_in[6]`` at FF (hold), ``m_axis_tdata[12]`` at SS or ``m_axis_tdata[1]`` at FF
(setup) and ``m_axis_tdata[22]`` (hold, both corners), and ``scan_out[7]`` (setup) and
``scan_out[3]`` (hold). The scan ports are timed in this mode
with the video budgets while they idle. In shift mode every port has 2 ns each way on
``scan_clk``.

Every port meets its budget by a wide margin in setup. On final-7 the models read the
inputs 32 to 59 ps better than the block's own timing, and hold at the outputs 15 to 34 ps
better. ``write_timing_model`` sets the derates aside while it writes, so the models' arcs
carry no on-chip variation, while the block's own timing derates the clock and data paths
by 5% on both sides of the boundary. A model also has one clock-to-output delay, the
latest, which the chip's timing uses for hold too. Setup at the outputs reads 3 to 15 ps
worse in the models. ``rst_n`` has a setup arc in the models, but it is asynchronous. The
block bounds it by 925 ps from the pin to its first register, with no clock relation, so
the arc is no budget.

Hold at the boundary
~~~~~~~~~~~~~~~~~~~~

The block's own timing leaves at least this much hold slack at its ports, against a
minimum delay of 0 ps from the mean clock arrival (final-7, the scripts of ``make
views-compare``):

.. list-table::
   :header-rows: 1

   * - ports
     - SS
     - FF
   * - video inputs
     - 22.9 ps
     - 15.5 ps
   * - scan inputs (video budget, mode func)
     - 47.3 ps
     - 20.5 ps
   * - video outputs
     - 76.1 ps
     - 34.6 ps
   * - scan outputs (video budget, mode func)
     - 121.7 ps
     - 54.9 ps

The worst input is ``s_axis_tdata[5]`` at both corners, with ``s_axis_tvalid`` next
(55.0 ps at SS, 29.0 ps at FF). On another design in this kit, flat timing across a
hierarchy read hold inside a block 4 to 6 ps worse than the block alone (the sign-off
command's notes). The chip's timing should therefore assume:

- a minimum input delay of 0 ps at every input from the block's mean clock arrival, and
  hold at the inputs no better than the block's own figures above less 6 ps. That leaves
  about 9.5 ps at the video inputs at FF and about 14.5 ps at the scan inputs, so no port
  needs a minimum delay of its own, but the video inputs have little to spare at FF;
- at the inputs, hold from the models' arcs only with the missing variation added back, at
  least the difference between the model and block columns above (up to 58.9 ps at SS and
  34.1 ps at FF);
- at the outputs, hold from the block's own figures, since the models use the latest
  clock-to-output delay for hold;
- hold inside the block at FF with almost no margin. The worst path keeps 0.8 ps, on the
  scan path from ``u_line_buffer.bank[2].u_sram.address_pin[10]`` to the scan input of
  ``u_line_buffer.bank[0].u_sram.read_pin`` (sign-off run on final-6). The worst path into
  a memory keeps 1.6 ps, from ``u_line_buffer.bank[0].u_sram.data_pin[2]`` to the
  memory's ``wd_in[2]`` (the same run, ``timing/func/FF/hold.rpt``). That one rests on
  the memories' typical-only timing views, so it is an estimate. Flat timing can turn
  either into a miss of up to about 5 ps. On final-7 the sign-off run's slack check
  printed a miss of 5.9 ps at FF at the ``wd_in[10]`` input of the memory in
  ``u_line_buffer.bank[2]`` (also an estimate), before any flat timing.

A flat timing run with the netlist and SPEF of the views gives the chip the boundary
without these allowances. It was not run.

Reset
-----

``rst_n`` is active low and asynchronous at the pin. ``u_reset_sync`` synchronizes it to
``vclk`` with two flip-flops, and every control register takes the synchronous internal
reset. With edge e the first rising edge at which ``rst_n`` is sampled low, the reset takes
effect at edge e+2, and the output is idle from edge e+3 to the first output beat after the
reset. ``rst_n`` must be held low for at least three ``vclk`` cycles. With edge 0 the first
rising edge at which ``rst_n`` is sampled high, beats at edges 0 and 1 are ignored and the
beat sampled at edge 2 is the first accepted. The block is ready for a start of frame from
edge 2. In test mode (``test_mode`` = 1) the pin drives the internal reset directly, and the
tester changes it while the clocks stand. A reset given in test mode needs at least two
``vclk`` edges with ``rst_n`` low, and edges 0 and 1 are then the first two ``vclk`` edges
after ``test_mode`` falls (interface specification, "Reset").

Scan
----

Every flip-flop is a scan flip-flop (``SDFHx*``), in 8 chains from ``scan_in[k]`` to
``scan_out[k]``. The chains are stitched by location after placement, and the tree stage
stitches them again by clock leaf once the tree is built (``restitch_by_leaf`` in
``flow/scan.tcl``, doc/flow.rst "Scan"). Each chain keeps its flip-flops, its first and
its last flip-flop, so its length and ports stay as stitched, while the order inside the
chain follows the clock leaves. The chip's scan patterns must therefore follow the chain
order of the hand-off netlist (``catnip_itm.v``), not that of an earlier build. No later
stage adds a flip-flop to a chain. Final-6 was built before the stitching by leaf, so its
chain order is the order by location.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - chains
     - 8: chains 3 and 7 of 1,621 flip-flops and the other six of 1,620 (12,962 in all)
     - final-7 (scan flush of ``final.odb`` in ``make signoff``, passes)
   * - shift clock
     - ``scan_clk``, 100 MHz, asynchronous to ``vclk``
     - specification
   * - shift time of one load
     - 1,621 cycles, 16.21 us
     - final-7
   * - port budgets in shift
     - 2 ns each way on ``scan_clk``, every port
     - constraints/catnip_itm.shift.sdc
   * - setup slack in shift, SS
     - +271.1 ps
     - sign-off run on final-6
   * - hold slack in shift, FF
     - +0.8 ps (the same scan path as in func)
     - sign-off run on final-6

The ``SDFH`` cells give only ``QN``, so each flip-flop inverts the chain's data, and the
chain's buffers do not. Chains 3 and 7, of odd length, give their data back inverted, and
the other six do not. The scan flush (``tests/scan/scan_flush.py``, run by ``make
scan-flush`` on the placed database) traces the chains of a database in its netlist
without physical cells and shifts patterns through every chain. ``make signoff`` runs it
on the hand-off database. In ``make signoff`` on final-7 (the one with
``SIGNOFF_FLAGS=--release``) it traced the 8 chains of ``final.odb``, stitched by leaf, and
passed from two random initial states, as it did on final-6's ``trunk.odb``.

.. list-table:: Test controls by mode
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clock of every register
   * - func
     - 0
     - 0
     - ``vclk``
   * - shift
     - 1
     - 1
     - ``scan_clk``
   * - capture
     - 1
     - 0
     - ``vclk``

``scan_en`` is the scan enable of every flip-flop and the test enable of every clock gate,
so it must be 0 in the functional mode (interface specification, "Modes").

Power
-----

Power at TT is measured on the testbench's workload run (product line timing, three
frames with packets in each blanking) with its activity, in mode func at 0.926 ns. The
memories count with their typical view and, on top of it, the power that the requirements
state for each (3 mW for each 2048x39 and 1 mW for each 256x64), so their part is an
estimate.

.. list-table:: Power at TT on the workload (sign-off run on final-6)
   :header-rows: 1

   * - part
     - power
   * - total (estimate)
     - 105.8 mW
   * - memories (estimate): 39.6 mW from their typical view and 31.0 mW stated
     - 70.6 mW
   * - clock network
     - 10.7 mW
   * - sequential cells
     - 19.3 mW
   * - combinational logic
     - 5.2 mW

Leakage is 1.8 mW of the total, 1.7 mW of it the memories' own figure (the sign-off run's
power table by instance). The activity comes from a simulation without cell delays, so
glitch power is left out.

Latency and throughput
----------------------

The block takes one pixel per clock on every active cycle and has no back-pressure. Every
output beat leaves exactly ``L = 4P + 112`` cycles after the input beat that caused it,
with P the line period in force (doc/interface.rst, "Latency").

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - throughput on the workload
     - 100% of active cycles
     - sign-off run on final-6
   * - latency at P = 4,000
     - 16,112 cycles (14.92 us), the same in every frame
     - sign-off run on final-6
   * - requirement
     - at most 16,160 cycles
     - specification

The chip delays audio and ancillary data by L to match the video.

Configuration
-------------

Configuration arrives in-band on ``s_axis`` as typed packets outside an open frame: frame
size, regularization, detail gain, highlight threshold and peak level. An accepted value
becomes active at the next accepted start of frame. Each parsed packet is answered by an
acknowledge on ``m_axis`` whose header beat leaves L cycles after the packet's header beat,
except for the cases that the interface specification lists. The formats, ranges, values after
reset, status bits and the minimum blanking are specified in doc/interface.rst, sections
"Packets", "Acknowledges", "Start of frame" and "Minimums".

Views and make targets
----------------------

``make views`` writes the views into ``build/catnip_itm/views/`` (``BUILD`` names another
folder) from the hand-off database, which the Makefile names by ``HANDOFF`` (``final``,
the database of ``make final``). It reads that database as it stands and never rebuilds
it. A stamp over ``final.odb``, ``final.spef``, ``final.gds`` and ``rules.json`` decides
which views are written again. The rules are in ``flow/views.mk``. In final-6 the hand-off
was ``trunk``, and the views were written from ``trunk.odb`` and its files.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - written by
     - committed
   * - ``catnip_itm.gds``
     - layout, the kit's cells as instances, the memories as empty cells
     - copy of ``final.gds``
     - no
   * - ``catnip_itm.lef``
     - abstract: pins, supply pins on M8 and M9, obstructions on M1 to M7 with the
       reserved bands open
     - ``flow/views_lef.tcl`` (``write_abstract_lef``), ``flow/views_lef.py``
     - views/
   * - ``catnip_itm_ss.lib``, ``catnip_itm_ff.lib``
     - timing models of the functional mode at SS and FF
     - ``flow/views_model.tcl`` (``write_timing_model``)
     - views/
   * - ``catnip_itm.v``
     - netlist without physical-only cells (fill, taps, decaps)
     - ``flow/views_netlist.tcl``
     - no
   * - ``catnip_itm.phys.v``
     - netlist of every cell with VDD and VSS, the 1,128,050 fill cells and 9,183 taps
       of final-7 included (the block has no decap cells)
     - ``flow/views_netlist.tcl``
     - no
   * - ``catnip_itm_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the routed block for each sign-off corner (one extraction, since
       the kit has one set of rules)
     - copy of ``final.spef`` (``flow/extract.tcl``)
     - no
   * - ``catnip_itm.func.sdc``, ``.shift.sdc``, ``.capture.sdc``
     - constraints of each mode as the sign-off run reads them, with the port file
       (``catnip_itm.ports.sdc``) in place and the port delays' reference register named
     - ``flow/views_reference.tcl``, ``flow/views_sdc.py``
     - no (constraints/ holds them)

The mode SDCs in constraints/ take the reference of their port delays from the sign-off
command's SDC helper, which picks the register clock pin whose clock arrival lies nearest
the mean in the session that reads them. The SDC views name that pin instead, so they
source no file and call no command of the helper. ``make views`` chooses it for each mode
on the hand-off database and its SPEF, with the mode's case analysis and the sign-off
corners SS, TT and FF in one session: the pin's largest distance from the mean over the
three corners is the least. Each port delay is then written in plain SDC, for example
``set_input_delay -clock vclk -reference_pin [get_pins {NAME/CLK}] -max 370 $video_inputs``,
and a comment above it gives the mean and the pin's arrival at each corner. The pin names
are those of ``catnip_itm.v``, relative to the block's top level. A view is kept only after
OpenSTA has read it without the helper on ``catnip_itm.v`` and the slow Liberty with no
error or warning, and has found each reference pin as a register clock pin.

On final-7, ``final.spef`` equals the SPEF that the sign-off run extracted for each of its
three corners, but for the date line, as ``trunk.spef`` did on final-6.

The committed LEF and Liberty files carry a first line that names their generator.
Sign-off's check ``rebuilt`` compares them with the ones just built: the LEF must be equal
and the Liberty figures within 1%.

.. list-table:: Make targets
   :header-rows: 1

   * - command
     - result
     - time on final-6 (from the files' times and the logs)
   * - ``make views``
     - the views above
     - about 1.3 min with 8 threads, the two model sessions in parallel
   * - ``make views-compare``
     - the port timing table above, in ``reports/views_compare.txt``
     - about 3.3 min with 2 threads, beside the sign-off run
   * - ``make pin-table``
     - the pin table of this document, rewritten in place
     - under 1 s after ``make views``

What was run on final-6: the flow from synthesis to the trunk stage, the GDS, the picture
and the SPEF in a clean build of commit a60568f, then ``make views`` on ``trunk.odb``, and
``make signoff`` at commit 11d9a49 on the same build. ``make views-compare`` ran in the
same build folder with 2 threads. ``make pin-table`` rewrites this document in place, so
on final-6 its script ``flow/views_pins.py`` ran on the abstract facts with a copy of this
document as its target, and wrote the same pin table. Sign-off's ``rebuilt`` passed on 3
of 3 items: the LEF and both Liberty files committed at 11d9a49 equal the ones that ``make
views`` wrote. The LEF is the same as final-5's, and both Liberty files changed. OpenROAD
reads the LEF, with the kit's technology LEF, and both Liberty files of final-6 back
without a warning. The three SPEF views are copies of ``trunk.spef``. What was not run: a
chip that places and routes the abstract, flat timing of a chip with the views' netlist and
SPEF, LVS with the physical netlist, and DRC of the GDS beyond the sign-off run on final-6,
whose drc and lvs passed on ``trunk.gds``. Its DRC deck ran on 168 of the die's 840
windows, and the memories are black boxes in both checks.

What was run on final-7: the flow from synthesis to the route stage in a clean build of
commit 3dca7b2, the final stage again at aea48d6 from that routed database, the GDS, the
picture, the SPEF and ``make views`` on ``final.odb`` (about 4.6 min with 8 threads, the
two models one after the other), then ``make signoff`` at 3662729, whose sign-off run had not ended
when these notes were written. Sign-off's ``rebuilt`` passed on 3 of 3 items in that run:
the LEF and both Liberty files committed at 3662729 equal the ones that ``make views``
wrote. The LEF differs from final-6's in the VSS pins on M8 only. OpenROAD reads the LEF,
with the kit's technology LEF, and both Liberty files of final-7 back without a warning.
The scripts of ``make views-compare`` ran with 2 threads at each corner on final-7's files,
with their output outside the build folder. ``flow/views_pins.py`` ran on final-7's
abstract facts with a copy of this document as its target, and wrote the same pin table.
Not run on final-7: ``make pin-table`` on this document itself, the stage summary
(``reports/final_summary.txt``), and the rest of what was not run on final-6.

Open items
----------

- Clock trunks: the product rule report on final-6 failed with 789 pieces of clock trunk
  wire (488.0 um on 271 nets) below M5 beyond pin access on ``trunk.odb``
  (runs/final-6.rst). On final-7, whose route stage lays the trunks before the detailed
  route, ``make rules-report STAGE=final`` finds none (``reports/rules_final.txt``). The
  rule report of final-7's ``make signoff`` had not run when these notes were written.
- Hold at FF inside the block: on final-7 the sign-off run's slack check printed -5.9 ps on
  2 of 26,687 endpoints, from ``u_line_buffer.bank[2].u_sram.data_pin[10]`` to the
  memory's ``wd_in[10]`` (an estimate on the memories' typical-only views). On final-6 the
  worst path kept 0.8 ps on a scan path between two line buffer flip-flops, and the worst
  path into a memory 1.6 ps at a line buffer memory's write data input (sign-off run on
  final-6). Both are less than the 4 to 6 ps that flat timing can take away.
- Slew at SS on final-7: the sign-off run's electrical check printed 2 scan inputs over the
  0.32 ns limit, 0.3596 ns at ``u_guided_filter.u_carry_delay.line.stage[23][13]`` and
  0.323 ns at ``u_guided_filter.u_coef_buffer.bank[1].u_sram.enable_pin``.
- The video inputs keep 15.5 ps of hold at FF at the boundary (``s_axis_tdata[5]``), about
  9.5 ps after that allowance (final-7, the scripts of ``make views-compare``).
- The drop of the block alone is 1.925% on VDD and 1.906% on VSS (sign-off run on
  final-6, estimates), under the 2% aim by 0.075% and 0.094%. The chip's grid and package
  get the other 1.075% and 1.094% of the 3% limit that holds for the block and the chip
  together.
- The M9 and M8 straps of final-6, identical to those of final-5 and final-4, lie 0.8 um
  west (south) of the strap centres of the bump plan, so the IR analysis feeds each strap
  at its edge.
- The Liberty models list VDD and VSS as plain input pins, as ``write_timing_model``
  writes them.
- The trunk stage of the earlier flow routed a clock port net again without the route
  stage's layer rule: the ``vclk`` port net in final-5 as a blocking net, and the
  ``scan_clk`` port net in final-6 as a failing trunk (runs/final-6.rst). The present flow
  has no trunk stage. The route stage's pre-route lays the port nets with the other trunks
  and joins them to their M5 port pins directly (doc/flow.rst, "Product rules").
