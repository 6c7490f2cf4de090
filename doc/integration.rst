=============================
Lingen-JBE integration notes
=============================

1. Supplies
===========

The core runs from a 1.2 V supply and is timed down to 1.08 V. It is fed only through its six core
VDD and six core VSS pads, and the static drop inside the chip is kept within 24 mV per rail at 1.25
times the power-virus power. The package and board must supply every core pad, since the drop budget
assumes all twelve.

The pad ring has its own I/O supply on four ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss`` pairs, one
pair on each side. The I/O pads are those of the kit's pad library, which is characterized at 3.3 V
nominal (3.0 V at the slow corner).

2. Pad ring
===========

The die is square, about 1.72 mm on a side plus the bond pads and the seal ring, with the 51 pads of
the previous part. The interfaces sit on the sides below, and the Lingen-JBE specification, section 9.1, gives the
count per side.

========  ======================================================================
Side      Contents
========  ======================================================================
West      pixel input, ``core_clk`` at the south end, two core supply pairs
North     SPI, ``rst_n``, ``test_mode``, ``scan_en``, ``irq``, one core pair
East      byte output, one core supply pair
South     two core supply pairs
========  ======================================================================

Every side also holds one I/O supply pair. The corner cells and the pad fillers are added in layout.
Every output is rated for a 5 pF board load.

3. Clocking at the board
========================

The board supplies three clocks and receives one. The three inputs are asynchronous to one another.

============  ===============  ============================================================
Clock         Frequency        Board connection
============  ===============  ============================================================
core_clk      137 MHz          from the board oscillator, 25 MHz from the tester in scan shift
pix_clk       100 MHz at most  forwarded by the image processor with the pixel data
spi_sclk      25 MHz max       from the host's SPI master, only during frames
bo_clk        68.5 MHz         forwarded by the chip with the byte data
============  ===============  ============================================================

The image processor launches the pixel inputs on the rising edge of ``pix_clk`` and must have them at
the pins within 4.5 ns. It samples ``pix_ready`` on the next rising edge. ``pix_clk`` may stop between
pages. With ``SOFT_RESET`` at 0, a BIST start is decided, and the coding path leaves a soft reset or
a BIST hold, only while ``pix_clk`` runs.

``bo_clk`` is the core clock divided by two and forwarded with the byte data through the same pad
type. The host captures ``bo_data``, ``bo_lane``, ``bo_valid`` and ``bo_eos`` on every rising edge of
``bo_clk``, and they are stable 6.5 ns before that edge. A byte is taken at an edge where ``bo_valid``
is 1 and the host's own ``bo_stall`` is 0. The host drives ``bo_stall`` from ``bo_clk`` and must have it
at the pin within 6.0 ns after the rising edge. The traces of ``bo_clk`` and of the byte outputs should
be matched, since the budgets count at the chip's pins.

4. Reset and first access
=========================

``rst_n`` may be asserted at any time. ``core_clk`` and ``pix_clk`` must run when it is released,
because the release passes through a synchronizer in each of them. ``spi_csn`` must be high while
``rst_n`` is low. The first SPI frame may start once ``rst_n`` is high.

After the release the registers hold their reset values, the lanes clear their state macros, and
``pix_ready`` rises when the pixel port can take transfers.

5. Bring-up
===========

A first bring-up can follow the sequence below.

1. Start the supplies and the clocks with ``rst_n`` low, ``spi_csn`` high and ``test_mode`` and
   ``scan_en`` low.
2. Release ``rst_n``.
3. Read ``ID`` and check for 0x4A42.
4. Optionally write 1 to ``BIST_CTRL``, wait for ``BIST_DONE``, and check that ``BIST_FAIL`` is 0.
   Clear ``BIST_DONE`` by writing 1 to it.
5. Write ``WIDTH`` and ``HEIGHT``, and read one of them back so that both writes are known to be
   complete.
6. Send the page through the pixel port, and collect the bytes of each active lane up to its
   ``bo_eos``.
7. Wait for ``PAGE_DONE`` and read ``PERF_LO`` and ``PERF_HI`` if the coding time is wanted.

6. Between pages
================

The host need not wait between pages. A new page may follow the last transfer of the previous one at
once, and ``pix_ready`` holds the image processor back until the chip can take it.

If the next page has another size, the host writes ``WIDTH`` and ``HEIGHT`` after the chip has taken
the previous page start and before the next one reaches it. The pixel transfers pass between the
image processor and the chip, so the host sees neither moment on its own. From release 1.2 the chip
reports the first one with ``EVENT.PAGE_TAKEN``. The host sets ``EVENT_EN`` to 1 once after reset if
it wants the event on ``irq``, and then follows the steps below for every page.

1. Clear ``PAGE_TAKEN`` by writing 1 to it.
2. Let the image processor send the page start.
3. Wait until ``PAGE_TAKEN`` or ``STATUS.FRAME_ERR`` is set.
4. Write the next page's ``WIDTH`` and ``HEIGHT`` and read one back, then go on with step 1 for the
   next page.

A page start that is dropped for its size, or that arrives inside an incoming page, sets only
``FRAME_ERR``, which is why that bit also ends the wait. Steps 4 and 1 must be complete before the
next page start reaches the chip's lane feed. For a short page this can be almost at once, as the
Lingen-JBE interface specification, section 2.2, derives, and the image processor then holds the next
page start until the host has written.

A host that does not use the event, such as one written for release 1.1, writes the next page's size
once the eighth transfer after the previous page start has been accepted, or after ``PAGE_DONE`` for
a page of eight transfers or fewer. Since it does not see the transfers, it usually waits for
``PAGE_DONE``, and the coding pipeline then runs empty between pages.

Each active lane delivers one segment per page, and the host sorts the bytes by ``bo_lane``. A
segment is the coded data of a generic region with MMR 0, template 2, TPGDON on and the AT pixel at
(2, -1). Lane 0's region starts at column 0 and is W0 wide, and lane 1's starts at column W0 and is
W1 wide, with W0 and W1 as the Lingen-JBE specification, section 7.1, defines them. Both regions are H rows high. The
host writes the segment headers around the coded data. At widths of 16 or less there is no segment
from lane 1.

A framing error sets ``FRAME_ERR`` and leaves the page's segments without meaning. The host can
discard everything in flight with a write of 1 and then 0 to ``CTRL.SOFT_RESET``, and then resend
the page.

7. Coder stall
==============

A lane codes one decision per core cycle only while its byte FIFO has room. A host that holds
``bo_stall`` long enough for a byte FIFO to fill therefore slows the page, and ``PERF_LO`` and
``PERF_HI`` show the longer coding time but not its cause. From release 2.1 the chip records such a
wait in ``STALL.CODER_STALL``. A host that wants to know whether its own ``bo_stall`` slowed a page
follows the steps below.

1. Write 1 to ``STALL_EN`` once after reset. This arms ``CODER_STALL`` and also enables it onto
   ``irq``.
2. Clear ``CODER_STALL`` by writing 1 to it before the page starts.
3. After ``PAGE_DONE``, read ``STALL``.

A 1 means that a coder waited for room in its byte FIFO at least once since the clear, because the
byte output was not taken as fast as the bytes were coded. The byte port carries about twice the
bytes of a noise page (the Lingen-JBE specification, section 7.3), so on ordinary pages the wait comes
from the host's ``bo_stall``. A 0 means that no decision waited, and ``PERF`` is then the page's
coding time without any effect of ``bo_stall``. The bit is sticky and does not count, so it shows only
that there was at least one stall since it was cleared, not how many or how long.

A byte FIFO that fills during a segment's flush, after the last decision, does not set the bit, and
neither does a soft reset or a BIST run. Both registers keep their values through either. Since
``STALL_EN`` also enables the interrupt, a host that polls ``STALL`` sees ``irq`` stay 1 from the
first stall until it clears the bit.

When pages follow one another at once, the next page can start coding and stall before the host has
read the bit, and a 1 then covers both pages. A host that needs the answer for each page alone holds
the next page until it has read and cleared ``CODER_STALL``.

A host that keeps ``STALL_EN`` at 0, such as one written for release 1.2, never sees the bit set.
Both registers then read 0 and ``irq`` behaves as in release 1.2.
