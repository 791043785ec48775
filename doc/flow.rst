Implementation flow
===================

The block is implemented by a small flow of its own. Make runs each stage with
``yosys`` or ``openroad`` directly, and every stage leaves a database under
``build/catnip_itm/``. A stage reruns when the content of its inputs or settings
changes, not their dates. ``flow/stamp.py`` writes ``NAME.hash`` only when the
sha256 over the stage's input files and settings differs from the last run, and
each stage's database depends on that stamp. ``make place`` rebuilds every result
from the committed files and the installed kit. Each tool run uses ``THREADS``
threads (4 unless set), so that runs repeat exactly.

Stages
------

=============  ======================  =================================  =============================================
stage          script                  result                             work
=============  ======================  =================================  =============================================
rules          ``flow/rules.py``       ``rules.json``, ``rules.tcl``      product rule set from the kit's Liberty and tracks
synthesis      ``flow/synth.tcl``      ``synth.v``                        Yosys with ``read_slang``, flat, mapped for delay
floorplan      ``flow/floorplan.tcl``  ``floorplan.odb``                  scan flop swap, outline, macros, rows and taps
pins           ``flow/pins.tcl``       ``pins.odb``                       port placement by edge and band
power grid     ``flow/pdn.tcl``        ``pdn.odb``                        M1 to M9 grid, macro grids, reserved M7 bands
placement      ``flow/place.tcl``      ``place.odb``, ``place.def``       global placement, scan chains, repair, legal placement
clock tree     ``flow/cts.tcl``        ``cts.odb``                        clock tree, memory clock buffers, balance, chains by leaf, repair
routing        ``flow/route.tcl``      ``route.odb``, ``route.def``       global route, tree balance, repair, trunks laid, detailed route, fill
final          ``flow/final.tcl``      ``final.odb``, ``.def``, ``.v``    ECO: setup and hold repair on the extracted block
eco            ``flow/eco.tcl``        ``eco.odb``, ``.def``, ``.v``      closing ECO: hold, slew and setup on the final stage's extraction; the hand-off
GDS            ``flow/stream_gds.py``  ``eco.gds``                        the hand-off DEF streamed with the kit's cell layouts
=============  ======================  =================================  =============================================

``flow/common.tcl`` holds the procedures that the OpenROAD stages share, and
``flow/scan.tcl`` the scan swap and chain stitching. Reports and logs go to
``build/catnip_itm/reports/`` and ``build/catnip_itm/logs/``.

==========================  ====================================================================
command                     result
==========================  ====================================================================
``make place``              every stage, timing of each mode and a picture of the placed block
``make cts``                the clock tree and repair, and the stage's timing and clock summary
``make route``              routing and fill, and the routed block's timing and clock summary
``make final``              the first ECO and its timing and clock summary
``make eco``                the closing ECO, the hand-off database (``make gds`` for its GDS)
``make synth-units``        cell counts by unit from a synthesis that keeps the units apart
``make gate``               the placed block held to the floorplan and scan targets
``make early``              sign-off's constraint and tap checks on the placed block
``make bumps``              bump sources of the IR analysis from the die size
``make rules-report``       the product rule report on a routed database (``STAGE=final``)
``make test``               tests of the rule and gate scripts
``make views``              hand-off views in ``build/catnip_itm/views/`` (``flow/views.mk``)
``make views-compare``      the models' port arcs beside the block's own port timing
``make signoff``            the block to GDS, its views, the whole sign-off run and the own checks
==========================  ====================================================================

The hand-off database is the last stage's, named by ``HANDOFF`` in the Makefile
(``eco``). Its GDS, picture, SPEF, views, rule report and sign-off run all read it, and
``signoff/catnip_itm.toml`` names its files.

``make signoff`` runs ``flow/signoff_all.sh`` once the hand-off database, GDS, SPEF and
views are built. It runs every part even after a failure: the whole ``signoff run`` with
``--record`` in ``build/catnip_itm/signoff_run/`` (its own ``--out``), passing only on
the verdict line SIGNOFF PASS; the scan flush through all eight chains of the hand-off
netlist; the four-state check; the rule report on the hand-off database; and its stage
summary (skew over all sinks, clock-pin slew at typical, SLVT share, utilization). It ends with one verdict
line, ``MAKE SIGNOFF PASS`` or ``MAKE SIGNOFF FAIL`` with the failed parts, and exits
with 1 when any part fails. The sign-off command refuses ``--release`` together with ``--record``, which the script always
passes, so the release run is a ``signoff run --release`` of its own (final-7, the third
``make signoff``, stopped at once with SIGNOFF ERROR on ``SIGNOFF_FLAGS=--release``).

Synthesis
---------

The RTL files are read in the order of ``design.json``. Flip-flops keep the names
of their RTL registers, so that the sign-off check ``rtl`` finds a partner for each:

- Register arrays are mapped to one register a word (``memory_collect``,
  ``memory_map``) before generic synthesis. Generic synthesis would otherwise merge
  an array's words into one wide word, and its flops would carry the wide word's bit
  index (``line.stage[0][1093]`` for the RTL's ``line.stage[45][13]``).
- The design is flattened, and unread and constant flops are removed until none
  goes. The remaining flops then carry the ``keep`` attribute through generic
  synthesis, so that ``opt_merge`` does not merge equal registers into one flop
  (such as the line-buffer banks' address registers or the highlight memories'
  input delays). After generic synthesis the attribute is removed and the flops that
  it left unread are removed.
- Nets are split to single bits and each flop is renamed after its output before
  ``dfflibmap``.

Build folder trial rtl-names-1 (``make synth floorplan pins pdn place BUILD=FOLDER``,
with ``place.odb`` as ``final.odb``) compares this synthesis with run final-2:

==============================  ======================  ======================
figure                          final-2                 rtl-names-1
==============================  ======================  ======================
synthesized cells, 13 macros    50,291                  51,816
flops                           12,121                  12,963
buffers and inverters           8,582                   9,009
placed cells                    49,958                  51,390
cell area at placement          8,574 um2               8,911 um2
worst setup slack at placement  +6.4 ps func,           +84.5 ps func,
                                +338.2 ps shift         +269.1 ps shift
flops paired by check ``rtl``   7,519 of 12,121         12,963 of 12,963
time of check ``rtl``           1,168 s                 264 s
==============================  ======================  ======================

The 842 more flops are the equal registers that generic synthesis merged before
(844 flops; two flops that then stood for them are unread now and removed). The
check ``gatesim`` passes on both netlists of trial rtl-names-1 (24 of 24 items). In
trial rtl-names-1 the check ``rtl`` (``signoff run ... --only rtl,equiv``) still finds 6 RTL
registers without a partner: ``u_calculator.gain_address[7:4]``,
``u_input_stage.u_ack_queue.latency_drop[0]`` and
``u_guided_filter.u_moments.luma_3[2]``. The first five have no reset and
only ever load a constant, so synthesis replaces them by that constant; the 25
registers that read them (``calc_mem_address[7:4]``,
``u_input_stage.u_ack_queue.guard_count`` and three of its flags) differ in the
check. ``luma_3[2]`` reaches only ``luma_low[2]``, which no output reads, and is
removed. The RTL change listed in the plan's section "RTL freeze" takes these six bits out
of the registers. On the block placed from it (trial rtl-names-2) the check proves 27 of
27 outputs, 13,161 of 13,162 registers' next states and 777 of 777 macro inputs; the one
undecided register (``u_calculator.region_column[4]``) shows no difference in 64 random
runs of 20,000 cycles, and ``points.txt`` holds that register alone.

Adders are left to the Kogge-Stone carry map and to ABC, because
the kit's full adder is slow at the slow corner. ABC maps for delay at the vclk
period (``flow/abc.script``) to LVT and SLVT cells, while flops stay LVT. Flops map to ``DFFHQNx*``, since ``DFFHQx4`` is barred for
having no scan twin. The platform's list of cells not to use applies, and the hold
buffers ``HB1xp67`` to ``HB4xp67`` are freed only for hold repair.

The choices rest on trial placements of one RTL snapshot, each from
``make place`` with one setting changed (worst setup slack in the func mode at SS,
ideal clocks):

=============================================  ======  =========  ==========  ======
synthesis                                      placed  WNS (ps)   TNS (ps)    SLVT
=============================================  ======  =========  ==========  ======
``flow/abc.script``, LVT                       51,928  -19.6      -171.9      0%
ORFS ``abc_speed.script``, LVT                 51,239  -134.2     -16,287     0%
``flow/abc.script``, LVT and SLVT              51,875  +45.6      0           9.8%
=============================================  ======  =========  ==========  ======

Removing the synthesis buffers before placement (``REMOVE_SYNTH_BUFFERS=1``) saved
no cells on an earlier snapshot (69,880 against 69,868) and took the worst slack
from +38.8 to -95.7 ps, so the buffers stay.

Scan
----

The platform's ``scan_replace`` fails on this kit. The floorplan stage therefore
swaps every ``DFFHQNx*`` for the ``SDFHx*`` of the same size and flavour by odb,
with ``D``, ``CLK`` and ``QN`` on their nets and ``SE`` on ``scan_en``. Both cells
give ``QN`` as the complement of the stored value, so the function is unchanged.
After global placement the flops are cut into eight chains of equal length by
location (strips from west to east, each walked in a serpentine), from
``scan_in[k]`` to ``scan_out[k]``. The tie drivers that the RTL gives the scan
outputs are removed, and no chain ends on a synchronizer's first stage.

Once the tree is built and balanced, the tree stage stitches each chain again by clock
leaf (``restitch_by_leaf`` in ``flow/scan.tcl``). Inside a chain the flops of one leaf net
follow each other, and the leaves come in the order in which the chain by location first
reaches them. Each chain keeps its flops, its first flop and its last flop, so its length,
its ports and the synchronizer rule stay as stitched. Buffers that then drive nothing are
removed. Stitched by location alone, 7,071 of final-6's 12,954 shift hops joined two leaves
whose clocks arrive up to 60 ps apart at FF, and such hops were most of the worst hold
endpoints (a direct ``QN`` to ``SI`` connection at -10.0 ps in the rebuild of f953fe8).
Stitched by leaf, 1,120 hops cross leaves, and the tree stage's hold repair needed 1,156
delay cells against 1,729 (trial cts1, from final-6's placement). The scan flush passes
on final-6's tree stitched this way.

Floorplan
---------

The core holds the cells after the scan swap, one site of padding on each side of
every padded cell, and the macros at 53% utilization, 1.5 times as wide as it is
tall. It must also be tall enough for the upright macros above a south band of at
least 60 um. The script derives the outline from the measured areas until the
outline is fixed at RTL freeze by ``DIE_SIZE``.

The nine ``fakeram7_2048x39`` stand upright, flush with the north core edge. Their
pins lie on one long edge (west in R0, east when mirrored), so pairs stand back to
back and every pin edge faces a channel of 22 um or the middle of the core.

===================  ==========================================  =======================================
bank                 order from west to east                     pin edges face
===================  ==========================================  =======================================
line buffer 1        MY, channel, R0 MY, channel, R0 MY          the channels and the middle
line buffer 2        R0 MY, channel, R0 MY, channel (east edge)  the middle, the channels
statistics           R0 MY, channel, R0 MY                       the south band on both sides
===================  ==========================================  =======================================

Line buffer 1 starts at the west core edge and line buffer 2 ends one channel short
of the east edge. The first box, moments and divider sit between them. The four
``fakeram_256x64`` stand flush with the south edge in the east half of the band,
60 um west of the east edge, where the segmentation and the calculator are placed.
Rows are cut 2 um around every macro, and a tap cell every 25 um keeps each cell
within 30 um of a tap.

The video inputs ``s_axis_*`` sit on the west edge and the outputs ``m_axis_*`` on
the east edge, in bus order, at the height of the south band (M4). Clocks, reset and
scan ports sit in the middle of the south edge (M5).

Power grid
----------

=====  ==========  ==========  =========  ================================================
layer  direction   width (um)  pitch      placement
=====  ==========  ==========  =========  ================================================
M1     horizontal  0.018       0.54 um    cell rails
M2     horizontal  0.018       0.54 um    cell rails
M5     vertical    0.12        5.4 um     core straps; 2.7 um over the macros' M4 pins
M6     horizontal  0.288       5.4 um     core straps
M7     vertical    0.544       8.192 um   a VSS and VDD pair and a second VSS strap in each band period
M8     horizontal  1.6         25 um      a VDD and a VSS strap under every bump row
M9     vertical    1.6         25 um      a VDD and a VSS strap under every bump column
=====  ==========  ==========  =========  ================================================

The vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um and those between M8
and M9 one of 0.114 um, as the kit's deck requires. The platform gives M8 and M9 no
resistance, so the flow sets the extraction rules' values (8.4e-3 and 8.9e-3 ohm a
square). Each rail's bumps stand 50 um apart in both directions, and the VSS array
is offset from the VDD array by 25 um. ``flow/bumps.py`` computes the bump columns
and rows from the die size for the grid, and writes
``signoff/catnip_itm.bumps.toml``, which feeds each 16 um pad at five points along
its rail's M9 strap.

M7 carries a VSS and VDD pair and a second VSS strap in every band period of the reserved
M7 tracks, clear of the reserved bands. With one pair in every second period the worst VSS
drop of final-4 was 2.97% at the south edge, up to 42 um from a VSS bump; the stronger
pattern gave 1.90% on VSS and 1.92% on VDD on final-4's cells (runs/grid-eco.rst). Runs
final-5 and final-6 added those straps after routing in a grid stage; ``flow/pdn.tcl`` now
lays them, so the grid is whole before placement and no stage after routing adds straps
or removes vias. On final-6's pins database the power-grid stage lays the grid stage's
straps at the same places, and one more VSS strap at the core's east edge that the grid
stage had left out (84 VSS and 42 VDD straps on M7).

The macro grid's halo cuts the core straps 2 um from a memory's west and east edges and
1.8 um from its north and south edges. With 2 um all round, the core M5 straps began at
y 46.232 um above the 256x64 memories (top edge at y 44.16 um), above the rail of the
first row at y 46.17 um, so that rail had no via stack over 43.2 um between x 191.65 and
234.85 um and was fed from its two ends; final-7 placed a clock buffer near its middle
and read 2.34% of VDD drop there (runs/ir-trace.rst). With 1.8 um the VDD straps begin at
y 46.113 um and reach that rail (release build final-8's power-grid database). The VSS
rail ends in the channel between the two 256x64 pairs are not changed.

Product rules
-------------

``flow/rules.py generate`` reads the installed kit at build time. Padding applies to
scan flops (sequential cells with ``SE`` and ``SI``), full adders (an output that is
the majority and one that is the parity of three inputs) and complex gates (four or
more inputs and a function that is not a single AND or OR term). The M7 bands hold
32 tracks in every 128, on the kit's M7 track grid, and are routing obstructions for
every block wire. Clock trunks run on M5 and M6. ``make rules-report`` exports the
routed block's M7 shapes, clock wires and cell rows, and ``flow/rules.py check``
fails on any M7 shape in a reserved band, any trunk wire below M5 outside the pin access of
its net, and any padded cell with a neighbour within one site. The M7 shapes are the
wires, the straps and the M7 enclosures of vias, and ``make views`` writes the abstract
only when the same shapes lie under its M7 obstruction. The plan's section "Clock
pin access" defines pin access from the kit's geometry: the via stack from a pin up to
M5, with landings on M2, M3 and M4 whose lengths follow from the track grids, via pads
and cut spacings (and from the block's own M5 straps), counted from the footprint of the
pin's cell. ``generate`` derives those figures from the technology LEF, the track file,
the cell LEF's site and ``flow/pdn.tcl``, so the rule set's stamp covers those files.

The route stage lays the clock trunks itself before any signal net is routed in detail
(``flow/trunk_route.tcl`` with the planner and checker ``flow/trunk_route.py``). Runs
final-4 to final-6 left 789 to 928 trunk pieces below M5 outside pin access, because the
detailed router lays a trunk pin's access anywhere inside its 0.57 um global-route cell,
wider than the allowance, and leaves its guides for short jogs; routing the failing trunks
again asked the same router the same question (runs/trunk-trials.rst). The pre-route takes
that question away from the router:

- The trunk nets are those of the rule report: the clock nets traced from ``vclk`` and
  ``scan_clk`` that drive only tree cells (``trace_clock_nets`` in
  ``flow/clock_nets.tcl``), 781 on final-6's tree.
- At each cell pin a via stack rises to M5: V1 on the pin's own M1 bar at an M2 track (the
  clock gates' M2 ``CLK`` pins start at V2), then landings on M2, M3 and M4 to the next
  layer's track, each within the plan's allowance, with the layer's minimum area, clear of
  the supplies, of other pins and of other trunks. No other net's pin may lose its last M2
  access point beside a stack.
- Each net's trunk is a comb on M5 and M6 tracks clear of the straps: an M6 spine with M5
  drops to its pins, or an M5 spine with M6 branches where that is shorter. The port nets
  join their M5 port pins directly. Nets that find no route are tried first in another
  round, since a pin under an M5 strap pair has only two usable tracks.
- The checker reads the plan's file back and fails on a landing over the allowance, a
  trunk wire below M5 outside the reach, a wire or via on or within spacing of a strap, two
  nets within spacing, two pieces of one net on one layer within spacing that do not
  touch, a wire under minimum area, an open pin and a pin left without an M2 access point,
  and on a via that a net's paths lay twice at one place. The stage stops when it fails,
  and the tests under ``tests/flow`` show each failure on a small case.
- A vertical trunk's branch meets the net's earlier branches only within the vias' reach
  of the spine's track (``own_clash`` in ``flow/trunk_route.py``). Elsewhere it keeps the
  spacing from them. Final-9 broke this in two ways. Two M5 runs of
  clknet_4_7_0_clk_regs ended 34 nm apart on one track, and sign-off's router check
  found four end-of-line markers there. One M6 branch of clknet_6_36_0_clk_regs ran from
  the spine over another branch of the net on the same track. The extraction cut that
  net in two RC parts of 84 and 4 nodes. The first route stage of final-10 repeated
  both. Re-encoded on that database with the overlapping branch leaving a point of the
  other, the net extracted in one part; re-encoded as planned, the split repeated.
- Where two M6 branches leave an M5 spine at one point on opposite sides, the second
  branches on M6 from the first branch's VIA56 (``drop_repeated_vias`` in
  ``flow/trunk_vias.py``), and ``trunk_route_encode`` names every via as a junction on
  the layer it leaves to. Final-7's pre-route gave each branch its own VIA56 there: 36
  equal V5 cuts on 23 nets, which the router and the DRC deck merge and sign-off's
  routing check reads as cut shorts. The release stops on a trunk net whose wire has more
  than one path that starts on its own (``tests/flow/test_trunk_encode.py``).

How the routers keep the trunks: each trunk net is written as special wiring (fixed
``dbSWire`` shapes with the kit's vias) and marked special, and a routing obstruction lies
over each of its wires. The detailed router neither routes a special net nor moves its
shapes, and routes the other nets around them; that is how it treats the supply grid. The
global router routes no special net but does not count a signal net's special wiring as
used capacity (its resource tables were equal with and without the trunks laid), so the
obstructions stand for the trunks there. The global route runs again around them before
the guides are written. After the detailed route ``trunk_route_release`` removes the
obstructions and writes each trunk as ordinary routed wiring of its net (``dbWireEncoder``,
the same vias), and requires the shapes to equal the file, so that extraction, the DEF and
the rule report see routed nets. The ECO holds them special again while it routes and
releases them after. The trunks take the form in which the routers already keep the
supply grid's shapes, rather than a setting on ordinary wires.

Constraints
-----------

Times are in ps and loads in fF. ``constraints/catnip_itm.ports.sdc`` holds what
all modes share: the chip's driver (``BUFx4_ASAP7_75t_L``) and 5 fF on every port,
5% derates early and late on cells and nets, 10% on the memories, whose only view is
typical, and the bound on the asynchronous reset.

=========  ==================  ===========================  =====================================================
mode       clock               case analysis                port delays (at the mean clock arrival)
=========  ==================  ===========================  =====================================================
func       vclk, 925.9 ps      test_mode 0, scan_en 0       video and scan ports in 370 ps, out 460 ps
shift      scan_clk, 10 ns     test_mode 1, scan_en 1       every port 2 ns each way
capture    vclk, 925.9 ps      test_mode 1, scan_en 0       as func
flow       both                none                         as func and shift, test controls on scan_clk
=========  ==================  ===========================  =====================================================

The flow's constraints leave ``test_mode`` and ``scan_en`` free. Both clocks then
reach the registers through the clock mux, which passes one at a time, so they form
physically exclusive groups.

Checks
------

``make gate`` holds the placed block to its targets: utilization, outline, macro
halos and the south band, macro orientation and channels, port edges, scan chains
traced from port to port through buffers, and routing layers with every reserved
band blocked. ``signoff run signoff/catnip_itm.toml --early build/catnip_itm/place.odb``
judges the constraints and the taps in all three modes.

Clock tree and repair
---------------------

The clock stages load the slow corner (LVT and SLVT, SS) and the fast corner (FF) in one
session, so that hold is repaired at both. They run with their own thread count
(``POST_PLACE_THREADS``, 8). Trunks are routed on M5 and M6 by the product rule, and
clock wires are estimated with the M5 values of the kit's extraction rules.

``vclk`` and ``scan_clk`` meet in ``u_clock_mux.u_mux``, so one tree is built from the
mux output for both. Sinks are clustered 16 at a time within 25 um. With clusters of 24
within 40 um (run cts-1) the leaf nets in the 22 um channels between the memories ran up
to 108 um from their buffers, and those leaves were the latest registers. The memory
clock pins are taken off the net before the tree is built, since the builder would give
the memories a tree of their own clocked ahead of the registers.

``flow/clock_balance.tcl`` then evens out the tree by measured arrivals. The clock
mux's select is held for ``vclk`` while it measures: left free, the select's input delay
reaches the clock pins through the mux as a data arrival. Each memory clock pin gets two
``BUFx12``: one beside the pin, and one beside the driver of the tree net that feeds it,
so that the tree's own net carries no long stub. The feed is the net 1 to 5 levels above
the register leaf buffer nearest to the pin whose measured arrival at the pin lies
nearest the registers' median. In run cts-1 a single buffer at the pin, two levels
above the leaf, loaded the tree net with up to 170 um of wire, and that alone delayed the
register leaves below it by up to 90 ps. The step then finds the early sink groups (the
sinks of one driver) whose earliest sink lies more than 45 ps below the latest sinks
(the 99.5th percentile, set once from the first measurement). Each gets a ``BUFx4`` in
front of its driver where that driver feeds only sinks, or a ``BUFx4`` of its own for
its sinks where the driver also feeds tree cells, so that no subtree below is delayed
with it. That buffer stands at the centre of its sinks' pins, so that its own net is
short; the buffer in front of a driver stands beside the driver. In final-9 the buffer of
its own stood beside the driver, and clkbuf_balance_76 drove two far flip-flops with
132.0 ps of clock slew at TT on the placement estimate of the tree stage and 91.1 ps at
sign-off, against the 60 ps limit. Up to four rounds repeat this. The gated branches are
the early ones: the builder balances them against the free branches only coarsely.

On a trial from the place-4 database (placement parasitics, SS), the tree alone spread
the registers' arrivals over 79.5 ps. After the memories were hung and 280 balance
buffers were added, all sinks, the memories included, lay within 45.4 ps.

The chains are then stitched again by clock leaf (section Scan). The flow's constraints
are read again with ``::clock_tree_built`` set, so that the port delays count from the
mean clock arrival of the built tree. Setup is repaired first, then hold.

Every stage that repairs hold does it through ``repair_hold_fully`` in
``flow/corners.tcl``, with the HB delay cells alone (the other buffers and inverters are
barred during the step). ``repair_timing -hold`` can leave endpoints behind with
RSZ-0064: the rebuild of f953fe8 left a scan input at -2.5 ps in its ECO and went on, and
missed hold at sign-off by 10.0 ps. Each endpoint still below the margin then gets a
``HB2xp67`` before its pin (``insert_buffer -load_pins``) and the repair runs again, up to
three times. An endpoint left below 0 ps at either corner stops the stage. The margins are
5 ps in the tree stage, 10 ps in the route stage, where the delay cells are routed with
everything else, and 8 ps in the ECO, since sign-off read hold at FF 3.8 ps below the
ECO's own estimate on final-4. A margin of 10 ps in the ECO cost 1,370 delay cells and
14,242 nets routed again on final-6's routed block, against 201 cells and 2,603 nets at
5 ps (trial eco-margin-10, repair only).

Neither placement nor the tree stage runs ``optimize_mirroring``. Its choice among flips
of equal gain follows memory addresses, so one placement input gave three results in
three runs, one to three cells apart in orientation; without it two runs repeat exactly,
at 1.4% more wire and the same setup (runs/host-trials.rst).

``flow/stage_timing.tcl`` times a stage in one session for each mode and corner, with
propagated clocks. It also measures the clock arrival at every register and memory
clock pin (clock gates are no sinks), and gives the skew over all of them and the mean,
least and greatest insertion delay, and the worst clock-pin slew. A seventh session
times the functional mode at the typical corner (``LIBS_TT``), where sign-off judges
clock-pin slew. ``flow/stage_summary.py`` gathers the seven reports and the SLVT share.
It fails when a report or a figure is missing, and when the skew is over 80 ps, the
clock-pin slew at typical over 60 ps (sign-off's limit for the kit) or the SLVT share
over 32%. On the tree stage of the final-9 flow, rebuilt at d0667f3, the typical session
read 132.0 ps at u_input_stage.beat_data[20], the pin of final-9's sign-off miss, so the
summary fails there.

Routing
-------

Global routing keeps back 40% of M2, 30% of M3 and 20% of M4 to M7 for pin access and
vias, and fails the stage on any overflow, leaving the congestion map in
``reports/route_congestion.rpt``. The reserved M7 bands are routing obstructions from
the power grid stage.

The tree is balanced again on the global route's wires before detailed routing, by the
same procedure as after the tree (``delay_early_groups`` in ``flow/clock_balance.tcl``,
45 ps window, up to four rounds, the clock mux's select held for vclk). Each round's new
``BUFx4`` cells are legalised and their nets routed globally before the arrivals are
measured again, so every net that the balance changes is timed on a wire. The balance
moved here from the final ECO: there, on the routed parasitics, its new clock buffers'
nets had no wire parasitics while hold was repaired, and hold behind them missed by up to
3.4 ps at FF (final-2). Balanced before detailed routing, the router wires every buffer
and the extracted parasitics hold the balance.

Setup is then repaired where it misses, and hold always, with the HB cells alone and a
margin of 10 ps at both corners; the changed nets are routed again globally. A placement
estimate comes first, since the balance's edits leave nets marked for a new estimate that
the global-route estimate does not clear, and ``repair_timing`` otherwise stops with
EST-0104 (seen on a trial from cts-2's database). Detailed routing uses M1 to M7. The
kit's technology LEF has no antenna rules, so the antenna check has nothing to repair and
stands to show any that a later kit adds. The routed block is written as
``route_unfilled.odb``, and every free site is then filled with ``FILLER`` cells of the
neighbours' Vt (the filler placer stops with DPL-0050 when a Vt has none), whose supplies
are connected. The routed block is timed on parasitics extracted with the platform's
OpenRCX rules.

The global route's estimate differs from the extraction. On route-3's database, in the
flow's constraints at FF, one line-buffer memory input read +3.5 ps of hold on the
global route's wires and -27.6 ps on the extracted ones: the estimate gave the launching
flop's output 12.6 fF against 7.3 fF extracted, and put both clock branches 23 to 33 ps
later. Hold at the memory inputs is therefore left to the final ECO, which repairs on the
extracted parasitics.

Final stage and ECO
-------------------

``flow/extract.tcl`` extracts a routed stage with the platform's OpenRCX rules in a
session of its own and writes ``STAGE.spef``, because extraction drops the router's
patches from the database in memory. ``flow/final.tcl`` runs one ECO round on the routed
database and its SPEF, with the flow's constraints. It changes no clock net. It first
opens the global route for incremental changes and estimates every net from it, then
reads the SPEF at both corners (the kit has one set of extraction rules), which replaces
the estimate on every routed net. A net that the repair changes is then estimated from
its new global route, so the repair sees a wire on every net it times. Setup is repaired,
then hold with the HB cells alone and a margin of 8 ps. On route-3's database this
sequence and the SPEF alone gave the same hold after repair, and the nets of the new hold
buffers were all annotated.

A round runs only where setup misses or hold lies below the margin at either corner, and
otherwise writes the input again. The laid clock trunks are held as special wiring while the
round routes, and released to ordinary wiring after it (``trunk_route_hold`` and
``trunk_route_release``), so that the router keeps them as laid. It removes the fill, legalises the new and resized cells with every earlier
cell locked, destroys the wires of every net whose pins changed or whose cells moved, and
of every net on a cell within 0.5 um of a new or changed cell (``ECO_NEIGHBOUR_UM``),
routes those nets again globally and in detail, then fills and connects the supplies. The
neighbours' nets are routed again because the closure run's first ECO route stopped with
DRT-1231 (a pin without an access point) on the SE pin of a scan flop whose old wires left
it no access beside a new hold buffer. Should the route still stop with DRT-1231, the wires
of every net on the named pin's cell are destroyed and the route runs again, up to four
times; the router names the pin in the log only, so the stage reads its own log for it.
Where the detailed route leaves markers, the wires of the nets that the markers name and
of every net on their cells are destroyed and routed once more: a second ECO round laid
on top of the old wires (trial final-3) kept 86 M1 and M2 spacing markers after two
passes and was stopped, so the flow has one round. The stage writes ``final.odb``,
``final.def`` and ``final.v`` before any new extraction, and ``reports/final_eco.txt``
says whether the round ran. The GDS is streamed from ``final.def``.

The GDS is streamed by ``flow/stream_gds.py`` with KLayout, using the layer map of the
platform's ``asap7.lyt``. The LEF files are given by absolute path, because the
``.lyt`` names them relative to the DEF's folder and a DEF read from elsewhere would
lose its vias with a warning only. Cells are kept as instances of the kit's L and SL
layouts. The memories have no layout in the kit and stay black boxes. Pins keep the
map's datatype 251, which sign-off reads as metal, so they are not copied to another
datatype.

Closing ECO
-----------

``flow/eco.tcl`` runs one more ECO round on the final stage's routed database and its
SPEF, with the final stage's procedures (read from ``flow/final.tcl``), and writes the
hand-off database ``eco.odb``. It is the answer to three misses of release build final-7:

- Hold at the memory inputs. The final stage's hold repair estimates a changed net from
  its global route. In final-7 it put a hold buffer on the other load of a line-buffer
  memory's write-data net; the estimate of that net gave more capacitance than the
  extraction, so the memory input read +9.1 ps on the estimate and -5.9 ps extracted at
  FF, and no cell went in front of it. The closing ECO reads the endpoints below its margin
  (``ECO_HOLD_MARGIN_PS``, 8 ps) on the extracted timing, before any change, and puts an
  HB2 delay cell at each one's own pin where the setup slack there is at least
  ``ECO_MEND_SETUP_PS`` (100 ps). A memory pin's cell is placed 3 um outside the memory's
  nearest edge.
- Slew at scan inputs. The chains stitched again by clock leaf after the tree can join two
  flops 180 um apart with no buffer on the hop (final-7: 0.3596 ns at SS against 0.32 ns).
  The round sets a maximum transition of ``ECO_SLEW_LIMIT_PS`` (288 ps, the limit less
  10%) on the design and puts a ``BUFx4`` at the driver of each net whose loads exceed it;
  the buffer drives every load of the net that is over. ``repair_design`` stopped here
  with RSZ-0074 on a net without a global route.
- Repeated trunk vias. ``flow/trunk_vias.py`` removes any via that a trunk's route lays
  twice at one place and lays the changed trunks again; the pre-route now lays each via
  once, so on final-8 this changes no net.

After these cells the round reads the input's SPEF again for every net whose pins did not
change. A net whose pins changed keeps its name, and the SPEF would give it the wire and
loads it had before the edit, so it keeps the estimate from its global route
(``flow/spef_without.py`` leaves its section out of the copy that is read). On final-9 the
stale section of a memory enable register's output, whose long scan hop had gone to a new
buffer, made the round read hold at the memory's ``ce_in`` at +8.0 ps, where the
extraction after the round read -13.3 ps at FF.

Then setup below 0 and hold below the margin are repaired as in the final stage, and every
endpoint must end at 0 ps or above (``repair_hold_fully``). The cells are made by
``insert_buffer`` after a detailed placement with every placed cell locked, which moves
nothing and builds the legaliser's grid: without it ``insert_buffer`` stopped with a
floating point exception in the legaliser (``pointOffMacro``) once the global route was
open, on final-7 and on a probe on the placed database. Cells added before the global
route was open left new nets without routes (EST-0005), and cells made by the timer's
network commands were not seen on their new nets. The legalisation, the routing of the
changed nets, the fill and the trunks' hold and release are those of the final stage.
``reports/eco_eco.txt`` says whether the round ran, and ``eco_input_slacks.txt`` and
``eco_repair_slacks.txt`` give the slack before it and on its own estimate after repair.

Results after the clock tree and routing
----------------------------------------

The records under runs/ give each run in full: cts-1 and route-1 (first tree and route),
route-2 (first routed block, timed on its SPEF), cts-2 (balanced tree) and route-3 with
final-1 (routed block of the frozen RTL and its first ECO), final-2 (the ECO that balanced
the routed tree), and final-4 (the closure run from a clean checkout, with the balance at
global route).

On the frozen RTL the balanced tree gave 46.2 ps of skew at SS and 56.8 ps at FF on the
placement estimate (cts-2), and 87.2 ps at SS and 46.8 ps at FF once routed and extracted
(final-1). The estimate put the coefficient memories' clock pins 80 to 95 ps later than
the routed tree does. Final-2's ECO measured the routed tree on its SPEF and delayed the
early sink groups, but repaired hold without wires on the new clock nets. In final-4 the
tree is balanced at global route instead: 53.6 ps of skew at SS on the placement estimate
after the tree, sinks from 493.8 to 546.4 ps on the global route's wires (one more
buffer), and 68.2 ps at SS and 43.0 ps at FF over all 12,975 sinks once routed and
extracted (sign-off's own figure 62.0 ps). Hold after the ECO is +7.0 ps at SS and
+1.2 ps at FF in every mode (runs/final-4.rst). Detailed routing of the full block takes
about 40 minutes on 8 threads and 25 GB; an ECO's detailed route takes about 30 minutes
and as much memory, so two cannot run side by side on this machine.

Results at placement
--------------------

From ``make place`` on the RTL of commit 116fdfd, at SS with 5% derates, 30 ps
setup uncertainty and ideal clocks. They are estimates until the clock tree is
built and the block is routed.

==============================  ============================
figure                          value
==============================  ============================
synthesized cells               51,421 (12,957 flops, 8,601 buffers and inverters)
placed cells                    51,063 and 9,183 taps
SLVT share                      6.6%
cell area                       8,909 um2
macro area                      33,292 um2
die                             349.9 x 235.4 um
utilization                     52.8%
scan chains                     8 of 1,619 or 1,620 flops
worst setup slack, func         +6.4 ps (TNS 0)
worst setup slack, capture      +6.4 ps (TNS 0)
worst setup slack, shift        +338.2 ps (TNS 0)
==============================  ============================

``make gate`` and ``make rules-report STAGE=place`` pass on this database, and the
early sign-off run passes lock, sdc, constrained, exceptions and taps in all three
modes.
