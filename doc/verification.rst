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
       one blanking, two packets of one type; starts of frame on the beat after a
       frame-size packet whose last beat comes late, with P up, with P down one cycle
       before the format-change minimum and exactly at it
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
     - unknown type, wrong lengths, every field out of range, cut by an ignored TUSER,
       one-beat packet, 17 packets in flight (second review, case 5), early start of frame,
       format change too soon
   * - ``region_min``
     - W = 8 x ``REGION_COLS`` and a frame-size packet below it (DR-6)
   * - ``uniform``
     - uniform and letterboxed frames (DR-5); then, each after its own reset, saturated
       chroma (Cb 960, Cr 64) at luma code 400 under peak level 65535, whose ratio of 612
       takes chroma to the clamp at 16 and 4079, and a frame of 362 x 17 whose base
       occupies histogram bins 0, 4 and 5, followed by a frame that takes its curve
   * - ``dr4``
     - black, peak white, dark gradients, epsilon 1 and 65535 (DR-4)
   * - ``random``
     - textured frames with highlights, so that gains differ from unity and the curve is
       not the identity (second review, cases 2 and 3)
   * - ``packet_cut``
     - packets of one, two and three beats cut by accepted starts of frame, at P unchanged
       and at P up. Each is answered as malformed, with the frame count before that start
       and the flags set before it, and none takes effect, not even a frame-size or
       detail-gain packet whose beats had all arrived. With P down, a header cut 3 cycles
       before ready blocks the start that cuts it, and a later start is accepted.
   * - ``long_packet``
     - packets that last 4P and 4P + 1 cycles, ended by TLAST or by an accepted start of
       frame. Those of 4P are acknowledged and the longer ones are not. A well-formed one
       still takes effect (detail gain 255 in the next frame), and the sticky flags that a
       missing acknowledge would have carried are cleared.

Other tests: unit tests of each unit against the model's intermediate arrays
(tests/unit/), whole-block runs at 12, 16 and 20 region columns and a fault scenario
(tests/unit/input_stage/run_integration.py), the region-count test at 12 and 20 columns
(tests/region_cols/, DR-5), an Icarus four-state check that no output or inter-unit control
signal is unknown after reset (tests/fourstate/), and the scan flush of the placed netlist
(``make scan-flush``). Each of these was seen failing once on a bad input; the scripts'
help says how. The equivalence proofs of surviving mutants (``tests/equiv/prove.py``) run
SymbiYosys with ABC's PDR from a start of zeros. Each group of proofs has a control that
must fail (a mutant that does change the compared outputs, or for the memory enable the
same comparison at stage 1), so that every run shows that the comparison can fail.

Results and open items
----------------------

In the whole sign-off run of ``make signoff`` on final-4 (commit a3d5537, RTL 112e005):
bench 12 of 12 runs (the two runs ``packet_cut`` and ``long_packet`` included), coverage
99.7% of lines and 99.5% of branches, mutants 28 of 30 and 17 of 20 in control logic, the
same survivors as before the RTL change after the freeze. The whole sign-off run of ``make
signoff`` on final-5 (commit 7a20936, the same RTL and netlist) and on final-6 (commit
11d9a49, a clean checkout rebuilt on an empty build folder) gave the same figures.

On commit f8c9a03 the sign-off function checks (``--only bench,coverage,mutants``) gave:
bench 10 of 10 runs, coverage 99.7% of lines (1,510 of 1,514) and 99.5% of branches (586
of 589), mutants 28 of 30 caught and 17 of 20 in control logic (one more proved equivalent
by the check itself), and both locked goals (throughput 100%, latency 16,112 cycles). On
commit 8fcc7d4 the same checks gave 28 of 30 and 15 of 20.

The seven mutants that survived on commit 8fcc7d4 stand as follows. The two of the
format-change guard are caught by ``formats``. The other five change no output under any
input, but the sign-off check's own prover does not decide them within its time limit, so
it still counts them as survivors. Each is shown equivalent by the proof named below.
On the RTL of commit f8c9a03, ``python3 tests/equiv/prove.py`` proves all five and sees
all four controls fail, in 26 s on one thread. A proof compares the unchanged module with a copy that carries the
mutant, or, for the memory enable, follows the mutant from the design's own nets.

.. list-table::
   :header-rows: 1

   * - place
     - mutant
     - status
     - reason
   * - catnip_ack_queue.sv:308
     - format-change guard floor inverted in the sign of the adjusted guard
     - caught by ``formats``
     - the start of frame exactly at the format-change minimum (P down by one, the last
       beat of the frame-size packet 3 cycles late) is accepted, and the mutant blocks it
   * - catnip_ack_queue.sv:311
     - sign bit of the adjusted guard inverted
     - caught by ``formats``
     - the start of frame on the beat after a frame-size packet with P up and a late last
       beat is accepted, and the mutant blocks it
   * - catnip_frame_timing.sv:154
     - calculator window counter bit 5 inverted
     - equivalent, proof ``window_count``
     - the mutant's register equals the design's count where that count is odd and differs
       from it in bit 5 where it is even, so both reach zero on the same cycle. The proof
       covers the whole module with every input free and holds that relation as a helper.
   * - catnip_box5.sv:60
     - second box's ``pair_valid`` reset to 1
     - equivalent, proof ``pair_valid``
     - the mutant adds one column 3 cycles after a reset. Only ``out_sum`` of ``u_box_b``
       is used, while ``u_box_a`` marks it valid, and a line start reloads the sum and the
       window. The proof assumes what the guided filter gives the box: no column within 3
       cycles of a reset, which the pipeline ahead of it keeps empty for far longer, and
       each run of columns opened by a line start. Its helpers state that both copies'
       running sums and windows agree from the first reload after a reset.
   * - catnip_window_clamp.sv:46
     - coefficient clamp's top-row select of tap 1 cleared
     - equivalent, proof ``clamp_top_source``
     - the select of tap 1 from tap 4 is cleared, which changes only the line of row n = 2.
       Output rows are n-4 for n from 4 to H+3, so that line is dropped. The proof shows the
       clamp's output unchanged on every row from 4 to H+3.
   * - catnip_window_clamp.sv:74
     - coefficient clamp's select of tap 2 read at address 6
     - equivalent, proof ``clamp_read_address``
     - the read past the five select words gives 0 in the mutant check's simulation (the
       mutant passed every run, from the all-ones start too), which loses only the select
       of tap 2 from tap 1. That select is set on row H+4 alone, which the
       coefficient stream never carries (its rows run from 0 to H+3). The proof is that
       of the row before.
   * - catnip_sram_2048x39.sv:22
     - coefficient buffer bank 3 enable stuck at 1
     - equivalent, proof ``coef_enable``
     - the bank also reads on cycles without an access, which reloads the read register.
       Within a line the buffer reads or writes on every cycle from the fifth column on,
       and an extra read in the first cycles of a line reads the word that was read the
       cycle before. Stage 5, which uses the register, always finds the word of its own
       read. The proof follows the bank's pins and shows that, wherever stage 5 is valid,
       the mutant's last read is of the same word as the design's with no write to it in
       between. It assumes the coefficient stream's timing: lines of an even number of
       columns (the accepted W is even) on consecutive cycles from column 0, and at least
       32 idle cycles between lines (the horizontal blanking minimum of the interface
       specification).

The proofs rest on the module and its stated inputs. That the guided filter gives those
inputs is argued in the table, not proved on the whole block, which is too large for the
prover with its memories. With the five shown equivalent, no survivor of the sign-off draw
is left without a test or a proof.

On the routed block (whole sign-off run of ``make signoff`` on final-4, runs/final-4.rst):
every bench run passes on the synthesized and the final netlist from three random starts
and from all ones (``gatesim``); the final netlist is proved equal to the synthesized one
(``equiv``, with scan_en held at 0); the check ``rtl`` pairs every register of the final
netlist with the RTL's and passes, with 1 of 39,906 compare points
(``u_calculator.region_column[4]``) resting on 20,000 random cycles; the workload gives
105.8 mW at TT (``power``). On final-5 (runs/final-5.rst) and final-6 (runs/final-6.rst),
whose trunk stages moved 36 clock buffers and routed nets again, ``gatesim``, ``equiv`` and
``rtl`` pass the same way,
``rtl`` with 13,161 of 13,162 register next states proved and the same register on random
cycles. On final-2 the check ``rtl`` had paired 7,519 of 12,121 flops,
since the synthesis then named array flops by merged memory words and merged equal
registers.
