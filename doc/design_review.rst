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
|      | the row buffers.                       |          | start is decided with ``pix_ready``    |                            |
|      |                                        |          | held low once every accepted transfer  |                            |
|      |                                        |          | has reached the async FIFO, and is     |                            |
|      |                                        |          | accepted only with the FIFO empty      |                            |
|      |                                        |          | (release 2.2, section 9).              |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| S3   | The soft reset cleared ``pix_ready``   | moderate | Both assertion and release of the soft | ``test=resets``, and the   |
|      | asynchronously to ``pix_clk``, so the  |          | reset are synchronized to ``pix_clk``, | crossings check            |
|      | output could change inside the host's  |          | and ``pix_ready`` is cleared before    |                            |
|      | setup window and a transfer could be   |          | the write side is reset.               |                            |
|      | lost or taken twice.                   |          |                                        |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| S4   | The plan did not say what becomes of   | moderate | A byte transfers at a ``bo_clk`` edge  | ``test=stall``             |
|      | the byte shown when ``bo_stall``       |          | with ``bo_valid`` at 1 and             |                            |
|      | rises, so a byte could be lost or sent |          | ``bo_stall`` at 0. At an edge with     |                            |
|      | twice.                                 |          | ``bo_stall`` at 1 the outputs keep     |                            |
|      |                                        |          | their values while ``bo_valid`` is 1,  |                            |
|      |                                        |          | and an empty output register can take  |                            |
|      |                                        |          | the next byte.                         |                            |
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

3. Implementation findings
==========================

The layout runs after the RTL freeze were read against the plan in the same way. Each finding
below names its failing case, its fix and the run that shows the fix. The runs are recorded in
``runs/closure.rst`` unless another record is named.

+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| No.  | Failing case                           | Severity | Fix, or reason for none                | Covered by                 |
+======+========================================+==========+========================================+============================+
| I1   | The clock balance padded every gated   | moderate | The balance target is the latest       | Own checks                 |
|      | and SRAM branch to the latest arrival  |          | ``core_clk`` register alone. Leaf      | ``clock_report.tcl`` and   |
|      | of ``core_clk`` and ``byte_clk``       |          | trees use ``sg13g2_buf_4`` and         | ``clock_skew.tcl``, runs   |
|      | together. With both corners loaded the |          | ``sg13g2_buf_8`` (core clock buffer    | ``c3`` and ``e3``          |
|      | divided clock read about 1 ns late.    |          | area 46,022 to 26,532 um2). Delay      |                            |
|      | The tree builder used its largest      |          | chains run from a branch root towards  |                            |
|      | buffer at every level, 1,025 cells.    |          | its driver instead of piling at a pin. |                            |
|      |                                        |          | The gated branches still take 1,181    |                            |
|      |                                        |          | delay buffers in ``rel5`` (open).      |                            |
|      |                                        |          | Hanging the gate taps later moved the  |                            |
|      |                                        |          | target with them (``k1``, ``k2``).     |                            |
|      |                                        |          | Delay cells (``k4``, off by default)   |                            |
|      |                                        |          | take 698 cells for the same balance.   |                            |
|      |                                        |          | The tree through the gates of release  |                            |
|      |                                        |          | 1.1 takes 55 padding cells (``rel7``). |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| I2   | The channel north of the spine held    | serious  | The 50% partial blockage kept both     | ``flow/check_density.py``  |
|      | under 1% free rows, so legalization    |          | placers out of the spine channels      | in ``make fpcheck``; runs  |
|      | moved repaired cells up to 446 um and  |          | altogether. Every third row there is   | ``c3``, ``e3``             |
|      | made the long nets that missed setup.  |          | blocked instead. Scan enables join     |                            |
|      |                                        |          | ``scan_en`` at the floorplan, and the  |                            |
|      |                                        |          | SRAMs' tie cells go to their pins.     |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| I3   | The flow's figures were not those that | serious  | Global routing reports after its last  | ``flow/grt_report.tcl``,   |
|      | sign-off sees: global routing reported |          | legalization. Estimates, the repair    | ``make timing``, runs      |
|      | before legalizing its repair, and      |          | stage and ``checks/routed_timing.tcl`` | ``c3e``, ``e3``            |
|      | sign-off reads the slow corner with    |          | take each corner's capacitance         |                            |
|      | 12% more wire capacitance (1.2 ns on   |          | (``flow/set_rc.tcl``).                 |                            |
|      | ``c3e``'s worst path).                 |          |                                        |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| I4   | Recovery missed by 3.157 ns (4.691 ns  | serious  | With the moves of I2 gone the reset    | sign-off ``slack``         |
|      | in scan shift) on reset nets that      |          | repair buffers stay beside their       | (recovery) in every mode   |
|      | legalization had stretched.            |          | loads: recovery +1.396 ns at global    |                            |
|      |                                        |          | routing in ``e3``.                     |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| I5   | Exceptions covered 9,417 of 41,804     | minor    | Counted per mode by                    | ``checks/exceptions.tcl``, |
|      | endpoints without a count per          |          | ``checks/exceptions.tcl``. None covers |                            |
|      | exception.                             |          | a same-clock path in a sign-off mode.  | ``constraints/exceptions`` |
|      |                                        |          | Scan shift now keeps hold on the       | ``.rst``                   |
|      |                                        |          | lockup-latch hops between clocks.      |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| I6   | The flow leaves hold between           | moderate | Timed with sign-off's parasitics on    | ``constraints/exceptions`` |
|      | ``core_clk`` and ``byte_clk`` and at   |          | ``c3f`` these paths meet (0.170 and    | ``.rst``, sign-off         |
|      | the byte outputs to sign-off alone.    |          | 0.045 ns at the fast corner). A repair |                            |
|      |                                        |          | session with the fast corner alone was |                            |
|      |                                        |          | built for release 1.1 (P4).            |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| I7   | The repair stage wrote its database    | moderate | The write comes first. The stage stays | ``runs/post_route_repair`` |
|      | after extraction had dropped the       |          | off by default and was not rerun.      | ``.rst``                   |
|      | router's patches (9,726 markers).      |          |                                        |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| I8   | ``test_mode`` is a constant under case | minor    | A buffer beside the pad's column and a | sign-off ``electrical``    |
|      | analysis, so repair left 16 loads      |          | repair with the case lifted, in        |                            |
|      | across the core on the pad (1.265 ns). |          | ``flow/place_repair.tcl``.             |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| I9   | One antenna round after routing left   | moderate | Three rounds after detailed routing.   | sign-off ``antenna``       |
|      | 15 nets over the ratio.                |          |                                        |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| I10  | The bench never ran BIST against a     | moderate | ``test=bist_faults`` forces stuck-at   | ``runs/bist_faults.rst``   |
|      | faulty memory.                         |          | and coupling faults into the bench's   |                            |
|      |                                        |          | SRAM models of each lane and macro.    |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| I11  | With the byte path gated the gate-level| serious  | The byte FIFO's read side registers    | ``runs/gate_simulation``   |
|      | bench failed: the read side used the   |          | the write pointer on ``byte_clk``. The | ``.rst``                   |
|      | ``core_clk`` write pointer across the  |          | byte path is gated again (16.4 to      |                            |
|      | shared edge, which plain flops and     |          | 2.7 mW at the virus load).             |                            |
|      | clock-gate latches took differently.   |          |                                        |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| I12  | The command's clock skew (2.517 ns)    | minor    | It is the divider flip-flop against a  | ``runs/clock_skew.rst``    |
|      | and the project's (0.346 ns) differed. |          | lockup latch's falling edge, no timed  |                            |
|      |                                        |          | path.                                  |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| I13  | The top-layer row rested on no list.   | minor    | ``checks/top_layer_shapes.py`` lists   | ``runs/top_layer_shapes``  |
|      |                                        |          | every shape above Metal5 per net.      | ``.rst``                   |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| I14  | The SRAM enables were not held off in  | serious  | MEN and BIST_MEN are gated with        | ``runs/scan_test.rst``,    |
|      | test mode, as the plan requires. The   |          | ``test_mode`` in both macro wrappers,  | sign-off ``bench``,        |
|      | row store drove ``men`` from scan      |          | and ``test_mode`` reaches them through | ``gatesim``, ``rtl``       |
|      | flops, so shift and capture wrote the  |          | the lanes (RTL ``63355aa``).           | (``rel5p``)                |
|      | row buffers.                           |          |                                        |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| I15  | Placement repair buffered the          | moderate | ``flow/place_repair.tcl`` removes the  | ``runs/scan_test.rst``     |
|      | 4,790-pin scan enable as chains, up to |          | chains and builds a tree by location,  | (``rel5``)                 |
|      | 55 buffers deep. At the slow corner it |          | eight loads a buffer, six levels. The  |                            |
|      | reached its last flops 21.4 ns after   |          | worst arrival is 2.5 ns in ``rel5``.   |                            |
|      | the pad (``r4e``), so capture failed.  |          |                                        |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| I16  | The scan bench changed ``scan_en`` a   | moderate | ``scan_en`` changes in a tester cycle  | ``runs/scan_test.rst``,    |
|      | quarter period before the capture      |          | without clock pulses, as a static pin. | hand-off note, 4.1         |
|      | edge, which the specification does not |          | The hand-off note states the rule for  |                            |
|      | time.                                  |          | the tester.                            |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| I17  | The command counted the ports' pins    | minor    | The signal ports are drawn on the pad  | sign-off ``routing``,      |
|      | over the bond pads on TopMetal2        |          | cells' Metal5 pad pin                  | ``lvs`` (``rel5p``)        |
|      | against the Metal5 top layer.          |          | (``flow/port_pins.tcl``).              |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+
| I18  | The pixel port registers take the      | minor    | Listed as registers clocked apart for  | sign-off ``clocks``        |
|      | first ``pix_clk`` buffer by design,    |          | pin timing (``[[timing.offset]]``);    |                            |
|      | 0.5 ns ahead of the pixel tree, and    |          | their paths are timed at the pins.     |                            |
|      | failed the port skew bound by 4 ps.    |          |                                        |                            |
+------+----------------------------------------+----------+----------------------------------------+----------------------------+

4. Findings of release 1.1
==========================

The plan of release 1.1 (the clock tree built through the gates, the byte clock's skew, clock
power, a repair stage that repeats, room after the tree, the holds that the flow cuts) was read
against the released design before the work started, and five faults were found in it (P1 to P5).
The runs that built it found six more (I19 to I24). Each is listed below with its fix and the run
that covers it. The runs are recorded in ``runs/clock_rework.rst``.

+------+--------------------------------------+----------+--------------------------------------+------------------------------------+
| No.  | Failing case                         | Severity | Fix, or reason for none              | Covered by                         |
+======+======================================+==========+======================================+====================================+
| P1   | Leaf clusters over eight, or a byte  | serious  | Each gate's output net stays a clock | ``checks/clock_report.tcl``,       |
|      | FIFO entry gate (sg13g2_slgcp_1,     |          | net of the tree builder, with sink   | largest clock fanout 8 (``t1``);   |
|      | nine flops) driving its flops        |          | clusters of eight, so every entry    | sign-off ``electrical`` and        |
|      | directly, break the fanout limit of  |          | gate drives its flops through leaf   | ``clocks`` (``rel7``)              |
|      | eight that sign-off applies to clock |          | buffers. The gates' inputs are hung  |                                    |
|      | nets, and the gate's output slew     |          | in the tree by                       |                                    |
|      | nears the 150 ps clock-pin bound.    |          | ``flow/clock_balance.tcl``, at most  |                                    |
|      |                                      |          | eight loads a net, antenna diodes    |                                    |
|      |                                      |          | aside.                               |                                    |
+------+--------------------------------------+----------+--------------------------------------+------------------------------------+
| P2   | A repair loop that counts every pin  | serious  | ``flow/eco.tcl`` leaves out the pins | Repair stage of ``rel7``; failing  |
|      | over a Liberty limit never ends,     |          | that sign-off lists under            | input ``ecotest``                  |
|      | because the 15 output pad pins at    |          | ``[[timing.macro_pin]]`` and the     |                                    |
|      | the 5 pF board load are over in      |          | antenna diodes that it leaves out of |                                    |
|      | every round.                         |          | fanout.                              |                                    |
+------+--------------------------------------+----------+--------------------------------------+------------------------------------+
| P3   | A stage that writes nothing on a     | serious  | ``flow/eco_rounds.sh`` fails by      | Failing input ``ecotest``;         |
|      | miss stops the release before the    |          | default and writes ``eco.odb`` under | ``rel7`` (no override); the        |
|      | final report, while a stage that     |          | a temporary name only when nothing   | override on the same input         |
|      | writes anyway passes a miss on.      |          | is over. ``ECO_ACCEPT`` names a      | (``ecotest2``)                     |
|      |                                      |          | reason, carries the best round on    |                                    |
|      |                                      |          | and records it in                    |                                    |
|      |                                      |          | ``eco_accept.txt``.                  |                                    |
+------+--------------------------------------+----------+--------------------------------------+------------------------------------+
| P4   | The flow cuts hold between           | serious  | ``flow/hold_fast.tcl`` times the cut | Tree stage of ``t1`` and ``rel7``  |
|      | ``core_clk`` and ``byte_clk`` and at |          | holds with the fast corner alone     | (byte outputs -0.045 to +0.058     |
|      | the byte outputs. The tree rework    |          | loaded and repairs them at the tree  | ns); sign-off hold at the fast     |
|      | moves exactly these clocks, and no   |          | stage and in each repair round.      | corner (``rel7``)                  |
|      | stage figure shows it.               |          | Output ports get delay cells before  |                                    |
|      |                                      |          | their pads.                          |                                    |
+------+--------------------------------------+----------+--------------------------------------+------------------------------------+
| P5   | Extending ``make fpcheck`` past      | minor    | ``make fpcheck`` stays at placement. | CI at each landing; ``make         |
|      | placement pulls the tree and routing |          | The tree and global-route bounds are | checks`` of ``rel7``               |
|      | into CI.                             |          | held in ``make checks``.             |                                    |
+------+--------------------------------------+----------+--------------------------------------+------------------------------------+
| I19  | The resizer left hold misses at      | moderate | ``flow/hold_fast.tcl`` puts          | Tree stage of ``t1`` and ``rel7``  |
|      | output ports in place (``bo_valid``  |          | ``sg13g2_dlygate4sd1_1`` cells       |                                    |
|      | -0.045 ns at the fast corner after   |          | before the pad of each port still    |                                    |
|      | the tree of ``t1``), inserting its   |          | under the margin. The byte outputs   |                                    |
|      | buffers elsewhere.                   |          | keep over 4 ns of setup.             |                                    |
+------+--------------------------------------+----------+--------------------------------------+------------------------------------+
| I20  | A buffer on a net across a macro     | minor    | ``flow/scan_chains.tcl`` finds the   | Tree stage of ``t1``;              |
|      | broke scan stitching: the test mux   |          | mux back through buffers.            | ``checks/scan_shift.sh``           |
|      | in front of ``bo_data[7]`` was no    |          |                                      | (``rel7``)                         |
|      | longer the pad's driver.             |          |                                      |                                    |
+------+--------------------------------------+----------+--------------------------------------+------------------------------------+
| I21  | Antenna diodes counted as loads in   | serious  | Fanout is counted without            | Repair stage of ``rel7``           |
|      | the repair stage's fanout            |          | ``sg13g2_antenna*`` loads. The       |                                    |
|      | (``clk_lane_east_buf`` drove six     |          | placed database still shows 254 gate |                                    |
|      | buffers and four diodes after        |          | outputs over the limit.              |                                    |
|      | routing), which sign-off does not    |          |                                      |                                    |
|      | count. Every round would have        |          |                                      |                                    |
|      | failed.                              |          |                                      |                                    |
+------+--------------------------------------+----------+--------------------------------------+------------------------------------+
| I22  | The repair stage's fast hold session | serious  | ``HOLD_EXTRACTED=1`` (``3525346``,   | Trials ``hx1`` and ``hx2`` on      |
|      | judged placement estimates, which    |          | on from ``rel10``): the session reads| ``rel7``'s and ``rel8``'s routed   |
|      | overstate long nets' delay (2.07     |          | the extraction of the round's routed | databases (``runs/margins.rst``,   |
|      | ohm/um against 0.63 to 0.68 on       |          | input over the estimates, so that    | section 5); run ``rel9``           |
|      | Metal4 and Metal5), and so read SRAM |          | only nets that the round changed     | (``runs/release.rst``, section 10) |
|      | inputs' hold 0.05 to over 0.2 ns too |          | keep estimates. Release 1.1          |                                    |
|      | high. ``rel8``'s round 1 ended at    |          | (``rel8``) is built without it and   |                                    |
|      | -0.008 ns (lane 1 row buffer         |          | passed in its second round at        |                                    |
|      | address), which the next round's     |          | +0.010 ns.                           |                                    |
|      | session read as over its margin.     |          |                                      |                                    |
+------+--------------------------------------+----------+--------------------------------------+------------------------------------+
| I23  | The tree stage's fanout split put    | moderate | ``pix_ready``'s register hangs on    | Global routing (``pix_clk`` setup  |
|      | ``pix_ready``'s register behind a    |          | the first ``pix_clk`` buffer's net;  | -0.033 ns, ``rel7`` -0.159 ns) and |
|      | second ``sg13g2_buf_16`` with the    |          | the eight capture registers take a   | sign-off of ``rel8`` (+0.125 ns,   |
|      | capture registers (ten loads on the  |          | buffer of their own (``db1d88d``).   | ``rel7`` +0.004 ns)                |
|      | first buffer's net), 0.137 ns later  |          |                                      |                                    |
|      | at the slow corner, and its output   |          |                                      |                                    |
|      | closed setup with 4 ps in ``rel7``.  |          |                                      |                                    |
+------+--------------------------------------+----------+--------------------------------------+------------------------------------+
| I24  | The global placer misreads a turned  | serious  | Option ``MACRO_PIN_CELLS=1``         | Global placement trials ``probe``  |
|      | macro's pin positions: read          |          | (``flow/macro_fence.tcl``, on by     | and ``pin``, placement to global   |
|      | registers held only by a state       |          | default from run ``rel10``) places   | routing in ``fence1`` to ``fence4``|
|      | macro's output pin came to rest      |          | the cells on the state macros' pins  | (``runs/macro_fence.rst``);        |
|      | about 290 um east of it. Lane 0's    |          | beside the pins, fixed for global    | ``make bist-compare``, which fails |
|      | read and write registers and BIST    |          | placement, with every third row      | on ``rel8``; run ``rel10``.        |
|      | compare stood across the spine,      |          | beside them reserved for the tree    |                                    |
|      | 316 um from lane 0's pins; lane      |          | stage's hold cells, which the        |                                    |
|      | 1's about 280 um from its pins.      |          | macros' 0.35 ns input hold time      |                                    |
|      |                                      |          | needs once the wires are short.      |                                    |
+------+--------------------------------------+----------+--------------------------------------+------------------------------------+

5. Findings of release 1.2
==========================

The plan of release 1.2 (the page-start event, added as an ECO on the layout of release 1.1) was
read against the requirements, the released design and the ECO notes of the sign-off command before
the work started. Eight faults were found in it (Q1 to Q8), and the plan was changed for each. They
are listed below with the test or run that covers each.

+------+--------------------------------------+----------+--------------------------------------+------------------------------------+
| No.  | Failing case                         | Severity | Fix, or reason for none              | Covered by                         |
+======+======================================+==========+======================================+====================================+
| Q1   | As first planned, the event sat in   | serious  | The event moves to a register pair   | The ten release 1.1 runs on the    |
|      | ``STATUS[5]`` and its enable in      |          | of its own, ``EVENT`` (0x0A) and     | patched copy; ``test=page_taken``  |
|      | ``IRQ_EN[4]``. ``test=spi`` then     |          | ``EVENT_EN`` (0x0B, reset 0), so no  |                                    |
|      | writes 0xFFF0 to ``IRQ_EN`` and      |          | bit of a release 1.1 register        |                                    |
|      | reads back 0x0010 against 0x0000,    |          | changes. The bench patch changes an  |                                    |
|      | and ``test=resets`` reads ``STATUS`` |          | expectation only where the           |                                    |
|      | as 0x0022 after a page against       |          | specification changed it, each with  |                                    |
|      | 0x0002. A host written for release   |          | its reason.                          |                                    |
|      | 1.1 that writes 0xFFFF to            |          |                                      |                                    |
|      | ``IRQ_EN``, which is legal since     |          |                                      |                                    |
|      | unlisted bits ignore writes, gets    |          |                                      |                                    |
|      | ``irq`` at every page start and      |          |                                      |                                    |
|      | never clears it.                     |          |                                      |                                    |
+------+--------------------------------------+----------+--------------------------------------+------------------------------------+
| Q2   | Copying the fan-in cones of the      | serious  | The netlist change is built by       | ``[frozen]`` in the ECO's          |
|      | changed registers leaves the old     |          | addition only, with one OR term in   | sign-off; its ``cells_removed``    |
|      | ``irq`` and read-mux gates without   |          | front of each changed D pin. Cells   | and ``cells_moved`` figures        |
|      | loads. Sweeping them removes cells   |          | of release 1.1 are don't-touch       |                                    |
|      | of release 1.1, which the            |          | during the ECO's repair, and the     |                                    |
|      | ``[frozen]`` placement check fails,  |          | ECO's goals bound cells removed and  |                                    |
|      | and a repair that upsizes a cell on  |          | cells moved at 0.                    |                                    |
|      | a locked site moves it.              |          |                                      |                                    |
+------+--------------------------------------+----------+--------------------------------------+------------------------------------+
| Q3   | On ``DRT-1010`` the plan fell back   | serious  | A scratch session from the DEF holds | The ECO's ``nets_rerouted`` and    |
|      | to routing every net again with      |          | every unchanged net as special       | ``cells_added`` figures; the       |
|      | every cell locked, which cannot meet |          | wiring, routes only the new and      | margin check                       |
|      | the ECO's bounds. The local repair's |          | changed nets and splices their       | (``checks/margins.py``)            |
|      | way round ``DRT-1010`` alone         |          | wiring into the patched DEF. The     |                                    |
|      | reroutes about 600 SRAM and pad      |          | bounds then hold in every case. A    |                                    |
|      | nets, and full reroutes of this      |          | full reroute is a change of the plan |                                    |
|      | design needed 39 to 170 antenna      |          | and gets its own review.             |                                    |
|      | diodes, so ``nets_rerouted`` and     |          |                                      |                                    |
|      | ``cells_added`` both fail, and       |          |                                      |                                    |
|      | moving every wire puts the margins   |          |                                      |                                    |
|      | of each path group at risk.          |          |                                      |                                    |
+------+--------------------------------------+----------+--------------------------------------+------------------------------------+
| Q4   | ``IRQ_EN[4]`` enabling ``STATUS[5]`` | minor    | Resolved by Q1. ``EVENT_EN`` enables | ``test=page_taken``                |
|      | breaks the bit-for-bit rule of the   |          | ``EVENT`` bit for bit.               |                                    |
|      | interrupt, so a driver that takes    |          |                                      |                                    |
|      | ``STATUS & IRQ_EN`` as the cause of  |          |                                      |                                    |
|      | ``irq`` finds none.                  |          |                                      |                                    |
+------+--------------------------------------+----------+--------------------------------------+------------------------------------+
| Q5   | A page start that is dropped, or one | minor    | The host waits for ``PAGE_TAKEN`` or | ``test=page_taken``, its dropped   |
|      | inside an incoming page, sets only   |          | ``FRAME_ERR``.                       | page start                         |
|      | ``FRAME_ERR``, so a host that waits  |          |                                      |                                    |
|      | for ``PAGE_TAKEN`` alone waits       |          |                                      |                                    |
|      | forever.                             |          |                                      |                                    |
+------+--------------------------------------+----------+--------------------------------------+------------------------------------+
| Q6   | Two pages sent back to back while    | minor    | The next page start is held until    | ``test=page_taken``                |
|      | the host writes W and H on the       |          | the host has written. The bench      |                                    |
|      | interrupt, which takes about 3 us    |          | holds the second page's start until  |                                    |
|      | over SPI, let a short first page's   |          | then, and one of its pages has eight |                                    |
|      | successor start with the old size.   |          | transfers or fewer.                  |                                    |
+------+--------------------------------------+----------+--------------------------------------+------------------------------------+
| Q7   | The margins of each path group and   | minor    | A script of the project compares     | ``checks/margins.py`` in ``make    |
|      | of the new paths have no sign-off    |          | each path group with the figures     | checks``, seen to fail on a bad    |
|      | figure, so they cannot be goals of   |          | recorded for ``rel10`` and lists a   | input (``runs/margin_check.rst``)  |
|      | the ECO's configuration.             |          | miss under a key without a colon.    |                                    |
+------+--------------------------------------+----------+--------------------------------------+------------------------------------+
| Q8   | Keeping the specification's change   | minor    | The documents are changed directly.  | The interface specification and    |
|      | only as a patch on a build copy      |          | Only the RTL, the bench and the flow | the hand-off note of release 1.2   |
|      | leaves the documents describing      |          | scripts of release 1.1 stay frozen.  |                                    |
|      | release 1.1 while release 1.2 is     |          |                                      |                                    |
|      | handed off.                          |          |                                      |                                    |
+------+--------------------------------------+----------+--------------------------------------+------------------------------------+

The review also found sound that the lane feed's taken page start leaves out the three drop cases
and a page start inside a page, that a set wins over a clear in the register file, that the event
registers are reset by ``rst_n`` alone, that the two new flip-flops stay ungated, since a clock gate
takes at least eight, and that the scan shift simulation's 4,096 cycles cover chains grown
by two.

Faults found while the ECO was built are listed below, each with the run that found it, the fix
and what now covers it (``runs/release.rst``, sections 12 and 13, and the commit messages).

- E1. The splice placed fill from the platform's list, with decap cells, where release 1.1 uses
  plain fill: in attempt ``rel12`` 22,004 decap cells replaced the fill of the whole die, which
  changed the base layers of every row and raised the own IR check from 3.89 to 4.14 mV. Fix: the
  fill list comes from the flow's routing settings, and the splice fails unless every changed fill
  cell lies in a row of a new cell. Covered by the splice's fill check and ``make eco-xor`` (both
  fail on ``rel12``'s database and pass on ``rel13``'s).
- E2. ``filler_placement`` received its cell list as several arguments and placed no fill, with no
  error (development run ``d12``, 2,610 NW.b markers at sign-off DRC). Fix: one argument, and the
  splice fails when no fill is placed. Covered by sign-off's DRC and the splice's count.
- E3. The page-taken term first used the one-hot state bit, which equals the synthesized RTL only
  for reachable state codes, and sign-off's equivalence failed on ``event_page_taken_reg``. Fix:
  the lane feed's inverted ``new_page`` NAND. Covered by sign-off's ``equiv``.
- E4. Synthesis of the patched RTL numbered unnamed registers afresh, so equivalence could not pair
  them. Fix: ``eco/synth_names.py`` gives them release 1.1's names and checks each pair's cell type
  and pins. Covered by sign-off's ``equiv`` and the script's own failure on a mismatch.
- E5. New cells were placed in the rows kept beside the state macros and off the site grid. Fix:
  the held-wire router moves them to reachable free sites on the row's grid outside the hard
  blockages. Covered by the floorplan check's placement legality and sign-off's ``placement``.
- E6. ``make signoff`` ran the sign-off before the ECO's files existed, since its rule stood ahead
  of their list. Fix: the rule follows the list. Covered by the release runs ``rel12`` and
  ``rel13``, which built the ECO before the sign-off.

6. Findings of release 2.0
==========================

The plan of release 2.0 (release 1.2's function built by the whole flow in the same package and
floorplan, with spare cells) was read against the requirements, the released design, its flow
scripts and the sign-off command's ECO notes before the work started. Five serious and five minor
faults were found in it (V1 to V10), and the plan was changed for each. They are listed below with
the fix in the flow and the test or run that covers each. The release run is ``rel14``
(``runs/release.rst``, section 15).

+-------+------------------------------------+----------+------------------------------------------+--------------------------------+
| No.   | Failing case                       | Severity | Fix in the plan and the flow             | Covered by                     |
+=======+====================================+==========+==========================================+================================+
| V1    | The core sized again from 2.0's    | serious  | The layout takes release 1.1's recorded  | ``[frozen]`` outline and pins  |
|       | netlist grows by one site, and     |          | die and core (``flow/outline_rel10.mk``, | of 2.0's sign-off (rel14); the |
|       | every macro and row moves, so      |          | ``OUTLINE_FIXED``) and is not sized      | floorplan check's utilization  |
|       | ``[frozen]`` outline fails.        |          | again.                                   | at the start                   |
+-------+------------------------------------+----------+------------------------------------------+--------------------------------+
| V2    | A cluster admitted after global    | serious  | ``flow/spares.tcl`` places and fixes the | The density check at           |
|       | placement lifts a bin under 80% to |          | clusters before global placement, at bin | placement, after the tree and  |
|       | about 87%, and one at 76% fails    |          | corners so that four bins share each,    | at global routing of rel14,    |
|       | after the tree.                    |          | only where the four bins keep 80% of     | spares counted                 |
|       |                                    |          | their row area, and no bin takes parts   |                                |
|       |                                    |          | of two clusters while other corners      |                                |
|       |                                    |          | serve.                                   |                                |
+-------+------------------------------------+----------+------------------------------------------+--------------------------------+
| V3    | Release 1.1's final database       | serious  | The bound stays at placement, after the  | ``runs/release.rst``, section  |
|       | already holds an 89.9% bin after   |          | tree and at global routing. The final    | 14 (rel14)                     |
|       | repair, so a bound on the final    |          | database's bins over 85% are measured    |                                |
|       | database fails before any spare is |          | and traced to their cells.               |                                |
|       | added.                             |          |                                          |                                |
+-------+------------------------------------+----------+------------------------------------------+--------------------------------+
| V4    | A repair round resizes, legalizes, | serious  | The repair stage keeps its full reroute  | The repair rounds of rel14     |
|       | adds diodes and lays fill across   |          | in each round (``flow/eco_rounds.sh``    |                                |
|       | the die, which held-wire routing   |          | unchanged). Held-wire routing serves     |                                |
|       | and the splice refuse.             |          | metal-only changes only.                 |                                |
+-------+------------------------------------+----------+------------------------------------------+--------------------------------+
| V5    | A new default, spares in the       | serious  | Every 2.0 change sits behind a variable  | ``make rebuild-check`` in      |
|       | placement stage or spare settings  |          | that only the v2 targets set             | rel14                          |
|       | in the shared configuration change |          | (``OUTLINE_FIXED``, ``SPARE_CELLS``,     |                                |
|       | release 1.1's rebuilt netlist and  |          | ``BALANCE_TAP_TARGET``,                  |                                |
|       | DEF.                               |          | ``SPREAD_ALL_CELLS``) or in a script     |                                |
|       |                                    |          | that only they run. The defaults are     |                                |
|       |                                    |          | rel10's.                                 |                                |
+-------+------------------------------------+----------+------------------------------------------+--------------------------------+
| V6    | ``global_connect`` skips           | minor    | ``flow/spares.tcl`` runs                 | The spare check's supplies     |
|       | ``dont_touch`` cells, so spare     |          | ``global_connect`` before it sets the    | item; sign-off grid and LVS    |
|       | gates flagged first keep open      |          | flag, and stops if a spare has an open   | (rel14)                        |
|       | supply pins.                       |          | supply pin.                              |                                |
+-------+------------------------------------+----------+------------------------------------------+--------------------------------+
| V7    | Signal pins are drawn at the final | minor    | The frozen start is release 1.1's final  | ``[frozen]`` pins of rel14     |
|       | stage, so an earlier 1.1 database  |          | database, which ``make signoff`` builds  |                                |
|       | fails ``[frozen]`` pins on all 31  |          | first.                                   |                                |
|       | signal ports.                      |          |                                          |                                |
+-------+------------------------------------+----------+------------------------------------------+--------------------------------+
| V8    | The chain script stitches every    | minor    | ``flow/scan_chains.tcl`` leaves out      | The spare check's scan item;   |
|       | ``sdfrbp``, spares too, and        |          | every ``spare_*`` instance.              | scan shift through the eight   |
|       | rewires their tied scan inputs.    |          |                                          | chains (rel14)                 |
+-------+------------------------------------+----------+------------------------------------------+--------------------------------+
| V9    | A metal-only change cannot add an  | minor    | Each cluster holds two                   | The spare check's mix item;    |
|       | antenna diode, since               |          | ``sg13g2_antennanp``, tied high until    | hand-off note, section 8       |
|       | ``base_layers`` counts it.         |          | used. The hand-off note says to repair   |                                |
|       |                                    |          | an antenna by a layer change first.      |                                |
+-------+------------------------------------+----------+------------------------------------------+--------------------------------+
| V10   | Bench tests for the two survivors  | minor    | 2.0's bench additions go in              | ``make eco-src`` unchanged;    |
|       | added to release 1.2's patch would |          | ``v2/tb.patch``, after 1.2's. Neither    | 2.0's bench runs               |
|       | change what 1.2 holds.             |          | survivor can be seen by sign-off's bench |                                |
|       |                                    |          | (``runs/mutants.rst``, section 4), so    |                                |
|       |                                    |          | 2.0 has none yet.                        |                                |
+-------+------------------------------------+----------+------------------------------------------+--------------------------------+

The trials that built the flow of release 2.0 found six more faults (``runs/release.rst``, section
14). Each is listed with its fix and what now covers it.

- F1. The spare script skipped the flip-flops' ``CLK`` pins, which are clock pins, with the
  signal-input filter, so the 106 spare flip-flops of trial ``v2a`` had no clock and the tree
  stage stopped in ``flow/clock_balance.tcl`` (STA-2204). Fix: ``CLK`` is connected first, and the
  script stops unless every spare clock pin is on ``core_clk``'s pad net. Covered by the script's
  own count and the spare check's ``clock`` item, which failed on ``v2a``'s placement.
- F2. A cluster on a corner where the core's edge cuts a bin to 23 um took 16 points of that bin
  (85.9% at placement in ``v2a``). Fix: a corner takes a cluster only where all four bins keep 80%
  of their row area. Covered by the density check at placement.
- F3. The greedy cover put three clusters side by side in the channel between the north row
  buffers, where the spine channel's points need them, and the bin beside them reached 89.1% after
  the tree (``v2b``). Fix: reach is measured to a cluster's outline, no bin takes parts of two
  clusters while other corners serve, and two sites give way to one where one serves (58, then 48,
  then 42 clusters). Covered by the density check after the tree and the spare check's ``reach``.
- F4. ``flow/clock_balance.tcl`` padded every tap each round in ``v2b`` and ``v2c``: a gate hung
  0.21 ns late inside a tap is left out of the tap's measure, so padding the tap delays its
  registers, which set the target, and the target climbed by the tap step to the round limit
  (``core_clk`` leaves at 4.05 ns, 583 leaf and 807 hold buffers, 14 bins over 85% at global
  routing). Fix: with ``BALANCE_TAP_TARGET=taps`` (release 2.0 only) the taps meet the latest
  ``core_clk`` register below any tap, and the gates and SRAM leaves meet the taps' target.
  Covered by the clock check (insertion and skew) of ``rel14``.
- F5. The first form of that target counted the byte tap's ``byte_clk`` registers, whose latency
  with both corners loaded reads 3.57 ns, and padded 127 tap buffers (``v2d``). Fix: only
  ``core_clk`` registers set it. Covered as F4.
- F6. Hold cells of the global-route stage took bins that a quarter cluster had brought near the
  bound to 90.0% (``v2f``), where the spread moves only the tree's and the repairs' cells. Fix:
  with ``SPREAD_ALL_CELLS=1`` (release 2.0 only) any movable cell leaves a bin still over 84%, by
  at most 20 um. Covered by the density check at global routing, which still misses in ``rel14``
  (89.4%, listed as ``v2_density`` in ``signoff/pending``). Closed in release 2.0.1 (84.6% in
  ``rel15``, section 7), and the row removed.

7. Findings of release 2.0.1
============================

The plan of release 2.0.1 (release 2.0 rebuilt with the causes of its density miss and of its
clock tree's fall removed) was read against the requirements, release 2.0's run records and the
flow scripts before the work started. Five serious faults were found in it (W1 to W5), and the
plan was changed for each. They are listed below with the fix in the flow and the test or run that
covers each. The trials are in ``runs/release.rst``, section 19, and the release run in section 20.

+-------+------------------------------------+----------+------------------------------------------+--------------------------------+
| No.   | Failing case                       | Severity | Fix in the plan and the flow             | Covered by                     |
+=======+====================================+==========+==========================================+================================+
| W1    | Sites chosen from a spare-free     | serious  | The corners are chosen from each 40 um   | The density check at global    |
|       | global placement cannot see the    |          | bin's fill at global routing of trial    | routing of the release run;    |
|       | bins that fill at global routing:  |          | t1, release 2.0.1's flow without spares  | the list's header and the      |
|       | rel14's bin at x 520, y 1,280 um   |          | (runs/spare_fill.csv, written by         | generator's log                |
|       | stood at 82.7% after the tree and  |          | flow/check_density.py --table). A corner | (runs/release.rst, section 19) |
|       | 89.4% there, with 202 um2 of hold  |          | whose bins would pass 85% with the parts |                                |
|       | cells.                             |          | of every chosen cluster is left out,     |                                |
|       |                                    |          | unless no other corner reaches a row     |                                |
|       |                                    |          | point; tiers at 80%, 82.5% and 85% serve |                                |
|       |                                    |          | in turn (flow/spares.tcl with            |                                |
|       |                                    |          | SPARE_FILL).                             |                                |
+-------+------------------------------------+----------+------------------------------------------+--------------------------------+
| W2    | A choice made in every build ties  | serious  | flow/spare_sites.tcl chose the corners   | checks/spare_sites.py in CI    |
|       | the clusters to the thread count,  |          | once; flow/spare_sites.txt is committed  | (make v2-sites after make      |
|       | so CI's eight-thread placement and |          | with the trial named in its header, and  | v2-place) and in make          |
|       | a later ECO see other clusters     |          | flow/spares.tcl reads it (SPARE_SITES,   | v2-checks on the final         |
|       | than the release.                  |          | given by the v2 targets only).           | database; it fails on rel14's  |
|       |                                    |          |                                          | placement, whose clusters the  |
|       |                                    |          |                                          | list does not name             |
+-------+------------------------------------+----------+------------------------------------------+--------------------------------+
| W3    | A fix to a shared script changes   | serious  | Every change sits behind                 | make rebuild-check in that run |
|       | release 1.1's rebuild, and make    |          | BALANCE_GATES=rehang,                    | (runs/release.rst, section 19) |
|       | rebuild-check fails 43 minutes     |          | SPREAD_BEFORE_BALANCE=1, SPREAD_REACH,   | and in the release run         |
|       | into the release run.              |          | SPARE_SITES or SPARE_FILL, which only    |                                |
|       |                                    |          | the v2 targets give. Release 1.1 was     |                                |
|       |                                    |          | rebuilt alone at 0442f83 before the      |                                |
|       |                                    |          | release run.                             |                                |
+-------+------------------------------------+----------+------------------------------------------+--------------------------------+
| W4    | The 30.1 um move is a tree-stage   | serious  | SPREAD_REACH=25 at global routing.       | The density check's moves; the |
|       | hold cell moved 28 um by the       |          | SPREAD_BEFORE_BALANCE=1 spreads the      | tree stage's skew log;         |
|       | global-route spread and 2.1 um by  |          | tree's cells before the balance and      | checks/clock_skew.tcl and      |
|       | legalization; the tree stage's     |          | keeps clock cells out of every later     | checks/clock_report.tcl on the |
|       | spread moves clock cells after the |          | spread; skew is logged before and after  | final database                 |
|       | balance; the aim named the slow    |          | each move. The clock check runs at both  |                                |
|       | corner only; and the global-route  |          | corners. The fill that chose the sites   |                                |
|       | hold cells remain.                 |          | includes the global-route hold cells.    |                                |
+-------+------------------------------------+----------+------------------------------------------+--------------------------------+
| W5    | Splitting a cluster where fill and | serious  | No cluster is split. Where only corners  | The spare check (clusters,     |
|       | reach conflict puts the same area  |          | over the bound reach some row points,    | reach by kind and to the       |
|       | in the same neighbourhood and      |          | the fewest such corners that reach them  | outline) on the final database |
|       | breaks the clusters item of the    |          | all are taken, the set with the least    |                                |
|       | spare check.                       |          | full bin first, and the list records     |                                |
|       |                                    |          | them as tier 4 (two corners in t1's      |                                |
|       |                                    |          | fill, both between the north row         |                                |
|       |                                    |          | buffers).                                |                                |
+-------+------------------------------------+----------+------------------------------------------+--------------------------------+

The trials that built release 2.0.1's flow found six more faults. Each is listed with its fix and
what now covers it.

- G1. Release 2.0's byte path gates hung on leaf nets of the byte taps, up to 0.500 ns late
  (``_26329_``, lane 0's FIFO read side, on ``clknet_1_1_0_clk_tap_byte_west``): the only early
  net, the byte root, starts at the test clock mux, 861 um from that gate, and the hang's distance
  cost (0.0004 ns per um, and 0.002 beyond 250 um) outweighed the error. That gate set
  ``byte_clk``'s latest pin in ``rel14`` (3.108 ns against 2.568 ns at the lockup latch
  ``scan_lockup_2_1``, an ordinary early pin of the east byte tap). Fix, with
  ``BALANCE_GATES=rehang``: each side's byte gates get a buffer of their own beside them on the
  mux's output, one stage ahead of the byte taps, the leaves pad them to the latest byte register,
  and a late error costs three times an early one in the hang. Trial ``w1``: errors -0.047 to
  +0.019 ns. Covered by the clock check of the release run (``byte_clk`` skew at both corners).
- G2. A clock gate hung inside a register tap rides on that tap's padding: ``rel14``'s perf
  counter gate ``_43174_`` hung on ``clknet_0_clk_tap_east_north_0`` before five delay cells were
  put in front of that tap, and its registers set ``core_clk``'s latest pin at 2.812 ns, 0.452 ns
  after the earliest. Fix: with ``BALANCE_GATES=rehang`` the hung gates are hung again after the
  taps are padded, and the leaves pad what a gate lacks within the taps' tolerance of 0.08 ns
  (0.2 ns before). Covered by the clock check of the release run.
- G3. The tree stage's spread of clock cells out of bins over 78% came after the balance: in trial
  ``t1`` it moved three buffers of gate ``_20544_``'s tree 44 to 73 um and raised its registers'
  clock by 0.149 ns (``core_clk`` skew 0.219 to 0.268 ns on placement estimates). Fix:
  ``SPREAD_BEFORE_BALANCE=1`` spreads the tree's cells before the balance, which then measures
  them where they stand, and keeps clock cells out of the later spreads of any cell. Covered by
  the tree stage's skew log (after the balance and at the stage's end, equal in ``t1``, ``t2`` and
  the release run).
- G4. The taps' target followed the latest tap each round, and a tap padded one step past what it
  lacked overshot by up to 0.12 ns; in trial ``t2`` the other taps chased it by two to four
  buffers a round to the round limit (2.687 to 3.002 ns in twelve rounds). Fix: with
  ``BALANCE_GATES=rehang`` the target is held from the first round; the taps then settled in three
  rounds. Covered by the tree stage's log of the release run.
- G5. The rows north of the spine between the north row buffers (x 960 to 1,130 um, y 1,400 to
  1,500 um) lie in the band of kept rows, where no cluster fits, and are reached only from the
  corners between the row buffers, whose bins stood at 77% to 83% at global routing in ``t1``;
  each such corner passes 85% with its cluster (86.0% to 87.9%). Fill and reach conflict there.
  Fix: the fewest corners that reach those points are taken, the pair with the least full bin
  (x 1,000 and 1,080, y 1,520 um), listed as tier 4, and the other corners are chosen around
  them. With the clusters fixed before global placement, the placer moved other cells out of
  those bins: their eight bins stood at 76.8% to 83.8% at global routing in ``t2``, below the
  86.0% and 87.9% that the spare-free fill and the clusters' parts add up to. Covered by the
  density check at global routing of the release run.
- G6. ``checks/spare_sites.py`` compares a database's clusters with the committed list. It fails
  on ``rel14``'s placement, whose 42 clusters the list of 39 does not name, and passes on ``t2``'s.
  Covered by CI (``make v2-sites``) and ``make v2-checks``.

A weakness found on the way stays: the test clock mux (``sg13g2_mux2_2``) drives the byte root
buffer, the ``bo_clk`` pad and both byte gate buffers, the west one about 700 um away, so the
slew at ``clk_byte_gates_east_buf/A`` reads 402 ps at the fast corner in ``t2`` (sink slew 48 ps).

8. Findings of release 2.1
==========================

The plan of release 2.1 (the coder stall event built from release 2.0.1's spare cells in metal
only, and a spare buffer on the reset bypass net) was read against the requirements, the interface
specification, the RTL, release 1.2's ECO scripts, the spare check and the sign-off command's
description of ``[frozen]`` before the work started. Five serious faults were found in it (X1 to
X5), and the plan was changed for each. The table lists them with the fix and the test or run that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - No.
     - Failing case
     - Fix in the plan and the scripts
     - Covered by
   * - X1
     - The event in ``EVENT[1]`` with its enable in ``EVENT_EN[1]``: the interface specification
       lets a host write ones to unlisted bits, and ``test=page_taken`` writes 0xFFFE and 0xFFFF to
       ``EVENT_EN`` and expects 0x0000 and 0x0001, so a host that writes 0xFFFF would arm the new
       interrupt unknowingly.
     - A new pair, ``STALL`` at 0x0C and ``STALL_EN`` at 0x0D (eco/stall_rtl.patch). Release 1.2's
       bench never writes 0x0D, and its write of 0xFFFF to 0x0C only clears.
     - Release 1.2's eleven runs unchanged on 2.1's RTL and on its synthesized and final netlists
       (sign-off's bench and gatesim); ``test=coder_stall``.
   * - X2
     - Release 1.2's held-wire router clears a blocked pin by moving its cell, which frozen
       placement forbids; a held wire may cover a spare's open output; the router's antenna repair
       inserts diodes.
     - eco/stall_eco.py measures each candidate spare's pin reach against rel15's wiring before the
       choice, and never takes a spare whose pin a clock net covers. With ``ECO_KEEP_PLACES=1``
       eco/route_held.py moves no cell, routes again each held net over a used pin and lists it,
       and repairs antennas by layer jumps only. eco/splice.py keeps every place and the fill.
     - ``[frozen]`` placement and base_layers, ``cells_added`` and ``cells_moved`` at 0, sign-off's
       antenna check, the router's log (26 held nets routed again).
   * - X3
     - The byte FIFO's ``room`` alone reads 0 for a cycle after a soft reset or a BIST start, and
       during a flush under ``bo_stall`` with no decision waiting.
     - The set term is coding (``mode[1]``), a decision waiting (``dec_valid``) and no room, in the
       RTL patch and the netlist alike.
     - ``test=coder_stall`` (a soft reset with the read pointer away from 0, a stall after a
       segment's last decision); sign-off's equiv against the synthesized 2.1 RTL.
   * - X4
     - 2.0.1's spare check fails on every used spare by construction, and the gates are dont_touch.
     - The spare check reads the committed map (checks/spares.py ``--used``, ``--start``), checks the
       used spares' connections against it and every other spare as before. eco/stall_eco.py clears
       dont_touch for the edit and sets it again.
     - ``make v21-spares`` on 2.1's final database; the same check on a copy of rel15's database
       with one spare input moved and left out of the map, where it fails.
   * - X5
     - A metal-only change cannot add the buffers that a larger net needs, and Liberty's fanout
       limit of 8 binds.
     - Before any connection, eco/stall_eco.py reads each tapped driver's fanout, load and slew at
       the slow corner from rel15's parasitics and refuses a pin where the fanout would pass 8 or
       the estimated load and slew their limits. The lanes' stall terms leave their clusters through
       a spare ``buf_4``. The flip-flops' reset and scan enable come from the nearest net of the
       same buffer tree with room.
     - Sign-off's electrical check; the driver table of the ECO's run record
       (``reports/drivers_before.csv``).

The implementation found eight more faults, each fixed in the scripts:

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - No.
     - Failing case
     - Fix and check
   * - Y1
     - The first choice took spares under held clock nets (``clknet_3_6__leaf__20906_`` over
       ``spare_25_38_mux0/X``), so the clock wiring would have been routed again.
     - A spare whose pins a clock net covers is never a candidate. No clock net is among the
       rerouted nets.
   * - Y2
     - The chip finish redraws its Activ and GatPoly fill tiles around every instance, via cells
       included, so six fill tiles beside new ``Via2`` cells changed and the layout XOR failed.
     - 2.1's GDS takes 2.0.1's front-end fill as it is (``frontend_fill_from``). The layout XOR
       shows every layer below Metal1 equal.
   * - Y3
     - eco/splice.py set each listed cell PLACED, as release 1.2's new cells need, so the used
       spares lost their FIRM status and the spare check failed.
     - With ``ECO_KEEP_PLACES=1`` the splice only checks that a used spare has not moved.
   * - Y4
     - A tie net whose last spare input left it has no load, and the router reported it unrouted.
     - eco/stall_eco.py removes such a net's wire and does not route it; the tie cell stays.
   * - Y5
     - eco/synth_names.py paired unnamed clock gates in order of appearance, and 2.1's synthesis
       swapped two neighbours (``read_now``'s gate and the next one).
     - Partners are taken in order among the cells of one kind with the same named nets, which is
       release 1.2's pairing wherever that one held.
   * - Y6
     - ``make v21-checks`` of run ``r21a`` called ``v21-gatesim``, an empty target, and read it as
       done, although no routed gate simulation had run.
     - ``flow/v21.mk`` makes the target fail while ``flow/v21_gatesim.mk`` is missing; that file
       now holds the runs. Run ``rel16`` (scripts of ``f059ca7``) shows the check failing when Icarus
       cannot build the bench.
   * - Y7
     - Icarus 13, the simulator here that applies SDF, refused the bench (``inside``, unpacked
       localparam arrays, a function with outputs, package arrays written from the bench, a case
       on a string, a queue local to an automatic task), and ran a case on a string as an empty
       vector without failing, so ``+test=page_taken`` ran the workload.
     - checks/bench_sdf_icarus.py rewrites a copy of the bench in forms Icarus reads, each by an
       exact line or pattern that must be found, and fails otherwise. The runs print the test name
       and case that they took, and ``test=page_taken`` checks its own steps.
   * - Y8
     - The bench's own pin monitors want each output to change in the time step of its clock
       edge, which only a netlist without delays does.
     - checks/bench_sdf_delays.sv holds them off in the routed runs and checks instead that
       ``pix_ready`` is still at its sampled value at the ``pix_clk`` edge, that ``bo_*`` move only
       while ``bo_clk`` is high, the period of ``bo_clk`` and ``spi_miso`` at 0 under a high
       ``spi_csn``, and that ``bo_clk`` trails ``core_clk`` (the SDF applied). A move of an output
       within its clock's time step is not checked in these runs.

9. Findings of release 2.2
==========================

Release 2.2 is a full-layer revision of release 2.1 that mends two faults of the RTL, both present
since release 1.1, and two of the hand-off. Each fault was shown by a case at the pins or found by
reading the delivered views and constraints. The table lists them with the fix and the test or run
that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - Z1
     - A page start that the lane feed cannot take at once, because its output stage holds a
       transfer of the page before, waits in the async FIFO's head register. The read side advanced
       the Gray pointer when it loaded that register, so the write side's level stopped counting
       the waiting entry and the FIFO accepted eight transfers behind the page start. PAGE_TAKEN
       then rose one transfer late, and a host that wrote the next size after the eighth transfer
       (release 1.1's rule) had the held page coded with that size: a 188 x 2 page came out as
       92 x 1 and its other transfers were dropped with FRAME_ERR.
     - The write side counts its level against a release pointer, which advances when the head
       register is popped, so an entry in the head register keeps its place among the eight. A
       load pointer of its own addresses the entries (eco/v22_rtl.patch, ``jbe_async_fifo``).
     - ``test=page_taken``: pages of 4,096 x 2, 4 x 2 and 188 x 2 back to back and a 92 x 1 page
       sized by release 1.1's rule; it counts the transfers accepted behind the held page start
       (7; 8 on release 2.1's RTL, where the run fails) and decodes every page. The sustained rate
       is unchanged (``test=workload``, 1,999 pixels per 1,000 cycles).
   * - Z2
     - The register file accepted a BIST start in one core cycle from ``path_idle``, which sees the
       pixel side only through synchronized pointers. A transfer accepted at the pins in the last
       few core cycles was not yet seen, pix_ready stayed 1 until the hold had crossed, and the
       hold then reset the FIFO with the transfer in it: the page was lost without a status bit.
     - Outside a soft reset, a start first takes pix_ready to 0 through a pause request
       (``bist_pause``, through ``jbe_sync``) and waits for the pix_clk side's acknowledge, which
       rises two pix_clk edges after the last accepted transfer has been written with
       ``wr_active``. Only then does ``path_idle`` decide, and a start that finds anything refused.
       A request that finds an earlier acknowledge still high waits for it to fall.
     - ``test=bist``: a one-transfer page swept over 65 offsets, one core cycle apart, around SPI
       edge 23 of the start's write; every offset either refuses the start and codes the page or
       holds the transfer until the BIST has ended (8 of 65 offsets lose the page on release 2.1's
       RTL, where the run fails). Sign-off's crossings check lists the two new synchronizers.
   * - Z3
     - The hand-off's slow and fast timing models were built on the nominal extraction, so they
       carried 12% less and 12% more wire capacitance than sign-off's slow and fast corners, and
       the hand-off note said that one SPEF served all three corners.
     - Each corner's model is built on that corner's SPEF, and its rule depends on it
       (flow/handoff.mk, flow/handoff_views.tcl); the hand-off note, section 5, is corrected.
     - ``make handoff`` on the release run's database (``runs/handoff/manifest.csv``).
   * - Z4
     - The reason of the ``rst_n`` exception named only the reset synchronizers and the bypass,
       while in functional mode ``rst_n`` also resets the SPI slave's frame logic, holding
       registers and toggles straight from the pad. The exception record placed the crossing hold
       cuts in the common SDC, at line numbers that no longer held.
     - The reason names the SPI slave's registers and why they need no synchronizer. The record
       is written again from the delivered constraints on the release database.
     - Sign-off's exceptions check; ``checks/exceptions.tcl`` in ``make v22-checks``;
       ``constraints/exceptions.rst``.

The implementation found six more faults. Z5 to Z9 are fixed in release 2.2 and Z10 in release
2.2.1, which is 2.2's design laid out again with the grid step that mends it:

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - No.
     - Failing case
     - State
   * - Z5
     - The synthesis of the first FIFO mend merged the release pointer's top bits into
       ``rd_gray[3]_reg``, so the crossing list's ``rd_binary[3]_reg`` named no register and
       sign-off's crossings check failed (trial ``t22``).
     - Fixed: the top Gray bit is the top binary bit in the RTL (one register), and the check
       passes (12 of 12).
   * - Z6
     - On 2.2's netlist the bins of the channel between the north row buffers passed the 85% bound
       after the tree and at global routing (86.8% and 88.8% on ``rel18``). The channel's sixteen
       bins held as much cell area as in 2.0.1 (80.8% on average at global routing); the global
       placer fills them to its density, and the tree stage then adds the register file's clock
       gates and leaf buffers and both repairs their hold cells, about 11 points in all, so the
       worst bin depends on how evenly a placement falls. A new spare corner list would not have
       helped: the corner choice run once by hand on ``rel18``'s fill less its spares took the
       same corner over the bound.
     - Fixed: every fourth row of the channel is kept free in global placement and freed after it
       (``NORTH_KEEP_ROWS``, flow/macro_fence.tcl), as the bands beside the state macros keep
       every third row for their hold cells, and the inner north row buffers stand 4 um from the
       outer ones (``NORTH_ROW_GAP``, flow/macros.tcl). Covered by the density check of the
       release run (``runs/release.rst``, section 27).
   * - Z7
     - ``byte_clk``'s insertion was 3.605 ns at the slow corner on ``rel18`` (own target 3.5 ns;
       2.1: 3.141 ns). The test clock mux, a kept ``sg13g2_mux2_2``, drove the ``bo_clk`` pad, the
       byte root buffer and both byte gate buffers over 1,994 um of wire (0.414 pF), and took
       0.97 ns with a 1.31 ns slew. 2.2's placement put the divider and mux 83 um further north,
       which lengthened every branch of that net.
     - Fixed: a buffer beside the mux drives every load it had (``BYTE_MUX_BUFFER``,
       flow/clock_tree.tcl). Covered by ``checks/clock_skew.tcl`` in ``make v22-checks``.
   * - Z8
     - With the byte mux buffer the byte gates came up to 0.38 ns later than the ungated byte
       registers, whose launch at the output stage then came before ``bo_clk`` left its pad: the
       fast corner's hold at ``bo_valid`` read -0.349 ns before repair and -0.002 ns after four
       delay cells, and the flow stopped (trial ``k3``, ``FAIL hold_fast``).
     - Fixed: the ungated byte leaves are padded up to the byte gates
       (``BALANCE_BYTE_LEAVES=1``, flow/clock_balance.tcl). Covered by the flow's fast-corner hold
       stage and sign-off's slack check.
   * - Z9
     - In the second round of the repair stage the resizer's buffer removal and rebuffering
       stopped the session with a segmentation fault (``rsz::Resizer::makeBufferedNetGroute``,
       trial ``t39p2``, and the release run ``rel19``, which therefore wrote no verdict). A round
       after the first is needed only for a miss that the first left, here one antenna net.
     - Worked round: from the second round on, setup repair only sizes gates and swaps pins
       (flow/eco.tcl). The tool's fault itself stays; a session that stops still fails the stage.
   * - Z10
     - The grid generator joins the ring to the pad ring's supply rails with TopMetal2 straps over
       the pads and fillers. Where a TopMetal1 core strap of the other net crosses the ring under a
       strap's end, it can place no via stack to the ring, and it leaves the strap with its via to
       the pad rail alone: 18 such straps on 2.2's floorplan, none of them carrying current. Two,
       over the south fillers at x 991.665 and 1,041.665 um, stood 4.005 um from a VDD strap
       8.33 um wide over a parallel run of 52.78 um, under the 5.0 um of the kit's recommended
       rule TM2.bR. The technology LEF carries only the 2.0 um spacing, so the grid generator kept
       none of it, and sign-off's DRC passed release 2.2's GDS (``rel20``, 3 of 3) with both
       pairs in it.
     - Fixed: the PDN stage removes every TopMetal2 pad connection that has no via to a ring of
       its net, with its via, and stops if any two TopMetal2 supply shapes are still under the
       spacing beside a wide line (flow/pad_straps.tcl). Covered by the own deck
       ``checks/tm2_wide.drc`` in sign-off (``own/tm2_wide``), the step's stop on a bad grid
       (``make v22-pad-straps-bad-input``) and the deck's cases (``make tm2-wide-test``), both in
       CI.
