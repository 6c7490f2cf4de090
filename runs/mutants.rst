Mutation check
==============

1. Figures
----------

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, and needs 26 and 14 of them caught by the bench. The
table gives the figures of the runs that decided the check. Each run is
``signoff run`` on the RTL of its commit.

==============  ==========  =============  =============  ==========================================
Run             RTL         All modules    Control logic  Note
==============  ==========  =============  =============  ==========================================
``r4``          d6efd34     25 of 30       18 of 20       five survivors, listed in ``signoff/pending``
``rel5``        63355aa     26 of 30       18 of 20       passes; four survivors
==============  ==========  =============  =============  ==========================================

No test was added between the two runs. The figure moved because the
SRAM enables are now gated with ``test_mode`` in both macro wrappers
(design review finding I14). The draw is taken from each expression's
own text, so the new lines in ``jbe_sram_state.sv`` and
``jbe_sram_row.sv`` changed what was drawn:

* draw 17 is now the new gate, ``!test_mode`` inverted in the lane 0
  state macro's BIST read enable. ``test=bist`` catches it, because
  BIST then never reads.
* draw 26, formerly the inverted ``B_BIST_CLK`` of the lane 0 state
  macro, is now the clock divider's output stuck at 1, which hangs
  ``test=carry``.

The inverted ``B_BIST_CLK`` was not caught by a better test, and it
would survive again if drawn. It is listed below with the survivors.

2. Survivors
------------

The survivors of ``rel5`` and the former survivor were each read
against the RTL and the kit's macro model (``mutants/bench0/models.sv``
of the run). None of them was simulated again with probes.

=====  ==========================================  ==========================================================
Draw   Mutant                                      Why no bench run can see it
=====  ==========================================  ==========================================================
0      ``jbe_lane_bist.sv:105``, lane 1, bit 2 of  The SETUP phase counts 8, 7, 2, 1, so lane 1 raises and
       ``wait_count - 1`` stuck at 0               drops BIST_EN four cycles early and its engine ends early.
                                                   BIST starts only with the coding path held in reset, and
                                                   ``BIST_BUSY``, ``BIST_DONE``, ``BIST_FAIL`` and
                                                   ``BIST_RESULT`` change only when both lanes are idle
                                                   (interface specification, section 8). Lane 0 ends later,
                                                   so no pin or register shows the difference.
9      ``jbe_lane_feed.sv:314``, ``coding_lane1``  It is read only while ``coding`` is 1, and ``coding``
       never reset                                 resets to 0 and is set by the same event that writes
                                                   ``coding_lane1``. The mutant is equivalent, but the
                                                   command's proof did not decide within its time.
15     ``jbe_async_fifo.sv:119``, ``rd_valid``     While the path is in reset the lane feed takes every word
       never reset                                 and the write pointer is reset, so the first core edge in
                                                   reset clears ``rd_valid``. Every path reset spans a core
                                                   edge, since its release is synchronized in ``core_clk``.
                                                   ``test=resets`` soft-resets with the FIFO full and checks
                                                   that ``FRAME_ERR`` stays 0.
28     ``jbe_ctx_former.sv:208``, lane 1, stream   Stream 1's fetch is granted at once, and its word is back
       1's ``full`` stuck at 1                     four cycles after a restart, while the next crossing needs
                                                   at least 16 pixel advances. A stall on ``bo_stall`` or a
                                                   full byte FIFO stops the pixel count as well, so the
                                                   guard never fires for this stream. The mutant is
                                                   equivalent by this argument.
(26)   ``jbe_sram_state.sv``, lane 0, ``B_BIST_``  Each BIST write lands half a cycle earlier, at the same
       ``CLK`` inverted (``r4`` only)              address and data. March C- never reads an address in the
                                                   cycle that it writes it, and the final contents are the
                                                   same.
=====  ==========================================  ==========================================================

The control draw's two survivors, 102 and 104, are examined for
release 2.0 in section 4.

3. Tests tried
--------------

``test=bist_faults`` forces stuck-at and coupling faults into the
bench's own SRAM models of each lane (``runs/bist_faults.rst``). The
sign-off bench keeps the kit's models, so it sees none of the five.
A long ``bo_stall`` was considered for draw 28 and rejected, since a
stall halts the pixel position together with the fetch. A check of
per-lane BIST timing was considered for draw 0, but the specification
gives no per-lane flag at a pin or register.

4. Release 2.0: survivors of the control draw
---------------------------------------------

Release 2.0 builds release 1.2's RTL, whose control draw (run
``rel13``) keeps the two survivors of release 1.1 with the same text.
Each mutant was read in the command's mutated netlist
(``build/signoff/jbe_chip_eco/mutants/mutated.v`` of ``rel13``) and
worked through the RTL and the interface specification. It was then put
by hand into a scratch copy of ``build/jbe_chip_v2/src``, behind a
parameter of ``jbe_lane`` that only ``u_lane0`` sets. The table gives
the outcome.

=====  ==========================================  ============================  ===================================
Draw   Mutant                                      Seen at a pin or register     Covered by
=====  ==========================================  ============================  ===================================
102    ``jbe_lane_bist.sv:84``, lane 0, the        only with a faulty row        ``test=bist_faults``, with the
       register ``target`` read as 1 at every use  buffer in lane 0              bench's own SRAM models
104    ``jbe_ctx_former.sv:95``, lane 0, the next  never                         the argument below
       value of ``segment`` stuck at 1
=====  ==========================================  ============================  ===================================

Neither mutant can be caught by sign-off's bench, so release 2.0 adds
no bench run for them.

4.1 Draw 102
~~~~~~~~~~~~

Every reader of ``target`` sees 1: the macro enables, the sequencer's
end of element 5 and the read check. Lane 0's engine therefore marches
its state macro alone and then drains. Its four row buffers see no
enable, and each read check compares the state word.

With fault-free macros no pin shows the change. Lane 0 finishes about
2,560 cycles early, but ``BIST_BUSY``, ``BIST_DONE`` and
``BIST_RESULT`` change only when both engines have finished (interface
specification, section 8), and lane 1 runs the whole test. Lane 0's row
buffers keep their old contents, which the specification leaves open,
and the coding path never reads a row word that the page has not
written. Row 0 is compared with zeros, and the rows above the page and
the words past a row's word count load as zeros without a read.
Sign-off's bench uses the kit's SRAM models, which hold no fault, so the
mutant survives there.

A pin shows the mutant when a row buffer of lane 0 is faulty, because
the fault then goes unreported and ``BIST_RESULT`` reads 0.
``test=bist_faults`` checks exactly this with the bench's own SRAM
models (record *Memory BIST against faulty macros*). It is run by
``tb/run_bench.sh`` and by the BIST simulation of the final netlist,
and not by sign-off's bench. Its first case fails on the mutant:

::

    BENCH FAIL test=bist_faults: BIST case 1 (lane 0 row buffer 0 0x00.0
      stuck at 0): STATUS 0x0004 at the end, expected BIST_DONE and
      BIST_FAIL (at 41600.595 ns)

4.2 Draw 104
~~~~~~~~~~~~

The mutated netlist forces the value that ``segment`` holds after its
clear (``segment_end ? 0 : segment``) to 1, so lane 0's ``segment``
rises in the first core cycle after each reset of the coding path and
never falls.

``segment`` is read only by ``next_row``, which also needs a ready row
that is not the first of a page. The mutant would show only if lane 0
held such a row outside a segment, and that cannot happen. The lane
feed counts every page's rows against the H captured at its page start
(interface specification, section 2.3), and the row store and the
context former take the same H with the page's first row. The row store
accepts no transfer of the next row until the former has taken the
current one. The former takes row 0 on ``page_go`` and rows 1 to H-1
through ``next_row``, and the segment ends with the last decision of
row H-1. Outside a segment every row of the page has therefore been
taken, and the only row that can be ready is the next page's row 0,
which has ``row_page_first`` set. After ``rst_n``, a soft reset or a
BIST hold, the lane feed, the row store and the former leave reset
together, and the feed drops every transfer up to the next page start.
The mutant is thus equivalent in functional and BIST modes. With
``test_mode`` at 1 the ports are not specified (interface
specification, section 9) and the RTL holds no scan chain, so no bench
run can check it there.

A probe in a scratch copy counted, at every core clock edge out of
reset, the cycles in which a lane's former was outside a segment, and
stopped the run on a ready row that was not a page's first. The table
below gives its counts over the eleven runs of ``design.json`` and
``test=bist_faults``, built with the bench's own SRAM models. In a copy whose row store never set
``row_page_first``, the probe stopped ``test=workload`` at 12,582 ns.

======  ======================  ========================  ==================
Lane    Cycles outside segment  With a page's first row   With another row
======  ======================  ========================  ==================
0       146,499                 12,409                    0
1       146,239                 1,343                     0
======  ======================  ========================  ==================

4.3 Runs
~~~~~~~~

``make v2-src`` built release 2.0's copy. Each scratch copy of
``build/jbe_chip_v2/src`` (as built, with mutant 102, with mutant 104)
was given a link to ``tests/``. Sign-off's bench was built as the
command builds it, from the kit's models and the files of
``build/jbe_chip_v2/design.json``, and each of its plusargs ran from
the repository's root with ``+period_ns=7.299`` last. The bench with its
own SRAM models ran in the copy as built and in the copy with mutant
102.

::

    make v2-src
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        -Wno-ASSIGNIN --timescale 1ns/1ps +define+FUNCTIONAL \
        --top-module jbe_tb -o jbe_tb \
        $SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
        $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
        $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
        $IO/sg13g2_io.v $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v \
        COPY/rtl/*.sv COPY/tb/jbe_tb_faults.sv COPY/tb/jbe_tb_spi_host.sv \
        COPY/tb/jbe_tb_pixel_source.sv COPY/tb/jbe_tb_byte_sink.sv \
        COPY/tb/jbe_tb_mq_decoder.sv COPY/tb/jbe_tb.sv
    obj_dir/jbe_tb +test=workload +period_ns=7.299
    (and so for each run of design.json)
    cd COPY && BENCH_JOBS=4 tb/run_bench.sh +test=bist +test=bist_faults

``SRAM``, ``IO`` and ``CELLS`` stand for the kit's ``verilog`` folders
of ``sg13g2_sram``, ``sg13g2_io`` and ``sg13g2_stdcell``, and ``COPY``
for the scratch copy.

The table gives the results. The sign-off mutation check itself was not
run on release 2.0's copy, and no netlist was simulated.

======================================  ================================  ================================
Bench and runs                          Copy as built                     Copy with the mutant
======================================  ================================  ================================
Sign-off's bench, its eleven runs       all pass                          all pass, for 102 and for 104,
                                                                          with logs equal to the copy's
``tb/run_bench.sh``, ``test=bist``      passes, 0.21 s                    102: passes, 0.22 s
``tb/run_bench.sh``,                    passes, 0.55 s                    102: fails at case 1, 0.07 s
``test=bist_faults``
======================================  ================================  ================================
