Design review
=============

The plan was reviewed before any RTL by reading the requirements and the plan side by side
and working concrete cases through them. Each row below is a case that failed on the plan,
its severity, the fix that the specification now carries, and the test or run that covers
it. The result column says what that test or run has shown so far, with the commit or run
that showed it. "Open" means that the covering test or run has not been run yet.

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - DR-1
     - A horizontal running sum that keeps its start value leaves an offset after a random
       power-up, a reset at column 1,000 or a line cut short at 3,000 of 3,840 beats.
     - high
     - The running sum is loaded with five times the first column sum at every line start
       and flushed with the last column; nothing is carried across lines. A short line is
       padded with its last pixel, so every line is W pixels long.
     - bench runs ``reset_frame`` and ``cadence`` (short line, reset mid-line); gate
       simulation from random and all-ones starts
     - bench part passes (711ace6); gate simulation passes on the synthesized and the
       routed netlist from three random starts and all ones (sign-off run on final-1)
   * - DR-2
     - Acknowledges collide with pixels when P changes between frames.
     - high
     - Each acknowledge leaves ``L = 4P + D`` after its header with the P in force at the
       header. A start of frame that reduces L must come ``L_old - L_new + 2`` cycles after
       the last header, else it is ignored and flagged.
     - bench runs ``formats`` (P up and down, several packets in one blanking) and
       ``packets`` (format change too soon)
     - passes (711ace6)
   * - DR-3
     - Clock-gated registers miss the synchronous reset, so frame 1 uses power-up values.
     - high
     - The internal reset opens every clock gate.
     - bench run ``reset_frame`` (reset defaults on the first frame); gate simulation from
       all-ones and random starts
     - bench part passes (711ace6); gate simulation passes on both netlists from random
       and all-ones starts (sign-off run on final-1)
   * - DR-4
     - (a, b) does not fit 8 + 11 plain bits: b spans 14 bits and a = 1.0 wraps.
     - high
     - a has 8 fraction bits and saturates below 1.0 (epsilon at least 1); b is computed
       from the coded a and stored as an 11-bit float, exact below 256, relative error at
       most 1/512.
     - model error study (doc/model.rst); bench run ``dr4``
     - passes: worst 65.2 codes against a bound of 72; dr4 run passes
   * - DR-5
     - Three 64-bit words do not hold a region record below 128 regions.
     - high
     - Bin 7 is derived from the region's pixel count; fields are 18 bit and none
       saturates for any accepted frame size.
     - bench run ``uniform``; project test tests/region_cols at 12 and 20 region columns
     - passes at 12, 16 and 20 region columns
   * - DR-6
     - Narrow regions need more SRAM port cycles than two single-port macros give.
     - high
     - Minimum region width of 8 pixels; a frame-size packet below it is rejected and
       flagged, and the old size stays.
     - bench run ``region_min``
     - passes (711ace6)
   * - DR-7
     - Hold repair and the clock tree do not fit in 3k cells.
     - medium
     - About 7k cells of tree and hold buffers are planned; the kit's hold buffers are
       freed for hold repair; SRAM clock pins hang on the register tree.
     - cell counts at synthesis and placement (runs/)
     - 49,958 placed and 9,183 taps (place-4). After the tree (cts-2): 1,252 tree cells
       (with 272 balance buffers and 26 memory clock buffers) and 1,517 hold buffers; the
       final ECO of final-2 added 6 balance buffers and 221 hold buffers. In final-4: 1,652
       tree cells (613 balance buffers) after the tree, one more balance buffer at global
       route, and 2,024 hold buffers (1,729 after the tree, 94 at global route, 201 in the
       ECO); about 3,700 in all, within the 7k planned
   * - DR-8
     - The IR plan left no margin and fed each bump at one point.
     - medium
     - Bumps 50 um apart per rail, arrays offset by 25 um, 16 um pads, source points along
       the M9 straps under each pad; the block aims at 2% of the 3% limit.
     - signoff ir check with those sources
     - passes the 3% limit on final-8: VDD 11.2 mV (1.61%), within the aim since the grid's
       halo of 1.8 um lets the core M5 straps reach the first row above the 256x64 memories;
       VSS 15.5 mV (2.21%), over the aim, at a clock buffer in the channel between those
       memories, where the rail ends are fed from straps 3.1 and 3.9 um away (runs/ir-trace.rst,
       runs/final-8.rst); open. On final-7: VDD 2.34%, VSS 2.21%.
       Passed the 3% limit and the 2% aim on final-6: 13.3 mV (1.91%) on VSS and 13.5 mV
       (1.925%) on VDD at 105.8 mW of workload power, with the grid stage's M7 straps
       (sign-off run on final-6; 1.91% and 1.92% on final-5, 2.97% and 2.07% on final-4,
       2.92% and 1.75% on final-2).
       VSS has 24 bumps against 35 for VDD on this die; see CR-4
   * - DR-9
     - The outline arithmetic did not give 53%.
     - low
     - The outline is derived at RTL freeze from the area after scan insertion, padding
       included, with a south band of at least 60 um.
     - outline calculation in doc/plan.rst from the run that measured the area
     - outline frozen with the RTL: die 347.004 x 235.440 um, core 342.684 x 231.120 um,
       53.4% after the tree and the final ECO (cts-2, final-1), 53.9% in final-4;
       doc/plan.rst gives the arithmetic

Cases from the second review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - SR-1
     - After a reset in mid-frame, the remaining lines of the frame look like packets and
       can change the configuration.
     - high
     - A header beat carries ``4'hA`` in TDATA[23:20], which pixels and payload beats
       never carry. Outside an open frame, a beat without it is ignored unless it belongs to
       a packet.
     - bench run ``reset_frame`` (lines whose first pixel equals a packet type follow the
       reset)
     - passes; fails on a parser that also takes code 0 as a header
   * - SR-2
     - Chroma scaled by a ratio of linear luma is too saturated in the square-root part of
       HLG (41% at twice the light).
     - high
     - The ratio is that of the HLG luma code to the BT.709 luma code recovered from the
       linear luma (both gamma coded), so chroma grows as luma does in the coded domain.
     - model test test_review_cases (chroma follows the coded luma ratio, not the linear
       one); bench run ``random``
     - model tests and random run pass
   * - SR-3
     - Cb and Cr of one 4:2:2 sample can be scaled by different ratios.
     - medium
     - The ratio of the even column scales both Cb and Cr of the pair.
     - model test test_review_cases (a pair with different ratios takes the even one);
       expander unit test; bench run ``random``
     - model tests and random run pass
   * - SR-4
     - Region boundaries are undefined when W does not divide, and bin 7 can underflow.
     - high
     - One definition for all units: the last region column and row take the remainder,
       and bin 7 uses the region's actual pixel count.
     - model tests at 12, 14, 16 and 20 region columns; tests/region_cols
     - passes
   * - SR-5
     - The acknowledge queue has no stated capacity, and packets cannot be stalled.
     - medium
     - The queue holds 16 acknowledges; a packet that finds it full is dropped and
       reported in the next acknowledge.
     - bench run ``packets`` (17 packets in flight)
     - passes (711ace6)

Findings of the closure runs
----------------------------

These rows come from the first whole sign-off run (on run final-2) and from the work
that followed it. The closure runs final-4 (runs/final-4.rst), final-5
(runs/final-5.rst, final-4's build with the grid and trunk stages) and final-6
(runs/final-6.rst, a clean checkout rebuilt to GDS with the trunk stage without blockers)
are the runs that judge them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - CR-1
     - The ECO balanced the routed tree and then repaired hold while the new clock
       buffers' nets had no wire parasitics; hold missed by 3.4 ps at FF on 4 endpoints
       (final-2).
     - high
     - The tree is balanced at global route, on the global route's wires, before detailed
       routing; the final ECO changes no clock net and repairs with every changed net
       estimated from its global route and every routed net on its extracted parasitics.
     - runs/eco-trials.rst; the final stage summary and the check ``slack`` of the whole
       run on final-4
     - passes: hold +7.0 ps at SS, +7.0 ps at TT and +1.2 ps at FF in every mode (sign-off
       run of ``make signoff`` on final-4); the ECO repaired 217 endpoints with 201 hold
       buffers
   * - CR-2
     - The check ``rtl`` paired 7,519 of 12,121 flops: synthesis named array flops by
       merged memory words and merged equal registers.
     - high
     - Synthesis maps arrays to one register per word before generic synthesis and keeps
       equal registers apart; six RTL register bits that only held a constant or that
       nothing read are no longer registers (the plan's "RTL freeze" list).
     - check ``rtl`` on trial placements and in the whole run on final-4
     - passes on final-4: every register paired; 1 of 39,906 compare points rests on
       20,000 random cycles
   * - CR-3
     - Pin access of the clock trunks had no definition; the rule allowed 1 um from any
       pin, taken from the routed result.
     - medium
     - The plan's "Clock pin access" derives the allowance from the kit's geometry, and
       ``flow/rules.py`` holds it. The route stage lays every trunk before the signal
       nets' detailed route, within that allowance, and holds it as special wiring while
       the router lays the rest (``flow/trunk_route.tcl``); the trunk stage is gone.
     - tests/flow (a landing 0.01 um over the allowance fails; the pre-route's checker fails
       on a long landing, a via on a strap and two nets too close); the rule report on
       final-4 to final-6; trial dr1 (runs/trunk-preroute.rst)
     - the rule passes on trial dr1 (final-6's tree) and on release builds final-7 and
       final-8: 0 pieces below M5 outside pin access, 0 router markers. Final-7 failed
       sign-off's ``routing`` check with 36 V5 cut shorts: two branches of a vertical trunk
       each laid a VIA56 at one spine point. The pre-route now lays each via once and its
       checker fails on a repeated via (tests/flow); ``routing`` passes on final-8
       (runs/final-8.rst). Before: 928 pieces on final-4, 791 on final-5
       and 789 on final-6 after the trunk stage, with 7 far M4 jogs on the scan_clk port
       net that the trunk stage had routed again (runs/trunk-trials.rst)
   * - CR-4
     - VSS dropped 2.92% against the plan's 2% aim (DR-8), with 24 VSS bumps against 35
       VDD bumps on this die.
     - medium
     - The worst VSS region is the south edge between the statistics memories, up to
       42 um from a VSS bump; a second VSS strap on M7 in every band period (trial grid).
     - runs/ir-grid-trial.rst, runs/grid-eco.rst; check ``ir`` of the whole run on final-4,
       final-5 and final-6
     - passes the aim on final-6: VSS 1.91% and VDD 1.925% with the grid stage's M7 straps
       (final-5: 1.91% and 1.92%),
       against 2.97% and 2.07% on final-4 (``ir`` check of the whole run of
       ``make signoff``)
   * - CR-5
     - The bench did not compare a packet cut by an accepted start of frame with the
       model.
     - medium
     - The interface specification states the outcome: the packet is malformed, no field
       takes effect, the acknowledge has min(2, n) beats and counts as waiting.
     - bench run ``packet_cut``
     - passes on the RTL (0 mismatches, 5,184 pixels) and in the whole run on final-4
   * - CR-6
     - The bench did not compare a packet longer than 4P with the model.
     - medium
     - The interface specification states the outcome: no acknowledge; an accepted value
       still becomes pending; the sticky flags are cleared as if copied.
     - bench run ``long_packet``; an RTL copy that acknowledges such packets fails it
     - passes on the RTL (0 mismatches, 3,072 pixels). The flags that such a packet
       clears are reported by no acknowledge; this is the specified behaviour, and a
       weakness of it
   * - CR-7
     - No single command rebuilt the block and ran the whole sign-off with the project's
       own checks.
     - medium
     - ``make signoff``: the block to GDS with its ECO, the views, the whole sign-off run
       with its own ``--out``, the scan flush on the final netlist, the four-state check,
       the rule report and the stage summary, with one verdict line.
     - ``make signoff`` on final-4, final-5, final-6 and final-7 (clean checkouts)
     - runs; MAKE SIGNOFF FAIL on final-4, final-5 and final-6 with the rule report as the one
       failed part (SIGNOFF PASS, scan flush, four-state check and stage summary pass);
       MAKE SIGNOFF FAIL on final-7 with the rule report at 0 and the sign-off run failing
       routing, slack and electrical (runs/final-7.rst); MAKE SIGNOFF PASS on final-8, with
       SIGNOFF PASS in the release run beside it (runs/final-8.rst, runs/release-1.1.rst)
   * - CR-8
     - A clean checkout of f953fe8 built on a second machine missed hold at sign-off by
       5.7 ps at SS and TT and 10.0 ps at FF: its ECO stopped with RSZ-0064 at -2.5 ps on a
       direct scan connection whose capture clock came 49 ps after its launch clock, went
       on, and the trunk stage then routed 299 clock nets again with no timing after it.
     - high
     - The chains are stitched again by clock leaf after the tree (7,071 of 12,954 shift
       hops crossed leaves on final-6's tree, 1,120 after). Every hold repair adds a delay
       cell before an endpoint that RSZ-0064 leaves and stops the stage on any endpoint
       below 0 ps. Margins of 10 ps at global route and 8 ps in the ECO; no stage after
       the ECO.
     - runs/hold-trials.rst (hold-diag, scan-restitch, cts1, eco-margin-10); check
       ``slack`` of the release builds final-7 and final-8
     - fails on final-7: hold -5.9 ps at FF on 2 memory write-data inputs, where the ECO read
       +8.0 ps (gap not traced); +16.6 ps at SS and +13.4 ps at TT. The stitching by leaf
       left two 180 um hops unbuffered, whose slew fails ``electrical``. The tree stage needs
       1,134 delay cells against 1,729; the scan flush passes on final-6's tree stitched by
       leaf (runs/final-7.rst). Passes on final-8 at +0.9 ps at FF, +16.7 ps at SS and
       +13.6 ps at TT, after the closing ECO's delay cells before the two memory inputs and
       buffers on the two long scan hops; the +3 ps aim is missed because the list of
       endpoints below a margin gave the timer the margin in seconds and so held only those
       below 0 ps (fixed in the flow after the build, not rebuilt; runs/final-8.rst)
   * - CR-9
     - The same rebuild failed ``rebuilt``: its Liberty files differed from the committed
       ones by more than 1% (scan_clk pin capacitance 18.38 against 17.30 fF, vclk 16.17
       against 16.68 fF, the ``s_axis_tdata[11]`` arcs by about 1.5%).
     - medium
     - The committed views are those of the release build; the README says so and what a
       rebuild elsewhere showed. The cause is the host dependence of CR-10.
     - runs/host-trials.rst
     - open: no second machine was at hand to rebuild the release and compare its views.
       Final-8's own views pass ``rebuilt`` in its release run
   * - CR-10
     - Two builds of one commit parted: the rebuild's first global route gave 379,742 um
       against final-6's 379,751 um, from a capacity that already differed on M2.
     - medium
     - ``optimize_mirroring`` is left out of placement and the tree stage: its choice among
       flips of equal gain follows memory addresses.
     - trials gr1 and pl1 to pl7 (runs/host-trials.rst)
     - placement repeats exactly without it (pl6, pl7, two environments), and differed in
       1 to 3 cell orientations from run to run with it; the global route repeats on one
       input (gr1). The tree stage, detailed route and ECO were not run twice on one input;
       final-8, with a changed grid halo, repeated final-7's final-stage misses to the
       endpoint and figure (-5.9 and -1.8 ps at the same memory inputs)
   * - CR-11
     - The trunk pre-route lays the trunks after the tree has been balanced and repaired on
       the global router's estimate of them. On final-6's tree its combs moved the clock
       branch by branch: before the ECO, setup -19.3 ps at SS (+20.7 ps without) and hold
       -34.5 ps at FF (-16.2 ps without), with skew 68.0 ps at SS and 50.7 ps at FF.
     - medium
     - The final ECO repairs setup and hold on the extracted parasitics, with the trunks
       held. Balancing the tree on the laid trunks' own wires, or Steiner-shaped trunks,
       would remove the cost at its cause; neither is in the flow.
     - trial dr1 (runs/trunk-preroute.rst); the ECO and check ``slack`` of the release run
       final-7
     - on final-7's tree the route stage's extracted setup was +7.1 ps at SS, and the
       ECO needed no setup repair; sign-off setup +7.0 ps at SS (runs/final-7.rst). On
       final-8: +5.4 ps after the route stage, +5.3 ps at sign-off
   * - CR-12
     - Output chroma reached codes 0 and 4095, which Recommendation ITU-R BT.2100 reserves
       for timing references (table of the 10- and 12-bit digital representation): the
       plan's Expander step 9 and the chroma scale clamped to 0 to 4095. Luma code 400 with
       Cb 960 and Cr 64, at peak level 65535, gave TDATA 0xFFFD91 and 0x000D91.
     - high
     - The plan, the model and ``catnip_chroma_scale`` clamp output chroma to 16 to 4079;
       the interface specification ("Beat formats") gives that range. Output luma already
       lies within 256 to 3760.
     - bench run ``uniform`` (case from reset, doc/verification.rst); model test
       ``test_chroma_within_video_range``
     - fails on the frozen RTL (0xFFFD91 for 0xFEFD91, 0x000D91 for 0x010D91, 12 of 12
       compared beats wrong) and passes after the change on the RTL (lock, design, bench 16 of 16 items, coverage 99.7% and 99.5%, mutants 28 of 30 and 17 of 20 on commit 4711fc7) and on both
       netlists (gatesim of the sign-off run on final-9)
   * - CR-13
     - The global curve was the mean of the thresholded histogram projection and the
       identity, where the requirements (Function) ask for the projection as in the
       reference, "Implement Detail Enhancement Algorithm on FPGA for Real-Time and
       Energy-Efficient Embedded Systems", section II.
     - high
     - ``proj[k] = (cum[k] * R[n]) >> 4`` for n >= 1 in the plan, the model and
       ``catnip_calculator``; the identity stays for n = 0.
     - bench run ``uniform`` (a frame of 362 x 17 in bins 0, 4 and 5, then a frame that
       takes its curve); model test ``test_projection_of_three_bins``
     - fails on the frozen RTL (the frame that takes the curve differs from its first
       pixel) and passes after the change on the RTL and on both netlists (as CR-12)
   * - CR-14
     - The hand-off SDC views sourced the sign-off command's SDC helper and wrote every
       port delay as ``{*}$outside``: a timer without that helper could not read them, and
       one with it chose the reference register again among the chip's registers.
     - medium
     - ``make views`` chooses each mode's reference register on the hand-off database
       (``flow/views_reference.tcl``) and writes it into the view as
       ``-reference_pin``; ``flow/views_sdc.py`` refuses a view with a ``source`` line, a
       list expansion or a helper call, and plain OpenSTA reads each view on the hand-off
       netlist before it is kept.
     - tests/flow/test_views.py; ``make views`` on final-9
     - passes: the three views of final-9 name the register ``u_expander.linear_q[0]`` as reference and are read by OpenSTA without the helper; ``rebuilt`` passes on them in final-9's release run
   * - CR-15
     - No settle time was given for ``test_mode`` and ``scan_en``; every sign-off mode
       fixes both by case analysis, so no check measured their arrival.
     - medium
     - ``make settle`` measures the latest arrival of each control at each class of pin
       it reaches on the hand-off block at SS, without case analysis, and the integration
       notes ("Clock") state the time the clocks must stand after each change.
     - tests/flow/test_settle.py; ``make settle`` on final-9
     - passes on final-9: 2,284.1 ps for ``scan_en`` at the scan flops' SE and 584.1 ps for ``test_mode``; the clocks stand 3 ns and 1 ns (doc/integration.rst, "Clock")
   * - CR-16
     - The reserved-M7 rule report and the abstract's M7 facts skipped every via shape, so
       a via's M7 enclosure in a band, or within the abstract's 0.056 um clearance, was
       neither reported nor kept under the obstruction.
     - medium
     - ``flow/rules_export.tcl`` and ``flow/views_lef.tcl`` take the M7 boxes of every via,
       in signal and special wiring.
     - tests/flow/test_rules.py (a via in a band fails the report with 2 violations),
       tests/flow/test_abstract_vias.py; the rule report of ``make signoff`` on final-9
     - passes: the rule report of ``make signoff`` on final-9 judged 6,711 M7 shapes, 6,574 of them via enclosures, and reads 0 in each class
   * - CR-17
     - The closing ECO read hold at a net whose pins it had changed from the input's SPEF,
       which still held the net's old wire and loads. On final-9's first closing ECO a slew
       buffer took a long scan hop off a memory enable register's output; the round read
       hold +8.0 ps and the extraction after it -13.3 ps at FF at that memory's ``ce_in``.
     - high
     - The round reads the SPEF without the sections of the nets whose pins changed
       (``flow/spef_without.py``); those keep the estimate from their global route.
     - tests/flow/test_spef_without.py; the closing ECO and check ``slack`` of final-9
     - on final-9's third closing ECO the round kept 20 changed nets on their estimate, read -16.2 ps at that ``ce_in`` and repaired it; sign-off hold +5.1 ps at FF, +15.0 ps at SS (runs/final-9.rst)
   * - CR-18
     - Two branches of one vertical clock trunk could end within spacing of each other on
       one M5 track: the planner's spacing model ignored the net's own shapes. On final-9,
       two M5 runs of ``clknet_4_7_0_clk_regs`` ended 34 nm apart, and sign-off's routing
       check found 4 end-of-line markers there.
     - high
     - ``own_clash`` in ``flow/trunk_route.py``: a new branch keeps the spacing from the
       net's earlier branches except within the vias' reach of the spine's track; the
       checker fails on two pieces of one net on one layer within spacing that do not touch.
     - tests/flow/test_trunk_route.py (a gap of 40 nm beyond a run's end fails the check;
       own_clash cases); check ``routing`` of final-10's sign-off run
     - the old plan fails the new check on the first tree database of final-10 (pieces at
       158.208 um, 180.552 and 180.597 um); the new plan passes it; check ``routing``
       passes on final-10 (0 rule markers, release run at 5145a1c)
   * - CR-19
     - One M6 branch of a vertical clock trunk could run from the spine over another branch
       of the same net on the same track. The extraction cut such a net in two RC parts:
       ``clknet_6_36_0_clk_regs`` on final-9 and on the first route stage of final-10 (84
       and 4 nodes, the load ``clkbuf_balance_256/A`` apart).
     - high
     - ``own_clash`` rejects a branch whose M5 or M6 metal overlaps the net's earlier
       branches away from the spine; the branch takes another M6 track.
     - tests/flow/test_trunk_route.py; a trial that re-encodes that net on the first route
       database of final-10 and extracts it; check ``parasitics`` of final-10's sign-off run
     - the trial split the net as planned and joined it with the overlapping branch
       leaving a point of the other; on the second route stage's SPEF no net has more
       than one RC part (a trial count, not a flow step); check ``parasitics`` passes on
       final-10 (0 of 56,373 nets partial at SS, TT and FF)
   * - CR-20
     - The tree stage placed a balance buffer that takes the sinks of a net beside the
       net's driver, however far the sinks lay. On final-9 ``clkbuf_balance_76`` (BUFx4)
       drove two far flip-flops over 14.6 fF of wire: clock slew 91.1 ps at TT at
       sign-off, against 60 ps. No flow stage measured clock slew at typical.
     - high
     - The buffer stands at the centre of its sinks' pins (``flow/clock_balance.tcl``).
       Each stage's timing has a functional session at TT, and its summary fails on a
       clock-pin slew over 60 ps.
     - tests/flow/test_stage_summary.py; the tree and route stage summaries of final-10;
       check ``clocks`` of its sign-off run
     - on the first tree database of final-10 (the old placement of the buffer) the TT
       session read 132.0 ps at ``u_input_stage.beat_data[20]``, the pin of final-9's
       miss; after the change 41.1 ps at that pin in the tree stage and 32.8 ps at worst
       in the route stage; check ``clocks`` passes on final-10 (32.8 ps at TT at
       ``rows_data[14]``, 0 of 12,962 pins over)
