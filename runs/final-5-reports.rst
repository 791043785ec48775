final-5: report excerpts
========================

Excerpts of the whole sign-off run of ``make signoff`` on final-5 (commit 7a20936,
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
     - setup +22.4
     - ``u_highlight_seg.flush_first_memory`` to ``u_highlight_seg.flush_wdata[17]``
   * - func
     - SS
     - hold +7.7
     - ``u_expander.u_ratio_divider.u_sideband_delay.line.stage[1][18]`` to ``peak_level[8]`` (SI)
   * - func
     - TT
     - setup +244.5
     - ``u_expander.u_output_formatter`` pixel delay ``stage[6][1]`` to ``scan_out[7]``
   * - func
     - TT
     - hold +7.1
     - ``u_input_stage.beat_data[19]`` to ``u_input_stage.active_latency[10]`` (SI)
   * - func
     - FF
     - setup +287.8
     - ``u_expander.u_output_formatter`` pixel delay ``stage[6][1]`` to ``scan_out[7]``
   * - func
     - FF
     - hold +1.1
     - ``u_line_buffer.bank[2].u_sram.address_pin[10]`` to ``u_line_buffer.bank[0].u_sram.read_pin`` (SI)
   * - shift
     - SS
     - setup +265.7
     - ``rst_n`` to ``u_calculator.g_gain_slot[5].u_slot_gate.u_icg/ENA``
   * - shift
     - SS
     - hold +7.7
     - as in func
   * - shift
     - FF
     - setup +556.5
     - ``rst_n`` to ``u_input_stage.u_ack_queue.packet_age[11]``
   * - shift
     - FF
     - hold +1.1
     - as in func
   * - capture
     - all
     - as func
     - capture has func's paths, with ``test_mode`` set

Output hold at the ports: +89.5 ps (SS), +60.1 ps (TT), +42.5 ps (FF), ``m_axis_tdata[21]``
and ``m_axis_tdata[16]``. Port skew 37.5 ps at SS against 46.3 ps allowed.

Rule report (``make rules-report STAGE=trunk``)
-----------------------------------------------

::

    reserved_m7: pass (0 violations)
    clock_trunk: FAIL (791 violations)
    padding: pass (0 violations)
    rules: FAIL

By layer: 122 pieces on M2, 344 on M3, 325 on M4, 469.7 um in all. By distance from the
nearest pin of the net: 740 within 0.5 um, 17 from 0.5 to 1 um, 26 from 1 to 5 um, 8 at
5 um or more. By net: 581 on the tree's nets, 174 on the balance nets, 19 on the vclk
delay nets, 17 on the memory feed nets. The longest is 14.9 um of M4 on
``clknet_4_15_0_clk_regs`` (264.3 to 279.3 um, y = 180.7 um). The vclk port net has 7
pieces: 0.12 um of M4 beside its M5 pin, two M4 jogs of 0.12 um at x = 195.1 um,
y = 34.7 um, 32 um from its pins, and four pieces of 0.04 to 0.39 um at the clock mux.

Worst IR region
---------------

::

    drop/VDD pass 1.9239 % (at most 3), 13.5 mV at delaybuf_9_vclk (209.682, 46.17)
    drop/VSS pass 1.9056 % (at most 3), 13.3 mV at clkbuf_leaf_454_clk_regs (248.67, 4.86)

The worst instances are those of final-4. The VSS drop at the south edge fell from 20.8 to
13.3 mV with the added M7 straps (runs/grid-eco.rst).

Congestion
----------

The trunk stage's detailed route ended with 0 router markers; sign-off's routing check
finds 0 violations, 0 opens and 0 shorts on 294,237 um of wire.
