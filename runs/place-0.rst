place-0: first placement of the whole block
===========================================

Run: ``make place`` (THREADS 4) on the first integrated RTL, before commit 024e183 (guided
filter LATENCY 57), with the flow of that hour. Placement only, ideal clocks, SS corner,
5% derates, 30 ps setup uncertainty.

Figures
-------

=============================  ==================================
figure                         value
=============================  ==================================
synthesized cells              69,671 (17,780 flops, 13,949 INVx1, 3,234 BUFx2)
placed cells                   68,314 and 9,847 taps
die                            361.6 x 242.5 um, utilization 52.8%
worst setup slack, func        -51.8 ps (TNS -410.5 ps)
worst setup slack, shift       +166.9 ps
=============================  ==================================

Worst slack by unit in func (``place_timing.txt``)::

    unit u_input_stage      worst_slack_ps  -51.8 endpoint u_input_stage.u_ack_queue.guard_count[14]
    unit u_highlight_seg    worst_slack_ps   66.5 endpoint u_highlight_seg.flush_wdata[61]
    unit u_expander         worst_slack_ps   70.0 endpoint u_expander.peak_low_product_q[25]
    unit u_guided_filter    worst_slack_ps   80.8 endpoint u_guided_filter.u_divider.remainder_stage[1][120]
    unit u_calculator       worst_slack_ps  117.2 endpoint u_calculator.occupied_count[3]

Diagnosis
---------

The block had 60% more cells than the plan's 43k at synthesis. Two causes were found in the
synthesis statistics:

- The kit's flip-flops (``DFFHQNx1`` and its scan twin ``SDFHx1``) have only an inverted
  output, so every flip-flop that feeds another flip-flop directly needs an inverter. The
  block has long pure delay lines (the row n-4 carry of the guided filter, 46 stages of 24
  bits; position sidebands through every unit; the expander's alignment and output delays),
  which gave most of the 13,949 inverters.
- The region gains sat in shadow and active register tables (2 x 128 x 10 bits), and the
  expander selected from the 1,280-bit active table with a wide multiplexer (about 6,000
  cells).

The one failing path ran 27 gate levels from ``beat_data`` through the acknowledge queue's
format-change guard.

Fixes that followed
-------------------

- ``catnip_delay``: a delay line whose odd stages hold the complement, so no inverter sits
  between stages; used for every pure delay line. Row indices are taken once a line where
  they are used, and columns are counted from the line start.
- Region gains kept in the spare words of the statistics memories (plan, section Memories).
- The format-change guard registered one cycle ahead, so the start-of-frame logic selects
  registers.
- D reduced from 143 to 112 cycles later, since the pipeline needs 100.

Result: run place-1 (51,063 placed cells, +6.4 ps).
