Bench of the page-start event
=============================

Release 1.2 adds the page-start event, ``EVENT.PAGE_TAKEN`` at 0x0A with its enable ``EVENT_EN``
at 0x0B (interface specification, sections 6.11, 6.12 and 7). Release 1.1's bench stays as it is,
and ``eco/tb.patch`` adds the run ``test=page_taken`` to the patched copy of ``tb/``. The run is
written from the interface specification and drives and observes the chip at its pins only.

1. The run test=page_taken
--------------------------

The run needs no case of its own. It takes three pages of the ``widths`` case: page 2 (8,192 x 2,
4,096 transfers), page 3 (4 x 6, six transfers) and page 4 (12 x 5, 15 transfers). Every segment
that the chip sends is decoded with the bench's MQ decoder and compared with the pixels sent, and
byte for byte with the model's stream. ``IRQ_EN`` is 0 for most of the run, so ``irq`` shows the
event term alone. The table below lists the parts of the run in their order.

====  ===============================  ==========================================================
No.   Part                             Checked
====  ===============================  ==========================================================
1     Registers                        Both read 0 after ``rst_n``. Bits 15 to 1 read 0 and
                                       ignore writes. A write of 1 to a clear ``PAGE_TAKEN``
                                       leaves it 0. 0x0C, 0x4A and 0x4B read 0, writes there
                                       change nothing, and the release 1.1 registers keep their
                                       values.
2     Dropped page starts              W = 0, W = 8,196 and H = 0 each give ``STATUS`` 0x0001,
                                       ``EVENT`` 0, no byte, and no rise of ``irq`` with
                                       ``EVENT_EN`` at 1.
3     Page start inside a page         Page 4 is sent in two parts with a second page start in
                                       row 1. ``PAGE_TAKEN`` of its own start is cleared between
                                       the parts. The inner start sets ``FRAME_ERR`` (``STATUS``
                                       ends 0x0003) and not ``PAGE_TAKEN``, and the page decodes.
4     Page start without row start     The start is taken, so both ``FRAME_ERR`` and
                                       ``PAGE_TAKEN`` are set, and page 3 decodes.
5     Pages sized on ``PAGE_TAKEN``    Pages 2, 3 and 4 in turn. The pixel source holds each
                                       page start after the first until the host has answered
                                       ``irq``: read ``EVENT`` (0x0001), clear it, see ``irq``
                                       fall, write and read back the next page's ``WIDTH`` and
                                       ``HEIGHT``, and read ``EVENT`` as 0 again. All three
                                       pages decode and match the model, and ``STATUS`` ends
                                       0x0002.
6     Enable                           A page with ``EVENT_EN`` at 0 sets ``PAGE_TAKEN`` and
                                       never raises ``irq``. Setting ``EVENT_EN`` raises it and
                                       clearing it lowers it. ``irq`` is 1 for the status term
                                       alone, both terms and the event term alone.
7     Writes that keep the bit         0xFFFE to 0x0A, 1 to 0x4A, 1 to 0x0B and 0xFFFF to
                                       ``STATUS`` leave ``PAGE_TAKEN`` at 1.
8     Soft reset and BIST              ``SOFT_RESET`` set and released, and a passing BIST, keep
                                       both registers and ``irq`` at 1.
9     Write of 1 to clear              ``EVENT`` reads 0 and ``irq`` falls.
10    Set and clear in one cycle       Section 2.
11    ``rst_n``                        Both registers read 0 and ``irq`` is 0.
====  ===============================  ==========================================================

In part 5, page 3's size is written while page 2 is still streaming in, and page 4's size is
written before page 3 has finished (``STATUS`` reads 0x0100 just before). Page 3 has six
transfers, so a host of release 1.1 would have had to wait for ``PAGE_DONE`` there.

2. Set and clear in one cycle
-----------------------------

A trial starts on a ``pix_clk`` edge that lies 1.5 to 1.8 ns after a ``core_clk`` edge, so every
trial sees the same clock phases. The write of 1 to ``PAGE_TAKEN`` starts a given shift after that
edge, and page 3's start is presented a given number of ``pix_clk`` edges (the lead) after it.
Before each trial ``PAGE_TAKEN``, ``EVENT_EN`` and ``irq`` are 1 and ``IRQ_EN`` is 0. Because
``irq`` follows ``PAGE_TAKEN`` one cycle later, the three orders differ at the pins as the table
shows. Any other outcome fails the run.

==============================  =============  ===========================
Order of set and clear          ``EVENT``      ``irq`` during the trial
==============================  =============  ===========================
set before the clear            0x0000         falls once
set in the cycle of the clear   0x0001         stays 1
set after the clear             0x0001         falls once and rises once
==============================  =============  ===========================

A binary search over the lead finds the turn between the first and last rows. At one edge more,
the set follows the clear by one to three core cycles, and the write is moved there in 0.8 ns
steps over 28.8 ns (four core cycles), so the creep crosses one whole cycle in which both meet.
The run fails unless some trial keeps ``irq`` at 1 with ``EVENT`` reading 0x0001. The creep of the
passing run (section 4.1) reads as below, with ``a`` for a set after the clear, ``=`` for the same
cycle and ``b`` for a set before it.

::

    event sweep: turn at a lead of 92 pix_clk edges, creep at lead 93 in 0.8 ns steps: aaaaaaaaaaaaaaaaaaa=========bbbbbbbbb
    event sweep: 9 trials set PAGE_TAKEN in the cycle of its clear and kept it

3. Changed expectations of release 1.1
--------------------------------------

Every place in the release 1.1 bench that touches 0x0A, 0x0B or ``irq`` was read. One place
changed, as the table gives.

==========  ===================  =======================  ====================================
Run         Place                Release 1.1              Release 1.2
==========  ===================  =======================  ====================================
test=spi    write of 0xFFFF to   unused address, reads    ``EVENT``, still reads 0x0000, with
            0x0A, then a read    0x0000                   the label and a comment changed
==========  ===================  =======================  ====================================

The value still holds because no page start has been taken since ``rst_n`` at that point of the
run. ``PAGE_TAKEN`` is 0, the write of 1 clears nothing, and bits 15 to 1 read 0. No release 1.1
run touches 0x0B. ``EVENT_EN`` resets to 0 and no release 1.1 run writes it, so a page start
cannot change ``irq`` there and every ``irq`` expectation of those runs stands. The unused
addresses 0x0F, 0x12, 0x42 and 0x7F are still unused.

4. Runs
-------

4.1 Bench
~~~~~~~~~

The bench was built and run from a clone of the repository with ``eco/rtl.patch`` and the bench
change applied, as follows.

::

    BENCH_BUILD=$PWD/bench BENCH_JOBS=4 tb/run_bench.sh +test=page_taken
    BENCH_BUILD=$PWD/bench BENCH_JOBS=1 tb/run_bench.sh

The table gives the last full run, which passed. Its runs took 7.80 s together. Three other builds
shared the machine meanwhile.

=================  ======  ========
Run                Result  Time (s)
=================  ======  ========
test=workload      PASS    0.72
test=pages         PASS    0.93
test=hazards       PASS    0.10
test=carry         PASS    0.09
test=widths        PASS    0.27
test=boundary      PASS    0.51
test=stall         PASS    1.30
test=resets        PASS    1.13
test=bist          PASS    0.33
test=bist_faults   PASS    0.76
test=spi           PASS    0.54
test=page_taken    PASS    0.84
=================  ======  ========

4.2 Bad inputs
~~~~~~~~~~~~~~

The same full bench was run on four copies of the RTL, each with one fault put in by hand. None of
these changes is part of ``eco/rtl.patch``. The table gives the first failure of
``test=page_taken`` in each. The other eleven runs passed in every copy.

=============================  ==============================================  ===========================================================
RTL                            Change                                          First failure of test=page_taken
=============================  ==============================================  ===========================================================
release 1.1                    ``eco/rtl.patch`` not applied                   ``EVENT_EN written 0xFFFF: register 0x0b reads 0x0000,
                                                                               expected 0x0001``
clear ignored                  ``event_page_taken <= event_page_taken |``      ``PAGE_TAKEN cleared during the page: irq is 1,
                               ``page_taken``                                  expected 0``
dropped start sets the bit     ``page_taken = in_pop && new_page``             ``EVENT after a page start with W = 0: register 0x0a
                                                                               reads 0x0001, expected 0x0000``
clear wins in the same cycle   ``event_page_taken <= (event_page_taken |``     ``event sweep: no trial kept irq high through the clear,
                               ``page_taken) & ~(write_event &``               so a set in the cycle of the clear was lost``
                               ``write_data[0])``
=============================  ==============================================  ===========================================================

With the clear winning, the creep read ``aaaaaaaaaaaaaaaaaaabbbbbbbbbbbbbbbbbb``. The cycle that
gives ``=`` in the passing run gave ``b``, because the set was lost to the clear.

4.3 Sign-off
~~~~~~~~~~~~

``make eco-src`` built the patched copy and its design description, whose bench runs are the
eleven of ``design.json`` and ``+test=page_taken``. The sign-off command was then run as follows.

::

    make eco-src
    signoff run signoff/jbe_chip_eco.toml --only design,bench -j 4
    signoff run signoff/jbe_chip_eco.toml --only mutants -j 4
    signoff run signoff/jbe_chip_eco.toml --only mutants --seed 1 -j 4
    signoff run signoff/jbe_chip_eco.toml --only mutants --seed 2 -j 4

The verdict lines of the first three were these.

::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 62 s
    PASS  mutants      2 of 2 items passed, 283 s

The eleven runs took 7.9 s of simulation together (``rtl_simulation_s``), and ``test=page_taken``
gave the same creep as in section 2. The check ``bench/inside`` found no place where the bench
reaches inside the design. The table gives the mutation checks. The default draw is the one that
sign-off uses, and the draws of seeds 1 and 2 were run to reach more of the new logic.

=======  ==============  ==============  =========================================  ==================
Draw     All modules     Control logic   Survivors                                  In the new logic
=======  ==============  ==============  =========================================  ==================
default  26 of 30        18 of 20        0, 9, 15, 28, 102, 104                     none drawn
seed 1   29 of 30        18 of 20        24, 94, 101                                one drawn, caught
seed 2   28 of 30        14 of 20        12, 25, 93, 94, 96, 104, 107, 109          none drawn
=======  ==============  ==============  =========================================  ==================

The survivors of the default draw are those of release 1.1, read in the record of the mutation
check. Every survivor of the three draws lies in logic of release 1.1. The one mutant drawn in the
new logic, bit 3 of the read address stuck at 1 in the decode of ``EVENT_EN`` (seed 1, draw 2), was
caught by ``test=hazards``. Seed 2 meets the control bar of 14 exactly. The bad inputs of section
4.2 stand in for the event register, the ``irq`` term and the lane feed's ``page_taken``, which
no draw reached.

5. Not checked
--------------

The run was not simulated on the ECO's synthesized or final netlist (``gatesim``), and coverage was
not measured. The run checks that ``irq`` follows the event registers within ten core cycles, not
that it is registered exactly one cycle after them.
