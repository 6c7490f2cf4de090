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

The control draw's two survivors (102, lane 0's BIST ``target`` stuck
at 1, and 104, the context former's ``segment`` set value stuck at 1)
were not examined, since the control bar passes with 18 of 20.

3. Tests tried
--------------

``test=bist_faults`` forces stuck-at and coupling faults into the
bench's own SRAM models of each lane (``runs/bist_faults.rst``). The
sign-off bench keeps the kit's models, so it sees none of the five.
A long ``bo_stall`` was considered for draw 28 and rejected, since a
stall halts the pixel position together with the fetch. A check of
per-lane BIST timing was considered for draw 0, but the specification
gives no per-lane flag at a pin or register.
