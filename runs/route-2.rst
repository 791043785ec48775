route-2: first routed block
===========================

Run: ``make route THREADS=8`` on flow commit 6d675f2, from the clock tree of run cts-1
(RTL a2048e6). It is route-1 again with fill cells of both Vts, so that the stage could
finish. Its database was then copied to a folder of its own and used for a partial
sign-off run and a first ECO trial (both below).

Global route, as in route-1: no overflow (M2 15.5%, M3 10.6%, M6 4.7%, M7 0.01%),
364,142 um. The global-route parasitics gave -4.7 ps of setup at SS on one endpoint; the
stage's repair added one buffer and one hold buffer, after which setup read -3.5 ps.

Detailed route: 37.5 minutes on 8 threads, 25.3 GB at its peak, 0 router markers.
283,142 um of signal wire: M2 81,390, M3 99,906, M4 51,988, M5 9,653, M6 40,135 and
M7 68 um.

Timing on the extracted parasitics (OpenRCX, one mode and corner a session)::

    mode     corner   WNS ps     TNS ps  hold ps   hold TNS  sinks  ins mean  ins min  ins max  skew ps
    func     ss         30.8        0.0     -7.5      -67.0  12134     417.5    382.1    477.2     95.1
    func     ff        258.8        0.0     -8.6     -109.4  12134     246.0    226.3    305.5     79.1
    shift    ss        271.6        0.0     -8.5      -91.4  12134     415.0    379.6    474.7     95.1
    shift    ff        499.2        0.0     -9.2     -114.9  12134     242.9    223.2    302.4     79.1
    capture  ss         30.8        0.0     -7.5      -67.0  12134     417.5    382.1    477.2     95.1
    capture  ff        258.8        0.0     -8.6     -109.4  12134     246.0    226.3    305.5     79.1

The stage's own summary first read 99.5 ps of skew and -44.7 ps of hold at SS. That was
wrong: ``extract_parasitics`` fills the database alone, so the timer had no wire
parasitics. The figures above read the written SPEF (fixed in commit 0a657a0). The skew
of the tree of cts-1 is 95.1 ps at SS after routing, over the 80 ps target; the placement
estimate had given 137.8 ps. Hold misses by up to 9.2 ps; the ECO trial below counted 102
endpoints. The worst at SS in func ends at a register behind a calculator clock gate.

Rule report (``make rules-report STAGE=route``): no block wire in a reserved M7 track,
padding on every listed instance, but 42 clock-trunk wires below M5 farther than 1 um
from a pin of their net. The vclk port net ran 11 um on M4 and 14 um on M3 to the clock
mux, because global route held only nets of type CLOCK to M5 and M6 and the port nets had
the type SIGNAL (fixed in commit 0a657a0). The rest are pieces of 0.03 to 5.3 um on M2 to
M4 beside tree buffers, where the detailed router left the guides.

ECO trial: the final stage's ECO round, run on this database, found 102 hold endpoints,
added 8 hold buffers and set 198 nets to be routed again. Its detailed route was stopped
by the machine's memory limit, since a full detailed route of the next run was using
25 GB at the same time. Two detailed routes do not fit side by side on this machine.

Partial sign-off on this database as the final one (``signoff run ... -D
block=<copy> --only gatesim,size,equiv,rtl,structure,crossings``): size, structure,
equiv, crossings and gatesim pass (gatesim: every bench run on the synthesized and the
routed netlist from three random starts and all ones, 258 s). The check ``rtl`` fails: it
pairs 11,111 registers of the routed netlist with the RTL, and finds 2,504 registers only
in the RTL, 1,631 only in the netlist, 1,399 unmatched, 48 whose next state differs, 4
undecided, and 326 of 777 memory inputs unmatched.
