synth-trials: logic mapping at 925.9 ps
=======================================

Run: ``make place`` on one RTL snapshot (between commits 09ec71b and 116fdfd) with three
synthesis settings, everything else equal. Placement only, ideal clocks, SS corner, 5%
derates, 30 ps setup uncertainty. The settings are ``ABC_SCRIPT`` and ``SYNTH_LIBS`` in the
Makefile.

===============================  ===========  =========  ======  ========
synthesis setting                worst slack  TNS        SLVT    outcome
===============================  ===========  =========  ======  ========
own ABC script, LVT only         -19.6 ps     -0.17 ns   0%      baseline
ORFS speed script, LVT only      -134.2 ps    -16.3 ns   0%      rejected
own ABC script, LVT and SLVT     +45.6 ps     0          9.8%    adopted
===============================  ===========  =========  ======  ========

Diagnosis: the paths that failed with LVT only were adder and comparator chains in the
acknowledge queue and the expander's peak product, where ABC's delay mapping gains from
the faster SLVT gates. Flip-flops and clock gates stay LVT (the first library named gives
them). The SLVT share, 9.8% here, stays well under the specification's 32%.

On an earlier snapshot, removing the synthesis buffers before placement saved no cells
(69,880 against 69,868) and took worst slack from +38.8 to -95.7 ps, so the buffers stay.
