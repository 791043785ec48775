Catnip-ITM plan
===============

Catnip-ITM is the SDR-to-HDR inverse tone mapper of a broadcast format converter. It takes
BT.709 video at 10 bit, splits linear luma into a base layer and a detail layer with a 5x5
guided filter, expands the base layer with a global curve and local gains computed from
the previous frame's statistics, boosts the detail, scales chroma by the luma ratio and
encodes HLG BT.2100 at 12 bit. It runs at one pixel per clock at 1.08 GHz, with a fixed
latency of four line periods plus D cycles. The port behaviour is in doc/interface.rst.

The block is one level, ``catnip_itm``, hardened flat in ASAP7 with 13 SRAM macros.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit (module)
     - function
   * - input stage ``catnip_input_stage``
     - input registers, packet parser, acknowledge queue, frame timing with phantom rows
       and cadence check, parameter registers (pending and active), region geometry,
       luma linearization
   * - line buffer 1 ``catnip_line_buffer`` (5 x ``catnip_sram_2048x39``)
     - four stored rows of (linear luma 14 bit, chroma 10 bit)
   * - guided filter ``catnip_guided_filter``
     - first box (``catnip_box5`` over I, q and q squared), moments (``catnip_moments``),
       coefficient divider (``catnip_array_divider``), (a, b) coding, line buffer 2
       (``catnip_line_buffer``, 4 x ``catnip_sram_2048x39``), second box over a and b,
       base and detail
   * - highlight segmentation ``catnip_highlight_seg`` (4 x ``catnip_sram_256x64``)
     - region index, per-region 8-bin base histogram, highlight count, sum and peak,
       read-modify-write into the accumulating statistics set; clearing after reset
   * - calculator ``catnip_calculator``
     - in the calculator window: global histogram, thresholded histogram projection to a
       9-knot curve, per-region gains, clearing of the set that it read
   * - expander ``catnip_expander``
     - bilinear local gain, curve, detail boost, peak scaling, HLG encoding, luma ratio by
       a second ``catnip_array_divider``, chroma scaling, output formatter merging
       acknowledges
   * - wrappers
     - ``catnip_sram_2048x39``, ``catnip_sram_256x64``, ``catnip_clock_gate``,
       ``catnip_clock_mux``, ``catnip_reset_sync``

Function
--------

This section fixes every value that reaches the output. All quantities are integers.
``>>`` is an arithmetic shift right (floor), ``clamp(x, lo, hi)`` limits x to [lo, hi],
and ``round(x)`` of a real number is ``floor(x + 0.5)``. Tables are computed once from
the formulas given here by model/catnip/tables.py, which also writes the generated
SystemVerilog package rtl/catnip_tables_pkg.sv.

Positions
~~~~~~~~~

For a frame with active W, H and P, row ``n`` (0 to H+3) of the input timing carries
input row ``n`` for ``n < H``; rows H to H+3 are phantom rows. A row index outside the
picture is clamped to [0, H-1] and a column index to [0, W-1] wherever a window reaches
outside (border replication). Every 5x5 window thus holds 25 samples.

Linearization
~~~~~~~~~~~~~

The 10-bit luma code ``y`` becomes linear luma ``I`` (14 bit, 16383 = SDR white) by a
65-knot piecewise-linear table:

- ``LIN[k] = round(16383 * bt709_inverse(clamp((16k - 64) / 876, 0, 1)))`` for k = 0 to 64,
  where ``bt709_inverse(e) = e / 4.5`` for ``e < 0.081`` and
  ``((e + 0.099) / 1.099) ** (1 / 0.45)`` otherwise;
- ``k = y >> 4``, ``f = y & 15``;
- ``I = LIN[k] + (((LIN[k+1] - LIN[k]) * f + 8) >> 4)``.

Knot 59 (code 944) is the first at white, so code 940 gives I = 16271 and codes 944 and
above give 16383. The curve and gains of the expander absorb this 0.7% at white.

Chroma codes are carried unchanged to the expander.

Guided filter
~~~~~~~~~~~~~

The guided filter is self-guided (guide and input are both I), with a 5x5 window, as in
"Implement Detail Enhancement Algorithm on FPGA for Real-Time and Energy-Efficient Embedded
Systems", section II, equations 1 to 3.

First box, for each pixel (r, c), over the 25 clamped samples of its window:

- ``q = min((I + 16) >> 5, 511)`` (the rounded guide, 9 bit);
- ``S_I = sum(I)`` (19 bit), ``S_q = sum(q)`` (14 bit), ``S_qq = sum(q * q)`` (23 bit).

Moments and coefficient a (8 bit, 8 fraction bits, saturating below 1.0):

- ``V = 25 * S_qq - S_q * S_q`` (28 bit, never negative);
- ``E = 625 * epsilon`` (26 bit), with epsilon from the regularization packet (at least 1);
- ``a = floor(256 * V / (V + E))``, in 0 to 255, computed by a restoring array divider;
- ``m = (S_I * 5243 + 65536) >> 17`` (the window mean of I, 14 bit);
- ``b = m - ((a * m + 128) >> 8)`` (14 bit), computed from the coded a.

Coefficient code, 19 bit per pixel in line buffer 2: ``{a[7:0], B[10:0]}``. B is b in a
floating-point form that is exact below 256 (DR-4):

- if ``b < 256``: ``B = b`` (exponent 0);
- else with ``e = floor(log2(b)) - 7`` (1 to 6): the mantissa is ``u = b - 256`` for
  e = 1 and ``u = ((b + 2^(e-2)) >> (e-1)) - 256`` for e >= 2 (rounded); if u = 256, then
  u = 0 and e = e + 1; ``B = {e[2:0], u[7:0]}``;
- decoding: ``e = 0`` gives ``b' = u``; otherwise ``b' = (256 + u) << (e - 1)``.

The largest b is 16383, which codes as e = 6, u = 256 (rounded) and so e = 7, u = 0, that
is ``b' = 16384``. Its relative error is at most 1/512.

The fixed-point base layer stays within 72 linear luma codes (0.44% of SDR white) of a
floating-point guided filter with the same window and epsilon (DR-4). The model's error
study (doc/model.rst) measured at most 65.2 codes, on sparse white noise on black at
epsilon 65535, with a mean of 6.5 codes; dark gradients stay below 1 code, so the coded b
leaves no visible step there. Most of the error comes from flooring a to 8 bits.
Because b is coded, a flat area above 256 gives ``base = b'``, which differs from I by at
most I/512.

Second box, for each pixel over the clamped window of coded coefficients:

- ``S_a = sum(a)`` (13 bit), ``S_b = sum(b')`` (19 bit);
- ``base = clamp(((S_a * I + 256 * S_b) * 5243 + 2^24) >> 25, 0, 16383)``, with I the
  centre pixel's linear luma;
- ``detail = I - base`` (signed, 15 bit).

Highlight segmentation
~~~~~~~~~~~~~~~~~~~~~~

For each base-layer pixel of frame f, in its region (doc/interface.rst, "Region statistics
and gains"):

- histogram bin ``base >> 11`` (8 bins) is incremented;
- if ``base >= T`` (the highlight threshold active in frame f): highlight count +1,
  highlight sum + base;
- region peak = max(region peak, base), over all pixels of the region.

Record per region (190 of 192 bits, 18-bit fields; none saturates for any accepted frame
size, since a region holds at most 352 x 518 = 182,336 pixels):

- word 0: ``{sum[9:0], bin2, bin1, bin0}``;
- word 1: ``{sum[19:10], bin5, bin4, bin3}``;
- word 2: ``{2'b00, sum[31:20], peak[13:0], count[17:0], bin6}``.

Bin 7 is not
stored: it is the region's pixel count less the sum of bins 0 to 6 (DR-5). Word k of region
r is in memory ``(3r + k) mod 2`` of the set at address ``(3r + k) >> 1``. A set holds up to
170 regions.

Calculator
~~~~~~~~~~

After frame f, for each region r in index order (``r = row * REGION_COLS + column``), with
its pixel count ``N_r``:

- ``bin7 = N_r - (bin0 + ... + bin6)``; the global histogram ``G[k]`` adds each bin;
  the global peak is the maximum of the region peaks;
- if the highlight count is 0, ``g_r = 256``; otherwise
  ``mean = floor(sum / count)``, ``share = floor(count * 256 / N_r)``,
  ``g_r = min(1023, 256 + (((mean - T) * share) >> 12))``, with T the threshold active in
  frame f. g_r is a gain with 8 fraction bits (256 = 1.0).

Then the curve, by thresholded histogram projection (reference, section II):

- ``occupied[k] = G[k] > (W * H) >> 6``; ``cum[0] = 0``, ``cum[k+1] = cum[k] + occupied[k]``;
  ``n = cum[8]``;
- if n = 0: ``proj[k] = 2048 k``; otherwise
  ``proj[k] = (cum[k] * R[n]) >> 4`` (at most 16384) with ``R[n] = round(2^18 / n)``: the
  cumulative sum of the thresholded histogram normalized by the number of occupied bins;
- ``s = min(16383, floor((16383 << 12) / max(peak, 4096)))``;
- knots ``K[k] = min(16384, (proj[k] * s + 2048) >> 12)`` for k = 0 to 8.

The calculator clears the record words it read and writes the gains of frame f into the
statistics set that it reads (set ``f mod 2``), above the records (section "Memories"): the
gains of region row i in memory ``i mod 2`` of the set, six to a 64-bit word, gain j of the
row in bits ``[10 (j mod 6) + 9 : 10 (j mod 6)]`` of the word at address
``240 + 4 (i >> 1) + floor(j / 6)``. The gains thus need no shadow and no active table; one
valid flag stands for them. The results of a pass become active at the next accepted start
of frame if the pass finished: the valid flag is set then, and during frame f+1 the expander
reads the gains of frame f from set ``f mod 2``, which no other unit uses in that frame. The
knots need no shadow either: the calculator shifts them into the active knot registers at
the end of its pass, which has the same effect, since no pixel is in the expander from the
opening of the calculator window to the next accepted start of frame (the last base pixel
of a frame reaches the expander ``2P - W - 63`` cycles, at least 97, before the window
opens). After reset ``K[k] = 2048 k`` and the valid flag is clear, so every ``g_r = 256``
until a finished pass becomes active.

Expander
~~~~~~~~

For each output pixel (r, c) with base, detail, I and chroma ``C`` (10 bit):

1. Curve: ``k = base >> 11``, ``f = base & 2047``,
   ``v_c = K[k] + (((K[k+1] - K[k]) * f + 1024) >> 11)``.
2. Local gain, bilinear between region centres. With ``u = c - (RW >> 1)``: if ``u < 0``
   then ``j = 0, fx = 0``; else ``j = floor(u / RW)``, ``fx = ((u mod RW) * RRW) >> 8``
   with ``RRW = floor(65536 / RW)``; if ``j >= REGION_COLS - 1`` then
   ``j = REGION_COLS - 1, fx = 0``. Rows likewise give ``i`` and ``fy`` from r, RH, 8 and
   ``RRH = floor(65536 / RH)``. Then per region column ``gv[j] = g[i][j] +
   (((g[i+1][j] - g[i][j]) * fy + 128) >> 8)`` (the second term is 0 when fy = 0) and
   ``g = gv[j] + (((gv[j+1] - gv[j]) * fx + 128) >> 8)`` (likewise).
3. ``e = (v_c * g + 128) >> 8``.
4. ``d = (detail * detail_gain) >> 4`` (signed).
5. ``Y = min(65535, (max(e + d, 0) * peak + 2048) >> 12)``.
6. HLG: ``Yh = HLG(Y)`` (0 to 3504); output luma ``256 + Yh``.
7. SDR luma code recovered from I: ``v = INV709(I)`` (64 to 940).
8. Ratio with 8 fraction bits: ``R = 256`` if ``v < 80``, else
   ``R = min(4095, floor((Yh << 6) / (v - 64)))``.
9. Chroma: the ratio of the even column of each pair scales both Cb (even) and Cr (odd)
   of the pair: ``C_out = clamp(2048 + (((C - 512) * R_even + 32) >> 6), 16, 4079)``,
   the 12-bit video range of Recommendation ITU-R BT.2100 (codes 0 to 15 and 4080 to 4095
   are timing references).

Log-segment tables. ``HLG`` (16-bit input) and ``INV709`` (14-bit input) are
piecewise-linear over segments of 1/8 octave:

- for ``x < 8``: index ``x``, no interpolation (``f = 0``, ``fb = 0``);
- otherwise ``p = floor(log2(x))``, ``fb = p - 3``, ``idx = 8 + 8*(p-3) + ((x >> fb) & 7)``,
  ``f = x & (2^fb - 1)``;
- knot positions ``X[i] = i`` for i < 8 and ``X[8 + 8j + s] = (8 + s) << j``; the last
  knot sits at ``2^N``;
- value ``T[idx] + (((T[idx+1] - T[idx]) * f + 2^(fb-1)) >> fb)`` (for ``fb = 0``,
  ``T[idx]``).
- ``HLG``: N = 16, 113 knots, ``T[i] = round(3504 * hlg_oetf(min(X[i] / 65535, 1)))`` with
  the BT.2100 HLG OETF (a = 0.17883277, b = 0.28466892, c = 0.55991073).
- ``INV709``: N = 14, 97 knots, ``T[i] = round(64 + 876 * bt709_oetf(min(X[i] / 16383, 1)))``
  with ``bt709_oetf(L) = 4.5 L`` for ``L < 0.018`` and ``1.099 L^0.45 - 0.099`` otherwise.

Output TDATA is ``{C_out[11:0], 256 + Yh}``.

Timing and pipeline
-------------------

Output pixel (r, c) needs input rows up to r+4 (two 5x5 boxes in cascade), so the
latency is ``L = 4P + D`` with ``D = 112`` cycles, within the specification's 160. The
depths of the units add up to D; the expander's output formatter holds the balance, 12
stages, which leaves room for pipeline stages that timing closure may still add.

.. list-table:: Depth from an input beat at the port to its output beat, same column
   :header-rows: 1

   * - stage
     - cycles
   * - input stage: port registers, frame timing, linearization
     - 5
   * - line buffer 1 (SRAM wrapper read latency 3)
     - 6
   * - guided filter: clamp and guide 4, first box 7, moments 4, divider 9, coefficient
       code 6, line buffer 2 6, clamp and decode 3, second box 7, base 7
     - 53
   * - expander: curve, gain, detail, peak scaling, HLG, ratio divider, chroma
     - 35
   * - output formatter delay
     - 12
   * - output register
     - 1
   * - D
     - 112

The four line periods come from the line buffers: the output of row r is formed while
input row r+4 arrives. Each box adds two columns of look-ahead, which the same-column
count above already includes.

The calculator has the window of ``C_calc = 48 N + 64`` cycles after the drain row. Its
pass takes 44 cycles a region plus the histogram, projection and knots: 5,911 cycles of
the 6,208 at 128 regions (statistics unit test).

Unit interfaces
---------------

Every unit runs on ``clk`` (the clock mux output) with the synchronous active-high reset
``rst`` from ``catnip_reset_sync``. Units that gate clocks take ``test_enable`` (the
``scan_en`` port). Positions travel with the data as a sideband, so no unit keeps its own
copy of the frame timing.

.. list-table::
   :header-rows: 1

   * - from, to
     - signals
   * - input stage to line buffer 1
     - ``slot_valid``, ``slot_row[12:0]`` (n, 0 to H+3), ``slot_col[11:0]``,
       ``slot_sol``, ``slot_eol``, ``slot_data[23:0]`` = ``{chroma[9:0], I[13:0]}``
   * - line buffer (both)
     - in: ``in_valid``, ``in_row``, ``in_col``, ``in_sol``, ``in_eol``, ``in_data[WIDTH-1:0]``;
       out: the same sideband delayed by the buffer, and ``out_rows[5*WIDTH-1:0]``, rows
       n-4 (bits [WIDTH-1:0]) to n (the live row, top bits), unclamped
   * - guided filter to segmentation and expander
     - ``base_valid``, ``base_row[11:0]`` (r), ``base_col[11:0]``, ``base_sol``,
       ``base_eol``, ``base_value[13:0]``, ``base_detail[14:0]`` (signed),
       ``base_luma[13:0]`` (I), ``base_chroma[9:0]``; valid only for 0 <= r < H
   * - input stage to all
     - active parameters: ``frame_width``, ``frame_height``, ``epsilon``, ``detail_gain``,
       ``threshold``, ``peak_level``; region geometry ``region_width[8:0]``,
       ``region_height[8:0]``, ``region_width_recip[13:0]`` (RRW),
       ``region_height_recip[16:0]`` (RRH); ``frame_parity``; pulses ``frame_start`` (an
       accepted start of frame), ``calc_start`` (the calculator window opens)
   * - input stage to expander
     - acknowledge beats ``ack_valid``, ``ack_data[23:0]``, ``ack_last``, timed so that
       they leave the output at ``h + k + L``
   * - calculator to segmentation
     - memory access to the closed set: ``calc_mem_read``, ``calc_mem_write``,
       ``calc_mem_select`` (memory 0 or 1 of the set), ``calc_mem_address[7:0]``,
       ``calc_mem_wdata[63:0]`` (a gain word, or 0 for clearing); ``calc_mem_rdata[63:0]``
       returns 3 cycles after the read
   * - expander to segmentation
     - gain reads from the closed set: ``gain_read``, ``gain_even_address[7:0]``,
       ``gain_odd_address[7:0]``; ``gain_even_data[63:0]`` and ``gain_odd_data[63:0]``
       return 4 cycles after the read
   * - calculator to expander
     - the active ``curve_knots`` (9 x 15 bit) and ``gains_valid`` (the gains in the closed
       set belong to the previous frame; while it is 0 every gain is 256)


Memories
--------

Line buffer 1: five ``fakeram7_2048x39`` act as one 195-bit word. Word w holds columns 2w
and 2w+1 of the four stored rows, 24 bits a pixel (192 bits used). Each word is read on
an even cycle of the line and rewritten, shifted by one row with the new row in, on an odd
cycle. 2,048 words hold 4,096 columns.

Line buffer 2: four ``fakeram7_2048x39`` act as one 156-bit word of 2 columns x 4 rows of
19-bit coefficient codes (152 bits used), with the same scheme.

Statistics: two sets of two ``fakeram_256x64``. Frame f accumulates into set ``f mod 2``
(f counts accepted starts of frame from 0), while the calculator reads and clears the
other one after the previous frame. The records of N regions fill addresses 0 to
``(3N - 1) >> 1`` of each memory, at most 239 at 160 regions. Addresses 240 to 255 of each
memory hold region gains: 4 region rows a memory, 4 words a row, 6 gains of 10 bits a word
(up to 24 region columns). The calculator writes the gains of frame f into set ``f mod 2``
after frame f; the expander reads them from there during frame f+1, while frame f+1
accumulates into the other set; in frame f+2 the roles swap.

Each memory has one port, shared in time by four users:

- clearing after reset: all 256 words of all four memories, in the 256 cycles after the
  reset; no other user runs then (no base pixel arrives, the calculator has no pass and
  the gains are unity, so the expander does not read);
- segmentation flush: read-modify-write of the three record words of a region segment,
  in the set that accumulates the current frame, at most once in 8 cycles;
- calculator pass: in the calculator window, in the closed set: each of the three record
  words of a region read in three consecutive cycles, one bin a cycle, then cleared, and one
  gain word write after every sixth region and at the end of each region row, in a step of
  the region schedule without a record access;
- expander gain reads: in the frame after the pass, in the closed set, both memories at
  once, since region rows i and i+1 lie in different memories. Before each output row (and
  for row 0 after the start of frame) the expander reads the word pair of rows i and i+1
  that holds region column j, one read a region column, and forms ``gv[j]`` from it four
  cycles later. At 20 region columns the last read leaves 22 cycles and the last ``gv`` is
  stored 31 cycles after the previous row's last pixel at the expander; at the minimum
  horizontal blanking of 32 cycles the next row's first pixel needs it 34 cycles after.

A memory's read data is valid only in the cycle after the read returns (the macro's output
is undefined in other cycles, and the wrapper does not hold it), so every user reads a word
in the cycle that places its data where it is needed.

The users never meet on a port: the flush uses only the accumulating set; the calculator
uses the closed set only in its window, which opens after the last row of the frame has left
the expander; the expander reads the closed set only while the next frame's rows pass. In
the first frame after reset the closed set is also the accumulating set, but the expander
does not read it then. So the port needs a fixed priority, no arbitration, and assertions
in ``catnip_highlight_seg`` check that no two users meet.

The gains are kept in the memories because registers cost shadow and active tables of
2 x 128 x 10 flip-flops (2,830 with the knot tables) and a selection from the 1,280-bit
active table in the expander; the spare words cost no macro, and the closed set is idle
during the next frame. Flat synthesis (flow/synth.tcl) of the block gives 69,526 cells with
the gains in registers and 61,679 with them in the memories.

Every SRAM input and output is registered next to the macro pins.

Floorplan
---------

The outline follows from the area after scan insertion at 53% starting utilization,
counting standard cells, one site of padding each side of every padded cell, and the
macros over the core, with the long side west to east at 1.5:1 (DR-9). In run place-4
(commit a2048e6) the cells after the scan swap take 8,184 um2, their padding 406 um2 and
the 13 macros 33,292 um2, so 41,881 um2 / 0.53 gives a core of 342.7 x 231.1 um
(79,201 um2) and, with a core margin of 2.16 um, a die of 347.0 x 235.4 um.

The outline is frozen with the RTL. The floorplan stage on the frozen RTL (commit a2048e6,
flow of commit d458cf9, the floorplan of run final-1) measures the same areas: cells
after the scan swap 8,183.6 um2, padding 406.0 um2 and macros 33,291.8 um2, 41,881.4 um2
in all. At 53% that is a core of 79,021.5 um2. At 1.5:1 the core would be 229.5 um tall,
but the upright memories (166.6 um), the south band (62 um) and the halo (2 um) need
230.6 um, so the core is 230.6 um tall and 342.7 um wide. Rounded up to whole pairs of
sites and rows, the core is 342.684 x 231.120 um (79,201.1 um2, 1.48:1). With a core
margin of 2.16 um the die is 347.004 x 235.440 um, a die area of 81,698.6 um2. The
flow's ``DIE_SIZE`` holds this outline from now on, and the bump sources of the IR
analysis follow it (``make bumps``).

RTL freeze
----------

The RTL is frozen at commit a2048e6 (the packet parser's registered packet type, the
last RTL change before the first routed block). From the freeze on, an RTL change needs
a reason from a report, a review finding or a failing test. The change's commit message
gives that reason, and the list below records it with the run or test that called for
it.

Changes after the freeze:

- Register bits that hold a constant or that nothing reads (calculator, moments, acknowledge
  queue).

  Report: the check rtl on the block placed from the synthesis that keeps register names
  (trial build rtl-names-1: ``signoff run signoff/catnip_itm.toml -D block=FOLDER --only
  rtl,equiv``) pairs every netlist flop but fails its item registers: 25 of
  13,172 registers' next states differ from the RTL. points.txt lists 25 unmatched
  registers (``calc_mem_address[7:4]``, ``guard_count[17:0]``, ``adjusted_positive``,
  ``count_positive`` and ``decrement_positive`` of the acknowledge queue), 10 undecided
  registers and 6 registers only in the RTL: ``u_calculator.gain_address[7:4]``,
  ``u_guided_filter.u_moments.luma_3[2]`` and
  ``u_input_stage.u_ack_queue.latency_drop[0]``. Each of the 25 reads one of the 6.

  Cause: synthesis reduces the 6 register bits to a constant or removes them as unread, so
  the netlist has no partner for them. ``gain_address[7:4]`` has no reset and only ever
  loads ``GAIN_PAGE``. ``luma_3[2:0]`` reach only ``luma_low[2:0]``, since the low 3 bits of
  ``luma_120`` (120 S_I) are zero, and ``luma_scaled`` never reads ``luma_low[9:0]``.
  ``latency_drop`` is ``new_latency - pending_latency + 1``; both latencies are
  ``L = 4P + D`` with the same D (doc/interface.rst, "Latency"), so their difference is a
  multiple of 4 and bit 0 of ``latency_drop`` is always 1. By the design's rule, such bits
  are not registers in the RTL.

  Change (ports, parameters and outputs unchanged in every cycle):

  * rtl/catnip_calculator.sv: ``gain_address`` holds only the row and word bits
    ``{region_row[2:1], gain_word}`` (4 bits); the gain write loads
    ``calc_mem_address <= {GAIN_PAGE, gain_address}``.
  * rtl/catnip_moments.sv: ``luma_3`` is registered from bit 3 up (``luma_3[20:3]``);
    ``luma_low <= luma_120 + {5'd0, luma_3, 3'd0}``, so ``luma_low[25:3]`` are unchanged and
    ``luma_low[2:0]`` are zero.
  * rtl/catnip_ack_queue.sv: ``latency_drop`` holds bits 17 to 1 of the new combinational
    difference ``latency_difference``; ``guard_adjusted = guard_count - {latency_drop,
    1'b1}``. A comment gives the reason from L = 4P + D.

  Tests after the change:

  * ``bash tests/unit/run_all.sh`` : every unit passes (line
    buffer, dividers, guided filter, expander, statistics at 12, 16 and 20 region columns,
    input stage, integration).
  * ``python3 -m pytest -q model/tests``: 77 passed. ``python3 tests/fourstate/run.py``:
    FOURSTATE PASS, 0 cycles with an unknown output. ``python3 tests/region_cols/run.py``:
    0 mismatches at 12 and 20 region columns.
  * ``signoff run signoff/catnip_itm.toml --only lock,design,bench,coverage,mutants --out
    FOLDER -j 3``: lock, design, bench (16 of 16 items), coverage (99.7% of
    lines, 1,509 of 1,513; 99.5% of branches, 586 of 589) and mutants (28 of 30 caught,
    93.3%; control 17 of 20, 85%, the same survivors as run final-2) pass.
  * Yosys, each changed module against its frozen text (commit a2048e6): the moments'
    outputs are equal in every cycle from the fifth on, from any two start states (an
    8-cycle SAT unrolling of the miter); the acknowledge queue's registers and outputs are
    proved equal by register correspondence (equiv_make, equiv_simple, equiv_induct),
    with bit 0 of ``pending_latency`` equal to bit 0 of ``new_latency``; the calculator is
    proved equal in the same way to the frozen text with ``{GAIN_PAGE,
    gain_address[3:0]}`` in the gain write, and in the frozen text
    ``gain_write_due`` implies ``gain_address[7:4] = GAIN_PAGE`` (a 1-inductive
    invariant, proved by SAT induction from reset). Each proof fails on a changed input
    (a wrong shift of ``luma_3``, a free bit 0 of ``pending_latency``, a wrong page).
  * trial build rtl-names-2 (``make synth floorplan pins pdn place``, with final.odb
    linked to place.odb), then ``signoff run signoff/catnip_itm.toml -D block=FOLDER --only
    rtl,equiv``: equiv passes (12,962 of 12,962 registers);
    rtl proves ports, 27 of 27 outputs, 13,161 of 13,162 registers' next states, clocks,
    resets and 777 macro inputs, and finds 0 differences in 64 random runs of 20,000
    cycles for the one undecided register (``u_calculator.region_column[4]``). points.txt
    holds that one register. The check's one failed item asks for the removal of the rtl
    row of signoff/pending, which nothing fails under any more.

- Output chroma within the video range, and the curve without an identity term.

  Failing test: bench run ``uniform``, extended by two cases that each start from a reset.
  Case one: frame size 252 x 10 with P = 313 at edges 2 to 4, peak level 65535 at edges 5
  and 6, detail gain 0 at edges 7 and 8, then a frame of luma code 400 with Cb = 960 on
  the even columns and Cr = 64 on the odd ones. The ratio is 612, so the frozen RTL gave
  TDATA ``0xFFFD91`` and ``0x000D91`` (chroma 4095 and 0), where the output must read
  ``0xFEFD91`` and ``0x010D91`` (chroma 4079 and 16). Case two: a frame of 362 x 17
  (P = 404) whose base occupies histogram bins 0, 4 and 5, then a frame that takes its
  curve. The frozen RTL expanded it with the knots of ``(proj + 2048 k + 1) >> 1``, the
  mean of the projection and the identity, and differed from the model from the frame's
  first pixel (cycle 31216 of the case alone: ``0x84449B`` for ``0x853561``).

  Reason: Recommendation ITU-R BT.2100, table of the 10- and 12-bit digital
  representation, keeps 12-bit video data within 16 to 4079, and the interface
  specification ("Beat formats") gives a 12-bit HLG BT.2100 output. The requirements
  (Function) ask for the thresholded histogram projection as in the reference documents;
  "Implement Detail Enhancement Algorithm on FPGA for Real-Time and Energy-Efficient
  Embedded Systems", section II, normalizes the cumulative sum of the thresholded
  histogram by the number of occupied bins, with no identity term.

  Change: rtl/catnip_chroma_scale.sv clamps the scaled chroma to 16 to 4079;
  rtl/catnip_calculator.sv loads ``projection <= cumulative[18:4]`` for n >= 1. The model
  (model/catnip/pixel.py), the scalar reference of its tests and the cases in tests/cases/
  follow; output luma already lies within 256 to 3760 (Expander, step 6), and no other
  path reaches TDATA with video data.

The nine ``fakeram7_2048x39`` (20.3 x 166.6 um) stand upright, flush with the north core
edge: line buffer 1 from the west core edge, line buffer 2 ending one channel short of the
east edge, in data-flow order. Their pins lie on one long edge, so pairs stand back to back
and every pin edge faces a channel of 22 um or the middle of the core, where the first box,
moments and divider are placed (71.7 um between the banks). The south band below the
macros, 64.5 um tall (macros from y = 66.7 um), carries the west-to-east spine: input stage, carry registers,
second box, base stage, segmentation and calculator beside the four ``fakeram_256x64``
(flush with the south edge in the east half), and the expander and output registers at
the east pins. The video inputs sit on the west edge and the outputs on the east edge at
the band's height; clocks, reset and scan ports sit in the middle of the south edge.
doc/flow.rst gives the scripts, the power grid and the product rules.

Power grid and bumps
--------------------

The chip feeds the block from bumps above it. Each rail's bumps stand on a square grid of
50 um with 16 um pads, and the VSS grid is offset from the VDD grid by 25 um in both
directions, so the bump columns and rows alternate between the rails every 25 um.
``flow/bumps.py`` centres these lines on the die. The die of 347.004 x 235.440 um holds 13
columns at x = 23.502 + 25 i um and 9 rows at y = 17.720 + 25 j um (die coordinates). VDD
takes the bumps where an even column meets an even row, and VSS those where an odd column
meets an odd row. Both line counts are odd, so the first and last lines belong to VDD. VDD
therefore has 7 x 5 = 35 bumps, which reach the outermost lines, and VSS has 6 x 4 = 24,
whose outermost bumps lie 42.7 um from the south and north edges and 48.5 um from the west
and east edges. At the workload's 103.1 mW a VSS bump carries 6.1 mA and a VDD bump 4.2 mA.

.. list-table:: Bump map and top straps (die coordinates)
   :header-rows: 1

   * - rail
     - bumps
     - bump centres (um)
     - M9 strap centres (um)
     - M8 strap centres (um)
   * - VDD
     - 35
     - x = 23.502 + 50 i (i = 0 to 6), y = 17.720 + 50 j (j = 0 to 4)
     - x = 20.502 + 25 i (i = 0 to 12)
     - y = 14.720 + 25 j (j = 0 to 8)
   * - VSS
     - 24
     - x = 48.502 + 50 i (i = 0 to 5), y = 42.720 + 50 j (j = 0 to 3)
     - x = 26.502 + 25 i (i = 0 to 12)
     - y = 20.720 + 25 j (j = 0 to 8)

One rule places the top straps of both rails. Under every bump column a VDD strap runs 3 um
west of the column and a VSS strap 3 um east of it on M9, and under every bump row a VDD
strap runs 3 um south and a VSS strap 3 um north of it on M8. The chip's grid continues this
pattern. The block's flow today places each top strap 0.8 um west or south of these
centres (pdngen takes the offset as a strap's centre line, and the flow subtracted half a
strap width) and adds a fourteenth VDD strap on M9 east of the last bump column; each pad's
source points still lie on its strap. Each pad feeds its rail's M9 strap at five points 3.2 um apart along the strap
(``signoff/catnip_itm.bumps.toml``, written by ``flow/bumps.py`` from the die size). The
bumps and their source points are the chip's and stay where they are whatever the block's
grid does.

Below M8 the grid is the block's own (``flow/pdn.tcl``). Positions are strap centres, from the
core's lower left corner (2.160, 2.160 um).

.. list-table:: Power grid by layer
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - straps
     - via to the layer below
   * - M1, M2
     - horizontal
     - 0.018
     - cell rails, every 0.54 um
     - pdngen's array
   * - M5
     - vertical
     - 0.12
     - a VSS and a VDD strap, centres 0.192 um apart, every 5.4 um from 0.3 um; every
       2.7 um over the memories, across their M4 supply pins
     - stacked from M2, pdngen's arrays
   * - M6
     - horizontal
     - 0.288
     - a VSS and a VDD strap, centres 0.384 um apart, every 5.4 um from 0.513 um
     - pdngen's array
   * - M7
     - vertical
     - 0.544
     - a VSS and a VDD strap, centres 1.544 um apart, in every second band period of
       8.192 um (128 tracks), the first 0.5 um east of the period's reserved band
     - cut pitch 0.34 x 0.08 um
   * - M8
     - horizontal
     - 1.6
     - a VDD and a VSS strap under every bump row, 25 um apart per rail
     - pdngen's array
   * - M9
     - vertical
     - 1.6
     - a VDD and a VSS strap under every bump column, 25 um apart per rail
     - cut pitch 0.114 um

The worst VSS drop lies at the south edge, in the channel between the two pairs of
statistics memories, where the memories and the logic in their channel draw 17.2 mW in
4,112 um2 (4.2 W/mm2, against 1.26 W/mm2 for the block). That band lies up to 42 um from the
nearest VSS bump, while a VDD bump row runs 17.7 um above the south edge, and VSS has no bump
on the die's outermost lines. M7 is the vertical layer that carries the band's current up to
the M8 rows under the VSS bumps.

A grid change for this (run ir-grid-trial; the power-grid stage now lays its M7 straps, below):
in every band period a VSS, a VDD and a second VSS strap on M7, centres 1.544 um apart,
and the M8 and M9 pairs centred on the rule above. The router puts almost no wire on M7,
so M5 and M6, which carry the buses and the clock trunks, keep their straps. The M7 straps
would take 20.0% of the core's width (68.5 of 342.7 um) against 6.7%, beside the reserved
bands' 25.1%.

The drop is computed by ``flow/ir_estimate.tcl``: OpenROAD's static analysis from the bump
sources, with the power of each instance from the workload's power table of the sign-off run
on final-2, the specification's 3 mW per 2048x39 and 1 mW per 256x64 added to each memory,
and sign-off's layer resistances (M8 and M9 at 0.4 ohm a square). On final-2's database it
gives 20.43 mV on VSS and 12.27 mV on VDD, against 20.45 mV and 12.28 mV in the sign-off
run's ir check.

.. list-table:: Static IR drop at TT, 0.7 V (estimate: memories on their typical view)
   :header-rows: 1

   * - cells and power
     - grid
     - VDD worst
     - VSS worst
     - worst VSS instance
   * - final-2 (103.1 mW), sign-off run's ir check
     - one M7 pair in every second period
     - 12.3 mV (1.75%)
     - 20.4 mV (2.92%)
     - ``clkbuf_leaf_467_clk_regs`` (248.994, 5.940)
   * - final-2 (103.1 mW), ``flow/ir_estimate.tcl``
     - the trial grid, rebuilt on final-2's cells
     - 10.8 mV (1.54%)
     - 13.3 mV (1.89%)
     - ``clkbuf_leaf_467_clk_regs`` (248.994, 5.940)
   * - placement of the trial (93.7 mW, no tree or hold buffers), ``flow/ir_estimate.tcl``
     - one M7 pair in every second period
     - 9.5 mV (1.36%)
     - 18.1 mV (2.58%)
     - ``u_highlight_seg.u_set0_memory1.u_macro``
   * - placement of the trial, ``flow/ir_estimate.tcl``
     - the trial grid
     - 7.9 mV (1.13%)
     - 11.7 mV (1.67%)
     - ``u_highlight_seg.u_set0_memory1.u_macro``

The worst VSS drop stays in the channel between the two pairs of statistics memories at the
south edge. By region, on final-2's cells:

.. list-table:: Worst drop by region, final-2's cells (mV, flow's grid / trial grid)
   :header-rows: 1

   * - region
     - power (mW)
     - mW/mm2
     - VSS
     - VDD
   * - statistics memories and their channel (x 196 to 285, y 0 to 46 um)
     - 17.2
     - 4,173
     - 20.4 / 13.3
     - 11.4 / 10.5
   * - south band west of them
     - 5.7
     - 451
     - 14.6 / 9.3
     - 10.9 / 10.0
   * - south band east of them
     - 2.9
     - 730
     - 14.4 / 8.6
     - 7.5 / 6.5
   * - line buffer 1 banks and channels
     - 34.9
     - 1,380
     - 12.4 / 10.1
     - 12.3 / 10.8
   * - middle between the banks (first box, moments, divider)
     - 12.4
     - 1,016
     - 12.8 / 10.5
     - 10.5 / 9.2
   * - line buffer 2 banks and channels
     - 27.7
     - 1,269
     - 10.8 / 9.6
     - 10.4 / 9.7

The analysis is pessimistic in the south band. In the network that OpenROAD's analysis
builds, an M9 strap is not joined to its next node north of each M8 row: on the VSS strap at
x = 250.702 um, the current file of the sign-off run on final-2 has no resistor between the
nodes at y = 20.951 and 21.751 um, and the strap north of it carries no current. Through M9 a
bump thus feeds only the M8 rows north of its source points, and the VSS row at y = 20.7 um
and the band south of it are fed through M7, M6 and M5 alone. The metal itself is
continuous, so the drop there should be lower than the figures above. No analysis with the
strap joined has been run.

The trial grid costs no placement area and no placement timing: on the trial the placement is
the same as with the flow's grid (52.9% utilization, worst setup slack +71.7 ps in the func mode).
At global route on that placement (the flow's layer adjustments, global route only), M7 has
894,355 resources against 1,152,109 with the flow's grid, for a demand of 152. M5 and M6 keep
their resources within 0.1% and their demand does not rise, neither route overflows, and
the wire length is 347,395 um against 347,294 um.

Runs final-5 and final-6 added the trial grid's M7 straps to the routed block in a grid
stage, and left M8 and M9 where they are: centring them on the bump lines gains nothing on
final-4's cells and loses the east VDD M9 strap (runs/grid-eco.rst). In the sign-off run of
final-6 the drop is 13.3 mV (1.91%) on VSS and 13.5 mV (1.925%) on VDD at 105.8 mW, within
the 2% aim on both rails, with the worst instances where they were (the south-edge channel
for VSS, ``delaybuf_9_vclk`` for VDD). The power-grid stage (``flow/pdn.tcl``) now lays
these straps with the rest of the grid, before placement, so that no stage after routing
adds straps or removes vias. Its macro grid cuts the core straps 1.8 um from the memories'
north and south edges, so that the core M5 straps reach the first row's rail above the
256x64 memories. In the release run of 1.1 (final-8) the drop is 11.2 mV (1.61%) on VDD,
within the aim, and 15.5 mV (2.21%) on VSS, over it, at a clock buffer in the channel
between the 256x64 memory pairs, whose rail ends are fed from straps 3.1 and 3.9 um away
(runs/ir-trace.rst, runs/final-8.rst).

Clock pin access
----------------

Clock trunks run on M5 and M6. A trunk wire may use M2, M3 and M4 only for pin access,
which is the via stack from a pin below M5 up to its first M5 via, with one landing on
each layer in between. The allowance for that stack follows from the kit's geometry and
the block's M5 power straps, as derived below, and ``flow/rules.py`` holds the routed
block to it.

Every clock pin of the tree cells lies on M1, and so does the clock pin of the flip-flops
(leaf nets are not trunks, but their pins are of the same kind). The macro clock pins lie
on M4 at the macro edge, and the clock ports on M5.

=========================================  ==========  ==============================================
pin                                        layer       shape (cell LEF or macro LEF)
=========================================  ==========  ==============================================
``SDFHx1`` to ``SDFHx4`` and ``DFFHQNx*``  M1          ``CLK``, vertical bars 0.018 um wide
``BUFx4``, ``BUFx8``, ``BUFx12``           M1          ``A`` and ``Y``, bars 0.018 um wide
``ICGx1`` (clock gate)                     M1 and M2   ``CLK`` M1 bars joined by an M2 bar; ``GCLK`` M1
``AO22x2`` (clock mux)                     M1          ``A1``, ``B1`` and ``Y``
``fakeram7_2048x39``, ``fakeram_256x64``   M4          ``clk``, 0.024 um square on the west edge;
                                                       M1 to M4 obstructed over the macro
``vclk``, ``scan_clk`` ports               M5          placed by ``flow/pins.tcl``
=========================================  ==========  ==============================================

The kit's track file and technology LEF give the grids and vias of the stack. Standard
cells sit on a site grid of 0.054 um in rows of 0.270 um.

=====  ==========  ================================================================
layer  direction   tracks (um)
=====  ==========  ================================================================
M1     vertical    x from 0.009 by 0.036
M2     horizontal  y at 0.045 to 0.225 by 0.036 and at 0.270 (the rail) in every row
M3     vertical    x from 0.009 by 0.036
M4     horizontal  y from 0.012 by 0.048
M5     vertical    x from 0.012 by 0.048
=====  ==========  ================================================================

=========  =============  ===========  ====================================
via        cut (um)       cut spacing  pad length along the landing (um)
=========  =============  ===========  ====================================
``VIA12``  0.018 x 0.018  0.018        M2 0.028
``VIA23``  0.018 x 0.018  0.018        M2 0.028, M3 0.028
``VIA34``  0.018 x 0.024  0.034        M3 0.034, M4 0.040
``VIA45``  0.024 x 0.024  0.034        M4 0.046
=========  =============  ===========  ====================================

A wire on M4 needs 0.002 um2 of area, 0.083 um of length. On M5 a wire keeps 0.072 um
from a wire 0.025 um or wider, such as a power strap.

A landing joins the via below to the via above, which must sit on a track of the layer
above. Its length is the largest offset between the two grids, plus the step to the next
usable track when the nearest one holds another net's via, plus the two pads:

- M2: a cell on the 0.054 um site grid puts its M1 pin either on an M3 track or midway
  between two (0.054 um is 1.5 M3 pitches), so the offset is up to 0.018 um. ``V2`` cuts
  fit on adjacent tracks (0.036 - 0.018 = 0.018 um, equal to the cut spacing), so the
  next track is 0.036 um on. Landing: 0.018 + 0.036 + 0.014 + 0.014 = 0.082 um.
- M3: the M2 tracks of a row lie up to 0.024 um (half the M4 pitch) from an M4 track.
  ``V3`` cuts on adjacent M4 tracks would be 0.048 - 0.024 = 0.024 um apart, less than
  0.034 um, so the next usable position is two tracks on, 0.096 um. Landing:
  0.024 + 0.096 + 0.014 + 0.017 = 0.151 um.
- M4: the M3 and M5 grids repeat every 0.144 um, where an M3 track lies at most 0.021 um
  from an M5 track. ``V4`` cuts also need two tracks, 0.096 um. Landing: 0.021 + 0.096 +
  0.020 + 0.023 = 0.160 um. Under a core strap pair of M5 (two 0.12 um straps 0.072 um
  apart, ``flow/pdn.tcl``) no M5 track is usable within the pair's 0.312 um and
  0.072 + 0.012 = 0.084 um on each side, a band of 0.480 um. Its usable tracks are at most
  11 pitches (0.528 um) apart, so a pin under it lands up to 0.264 um away:
  0.264 + 0.020 + 0.023 = 0.307 um. The M4 landing is therefore 0.307 um.

A stack that starts anywhere over its own cell reaches, beyond the cell's edge:

=====  =================  ==================
layer  along the row (x)  across the row (y)
=====  =================  ==================
M1     0                  0
M2     0.082              0 (stays in its row)
M3     0.082              0.151
M4     0.082 + 0.307      0.151
       = 0.389
=====  =================  ==================

A wire piece below M5 of a trunk net is pin access when every point of its centre line
lies within the footprint of the cell of one of the net's pins below M5, grown by these
reaches for the piece's layer. A macro pin and a port pin below M5 count with their own
shape in place of a cell. A pin on M5 needs no access below M5, so a clock port on M5
gives none. For the widest tree buffer, ``BUFx12`` (0.864 um), the access of its ``A``
pin reaches at most 0.786 + 0.389 = 1.175 um from the pin along the row and 0.151 um
beyond the row. The rule has no other tolerance: a longer landing, a track change of a
trunk through M4, or a short trunk net joined on M2 to M4 is a violation.

``flow/rules.py generate`` derives these figures at build time from the kit's technology
LEF, its track file, the site width of its cell LEF and the M5 straps of ``flow/pdn.tcl``,
and writes them to ``rules.json``. ``flow/rules_export.tcl`` exports each clock pin with
the lowest layer of its shapes and the box of its cell, and ``flow/rules.py check`` samples
every trunk wire below M5 every 5 nm along its centre line.

The global router keeps the trunks on M5 and M6 by layer assignment, but it puts an edge
on the nearest layer below when the trunk layer of its direction has no free track there
and the design has no overflow. ``flow/clock_route.tcl`` sets constraints before global
routing. The clock port nets carry a non-default rule with the kit's own widths and
spacings, because the router assigns layers to nets with such a rule first: in route-3
the vclk port net found M5 full beside a memory's pin edge and ran on M3 for 2.3 um there,
22 to 24 um from its pins. A second constraint, set by ``ROUTE_CLOSE_STRAP_BANDS = 1``,
gives the global router no capacity on M2 and M4 inside the band of each M6 strap pair
widened by the wide-metal spacing, half a wire and one M6 pitch (0.976 um): a pair blocks
0.848 um of M6, more than a 0.570 um gcell row, and a trunk routed along such a row fell to
M4. A global route of the tree-stage database of run final-2 (``global_route`` only, 2
threads) with both constraints put no trunk guide below M5 outside the gcells of its pins,
against nine trunk nets with 76 such gcells of M3 and M4 guide without them, with no
overflow either way and 1.1% more wire (369,952 against 365,782 um). The second
constraint closes M2 and M4 for every net in 43 bands and has not been judged at detailed
route, so the flow leaves it off.

On run final-2's routed block this definition finds 701 violations (the earlier 1 um rule
found 79): 402 pin landings up to 0.5 um beyond the allowance, 179 pieces of short trunk
nets whose pins lie within 5 um and which the detailed router joined on M2 to M4, 53
global-route fallbacks below M5, 36 lower-layer runs from a pin, 30 track changes through
M4 between trunk wires and one M4 jog at the vclk port. The first two classes come from
the detailed router's pin access, which takes no layer range for a net.

On final-4 the definition finds 928 pieces on 340 of the 781 trunk nets, 878 of them within
0.5 um of a pin. The global route gives each trunk pin a guide stack from M1 to M5 in its
gcell, but a gcell is 0.57 um square, wider than the allowance, and the detailed router
leaves the guides for a short jog below M5 rather than lay two more vias: of 914 pieces
read against the guides, 452 lie wholly inside a guide of their layer and 462 partly or
wholly outside (runs/trunk-trials.rst). The router takes no layer range and no allowance
for a net, so no setting of this flow confines a trunk's access to the geometry above.

A trunk stage after routing laid the access again on the routed block (runs final-5 and
final-6): short trunk pairs abutted and the failing trunks routed again. It reached 787 to
791 pieces; asked the same question, the router gave the same kind of answer
(runs/trunk-trials.rst). The route stage now lays every trunk itself before the signal
nets' detailed route (``flow/trunk_route.tcl``, doc/flow.rst "Product rules"): at each pin
the via stack above within this allowance, and the trunk on M5 and M6 tracks clear of the
straps, held as special wiring while the router lays the rest. On final-6's tree (trial
dr1, runs/trunk-preroute.rst) all 781 trunks were laid, the router left 0 markers, and the
rule report reads 0 pieces below M5 outside pin access. In release build final-8, 815
trunks were laid, each via once, and the rule report and sign-off's routing check pass
(runs/final-8.rst).

Clocks, reset and test
----------------------

``vclk`` and ``scan_clk`` meet in ``catnip_clock_mux``, which selects ``scan_clk`` when
``test_mode & scan_en``. ``rst_n`` passes ``catnip_reset_sync`` (two flip-flops); every
control register uses the synchronous internal reset. In test mode (``test_mode`` = 1)
the pin drives the internal reset directly. Clock gates (``catnip_clock_gate``, the kit's
ICG with test enable ``scan_en``) serve the pending and active parameter registers, the
calculator's pass registers, histogram and knots, the statistics accumulators and flush
buffer, and the expander's row of interpolated gains. The internal reset opens every
gate, so a synchronous reset always reaches the registers behind it (DR-3). Every flip-flop
is a scan flip-flop, in 8 chains balanced by length, stitched by location after placement
and again by clock leaf after the tree, so that a shift hop seldom joins two leaves.
