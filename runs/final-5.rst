final-5: the grid and trunk stages on final-4's build
=====================================================

Run: the clone and build folder of final-4 (runs/final-4.rst), with commit decb81b pulled
in. ``make trunk`` found every stage up to the final ECO up to date by content hash and ran
the two new stages, then ``make signoff`` at commit 7a20936 rebuilt the views from the
trunk stage's database and ran the whole sign-off run and the project's own checks. RTL and
netlist are final-4's: no cell was added, removed or resized.

What changed since final-4, by class, and why:

- IR (DR-8, CR-4): the grid stage (``flow/grid_eco.tcl``) adds 83 M7 straps, 3,569 V6 vias
  and 729 V7 vias, so that M7 carries a VSS, a VDD and a second VSS strap in every band
  period (runs/grid-eco.rst). It listed 5 signal nets with M7 jogs on the new straps.
- trunks (CR-3): the trunk stage (``flow/trunk.tcl``) moved 36 cells of short trunk pairs
  beside their partners, removed the wires of the 293 trunk nets still failing, of 10,437
  signal nets inside their access windows and of the grid stage's 5 nets, and routed them
  again in one detailed route (runs/trunk-trials.rst).

Stages
------

=================  =========================================================================
stage              result
=================  =========================================================================
grid               83 M7 straps (one VSS strap of the pattern, at x = 344.564 um, has no M6
                   or M8 VSS shape to join and is not laid); 221 vias that pdngen fitted
                   into the existing arrays removed; no strap in a reserved band;
                   ``check_power_grid`` passes on both nets; 4 minutes
trunk              rule check on the clock nets: 340 failing trunk nets with 928 pieces;
                   36 cells moved; 293 nets with 806 pieces left to route; detailed route
                   of the removed nets: router markers 12,902, 859, 326, 2, 0 by
                   iteration, 40.2 minutes on 8 threads, 27.3 GB at its peak; after it,
                   274 nets with 791 pieces; ``check_placement`` passes after the fill
=================  =========================================================================

Each mode alone on the extracted parasitics (``flow/stage_summary.py``)::

    mode     corner   WNS ps     TNS ps  hold ps   hold TNS  sinks  ins mean  ins min  ins max  skew ps
    func     ss         22.4        0.0      7.7        0.0  12975     445.6    422.0    489.3     67.3
    func     ff        284.7        0.0      1.1        0.0  12975     261.5    247.6    291.0     43.4
    shift    ss        265.7        0.0      7.7        0.0  12975     445.0    421.4    488.7     67.3
    shift    ff        556.5        0.0      1.1        0.0  12975     259.7    245.8    289.3     43.4
    capture  ss         22.4        0.0      7.7        0.0  12975     445.6    422.0    489.3     67.3
    capture  ff        284.7        0.0      1.1        0.0  12975     261.5    247.6    291.0     43.4

       cells  SLVT %   cell um2  macro um2   core um2  utilization %
       55103     6.7     9398.2    33291.8    79201.1           53.9
    trunk summary: PASS

The blocking nets' removal gained nothing over trial 2 of runs/trunk-trials.rst, which
routed the failing trunks alone after the same moves (787 pieces there, 791 here), and it
routed 10,437 more nets. The next run should set ``TRUNK_BLOCKERS = 0``.

The views were rebuilt from the trunk stage's database. Both Liberty files changed and are
committed (7a20936); the abstract LEF is the same as final-4's, since its obstructions
already cover M7 outside the reserved bands.

make signoff
------------

``make signoff`` at commit 7a20936 (the stages up to date): MAKE SIGNOFF FAIL, with the
rule report as the one failed part.

=============  ==========================================================================
part           result
=============  ==========================================================================
signoff        SIGNOFF PASS: 29 checks passed (lock included: the clone had the locked
               limits beside it); not applicable: frozen, antenna (the kit has no antenna
               rules), levels, faults, record (this run wrote runs/signoff.csv).
               44 minutes on 8 threads
scan_flush     SCAN FLUSH PASS: 8 chains of 1,620 or 1,621 flops of the trunk stage's
               netlist, 0 mismatches, 0 unknown values
fourstate      FOURSTATE PASS
rules          FAIL: reserved M7 0 violations, padding 0 violations, clock trunk 791
               violations (469.7 um of wire below M5 outside pin access)
stage_summary  PASS (the table above)
=============  ==========================================================================

Sign-off figures (build/catnip_itm/signoff_run/report.json):

=============  ============================================================================
check          result on final-5
=============  ============================================================================
slack          setup +22.4 ps (SS), +244.5 ps (TT), +287.8 ps (FF) in func and capture;
               hold +7.7 ps (SS), +7.1 ps (TT), +1.1 ps (FF) in every mode; output hold
               +42.5 ps at FF. The worst hold at FF runs from
               ``u_line_buffer.bank[2].u_sram.address_pin[10]`` to the scan input of
               ``u_line_buffer.bank[0].u_sram.read_pin``
clocks         skew 60.7 ps, port skew 37.5 ps at SS (at most 46.3), clock slew 36.2 ps
               at TT; mean insertion 417.4 ps (SS), 307.6 ps (TT), 245.3 ps (FF)
rtl            passes: 13,161 of 13,162 register next states proved, 1 of 39,906 compare
               points (``u_calculator.region_column[4]``) rests on 20,000 random cycles
equiv          passes (the trunk stage's netlist against the synthesized one)
gatesim        passes: 24 of 24 items
power          105.8 mW at TT on the workload (clock 10.7 mW, leakage 1.8 mW)
ir             passes: VDD 13.5 mV (1.92%) at ``delaybuf_9_vclk`` (209.68, 46.17 um),
               VSS 13.3 mV (1.91%) at ``clkbuf_leaf_454_clk_regs`` (248.67, 4.86 um)
drc            passes: 0 markers beyond the 15 rules that stock blocks break too (94,635
               markers in those), on 168 of 840 windows
lvs            passes: 7 of 7 items; the memories are black boxes taken as their LEF pins
routing        passes: 0 violations, 0 opens, 0 shorts; 294,237 um of wire, 505,797 vias
rebuilt        passes: the committed LEF and both Liberty files equal the rebuilt ones
goals          throughput 100%, latency 16,112 cycles (at most 16,160), die 81,699 um2
               (at most 81,700)
coverage       99.7% of lines, 99.5% of branches; mutants 28 of 30, 17 of 20 in control
=============  ============================================================================

Before and after, by class:

===========================  =================================  =================================
class                        final-4 (make signoff)             final-5 (make signoff)
===========================  =================================  =================================
setup, SS                    +20.7 ps                           +22.4 ps
hold, SS / TT / FF           +7.0 / +7.0 / +1.2 ps              +7.7 / +7.1 / +1.1 ps
``rtl``                      passes, every register paired      passes, every register paired
trunk pieces below M5        928 (601.3 um), none on the vclk   791 (469.7 um); 7 on the vclk
                             port net                           port net, 2 of them 32 um from
                                                                its pins
IR, VSS / VDD                2.97% / 2.07%                      1.91% / 1.92%
skew (sign-off / own, SS)    62.0 / 68.2 ps                     60.7 / 67.3 ps
DRC                          0 beyond stock rules               0 beyond stock rules
===========================  =================================  =================================

Causes of what is still open:

- Clock trunks: 740 of the 791 pieces lie within 0.5 um of a pin of their net: landings
  that the detailed router lays inside a gcell wider than the allowance, or as short jogs
  outside the guides, and 174 pieces on the balance nets whose cells found no free sites
  beside their partners (runs/trunk-trials.rst). The longest piece is still 14.9 um of M4
  on ``clknet_4_15_0_clk_regs``, a global-route fallback below an M6 strap pair.
- The vclk port net lost its wires as a blocking net in this run, and the router laid it
  again with two M4 jogs of 0.12 um 32 um from its pins, and five pieces at its ends. The
  port nets' rule had removed such pieces in final-4. Commit d615e31 keeps clock nets out
  of the blockers and turns the blockers off; it has not been through a sign-off run.
