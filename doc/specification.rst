Flambeau-HDR specification
==========================

Flambeau-HDR merges the two samples of a split-pixel automotive sensor into one 20-bit linear value and tone-maps it to 12 bits with local, tile-based curves. It sits between the sensor and the vehicle SoC, takes 1280x960 RGGB frames at 30 frames/s on a 12-bit DDR bus, and sends the tone-mapped frame on a 12-bit SDR bus with a forwarded clock. The chip is built in IHP SG13G2 as the pad-ring top ``flambeau_chip`` around one hardened partition ``flambeau_core`` that holds all logic and the ten SRAMs.

This document is the specification that the RTL, the reference model (``model/flambeau_model.py``) and the testbench are written from. Behaviour at the ports and registers, and the outcome where requests meet on one resource, is given in the interface description (Flambeau-HDR interface, doc/interface.rst).

Notation
--------

* All arithmetic is on unsigned integers unless a value is called signed. ``>>`` truncates. ``min``, ``max`` and ``clamp(v, lo, hi)`` have their usual meaning.
* ``W`` and ``H`` are the programmed active width and height. ``CW = W/16`` and ``CH = H/8`` are the cell sizes, ``TW = W/8`` and ``TH = H/4`` the tile sizes.
* A pixel at column ``x`` and row ``y`` has Bayer channel ``c = 2*(y mod 2) + (x mod 2)`` (0 R, 1 Gr, 2 Gb, 3 B).
* ``L`` is the 12-bit large-pixel sample, ``S`` the 12-bit small-pixel sample.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
   * - flambeau_chip
     - 68 pads, corner and filler cells, seal ring, fill, core supply ring, the partition
   * - flambeau_core
     - every unit and the ten SRAMs, instantiated with no parameter override

.. list-table::
   :header-rows: 1

   * - Clock
     - Source port
     - Period
     - Used by
   * - clk_core
     - core_clk
     - 9.434 ns (106 MHz)
     - all processing and every SRAM
   * - clk_pix
     - pix_in_clk
     - 20.202 ns (49.5 MHz)
     - DDR capture, input FIFO write, output FIFO read, output timing, output registers
   * - clk_pix_out
     - pix_out_clk (generated)
     - 20.202 ns
     - forwarded copy of clk_pix, reference of the output budget
   * - clk_ring
     - ring_clk
     - 100 ns (10 MHz)
     - register ring
   * - clk_test
     - core_clk
     - 40 ns (25 MHz)
     - every register in modes shift and capture

The three functional clocks are asynchronous to each other. The modes are ``func`` (scan_mode 0, scan_en 0), ``shift`` (1, 1) and ``capture`` (1, 0). In both test modes a clock multiplexer at the root of the pixel tree (``u_pix_clock_mux``) and of the ring tree (``u_ring_clock_mux``) selects core_clk, so every register runs on clk_test.

Ports
-----

The partition has the same signal ports as the chip, with the same names.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Side
     - Timing
     - Function
   * - pix_in_clk
     - in
     - W
     -
     - sensor's pixel clock
   * - pix_in_data[11:0]
     - in
     - W
     - clk_pix, both edges
     - L after the rising edge, S after the falling edge; scan_in[11:0] in test modes
   * - pix_in_fv, pix_in_lv
     - in
     - W
     - clk_pix, both edges
     - frame valid, line valid, held for the whole pixel period
   * - pix_out_clk
     - out
     - E
     -
     - forwarded pixel clock
   * - pix_out_data[11:0]
     - out
     - E
     - clk_pix_out
     - tone-mapped pixel, 0 while pix_out_lv is low; scan_out[11:0] in test modes
   * - pix_out_fv, pix_out_lv
     - out
     - E
     - clk_pix_out
     - regenerated frame and line valid
   * - core_clk
     - in
     - N
     -
     - core clock, test clock in test modes
   * - rst_n
     - in
     - N
     - asynchronous
     - chip reset, active low
   * - ring_clk, ring_in, ring_load
     - in
     - N
     - clk_ring
     - ring clock, serial data, load strobe
   * - ring_out
     - out
     - N
     - clk_ring
     - serial data to the next device
   * - irq
     - out
     - N
     - asynchronous level
     - interrupt, active high
   * - status
     - out
     - N
     - asynchronous level
     - high while the video path streams
   * - scan_mode
     - in
     - S
     - static
     - test mode
   * - scan_en
     - in
     - S
     - static in func
     - scan shift enable, a tester input in the test modes

Frame format
------------

The sensor sends frames of ``H`` lines of ``W`` pixels. pix_in_fv is high over a frame and pix_in_lv over each line. For each pixel the sensor drives L with fv and lv after a rising edge of pix_in_clk and S after the following falling edge. A pixel is taken when lv is high with its large sample.

* Legal geometry: ``W`` a multiple of 32 from 64 to 1280, ``H`` a multiple of 16 from 32 to 960. Every cell and tile then holds all four channels and whole pixel pairs.
* The line period ``P`` (from one lv rise to the next) is at most 2047 pixel clocks. Horizontal blanking (lv low between lines) is at least 16 pixel clocks. Vertical blanking after the last line of a frame is at least 10 line periods. The next frame's first line starts at least 20,200 core clocks (about 9,450 pixel clocks at the rated clocks) after the end of the last frame's padding line, or after the fv fall of a frame with no line (section Blanking budgets).
* The nominal timing is 1650 pixel clocks a line (1280 active) and 1000 lines a frame (960 active).

pixel_capture passes exactly ``W`` pixels of each line into the core. A line shorter than ``W`` is completed with zero pixels right after lv falls, and pixels past ``W`` are dropped. Both set the interrupt cause ``line_error``. Lines past ``H`` in a frame are dropped and set ``line_error`` too. A line that starts before a short line's completion has ended is dropped with ``line_error``, and the output timing of the rest of that frame is free.

A frame of ``H`` lines ends with its padding line, however long fv stays high. Lines that come before fv falls are dropped with ``line_error`` and leave the frame complete, and a new frame starts only at the next fv rise. A frame starts at every fv rise after the last frame's fv fall. A rise that comes while the last frame's padding line or end-of-frame word is still being sent is held, and its frame is taken right after that word. Only one rise is held, so every fv rise in that time belongs to the same frame. A frame whose fv falls after fewer lines is cut short and sets ``short_frame``. A frame is complete when it had ``H`` lines of exactly ``W`` pixels.

Padding line
~~~~~~~~~~~~

Output row ``y`` needs input row ``y+1``. After the last line of a frame pixel_capture therefore appends one padding line of ``W`` pixels, flagged ``pad``, whose start is one line period ``P`` after the start of the last line. ``P`` is measured in each frame between the starts of lines 0 and 1. A frame with one line uses the last measured value, which is 1650 after rst_n or a pixel soft reset. The last line is known when line ``H-1`` starts, or when fv falls first. In the second case the padding line starts at the later of ``P`` after the last line start and the fv fall. The core treats the padding line as input row ``H`` (or the row after the last one received).

Right after the padding line pixel_capture sends an end-of-frame word that carries the frame's completeness. A frame with no line sends it when fv falls.

Latency
~~~~~~~

Output row ``y`` starts exactly ``K = 36`` pixel clocks after the start of input row ``y+1`` (the padding line for the last row). For every pixel the latency is therefore ``P + K`` pixel clocks, 1686 on 1650-clock lines. The one exception is the last row of a frame cut short whose fv falls later than ``P`` after its last line start, since its padding line starts at the fall. It is counted from the rising edge of pix_in_clk that launches the input pixel's large sample to the rising edge of clk_pix that launches the output pixel. The output frame has as many rows as the input frame.

Pixel path
----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Memories
     - Function
   * - pixel_capture
     - clk_pix
     -
     - DDR capture, pairing, line and frame counting, padding line, input FIFO write
   * - input_fifo
     - pix to core
     -
     - asynchronous FIFO of 8 words of 29 bits in flip-flops, Gray pointers
   * - frame_control
     - clk_core
     -
     - link with the pixel domain, memory initialization, pixel position, configuration, builds, grid swap, interrupts
   * - black_level
     - clk_core
     -
     - register stage on S, with the 40 offset registers
   * - ratio_correct
     - clk_core
     - RG0, RG1
     - bilinear ratio from the active grid, corrected sample ``Sc``
   * - ratio_estimator
     - clk_core
     - CS
     - cell sums, grid build at frame end
   * - line_buffer
     - clk_core
     - LB0, LB1
     - pair packing, rows ``y-1`` and ``y-2``, three-row columns with edge rows repeated
   * - merge
     - clk_core
     -
     - 3 x MOTION_COLS window, motion sum, noise-table blend or fallback
   * - tone_map
     - clk_core
     - HIST, TC0 to TC3
     - log, histogram, curve build, four-bank lookup, tile interpolation
   * - output_fifo
     - core to pix
     -
     - asynchronous FIFO of 32 words of 12 bits in flip-flops, Gray pointers
   * - output_timing
     - clk_pix
     -
     - output lines ``K`` after input line starts, output registers, data delay, forwarded clock
   * - ring
     - clk_ring, clk_core
     -
     - shift register, holding register, handshake, status snapshot, soft resets

Pixel slots
~~~~~~~~~~~

The core runs a free-running two-cycle phase. frame_control takes a word from the input FIFO only on phase 0, so every pixel enters the core on an even cycle and pixels are at least two cycles apart. Every unit has a fixed latency, so each unit sees its pixels on cycles of one parity. A pixel that reaches the FIFO output on phase 1 waits one cycle. The core takes 53 Mpixel/s against the sensor's 49.5 Mpixel/s.

Capture and input FIFO
~~~~~~~~~~~~~~~~~~~~~~

pix_in_data, fv and lv pass a delay line of six delay cells and are captured on the falling edge of clk_pix (the large sample, fv and lv) and on the next rising edge (the small sample). The pair is registered on that rising edge. The delay lines make up for the clock insertion delay of the capture registers, about 2.3 ns at the slow corner and 0.9 ns at the fast one. With two cells the falling-edge capture missed hold by 0.80 ns (slow) and 0.53 ns (fast) in the second routed layout. With six cells a timing probe of the fourth routed layout with its sign-off parasitics finds 0.49 to 1.59 ns of hold and 1.62 to 2.90 ns of setup at the falling-edge capture at the slow corner, 0.05 to 0.53 ns of hold at the fast corner, and at least 1.23 ns of setup at the rising-edge capture (bits 0, 4, 5 and 11 sampled). The first flip-flop of scan chain k takes its scan input from the same delayed net as its data input, so the scan input has the same window.

The input FIFO word is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - S
   * - 23:12
     - L
   * - 24
     - first pixel of a line
   * - 25
     - first pixel of a frame
   * - 26
     - pixel of the padding line (L and S are 0)
   * - 27
     - end-of-frame word (no pixel)
   * - 28
     - with bit 27, the frame was complete

A word arriving at a full FIFO is dropped and sets ``input_overflow``. This cannot happen while the core is linked and the line period is legal.

Pixel position
~~~~~~~~~~~~~~

frame_control counts ``x`` (0 to ``W-1``) and the input row ``r`` (0 to ``H``, where ``H`` is the padding line, or the row after the last one received). Row ``r`` starts at a word with bit 24. Bit 25 starts a new frame at ``r = 0``. A frame runs on the configuration that is pending at its fv rise, and a handshake that lands after the fv rise applies from the next frame. The core sends every image field with the geometry. The pixel domain takes that copy between frames or from the clock in which it sees the frame's fv fall, however briefly fv stays low, but never between an fv rise and the start of its frame, and the core loads the copy that the pixel domain has acknowledged once no frame is in the core, so the frame's first pixel already finds it. A new copy is sent only after the last one was loaded. A handshake that lands less than 4 pixel clocks before an fv rise may apply from that frame or the next. So may one that lands before the copy of an earlier handshake has been loaded, when the next fv rise comes before the end of the last frame's padding line or less than 110 core clocks and 4 pixel clocks after it. Every field of one handshake applies to the same frame.

Black level
~~~~~~~~~~~

black_level registers ``L``, ``S`` and the position for one cycle. It holds 40 core-domain registers, four 10-bit offsets (channel 0 in bits 9:0), loaded with the rest of the configuration before the first pixel of the frame that uses them (section Pixel position) and read back through the ring. The two revisions differ only in what the stage does with them.

.. list-table::
   :header-rows: 1

   * - Revision
     - Small sample after black_level
   * - frozen (first sign-off)
     - ``S``, with the offsets loaded and read back but not applied
   * - production (black-level ECO)
     - ``max(S - offset[c], 0)``, where ``c`` is the Bayer channel of the pixel

In the production revision the subtraction and the clamp sit in front of the same register, so the latency is unchanged. Ratio correction and the estimator both take the clamped sample, so a pixel whose ``S`` is at most its offset gives 0 and is not a valid pair for the estimator. An offset written through the ring applies from the same frame as every other image parameter of its handshake, and is kept through both soft resets. The padding line goes through the same stage, and its outputs are never used. The change is made as an ECO on the frozen database (section Black-level ECO).

Ratio correction
~~~~~~~~~~~~~~~~

The ratio grid has 17x9 knots. Knot ``(i, j)`` sits at pixel ``(i*CW, j*CH)`` and holds four 16-bit ratios in 8.8 format, one per channel. For a pixel in row ``y < H`` at column ``x``:

* ``i = min(x / CW, 15)``, ``j = min(y / CH, 7)``, ``ox = x - i*CW``, ``oy = y - j*CH``
* ``wx = min((ox * cell_step_x) >> 8, 255)``, ``wy = min((oy * cell_step_y) >> 8, 255)``
* ``r00, r10, r01, r11`` are the channel-``c`` ratios of knots ``(i,j), (i+1,j), (i,j+1), (i+1,j+1)`` in the active grid
* ``top = r00*(256-wx) + r10*wx``, ``bottom = r01*(256-wx) + r11*wx``
* ``r = (top*(256-wy) + bottom*wy) >> 16``
* ``Sc = (S * r) >> 8``, at most 1,048,316, so it fits 20 bits

``cell_step_x`` is programmed as ``round(65536/CW)`` and ``cell_step_y`` as ``round(65536/CH)``. Padding-line pixels pass with ``L = S = Sc = 0``. The knots of a cell are loaded into registers before the first pixel of the cell. Two SRAM reads are needed each time a row crosses a knot column, and four at the start of a row, which fall in horizontal blanking.

Ratio estimator
~~~~~~~~~~~~~~~

For every pixel of rows ``y < H``, the pair is valid when ``est_low <= L <= est_high`` and ``S >= 1``. Valid pairs are summed per cell ``(a, b) = (min(x / CW, 15), min(y / CH, 7))`` and channel: ``sumL`` (24 bits), ``sumS`` (24 bits) and ``count`` (16 bits). Sums are held in registers while a row crosses a cell and written back to CS by read-modify-write at each cell boundary and at the end of the row.

At the end of a complete frame with ``est_enable`` set, the estimator builds the inactive grid. For knot ``(i, j)`` and channel ``c`` it adds the sums and counts of the cells ``(a, b)`` with ``a`` in ``{i-1, i}`` and ``b`` in ``{j-1, j}`` that lie inside the 16x8 grid (one, two or four cells) into ``SL``, ``SS`` and ``N``.

* If ``N < max(est_min_count, 1)`` the knot keeps its ratio from the active grid.
* Otherwise ``ratio = min((SL*256 + SS/2) / SS, 65535)``. ``SS >= N >= 1`` because every valid pair has ``S >= 1``.

When the default ratio has been changed since the last grid was written, the next build, at the end of any frame, complete or not, writes ``default_ratio`` into every knot and channel of the inactive grid in place of the estimate. A load that changes the default counts as a change until a build writes it, even if a later load restores the old value. A build writes the default that it started with into every knot, and a default that lands during a build, the initialization's included, is written by the next frame end's build. After a build the grids swap at the next frame start. CS is cleared after every build and in the blanking after a frame that is not complete. No build runs after a frame that is not complete unless the default ratio is pending. With ``est_enable`` clear no estimate is built, and CS is cleared at the frame end.

Line buffer
~~~~~~~~~~~

LB0 holds input row ``r-1`` and LB1 row ``r-2``, two pixels a word. When the pixel in column ``2p+1`` of row ``r`` arrives, LB0 word ``p`` is replaced by the new pair and LB1 word ``p`` by the old LB0 word, read two pixels earlier. Each macro sees one read and one write every four cycles.

For each column ``x`` of input row ``r >= 1`` the line buffer passes a column of three pixels (``L`` and ``Sc``) to the merge: top (row ``r-2``), middle (``r-1``) and bottom (``r``). The window repeats the edge rows, so the top is the middle when ``r = 1``, and the bottom is the middle for the padding line. No word outside the frame is ever used, so the line buffers need no clearing.

Merge
~~~~~

Output pixel ``(x, y)`` with ``y = r-1`` uses the columns ``x-h`` to ``x+h`` (``h = (MOTION_COLS-1)/2``, 3 as built), each clamped to ``[0, W-1]``. It is produced when column ``x+h`` of row ``r`` arrives, and the last ``h`` columns of a row follow the row's last column on the next even cycles.

* For each of the ``3*MOTION_COLS`` window pixels ``e = |L - min(Sc, 4095)|``, and ``M`` is their sum.
* ``L`` and ``Sc`` below are those of the centre pixel ``(x, y)``.
* If ``L >= l_sat``, then ``m = Sc``.
* Otherwise, if ``M > motion_threshold``, then ``m = L``.
* Otherwise ``w = min(noise[L >> 7], 256)`` and ``m = (L*w + Sc*(256-w)) >> 8``.

The merged value ``m`` fits 20 bits.

Tone mapping
~~~~~~~~~~~~

The log of the merged value is a 12-bit value ``lg`` with a 5-bit exponent and a 7-bit mantissa.

* ``lg = 0`` for ``m = 0``. Otherwise ``e = floor(log2(m))`` (0 to 19), ``f = (m << 7 >> e) mod 128`` and ``lg = 128*e + f``.
* ``u = lg * 51``, ``bin = u >> 11`` (0 to 63), ``frac = (u >> 3) mod 256``.

Each of the 32 tiles (8 across, 4 down) has a curve of 65 points ``v[0..64]`` of 16 bits. The four nearest tiles of pixel ``(x, y)`` are chosen as follows, and at the image border the pair of tiles is kept and the weight clamped, so no bank is read twice.

* ``xs = x - TW/2``. If ``xs < 0`` then ``tx = 0, wx = 0``. If ``xs >= 7*TW`` then ``tx = 6, wx = 256``. Otherwise ``tx = xs / TW``, ``ox = xs - tx*TW`` and ``wx = min((ox * tile_step_x) >> 8, 255)``.
* ``ys = y - TH/2``. If ``ys < 0`` then ``ty = 0, wy = 0``. If ``ys >= 3*TH`` then ``ty = 2, wy = 256``. Otherwise ``ty = ys / TH``, ``oy = ys - ty*TH`` and ``wy = min((oy * tile_step_y) >> 8, 255)``.
* For each tile ``t`` of ``(tx, ty), (tx+1, ty), (tx, ty+1), (tx+1, ty+1)``: ``vt = (v_t[bin]*(256-frac) + v_t[bin+1]*frac) >> 8``.
* ``top = v00*(256-wx) + v10*wx``, ``bottom = v01*(256-wx) + v11*wx``, ``o = (top*(256-wy) + bottom*wy) >> 16``.
* The output pixel is ``o >> 4``.

``tile_step_x`` is ``round(65536/TW)`` and ``tile_step_y`` is ``round(65536/TH)``.

Histogram
~~~~~~~~~

Every output pixel adds one to bin ``bin`` of the tile ``(min(x / TW, 7), min(y / TH, 3))`` that contains it. Counts saturate at 65535. HIST is read on the pixel's even cycle and written three cycles later, on an odd cycle. The pixel two cycles later reads the same word before that write, so its read is bypassed from the previous pixel's result when both use one word. Only the previous pixel can collide, because the write of the pixel before it lands first.

Curve build
~~~~~~~~~~~

After the last output row of a complete frame has been tone-mapped, the curves are rebuilt in vertical blanking, tile by tile, from that frame's histogram:

* ``n`` is the sum of the tile's 64 counts, and ``clip = ((n >> 6) * clip_limit) >> 4``.
* ``h'[b] = min(h[b], clip)``, ``excess`` is the sum of ``h[b] - h'[b]``, and ``g[b] = h'[b] + (excess >> 6)``.
* ``C[0] = 0`` and ``C[k+1] = C[k] + g[k]``, so ``T = C[64]``.
* If ``T = 0``, the tile gets the identity curve ``v[k] = min(1024*k, 65535)``. Otherwise ``recip = (65535*65536) / T`` and ``v[k] = (C[k] * recip) >> 16``.

The tile's HIST words are cleared as they are read. A frame that is not complete builds no curves, and HIST is cleared in its blanking. A build keeps the clip limit that it started with. The curve banks are single-buffered. The build writes them in blanking, when no pixel is being tone-mapped, so new curves take effect at the first row of the next frame.

Output FIFO and output timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

output_timing starts output row ``y`` ``K`` pixel clocks after pixel_capture registers the start of input row ``y+1``. pix_out_lv is then high for ``W`` clocks and each clock takes one word from the output FIFO. pix_out_fv rises when pixel_capture has registered the first pixel of input row 1 (the padding line of a one-line frame), three clocks after its launch and so 33 clocks ahead of the first output line. It falls ``K`` clocks after the last output line ends. An output slot that finds the FIFO empty sends 0 and sets ``output_underrun``, which the timing below rules out.

The output registers launch on the rising edge of clk_pix. A fixed delay line after them places the data change at the pins inside the receiver's window of 1.55 to 11.6 ns after the forwarded edge at every corner. pix_out_clk is a non-inverted copy of clk_pix through a clock buffer, and the pads of clock and data are of one type.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Name
     - Macro
     - Address
     - Word
   * - LB0, LB1
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - pair ``p = x/2`` (0 to 639)
     - [31:0] pixel ``2p``, [63:32] pixel ``2p+1``, each [11:0] ``L`` and [31:12] ``Sc``
   * - CS
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``4*(16*b + a) + c``
     - [15:0] count, [39:16] sumS, [63:40] sumL
   * - RG0, RG1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``17*j + i`` (0 to 152)
     - [16c+15:16c] ratio of channel ``c``, 8.8
   * - HIST
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - ``32*(8*hy + hx) + bin/2``
     - [15:0] even bin, [31:16] odd bin
   * - TC0 to TC3
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - ``64*(4*(ty/2) + tx/2) + k``
     - [15:0] ``v[k]``, [31:16] ``v[k+1]``

The curve bank of tile ``(tx, ty)`` is ``2*(ty mod 2) + (tx mod 2)``. The four nearest tiles of any pixel therefore lie in four different banks, and each bank is read once a pixel.

Every read lands in a register placed at the macro pins with no logic in between, because clock to data at the slow corner is 7.27 ns for the 1024-word macros, 6.40 ns for 512 and 5.15 ns for 256. A_DLY is tied to 1 and the BIST pins to 0.

No memory content is trusted after reset. After the core leaves reset, frame_control initializes the memories before it links with the pixel domain: HIST and CS are cleared, RG0 gets ``default_ratio`` in every knot and channel and becomes the active grid, and TC0 to TC3 get the identity curves. This ends within 1,100 core clocks after the reset.

Blanking budgets
~~~~~~~~~~~~~~~~

Both builds start 96 core clocks after the end-of-frame word reaches the core, when the padding line has left tone mapping. The grid build is decided in the cycle before it starts and writes the default ratio that had landed before that cycle. A default that lands in that cycle or later is written by the next frame end's build. The grid build takes at most 153 knots x 4 channels x 32 core clocks plus a 512-clock CS clear, under 20,100 core clocks. The curve build takes at most 32 tiles x 200 core clocks, 6,400 core clocks, and runs beside it.

The end-of-frame word leaves pixel_capture right after the padding line, or at the fv fall of a frame with no line, and reaches the core within 3 pixel clocks. With the 96-clock drain the builds and the clears after them therefore end at most 20,200 core clocks after the end of the padding line, or after the fv fall of a frame with no line, and the next frame's first line must not start earlier. For a frame of ``H`` lines the padding line ends one line period after the end of the last line, so the bound is one line period and 20,200 core clocks after the last line. A frame cut short starts its padding line at the later of ``P`` after its last line start and its fv fall, so a late fv fall moves the bound by the same time. At the rated clocks 20,200 core clocks are about 9,450 pixel clocks. The rule of 10 line periods covers this for lines of at least 1,050 pixel clocks, and ten nominal lines of 1650 pixel clocks leave 5,400 pixel clocks to spare. With the nominal 40 blanking lines the builds use under a seventh of the blanking. If a frame starts while a build or a memory clear still runs, frame_control takes no word from the input FIFO until it ends, and words that find the FIFO full are dropped with ``input_overflow``.

Latency and the output FIFO
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Pixel clocks
   * - pad, DDR capture, pairing
     - 2
   * - input FIFO and synchronizer
     - 3
   * - phase wait, black level and ratio correction (at most 7 core clocks)
     - 4
   * - pair packing and line buffer access (at most 4 core clocks)
     - 2
   * - merge, with the three-column window lag (at most 8 core clocks, plus 3 pixel clocks)
     - 7
   * - log, curve lookup, tile interpolation (at most 14 core clocks)
     - 7
   * - output FIFO synchronizer
     - 3
   * - total
     - 28
   * - margin
     - 8
   * - K
     - 36

No output slot finds the FIFO empty. Output pixel ``(x, y)`` is sent at ``t(y+1) + K + x``, where ``t(r)`` is the rising edge that launches the first large sample of input row ``r``. It depends on input pixel ``(x+3, y+1)``, which is registered at ``t(y+1) + x + 5``. Every core stage after that takes at most 23 pixel clocks of the table, including the two-cycle pixel slot of the core, so the word is in the FIFO and visible to the read side by ``t(y+1) + x + 28``, eight clocks ahead of its slot. The core takes pixels faster than they arrive, so this lead does not shrink along a line. For the last three columns of a row the window needs no newer input. The padding line is paced like every other line, so the last row has the same lead. The FIFO holds at most the lead, which is less than ``K`` minus the five fixed clocks of capture and input FIFO, so at most 31 words of its 32 while pix_in_clk runs.

Register ring
-------------

The ring is a 520-bit shift register in the clk_ring domain. On every rising edge of ring_clk it shifts ``sr <= {ring_in, sr[519:1]}``, and ring_out is ``sr[0]``, so the host sends bit 0 first and a device downstream receives it after 520 clocks. A one-cycle ring_load copies ``sr`` into the holding register and in the same edge loads ``sr`` with the status capture, which then shifts out. ring_load and shifting are not combined: while ring_load is high the register does not shift.

The core takes the holding register through a four-phase handshake (request from the ring, acknowledge from the core, both synchronized). When the request lands, the core takes the interrupt mask, the interrupt clear and the default ratio at once, and every other image parameter into its pending copy, which applies from the first frame whose fv rises after the handshake (section Pixel position). A field marked frame start in the table below applies so. It also places its status word in a register that the ring copies into its snapshot when the acknowledge lands. A ring_load while a handshake is in progress does not change the holding register, still captures the status, and sets ``load_overrun``. A handshake takes at most 6 ring clocks.

The soft resets act at once from the holding register into the reset synchronizers of their domains, and never wait for a handshake or a frame start. scan_mode masks both, because the holding register is part of a scan chain. While core_soft_reset is set, a ring_load is taken even though the held core cannot finish the handshake, so that a later load can release the reset. The core's pending and active configuration copies are reset by rst_n alone, so a soft reset keeps the programmed values. A handshake cut by a core reset is repeated when the reset ends, because the request is still high.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Applies
     - Function
   * - 10:0
     - width
     - 1280
     - frame start
     - ``W``
   * - 20:11
     - height
     - 960
     - frame start
     - ``H``
   * - 36:21
     - cell_step_x
     - 819
     - frame start
     - round(65536/CW)
   * - 52:37
     - cell_step_y
     - 546
     - frame start
     - round(65536/CH)
   * - 68:53
     - tile_step_x
     - 410
     - frame start
     - round(65536/TW)
   * - 84:69
     - tile_step_y
     - 273
     - frame start
     - round(65536/TH)
   * - 372:85
     - noise[0..31]
     - see below
     - frame start
     - 9-bit weight of L, entry ``k`` in bits ``85+9k+8 : 85+9k``
   * - 388:373
     - motion_threshold
     - 1500
     - frame start
     - motion when ``M`` exceeds it
   * - 400:389
     - l_sat
     - 4000
     - frame start
     - L at or above it is saturated
   * - 412:401
     - est_low
     - 64
     - frame start
     - lowest L of a valid pair
   * - 424:413
     - est_high
     - 3800
     - frame start
     - highest L of a valid pair
   * - 436:425
     - est_min_count
     - 16
     - frame start
     - fewest valid pairs for a new knot ratio
   * - 444:437
     - clip_limit
     - 48
     - frame start
     - clip level in sixteenths of the mean bin count
   * - 460:445
     - default_ratio
     - 4096
     - handshake
     - 8.8 ratio written at initialization and when changed
   * - 461
     - est_enable
     - 1
     - frame start
     - grid estimation on
   * - 462
     - pix_soft_reset
     - 0
     - at once
     - holds the pixel domain in reset
   * - 463
     - core_soft_reset
     - 0
     - at once
     - holds the core domain in reset
   * - 471:464
     - irq_mask
     - 0
     - handshake
     - enables each cause onto irq
   * - 479:472
     - irq_clear
     - 0
     - handshake
     - clears each pending cause written as 1
   * - 519:480
     - black_level_offset[0..3]
     - 0
     - frame start
     - 10 bits a channel, applied by the production revision only

The noise table resets to 256 for entries 0 to 23 and to ``256 - 32*(k-23)`` for entries 24 to 31.

The status capture is the holding register before this load in bits 471:0, that is the word of the previous load (the reset values after rst_n), the pending interrupt causes in bits 479:472 and the core's 40 offset registers in bits 519:480. The last two come from the snapshot of the last completed handshake.

Interrupts and status
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Cause
     - Set when
   * - 0
     - frame_end
     - an end-of-frame word reaches the core
   * - 1
     - grid_swap
     - a newly built grid becomes active at a frame start
   * - 2
     - curves_done
     - a curve build ends
   * - 3
     - short_frame
     - a frame ends with fewer than ``H`` lines
   * - 4
     - line_error
     - a line is not ``W`` pixels long, or a frame has more than ``H`` lines
   * - 5
     - input_overflow
     - a word is dropped at a full input FIFO
   * - 6
     - output_underrun
     - an output slot finds the output FIFO empty
   * - 7
     - load_overrun
     - a ring_load arrives during a handshake

Causes are sticky in the core domain, and a cause raised in the cycle of its clear stays pending. Causes raised in the pixel or ring domain cross as toggles through a synchronizer. irq is high while any pending cause is enabled by irq_mask. status is high from the first frame that the pixel domain accepts after it links with the core until either domain is reset.

Resets
------

rst_n resets all three domains. Each domain has a reset synchronizer with asynchronous assertion and synchronous release, bypassed by scan_mode. The pixel domain is also held in reset by pix_soft_reset and the core domain by core_soft_reset. The ring domain and the core's configuration copies are reset by rst_n alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - rst_n
     - 400 ns (4 ring_clk periods)
     - every domain, all configuration to reset values, memories initialized after release
   * - pix_soft_reset
     - held until the next ring_load, so at least 520 ring clocks
     - pixel domain; the core abandons its frame and clears its FIFO sides
   * - core_soft_reset
     - the same
     - core domain except the configuration; the pixel domain stops and clears its FIFO sides

The ring domain leaves reset two ring_clk edges after rst_n rises, or three when the release meets a clock edge. The host may shift the first bit on the fourth rising edge of ring_clk after rst_n rises.

Link between the core and the pixel domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain must not clear state that the other, running domain reads, so each side of a FIFO is cleared only by its own domain, synchronously, after a handshake of two levels. The FIFO storage has no reset, since no word is read before it has been written.

* ``core_link`` (core to pixel) rises when the core is out of reset, has initialized the memories and sees ``pix_link`` low. It falls at a core reset, or when the core sees ``pix_link`` fall.
* ``pix_link`` (pixel to core) rises when the pixel domain is out of reset and sees ``core_link`` high. It falls at a pixel reset, or when the pixel domain sees ``core_link`` fall.
* Each domain holds its sides of both FIFOs cleared while its own link is low.
* The pixel domain starts a frame only for an fv rise seen while ``pix_link`` is high, and it holds pix_out_fv and pix_out_lv low while ``pix_link`` is low.

A reset of either domain therefore clears both sides of both FIFOs, each in its own clock, and streaming restarts at the first frame start after both links are up. A frame cut by either reset builds nothing, and its HIST and CS content is cleared before the next frame.

Design structure
----------------

Every unit is one module with the name of the table above. SRAMs, clock gates, clock multiplexers, the forwarded clock buffer, delay cells and synchronizers sit behind wrappers (``sram_1024x64``, ``sram_512x64``, ``sram_256x64``, ``sram_1024x32``, ``sram_512x32``, ``clock_gate``, ``clock_mux``, ``clock_buffer``, ``delay_line``, ``sync_bit``, ``reset_sync``). MOTION_COLS is a parameter of flambeau_core. The first synthesis gave 30,235 cells at 5 columns, so it is set to 7, which brings the partition nearest the planned 31,000 cells (recorded in the run record of the first synthesis).

Core pixel stream
~~~~~~~~~~~~~~~~~

Between the core units a pixel is a one-cycle strobe with fields that are valid with it. Pixels are at least two cycles apart.

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
   * - frame_control to black_level
     - ``pixel_valid``, ``pixel_x[10:0]``, ``pixel_row[9:0]``, ``pixel_pad``, ``pixel_large[11:0]``, ``pixel_small[11:0]``
   * - black_level to ratio_correct and ratio_estimator
     - ``level_valid``, ``level_x``, ``level_row``, ``level_pad``, ``level_large``, ``level_small``
   * - ratio_correct to line_buffer
     - ``corrected_valid``, ``corrected_x``, ``corrected_row``, ``corrected_pad``, ``corrected_large[11:0]``, ``corrected_small[19:0]``
   * - line_buffer to merge
     - ``column_valid``, ``column_x``, ``column_row``, ``column_top[31:0]``, ``column_middle[31:0]``, ``column_bottom[31:0]`` (each [11:0] L, [31:12] Sc), ``column_last`` (``x = W-1``)
   * - merge to tone_map
     - ``merged_valid``, ``merged_x[10:0]``, ``merged_y[9:0]``, ``merged_value[19:0]``, ``merged_last_row`` (``y`` is the last row)
   * - tone_map to output_fifo
     - ``mapped_valid``, ``mapped_data[11:0]``

frame_control also gives every unit the active configuration (``config_width`` and so on, named after the ring fields), the pulses ``frame_start`` and ``frame_end`` with ``frame_complete``, the active grid bank ``grid_bank``, and the build and initialization strobes. Each unit answers a strobe with a done pulse.

Port budgets
------------

The budgets at the chip's pins are the requirements' own. Pixel inputs change between 1.0 and 4.5 ns after each edge of pix_in_clk. Pixel outputs drive 10 pF and must change between 1.5 ns after one rising edge of pix_out_clk and 8.0 ns before the next. ring_in and ring_load change up to 45 ns after the rising edge of ring_clk, and ring_out must be valid 40 ns before the next one. rst_n, irq and status are asynchronous.

We add the board and test conditions that the requirements leave open.

* Every input pin sees a transition of 1.0 ns from the board.
* Every output pin drives 10 pF, ring_out, irq and status included.
* In the test modes the tester changes every input between 1.0 and 10.0 ns after the rising edge of core_clk, and samples every output, pix_out_clk included, 10.0 ns before the next rising edge. Outputs may change from the edge on.

Partition budgets
~~~~~~~~~~~~~~~~~

Every synchronous port of flambeau_core has its clock beside it. The clock enters through a pad of the same kind (pix_in_clk, ring_clk, and core_clk in the test modes), or it leaves as the forwarded pix_out_clk. The partition's budgets therefore count from the clock's edge at the partition's own clock pin, as the chip's count from its pins. The partition's clock insertion delay stays inside its timing, because the input delay lines and the output data delay are sized against it.

A partition budget is the chip budget with both pads and the route between pad and partition pin added in.

* Inputs use sg13g2_IOPadIn. The pixel outputs and pix_out_clk use sg13g2_IOPadOut30mA, and ring_out, irq and status use sg13g2_IOPadOut16mA.
* Pad delays come from the kit's IO Liberty at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, by linear interpolation in its tables.
* The board's 1.0 ns edge is measured from 20 to 80%, as the standard cells measure slews. The pad library measures from 10 to 90%, so an input pad sees 1.33 ns.
* An input pad drives 0.02 pF on the shortest route and 0.12 pF on the longest, 600 um of route and the partition's input. Early delays are taken on the shortest route and late delays on the longest.
* The 5% OCV derate makes early delays 0.95 and late delays 1.05 of the Liberty values.
* The longest route adds 0.1 ns of wire delay. It is added where it hurts and left out where it helps.
* Data and clock pads are taken at the same corner with opposite derates, and the worse corner sets each bound.

.. list-table:: Pad delays with derate, in ns
   :header-rows: 1

   * - Pad
     - Corner
     - Early rise
     - Early fall
     - Late rise
     - Late fall
   * - sg13g2_IOPadIn
     - slow
     - 0.119
     - 1.182
     - 0.254
     - 1.458
   * - sg13g2_IOPadIn
     - fast
     - 0.048
     - 0.877
     - 0.103
     - 1.033
   * - sg13g2_IOPadOut30mA
     - slow
     - 3.954
     - 3.714
     - 4.370
     - 4.105
   * - sg13g2_IOPadOut30mA
     - fast
     - 1.741
     - 1.382
     - 1.924
     - 1.528
   * - sg13g2_IOPadOut16mA
     - slow
     - 4.106
     - 3.847
     - 4.538
     - 4.252
   * - sg13g2_IOPadOut16mA
     - fast
     - 1.751
     - 1.422
     - 1.936
     - 1.571

The input pad falls 0.7 to 1.0 ns later than it rises, so the falling edge of pix_in_clk reaches the partition later than the rising edge by that much. The two halves of the DDR input therefore get different budgets. A sample launched after the rising edge is captured on the falling edge, whose early arrival sets its maximum, and is followed by the next sample on the falling edge, whose late arrival sets its minimum. The small sample's budget mirrors it with the edges swapped.

In the formulas below ``d`` is the data pad's delay, the worse of its two edges, ``c`` is the clock pad's delay on the edge named, and ``w`` is the wire allowance.

* An input whose clock enters through an input pad has the maximum ``chip max + late d + w - early c`` of the capturing edge and the minimum ``chip min + early d - late c - w`` of the launching edge.
* An output against the forwarded clock has the maximum ``chip max + late d + w - early c`` and the minimum ``chip min - late c + early d - w``, both with the clock's rising edge.
* An output whose clock enters through an input pad has the maximum ``chip max + late c + late d + w`` and the minimum ``chip min + early c + early d``, both with the clock's rising edge.

.. list-table:: Port budgets, in ns from the clock edge at the pin
   :header-rows: 1

   * - Ports
     - Mode
     - Clock edge
     - Chip min
     - Chip max
     - Partition min
     - Partition max
   * - pix_in_data, pix_in_fv, pix_in_lv
     - func
     - pix_in_clk rising
     - 1.0
     - 4.5
     - 0.76
     - 4.86
   * - pix_in_data, pix_in_fv, pix_in_lv
     - func
     - pix_in_clk falling
     - 1.0
     - 4.5
     - -0.45
     - 5.99
   * - pix_out_data, pix_out_fv, pix_out_lv
     - func
     - pix_out_clk rising
     - -1.5
     - 8.0
     - -2.26
     - 8.52
   * - ring_in, ring_load
     - func
     - ring_clk rising
     - 0.0
     - 45.0
     - -0.24
     - 46.44
   * - ring_out
     - func
     - ring_clk rising
     - 0.0
     - 40.0
     - 1.47
     - 44.90
   * - pix_in_data, pix_in_fv, pix_in_lv
     - shift, capture
     - core_clk rising
     - 1.0
     - 10.0
     - 0.76
     - 11.60
   * - ring_in, ring_load, scan_en
     - shift, capture
     - core_clk rising
     - 1.0
     - 10.0
     - 0.76
     - 11.44
   * - pix_out_clk, pix_out_data, pix_out_fv, pix_out_lv
     - shift, capture
     - core_clk rising
     - 0.0
     - 10.0
     - 1.43
     - 14.73
   * - ring_out
     - shift, capture
     - core_clk rising
     - 0.0
     - 10.0
     - 1.47
     - 14.90

The pixel input pads span the whole west edge, while the partition's pixel pins sit in the north channel, so their routes run from 0.1 mm to 1.8 mm (pix_in_data[0], from the south end of the edge). That is three times the allowance above, and flat timing of the chip read a pixel input 0.61 ns later than the partition's own timing did. The maxima of the pixel input budgets are therefore taken from the routes as built, in the record build of commit 203bca0.

* The worst of these routes loads its pad with 0.29 pF (effective) and adds 0.26 ns of wire delay at slow and 0.19 ns at fast.
* pix_in_clk has a route of its own, 0.8 mm long.
* The partition's constraints drive pix_in_clk through a sg13g2_buf_2, which already moves the capturing edge by its own delay. That delay (``m``) is added back.
* The pixel inputs keep the buf_2 driver and get 0.20 pF of outside load, part of the worst route's 0.29 pF, so that their first cells see edges of 0.65 to 0.82 ns at slow. The chip gives them 0.85 to 1.0 ns, and 0.20 pF keeps the model within the partition's 1.0 ns transition limit. The driver's delay into that load (``t``, the lesser edge at the smallest inner load) is taken out, since ``d`` holds the pad's delay already.

The maximum is ``chip max + late d + w - early c + m - t`` of the capturing edge, with ``d`` and ``w`` on the longest route and ``c`` on the clock's own route.

.. list-table:: Pixel input maxima from the routes as built, in ns
   :header-rows: 1

   * - Launching edge
     - Corner
     - Late d
     - w
     - Early c
     - m
     - t
     - Maximum
   * - rising
     - slow
     - 1.619
     - 0.259
     - 1.428
     - 0.328
     - 0.42
     - 4.858
   * - rising
     - fast
     - 1.042
     - 0.193
     - 0.939
     - 0.117
     - 0.17
     - 4.743
   * - falling
     - slow
     - 1.619
     - 0.259
     - 0.351
     - 0.376
     - 0.42
     - 5.983
   * - falling
     - fast
     - 1.042
     - 0.193
     - 0.097
     - 0.134
     - 0.17
     - 5.602

The edge matters most at a hold delay cell. On the record build's layout the one at pix_in_data[0] took 1.154 ns behind the chip's edge in flat timing, against 0.846 ns behind the buf_2 model at the port's own load. With the outside load the partition reads every pixel input's setup on that layout 0.25 to 0.97 ns below flat timing.

The minima are checked against flat timing of the same layout, since the clock side adds terms that the formula leaves out. pix_in_clk's pad gives the pixel clock multiplexer a 0.88 ns edge, which slows it by 0.08 ns at slow, and the clock's route adds 0.18 ns. The falling launch's minimum of -0.45 ns is below the -0.40 ns that the partition needs there to read hold no better than flat timing at slow. The rising launch's minimum of 0.76 ns is cautious by 0.11 ns at slow and 0.15 ns at fast.

In the test modes the pixel inputs take 11.60 ns. With the buf_2 driver alone the partition's setup at pix_in_data[0] matched flat timing on that layout at 11.93 ns, and the outside load adds 0.34 ns of driver delay at slow. pix_out_clk is a copy of clk_test there, and it falls on the falling edge of core_clk, which the input pad delays 1.2 ns more than the rising one, so its falling edge has a partition maximum of its own, 15.67 ns, with the pad's late fall.

The other ports keep the 600 um allowance. Their routes as built are timed in the flat timing of the chip, which in that build missed at one pixel input only.

Input budgets are input delays and output budgets are output delays. A negative input minimum means that data may change before the edge reaches the partition pin. A positive output minimum means that the pads alone hold the data long enough.

Inside the partition this leaves the large sample 4.79 ns, from 4.86 ns after the rising edge to 0.45 ns before the falling edge, and the small sample 4.87 ns. The pixel outputs must change between 2.31 and 11.08 ns after pix_out_clk at the partition pin, against 1.55 and 11.60 ns at the chip's pins.

The asynchronous ports are bounded by set_max_delay. Inside the partition, rst_n and the paths to irq and status take at most one core clock period, 9.434 ns. At the chip the bound adds the pad and the wire allowance, 10.81 ns for rst_n and 14.08 ns for irq and status. The rst_n bound was taken with the input pad at a 1.0 ns edge. At the pad library's 1.33 ns it would be 10.99 ns, so the bound in use is the tighter one.

At the partition's boundary an input pad and its route are modelled as a sg13g2_buf_2 driver, the pixel inputs aside. The pad's own drive is close to that of sg13g2_buf_4, and the route's resistance weakens it. Each output drives at most 0.15 pF (the pad's input pin and 600 um of route) and at least 0.03 pF, which sets the hold case.

Floorplan
---------

The partition's core is near 1.9 mm square. Its side is the larger of 1,900 um and what 53% utilization of cells and macros needs. The first placement at seven motion columns gave a core of 1,935.36 um, a partition of 1,995.84 um with its supply ring, and a chip die of 2,760 um (2 x 380 um of seal ring, bond pads, pad cells and channel around the partition). Macros lie in rows, south to north: CS and HIST (south edge row, MX), LB1, TC2 and TC3 (south bank, MX), LB0, TC0 and TC1 (north bank, R0), RG0 and RG1 (north edge row, R0). Macro pins are on one edge and face their logic. Macros in a row are 80 um apart with margins of about 60 um west and east. Pixels enter at the west in the north channel, where capture, the input FIFO, black level, ratio correction and the estimator's sums sit beside RG0 and RG1. The stream drops down the west margin into the river between the banks, where line buffer access, merge, log, curve lookup, tile interpolation and the output FIFO sit, and leaves at the east. The south channel holds the cell-sum update, divider, histogram update and curve builder. Metal1 to Metal4 are blocked over the macros.

The spare-cell pool for the black-level ECO is placed after global placement in four rows 20 to 56 um south of the pin edges of RG0 and RG1, beside the black-level stage. It holds 190 gates, enough for a per-channel select of four 10-bit offsets, a 12-bit subtract and a clamp:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - sg13g2_xor2_1, sg13g2_xnor2_1
     - 24, 12
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 24, 24
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 16, 16
   * - sg13g2_mux2_1, sg13g2_mux4_1
     - 16, 10
   * - sg13g2_and2_1, sg13g2_or2_1
     - 12, 12
   * - sg13g2_inv_1, sg13g2_buf_2
     - 16, 8

Each spare has a tie cell of its own on all its inputs, its output is left open, and both are fixed against the resizer. The ECO needs no spare flip-flop, since the 40 offset registers are in the frozen design. The black-level ECO did not use the pool in the end, because the pool lies too far from the level_small registers (section Black-level ECO).

The rows are filled with decap cells (sg13g2_decap_8, then sg13g2_decap_4) and then fill cells before detailed routing. With fill cells alone the second routed layout had 28.8% Activ density, under the kit's 35% minimum. Metal1 to Metal5 get fill shapes of 5 x 2 um down to 1 x 1 um, 0.6 um clear of wires and 0.8 um apart, after the platform's sparser fill left Metal1 to Metal4 at 26.6 to 34.6%.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outline is fixed at RTL freeze from the synthesized netlist at seven motion columns. At the floorplan the netlist holds 611,003 um2 of standard cells (ABC buffers removed) and 1,323,418 um2 of macros, 1,934,421 um2 in all. At 53% that needs 3,649,851 um2 of core, a side of 1,910.46 um, which is above the 1,900 um minimum. The side is rounded up to the 30.24 um step on which the rows (3.78 um) and sites (0.48 um) meet, so the core is 64 steps or 1,935.36 um and starts at 51.6%. One step of ring margin on each side gives a partition of 1,995.84 um. The chip die is 2 x (140 + 180 + 60) um of seal ring and bond pad, pad cell and channel plus the partition, 2,755.84 um, rounded up to 2,760 um. The chip's core area is the extent of its antenna diode rows and the partition, 321.60 to 2,438.40 um across and 374.52 to 2,385.48 um up, since rows are made only where the diodes go and a DEF, which holds no core area statement, gives a reader the extent of its rows as the core.

Clocking
--------

Each functional clock has one tree. clk_core and clk_ring are built by the flow's own script (``flow/core/cts.tcl``) and clk_pix by the tree builder. The core clock enters at the north edge in the channel between RG0 and RG1, which is the top of the central channel between the west and east macro columns, so its trunk runs straight down to the registers' centre.

Tree targets
~~~~~~~~~~~~

We derive the core tree's targets from the floorplan and the kit's clock cells.

* The registers sit in the channels between the macro rows, within a core of 1,935 um. The top branch point lies near the registers' centre, about 0.9 mm below the pin, so the trunk needs a root buffer at the pin and two or three repeaters at 300 um or less apart.
* The 4,406 clk_core registers form about 800 leaf clusters of at most eight registers within 150 um, each under a sg13g2_buf_8 behind a clock gate or a head buffer. Branch points that drive up to four branches then need six levels, and each level whose longest branch exceeds 300 um gets a repeater in every branch (three levels in the committed build).
* Every register therefore sees about 14 cells below the pin. With its wire a sg13g2_buf_16 takes 0.10 ns lightly loaded and up to 0.29 ns at the top branches at the slow corner, and the clock gate and leaf buffer about 0.19 ns each, about 0.16 ns a cell on average. That gives a mean insertion delay of about 2.3 ns at the slow corner and 1.0 ns at the fast one. We set the target at 2.6 ns at the slow corner.
* Every register has the same number of cells, so the skew comes from the lengths of the branches, which run up to 900 um where a branch goes around a macro and 100 um elsewhere, and from their loads. Unbalanced, the routed tree read 0.37 to 0.45 ns at the slow corner. Sizing the branches' first buffers (below) is needed to reach the target of 0.30 ns at the slow corner, about 3% of the period. At the fast corner the skew is about half.
* The 5% OCV derate costs a path about 0.1 ns for each nanosecond of clock path that its launch and capture do not share. Two registers under one second-level branch share all but about 0.6 ns and lose 0.06 ns. Two registers under different top branches share only the trunk and lose about 0.2 ns.

In the final partition of the twin build of commit ``2963a50`` (run "twin build of the new clock trees") the core tree reads a mean insertion delay of 2.217 ns and 0.232 ns of skew at the slow corner, and 0.974 ns and 0.119 ns at the fast corner, on the flow's extraction.

Leaf clusters and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis gives each enable one clock gate, and the largest gates clocked 558 and 446 registers across the whole core, so the tree below such a gate was a second full tree. We copy a clock gate, with its enable and test enable, for each leaf cluster of its registers, and place the copy beside the cluster. An ungated cluster gets a sg13g2_buf_1 in the gate's place, so that every register sees the same two cells below the branches. A copy takes its test enable from the scan enable net of a register in its cluster, so that the copies spread over the scan enable tree. Those nets are constants in the functional mode, so their case analysis is lifted while the resizer repairs the added loads, as in the resize stage.

Branch points stand at the centre of the loads they serve. A set of loads is halved where a macro parts them, at a gap of 80 um or more between 10% and 90% of the loads, so that no branch point has loads on both sides of a macro. Otherwise it is halved at the widest gap of 40 um or more near the median, or else at the median of its longer side. A centre that falls inside a macro moves to the nearest of the branch's own loads. A set of at most eight clusters within 200 um is reached through a chain of single branch points down to the lowest level, so that every register has the same number of cells.

Equal numbers of cells do not give equal delays, since a branch that runs around a macro has longer wires and a branch point with four loads is slower than one with one. After the tree is built, up to six passes on estimated wires weaken cells from the top down: at every branch point, a branch whose registers arrive on average more than 0.03 ns before those of the latest sibling branch gets its first buffer one size weaker (sg13g2_buf_16 to sg13g2_buf_8 to sg13g2_buf_4), or, after a head buffer or a clock gate, its leaf buffer. A buffer with more than one load stays at sg13g2_buf_8 or stronger. The estimated wires do not tell the routed ones: one build balanced to 0.22 ns on estimates read 0.45 ns routed. The stage after detailed routing therefore repeats the balance on the extracted wires, one step a round ahead of the SRAM leads, and there a branch more than 0.03 ns after the mean of its siblings also gets a weakened buffer one size stronger again. In the twin build of commit ``2963a50`` the rounds found 0.45, 0.28, 0.29 and 0.30 ns of routed skew before their balance steps, and the final partition read 0.232 ns. The balance step still sized 22 buffers in the fourth round, so it has not settled when the stage ends.

The ring tree is built the same way from its clock multiplexer.

The pixel tree is the tree builder's. Its tree is laid over the whole core, and some of its buffers and the wire buffers on its long nets stand far from their registers. After the tree stage the loads of such a net that lie more than 200 um from its driver move to a sg13g2_buf_8 at their centre, one for each group of loads within 200 um of one another. In the build of commit ``2963a50`` the rule passed over the wire buffers, and a wire buffer drove six capture registers 790 um away around LB0 with 144 ps of clock slew at the typical corner. With the wire buffers' nets included and the loads grouped, no register's clock driver stands more than 160 um from it at placement (run "twin build of the new clock trees").

SRAM clocks
~~~~~~~~~~~

The SRAM clock pins take their clock from the core tree, each through a sg13g2_buf_16 of its own at the branch whose arrival leads the core registers' mean by the planned lead. The macros share the trunk and the upper branches with the registers around them, and the lead is made of the tree's own cells, so it scales with the tree between corners.

The lead is set by the macros' input paths. At the slow corner it is 0.8 ns:

* Reads land in a register at the macro pins with no logic in between, and a read's slack moves one for one with the lead. In release 1.1 the worst read (LB1's A_DOUT[20]) kept 1.80 ns at a lead of 1.36 ns, so at 0.8 ns it keeps about 1.2 ns, and reads alone need no lead.
* Address, data, enable and write-enable inputs lose the lead from their setup. The longest of them, from the curve builder into the curve banks, had under 0.5 ns at the lead of 1.36 ns.
* The inputs' hold times at the slews of this layout are 0.98 to 1.03 ns (A_DIN) at the slow corner, and up to 1.38 ns (A_ADDR) for the slowest clock transition in the macros' tables. An input driven straight from a register, with 0.3 to 0.45 ns of clock to output, keeps about 0.1 ns of hold at the slow corner at a lead of 0.8 ns and none at 0.65 ns. This sets the lower end of the lead, and the hold stage adds delay in front of any input that still misses. At the fast corner the lead is about 0.36 ns against hold times of 0.43 to 0.64 ns, with 0.13 ns of clock to output.

One lead serves all ten macros. The tree stage chooses each macro's tap for 0.9 ns against the registers on that macro's own paths, and takes a tap that arrives late only where no earlier one lies within 1 mm of the clock pin, since the stage after detailed routing adds delay more easily than it takes it away. A wire over 500 um from the tap gets a second buffer at its middle, so that its slew at the pin stays well inside the clock slew limit. That stage measures each macro's lead at the slow corner on the extracted routing, after the round's balance step, because a branch that the step sizes moves the registers on a macro's paths as well. With the leads measured before the step, one build's leads swung by up to 0.2 ns from round to round. It then puts sg13g2_buf_2 cells in front of its clock buffer, about 0.15 ns each, or takes them out, until every lead is within 0.08 ns of 0.8 ns, in up to four rounds, and routes again only the nets that it touched. ``make check-clock-skew`` requires each lead within 0.15 ns of the target in the sign-off layout.

Test clock
~~~~~~~~~~

In the test modes the pixel and ring trees take core_clk at their clock multiplexers, and their registers meet the core registers on clk_test. Each multiplexer's test input is taken from the core tree at the branch whose arrival, with the tree below the multiplexer, brings that tree's registers nearest the core registers' mean, so that those paths need few hold cells.

scan_en is a tester input like the others. It falls after the last shift edge and rises after the capture edge, from 0.76 ns after the core_clk edge at the partition pin. Without a delay, 32 registers of the ring, whose tree is the deepest in the test modes, missed hold at their SCE by up to 0.435 ns at the slow corner and 0.103 ns at the fast one on placement estimates. The scan step therefore puts three sg13g2_dlygate4sd3_1 cells (``u_scan_enable_delay_0`` to ``_2``, fixed against buffer removal) between the port and every SCE pin. The falling-edge capture registers see scan_en within half the 40 ns test period, and they keep the least setup, 5.9 ns before the delay was added.

Repair
~~~~~~

Hold is repaired after the trees in each mode and at each corner in a session of its own, as the sign-off timing reads them. With both corners loaded in one session the ports' reference clock took the slow corner's latency at the fast corner too, and hold at the pixel and ring inputs looked met when it was not. Every stage from the resize on runs on one thread, except the detailed router, which takes the stage's thread count. At six threads the timer's slacks on one database varied from run to run, so the hold stage of release 1.0 chose other endpoints than the sixth route's build had, and every later stage built a different layout.

The tree stage repairs setup only. In release 1.1 it also repaired hold, with both corners loaded and wires estimated from placement, and put in 1,885 of the partition's 2,770 hold delay cells. Most stood in front of the ring's shift register, whose tree builder's tree had 0.3 ns of skew at the fast corner, and in front of core registers whose clocks arrived up to 0.44 ns apart. Five stood on the path from the estimator's build_active register to RG1's address, one for the scan input of its neighbour and four for RG1's address hold at a fast-corner lead that the estimated wires put near zero. They slowed that path by 3.55 ns at the slow corner, while the sign-off hold check at RG1's address read 0.955 ns at the fast corner.

Setup repair keeps 0.4 ns in hand at the slow corner at the tree and global route stages and 0.35 ns on the routed wires, so that sign-off finds at least 0.3 ns.

Setup repair after global routing keeps every buffer, since removing them took out hold buffers of the test modes, which that session does not time. After detailed routing an ECO stage extracts the routed wires, repairs slew, capacitance, fanout and hold in mode func on both corners with those parasitics, repairs the hold of the test modes in a second round, and routes again only the nets that each round touched. After the resizer's hold repair in each round, an endpoint that still misses hold gets delay cells (sg13g2_dlygate4sd3_1) in front of its own pin, one at a time, until its slack reaches the round's margin of 0.08 ns or four stand there, unless its setup slack in that mode is under 1.1 ns, since one cell takes up to 0.78 ns at the slow corner. In two builds of one commit the resizer had left the synchronizer input u_frame_control/u_geometry_acknowledge_sync/stage1_reg/D at -0.216 ns in the capture round, where in the test modes the pixel clock's branch reaches the launching register 0.95 ns before the core clock's branch reaches the synchronizer. On that round's database two delay cells gave +0.238 ns.

The resizer has no wire parasitics for the nets that it makes in the ECO stage, so its repeaters on long routes came out as the smallest buffer. A drive round follows on the extracted routing. Each driver of a net whose slow-corner slew exceeds 75% of its limit is sized up one step at a time, and so is the driver of a flip-flop clock pin above 0.19 ns at the slow corner, which is about 0.12 ns at the typical corner where the clock slew limit of 0.15 ns applies. Other clock nets are left as built, so that the SRAM clocks keep their lead. The round sized 47 buffers from sg13g2_buf_1 to sg13g2_buf_2 and two far-load clock buffers from sg13g2_buf_8 to sg13g2_buf_16, and left worst setup and hold where they were. Placing the design legally after the sizing moves cells beside the sized drivers, and their nets are routed again, so a net can end longer than the one that was judged. In release 1.0 one buffer into RG1's data input moved one row, its net rose from 39.4 fF to 65.8 fF, and the pin read 0.659 ns against 0.595 ns. Drive rounds therefore repeat, each on the extracted routing of the one before, until a round finds nothing to size; that round writes no database, and at most four run. On the flow's extraction the sixth route's single round had left RG1's A_DIN[51] at 0.514 ns against the round's target of 0.446 ns (sign-off read 0.570 ns, 11% more, from its slow-corner RC). In a trial from the sixth route's placement the first round sized 62 drivers, the second 5 and the third none, and the worst SRAM input then read 0.446 ns on the flow's extraction. The round's target is 75% of the limit, which with sign-off's 11% leaves about 17% of the limit in hand.

Each stage runs at a thread count fixed in the Makefile, because the placer, the tree builder and the detailed router repeat their results only at a fixed count. Synthesis, scan insertion, the floorplan, placement, scan stitching and the resize run at 8 threads (``NUM_CORES``), the trees, hold, global and detailed routing, the lead rounds, the repair rounds, the drive rounds, the antenna stage and the final stage at 6 (``ROUTE_CORES``), the timing views at 8, the ECO stages at 8, and the chip's stages at 4. Inside every stage from the resize on, timing and repair run on one thread and only the detailed router takes the stage's count: at six threads the timer's slacks on one database varied between runs under load, so the hold stage of release 1.0 inserted other buffers than an earlier build of the same commit, and every later stage differed. Two builds of one commit side by side, each from a fresh clone, are compared stage by stage with ``make compare-builds`` (``runs/repeatable-build.rst``).

Antennas
--------

The kit's limit is a cumulative metal-to-gate ratio of 200 on a gate that no diffusion protects. Diodes are placed after global routing at 80% of the limit and after each detailed routing at 90%. The router's check reads an SRAM pin's gate area but not the ratio that the macro's own wiring already brings (``ANTENNAMAXAREACAR``, up to 82 in these SRAMs). A stage after the drive round therefore adds that ratio to the router's figure for every SRAM input, and puts a diode in the first row in front of each pin above 180.

The router's rounds after detailed routing run only while its own check finds a gate over the limit, so the 90% margin held only for the nets that they repaired. The router's cumulative ratio also leaves out Metal1, which the kit's deck adds. In the twin builds the mux input ``_43557_/A0`` hung on 190 um of Metal3 that joins its driver only on Metal4, and it read 199.68 in the router's check and 200.63 in the deck. The same stage therefore gives every gate pin above 180 a diode placed over the pin, in up to three rounds, because the nets routed again for the diodes can bring other nets near the limit. Where a crowded row leaves the diode's nearest free site far from the pin, the router can join the diode on a higher layer and the gate stays above 180. Such a gate is listed by the stage, which fails only on a gate over the limit, and the strict deck below judges the GDS.

The kit's antenna deck lets any diffusion on a net protect its gates, even where only a higher metal joins them. We also run the deck with a diode counted only on the layers that join it, so that a lower metal left hanging on a gate during manufacture is seen. The chip's GDS must give no marker there.

Chip supply
-----------

The chip's core supply ring lies in the channel between the pads and the partition, 7 um inside the pads, with 20 um bars on TopMetal2 (north and south) and TopMetal1 (west and east) and VSS on the partition's side. Each core supply pad joins the ring by a strap of 28 um, on TopMetal2 from a VDD pad and on TopMetal1 from a VSS pad. The straps stay under 30 um, above which the kit's rules want slits in the top metals, and the whole core draws under 100 mA. The partition's TopMetal1 and TopMetal2 straps that end within 20 um of its edge are carried on to the ring. A TopVia2 array where a strap crosses a bar keeps 1.1 um clear of the net's other arrays, because the ring corners and the pad straps already hold arrays that a second one would overlap.

Partition timing views
----------------------

The chip times the partition through Liberty views that the flow writes from the routed partition and its extracted parasitics, one corner and one mode in each session. With several corners loaded in one session the fast view took the slow corner's clock-to-output delays. Each view is written without the input driving cell of the partition's constraints, since the model writer counts it into every arc and the chip has its own pads.

The functional views (slow, typical and fast) come from the functional constraints. In them the model writer relates pix_out_clk to its own generated clock, so the view's pix_out_clk pin is replaced by a combinational arc from pix_in_clk, measured at the view's load steps. The slow view takes the early arrival and the others the late one.

In shift and capture the clock multiplexers give every register clk_test from core_clk, and pix_in_clk and ring_clk reach nothing. A functional view carries none of those paths, so the test modes have views of their own at the slow and fast corners, written from the partition's shift and capture constraints. Their arcs all relate to core_clk, and pix_out_clk keeps the model writer's arcs from core_clk, since the tester reads it like data. The chip's sign-off configuration names a corner for each test mode and kit corner (``shift_slow_1p08V_125C`` and so on), with the kit's Liberty and RC of that corner, and gives the partition its test view there. The chip's test modes are timed at those corners only.

Black-level ECO
---------------

The production revision is made as an ECO on the frozen design. Its RTL, model and test changes are patches in ``eco/``, which ``make eco`` applies to a copy of the checkout, so the frozen tree and the database that it builds stay as they are. The ECO stage starts from the frozen partition's final database and changes only the cone in front of the 12 level_small registers. No flip-flop is added, so the scan chains, the clock trees and the latency stay those of the frozen design.

The cone is synthesized from the patched black_level alone onto the cell kinds of the spare pool. It takes ``pixel_small``, bit 0 of ``pixel_x`` and ``pixel_row`` and the 40 offset registers:

* a select of the channel's offset (10 sg13g2_mux4_1)
* a 12-bit subtraction with its borrow chain
* a clamp at 0 in front of each level_small register

We planned the ECO as metal-only on the spare pool beside RG0 and RG1. The level_small registers were placed in the river, south of LB0, at least 576 um from the nearest spare, and each spare kind stands in one run along the pool's rows. Mapped onto the spares, the cone's estimate broke the 1.0 ns slew limit on 154 pins and missed setup by 18.4 ns at the slow corner, and the pool's eight buffers cannot drive those wires. The patch is therefore made of new cells, an all-layer ECO, and no spare is used. A first route with the new cells in the pool's rows met DRC and antennas, but its wires in front of RG1's pins loaded the RG1 address path, the partition's closest, and sign-off setup there fell from +0.041 ns to -0.089 ns. The new cells are therefore placed where the patch's connections put them, between the registers that they join.

Each frozen net into the patch gets a buffer beside its driver, so that the patch's wires hang on new nets and no frozen net gains load. The selects of the offset multiplexers are split between fanout buffers. The resizer buffers the patch's own nets while every frozen cell is locked. Fillers and decaps are placed again around the new cells, only the nets whose pins changed are routed again, antennas are repaired with diodes, since moving wires to higher layers left them all, and the metal fill is made again. The router's own rounds run only while its check finds a violation, and it passed a gate at 199.75 that the kit's deck reads 200.3, so every gate on a net whose pins changed also gets a diode beside it above 90% of an unprotected limit.

The chip is built again around the ECO partition with the same die, pads and partition placement.
