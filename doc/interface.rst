Catnip-ITM interface
====================

Catnip-ITM converts one SDR video stream (BT.709, 10 bit) into one HDR stream (HLG BT.2100,
12 bit) at one pixel per clock. This document specifies what is seen at the ports. The
arithmetic behind the output values is specified in the plan (doc/plan.rst, section
"Function"), and the Python reference model in model/ is its executable form.

Ports
-----

Every port is synchronous to ``vclk`` except ``rst_n`` (asynchronous assertion and
release, synchronized inside), ``scan_clk`` and the scan ports.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - function
   * - ``vclk``
     - in
     - 1
     - south
     - video clock, 1.08 GHz (925.9 ps)
   * - ``scan_clk``
     - in
     - 1
     - south
     - scan shift clock, 100 MHz, asynchronous to ``vclk``
   * - ``rst_n``
     - in
     - 1
     - south
     - reset, active low
   * - ``test_mode``
     - in
     - 1
     - south
     - 0 in functional mode, 1 in scan shift and scan capture
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - scan chain outputs (driven by the chains after scan insertion, 0 in the RTL)
   * - ``s_axis_tdata``
     - in
     - 24
     - west
     - input beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - input beat valid
   * - ``s_axis_tuser``
     - in
     - 1
     - west
     - start of frame, on the first pixel of a frame
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - end of line, or last beat of a packet
   * - ``m_axis_tdata``
     - out
     - 24
     - east
     - output beat, 0 when ``m_axis_tvalid`` is 0
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - output beat valid
   * - ``m_axis_tuser``
     - out
     - 1
     - east
     - start of frame, on the first pixel of a frame
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - end of line, or last beat of an acknowledge

Neither stream has back-pressure. A beat is a cycle in which TVALID is sampled high at a
rising edge of ``vclk``. TUSER and TLAST are only meaningful in a beat. Output TUSER, TLAST
and TDATA are 0 in every cycle in which ``m_axis_tvalid`` is 0.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clock of every register
   * - ``func``
     - 0
     - 0
     - ``vclk``
   * - ``capture``
     - 1
     - 0
     - ``vclk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``

After scan insertion ``scan_en`` is the scan enable of every flip-flop as well as the test
enable of every clock gate, so it must be 0 in functional mode. The chip's clock controller
holds both clocks low while ``test_mode`` or ``scan_en`` changes.

With ``rst_n`` high, capture mode processes beats as functional mode does. Only the reset
differs: in test mode ``rst_n`` acts directly, without the synchronizer (see "Reset").

Beat formats
------------

Pixel beats
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - input pixel
     - output pixel
   * - [9:0]
     - luma Y' code, BT.709, 10 bit
     - HLG luma code, 12 bit, 256 to 3760, in [11:0]
   * - [19:10]
     - Cb on even columns, Cr on odd columns, 10 bit
     - [23:12]: Cb on even columns, Cr on odd columns, 12 bit, 16 to 4079
   * - [23:20]
     - padding, must be 0
     -

Columns count from 0 at the start of each line. A 4:2:2 sample pair is the even column
``2k`` and the odd column ``2k+1``. Codes are used as given: values outside the nominal
video range are clamped by the arithmetic of the plan, not rejected.

Packets
~~~~~~~

Configuration arrives in-band as packets. A packet is a header beat followed by payload
beats, and its last beat carries TLAST. TUSER is 0 on every packet beat.

.. list-table::
   :header-rows: 1

   * - beat
     - [23:20]
     - [19:16]
     - [15:0]
   * - header
     - ``4'hA`` (header code)
     - packet type
     - field F0
   * - payload k
     - ``4'h0``
     - field F(k) bits [19:16]
     - field F(k) bits [15:0]

Pixels and payload beats carry 0 in [23:20], so only a header beat has the header code.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - beats
     - fields
     - accepted range
     - value after reset
   * - 1
     - frame size
     - 3
     - F0[11:0] = P (line period, cycles); F1[11:0] = W (active width); F2[11:0] = H (active height)
     - W even, 8 x ``REGION_COLS`` <= W <= 4094; 8 <= H <= 4095; W + 32 <= P <= 4095
     - W = 3840, H = 2160, P = 4000
   * - 2
     - regularization
     - 2
     - F1[15:0] = epsilon
     - 1 to 65535
     - 64
   * - 3
     - detail gain
     - 2
     - F1[7:0] = detail gain, unsigned, 4 fraction bits (16 = 1.0)
     - 0 to 255
     - 24
   * - 4
     - highlight threshold
     - 2
     - F1[13:0] = threshold, in linear luma units (16383 = SDR white)
     - 0 to 16383
     - 12288
   * - 5
     - peak level
     - 2
     - F1[15:0] = peak level, unsigned, 12 fraction bits (4096 = 1.0)
     - 0 to 65535
     - 4096

Since P is at most 4095 and at least W + 32, an accepted W is at most 4062.

Header field F0 is ignored for types 2 to 5. Payload bits not named above are ignored. A
packet of an accepted type whose fields are in range is *accepted*: its value is stored as
pending and becomes active at the next accepted start of frame. When two packets of one
type are accepted in one vertical blanking, the later one wins. A frame-size packet changes
W, H and P together.

Acknowledges
~~~~~~~~~~~~

Every packet that the block parses is answered by one acknowledge on the output, made of
``min(2, n)`` beats, where ``n`` is the number of beats that the packet occupied. Its last
beat carries TLAST. A packet that lasts longer than 4P gets no acknowledge (see "Packet
outcomes").

.. list-table::
   :header-rows: 1

   * - beat
     - [23:20]
     - [19:16]
     - [15:0]
   * - header
     - ``4'hA``
     - the packet's type
     - status
   * - payload
     - ``4'h0``
     - ``4'h0``
     - frame count: starts of frame accepted since reset and before the cycle in which the
       acknowledge is created, modulo 65536

.. list-table:: Status bits
   :header-rows: 1

   * - bit
     - meaning
   * - 0
     - accepted
   * - 1
     - rejected: a field outside its accepted range (the old value stays)
   * - 2
     - rejected: unknown type (0, or 6 to 15)
   * - 3
     - rejected: malformed (known type, with the wrong length or cut by TUSER)
   * - 4
     - a packet was dropped because the queue was full
   * - 5
     - a start of frame was ignored
   * - 6
     - a cadence error was seen
   * - 7
     - a packet was ignored inside an open frame
   * - 15 to 8
     - 0

Bits 4 to 7 are sticky event flags. Each reports an event since the previous acknowledge
was created or the last packet longer than 4P ended, whichever came later. They are copied
into the acknowledge of the next packet that is parsed (on its last beat) and cleared at
that cycle. An event in the same cycle as the copy is reported in the following
acknowledge.

Stream timing
-------------

Frames and lines
~~~~~~~~~~~~~~~~

A frame starts with the beat that carries TUSER, when the block accepts it (see "Start of
frame" below). Let ``t0`` be the cycle of that beat. With W, H and P as active for the
frame, row ``r`` (0 to H-1) occupies the W cycles ``t0 + r*P + c``, ``c`` = 0 to W-1, and
its last beat carries TLAST. TUSER is 1 only on pixel (0, 0). The frame is *open* from
``t0`` to ``t0 + (H-1)*P + W - 1``.

The block samples TDATA at each of these cycles as the pixel of that column. If TVALID is 0
there, the pixel takes TDATA[19:0] of the last beat with TVALID high, of any kind: a pixel,
a stray beat between the lines, or a beat of an ignored packet (see "Beats outside the
cadence"). This rule makes every line exactly W pixels long at the output, whatever
arrives.

After row H-1 the block processes four phantom rows, H to H+3, at the same period, then a
fifth row period H+4 for its pipeline to drain, then the calculator window of
``C_calc = 48 * N_regions + 64`` cycles. N_regions = 8 x ``REGION_COLS`` (128 in the
product, 8 x 16). The block is *ready* for the next start of frame from cycle
``t0 + (H+5)*P + C_calc``. In the product format (P = 4000, H = 2160, 128 regions) this
is 2,165 lines plus 6,208 cycles after ``t0``, well inside the 2,250-line frame.

Latency
~~~~~~~

Every output beat leaves exactly L cycles after the input beat that caused it, where

``L = 4*P + D``, ``D = 112`` cycles

with P the line period in force when the input beat arrived. Output pixel (r, c) leaves at
``t0 + r*P + c + L``. For P = 4000, L = 16,112 cycles, within the specification's bound of
16,160. "Leaves at cycle t" means that the bench samples the output beat at the rising edge
``t``, counting edges as for the inputs. L is identical in every frame of a format.

Each acknowledge beat k (k = 0, 1) leaves at ``h + k + L``, where ``h`` is the cycle of its
packet's header beat, and L uses the P in force at ``h`` (a frame-size packet changes P only
at the next start of frame).

Minimums
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - minimum
     - outcome when it is not met
   * - horizontal blanking
     - P - W >= 32 cycles
     - the frame-size packet is rejected (status bit 1)
   * - region width
     - W >= 8 x ``REGION_COLS`` (128 at 16 region columns)
     - the frame-size packet is rejected (status bit 1)
   * - region height
     - H >= 8
     - the frame-size packet is rejected (status bit 1)
   * - vertical blanking
     - next start of frame at or after ``t0 + (H+5)*P + C_calc``
     - the TUSER beat is ignored (status bit 5), see "Start of frame"
   * - format change
     - a start of frame that reduces L comes at least ``L_old - L_new + 2`` cycles after
       the last packet's header beat
     - the TUSER beat is ignored (status bit 5)
   * - packets in flight
     - at most 16 acknowledges waiting to leave
     - the packet is dropped (status bit 4 in the next acknowledge)

An acknowledge is created at its packet's last beat and waits until its last beat leaves.
A packet whose header beat arrives at cycle t is dropped when 16 acknowledges are waiting
at t, that is, created before t and with a last beat leaving at or after t. The last beat
of an acknowledge leaves at most L + 1 cycles after its packet's header beat, so a
controller may send up to 16 packets in any L + 2 cycles.

Start of frame
~~~~~~~~~~~~~~

A beat with TUSER set outside an open frame is a start of frame. The block accepts it when
all of these hold; otherwise the beat is ignored, status bit 5 is set, and so are all
the beats of that frame, which the block treats as beats outside an open frame (they
carry 0 in [23:20], so none is taken for a packet):

1. the block is ready (vertical blanking minimum above);
2. no acknowledge waiting in the queue would leave at or after ``t0 + L_new``, where
   ``L_new`` uses the pending P (format change minimum above).

At an accepted start of frame, every pending parameter becomes active, the frame count
increments, and, if the calculator finished its pass on the previous frame, the new
expansion curve and region gains become active.

A TUSER beat that arrives while a packet is being received ends that packet, whether the
start of frame is accepted or ignored. The TUSER beat is not a beat of the packet, so ``n``
counts the beats before it. The packet is answered as malformed (bit 3), or as of unknown
type (bit 2) if its type is 0 or 6 to 15, and none of its fields takes effect, even when
every beat of its type has arrived. Its acknowledge is created in the cycle of the TUSER
beat, before the start of frame is decided. It carries the sticky flags set before that
cycle and the frame count before that start of frame, and it counts as waiting in
condition 2. When the pending P lowers L, it can therefore block the start of frame that
ended its packet.

Beats outside the cadence
~~~~~~~~~~~~~~~~~~~~~~~~~

Inside an open frame, the following set the sticky cadence flag (status bit 6):

- TVALID 0 at a pixel cycle of the frame;
- TLAST not equal to (c = W-1) on a beat at a pixel cycle;
- TUSER on a beat at a pixel cycle other than (0, 0);
- a beat without the header code between the lines of the frame, other than a payload
  beat of an ignored packet.

Apart from the flag they change nothing, except that a beat among them can give the value
of a later pixel with TVALID 0 (see "Frames and lines"). A short line (TLAST early, TVALID
0 afterwards) is thus padded with its last accepted pixel, and a long line (TVALID after
column W-1) loses its extra beats.

A header beat between the lines of an open frame starts an *ignored* packet. It sets the
sticky flag of status bit 7, and no acknowledge is sent. The ignored packet ends at its
TLAST beat, at the next beat with TUSER, or at the next pixel cycle, whichever comes
first. Its payload beats set no cadence flag and change nothing else, apart from the
value of a later pixel with TVALID 0. A beat with TUSER that ends it counts as any other
beat between the lines (bit 6 without the header code). The beat at the pixel cycle is
taken as a pixel, with the checks above.

Outside an open frame, beats are parsed as packets. A beat without the header code that
is not part of a packet is ignored without a flag. This covers the rest of a frame after
a reset or after an ignored start of frame.

Packet outcomes
~~~~~~~~~~~~~~~

A packet starts with a header beat outside an open frame and ends with its first TLAST
beat, or with a TUSER beat. A header beat whose TLAST is set is a one-beat packet.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - known type, length right, fields in range
     - accepted (bit 0), pending until the next accepted start of frame
   * - known type, length right, a field out of range
     - rejected (bit 1)
   * - type 0 or 6 to 15
     - rejected (bit 2), whatever its length
   * - known type, length wrong or cut by TUSER
     - rejected (bit 3)
   * - 17th packet with 16 acknowledges waiting
     - dropped without acknowledge, and changes nothing. Bit 4 is set in the next
       acknowledge.
   * - two packets of one type in one blanking
     - both answered in arrival order; the later accepted value wins
   * - packet during the calculator window
     - parsed as usual; the calculator's results do not depend on packets
   * - reset during a packet
     - the packet is lost with no acknowledge; see "Reset"
   * - packet that lasts longer than 4P: its last beat, or the TUSER beat that ends it,
       comes more than 4P cycles after its header beat (P in force at the header)
     - no acknowledge. The outcome is decided as above, so an accepted value becomes
       pending. The sticky flags are cleared as if copied, and no acknowledge reports them.

A packet that lasts exactly 4P is still acknowledged. The limit keeps D cycles between the
end of a packet and the departure of its acknowledge's header beat at ``h + L``.

Acknowledges leave in the order of their packets' headers. While P stays constant, an
acknowledge leaves L after a cycle in which no pixel arrived, so it never meets an output
pixel. The format-change rule keeps this true when L changes.

Reset
-----

``rst_n`` is synchronized to ``vclk`` by two flip-flops. Let edge e be the first rising
edge of ``vclk`` at which ``rst_n`` is sampled low. The reset takes effect at edge e+2. The
output sampled at edge e+2 is still that of normal operation, and the output is idle
(``m_axis_tvalid`` 0) from edge e+3 until the first output beat after the reset. ``rst_n``
must be held low for at least three ``vclk`` cycles. Let edge 0 be the first rising edge of
``vclk`` at which ``rst_n`` is sampled high after a reset. Beats sampled at edges 0 and 1
are ignored. The beat sampled at edge 2 is the first accepted.

In test mode ``rst_n`` drives the internal reset directly. A reset given in test mode needs
at least two ``vclk`` edges with ``rst_n`` low, and ``rst_n`` is then raised while the
clocks stand. Edges 0 and 1 are then the first two ``vclk`` edges after ``test_mode``
falls, and the beat sampled at edge 2 is the first accepted. A reset in test mode with
fewer than two such edges is not allowed. With one edge, the synchronizer still holds an
earlier value of ``rst_n`` when ``test_mode`` falls, so the block can run at the first edge
and be reset again at the second.

A reset:

- returns every parameter, pending and active, to its value after reset, the curve to the
  identity and every region gain to 1.0;
- closes any frame, ends any packet without acknowledge, and empties the acknowledge queue
  and the sticky flags; the frame count returns to 0;
- stops the calculator; the tables of the interrupted pass are never used;
- clears both sets of region statistics within 256 cycles after it ends, which is before
  any base-layer pixel can arrive;
- leaves the line buffers as they are. Their contents are never used before the rows of
  the current frame are written (the top border replicates row 0).

The block is ready for a start of frame from edge 2. Because the pipeline depends on no
power-up value of any memory, the output after a reset is the same as after power-up.
The scan clock domain holds no functional state, so it has no reset of its own.

Region statistics and gains
---------------------------

The picture is divided into ``REGION_COLS`` x 8 regions (``REGION_COLS`` is a design
parameter from 12 to 20, 16 in the product). Region widths and heights are

- ``RW = (W * ceil(65536 / REGION_COLS)) >> 16`` and ``RH = H >> 3``;
- region column ``j`` spans columns ``j*RW`` to ``j*RW + RW - 1``, except the last, which
  extends to W-1; region rows likewise with RH and H-1.

Segmentation, the calculator and the expander all use these boundaries. The pixel count of
a region is its width times its height.

Region statistics are not visible at the ports. Their effect is visible from the second
frame after each reset onwards, through the expansion curve and gains that frame f's
statistics give to frame f+1.
