Verification
============

The block is verified against the Python reference model (doc/model.rst), which is written
from the plan and the interface document. The sign-off testbench ``tb/catnip_itm_tb.sv``
plays a stimulus file per run and compares every output cycle with the model's expected
beats, bit for bit and cycle for cycle. Independently of the model it checks the latency
``4P + D`` at every output start of frame, TLAST on the last pixel of each line, TUSER only
on pixel (0, 0), the acknowledge times, words and order, and an idle output during reset.
``tests/gen_cases.py`` writes the stimulus and expected files into tests/cases/; it also
reads each stimulus by the interface rules on its own and stops when that reading and the
model disagree.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it exercises
   * - ``workload``
     - product line timing (W 3840, P 4000), H 8, three frames with packets in each
       vertical blanking, so that each frame uses the previous frame's curve and gains;
       prints the throughput and latency figures and gives the activity for power
   * - ``formats``
     - every packet type changing between frames, P up and down (DR-2), several packets in
       one blanking, two packets of one type
   * - ``reset_frame``
     - reset in mid-frame and mid-line (DR-1), a start of frame at the first accepted edge,
       the first frame after reset on reset defaults (DR-3); a reset after which the rest
       of the old frame keeps arriving with pixels that would read as packets without the
       header code (second review, case 1)
   * - ``reset_packet``
     - reset in the calculator window and in mid-packet, a packet at the first accepted edge
   * - ``cadence``
     - short and long lines, TVALID gaps, stray TUSER, beats between lines, a packet inside
       an open frame
   * - ``packets``
     - unknown type, wrong lengths, every field out of range, cut by TUSER, one-beat
       packet, 17 packets in flight (second review, case 5), early start of frame, format
       change too soon
   * - ``region_min``
     - W = 8 x ``REGION_COLS`` and a frame-size packet below it (DR-6)
   * - ``uniform``
     - uniform and letterboxed frames (DR-5)
   * - ``dr4``
     - black, peak white, dark gradients, epsilon 1 and 65535 (DR-4)
   * - ``random``
     - textured frames with highlights, so that gains differ from unity and the curve is
       not the identity (second review, cases 2 and 3)

Other tests: unit tests of each unit against the model's intermediate arrays
(tests/unit/), whole-block runs at 12, 16 and 20 region columns and a fault scenario
(tests/unit/input_stage/run_integration.py), the region-count test at 12 and 20 columns
(tests/region_cols/, DR-5), an Icarus four-state check that no output or inter-unit control
signal is unknown after reset (tests/fourstate/), and the scan flush of the placed netlist
(``make scan-flush``). Each of these was seen failing once on a bad input; the scripts'
help says how.

Results and open items
----------------------

On commit 8fcc7d4 (the test command in a fresh checkout) the sign-off function checks give:
bench 10 of 10 runs, coverage 99.7% of lines and 99.5% of branches, mutants 28 of 30
caught and 15 of 20 in control logic, and both locked goals (throughput 100%, latency
16,112 cycles).
These mutants survived, and no run yet catches them:

.. list-table::
   :header-rows: 1

   * - place
     - mutant
     - reading
   * - catnip_sram_2048x39.sv:22
     - coefficient buffer bank 3 enable stuck at 1
     - the bank reads on idle cycles too; only the power changes
   * - catnip_window_clamp.sv:46 and 74
     - coefficient clamp's top-row select constants
     - the selects differ only for rows that the clamp replaces anyway; not shown
       equivalent
   * - catnip_box5.sv:60
     - second box's ``pair_valid`` reset value
     - held only during reset; not shown equivalent
   * - catnip_frame_timing.sv:154
     - calculator window counter bit 5 inverted
     - simulating the counter gives the same count; not proved
   * - catnip_ack_queue.sv:308 and 311
     - format-change guard floor and sign
     - reached only after more than 70,000 cycles without a packet header, or at the
       guard's exact boundary

Each stays listed until a better test catches it or a proof shows it equivalent.

Not run yet: gate-level simulation of the synthesized and final netlists (signoff's
``gatesim``), equivalence, and power, which need the routed block.
