=========================
Lingen-JBE design review
=========================

1. Review
=========

The plan was reviewed before any design work, independently of its authors and with only the
requirements and the plan to hand. The review worked concrete cases through the plan step by step.
It checked area and pin counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans and the design's own hazards, and it recomputed the budgets from the kit's
data. Only faults that a failing case could show were reported.

The first review found ten faults (R1 to R10). Nine were fixed in the plan and one was accepted in
part. A second review of the corrected plan found six more (S1 to S6), and all six were fixed. The
review also recomputed and found sound the pad count of 51 with 17 pads on the east side, the fit of
the macro spine and the SRAM pin edges, the forwarding depth of three decisions, the limit of two
bytes per decision, the async FIFO depth, the input and output bandwidth, the ``bo_stall`` and SPI
budgets, the insertion-delay estimate and the first power estimate for the virus.

2. Findings
===========

The findings are listed below with the test or run that covers each. Bench runs are named by their
plusarg (``test=NAME``). Results are kept with the runs.

+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| No.  | Failing case                           | Severity | Fix, or reason for none                | Covered by                 |
+======+========================================+==========+========================================+============================+
| R1   | Lane 1 could start only when the whole | serious  | Both lanes start a page on the same    | ``test=workload``, its     |
|      | first row was in, 1,403 core cycles    |          | cycle. A row change costs at most 19   | ``FIGURE                   |
|      | after lane 0, and stayed that far      |          | cycles, and the virus workload is a    | pixels_per_kcycle``        |
|      | behind. The 11-row virus page then     |          | single page.                           | against the goal and the   |
|      | reached at most 1,939 pixels per 1,000 |          |                                        | assertion that both lanes' |
|      | cycles, below the required 1,990.      |          |                                        | first decisions of a page  |
|      |                                        |          |                                        | fall on one cycle          |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| R2   | Decision i on context 4k and decision  | serious  | The new field from S3 is patched into  | ``test=hazards``           |
|      | i+1 on 4k+1 share a state word. S2 of  |          | the next decision's word whenever the  |                            |
|      | i+1 saw the old field of i and wrote   |          | word addresses match, whatever the     |                            |
|      | the whole word one cycle after i, so   |          | field.                                 |                            |
|      | the update of i was lost and the       |          |                                        |                            |
|      | decoder diverged at every run edge in  |          |                                        |                            |
|      | white areas.                           |          |                                        |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| R3   | A carry turns a held byte of 0xFE into | serious  | The held byte, its carry and the 0xFF  | ``test=carry``, with the   |
|      | 0xFF, so the next byte must take 7     |          | test stay inside the S4 loop. S5 only  | counts of carries into     |
|      | bits. The test sat in S5, after S4 had |          | writes the byte FIFO.                  | 0xFE and of 0xFF bytes     |
|      | already taken 8 bits, and every later  |          |                                        | printed                    |
|      | byte of the segment moved by one bit.  |          |                                        |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| R4   | A BIST started over SPI during a page  | serious  | A start is accepted only while the     | ``test=bist``, and the     |
|      | changed BIST_EN next to macro          |          | coding path is idle or in soft reset,  | assertion in the SRAM      |
|      | accesses, which the SRAM datasheet     |          | and is otherwise refused with          | wrappers on the idle       |
|      | forbids, and the March test overwrote  |          | ``BIST_REFUSED``. Every change of      | cycles around BIST_EN      |
|      | the page's states and rows without any |          | BIST_EN has idle cycles around it.     |                            |
|      | error.                                 |          |                                        |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| R5   | A host raised ``spi_csn`` about 20 ns  | moderate | A completed write is loaded at its     | ``test=spi``, with the     |
|      | after the last edge of a write. The    |          | last edge into a holding register with | shortest chip-select hold  |
|      | core needs up to 22 ns to synchronize  |          | a request toggle, which only ``rst_n`` | after a write, a           |
|      | the request, and ``spi_csn`` reset the |          | resets.                                | soft-reset write included, |
|      | frame logic that held the data, so the |          |                                        | and the register read back |
|      | write was lost or landed as zeros.     |          |                                        |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| R6   | In scan shift the soft-reset bit and   | moderate | In test mode every asynchronous reset  | the scan shift simulation  |
|      | the reset synchronizers are scan       |          | comes from the ``rst_n`` pad. The soft | on the final netlist with  |
|      | flip-flops. Shifting a 1 through them  |          | reset reaches the ``pix_clk`` side     | ones and zeros through     |
|      | cleared the lanes, and ``spi_csn``     |          | through a synchronizer.                | every chain, and the       |
|      | high held the SPI flip-flops in reset, |          |                                        | crossings check            |
|      | so the chains did not shift. The soft  |          |                                        |                            |
|      | reset also lacked a ``pix_clk``        |          |                                        |                            |
|      | synchronizer.                          |          |                                        |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| R7   | A page that started while the previous | moderate | Row 0 is compared with zeros.          | ``test=boundary``, and a   |
|      | one was still coding compared its row  |          |                                        | gate-level run of it from  |
|      | 0 with that page's last row, or with   |          |                                        | random SRAM contents       |
|      | unknown SRAM contents after power-up.  |          |                                        |                            |
|      | Two equal non-white rows at a page     |          |                                        |                            |
|      | boundary then coded LTP as 1, and the  |          |                                        |                            |
|      | decoder filled row 0 with white.       |          |                                        |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| R8   | A4 at 300 dpi is 2,480 pixels wide,    | moderate | Any multiple of 4 up to 8,192 is       | ``test=widths``, at widths |
|      | which is not a multiple of 32, and the |          | accepted. Lane 0 takes W0 = min(W, 16  | 2,480 and 2,484            |
|      | plan refused the page.                 |          | x ceil(W/32)) columns, and the lane    |                            |
|      |                                        |          | feed pads the last word of each part   |                            |
|      |                                        |          | with zeros.                            |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| R9   | A byte-FIFO depth chosen to meet the   | moderate | Accepted in part. The requirements     | the trial-synthesis record |
|      | cell count can reach 96 entries. That  |          | allow 16 to 96 entries, so the depth   | with the cell count and    |
|      | adds about 107,000 um2 and leaves      |          | is still set nearest the planned       | area at the chosen depth,  |
|      | about 40 um per side between a 1.28 mm |          | count, never below the depth the       | and the floorplan check of |
|      | core and the pad ring.                 |          | function needs, and the core is sized  | the outline                |
|      |                                        |          | after the depth is set.                |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| R10  | The interval-loop budget left out OCV  | minor    | The budgets were recomputed, the       | the placed and routed      |
|      | (6.08 ns, not 6.4 ns), the             |          | code-register loop was added, and the  | timing reports at the slow |
|      | ``pix_ready`` sum was 4.52 ns rather   |          | 16 mA pad was named for ``pix_ready``. | corner for these paths     |
|      | than 4.57 ns, the SRAM read budgets    |          |                                        |                            |
|      | used a setup of 0.15 ns where the scan |          |                                        |                            |
|      | flip-flop needs 0.32 ns, and no pad    |          |                                        |                            |
|      | strength was named for ``pix_ready``.  |          |                                        |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| S1   | The 256-cycle state clear does not fit | serious  | A page starts only when every active   | ``test=boundary``,         |
|      | in the wait before a page starts. Two  |          | lane has its first row, has flushed    | ``test=widths``            |
|      | 8,192-wide pages sent back to back     |          | the previous segment and has finished  |                            |
|      | leave no wait, and a 256-wide page has |          | a 256-cycle clear begun after that     |                            |
|      | its first row in after about 88        |          | flush.                                 |                            |
|      | cycles.                                |          |                                        |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| S2   | A BIST accepted while pixels still     | serious  | From an accepted start until BIST_EN   | ``test=bist``              |
|      | arrive lets the pixel port take pixels |          | is released, the coding path is held   |                            |
|      | that are then lost, because BIST owns  |          | in reset with ``pix_ready`` low. A     |                            |
|      | the row buffers.                       |          | start is accepted only with the async  |                            |
|      |                                        |          | FIFO empty.                            |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| S3   | The soft reset cleared ``pix_ready``   | moderate | Both assertion and release of the soft | ``test=resets``, and the   |
|      | asynchronously to ``pix_clk``, so the  |          | reset are synchronized to ``pix_clk``, | crossings check            |
|      | output could change inside the host's  |          | and ``pix_ready`` is cleared before    |                            |
|      | setup window and a transfer could be   |          | the write side is reset.               |                            |
|      | lost or taken twice.                   |          |                                        |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| S4   | The plan did not say what becomes of   | moderate | A byte transfers at a ``bo_clk`` edge  | ``test=stall``             |
|      | the byte shown when ``bo_stall``       |          | with ``bo_valid`` at 1 and             |                            |
|      | rises, so a byte could be lost or sent |          | ``bo_stall`` at 0, and ``bo_stall`` is |                            |
|      | twice.                                 |          | the hold enable of the output          |                            |
|      |                                        |          | registers.                             |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| S5   | W and H had no capture point. With one | moderate | W and H are captured for each page     | ``test=boundary``          |
|      | page coding and the next arriving, a   |          | when its page start reaches the lane   |                            |
|      | register write could change the page   |          | feed.                                  |                            |
|      | in progress.                           |          |                                        |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| S6   | At widths 4 to 16 lane 1 has no        | serious  | Lane 1 is inactive for W of 16 or      | ``test=widths``            |
|      | columns. It never completes a first    |          | less. It is left out of the start      |                            |
|      | row, and the page start, which waited  |          | condition and sends no segment.        |                            |
|      | for both lanes, hangs.                 |          |                                        |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
