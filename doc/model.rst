Reference model
===============

The Python package in ``model/catnip`` is the executable form of the plan's section
"Function" and of the port behaviour in doc/interface.rst. It uses only numpy and the
standard library. The testbench and the unit-level checks of the RTL compare against it.

Contents
--------

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``catnip/tables.py``
     - the LIN (65 knots), HLG (113 knots) and INV709 (97 knots) tables, the projection
       reciprocals ``R[n]`` and ``ceil(65536 / REGION_COLS)``, computed from their formulas
   * - ``catnip/pixel.py``
     - the bit-exact function of one frame: linearization, both 5x5 boxes with border
       replication, moments, coefficient a, the (a, b) code, base and detail, region
       statistics and their memory words, the calculator (gains, projection, knots), the
       expander (curve, bilinear local gain, detail boost, HLG, INV709, ratio, chroma)
   * - ``catnip/stream.py``
     - the cycle-exact port model: reset synchronizer, packet parser, acknowledge queue and
       sticky flags, start-of-frame acceptance, cadence checks and pixel replication, phantom
       rows and the calculator window, double-buffered parameters and tables, latency
   * - ``catnip/stimulus.py``
     - input arrays built beat by beat (packets, frames, resets) for the model's tests
   * - ``gen_tables.py``
     - writes ``rtl/catnip_tables_pkg.sv`` from ``catnip/tables.py``

The tables reach the RTL only through the generated package, which holds one function per
table (``lin_knot``, ``hlg_knot``, ``inv709_knot``, ``projection_recip``,
``region_scale``). Functions are used rather than array parameters because Icarus Verilog
does not accept array parameters.

``pixel.process_frame(data, parameters, tables)`` takes the H x W input TDATA words of one
frame and returns a dictionary of every intermediate array under the plan's names (``I``,
``q``, ``S_I``, ``S_q``, ``S_qq``, ``V``, ``a``, ``m``, ``b``, ``B``, ``S_a``, ``S_b``,
``base``, ``detail``, ``v_c``, ``gain``, ``Y``, ``Yh``, ``R``, ``C_out``, ``tdata``), the
region statistics and the tables that they give to the next frame.

``stream.run(rst_n, valid, user, last, data, region_cols=16, depth=112)`` takes equal-length
integer arrays indexed by cycle, where cycle t holds the values sampled at rising edge t of
``vclk``, and returns the output beats as a list of ``(cycle, tuser, tlast, tdata)``, each
with the edge at which the output is sampled. Only beats due before the end of the arrays
are listed. ``rst_n`` is taken as low before cycle 0. With ``trace=True`` the call returns
``(beats, events)``; the events give each reset, accepted or ignored start of frame,
acknowledge with its status, dropped packet and flag, and the event of an accepted start
of frame holds the frame record with all the stages of ``pixel.process_frame``.

Running
-------

The model needs numpy and pytest (``pip install -r model/requirements.txt``). From
``model/``::

    python3 -m pytest -q          # 68 tests, about 3 s
    python3 gen_tables.py         # rewrite rtl/catnip_tables_pkg.sv
    python3 gen_tables.py --check # fail if the committed package is out of date
    python3 error_study.py        # base-layer error study

The tests check the vectorized function against a pixel-by-pixel transcription of the
plan's formulas, and the port model against the statements of doc/interface.rst:
acknowledge timing and status for every packet outcome, queue overflow, readiness and
phantom rows, the format-change minimum, cadence errors and pixel replication, reset
timing and defaults, and region boundaries at 12, 14, 16 and 20 region columns.

Base-layer error of the (a, b) code
-----------------------------------

``model/error_study.py`` compares the fixed-point base layer with a floating-point guided
filter on the same linear luma, with the same 5x5 window, border replication and
regularization (epsilon in units of the guide q, that is epsilon x 1024 in units of I). It
runs twenty 256 x 32 frames typed into the script at epsilon 1 and 65535. The figures are
absolute base errors in linear luma codes (16383 = full scale) from ``python3
model/error_study.py``:

.. list-table::
   :header-rows: 1

   * - frames
     - worst
     - mean
   * - black (codes 0 and 64), peak white (code 1023)
     - 0
     - 0
   * - peak white (code 940, I = 16271)
     - 15.0
     - 15.0
   * - dark gradients (codes 64 to 128)
     - 0.96
     - 0.34
   * - dark steps of 8 codes
     - 3.1
     - 0.17
   * - bright gradient and ramps
     - 12.5
     - 1.5
   * - noise of +-8 codes at codes 100, 512 and 900
     - 7.8
     - 0.82
   * - edges, thin lines, checkerboard, full-range and sparse noise
     - 65.2
     - 15.3
   * - all frames
     - 65.2
     - 6.5

The worst base error is 65.2 linear luma codes (0.40% of full scale), on sparse white noise
on black at epsilon 65535. In flat areas the error is that of the b code alone: 0 below
256 and at most b/512 above. Near edges it comes from the 8-bit floor of a, which can
lower a by up to 1/256, multiplied by the distance of the centre pixel from its window
means, and from the guide rounded to 9 bits. Dark gradients stay within one code, so the
sawtooth of an 11-bit b does not occur. The test ``tests/test_error_study.py`` holds the
worst case below 72 codes.
