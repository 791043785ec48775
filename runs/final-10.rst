final-10: a clean build with the trunk planner and the clock balance fixed
==========================================================================

Run: a fresh clone of the repository with an empty build folder, on this machine (15
cores, 47 GB), with the Makefile's thread counts (``THREADS`` 4 up to placement,
``POST_PLACE_THREADS`` 8 after it). The build folder of final-9 was gone, so every stage
ran from synthesis. The clone followed main as the fixes below landed; each stage ran at
the commit named in the table, and the stamps kept every earlier stage. ``make views`` and
``make settle`` ran on ``eco.odb``, the views were committed (d35900a), and at that commit
``make signoff`` and a separate ``signoff run --release`` ran side by side.

What changed since final-9, and why (the three sign-off misses of final-9):

- Clock slew (d0667f3's tree, then 19fd4d2): a balance buffer that takes the sinks of a
  net that also feeds tree cells now stands at the centre of those sinks' pins, not
  beside the net's driver. Each stage summary has a functional session at TT and fails on
  a clock-pin slew over 60 ps.
- Trunk planner (0e5a848, 7b1c3d3): a branch of a vertical trunk meets the net's earlier
  branches only within the vias' reach of the spine's track, and keeps the spacing from
  them elsewhere. The checker fails on two pieces of one net within spacing that do not
  touch.
- Trunk release (d0667f3): a branch that leaves a via laid by an earlier path is a
  junction of that via, and the release stops on a trunk net with more than one unjoined
  wire path. This did not remove the split net (below); it stays as a check.

Stages
------

=================  =========================================================================
stage              result
=================  =========================================================================
placement          14 minutes (synthesis started 17:42, placement written 17:55); setup
                   +65.0 ps at SS on the placement estimate, as in final-9
clock tree, 1      at d0667f3, with the balance buffer beside the driver: 17 minutes; 1,108
                   balance buffers. The new TT session (run by hand with the changed
                   ``flow/stage_timing.tcl``) read clock slew 132.0 ps at
                   ``u_input_stage.beat_data[20]``, the pin of final-9's miss; of 12,975
                   sinks, 2 lay over 40 ps, both on ``clknet_balance_76``, the rest at or
                   below 31.1 ps (placement estimate, TT)
clock tree, 2      at 19fd4d2: 18 minutes; 1,108 balance buffers; setup +28.9 ps at SS,
                   hold +5.5 ps at SS and +4.5 ps at FF; clock slew 41.1 ps at TT at the
                   same pin; stage summary PASS
route, 1           at 0e5a848: 47 minutes; 1,274 trunk nets laid, check PASS; 0 router
                   violations. Its SPEF, counted by a trial script, had one net in two RC
                   parts: ``clknet_6_36_0_clk_regs``, 84 and 4 nodes, as in final-9. Its wire
                   had a single start (the release's new check passed), so the cause lay
                   elsewhere: one M6 branch ran from the spine over another branch of the
                   net on the same track. Re-encoded on this database with that branch
                   leaving a point of the other, the net extracted in one part; as planned,
                   it split again. The final stage started on this route was stopped.
route, 2           at 7b1c3d3: 48 minutes; 1 balance buffer at global route; 1,274 trunk
                   nets laid in 133 s (26 nets differ from the plan of route 1, 0 M6
                   branches over each other, 23 on 13 nets before), check PASS; detailed
                   route ended at 0 violations. Extracted: setup +13.7 ps at SS, hold
                   -6.1 ps at SS and -12.8 ps at FF; clock slew 32.8 ps at TT at
                   ``rows_data[14]``. No net of its SPEF has more than one RC part (the
                   trial count)
final ECO          the first start was killed by the kernel for memory at 20:43: a
                   ``drt::check_drc`` trial on ``route.odb`` ran beside its detailed route.
                   Started again at 21:14: no setup repair, 7 hold buffers, 2,232 nets
                   routed again, violations by pass 2,574, 223, 113, 0; 31 minutes.
                   Extracted: setup +12.6 ps at SS, hold +14.4 ps at SS and -3.1 ps at FF
closing ECO        22 delay cells before endpoints below 8 ps (worst -3.1 ps at
                   ``u_guided_filter.u_coef_buffer.bank[2]`` ``ce_in``), 4 BUFx4 at slew
                   drivers, 25 changed nets on their estimate, 30 cells new or changed, 287
                   nets routed again, violations by pass 389, 29, 10, 0; 26 minutes
hand-off           55,917 cells, 7.0% SLVT, 54.0% utilization; extracted
                   (``reports/eco_summary.txt``): setup +12.6 ps at SS, hold +15.3 ps at SS
                   in func (+0.7 ps in shift) and +6.1 ps at FF; skew 62.8 ps at SS and
                   38.0 ps at FF; clock slew 32.8 ps at TT. No net of ``eco.spef`` has more
                   than one RC part (the trial count)
views, settle      ``make views`` 8 minutes; ``make settle``: ``scan_en`` 2,276.8 ps at the
                   scan flops' SE, ``test_mode`` 572.9 ps; the clocks stand 3 ns and 1 ns
=================  =========================================================================

A ``drt::check_drc`` session of its own on the routed database gave over 24,000 markers,
most of them on M2 to M4 at pin access that sign-off's routing check did not report on
final-9. It is not configured as sign-off's check is, and its count is not used here.

Sign-off
--------

The release run at 5145a1c ends SIGNOFF PASS with 30 checks passed, and ``make signoff``
at that commit ends MAKE SIGNOFF PASS (runs/final-10-release-run.rst). The first release
run, at d35900a, failed only on final-9's three pending rows, since nothing failed under
them any more. Figures: setup +12.6 ps at SS, hold +3.4 ps at SS, +1.7 ps at TT and
+0.6 ps at FF (``scan_in[4]`` to a scan input), clock skew 58.8 ps, port skew 23.8 ps,
clock slew 32.8 ps at TT, power 107.2 mW, IR drop 1.646% on VDD and 2.062% on VSS
(estimates, as is hold at a memory input).
