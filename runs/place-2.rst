place-2: placement at D = 112
=============================

Run: ``make place BUILD=build/trial/pl`` (THREADS 4) on the RTL of commit 4f8d843, the
first with D = 112. Placement only, ideal clocks, SS corner, 5% derates, 30 ps setup
uncertainty.

Placed cells 50,111 and 9,183 taps, SLVT 7.2%, cell area 8,578 um2, die 347.1 x 235.4 um,
utilization 52.8%.

The run failed setup in func and capture: worst -44.3 ps, TNS -1,754.9 ps. Every failing
endpoint was a bit of ``u_input_stage.u_ack_queue.entry_departure``::

    Startpoint: u_input_stage.beat_data[23]$_DFF_P_
    Endpoint:   u_input_stage.u_ack_queue.entry_departure[3][6]$_DFFE_PP_
     121.78  121.78 ^ u_input_stage.beat_data[23]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ...     (19 cells: header decode, packet outcome, push, entry write enable)
      42.97  911.29 ^ _82173_/Y (AO21x1_ASAP7_75t_L)
             -44.32   slack (VIOLATED)

The other units kept at least 121 ps (calculator 121.8, segmentation 137.5, guided filter
140.2, expander 151.3).

Diagnosis: the same path was the worst in place-1 at +6.4 ps. It decodes the registered
input beat into the packet outcome and the acknowledge push, and the push selects one of
16 entries, so the write enables of all 16 entries sit at the end of the decode. D did not
lengthen it; its slack moves with each synthesis.

Fix (commit 711ace6): the entry fields are registered at the push and written one cycle
later, so the decode ends at a plain register. The count of waiting entries still uses the
undelayed push, so the drop rule of the specification is unchanged. The input stage unit
test, the whole-block runs and the sign-off bench pass. Result: run place-3.
