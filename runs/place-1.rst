place-1: placement after the area work
======================================

Run: ``make place`` (THREADS 4) on the RTL of commit 116fdfd, D = 143. Placement only,
ideal clocks, SS corner, 5% derates, 30 ps setup uncertainty.

==============================  ============================
figure                          value
==============================  ============================
synthesized cells               51,421 (12,957 flops, 8,601 buffers and inverters)
placed cells                    51,063 and 9,183 taps
SLVT share                      6.6%
cell area                       8,909 um2
macro area                      33,292 um2
die                             349.9 x 235.4 um, utilization 52.8%
scan chains                     8 of 1,619 or 1,620 flops
worst setup slack, func         +6.4 ps (TNS 0)
worst setup slack, capture      +6.4 ps (TNS 0)
worst setup slack, shift        +338.2 ps (TNS 0)
==============================  ============================

Worst func slack by unit::

    u_input_stage      +6.4 ps    u_ack_queue.entry_departure
    u_highlight_seg  +121.5 ps    flush_wdata
    u_calculator     +124.4 ps    global_peak
    top              +146.1 ps    scan_out[7]
    u_expander       +154.2 ps    peak_low_product_q
    u_guided_filter  +195.0 ps    product_low
    u_line_buffer    +290.2 ps    stage_valid

``make gate`` and the rule report at placement (padding, reserved M7) pass, and the early
sign-off run passes lock, sdc, constrained, exceptions and taps in all three modes.

The margin is thin with ideal clocks. The acknowledge queue's departure compare is the
next path to pipeline if the clock tree takes more than 6 ps.
