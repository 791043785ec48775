cts-1: first clock tree
=======================

Run: ``make cts THREADS=8`` on the placed database of RTL commit 711ace6 (commit 510e24f
for the stage), then again within ``make route`` on RTL a2048e6 (commit 9d19699). One tree
from the clock mux serves vclk and scan_clk; the branches behind the clock gates are
balanced with the free ones; trunks are on M5 and M6; each memory clock pin hangs on the
register tree through a buffer of its own. Ports are re-timed at the mean clock arrival,
then setup repair, then hold repair with the HB cells at SS and FF together. Each mode and
corner is reported from a session of its own.

Summary on RTL 711ace6 (``cts_summary.txt``)::

    mode     corner   WNS ps  TNS ps  hold ps  sinks  ins mean  ins min  ins max  skew ps
    func     ss          6.1     0.0      7.4  12134     480.8    433.9    566.9    133.0
    func     ff        285.9     0.0      3.7  12134     282.5    247.6    364.9    117.3
    shift    ss        331.5     0.0      7.4  12134     479.5    432.6    565.6    133.0
    capture  ss          6.1     0.0      7.4  12134     480.8    433.9    566.9    133.0
    slvt_pct 6.9
    cts summary: FAIL (skew over 80 ps in every mode)

751 tree cells, 1,574 hold buffers on RTL 711ace6 and 1,782 on a2048e6 (DR-7: the plan
allowed about 7k cells of tree and hold repair). On a2048e6 the tree gave +27.1 ps of setup
at SS, hold +7.9 ps at SS and +3.6 ps at FF, and 137.8 ps of skew at SS.

Diagnosis: setup and hold are met, but the skew over all sinks, memory clock pins included,
is 133 to 138 ps against the specification's 80 ps. The spread comes from the memory clock
pins: the line buffers' and the coefficient buffer's clock pins stand 66 to 93 um from the
nearest register leaf of the tree, so their buffers add latency that the register leaves
do not have. Hanging them on the leaf nets directly gave 221 ps. The next round gives the
memories a branch of their own that the tree builder balances with the register leaves
(or places register leaves in the macro channels), and measures skew again.
