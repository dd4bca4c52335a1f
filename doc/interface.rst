Flambeau-HDR interface
======================

This note says what a board, a sensor, a host and a testbench see at the pins of Flambeau-HDR, and what happens where two requests meet on one address or resource. Formats, register fields and the arithmetic are those of the Flambeau-HDR specification. A testbench built from this note and the specification checks every output pixel bit for bit.

Pixel input
-----------

The sensor drives pix_in_data, pix_in_fv and pix_in_lv within 1.0 to 4.5 ns after each edge of pix_in_clk.

.. list-table::
   :header-rows: 1

   * - After
     - pix_in_data
     - pix_in_fv, pix_in_lv
   * - rising edge
     - large sample L
     - frame valid, line valid of this pixel
   * - falling edge
     - small sample S
     - unchanged

* A pixel is taken when lv is high with its large sample. fv and lv must not change at the falling edge.
* Lines carry ``W`` pixels and frames ``H`` lines (specification, Frame format). Horizontal blanking is at least 16 pixel clocks. Vertical blanking after the last line of a frame is at least 10 line periods. The next frame's first line starts at least 20,200 core clocks (about 9,450 pixel clocks at the rated clocks) after the end of the last frame's padding line (specification, Padding line), or after the fv fall of a frame with no line.
* pix_in_clk may stop only between frames, after pix_out_fv has fallen and before the next fv rise.
* A frame starts at an fv rise, and fv may stay low for as little as one pixel clock between two frames. An fv rise that comes while the last frame's padding line or end-of-frame word is still being sent is held, and its frame is taken right after that word. Only one rise is held, so every fv rise in that time belongs to the same frame. The first frame taken after reset is the first whose fv rises after both domains are linked. A frame whose fv rose earlier is ignored as a whole.
* A line shorter than ``W`` is completed with zero pixels, a longer one is cut, and lines past ``H`` are dropped. Each sets interrupt cause 4 (line_error). A line that starts before a short line's completion has ended is dropped with line_error, and the output timing of the rest of that frame is free.
* A frame of ``H`` lines ends with its padding line, however long fv stays high. Lines that come before fv falls are dropped with line_error and leave the frame complete.
* A frame whose fv falls after fewer than ``H`` lines is cut short: its rows are sent, its last row repeated below itself, no grid or curves are built from it, and cause 3 (short_frame) is set. A frame with no line is cut short and sends no row.

Pixel output
------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Behaviour
   * - pix_out_clk
     - runs whenever pix_in_clk runs, a non-inverted copy of it
   * - pix_out_lv
     - high for ``W`` clocks, starting exactly ``K = 36`` clocks after the start of the next input line (the padding line for the last row)
   * - pix_out_fv
     - rises 33 clocks before the first output line and falls ``K`` clocks after the end of the last output line
   * - pix_out_data
     - the tone-mapped pixel while pix_out_lv is high, 0 otherwise

The outputs change between 1.55 and 11.6 ns after the rising edge of pix_out_clk at which they were launched, so the receiver captures them on the next rising edge with 8.0 ns of setup and 1.5 ns of hold. Output row ``y`` holds input row ``y``, and every output pixel follows its input pixel by ``P + K`` pixel clocks, where ``P`` is the line period, 1686 clocks on nominal timing. Outputs stay low while the pixel domain is in reset or not linked to the core.

Register ring
-------------

The ring is a 520-bit shift register clocked on the rising edge of ring_clk. The host drives ring_in and ring_load within the 45 ns input budget and reads ring_out, which changes within 40 ns of the rising edge.

* Shifting: on each rising edge with ring_load low, every bit moves one place toward bit 0, ring_in enters bit 519 and bit 0 leaves on ring_out. The host sends bit 0 of the new word first. After 520 edges the whole word is in place and the old content has left on ring_out, captured status first.
* Loading: an edge with ring_load high copies the shift register into the holding register and loads the shift register with the status capture. The register does not shift on that edge.
* After rst_n rises, the host may shift the first bit on the fourth rising edge of ring_clk. The ring domain leaves reset after the second edge, or the third when the release meets an edge.

Fields, reset values and when each applies are in the specification's ring table. A load reaches the core through a four-phase handshake that takes at most 6 ring clocks. A load on the seventh rising edge of ring_clk after the previous load, or later, is always taken.

Status capture
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 471:0
     - the holding register before this load, that is the word of the previous load (the reset values after rst_n)
   * - 479:472
     - pending interrupt causes
   * - 519:480
     - the core's four black-level offset registers

Bits 519:472 are the core's values as sent at the end of the previous handshake. Reading current status therefore takes two loads, the second of which can repeat the same configuration. The offsets read back are those of the configuration that the core has loaded. During a frame they are that frame's. The next frame's copy is loaded in blanking once the pixel domain has taken it and the core has drained the last frame, at the earliest 3 pixel clocks and 97 core clocks after the padding line. The frozen revision holds them without effect on the pixels. The production revision subtracts them from the small sample, each in its own Bayer channel ``c = 2*(y mod 2) + (x mod 2)``, with a clamp at 0, from the frame to which their handshake applies (see Where requests meet). Both soft resets keep them, and only rst_n clears them to 0.

Interrupts
~~~~~~~~~~

irq is high while a pending cause is enabled in irq_mask. The mask and the clear act when the handshake lands, also while the sensor is stopped and in blanking. A cause raised in the same core cycle as its clear stays pending. status is high from the first frame taken after the link comes up until either domain is reset. It falls at once at a core reset even while pix_in_clk is stopped.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What the pins show
   * - rst_n low
     - 400 ns
     - pix_out_fv, pix_out_lv, pix_out_data, irq and status low at once; ring_out low; configuration back to reset values
   * - pix_soft_reset = 1
     - until a later load clears it
     - pixel outputs low at once; the core drops the frame in progress and keeps its curves and grid
   * - core_soft_reset = 1
     - until a later load clears it
     - pixel outputs low within 3 pixel clocks; pending interrupts cleared; programmed values kept

After any reset the core initializes its memories (about 1,100 core clocks), both domains link, and streaming starts at the first frame start after that. A frame whose fv rises at least 1,100 core clocks plus 10 pixel clocks after a reset ends is taken. One that rises earlier may be ignored. After rst_n or a core soft reset this replaces the blanking rule of the last frame, even when the reset comes in the 96-clock drain after its end-of-frame word, because the reset stops every build and clear. A reset held with its domain's clock stopped acts at once and ends after that clock runs again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two consecutive pixels add to the same HIST word
     - the second read is bypassed from the first pixel's result, so both counts land
   * - ring_load during a handshake
     - the holding register keeps its value, the status is captured, cause 7 (load_overrun) is set, and the earlier load completes
   * - ring_load while core_soft_reset holds the core
     - the load is taken, so that it can release the reset, and the handshake completes after the release
   * - ring_load on the edge where a handshake ends
     - the handshake counts as in progress on that edge, so the load is dropped as above
   * - A handshake lands while a frame is in progress
     - mask, clear and default ratio act at once. A frame runs on the configuration that is pending at its fv rise, and a handshake that lands after the fv rise applies from the next frame. One that lands less than 4 pixel clocks before an fv rise may apply from that frame or the next, and so may one that lands before an earlier handshake's copy has been loaded, when the next fv rise comes before the end of the last frame's padding line or less than 110 core clocks and 4 pixel clocks after it. All fields of one handshake apply to the same frame
   * - A grid build against a grid swap
     - the estimator writes only the inactive bank, and the swap happens at the first frame start after the build ends
   * - A frame starts while a build or memory clear still runs (vertical blanking below the minimum)
     - the core takes no pixel until the build ends; words past the input FIFO's 8 are dropped and cause 5 (input_overflow) is set
   * - The default ratio changes while a grid build runs (the initialization's build included)
     - the running build writes the default it started with into every knot, and the new default is written at the next frame end
   * - A soft reset during a ring transfer
     - the ring is not reset; a core reset during a handshake repeats the handshake when it ends
   * - A pixel soft reset during a FIFO transfer
     - each side of both FIFOs is cleared in its own clock; words in flight are dropped
   * - rst_n during a ring transfer
     - the shift register, holding register and handshake are reset; the host starts again on the fourth edge
   * - Cause raised and cleared in one cycle
     - the cause stays pending
