synth-size: cell counts and the region count
============================================

Counts from the project's synthesis (``flow/synth.tcl``, flat) and from
``flow/synth_units.tcl``, which keeps the units apart, so its total is higher than the
flat one. The plan counts about 43k logic cells at synthesis and about 50k placed.

First synthesis of the whole block (D = 143)
--------------------------------------------

The run's RTL was the working tree near commit c5de369; its exact commit was not recorded.

Flat: 69,671 cells, of which 17,780 flip-flops, 13,949 ``INVx1`` and 3,234 ``BUFx2``.
By unit, kept apart: guided filter 24.3k (its coefficient buffer 2.1k included),
expander 20.0k, calculator 11.9k, input stage 7.5k, highlight segmentation 6.1k, line
buffer 1 2.6k. Run place-0 records the causes and the fixes.

After the area work (RTL of commit 116fdfd, D = 143)
----------------------------------------------------

Flat: 51,421 cells (12,957 flip-flops, 8,601 buffers and inverters). By unit, kept apart
(59,695 in total): input stage 7,343, line buffer 1 2,495, guided filter 21,812 (coefficient
buffer 2,049 included), highlight segmentation 4,515, calculator 4,480, expander 16,992.

Region count
------------

``REGION_COLS`` was set to 12, 16 and 20 on the RTL of commit 09ec71b (``read_slang -G
REGION_COLS=N`` in a copy of the synthesis script, build folders build/trial/syn12 and
syn20; flat synthesis):

=============  =========  ==========
REGION_COLS    cells      flip-flops
=============  =========  ==========
12             53,737     13,141
16             53,587     13,387
20             53,598     13,220
=============  =========  ==========

Since the region gains are kept in the statistics memories, the region count moves the
cell count by less than 0.3%. 16 (128 regions, the plan's value) gives the fewest cells
and stays.

At place-3 (commit 711ace6, D = 112): 50,197 cells at synthesis, 49,858 placed and 9,183
taps.
