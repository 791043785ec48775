final-6: the whole flow from a clean checkout, the trunk stage without blockers
===============================================================================

Run: a fresh clone of commit a60568f with an empty build folder on a new machine of the same
kind (15 cores, 47 GB), built with the Makefile's defaults (``THREADS`` 4 up to placement,
``POST_PLACE_THREADS`` 8 after it). The stages up to the trunk stage, the GDS, the picture,
the SPEF and the stage summary came first, then ``make views``. The rebuilt Liberty files
differed from the committed ones, so they were committed (11d9a49) and pulled into the
clone, and ``make signoff`` at 11d9a49 found every stage up to date and ran the whole
sign-off run and the project's own checks. RTL: the frozen RTL (a2048e6) with the change
listed in the plan's "RTL freeze" section (commit 112e005).

What changed since final-5, and why:

- trunks: the trunk stage of commit d615e31 removes no blocking signal nets
  (``TRUNK_BLOCKERS = 0``) and never removes a clock net as a blocker, so that the vclk
  port net keeps the wires of the route stage (final-5 routed it again as a blocker, and it
  came back with M4 jogs 32 um from its pins).
- Nothing else: flow, constraints and RTL up to the grid stage are final-4's and final-5's.

Times on this machine: synthesis and placement 11 minutes, the clock tree 20, routing 72,
the final ECO 75, the grid stage 6, the trunk stage 71; GDS, picture, SPEF and views 3
(run with ``make -j4``); the whole sign-off run 43 and the project's own checks 5. In all
5 hours and 10 minutes from the empty build folder to the verdict line, 5 minutes of them
the pause to commit the views.

The stages up to the final ECO repeat final-4 at the same thread counts: placement func
+10.2 ps at SS with ideal clocks; after the tree +34.3 ps, hold +6.9 ps SS and +3.6 ps FF;
repair at global route +7.0 ps, hold +5.3 ps SS and +5.0 ps FF; the ECO routed the same
2,603 nets again and stopped once with DRT-1231 on the same SE pin, cleared by the stage's
retry. The grid stage laid the same 83 M7 straps, 3,569 V6 vias and 729 V7 vias, and
removed the same 221 vias.

Stages after the ECO
--------------------

=================  =========================================================================
stage              result
=================  =========================================================================
grid               as final-5: 83 M7 straps, 5 signal nets listed with M7 jogs on the new
                   straps; rule report on its database: 928 trunk pieces on 340 nets, one
                   of them on the scan_clk port net (0.12 um of M4, 0.012 um from a pin)
trunk              340 failing trunk nets with 928 pieces; 36 cells moved beside their
                   partners; 293 nets with 806 pieces left; their wires and those of the
                   grid stage's 5 nets removed, no blocking signal net removed. The detailed
                   route stopped 2 minutes in with DRT-1231 on the same SE pin as the ECO's;
                   the stage removed that cell's wires and routed again: router markers
                   574, 58, 35, 0 by iteration, 56.5 minutes on 8 threads, 27.5 GB at its
                   peak. After it, 271 nets with 789 pieces; the whole stage took 66 minutes
views              both Liberty files changed (committed in 11d9a49); the abstract LEF is
                   the same
=================  =========================================================================

Each mode alone on the extracted parasitics (``flow/stage_summary.py``)::

    mode     corner   WNS ps     TNS ps  hold ps   hold TNS  sinks  ins mean  ins min  ins max  skew ps
    func     ss         20.6        0.0      8.1        0.0  12975     443.0    419.4    486.3     66.9
    func     ff        285.4        0.0      0.8        0.0  12975     260.2    246.4    290.5     44.1
    shift    ss        271.1        0.0      8.1        0.0  12975     446.2    422.7    489.6     66.9
    shift    ff        549.7        0.0      0.8        0.0  12975     260.3    246.5    290.7     44.1
    capture  ss         20.6        0.0      8.1        0.0  12975     443.0    419.4    486.3     66.9
    capture  ff        285.4        0.0      0.8        0.0  12975     260.2    246.4    290.5     44.1

       cells  SLVT %   cell um2  macro um2   core um2  utilization %
       55103     6.7     9398.2    33291.8    79201.1           53.9
    trunk summary: PASS

The rule report on the trunk stage's database (``make rules-report STAGE=trunk``, full list
with ``flow/rules.py check --show``)::

    reserved_m7: pass (0 violations)
    clock_trunk: FAIL (789 violations)
    padding: pass (0 violations)

The 789 pieces hold 488.0 um of wire (M2 128, M3 342, M4 319 pieces) on 271 nets: 575 on the
tree's own nets (gated branches included), 173 on the balance nets, 19 on the delay nets of
the vclk port, 15 on the memory feed nets and 7 on the scan_clk port net. By distance from
the nearest pin of the net: 737 within 0.5 um, 15 from 0.5 to 1 um, 24 from 1 to 5 um, 13 at
5 um or more. The longest is still 14.9 um of M4 on ``clknet_4_15_0_clk_regs``. The vclk
port net has none.

make signoff
------------

``make signoff`` at commit 11d9a49 (the stages up to date): MAKE SIGNOFF FAIL, with the rule report as the one failed part.

=============  ==========================================================================
part           result
=============  ==========================================================================
signoff        SIGNOFF PASS: 29 checks passed (lock included: the clone had the locked
               limits beside it); not applicable: frozen, antenna (the kit has no antenna
               rules), levels, faults, record (this run wrote runs/signoff.csv).
               43 minutes on 8 threads
scan_flush     SCAN FLUSH PASS: 8 chains of 1,620 or 1,621 flops of the trunk stage's
               netlist, 0 mismatches, 0 unknown values (113 s)
fourstate      FOURSTATE PASS
rules          FAIL: reserved M7 0 violations, padding 0 violations, clock trunk 789
               violations (488.0 um of wire below M5 outside pin access)
stage_summary  PASS (the table above)
=============  ==========================================================================

Sign-off figures (build/catnip_itm/signoff_run/report.json):

=============  ============================================================================
check          result on final-6
=============  ============================================================================
slack          setup +20.6 ps (SS), +245.4 ps (TT), +288.4 ps (FF) in func and capture;
               hold +8.1 ps (SS), +8.0 ps (TT), +0.8 ps (FF) in every mode; output hold
               +42.5 ps at FF. The worst hold at FF runs from
               ``u_line_buffer.bank[2].u_sram.address_pin[10]`` to the scan input of
               ``u_line_buffer.bank[0].u_sram.read_pin``, as in final-5
clocks         skew 60.9 ps, port skew 37.9 ps at SS (at most 46.3), clock slew 33.3 ps
               at TT; mean insertion 414.9 ps (SS), 306.0 ps (TT), 244.1 ps (FF)
rtl            passes: 13,161 of 13,162 register next states proved, 1 of 39,906 compare
               points (``u_calculator.region_column[4]``) rests on 20,000 random cycles
equiv          passes (the trunk stage's netlist against the synthesized one)
gatesim        passes: 24 of 24 items
power          105.8 mW at TT on the workload (clock 10.7 mW, leakage 1.8 mW)
ir             passes: VDD 13.5 mV (1.925%) at ``delaybuf_9_vclk`` (209.68, 46.17 um),
               VSS 13.3 mV (1.91%) at ``clkbuf_leaf_454_clk_regs`` (248.67, 4.86 um)
drc            passes: 0 markers beyond the 15 rules that stock blocks break too (94,999
               markers in those), on 168 of 840 windows
lvs            passes: 7 of 7 items; the memories are black boxes taken as their LEF pins
routing        passes: 0 violations, 0 opens, 0 shorts; 294,499 um of wire, 506,359 vias
rebuilt        passes: the committed LEF and both Liberty files equal the rebuilt ones
goals          throughput 100%, latency 16,112 cycles (at most 16,160), die 81,699 um2
               (at most 81,700)
coverage       99.7% of lines, 99.5% of branches; mutants 28 of 30, 17 of 20 in control
=============  ============================================================================

Before and after, by class:

===========================  ==============================  ==============================  ==============================
class                        final-4 (make signoff)          final-5 (make signoff)          final-6 (make signoff)
===========================  ==============================  ==============================  ==============================
setup, SS                    +20.7 ps                        +22.4 ps                        +20.6 ps
hold, SS / TT / FF           +7.0 / +7.0 / +1.2 ps           +7.7 / +7.1 / +1.1 ps           +8.1 / +8.0 / +0.8 ps
``rtl``                      passes, every register paired   passes, every register paired   passes, every register paired
trunk pieces below M5        928 (601.3 um); none on the     791 (469.7 um); 7 on the vclk   789 (488.0 um); none on the
                             vclk port net, 1 on the         port net, 2 of them 32 um       vclk port net, 7 on the
                             scan_clk port net 0.012 um      from its pins                   scan_clk port net, 6.5 to
                             from a pin                                                      32.9 um from its pins
IR, VSS / VDD                2.97% / 2.07%                   1.91% / 1.92%                   1.91% / 1.925%
skew (sign-off / own, SS)    62.0 / 68.2 ps                  60.7 / 67.3 ps                  60.9 / 66.9 ps
DRC                          0 beyond stock rules            0 beyond stock rules            0 beyond stock rules
===========================  ==============================  ==============================  ==============================

Causes of what is still open:

- Clock trunks: as in final-5, the detailed router lays a trunk's access inside a gcell of
  0.57 um, wider than the allowance, and leaves the guides for short jogs below M5
  (runs/trunk-trials.rst). Without blockers the count is that of trial 2 (787) within 2.
- The scan_clk port net failed the rule before the trunk stage with one piece 0.012 um from
  a pin, so the stage routed it again as a failing trunk. It came back with seven M4 jogs
  of 0.12 to 0.26 um, 6.5 to 32.9 um from its pins. The port nets' layer rule of the route
  stage does not reach a net that the detailed router lays again, which is also how final-5
  lost the vclk port net. The next change to the stage is to leave the clock port nets out
  of the failing trunks it routes again, as it already leaves them out of the blockers. It
  is not made in this run.
