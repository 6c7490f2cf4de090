=======================
Lingen-JBE interface
=======================

1. Pins
=======

The chip has 31 signal pins, each on its own IHP pad cell. They are listed below with the side of
the die, the clock that times them and their budget at the pin.

+--------------------+------+-------------------------+----------+--------------+----------------------------------+
| Pin                | Dir  | Pad cell                | Side     | Clock        | Budget                           |
+====================+======+=========================+==========+==============+==================================+
| ``core_clk``       | in   | ``sg13g2_IOPadIn``      | west,    | clock        | 137 MHz (25 MHz in scan shift),  |
|                    |      |                         | south    |              | insertion delay at most 3.5 ns,  |
|                    |      |                         | end      |              | skew at most 0.6 ns              |
+--------------------+------+-------------------------+----------+--------------+----------------------------------+
| ``rst_n``          | in   | ``sg13g2_IOPadIn``      | north    | none         | asynchronous                     |
+--------------------+------+-------------------------+----------+--------------+----------------------------------+
| ``test_mode``      | in   | ``sg13g2_IOPadIn``      | north    | none         | static                           |
+--------------------+------+-------------------------+----------+--------------+----------------------------------+
| ``scan_en``        | in   | ``sg13g2_IOPadIn``      | north    | none         | static, used in scan shift only  |
+--------------------+------+-------------------------+----------+--------------+----------------------------------+
| ``irq``            | out  | ``sg13g2_IOPadOut4mA``  | north    | ``core_clk`` | asynchronous to the host         |
+--------------------+------+-------------------------+----------+--------------+----------------------------------+
| ``spi_sclk``       | in   | ``sg13g2_IOPadIn``      | north    | clock        | 25 MHz at most                   |
+--------------------+------+-------------------------+----------+--------------+----------------------------------+
| ``spi_csn``        | in   | ``sg13g2_IOPadIn``      | north    | ``spi_sclk`` | input 16 ns                      |
+--------------------+------+-------------------------+----------+--------------+----------------------------------+
| ``spi_mosi``       | in   | ``sg13g2_IOPadIn``      | north    | ``spi_sclk`` | input 16 ns                      |
+--------------------+------+-------------------------+----------+--------------+----------------------------------+
| ``spi_miso``       | out  | ``sg13g2_IOPadOut4mA``  | north    | ``spi_sclk`` | output 18 ns                     |
+--------------------+------+-------------------------+----------+--------------+----------------------------------+
| ``pix_clk``        | in   | ``sg13g2_IOPadIn``      | west     | clock        | 100 MHz at most, asynchronous to |
|                    |      |                         |          |              | ``core_clk``                     |
+--------------------+------+-------------------------+----------+--------------+----------------------------------+
| ``pix_data[3:0]``  | in   | ``sg13g2_IOPadIn``      | west     | ``pix_clk``  | input 4.5 ns                     |
+--------------------+------+-------------------------+----------+--------------+----------------------------------+
| ``pix_valid``      | in   | ``sg13g2_IOPadIn``      | west     | ``pix_clk``  | input 4.5 ns                     |
+--------------------+------+-------------------------+----------+--------------+----------------------------------+
| ``pix_row_start``  | in   | ``sg13g2_IOPadIn``      | west     | ``pix_clk``  | input 4.5 ns                     |
+--------------------+------+-------------------------+----------+--------------+----------------------------------+
| ``pix_page_start`` | in   | ``sg13g2_IOPadIn``      | west     | ``pix_clk``  | input 4.5 ns                     |
+--------------------+------+-------------------------+----------+--------------+----------------------------------+
| ``pix_ready``      | out  | ``sg13g2_IOPadOut16mA`` | west     | ``pix_clk``  | output 5.0 ns                    |
+--------------------+------+-------------------------+----------+--------------+----------------------------------+
| ``bo_clk``         | out  | ``sg13g2_IOPadOut16mA`` | east     | clock        | 68.5 MHz, ``byte_clk`` forwarded |
+--------------------+------+-------------------------+----------+--------------+----------------------------------+
| ``bo_data[7:0]``   | out  | ``sg13g2_IOPadOut16mA`` | east     | ``bo_clk``   | output 6.5 ns                    |
+--------------------+------+-------------------------+----------+--------------+----------------------------------+
| ``bo_lane``        | out  | ``sg13g2_IOPadOut16mA`` | east     | ``bo_clk``   | output 6.5 ns                    |
+--------------------+------+-------------------------+----------+--------------+----------------------------------+
| ``bo_valid``       | out  | ``sg13g2_IOPadOut16mA`` | east     | ``bo_clk``   | output 6.5 ns                    |
+--------------------+------+-------------------------+----------+--------------+----------------------------------+
| ``bo_eos``         | out  | ``sg13g2_IOPadOut16mA`` | east     | ``bo_clk``   | output 6.5 ns                    |
+--------------------+------+-------------------------+----------+--------------+----------------------------------+
| ``bo_stall``       | in   | ``sg13g2_IOPadIn``      | east     | ``bo_clk``   | input 6.0 ns                     |
+--------------------+------+-------------------------+----------+--------------+----------------------------------+

An input budget is the latest arrival of the input after the rising clock edge at the pin, and the
earliest arrival is 0 ns. An output budget is the time by which the output must be stable before the
next rising edge at the pin, and the output must not change before that edge. Outputs are timed into
a 5 pF board load, and inputs are timed with a ``sg13g2_buf_8`` driver.

The supply pads are six ``sg13g2_IOPadVdd``, six ``sg13g2_IOPadVss``, four ``sg13g2_IOPadIOVdd`` and
four ``sg13g2_IOPadIOVss``. In test mode the scan inputs are ``pix_data[3:0]``, ``pix_valid``,
``pix_row_start``, ``pix_page_start`` and ``spi_mosi``, and the scan outputs are ``bo_data[7:0]``.
The rest of this document describes functional mode (``test_mode`` = 0).

2. Pixel input
==============

2.1 Transfers
-------------

A transfer takes place at a rising edge of ``pix_clk`` at which ``pix_valid`` and ``pix_ready`` are
both 1. Each transfer carries four pixels of one row. ``pix_data[3]`` is the leftmost pixel and
``pix_data[0]`` the rightmost, and 1 is black.

``pix_row_start`` is 1 on the first transfer of every row. ``pix_page_start`` is 1 on the first
transfer of every page, together with ``pix_row_start``. A row has W/4 transfers and a page has H
rows.

``pix_ready`` is a flip-flop output on ``pix_clk`` and changes only after rising edges of
``pix_clk``. It is 0 while the ``pix_clk`` side is in reset, while the async FIFO is full (8 entries),
while a BIST start is decided and while BIST holds the coding path. A transfer at any edge where ``pix_ready`` is 1 is accepted,
including the first such edge after a reset.

2.2 Page parameters
-------------------

The width W and the height H of a page are captured from the ``WIDTH`` and ``HEIGHT`` registers when
the transfer with ``pix_page_start`` reaches the lane feed. The page then uses the values that the
registers held when the last write to them completed. The host must therefore complete its writes to
``WIDTH`` and ``HEIGHT`` before it sends the page start (section 10). Later writes affect only later
pages.

A host that changes the page size between pages must write the next page's ``WIDTH`` and ``HEIGHT``
after the lane feed has taken the previous page start and before the next page start reaches the
lane feed. ``EVENT.PAGE_TAKEN`` (section 6.11) marks the first of these moments. A host that uses it
follows the steps below for every page.

1. Clear ``PAGE_TAKEN`` by writing 1 to it.
2. Let the image processor send the page start.
3. Wait until ``PAGE_TAKEN`` or ``STATUS.FRAME_ERR`` is set, on ``irq`` or by reading ``EVENT`` and
   ``STATUS``.
4. Write the next page's ``WIDTH`` and ``HEIGHT``, and read one of them back so that both writes are
   known to be complete. Then continue with step 1 for the next page.

``FRAME_ERR`` ends the wait because a page start that is dropped, or that arrives inside an incoming
page, sets ``FRAME_ERR`` and never ``PAGE_TAKEN``. ``irq`` stays 1 while ``PAGE_TAKEN`` and its enable
are set, so a host that waits on ``irq`` can take step 1 of the next page at once, before step 4.

Step 4, and step 1 of the next page, must be complete before the next page start reaches the lane
feed. When a page start is taken, up to seven later transfers of its page can wait behind it in the
async FIFO. If the image processor sends the next page without a pause, its page start may therefore
reach the lane feed as soon as N - 8 ``pix_clk`` periods after ``PAGE_TAKEN`` is set, where
N = W/4 x H is the number of transfers in the page, and at once for a page of eight transfers or
fewer. The SPI frames of steps 4 and 1 (three writes and a read back) take about 4.3 us at 25 MHz.
Unless the page is long enough to cover the host's whole response, the image processor must hold the
next page start until these frames are complete.

A host that does not use the event keeps the rule of release 1.1. The lane feed takes the page start
from the async FIFO before the FIFO can accept the eighth transfer after it, because the FIFO holds
eight entries, its output register included, and the page start is the oldest. The host may
therefore write the next page's ``WIDTH`` and ``HEIGHT`` once the eighth transfer after a page start
has been accepted. For a page of eight transfers or fewer, it waits for ``PAGE_DONE``. A host may
change from one rule to the other between pages.

W must be a multiple of 4 from 4 to 8,192, and H from 1 to 65,535.

2.3 Framing errors
------------------

The lane feed counts columns and rows against the captured W and H. A page is incoming from its page
start until its last transfer by count. The markers are checked but never used for alignment. The
cases below set ``STATUS.FRAME_ERR``.

+----------------------------------------------+------------------------------------------------------------+
| Case                                         | Action on the transfer                                     |
+==============================================+============================================================+
| ``pix_page_start`` while a page is incoming  | taken as the next four pixels of the incoming page         |
+----------------------------------------------+------------------------------------------------------------+
| ``pix_row_start`` at a column other than 0   | taken in count order                                       |
+----------------------------------------------+------------------------------------------------------------+
| no ``pix_row_start`` at column 0 (a page     | taken in count order                                       |
| start included)                              |                                                            |
+----------------------------------------------+------------------------------------------------------------+
| a transfer without ``pix_page_start`` while  | dropped                                                    |
| no page is incoming                          |                                                            |
+----------------------------------------------+------------------------------------------------------------+
| ``pix_page_start`` with W = 0, W > 8,192 or  | dropped, with every transfer up to the next                |
| H = 0                                        | ``pix_page_start``; only the page start sets ``FRAME_ERR`` |
+----------------------------------------------+------------------------------------------------------------+

3. Lane split
=============

Every page is split by columns between the lanes as the Lingen-JBE specification, section 7.1, gives. Lane 0 takes
W0 = min(W, 16 x ceil(W/32)) columns and lane 1 the remaining W1 = W - W0. A lane with no columns is
inactive for that page and sends no segment. Some widths split as follows.

=======  =======  =======  ==============
W        W0       W1       Lane 1
=======  =======  =======  ==============
4        4        0        inactive
16       16       0        inactive
20       16       4        active
36       32       4        active
2,480    1,248    1,232    active
2,484    1,248    1,236    active
8,192    4,096    4,096    active
=======  =======  =======  ==============

Each active lane sends one segment per page at the byte output, and a lane's segments follow the
page order. A segment holds the coded data of the lane's region (the Lingen-JBE specification, section 1.1) and
ends with 0xFF 0xAC.

4. Byte output
==============

``bo_clk`` runs at half the core clock frequency whenever ``core_clk`` runs and ``rst_n`` is high.
It is held low while ``rst_n`` is low, because the divider is reset with the core. Its first rising
edge comes at the third or fourth rising edge of ``core_clk`` after ``rst_n`` rises. ``bo_data``, ``bo_lane``, ``bo_valid``
and ``bo_eos`` are launched on the rising edge of ``byte_clk`` and captured by the host on the next
rising edge of ``bo_clk``. ``bo_stall`` is driven by the host after a rising edge of ``bo_clk`` and
sampled by the chip at the next one.

A byte transfers at a rising edge of ``bo_clk`` at which ``bo_valid`` is 1 and ``bo_stall`` is 0. At an
edge where ``bo_stall`` is 1, the outputs keep their values while ``bo_valid`` is 1. An empty output
register can take the next byte at such an edge, and the byte then waits for an edge with
``bo_stall`` at 0. At an edge where ``bo_stall`` is 0, the outputs move to the next byte, or
``bo_valid`` falls if no byte is waiting. A byte is never lost or repeated. The host must ignore
``bo_data``, ``bo_lane`` and ``bo_eos`` while ``bo_valid`` is 0.

``bo_lane`` gives the lane of the byte, and ``bo_eos`` is 1 on the last byte of a segment. When both
lanes have bytes waiting, the output takes them in turn, one byte at a time. The order of the bytes
within a lane is kept. Apart from the alternation, the interleaving of the two lanes is free, so the
host must sort the bytes by ``bo_lane``.

While the byte path is in reset, ``bo_valid`` is 0 and ``bo_stall`` is ignored.

5. SPI
======

5.1 Frame
---------

The SPI port is a slave in mode 0 (CPOL = 0, CPHA = 0), at up to 25 MHz, most significant bit first.
A frame starts when ``spi_csn`` falls. The rising edges of ``spi_sclk`` within a frame are numbered
from 0. ``spi_mosi`` is sampled on rising edges. ``spi_miso`` changes only after rising edges and is
sampled by the host on the following rising edge.

The first byte (edges 0 to 7) holds the command. Bit 7 is R (1 for a read, 0 for a write), and
bits 6 to 0 are the register address.

A write frame carries the data in edges 8 to 23, ``D15`` first. At edge 23 the address and data are
loaded into the write holding register and a request toggle flips. The core synchronizes the toggle
and performs the write a few core cycles later. A frame that ends before edge 23 writes nothing, and
edges after 23 are ignored. ``spi_csn`` may rise at any time after edge 23.

``spi_csn`` must fall at least 20 ns before edge 0, and must stay high for at least 40 ns between
frames. It may rise as early as 2 ns after the last rising edge of a frame.

.. code-block:: text

   spi_csn   --\________________________________________________________________________/--
   spi_sclk  ______________/--\__/--\ ...  __/--\__/--\__/--\ ...  __/--\__/--\____________
   edge                    0     1           7     8     9           22    23
   spi_mosi             X R=0 X  A6 X ... X  A0 X D15 X D14 X ... X  D1 X  D0 X
   spi_miso  0

A read frame carries a dummy byte in edges 8 to 15, and ``spi_mosi`` is ignored from edge 8 on. The
register is read in the core between edge 7 and edge 15. ``D15`` is driven after edge 15 and sampled
by the host at edge 16, and ``D(15-j)`` is sampled at edge 16+j, so ``D0`` is sampled at edge 31.
``spi_miso`` is 0 at every other time, including while ``spi_csn`` is high.

.. code-block:: text

   spi_csn   --\______________________________________________________________________________/--
   spi_sclk  ______________/--\ ...  __/--\__/--\ ...  __/--\__/--\__/--\ ...  __/--\____________
   edge                    0           7     8           15    16    17          31
   spi_mosi             X R=1 X ... X  A0 X  x  X ... X  x  X
   spi_miso  0                                            X D15 X D14 X ... X  D0 X  0

While the register logic is held by ``rst_n``, writes are ignored and reads return 0.

6. Registers
============

6.1 Map
-------

The registers are 16 bits wide and sit in the ``core_clk`` domain. Addresses 0x00 to 0x09 are the
registers of release 1.1, and release 1.2 changes none of their bits. Release 1.2 adds the
page-start event at 0x0A and 0x0B, which a release 1.1 chip reads as 0 and whose writes it ignores,
as it does for any unused address. A host written for release 1.1 therefore sees exactly the
behaviour of release 1.1. From release 2.1 the coder stall event sits at 0x0C and 0x0D, and no bit of
an earlier register changes. While ``STALL_EN`` stays at its reset value, both addresses read 0x0000,
``irq`` is unchanged, and a write to 0x0C only clears a bit that is already 0. A host written
for release 1.2 or 2.0.1 (both have the same function) therefore sees exactly its former behaviour.
The map is below.

=======  ===============  ========  ========  =======
Address  Name             Access    Reset     Release
=======  ===============  ========  ========  =======
0x00     ``ID``           R         0x4A42    1.1
0x01     ``CTRL``         RW        0x0000    1.1
0x02     ``WIDTH``        RW        0x0000    1.1
0x03     ``HEIGHT``       RW        0x0000    1.1
0x04     ``STATUS``       R, W1C    0x0000    1.1
0x05     ``IRQ_EN``       RW        0x000F    1.1
0x06     ``BIST_CTRL``    W         0x0000    1.1
0x07     ``BIST_RESULT``  R         0x0000    1.1
0x08     ``PERF_LO``      R         0x0000    1.1
0x09     ``PERF_HI``      R         0x0000    1.1
0x0A     ``EVENT``        R, W1C    0x0000    1.2
0x0B     ``EVENT_EN``     RW        0x0000    1.2
0x0C     ``STALL``        R, W1C    0x0000    2.1
0x0D     ``STALL_EN``     RW        0x0000    2.1
=======  ===============  ========  ========  =======

Unused addresses read 0, and writes to them are ignored. Bits not listed in the tables below read 0
and ignore writes, and writes to read-only registers are ignored.

6.2 ID (0x00)
-------------

The ID register identifies the part.

=======  ========  ======  ========  ===================================
Bits     Field     Access  Reset     Description
=======  ========  ======  ========  ===================================
15:0     ID        R       0x4A42    constant
=======  ========  ======  ========  ===================================

6.3 CTRL (0x01)
---------------

The control register holds the soft reset.

=======  ===========  ======  ======  =================================================
Bits     Field        Access  Reset   Description
=======  ===========  ======  ======  =================================================
0        SOFT_RESET   RW      0       1 holds the coding path in reset (section 9)
=======  ===========  ======  ======  =================================================

6.4 WIDTH (0x02)
----------------

The width register sets W for pages that start after the write.

=======  ========  ======  ======  =================================================
Bits     Field     Access  Reset   Description
=======  ========  ======  ======  =================================================
13:2     WIDTH     RW      0       page width in pixels, bits 13 to 2
1:0      WIDTH     R       0       always 0, writes ignored
=======  ========  ======  ======  =================================================

6.5 HEIGHT (0x03)
-----------------

The height register sets H for pages that start after the write.

=======  ========  ======  ======  =================================================
Bits     Field     Access  Reset   Description
=======  ========  ======  ======  =================================================
15:0     HEIGHT    RW      0       page height in rows
=======  ========  ======  ======  =================================================

6.6 STATUS (0x04)
-----------------

The status register holds the sticky events, which raise ``irq`` (section 7), and two live flags. A
sticky bit is cleared by writing 1 to it.

+--------+----------------+---------+--------+--------------------------------------------------------------------+
| Bits   | Field          | Access  | Reset  | Description                                                        |
+========+================+=========+========+====================================================================+
| 0      | FRAME_ERR      | W1C     | 0      | a framing error was found (section 2.3)                            |
+--------+----------------+---------+--------+--------------------------------------------------------------------+
| 1      | PAGE_DONE      | W1C     | 0      | every active lane has written the last byte of the page's segment  |
|        |                |         |        | into its byte FIFO                                                 |
+--------+----------------+---------+--------+--------------------------------------------------------------------+
| 2      | BIST_DONE      | W1C     | 0      | an accepted BIST has finished                                      |
+--------+----------------+---------+--------+--------------------------------------------------------------------+
| 3      | BIST_REFUSED   | W1C     | 0      | a BIST start was refused (section 8)                               |
+--------+----------------+---------+--------+--------------------------------------------------------------------+
| 4      | BIST_FAIL      | R       | 0      | result of the last BIST, 1 if a macro failed, cleared when a BIST  |
|        |                |         |        | is accepted                                                        |
+--------+----------------+---------+--------+--------------------------------------------------------------------+
| 8      | BUSY           | R       | 0      | live, 1 from the taking of a page start by the lane feed (section  |
|        |                |         |        | 2.2) until all its segments are finished and while bytes remain    |
|        |                |         |        | anywhere in the coding path                                        |
+--------+----------------+---------+--------+--------------------------------------------------------------------+
| 9      | BIST_BUSY      | R       | 0      | live, 1 from an accepted BIST start until both lanes have released |
|        |                |         |        | BIST_EN                                                            |
+--------+----------------+---------+--------+--------------------------------------------------------------------+

6.7 IRQ_EN (0x05)
-----------------

The interrupt enable register selects the sticky bits that raise ``irq``.

=======  ========  ======  ======  =================================================
Bits     Field     Access  Reset   Description
=======  ========  ======  ======  =================================================
3:0      IRQ_EN    RW      0xF     enable of ``STATUS[3:0]``, bit for bit
=======  ========  ======  ======  =================================================

6.8 BIST_CTRL (0x06)
--------------------

The BIST control register starts the memory test.

=======  ========  ======  ======  =================================================
Bits     Field     Access  Reset   Description
=======  ========  ======  ======  =================================================
0        START     W       0       writing 1 requests a BIST start, reads 0
=======  ========  ======  ======  =================================================

6.9 BIST_RESULT (0x07)
----------------------

The BIST result register is updated when a BIST finishes. The macros of a lane are numbered 0 to 3
for the row buffers and 4 for the state macro. Row buffer k is the instance ``g_buffer[k]`` of the
lane's row store. A macro number is meaningful only when the lane's fail
bit is 1.

=======  ===============  ======  ======  ==========================================
Bits     Field            Access  Reset   Description
=======  ===============  ======  ======  ==========================================
0        LANE0_FAIL       R       0       a macro of lane 0 failed
1        LANE1_FAIL       R       0       a macro of lane 1 failed
4:2      LANE0_MACRO      R       0       first failing macro of lane 0
7:5      LANE1_MACRO      R       0       first failing macro of lane 1
=======  ===============  ======  ======  ==========================================

6.10 PERF_LO and PERF_HI (0x08, 0x09)
-------------------------------------

The performance counter gives the core cycles of the last finished page, from the first decision of
the page to its last decision in either lane, both included. It is updated when the page finishes and
is stable until the next page finishes. The testbench derives the coding rate from it as
W x H x 1000 / PERF pixels per 1,000 cycles.

=============  ======  ========  ======  ==========================================
Register       Bits    Access    Reset   Description
=============  ======  ========  ======  ==========================================
``PERF_LO``    15:0    R         0       PERF bits 15 to 0
``PERF_HI``    15:0    R         0       PERF bits 31 to 16
=============  ======  ========  ======  ==========================================

6.11 EVENT (0x0A)
-----------------

The event register of release 1.2 holds the page-start event. The bit is sticky and is cleared by
writing 1 to it.

=======  ===========  ======  ======  =================================================
Bits     Field        Access  Reset   Description
=======  ===========  ======  ======  =================================================
0        PAGE_TAKEN   W1C     0       the lane feed has taken a page start for coding
                                      and captured its W and H
=======  ===========  ======  ======  =================================================

``PAGE_TAKEN`` is set by the core clock edge that ends the cycle in which the lane feed takes a page
start from the async FIFO for coding, which is the cycle in which it captures the page's W and H
(section 2.2). A page start that is dropped (W = 0, W > 8,192 or H = 0) or that arrives inside an
incoming page does not set it, and sets ``STATUS.FRAME_ERR`` as in section 2.3. A page start without
``pix_row_start`` is taken and counts as a framing error, so it sets both bits. For the same transfer,
``FRAME_ERR`` is set one core cycle later than ``PAGE_TAKEN`` would be.

A write of 1 to bit 0 clears ``PAGE_TAKEN`` and a write of 0 leaves it. A page start taken in the
cycle of the clear wins, so the bit ends 1 (section 10). ``EVENT`` and ``EVENT_EN`` are reset by
``rst_n`` only. A soft reset and a BIST run leave both as they are, also when the soft reset then
discards the page whose start set ``PAGE_TAKEN``.

6.12 EVENT_EN (0x0B)
--------------------

The event enable register of release 1.2 selects the events that raise ``irq``.

=======  ===========  ======  ======  =================================================
Bits     Field        Access  Reset   Description
=======  ===========  ======  ======  =================================================
0        EVENT_EN     RW      0       enable of ``EVENT[0]``, bit for bit
=======  ===========  ======  ======  =================================================

6.13 STALL (0x0C)
-----------------

The stall register of release 2.1 holds the coder stall event. The bit is sticky and is cleared by
writing 1 to it.

=======  ===========  ======  ======  =================================================
Bits     Field        Access  Reset   Description
=======  ===========  ======  ======  =================================================
0        CODER_STALL  W1C     0       a lane's coder has waited for room in its byte
                                      FIFO while ``STALL_EN`` was 1
=======  ===========  ======  ======  =================================================

``CODER_STALL`` is set by the core clock edge that ends a cycle in which ``STALL_EN[0]`` is 1 and a
lane is coding, a decision waits in its decision FIFO and its byte FIFO has no room, so that S0 of
its MQ encoder takes no decision (the Lingen-JBE specification, section 6). Such a cycle arises when
the byte output is not taken, under ``bo_stall``, for long enough to fill a byte FIFO. A stall of
either lane, or of both in one cycle, sets the same bit. While ``STALL_EN[0]`` is 0 no stall is
recorded.

The byte FIFO's room alone does not set the bit. The FIFO's pointers leave reset one or two core
cycles apart, so it can show no room for a cycle after a soft reset or a BIST start, while no lane is
coding. Under ``bo_stall`` it can also fill during a segment's flush, after the last decision, when no
decision waits. Neither case sets ``CODER_STALL``.

A write of 1 to bit 0 clears ``CODER_STALL`` and a write of 0 leaves it. A stall in the cycle of the
clear wins, so the bit ends 1 (section 10). ``STALL`` and ``STALL_EN`` are reset by ``rst_n`` only.
A soft reset and a BIST run leave both as they are, and neither sets ``CODER_STALL``. A write of 0 to
``STALL_EN`` stops further sets but leaves a bit that is already set, which then reads 1 until it is
cleared.

6.14 STALL_EN (0x0D)
--------------------

The stall enable register of release 2.1 arms ``CODER_STALL`` and enables it onto ``irq``.

=======  ===========  ======  ======  =================================================
Bits     Field        Access  Reset   Description
=======  ===========  ======  ======  =================================================
0        STALL_EN     RW      0       records ``CODER_STALL`` and enables ``STALL[0]``
                                      onto ``irq``
=======  ===========  ======  ======  =================================================

The event has a register pair of its own rather than a bit of ``EVENT``, because a host may write
ones to the unlisted bits of ``EVENT_EN``, and these bits must go on ignoring the writes.

7. Interrupt
============

``irq`` is active high and comes from a ``core_clk`` flip-flop, which registers the OR of three
terms. The first is any bit of ``STATUS[3:0]`` at 1 with its bit in ``IRQ_EN`` set, as in release 1.1.
The second, from release 1.2, is ``PAGE_TAKEN`` at 1 with its bit in ``EVENT_EN`` set. The third,
from release 2.1, is ``CODER_STALL`` at 1 with ``STALL_EN`` set.

.. code-block:: text

   irq <= |(STATUS[3:0] & IRQ_EN[3:0]) | (EVENT[0] & EVENT_EN[0]) | (STALL[0] & STALL_EN[0])

Each enable bit enables the bit of the same number in its own register, so the host finds the cause
of ``irq`` in ``STATUS & IRQ_EN``, ``EVENT & EVENT_EN`` and ``STALL & STALL_EN``. ``irq`` follows
these registers one core cycle later, so it rises one core cycle after an enabled bit sets. It falls
after the host clears the bits or their enables. With ``EVENT_EN`` and ``STALL_EN`` at their reset
values, ``irq`` behaves as in release 1.1.

8. BIST
=======

A write of 1 to ``BIST_CTRL.START`` requests a BIST run. The start is accepted when no BIST is running
(``BIST_BUSY`` = 0) and either the coding path is idle or ``CTRL.SOFT_RESET`` is 1. The coding path is
idle when ``BUSY`` is 0, the async FIFO is empty, and the byte FIFOs and the output register are
empty. Otherwise the start is refused, ``STATUS.BIST_REFUSED`` is set, and nothing else changes.

With ``SOFT_RESET`` at 0, the start is decided after ``pix_ready`` has been held at 0 and every
transfer accepted before has reached the async FIFO, 9 to 11 core cycles after the write while
``pix_clk`` runs at 100 MHz, and at most six ``pix_clk`` periods and three core cycles after it at a
slower ``pix_clk``. ``pix_ready`` rises again after a refusal. A start that arrives while another is
being decided is refused. While ``pix_clk`` is stopped, the decision waits for it, or for a write of 1
to ``SOFT_RESET``, which accepts the start. ``BIST_DONE`` is set 5,139 core cycles after a decided
start is accepted, and 5,138 after a write that ``SOFT_RESET`` at 1 accepts.

An accepted start clears ``BIST_FAIL`` and sets ``BIST_BUSY``. From then until both lanes' engines
have finished and released BIST_EN, the coding path is held in reset whatever ``SOFT_RESET`` holds, so
``pix_ready`` and ``bo_valid`` are 0. Each lane's engine runs a March C- test (10N, 2,560 operations
for a 256-word macro) on each of its five macros through their BIST ports. The macros' enables are 0
in the cycle before, the cycle of and the cycle after every change of BIST_EN.

At the end ``BIST_DONE`` is set, ``BIST_FAIL`` and ``BIST_RESULT`` are updated and ``BIST_BUSY``
falls. The macros' contents are not kept. The coding path then leaves reset unless ``SOFT_RESET`` is
1, and it clears its state macros before the next page can start.

9. Resets
=========

Each reset source acts on its own part of the chip. What the ports show during each reset is
listed below.

+----------------+------------------------+----------------------+----------------------+------------------------------+
| Reset          | Scope                  | Pixel input          | Byte output          | SPI and registers            |
+================+========================+======================+======================+==============================+
| ``rst_n`` low  | everything             | ``pix_ready`` 0      | ``bo_valid`` 0       | writes ignored, reads return |
|                |                        |                      |                      | 0, registers at reset values |
+----------------+------------------------+----------------------+----------------------+------------------------------+
| ``SOFT_RESET`` | coding path            | ``pix_ready`` 0,     | ``bo_valid`` 0 from  | served, registers kept       |
| = 1            |                        | falling on a         | the first            |                              |
|                |                        | ``pix_clk`` edge     | ``byte_clk`` edge    |                              |
+----------------+------------------------+----------------------+----------------------+------------------------------+
| BIST hold      | coding path            | ``pix_ready`` 0      | ``bo_valid`` 0       | served, registers kept       |
+----------------+------------------------+----------------------+----------------------+------------------------------+
| ``spi_csn``    | SPI frame logic        | unaffected           | unaffected           | frame ended, a write         |
| high           |                        |                      |                      | committed at edge 23 still   |
|                |                        |                      |                      | performed                    |
+----------------+------------------------+----------------------+----------------------+------------------------------+
| ``test_mode``  | reset sources other    | not specified        | not specified        | not specified                |
| = 1            | than ``rst_n``         |                      |                      |                              |
|                | disabled               |                      |                      |                              |
+----------------+------------------------+----------------------+----------------------+------------------------------+

The coding path is the async FIFO on both sides, the lane feed, the lanes apart from their BIST
engines, the byte FIFOs and the byte output.

``rst_n`` is asserted asynchronously. Its release is synchronized separately in ``core_clk`` and in
``pix_clk``, so both clocks must run for the chip to leave reset. It resets the write holding
register and stops a running BIST. SPI writes are ignored and reads return 0 while ``rst_n`` is low. A frame
may start as soon as ``rst_n`` is high, because the register logic leaves reset a few core cycles
after the release, long before edge 7.

A write of 1 to ``SOFT_RESET`` loses the page in progress and every byte in flight. ``pix_ready`` is
cleared on a rising edge of ``pix_clk`` a few cycles after the write, and transfers accepted before it
falls are discarded. A byte waiting in the output register is discarded, even under ``bo_stall``.
Registers, including ``STATUS``, ``EVENT``, ``STALL`` and ``PERF``, keep their values. A write of 0 releases
the path. ``pix_ready`` rises only after both sides of the async FIFO have left reset, and a
transfer at the first edge with ``pix_ready`` at 1 is accepted. After any reset of the coding path the lanes clear
their state macros (256 cycles) before the first page starts, and pixels sent in the meantime are
buffered.

``spi_csn`` high resets the bit counter and the shift register only. A write that has reached edge 23
is always performed, however soon ``spi_csn`` rises.

With ``test_mode`` at 1, only ``rst_n`` resets anything. Neither ``SOFT_RESET``, nor BIST, nor
``spi_csn`` resets any flip-flop, so the scan chains shift through the reset logic.

10. Requests that meet
======================

The table gives the outcome wherever two requests can meet on one register, port or resource, or
states that their order is free.

+------+--------------------------------------------+------------------------------------------------------------------+
| No.  | Requests                                   | Outcome                                                          |
+======+============================================+==================================================================+
| 1    | an SPI write of 1 to a ``STATUS`` bit, to  | The bit ends 1, because the hardware set wins. In different      |
|      | ``EVENT.PAGE_TAKEN`` or to                 | cycles the later action wins, so a host clears only the bits it  |
|      | ``STALL.CODER_STALL`` and a hardware set   | has read as 1.                                                   |
|      | of the same bit in one core cycle          |                                                                  |
+------+--------------------------------------------+------------------------------------------------------------------+
| 2    | a BIST start while a page is being coded   | Refused unless the coding path is idle or ``SOFT_RESET`` is 1.   |
|      | or bytes remain in the coding path         | ``BIST_REFUSED`` is set and coding goes on unchanged.            |
+------+--------------------------------------------+------------------------------------------------------------------+
| 3    | a BIST start while a BIST runs             | Refused. ``BIST_REFUSED`` is set and the running BIST goes on    |
|      |                                            | unchanged, with its result still to come.                        |
+------+--------------------------------------------+------------------------------------------------------------------+
| 4    | a soft reset while a BIST runs, or its     | The BIST completes and updates its result. The coding path stays |
|      | release                                    | in reset until the BIST has released BIST_EN and ``SOFT_RESET``  |
|      |                                            | is 0.                                                            |
+------+--------------------------------------------+------------------------------------------------------------------+
| 5    | a soft reset while a byte waits in the     | The byte is discarded and ``bo_valid`` is 0 from the next        |
|      | output register                            | ``byte_clk`` edge, even under ``bo_stall``. A byte that has      |
|      |                                            | transferred is never repeated.                                   |
+------+--------------------------------------------+------------------------------------------------------------------+
| 6    | a soft reset during pixel transfers        | The page in progress is lost. Transfers accepted before          |
|      |                                            | ``pix_ready`` falls are discarded.                               |
+------+--------------------------------------------+------------------------------------------------------------------+
| 7    | a new page while a lane is still coding or | The page start is accepted into the incoming buffer as far as    |
|      | flushing the previous segment              | ``pix_ready`` allows. Coding waits until every lane has flushed  |
|      |                                            | and cleared (specification, section 7.2).                        |
+------+--------------------------------------------+------------------------------------------------------------------+
| 8    | a write to ``WIDTH`` or ``HEIGHT`` during  | It affects only pages whose start reaches the lane feed after    |
|      | a page                                     | the write completes. A write that completes in the cycle of the  |
|      |                                            | capture applies to the next page.                                |
+------+--------------------------------------------+------------------------------------------------------------------+
| 9    | bytes of both lanes waiting at the output  | Taken in turn, one byte at a time. The order within a lane is    |
|      |                                            | kept, and the interleaving between lanes is otherwise free.      |
+------+--------------------------------------------+------------------------------------------------------------------+
| 10   | an SPI read following a write              | The read returns the written value. The write completes a few    |
|      |                                            | core cycles after edge 23, while the read value is taken after   |
|      |                                            | edge 7 of the next frame, at least 280 ns later.                 |
+------+--------------------------------------------+------------------------------------------------------------------+
| 11   | an SPI read of a register that hardware    | The read returns the value of the core cycle in which it is      |
|      | updates                                    | taken, and the order is free. ``PERF_LO`` and ``PERF_HI`` are    |
|      |                                            | read in two frames and must both be read after ``PAGE_DONE`` and |
|      |                                            | before the next page finishes.                                   |
+------+--------------------------------------------+------------------------------------------------------------------+
| 12   | a framing error during a page              | ``FRAME_ERR`` is set and the page goes on by count (section      |
|      |                                            | 2.3). Its segments are produced as usual but do not represent    |
|      |                                            | the intended page. The host can discard them with a soft reset.  |
+------+--------------------------------------------+------------------------------------------------------------------+
| 13   | ``bo_stall`` rising while a byte is shown  | The byte is held and transfers at the first rising edge of       |
|      |                                            | ``bo_clk`` with ``bo_stall`` at 0.                               |
+------+--------------------------------------------+------------------------------------------------------------------+
| 14   | an SPI write to ``STALL_EN`` and a coder   | The stall is recorded, or not, by the value that ``STALL_EN``    |
|      | stall in one core cycle                    | held in that cycle. The written value applies from the next      |
|      |                                            | cycle.                                                           |
+------+--------------------------------------------+------------------------------------------------------------------+
| 15   | ``rst_n`` with any other request           | ``rst_n`` wins.                                                  |
+------+--------------------------------------------+------------------------------------------------------------------+
