=========================
Lingen-JBE specification
=========================

1. Design
=========

Lingen-JBE is a JBIG2 generic-region encoder for production scanners, built on IHP SG13G2. It sits
between the scanner's image processor and its host. The image processor delivers 1-bit pages of up to
8,192 pixels per row, four pixels per transfer, and the chip returns arithmetic-coded bytes to the host.

Two identical lanes split every page by columns. Lane 0 codes the left part and lane 1 the right part,
each as a generic region of its own, so a page gives two segments. Each lane takes one coding decision
per core cycle. At the 137 MHz core clock the chip therefore codes two pixels per cycle, or
274 Mpixel/s.

The lanes code with template 2 and typical prediction (TPGDON). A row equal to the row above costs a
single decision. The chip is one flat level, ``jbe_chip``, which holds the pad ring and the core
``jbe_core``.

1.1 Coding
----------

Each lane codes its part of the page as a generic region of ITU-T T.88, section 6.2, with the
parameters below.

===============  ==========================================================
Parameter        Value
===============  ==========================================================
MMR              0 (arithmetic coding)
GBTEMPLATE       2
TPGDON           1
AT pixel         nominal position (2, -1), never moved
Region           ``Wl`` x ``H`` pixels of one lane (section 7.1)
===============  ==========================================================

The 10-bit context ``CX`` of the pixel at (x, y) is formed from the pixels listed below, in the bit
order of T.88, section 6.2.5.3. Pixels outside the lane's region (x < 0, x >= ``Wl`` or y < 0) read as 0.

=====  ===========  =====  ===========
Bit    Pixel        Bit    Pixel
=====  ===========  =====  ===========
0      (x-1, y)     5      (x-1, y-1)
1      (x-2, y)     6      (x-2, y-1)
2      (x+2, y-1)   7      (x+1, y-2)
3      (x+1, y-1)   8      (x, y-2)
4      (x, y-1)     9      (x-1, y-2)
=====  ===========  =====  ===========

Before every row the lane decides whether the row equals the row above (row -1 reads as all zeros).
It codes ``SLTP`` = ``LTP_new`` XOR ``LTP_old`` in context 0x0E5, which shares its state with pixel
context 0x0E5, and skips the row's pixels when ``LTP_new`` is 1. ``LTP_old`` is 0 at the start of
every segment.

The arithmetic coder is the MQ encoder of T.88, Annex E. All 1,024 context states start at index 0
with MPS 0 in every segment. The coder starts with A = 0x8000, C = 0 and CT = 12, and the byte before
``BPST`` is never output. The flush of T.88, section E.2.9, is followed by the end marker. The held
byte is output, then 0xFF unless that byte was 0xFF, and then 0xAC. Every segment therefore ends in
0xFF 0xAC. The chip delivers the coded data of each segment, from ``BPST`` to the end marker, and the
host writes the segment headers.

2. Pins
=======

The chip keeps the 51 pads of the previous part. There are 31 signal pads, six core VDD, six core
VSS and four I/O supply pairs. The signal pads are grouped by interface as below. Every pin is
listed with its pad cell, clock and budget in the Lingen-JBE interface specification, section 1.

=============  ======================================================  ==========
Interface      Pins                                                    Side
=============  ======================================================  ==========
Core clock     ``core_clk``                                            west, south
                                                                       end
Pixel input    ``pix_clk``, ``pix_data[3:0]``, ``pix_valid``,          west
               ``pix_row_start``, ``pix_page_start``, ``pix_ready``
Byte output    ``bo_clk``, ``bo_data[7:0]``, ``bo_lane``,              east
               ``bo_valid``, ``bo_eos``, ``bo_stall``
SPI            ``spi_sclk``, ``spi_csn``, ``spi_mosi``, ``spi_miso``   north
Control        ``rst_n``, ``test_mode``, ``scan_en``, ``irq``          north
=============  ======================================================  ==========

Every port is a pad, so port budgets are met at the pins. Outputs drive a 5 pF board load, and
inputs are driven by ``sg13g2_buf_8``.

3. Clocks and modes
===================

The chip has five clocks. Their names are the same in every constraint file and in the sign-off
limits.

===========  ===========================================  ==========  ========================================
Clock        Source                                       Period      Drives
===========  ===========================================  ==========  ========================================
core_clk     pad ``core_clk``                             7.299 ns    lanes, FIFO read side, registers, BIST,
                                                                      byte FIFOs
byte_clk     ``core_clk`` divided by 2 in                 14.598 ns   byte output registers, ``bo_stall``
             ``jbe_clk_div2``, then ``jbe_clk_mux``                   capture
bo_clk       output pad, driven by ``byte_clk``           14.598 ns   the host's capture of ``bo_*``
pix_clk      pad ``pix_clk``                              10 ns       pixel capture, FIFO write side,
                                                                      ``pix_ready``
spi_sclk     pad ``spi_sclk``                             40 ns       SPI shift register, write holding
                                                                      register
===========  ===========================================  ==========  ========================================

``core_clk`` and ``byte_clk`` are synchronous. ``pix_clk`` and ``spi_sclk`` are asynchronous to the
core. Signals cross between them only through the async FIFO, two-flop synchronizers and the SPI
handshake, and every crossing is bounded by one core clock period.

Timing is closed at the slow corner (1.08 V, 125 C) with 5% OCV, and hold is also closed at the fast
corner. Every clock has 220 ps of setup uncertainty and 50 ps of hold uncertainty. The core clock tree
must keep skew within 0.6 ns and insertion delay within 3.5 ns from the pad, because the production
tester's strobe timing assumes that delay.

The chip is timed in three modes, set as below.

=======  ============  =========  ============================================================
Mode     test_mode     scan_en    Clocks
=======  ============  =========  ============================================================
func     0             0          as in the clock table
shift    1             1          ``core_clk``, ``pix_clk`` and ``spi_sclk`` at 25 MHz from the
                                  tester, ``byte_clk`` replaced by ``core_clk``
bist     0             0          as in ``func``, with the lanes' BIST select held at 1
=======  ============  =========  ============================================================

In ``shift`` only ``byte_clk`` passes through a test mux (``jbe_clk_mux``, selected by
``test_mode``). No mux sits in the ``pix_clk`` path, because ``pix_ready`` has no time to spare
(section 8). In ``bist`` the paths from the BIST engines to the macros' BIST ports are timed at
137 MHz.

4. Resets
=========

The chip has four reset sources: the ``rst_n`` pad, the soft reset, the BIST hold and ``spi_csn``.
What each of them does at the ports is given in the Lingen-JBE interface specification, section 9.

The ``rst_n`` pad resets everything. It is asserted asynchronously and released through a
synchronizer in each of ``core_clk`` and ``pix_clk``. The ``byte_clk`` domain uses the core reset,
since the two clocks are synchronous.

The soft reset (``CTRL.SOFT_RESET``) and the BIST hold reset the coding path and leave the registers
alone. The coding path is the async FIFO on both sides, the lane feed, the lanes apart from their
BIST engines, the byte FIFOs and the byte output. On the ``pix_clk`` side both assertion and release
pass through a two-flop synchronizer. ``pix_ready`` is cleared in the first ``pix_clk`` cycle of the
synchronized reset and the write side is reset one cycle later. The core side is held in reset until
the ``pix_clk`` side has acknowledged through a synchronizer back to ``core_clk``, so both sides of the
FIFO are reset together and ``pix_ready`` never falls asynchronously.

A high ``spi_csn`` holds the SPI frame logic (bit counter and shift register) in reset. The write
holding register and its request toggle are reset only by ``rst_n``.

With ``test_mode`` at 1, every asynchronous reset comes straight from the ``rst_n`` pad. The soft
reset, the BIST hold and ``spi_csn`` then reset nothing, so a scan chain can shift ones through the
reset flip-flops.

5. Units
========

The design is built from the units below. SRAMs, clock gates, clock muxes and synchronizers sit behind
wrappers.

+--------------------+------------------------+--------------------------------------------------------------+
| Unit               | Module                 | Contents                                                     |
+====================+========================+==============================================================+
| Pixel input        | ``jbe_pix_in``         | capture registers on ``pix_clk``, write side of the async    |
|                    |                        | FIFO, ``pix_ready``                                          |
+--------------------+------------------------+--------------------------------------------------------------+
| Async FIFO         | ``jbe_async_fifo``     | 8 entries of four pixels and two markers, Gray pointers,     |
|                    |                        | two-flop synchronizers                                       |
+--------------------+------------------------+--------------------------------------------------------------+
| Lane feed          | ``jbe_lane_feed``      | column and row count, capture of W and H per page, lane      |
|                    |                        | split, framing errors, page start, the taken page start      |
|                    |                        | (``page_taken``, release 1.2)                                |
+--------------------+------------------------+--------------------------------------------------------------+
| Row store          | ``jbe_row_store``      | four 256x16 row buffers rotating through incoming, coding,   |
|                    |                        | above-1 and above-2, word assembly, duplicate-row comparator |
+--------------------+------------------------+--------------------------------------------------------------+
| Context former     | ``jbe_ctx_former``,    | three 16-pixel word windows, template-2 context, TPGDON      |
|                    | ``jbe_dec_fifo``       | decision, 4-entry decision FIFO                              |
+--------------------+------------------------+--------------------------------------------------------------+
| State store        | ``jbe_state_forward``, | one 256x32 two-port macro (port A reads, port B writes),     |
|                    | ``jbe_sram_state``     | forwarding, clear before every segment                       |
+--------------------+------------------------+--------------------------------------------------------------+
| MQ encoder         | ``jbe_mq_interval``,   | Qe table, interval stage, code-register stage with the held  |
|                    | ``jbe_mq_code``,       | byte, carry and 0xFF stuffing, flush                         |
|                    | ``jbe_qe_table``       |                                                              |
+--------------------+------------------------+--------------------------------------------------------------+
| Byte FIFO          | ``jbe_byte_fifo``      | ``BYTE_FIFO_DEPTH`` entries of a byte and an end-of-segment  |
|                    |                        | flag, two writes per cycle                                   |
+--------------------+------------------------+--------------------------------------------------------------+
| Byte output        | ``jbe_byte_out``       | round robin over the lanes, output registers on              |
|                    |                        | ``byte_clk``, stall                                          |
+--------------------+------------------------+--------------------------------------------------------------+
| SPI and registers  | ``jbe_spi_slave``,     | SPI slave on ``spi_sclk``, register file, status, page-start |
|                    | ``jbe_regs``           | event (release 1.2), coder stall event (release 2.1) and     |
|                    |                        | interrupt on ``core_clk``, request handshake                 |
+--------------------+------------------------+--------------------------------------------------------------+
| BIST               | ``jbe_lane_bist``      | one March engine per lane beside its five macros             |
+--------------------+------------------------+--------------------------------------------------------------+
| Reset and clocks   | ``jbe_reset_ctrl``,    | reset synchronizers, soft-reset handshake, test-mode bypass, |
|                    | ``jbe_clk_div2``,      | ``byte_clk``                                                 |
|                    | ``jbe_clk_mux``        |                                                              |
+--------------------+------------------------+--------------------------------------------------------------+
| SRAM wrappers      | ``jbe_sram_row``,      | ``RM_IHPSG13_1P_256x16_c2_bm_bist`` and                      |
|                    | ``jbe_sram_state``     | ``RM_IHPSG13_2P_256x32_c2_bm_bist``                          |
+--------------------+------------------------+--------------------------------------------------------------+

Each lane (``jbe_lane``) holds the row store, the context former, the BIST engine and the coder
(``jbe_coder``), which holds the state store, the MQ encoder and the byte FIFO. From release 2.1 the
coder also reports its stall at S0 (``coder_stall``, section 7.5).

The state store packs four 7-bit context states into one 32-bit word. Field ``f`` of a word holds
context ``CX`` with ``CX[1:0]`` = ``f``, and ``CX[9:2]`` is the word address. Bits ``[8f+5:8f]`` hold
the Qe index (0 to 46), bit ``8f+6`` holds MPS, and bit ``8f+7`` is 0.

6. Lane pipeline
================

The coding pipeline of a lane takes one decision per cycle through the stages below.

+--------+----------------------------------------------------------------------------------+
| Stage  | Work                                                                             |
+========+==================================================================================+
| S0     | pop (``CX``, D) from the decision FIFO, send the state word address to port A    |
+--------+----------------------------------------------------------------------------------+
| S1     | state macro read (5.33 ns at the slow corner), word registered at the macro pins |
+--------+----------------------------------------------------------------------------------+
| S2     | field select, forwarding from the three decisions ahead, Qe lookups              |
+--------+----------------------------------------------------------------------------------+
| S3     | interval update, renormalization shift, next state, whole word to port B         |
+--------+----------------------------------------------------------------------------------+
| S4     | code register add and shift, CT, the held byte with its carry and 0xFF test, up  |
|        | to two finished bytes                                                            |
+--------+----------------------------------------------------------------------------------+
| S5     | up to two byte FIFO writes                                                       |
+--------+----------------------------------------------------------------------------------+

The macro takes the read address at the start of S1 and the write at the start of S4, so a state word
goes from read to write-back in three cycles, within the five that the requirements allow.

The macro has no collision logic, and a read of a word that is written on the same edge returns
nothing usable. Words are therefore always written whole, and a decision in S2 never relies on the
macro for a word that is still in flight. For decision ``i`` in S2, decisions ``i-2`` (in S4) and
``i-3`` (in S5) are merged by word address, the younger first. Decision ``i-3`` wrote on the edge of
``i``'s read and ``i-2`` wrote after it. Decision ``i-1`` is in S3, and its new field is patched into
``i``'s word at the end of the cycle whenever the word addresses match, whatever the field. When the
context also matches, S2 has looked up Qe, NMPS and NLPS for each of the three states that ``i-1`` can
leave, and the result of S3 selects one of them in the same cycle.

The byte-out step stays inside the S4 loop. Whether the held byte becomes 0xFF after a carry decides
whether the next byte takes 7 or 8 bits, and the next decision's shift depends on it.

A full byte FIFO stops new decisions at S0 only. Every decision already in the pipeline completes,
so the almost-full threshold counts the bytes that the pipeline can still write. The decision FIFO
decouples the context former from this stall.

7. Page sequencing
==================

7.1 Lane split
--------------

The page width W is a multiple of 4 from 4 to 8,192. The columns are split as follows.

.. code-block:: text

   W0 = min(W, 16 * ceil(W / 32))      columns 0 .. W0-1 to lane 0
   W1 = W - W0                         columns W0 .. W-1 to lane 1

Transfer ``k`` of a row (``k`` = 0 to W/4-1) goes to lane 0 if 4k < W0 and to lane 1 otherwise. Each
lane codes a region of ``Wl`` x H pixels, where ``Wl`` is its own width. Each part fits one 256x16 row
buffer, since W0 is at most 4,096. The lane feed pads the last 16-pixel word of a part with zeros, and
the lane codes only its own width.

For W of 16 or less, W1 is 0. Lane 1 is then inactive for that page, and it sends no segment.

7.2 Page start
--------------

Both lanes start a page on the same core cycle (``page_go``). The lane feed raises it when every
condition below holds:

- Every active lane has the page's first row complete in its incoming buffer.
- Every lane has finished its previous segment, with the flush written into its byte FIFO.
- Every lane has finished the 256-cycle clear of its state macro, which starts after that flush or
  after reset.

An inactive lane is left out of the first condition for that page. A page can arrive while the previous
one is still being coded. Its rows fill the incoming buffers, and coding waits for the condition.

Within a page, a lane starts row ``r`` as soon as row ``r`` is complete in its buffer and row ``r-1``
has been coded. The duplicate-row comparator compares each incoming word with the same word of the
previous row as the word is written, so the TPGDON decision for a row is known before its first pixel
is coded. It reads the previous row in the slots that the context former leaves free, since the
former reads each buffer once in 16 cycles. Row 0 of a page is compared with zeros, because the
buffers hold the previous page or unknown data.

7.3 Throughput
--------------

Coding, not input, limits the rate. A row of 8,192 pixels arrives in 2,048 ``pix_clk`` cycles
(20.48 us, or 2,806 core cycles), and each lane takes 4,097 cycles to code its 4,096 pixels and the
``SLTP`` decision. The lanes therefore stay in step after the common start.

The sustained-workload page is 8,192 x 11 pixels of noise (90,112 pixels). At the required
1,990 pixels per 1,000 cycles it must be coded within 45,282 cycles from the first decision to the
last. The decisions alone take 11 x 4,097 = 45,067 cycles, which leaves 215 cycles for the ten row
changes. A row change is held to at most 19 cycles, which keeps 25 cycles in hand.

A noise page codes at about one bit per decision (an estimate), or 0.25 bytes per core cycle for both
lanes. The byte port carries one byte per ``byte_clk`` cycle, or 0.5 bytes per core cycle.

7.4 Page-start event
--------------------

Release 1.2 adds one event for the host, which must write a page's W and H after the previous page
start has been taken and before the next one arrives. The lane feed raises ``page_taken`` for the
cycle in which it takes a page start for coding and captures its W and H. A page start that it drops
(W = 0, W > 8,192 or H = 0), or one inside an incoming page, raises the framing error instead.

The register file holds the event in ``EVENT.PAGE_TAKEN`` (0x0A), sticky and cleared by writing 1,
with a set in the cycle of a clear winning. ``EVENT_EN`` (0x0B, reset 0) enables it onto ``irq`` bit
for bit, beside ``STATUS & IRQ_EN``. Both flip-flops are on ``core_clk`` and are reset by ``rst_n``
only, so they keep their values through a soft reset and a BIST run. No bit of a release 1.1 register
changes. The bits, the interrupt and the host's sequence between pages are given in the Lingen-JBE
interface specification, sections 2.2, 6.11, 6.12 and 7.

Release 1.2 is built as an ECO on the layout of release 1.1, with the same pins. It adds the lane
feed's output and, in the register file, two flip-flops, the read values of two addresses and one
term of ``irq``.

7.5 Coder stall event
---------------------

Release 2.1 adds a second event, which tells the host whether the byte output slowed the coding.
A lane's coder stalls in a cycle in which the lane is coding, a decision waits in its decision FIFO
and its byte FIFO has no room, so that S0 takes no decision (section 6). The coder raises
``coder_stall`` for such a cycle.

The byte FIFO's room alone is not a stall. Its write and read pointers leave reset one or two core
cycles apart, so the room can read 0 for a cycle after a soft reset or a BIST start. Under
``bo_stall`` a segment's flush can also fill the FIFO after the last decision, when no decision
waits. Neither case is a stall, and neither sets the event.

The register file holds the OR of both lanes' stalls in ``STALL.CODER_STALL`` (0x0C), sticky and
cleared by writing 1, with a set in the cycle of a clear winning. ``STALL_EN`` (0x0D, reset 0) arms
the bit, which records a stall only while the enable is 1, and enables it onto ``irq`` beside the two
earlier terms. Both flip-flops are on ``core_clk`` and are reset by ``rst_n`` only, so they keep
their values through a soft reset and a BIST run. No bit of an earlier register changes, and while
``STALL_EN`` stays 0 both addresses read 0. The bits and the interrupt are given in the Lingen-JBE
interface specification, sections 6.13, 6.14 and 7.

Release 2.1 is built in metal only on the layout of release 2.0.1, from its spare cells. It adds each
coder's stall term and, in the register file, two flip-flops, the read values of two addresses and
one term of ``irq``.

8. Timing budgets
=================

The budgets that shape the design are derived below at the slow corner. The core period is 7.30 ns,
the uncertainty 0.22 ns, and data paths are derated by 1.05 for OCV. A scan flip-flop needs 0.32 ns of
setup. The macro clock-to-output times (5.33 ns for the state macro, 5.06 ns for a row buffer) are
read from the kit's slow-corner timing models. Pad, buffer and trunk delays are estimates.

+------------------+----------------------------------------------------+------------------------------------------+
| Path             | Arithmetic                                         | Consequence                              |
+==================+====================================================+==========================================+
| State macro read | 7.30 - 0.22 - 5.33 x 1.05 - 0.32 = 1.16 ns         | read data goes straight into registers   |
|                  |                                                    | beside the macro pins                    |
+------------------+----------------------------------------------------+------------------------------------------+
| Row buffer read  | 7.30 - 0.22 - 5.06 x 1.05 - 0.32 = 1.45 ns         | as for the state macro                   |
+------------------+----------------------------------------------------+------------------------------------------+
| Interval loop    | (7.30 - 0.22 - 0.7 flip-flop overhead) / 1.05 =    | subtract, compare, exchange,             |
|                  | 6.1 ns                                             | leading-zero count, shift and state      |
|                  |                                                    | select in one cycle                      |
+------------------+----------------------------------------------------+------------------------------------------+
| Code-register    | the same 6.1 ns                                    | add, shift by up to 15, two chained byte |
| loop             |                                                    | extractions with the carry and 0xFF      |
|                  |                                                    | tests                                    |
+------------------+----------------------------------------------------+------------------------------------------+
| ``pix_ready``    | available 10 - 5.0 - 0.22 = 4.78 ns, needed (0.2   | 0.26 ns left, so the flip-flop sits      |
|                  | pad in + 0.3 clock buffer + 0.4 clock to Q + 3.4   | beside the 16 mA pad on the first clock  |
|                  | for the 16 mA pad at 5 pF) x 1.05 = 4.52 ns        | buffer, with no logic after it           |
+------------------+----------------------------------------------------+------------------------------------------+
| ``bo_*``         | 14.60 - 6.5 = 8.1 ns, or 7.88 ns after uncertainty | clock and data leave through the same    |
|                  |                                                    | pad type, and hold at the pins is met by |
|                  |                                                    | delay on the data path                   |
+------------------+----------------------------------------------------+------------------------------------------+
| ``spi_miso``     | 40 - 18 = 22 ns from the launching rising edge     | launch on the rising edge, since a       |
|                  |                                                    | falling-edge launch leaves 20 - 18 = 2   |
|                  |                                                    | ns for a pad path of about 4 ns          |
+------------------+----------------------------------------------------+------------------------------------------+
| Clock insertion  | 0.3 pad + 0.9 trunk to the core centre + 1.0 lane  | 0.5 ns of the 3.5 ns allowed stays in    |
|                  | trunk + 0.8 leaves = 3.0 ns                        | hand                                     |
+------------------+----------------------------------------------------+------------------------------------------+

9. Floorplan
============

9.1 Pad ring
------------

The pads are placed by interface, with core supply pairs on every side. The first pad plan gives each
side one I/O supply pair, the west and south sides two core pairs each, and the north and east sides
one core pair each. The sides then hold the pads below.

==========  ============  =====================  ====================  =======
Side        Signal pads   Core VDD/VSS pads      I/O supply pads       Total
==========  ============  =====================  ====================  =======
West        10            4                      2                     16
North       8             2                      2                     12
East        13            2                      2                     17
South       0             4                      2                     6
Total       31            12                     8                     51
==========  ============  =====================  ====================  =======

The east side sets the die. The kit's pad cells are 80 um wide and its corner cells 180 um square,
so 17 x 80 + 2 x 180 = 1,720 um. The die is therefore 1.72 mm square plus the bond pads and the seal
ring allowance. The area inside the pad cells is 1,720 - 2 x 180 = 1,360 um on a side.

9.2 Core and macros
-------------------

The macro sizes below are taken from the kit's LEF.

=====================================  =====  ====================  ==============
Macro                                  Count  Size (um)             Area (um2)
=====================================  =====  ====================  ==============
``RM_IHPSG13_2P_256x32_c2_bm_bist``    2      702.83 x 136.97       96,267 each
``RM_IHPSG13_1P_256x16_c2_bm_bist``    8      236.8 x 118.78        28,127 each
All macros                             10                           417,550
=====================================  =====  ====================  ==============

The core is sized at trial synthesis so that the cells take 53% of the area left free by macros and
halos. The outline is then fixed at RTL freeze. The table below gives the cell area that a core side
allows at 53%, before halos. It is an estimate, since the cell area is known only after trial
synthesis.

=============  ==============  ==================  ====================  ===================
Core side      Core area       Free of macros      Cell area at 53%      Per cell (31,000)
=============  ==============  ==================  ====================  ===================
1.20 mm        1.440 mm2       1.022 mm2           0.542 mm2             17.5 um2
1.25 mm        1.563 mm2       1.145 mm2           0.607 mm2             19.6 um2
1.30 mm        1.690 mm2       1.272 mm2           0.674 mm2             21.8 um2
=============  ==============  ==================  ====================  ===================

The core is expected near 1.2 to 1.3 mm square, centred in the pad ring. That leaves 30 to 80 um on
each side for the core ring and the pad connections.

The outline was fixed at RTL freeze from the frozen netlist at 53% of the free core area. The byte
FIFO change after the freeze (24,797 cells, 465,771 um2 of cell area) gave the outline in the table
below, with the die unchanged.

==========================  ===================================  ==================
Item                        Outline (um)                         Area (um2)
==========================  ===================================  ==================
Die                         0 0 2,080.00 2,080.00                4,326,400
Core                        456.96 457.38 1,623.36 1,625.40      1,362,378
Core free of macros, halos  --                                   881,730
Cells in the free area      --                                   52.8%
==========================  ===================================  ==================

9.3 Macro placement
-------------------

Every SRAM has its pins on Metal2 along its bottom edge, and each macro is placed with that edge
facing the logic that uses it. The data flow runs from west to east.

The two state macros stand back to back in a vertical spine on the core's centre line, each rotated a
quarter turn. Lane 0's macro has its pins facing west and lane 1's faces east. The spine is
2 x 136.97 = 274 um of macro plus a small gap, about 290 um wide and 703 um tall. In a 1.2 mm core
this leaves (1,200 - 703) / 2 = 249 um above and below the spine, or 130 um of channel once the
118.78 um row buffers are placed on the edges.

The row buffers stand on the north and south core edges, two on each edge per lane. Lane 0's sit in
the west half and lane 1's in the east half. Two buffers take 2 x 236.8 = 474 um of a 600 um half,
so a gap of about 250 um stays free at the centre of each edge.

Lane 0's logic fills the west half between its row buffers and the spine, with the MQ encoder against
the spine, and lane 1 mirrors it. The pixel input and lane feed sit at the middle of the west edge and
the byte output at the middle of the east edge. The SPI block and the registers sit by the gap in the
north edge. Lane 1's row writes and lane 0's bytes cross the centre through the channels above and
below the spine, with a register stage where the distance needs it.

The macros block Metal1 to Metal4, so the context-former muxes and the carry logic, which sit beside
them, route around the macros or over them on Metal5.

9.4 Clock
---------

The clock enters at the southwest corner. Its trunk runs east along the south channel to the core
centre and then north along each lane beside the spine. The trunk buffers are spread along the trunk
rather than gathered at the corner, which has few supply pads and would otherwise be the first IR hot
spot. The insertion delay estimate is derived in section 8.

9.5 Supply
----------

Signals route on Metal1 to Metal5. The core ring and the power grid use Metal5, TopMetal1 and
TopMetal2, with Metal5 stripes across each SRAM's Metal4 supply pins. The core is fed only from the
core supply pads.

The static drop must stay within 24 mV (2% of 1.2 V) per rail at 1.25 times the power-virus power.
Static drop is linear in current, so at the virus power itself the limit is 2% / 1.25 = 1.6%
(19.2 mV). The chip is one flat level and takes the whole budget. The first estimate of the virus
power is 45 mW. At 1.25 times that, each rail carries 56 mW / 1.2 V = 47 mA, which allows about
24 mV / 47 mA = 0.51 ohm from the pads to the farthest cell. The first power run replaces this
estimate. Hot spots are cleared with added straps and vias and by spreading clock buffers, while
timing stays closed.

10. Size
========

The plan asked for about 31,000 standard cells and ten SRAMs at the first synthesis. The lanes hold
most of the logic, with the MQ encoder the largest unit. The byte FIFO moves most with its parameter.

``BYTE_FIFO_DEPTH`` may be set from 16 to 96. Trial synthesis counts the cells and sets the depth
nearest the planned cell count, never below the depth that the function needs. That depth is 17
entries: the decisions in S0 to S4 can still write two bytes each (10), S5 holds two, the flush writes
two more and the held byte, 0xFF and 0xAC follow (3). The smallest depth of the accepted range, 16,
therefore cannot code, and the RTL refuses depths outside 17 to 96.

The trial synthesis gave about 20,000 cells at 48 entries and 24,400 at 96, so 96 entries come
nearest the plan, and the planned size is corrected to about 24,500 cells. Each entry costs about
46 cells and 914 um2 over both lanes. The figures and the runs that gave them are in the trial
synthesis record of the runs. Nothing was padded or cut to reach a size.

11. Test
========

Scan uses ``sg13g2_sdfrbp`` flip-flops in eight chains, stitched by location and shifted at 25 MHz.
In test mode the scan ports reuse functional pins, as below.

===========  ==================================================================
Scan port    Pins
===========  ==================================================================
Inputs       ``pix_data[3:0]``, ``pix_valid``, ``pix_row_start``,
             ``pix_page_start``, ``spi_mosi``
Outputs      ``bo_data[7:0]``
===========  ==================================================================

Chains cross clock domains only through lockup latches, and no chain ends on the first stage of a
synchronizer. The SRAM enables are held off in test mode.

Each lane's BIST engine runs a March C- test (10N) on each of its five macros through their BIST
ports at 137 MHz. MEN and BIST_MEN are 0 in the cycle before, the cycle of and the cycle after every
change of BIST_EN, as the SRAM datasheet requires. The start, the result and the interrupt are
handled through the SPI registers (the Lingen-JBE interface specification, sections 7 and 8).

12. Verification
================

A Python reference model (``model/jbe_model.py``) gives the expected byte stream of each lane for
every page. Its case generator writes the test inputs and expected streams into ``tests/cases/``.

The self-checking testbench (``tb/jbe_tb.sv``) drives pages through the chip's pins as the Lingen-JBE interface specification gives
them. It compares each lane's bytes with the model's and decodes them with its own
MQ decoder. A run is chosen with the plusarg ``test=NAME``, and the runs are listed below.

+------------+----------------------------------------------------+------------------------------------------+
| Run        | Pages                                              | Checks                                   |
+============+====================================================+==========================================+
| workload   | one noise page 8,192 x 11, no two equal rows, no   | sustained rate, printed as ``FIGURE      |
|            | host stall                                         | pixels_per_kcycle`` (at least 1,990),    |
|            |                                                    | both lanes' first decisions on one       |
|            |                                                    | cycle, activity for power                |
+------------+----------------------------------------------------+------------------------------------------+
| pages      | two text-like pages 2,480 x 40 with blank and      | TPGDON, ordinary pages                   |
|            | duplicated rows                                    |                                          |
+------------+----------------------------------------------------+------------------------------------------+
| hazards    | a 512 x 24 page with back-to-back, two-apart and   | forwarding                               |
|            | three-apart decisions on one state word, with      |                                          |
|            | different fields and one context                   |                                          |
+------------+----------------------------------------------------+------------------------------------------+
| carry      | pages with many carries into 0xFE and runs of 0xFF | carry and stuffing                       |
+------------+----------------------------------------------------+------------------------------------------+
| widths     | widths 2,480, 2,484 and 8,192, then 4, 12, 16, 20  | lane split, inactive lane 1              |
|            | and 36                                             |                                          |
+------------+----------------------------------------------------+------------------------------------------+
| boundary   | two 8,192-wide pages back to back with equal       | page start, row 0 comparison, W and H    |
|            | non-white boundary rows, then a 256 x 4 page, and  | capture                                  |
|            | a width change between pages                       |                                          |
+------------+----------------------------------------------------+------------------------------------------+
| stall      | the pages of ``pages`` with host stall             | byte transfer rule                       |
+------------+----------------------------------------------------+------------------------------------------+
| resets     | a 1,024 x 16 page around each reset                | each reset alone, mid-traffic, and an    |
|            |                                                    | access in the first cycle after it       |
+------------+----------------------------------------------------+------------------------------------------+
| bist       | a 512 x 8 page before and after BIST               | BIST accept and refuse, result, pixel    |
|            |                                                    | port held                                |
+------------+----------------------------------------------------+------------------------------------------+
| spi        | a 64 x 4 page                                      | frames, shortest chip-select hold after  |
|            |                                                    | a write, register map                    |
+------------+----------------------------------------------------+------------------------------------------+
| bist_faults| no page; ten BIST runs, each with one stuck-at or  | BIST_RESULT names the faulty lane and    |
|            | coupling fault forced into the bench's model of a  | macro, the fault-free lane reads 0,      |
|            | row buffer or state macro of one lane, one with    | BIST_FAIL and the interrupt              |
|            | faults in both lanes and one with none             |                                          |
+------------+----------------------------------------------------+------------------------------------------+
| page_taken | two pages of different sizes, one of them of eight | both pages decoded, reset values, write  |
|            | transfers or fewer, the second page start held     | 1 to clear, the enable, a set and a      |
|            | until the host has written its W and H on the      | clear in one cycle, a dropped page start |
|            | interrupt of PAGE_TAKEN                            | that sets only FRAME_ERR                 |
+------------+----------------------------------------------------+------------------------------------------+

The run ``page_taken`` is added by the bench patch of release 1.2. It runs with the other runs of
sign-off's bench on the patched copy of the RTL and the bench.

The power-virus workload is ``test=workload``. Both lanes code a decision every cycle, both state
macros are read and written every cycle, and the byte path toggles, so its core power must be the
highest of all runs.

The run ``bist_faults`` needs the bench's own SRAM models (``tb/jbe_tb_sram_1p.sv`` and
``tb/jbe_tb_sram_2p.sv``), which behave as the kit's models until a fault is set. Sign-off's bench
keeps the kit's models, so ``tb/run_bench.sh`` and the BIST simulation of the final netlist run it.

Further scripts run the scan shift simulation through every chain and the BIST simulation on the
final netlist, and a four-state simulation in which no control output is unknown after reset.
Sign-off runs in the modes ``func``, ``shift`` and ``bist``.
