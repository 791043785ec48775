Trunk pre-route trial dr1
=========================

Trial dr1 judged the trunk pre-route (``flow/trunk_route.tcl``, ``flow/trunk_route.py``) on
final-6's tree before the release run used it. Its build folder started from final-6's
``cts.odb``. Trial gr1 ran ``flow/route.tcl`` up to the guides (runs/host-trials.rst), and
dr1 ran the rest of the route stage from that database: the trunks laid, the global route
again around them, the detailed route at 8 threads, the trunks released, fill. Its
database was then extracted and timed in mode func at SS and at FF, one corner a session
(``flow/stage_timing.tcl``), and the rule report ran on it. For the comparison, final-6's
own routed database (``route.odb`` with its SPEF, before its ECO) was timed the same way.

The pre-route itself
--------------------

=====================================  ===========================================
figure                                 dr1
=====================================  ===========================================
trunk nets laid                        781 of 781 in one round, 2,590 pins
trunk wire by layer                    M2 113.5 um, M3 72.6 um, M4 234.9 um,
                                       M5 7,996.3 um, M6 4,110.9 um
vias                                   VIA12 2,572, VIA23 to VIA45 2,588 each,
                                       VIA56 2,568
landings at the allowance              5 pins
checker (``trunk_route.py check``)     PASS, 0 violations
run time of the lay                    91 s
global route around the trunks         371,590 um, no overflow
=====================================  ===========================================

The release after the detailed route found every trunk's shapes equal to the planned
file, so the router moved none of them.

Against final-6's routed block
------------------------------

=====================================  ===========================  ===========================
figure                                 final-6 route stage          dr1
=====================================  ===========================  ===========================
detailed route                         0 markers, 1 h 04 min,       0 markers; violations by
                                       27.2 GB                      pass 13,187, 1,131, 550, 8,
                                                                    2, 2, 0; 1 h 02 min, 26.5 GB
signal wire (detailed router)          294,503 um                   282,899 um, and 12,528 um of
                                                                    laid trunks
clock_trunk of the rule report         789 after the trunk stage    0 (all three classes pass)
skew, func, all 12,975 sinks           67.0 ps SS, 43.3 ps FF       68.0 ps SS, 50.7 ps FF
insertion mean                         442.2 ps SS, 259.7 ps FF     457.1 ps SS, 267.2 ps FF
setup at SS before the ECO             +20.7 ps                     -19.3 ps (TNS -86.2 ps)
hold before the ECO                    -13.4 ps SS, -16.2 ps FF     -21.2 ps SS, -34.5 ps FF
=====================================  ===========================  ===========================

The rule's three classes are at 0 on the routed block, and the router accepts the trunks
with no marker.

The cost is in timing before the ECO. The tree is balanced and repaired at global route,
on the global router's estimate of the trunk wires; the laid trunks are combs, one spine a
net, 1.08 to 1.17 times the half-perimeter for nets of two and three pins and 1.90 times
for the 55 nets with ten pins or more. Their latency differs branch by branch from the
estimate. The worst setup path, ``u_highlight_seg.flush_first_memory`` to
``flush_wdata[51]``, launches at 487.7 ps and captures at 409.1 ps at SS. The final ECO
repairs setup and hold on the extracted parasitics; the release run's ECO shows what that
costs. Balancing the tree on the laid trunks' own wires, or a Steiner-shaped trunk, would
take the cost away at its cause; neither was tried.

Sign-off's ``drc`` check ran on dr1's routed database, streamed to GDS by
``flow/stream_gds.py`` (``signoff run signoff/catnip_itm.toml -D block=FOLDER --only drc
-j 4``, 46 minutes): PASS, 3 of 3 items, no marker beyond the rules that stock blocks break
too (69,750 such markers, against 94,999 on final-6), on the 168 of 840 windows that the
deck draws. Not run in dr1: the ECO on this database.
