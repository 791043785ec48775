final-2: report excerpts
========================

From the whole sign-off run on final-2 (build/so-final-2, flow commit b4b7fee, RTL
a2048e6), the flow's congestion report of route-3 and the rule report of route-3. Each
excerpt gives the worst path's end points and slack; the full reports are not committed.

Worst setup path by mode at SS (sign-off timing, extracted parasitics)::

    func        +68.4 ps  u_highlight_seg.closed_set$_SDFFE_PP0P_  ->  u_calculator.global_peak[0]$_SDFFE_PP0P_
    shift      +314.2 ps  rst_n (input port)  ->  u_input_stage.u_ack_queue.decrement_positive$_SDFF_PP0_
    capture     +68.4 ps  u_highlight_seg.closed_set$_SDFFE_PP0P_  ->  u_calculator.global_peak[0]$_SDFFE_PP0P_

Worst hold path by mode at FF::

    func         -3.4 ps  u_guided_filter.u_coef_buffer.bank[0].u_sram.address_pin[1]$_DFF_P_  ->  u_guided_filter.u_coef_buffer.bank[0].u_sram.u_macro
    shift        -3.4 ps  u_guided_filter.u_coef_buffer.bank[0].u_sram.address_pin[1]$_DFF_P_  ->  u_guided_filter.u_coef_buffer.bank[0].u_sram.u_macro
    capture      -3.4 ps  u_guided_filter.u_coef_buffer.bank[0].u_sram.address_pin[1]$_DFF_P_  ->  u_guided_filter.u_coef_buffer.bank[0].u_sram.u_macro

Global route congestion of route-3 (flow log)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    ---------------------------------------------------------------------------------------
    M1                   0             0            0.00%             0 /  0 /  0
    M2             1002898        154079           15.36%             0 /  0 /  0
    M3             1541848        163109           10.58%             0 /  0 /  0
    M4             1297558         75022            5.78%             0 /  0 /  0
    M5             1582874         20083            1.27%             0 /  0 /  0
    M6             1510643         72272            4.78%             0 /  0 /  0
    M7             1152109            56            0.00%             0 /  0 /  0
    ---------------------------------------------------------------------------------------
    Total          8087930        484621            5.99%             0 /  0 /  0
    

Rule report of route-3 (make rules-report STAGE=route), summary lines::

    reserved_m7: pass (0 violations)
    clock_trunk: FAIL (64 violations)
    padding: pass (0 violations)
    rules: FAIL

The 64 clock-trunk items are pieces of 0.03 to 3.2 um on M2 to M4; runs/route-3.rst
describes them.
