cts-2: balanced clock tree
==========================

Run: ``make final THREADS=8 POST_PLACE_THREADS=8`` on flow commit 0a657a0 and RTL
a2048e6, the frozen RTL, with the frozen outline (die 347.004 x 235.440 um). Its clock
tree stage is this record; route-3.rst continues with routing and the final stage.

Changes from cts-1: sinks clustered 16 at a time within 25 um (from 24 within 40 um);
each memory clock pin fed by two ``BUFx12`` from the tree level whose measured arrival
lies nearest the registers' median; early sink groups delayed by ``BUFx4`` cells into a
45 ps window, with the clock mux's select held for vclk while measuring
(flow/clock_balance.tcl, doc/flow.rst).

The balance step's own log, with the select held: the registers' median arrival was
479.9 ps. The memories' feeds lie 2 to 5 levels above their nearest register leaf, and
their arrivals 472.6 to 510.4 ps. All sinks then lay between 447.7 and 527.2 ps (79.5 ps);
272 balance buffers in three rounds brought them to 476.7 to 521.9 ps (45.2 ps).

Cells added by the stage: 1,252 tree cells (tree buffers, balance buffers and the 26
memory clock buffers), 1,517 hold buffers and 172 other cells (setup repair). Cells after
the stage: 52,899, SLVT 7.3%, utilization 53.4%.

Each mode alone, one corner a session, placement parasitics (``flow/stage_summary.py``)::

    mode     corner   WNS ps     TNS ps  hold ps   hold TNS  sinks  ins mean  ins min  ins max  skew ps
    func     ss         49.4        0.0      5.5        0.0  12134     489.5    474.7    520.9     46.2
    func     ff        276.6        0.0      2.9        0.0  12134     287.4    277.0    333.8     56.8
    shift    ss        270.7        0.0     -2.4       -2.4  12134     488.2    473.4    519.6     46.2
    shift    ff        534.2        0.0      2.9        0.0  12134     285.2    274.8    331.6     56.8
    capture  ss         59.6        0.0      5.5        0.0  12134     489.5    474.7    520.9     46.2
    capture  ff        276.6        0.0      2.9        0.0  12134     287.4    277.0    333.8     56.8

The skew is 46.2 ps at SS and 56.8 ps at FF over all 12,134 sinks, memory clock pins
included, against 137.8 and 129.1 ps in cts-1. The balance works at SS, where it
measures; at FF the spread is 10 ps wider. One shift-mode hold endpoint misses by 2.4 ps
at SS on the placement estimate; the final stage repairs hold on the extracted wires.
