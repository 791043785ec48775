final-6: report excerpts
========================

Excerpts of the whole sign-off run of ``make signoff`` on final-6 (commit 11d9a49,
``build/catnip_itm/signoff_run/report.json``) and of the project's rule report on the
trunk stage's database. The routed picture is runs/final.png (M3 to M5 only).

Worst paths by mode and corner
------------------------------

Sign-off's timing, each mode and corner in a session of its own, on the extracted
parasitics. Slack in ps; paths that touch the memories rest on their typical-only views.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - slack (ps)
     - path
   * - func
     - SS
     - setup +20.6
     - ``u_highlight_seg.flush_first_memory`` to ``u_highlight_seg.flush_wdata[51]``
   * - func
     - SS
     - hold +8.1
     - ``u_expander.u_ratio_divider.u_sideband_delay.line.stage[1][18]`` to ``peak_level[8]`` (SI)
   * - func
     - TT
     - setup +245.4
     - ``u_expander.u_output_formatter`` pixel delay ``stage[6][1]`` to ``scan_out[7]``
   * - func
     - TT
     - hold +8.0
     - as at SS
   * - func
     - FF
     - setup +288.4
     - ``u_expander.u_output_formatter`` pixel delay ``stage[6][1]`` to ``scan_out[7]``
   * - func
     - FF
     - hold +0.8
     - ``u_line_buffer.bank[2].u_sram.address_pin[10]`` to ``u_line_buffer.bank[0].u_sram.read_pin`` (SI)
   * - shift
     - SS
     - setup +271.1
     - ``rst_n`` to ``u_calculator.g_gain_slot[5].u_slot_gate.u_icg/ENA``
   * - shift
     - SS
     - hold +8.1
     - as in func
   * - shift
     - FF
     - setup +549.7
     - ``rst_n`` to ``u_input_stage.u_ack_queue.packet_age[11]``
   * - shift
     - FF
     - hold +0.8
     - as in func
   * - capture
     - all
     - as func
     - capture has func's paths, with ``test_mode`` set

The worst setup path at FF inside the block runs from ``s_axis_tuser`` to
``u_input_stage.beat_user`` (+377.7 ps); the rows above give the smaller slack of the
output paths. Output hold at the ports: +90.0 ps (SS, ``m_axis_tdata[21]``), +60.5 ps (TT,
``m_axis_tdata[16]``), +42.5 ps (FF, ``m_axis_tuser``). Port skew 37.9 ps at SS against
46.3 ps allowed; clock slew 33.3 ps at TT (at most 60 ps); skew 60.9 ps.

Rule report (``make rules-report STAGE=trunk``)
-----------------------------------------------

::

    reserved_m7: pass (0 violations)
    clock_trunk: FAIL (789 violations)
    padding: pass (0 violations)
    rules: FAIL

By layer: 128 pieces on M2, 342 on M3, 319 on M4, 488.0 um in all. By distance from the
nearest pin of the net: 737 within 0.5 um, 15 from 0.5 to 1 um, 24 from 1 to 5 um, 13 at
5 um or more. By net: 575 on the tree's nets (gated branches included), 173 on the balance
nets, 19 on the vclk delay nets, 15 on the memory feed nets, 7 on the scan_clk port net.
The longest is 14.9 um of M4 on ``clknet_4_15_0_clk_regs`` (264.3 to 279.3 um,
y = 180.7 um). The vclk port net has none. The scan_clk port net has seven M4 pieces of
0.12 to 0.26 um: at x = 182.4 and 190.3 um on its M4 run along the south edge
(y = 0.14 um), and at x = 194.5 to 194.8 um, y = 6.8, 26.7 to 26.9 and 34.7 um, 6.5 to
32.9 um from its pins. Before the trunk stage (rule report on the grid stage's database)
it had one piece, 0.12 um of M4 0.012 um from a pin.

Worst IR region
---------------

::

    drop/VDD pass 1.925 % (at most 3), 13.5 mV at delaybuf_9_vclk (209.682, 46.17)
    drop/VSS pass 1.9059 % (at most 3), 13.3 mV at clkbuf_leaf_454_clk_regs (248.67, 4.86)

The worst instances are those of final-4 and final-5 (runs/grid-eco.rst).

Congestion
----------

The trunk stage's detailed route ended with 0 router markers; sign-off's routing check
finds 0 violations, 0 opens and 0 shorts on 294,499 um of wire and 506,359 vias. DRC: 0
markers beyond the 15 rules that stock blocks break too (94,999 markers in those), on 168
of the die's 840 windows.
