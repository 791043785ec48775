place-3: placement of the trial netlist
=======================================

Run: ``make place BUILD=build/trial/pl`` (THREADS 4) on the RTL of commit 711ace6 (D = 112,
acknowledge entries written from registers). Placement only, ideal clocks, SS corner
(0.63 V, 100 C), 5% derates, 30 ps setup uncertainty. This is the trial netlist's result
and the source of the README's placement figures.

==============================  ============================
figure                          value
==============================  ============================
placed cells                    49,858 and 9,183 taps
SLVT share                      7.1% of cells
cell area                       8,556 um2
macro area                      33,292 um2 (13 macros)
core area                       79,176 um2
die                             346.9 x 235.4 um (1.47:1)
utilization                     52.9%
scan chains                     8 of 1,514 flops (scan flush passes on this database)
worst setup slack, func         -15.6 ps (TNS -123.8 ps)
worst setup slack, capture      -15.6 ps
worst setup slack, shift        +327.2 ps (TNS 0)
==============================  ============================

Worst func slack by unit::

    u_input_stage     -15.6 ps  pending_latency[14]        from beat_data[21]
    u_highlight_seg  +117.5 ps  flush_wdata[17]
    u_calculator     +119.4 ps  global_peak[5]
    top              +146.4 ps  scan_out[7]
    u_expander       +155.1 ps  peak_high_product_q[21]
    u_guided_filter  +165.7 ps  u_box_square.diff_start[15]
    u_line_buffer    +256.0 ps  stage_valid[4]

The worst setup slack lies within the trial netlist's bound of 46 ps (5% of the period).
Every failing endpoint is a pending parameter register loaded by the packet parser: the
path decodes the registered input beat into the packet outcome and the load enables of
the pending registers and their clock gate. It is the next RTL path to shorten; a
registered load needs a bypass at a start of frame that follows the packet's last beat
directly, and the format-change guard of the acknowledge queue relies on the pending
latency's timing, so the change was left for the next round rather than made blind.

``make gate BUILD=build/trial/pl`` passes (utilization, outline, keep-outs, macros, pins,
scan, layers). ``make scan-flush`` shifted a walking one and an alternating pattern
through all eight chains of the same netlist without a mismatch (Verilator from two
random starts, and Icarus with no unknown).

The picture (runs/place.png) shows the standard cells gathered between the two line
buffer banks and in the middle of the south band. The west half of the band is nearly
empty: the input stage sits next to line buffer 1's pin channels rather than at the west
pins. Congestion is judged at global route, which this run does not reach.
