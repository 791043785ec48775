route-3 and final-1: routed block of the frozen RTL
===================================================

Run: ``make final THREADS=8 POST_PLACE_THREADS=8`` on flow commit 0a657a0, RTL a2048e6,
from the clock tree of run cts-2. route-3 is its routing stage, final-1 its final stage
(one ECO round).

Global route: no overflow. Usage M2 15.4%, M3 10.6%, M4 5.8%, M5 1.3%, M6 4.8%, M7
0.0%. The global-route parasitics gave -25.5 ps of setup at SS; the stage's repair
brought it to +31.6 ps, and hold to +0.6 ps at SS and -1.2 ps at FF.

Detailed route: 42.5 minutes on 8 threads, 25.5 GB at its peak, 0 router markers, 282,751 um
of signal wire (M2 79,594, M3 98,778, M4 53,340, M5 10,718, M6 40,278, M7 41 um).

Timing of the routed block on its extracted parasitics, flow constraints, both corners in
one session: setup +67.6 ps at SS; hold -20.1 ps at SS (TNS -324.4 ps) and -27.6 ps at
FF (TNS -568.6 ps). The worst hold endpoints were the write-data and address inputs of
line-buffer banks 2 and 3, whose clock pins the routed tree reached later than the
registers that feed them.

final-1, the ECO round: 126 hold endpoints, 17 hold buffers, 244 nets routed again
(29.5 minutes of detailed route, 26.7 GB at its peak, 0 router markers). Each mode alone
on the extracted parasitics (``make final``'s summary)::

    mode     corner   WNS ps     TNS ps  hold ps   hold TNS  sinks  ins mean  ins min  ins max  skew ps
    func     ss         68.3        0.0      3.9        0.0  12134     421.9    380.4    467.6     87.2
    func     ff        294.8        0.0     -2.8       -2.8  12134     246.4    229.4    276.3     46.8
    shift    ss        314.3        0.0    -12.4      -27.8  12134     417.3    375.7    463.0     87.2
    shift    ff        515.8        0.0     -2.8       -3.4  12134     242.4    225.4    272.2     46.8
    capture  ss         68.3        0.0      3.9        0.0  12134     421.9    380.4    467.6     87.2
    capture  ff        294.8        0.0     -2.8       -2.8  12134     246.4    229.4    276.3     46.8

    cells 53,022, SLVT 7.2%, utilization 53.4%

Skew on the routed tree is 87.2 ps at SS and 46.8 ps at FF. The registers span 403.1 to
467.6 ps at SS (64.5 ps); three memory clock pins of the coefficient buffer came out
early at 380.4, 394.6 and 399.6 ps, while the estimate that placed them had them at 475 to
486 ps. The latest registers are behind the calculator's gain-slot clock gates. In shift
mode the video inputs miss hold by up to 12.4 ps at SS: the flow's constraints give those
ports only vclk budgets, so no repair saw them.

Rule report (``make rules-report STAGE=route``): no block wire in a reserved M7 track and
padding on every listed instance, but the clock-trunk check fails on 64 wire pieces below
M5 farther than 1 um from a pin of their net. The vclk port net's long runs on M3 and M4
of route-2 are gone; the longest piece left is 3.2 um of M4, most are via landings of 0.1
to 0.5 um beside tree buffers, 1 to 7 um from the pin, and three small pieces of vclk lie
22 to 24 um from its pins.

Whole sign-off run on final-1 (``signoff run signoff/catnip_itm.toml --out
build/so-final-1``), stopped after 29 minutes to keep the machine's memory for the next
ECO's detailed route. Checks that had ended: lock, size, design, bench, coverage, mutants
pass; structure, equiv, antenna, crossings, gatesim, placement, lvs, exceptions,
constrained, clocks, sdc, macros and ir failed only on their pending rows, which nothing
failed under any more; rtl stayed open (signoff/pending). Figures: power 103 mW at TT on
the workload; static IR drop 12.3 mV on VDD (1.75%) from the bump sources; signoff's
timing at SS, TT and FF in every mode read hold -1.2 ps at SS and -2.8 ps at FF (at FF on
the write enable of a statistics memory). routing, drc, slack, corners, parasitics,
electrical and the record had not reported.
