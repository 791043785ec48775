final-9: the release build of 1.2, from a clean checkout
=========================================================

Run: a fresh clone of the repository at commit 4711fc7 with an empty build folder, on this
machine (15 cores, 47 GB), with the Makefile's thread counts (``THREADS`` 4 up to
placement, ``POST_PLACE_THREADS`` 8 after it). ``make eco`` built every stage up to the
closing ECO. The closing ECO ran again at c687853 after the fixes below, whose changes touch
only that stage; the stamps kept every earlier stage. ``make views`` and ``make settle``
then ran, the views were committed (5fbc282), and at that commit ``make signoff`` found
every stage up to date and ran the whole sign-off run and the project's own checks, while
the release run (runs/release-1.2.rst) ran beside it. Other runs shared the machine during
the route and final stages (placement trials of the flow tests), so the stage times below
are longer than final-8's.

What changed since final-8, and why:

- RTL after the freeze (doc/plan.rst, "RTL freeze"): output chroma within 16 to 4079, and
  the curve as the thresholded histogram projection without an identity term. This
  changes the netlist, so every stage ran again.
- Hold list in the constraints' time unit (3d524f8): every stage's delay-cell mend and the
  count of endpoints between 0 ps and the margin now see the endpoints below the margin,
  not only those below 0 ps.
- Closing ECO: the slew buffer at a net's driver takes every load of the net that is over
  the limit (db0687e), and after its edits the round keeps the global-route estimate on
  the nets whose pins changed, in place of their stale SPEF sections (c159a67, c687853).

Function cases before and after the RTL change
----------------------------------------------

Bench run ``uniform`` gained two cases, each from a reset (doc/verification.rst). On the
frozen RTL (commit b8f3730, the model and cases changed, the RTL not), ``signoff run
--only bench`` failed 11 of 12 runs; the uniform run failed at the curve of its second
frame. Each new case was also run alone, as the only frames of a run, on the frozen RTL:

::

    MISMATCH model: cycle 16125: expected tuser 1 tlast 0 tdata fefd91, got tvalid 1 tuser 1 tlast 0 tdata fffd91
    MISMATCH model: cycle 16126: expected tuser 0 tlast 0 tdata 010d91, got tvalid 1 tuser 0 tlast 0 tdata 000d91
    ...
    MISMATCH model: cycle 31216: expected tuser 1 tlast 0 tdata 853561, got tvalid 1 tuser 1 tlast 0 tdata 84449b
    MISMATCH model: cycle 31217: expected tuser 0 tlast 0 tdata 26a5bc, got tvalid 1 tuser 0 tlast 0 tdata 3684f4

The first two lines are the saturated-chroma case: chroma 4095 and 0 where the output must
read 4079 and 16. The last two are the first pixels of the frame that takes the curve of
the three-bin frame. The model's knots for that curve are 0, 5468, 5468, 5468, 5468,
10935, 16384, 16384, 16384 (s = 4101; the projection is 0, 5461, 5461, 5461, 5461, 10922,
16383, 16383, 16383).

After the change (commit 4711fc7): ``signoff run --only lock,design,bench,coverage,mutants``
passed, bench 16 of 16 items, coverage 99.7% of lines (1,509 of 1,513) and 99.5% of
branches (586 of 589), mutants 28 of 30 and 17 of 20 in control logic; ``bash
tests/unit/run_all.sh`` passed; ``python3 -m pytest -q model/tests``: 79 passed. The gate
simulation of the sign-off run on final-9 ran all 12 runs on the synthesis netlist and on
the hand-off netlist (below).

Stages
------

=================  =========================================================================
stage              result
=================  =========================================================================
placement          14 minutes (synthesis started 09:34, placement written 09:48); setup
                   +65.0 ps at SS on the placement estimate; 51,329 cells, 53.3%
clock tree         18 minutes; 1,107 balance buffers; after the stage setup +29.4 ps at
                   SS, hold +5.5 ps at SS and +4.7 ps at FF
route              global route 376,890 um; 1 balance buffer; after its hold repair setup
                   +15.1 ps at SS, hold +8.3 ps at FF on the estimate; 1,273 trunk nets
                   laid in 240 s; detailed route 272,347 um; 74 minutes in all
route, extracted   setup -17.9 ps at SS, hold -7.2 ps at SS and -14.1 ps at FF
                   (``reports/final_input_slacks.txt``)
final ECO          setup repair on 8 endpoints (1 buffer, 1 cell resized), 11 hold buffers
                   at 8 ps on its own timing, 0 delay cells at endpoints; 2,300 nets routed
                   again; violations by pass 2,404, 207, 75, 0; 59 minutes. Its extracted
                   timing: setup +53.3 ps at SS, hold +15.0 ps at SS and -3.6 ps at FF
                   (``reports/eco_input_slacks.txt``)
closing ECO, 1     16 delay cells (HB2) before the endpoints below 8 ps, then it stopped:
                   one net, ``_13800_``, the output of a line-buffer memory's enable
                   register, had three loads over the slew limit and the stage buffered one
                   load a net. Fixed in db0687e.
closing ECO, 2     16 delay cells, 4 BUFx4 at slew drivers, 23 cells new or changed, 191
                   nets routed again; its own timing read hold +8.0 ps at FF, the
                   extraction after it -13.3 ps at ``u_guided_filter.u_coef_buffer.bank[2]``
                   ``ce_in`` and -7.4 ps at ``u_line_buffer.bank[3]`` ``ce_in``. Cause: the
                   round read the input's SPEF after its edits, and a net whose pins had
                   changed kept the section of its old wire and loads (the removed scan hop
                   on the enable register's output). Fixed in c159a67 and c687853; the
                   round now keeps the estimate on those nets (doc/flow.rst, Closing ECO).
                   Two further starts stopped at once, on a new net in the list and on a
                   pin-count test that found 1 of the changed nets; both are fixed there.
closing ECO, 3     the same 16 delay cells and 4 buffers; 20 changed nets kept their
                   estimate; the hold repair then found 5 endpoints below 8 ps (worst
                   -16.2 ps at the same ``ce_in``) and added 1 hold buffer; 23 cells new or
                   changed, 197 nets routed again, violations by pass 328, 1, 0; 74 minutes
hand-off           55,927 cells, 7.0% SLVT, 54.0% utilization; extracted: setup +53.3 ps
                   at SS, hold +15.0 ps at SS and +8.0 ps at FF (``reports/eco_summary.txt``)
views, settle      ``make views`` 16 minutes, ``make settle`` 8 minutes, side by side
=================  =========================================================================

The final and closing ECOs read their timing with both corners in one session; each stage
summary times each mode and corner in a session of its own on the stage's SPEF.

Sign-off
--------

The release run on 5fbc282 (runs/final-9-release-run.rst) ended SIGNOFF FAIL: 27 checks
passed, and routing, parasitics and clocks failed. ``make signoff`` at the same commit found
every stage up to date and ran the whole sign-off run (``-j 7``), which ended SIGNOFF FAIL
on the same three checks, then the project's own checks: the scan flush, the four-state
check, the rule report (0 violations in reserved M7, clock trunks and padding; 6,711 M7
shapes, 6,574 of them via enclosures) and the stage summary passed. Its last lines::

    passed: scan_flush fourstate rules stage_summary
    MAKE SIGNOFF FAIL: signoff

The gate simulation passed on both netlists (24 of 24 items), so the two function
cases pass on the synthesis netlist and on the hand-off netlist.

The misses, each in signoff/pending:

- routing: 4 markers on M5 on the trunk net ``clknet_4_7_0_clk_regs`` at (158.2, 180.6) um,
  3 of Lef58EolKeepOut and 1 of Lef58SpacingEndOfLine; 0 opens and 0 shorts. Every
  detailed route of the build ended at 0 violations; the trunks are held as special wiring
  while the router runs, which may be why it did not report them (not traced).
- parasitics: ``clknet_6_36_0_clk_regs`` extracts as two RC pieces (84 and 4 nodes). The
  load ``clkbuf_balance_256/A`` sits on an M6 trunk branch that the wire's decode shows as
  a new path from x 169.803 um, crossing the M5 spine at x 189.324 um with no node there.
  The flow's own extraction (``eco.spef``) shows the same split, so the hand-off SPEF has
  it too. Routing finds no open, so the wires touch; the fix is in the trunk pre-route.
- clocks: clock slew 91.1 ps at TT (limit 60 ps) at the two flip-flops on
  ``clknet_balance_76``, a BUFx4 balance buffer of the tree stage driving 14.6 fF of wire.
  No stage of the flow checks clock slew against the 60 ps limit.

Figures of the release run: setup +53.3 ps at SS, hold +15.0 ps at SS, +8.4 ps at TT and
+5.1 ps at FF, clock skew 60.1 ps, port skew 25.9 ps, power 107.2 mW, IR drop 1.65% on VDD
and 2.06% on VSS. Power, IR drop and hold at a memory input rest on the memories'
typical-only views and are estimates.

Own checks on ``eco.odb``: ``make settle`` passed (doc/integration.rst, "Clock"); the three
SDC views were read by OpenSTA without the sign-off helper in ``make views``.
