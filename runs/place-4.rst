place-4: placement of the trial netlist, setup met
==================================================

Run: ``make place BUILD=build/trial/pl`` (THREADS 4) on the RTL of commit a2048e6 (D = 112;
the packet parser's acceptance from the registered packet type). Placement only, ideal
clocks, SS corner (0.63 V, 100 C), 5% derates, 30 ps setup uncertainty. This run is the
source of the README's placement figures.

==============================  ============================
figure                          value
==============================  ============================
synthesized cells               50,291
placed cells                    49,958 and 9,183 taps
SLVT share                      7.6% of cells
cell area                       8,574 um2
macro area                      33,292 um2 (13 macros)
core                            342.7 x 231.1 um (79,201 um2)
die                             347.0 x 235.4 um (1.47:1)
utilization                     52.9%
worst setup slack, func         +71.7 ps (TNS 0)
worst setup slack, capture      +71.7 ps (TNS 0)
worst setup slack, shift        +265.0 ps (TNS 0)
==============================  ============================

Worst func slack by unit::

    u_input_stage     +71.7 ps  u_ack_queue.occupancy[4]
    u_guided_filter  +113.0 ps  u_box_b.diff_value[15]
    u_calculator     +117.7 ps  global_peak[0]
    u_highlight_seg  +126.8 ps  flush_wdata[51]
    u_expander       +142.9 ps  peak_high_product_q[21]
    top              +150.2 ps  scan_out[7]
    u_line_buffer    +217.0 ps  stage_valid[1]

Cause and fix: in place-3 the pending parameter registers failed by 15.6 ps, because the
load enables waited for the decode of the current beat's header code. A packet is
accepted only on a payload beat, so acceptance now uses the packet type registered at the
header; an assertion holds the new accept signal equal to the outcome's accept bit. The
input stage's worst path moved from -15.6 to +71.7 ps, and the block's to +71.7 ps.

=========================  ==========  ==========
figure                     place-3     place-4
=========================  ==========  ==========
worst setup, func (ps)     -15.6       +71.7
TNS, func (ps)             -123.8      0
placed cells               49,858      49,958
SLVT share                 7.1%        7.6%
=========================  ==========  ==========

The outline follows from 8,184 um2 of cells after the scan swap, 406 um2 of padding and
33,292 um2 of macros at 53%. The cells still gather between the two line buffer banks and
in the middle of the south band (runs/place.png).
