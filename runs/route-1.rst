route-1: clock tree and routing of the full netlist
===================================================

Run: ``make route THREADS=8`` in ``build/catnip_itm`` on the RTL of commit a2048e6, flow
scripts of commit 9d19699 (tree with memory buffers two levels above the nearest leaf).
Both corners in one session for the tree and repair (SS LVT and SLVT, FF); timing of each
mode alone at each corner by ``flow/stage_timing.tcl``.

Clock tree::

    [INFO CTS-0010]  Clock net "u_calculator.pass_clk" has 394 sinks.   (16 gates)
    [INFO CTS-0033] Balancing latency for clock vclk
    [INFO CTS-0036]  inserted 13 delay buffers
    [INFO RSZ-0046] Found 1790 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1782 hold buffers.

Global route::

    M2 15.45%  M3 10.61%  M4 5.75%  M5 1.12%  M6 4.73%  M7 0.01%   overflow 0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 364142 um

==================================  ==============  =====================  ===============
figure                              placement       clock tree             global route
==================================  ==============  =====================  ===============
setup, SS (flow constraints)        +71.7 (ideal)   +27.1                  -3.5 (1 endpoint)
hold, SS / FF                       n/a             +7.9 / +3.6            +5.1 / +0.3
skew, SS / FF (all sinks)           n/a             137.8 / 129.1          n/a
insertion mean, SS / FF             n/a             478.9 / 284.0          n/a
cells (tree / hold buffers)         49,958          52,641 (751 / 1,782)   52,643
SLVT share                          7.6%            7.3%                   7.3%
==================================  ==============  =====================  ===============

Skew misses the 80 ps target. The latest sinks are the line-buffer and coefficient
memories, whose clock pins stand near the north core edge 66 to 93 um from the nearest
register leaf. On the leaf net they were clocked 200 ps after the registers (skew 221 ps);
with a BUFx12 beside each pin fed two levels above the leaf, 577.8 ps against a register
mean of 478.9 ps (skew 137.8 ps). A feed chosen by estimated arrival failed twice in its
first trial: the flow constraints leave the test controls free with input delays, which
reach every clock pin through the clock mux select and read as 2.7 ns of data arrival,
and insert_buffer after estimate_parasitics stopped with EST-0104. Next: measure the
arrivals with the mux select held by case analysis and add the buffers by odb.

Detailed route (M1 to M7, 8 threads) converged::

    [INFO DRT-0199]   Number of violations = 12906.     (pass 0)
    [INFO DRT-0199]   Number of violations = 1220.      (pass 1)
    [INFO DRT-0199]   Number of violations = 676.       (pass 2)
    [INFO DRT-0199]   Number of violations = 0.         (pass 6)
    [INFO DRT-0267] cpu time = 05:05:32, elapsed time = 00:42:22, memory = 22354.64 (MB), peak = 25418.54 (MB)
    [INFO ANT-0002] Found 0 net violations.
    [ERROR DPL-0050] No fillers found for SLVTN.

The stage then stopped at fill: only the LVT fillers were listed, and the filler placer
matches each gap to its neighbours' implant. The routed block had not been written, so
routed timing, the GDS and the rule report were not measured in this run. Fix (commit
6191d2c): SL fillers listed as well, and the block written as route_unfilled.odb before
fill. route-2 reruns from global route with the fix.

Not checked in this run: timing on extracted parasitics, the product rule report on the
routed block (trunks on M5 and M6, reserved M7, padding), the GDS and sign-off.

route-2, the rerun with the fix, was stopped in its detailed route when this session's
runs ended; it has no figures.
