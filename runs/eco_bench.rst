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

6. Release 2.1: the coder stall event
-------------------------------------

Release 2.1 adds the coder stall event, ``STALL.CODER_STALL`` at 0x0C with its enable ``STALL_EN``
at 0x0D (interface specification, sections 6.13, 6.14 and 7). ``eco/stall_tb.patch`` adds the run
``test=coder_stall`` on top of release 1.2's bench patch, and a hold to the byte sink that raises
``bo_stall`` for good once a lane has sent a given number of bytes. The run was written from the
specification and the interface specification and, like the other runs, drives and observes the chip
at its pins only.

6.1 The run test=coder_stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run takes the ``widths`` case. Page 0 (2,480 x 2, split 1,248 + 1,232, segments of 293 and 286
bytes) is copied twice with one lane's part set to white. In each copy the other lane codes exactly
its part of page 0, so its bytes must equal the model's. The white lane sends a segment of three
bytes, which can never take its FIFO out of room. A segment of more than 97 bytes (96 FIFO entries and
the output register) cannot leave the chip under a held ``bo_stall``, so the coding lane must run out
of room. Every segment is decoded and compared with the pixels sent. The table below lists the parts
of the run in their order.

====  ==================================  ==========================================================
No.   Part                                Checked
====  ==================================  ==========================================================
1     Registers                           Both read 0 after ``rst_n``. Bits 15 to 1 read 0 and
                                          ignore writes. A write of 1 to a clear bit leaves it 0.
                                          0x0E, 0x4C and 0x4D read 0 and writes there change
                                          nothing. Earlier registers keep their values.
2     Disarmed, lane 0 then lane 1        ``bo_stall`` held over the whole page for twice its coding
                                          time. Both addresses read 0 during the stall, ``irq``
                                          rises once, on ``PAGE_DONE`` after the release, as in
                                          release 1.2, and arming after the page still reads 0.
3     Armed, lane 0                       ``irq`` rises while the page stalls and ``STALL`` reads 1.
                                          Three writes of 1 to the bit during the stall leave
                                          ``irq`` high throughout (a set and a clear in one cycle).
                                          The timed writes of section 6.2. A clear with
                                          ``STALL_EN`` at 0 during the stall reads 0.
4     Writes that keep the bit            0xFFFE to 0x0C, 1 to 0x4C, 1 to 0x0A and 1 to 0x0D leave
                                          ``CODER_STALL`` at 1. A write of 1 clears it.
5     Armed, lane 1                       The last write before the page clears the bit. ``irq``
                                          rises during the stall, and the bit still reads 1 after
                                          the page.
6     Soft reset and BIST with the bit    Both keep ``STALL``, ``STALL_EN`` and ``irq`` at 1.
7     Pages that never run out of room    All eight pages with no host stall, armed. The bit
                                          stays 0 and the bytes match the model.
8     Resets with the read pointers       A BIST after part 7, then page 1 (segments of 298 and
      away from 0                         294 bytes, read pointers at 10 and 6) before each of two
                                          soft resets and two BIST runs, started at either parity
                                          of ``core_clk`` against ``byte_clk``. The bit stays 0.
9     Soft reset in mid-traffic           Page 2 cut by a soft reset with no host stall. The bit
                                          stays 0, and page 2 then decodes.
10    Flush trials                        Section 6.3.
11    ``rst_n``                           During a stall with the bit set, both read 0 after it and
                                          ``irq`` is 0.
====  ==================================  ==========================================================

With the write pointer back at 0 and the read pointer 1 to 16 entries past it, the byte FIFO shows
at least 80 entries in use, so ``room`` reads 0 until the read side also resets. In a zero-delay
simulation the read pointer resets in the same time step as the write pointer when the path reset
starts on a ``byte_clk`` edge, and one core cycle later otherwise. Part 8 therefore starts each reset
at both parities. A trace in a scratch copy showed ``room`` at 0 outside coding at parity 0 and not
at parity 1, for the soft reset and the BIST alike.

6.2 Timing at the pins
~~~~~~~~~~~~~~~~~~~~~~

The bench cannot see the core cycle in which a lane first stalls, so the cycle of ``irq`` is checked
against the writes. Each timed write starts 1.1 ns after a ``core_clk`` edge, so it completes a
fixed number of core cycles after its start, and the bench measures the time from the start of the
frame to the change of ``irq``. The writes to ``STALL_EN`` were made while lane 0 stalled in every
cycle, and the other two after its page. The table gives the results.

===================================================  =========  ====================================
Write                                                ``irq``    Time from the start of the frame
===================================================  =========  ====================================
``IRQ_EN`` = 0x0002 with ``PAGE_DONE`` at 1          rises      969.8 ns
``STALL_EN`` = 1 with ``CODER_STALL`` at 1           rises      969.8 ns, equal to the above
``STALL_EN`` = 1 with ``CODER_STALL`` at 0, stall    rises      977.1 ns, one core cycle later
``STALL_EN`` = 0 with ``CODER_STALL`` at 1           falls      equal to the next row
write of 1 to ``CODER_STALL``, ``STALL_EN`` at 1     falls      equal to the row above
===================================================  =========  ====================================

The third row shows that a stall in the cycle of the write to ``STALL_EN`` is not recorded, that the
next one sets the bit, and that ``irq`` follows one cycle after the bit (interface specification,
section 10, request 14). The run fails if a difference is off by more than 0.01 ns.

6.3 Flush trials
~~~~~~~~~~~~~~~~

The byte sink lets lane 0 send a given number of bytes of the copy with lane 1 white and then holds
``bo_stall`` for 4,000 core cycles. The output register keeps one more byte, so the rest of the
segment fills the byte FIFO to a known level. A lane issues a decision only while 17 entries are free,
so it runs out of room at a fill of 80. At least four bytes of a segment are written after its last
decision (the two byte-outs of the flush, the held byte and 0xAC). A fill of 80 to 83 therefore runs
out of room only after the last decision, when no decision waits, and a fill of 97 cannot be reached
without a stall. Lane 1's segment must be out before the hold begins. The table gives the trials and
what the run requires.

===============  ====================================  ========================  ===========
Fill             Case                                  Required                  Passing run
===============  ====================================  ========================  ===========
79               never out of room                     bit 0, ``PAGE_DONE`` 1    bit 0
80 to 83         out of room after the last decision   bit 0, ``PAGE_DONE`` 1    bit 0
97               stall before the end                  bit 1, ``PAGE_DONE`` 0    bit 1
90, 86, 84, 85   search between 83 and 97              either                    1, 1, 0, 1
===============  ====================================  ========================  ===========

The search ends at 84 and 85, so five bytes follow the last decision of this segment. The hold lasts
past the lane's 256-cycle clear, so a lane that is back in coding with a full FIFO and no page to
code also must not set the bit.

6.4 Changed expectations
~~~~~~~~~~~~~~~~~~~~~~~~

No expectation changed. ``test=page_taken`` writes 0xFFFF to 0x0C and reads 0x0000 there. 0x0C is
now ``STALL`` with ``STALL_EN`` at 0, so the write clears nothing and the read still gives 0x0000.
The patch names the address ``ADDR_STALL`` there and changes the label and a comment. No earlier run
writes 0x0D, so the new ``irq`` term stays 0 in all of them.

6.5 Runs
~~~~~~~~

``make v21-src`` applied the four patches of ``eco/`` to ``build/jbe_chip_v21/src``. The bench was
run from a copy of that folder, with ``tests/`` linked in, and sign-off on the folder itself, as
follows.

::

    BENCH_BUILD=build/bench BENCH_JOBS=2 tb/run_bench.sh
    signoff run signoff/jbe_chip_v21.toml --only design,bench -j 2 --out build/signoff_v21_bench

Every run passed. The table gives the wall times of ``tb/run_bench.sh``, whose build took 10 min
with another build sharing the machine.

=================  ======  ========
Run                Result  Time (s)
=================  ======  ========
test=workload      PASS    0.47
test=pages         PASS    0.65
test=hazards       PASS    0.08
test=carry         PASS    0.06
test=widths        PASS    0.19
test=boundary      PASS    0.20
test=stall         PASS    0.93
test=resets        PASS    0.58
test=bist          PASS    0.22
test=bist_faults   PASS    0.58
test=spi           PASS    0.33
test=page_taken    PASS    0.56
test=coder_stall   PASS    1.68
=================  ======  ========

``test=coder_stall`` simulates 202,012 core cycles (1.47 ms, within the watchdog of 3 ms). Sign-off
gave the lines below. Its bench holds the twelve runs of ``design.json``, the most that it allows,
and took 6.0 s of simulation together (``rtl_simulation_s``), of which ``test=coder_stall`` took
1.9 s.

::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 69 s

6.6 Mutants
~~~~~~~~~~~

The mutation check was run on the patched copy with the default draw and with seeds 1 and 2, each
as below with its own ``--out`` folder, in 214 to 246 s each.

::

    signoff run signoff/jbe_chip_v21.toml --only mutants -j 4 --out build/signoff_v21_mutants

The table gives the figures. Every draw passes both bars.

=======  ==============  ==============  ===========================================================
Draw     All modules     Control logic   Mutants in the lines of release 2.1
=======  ==============  ==============  ===========================================================
default  26 of 30        18 of 20        105, ``write_now`` stuck at 1 in the decode of 0x0C, caught
seed 1   29 of 30        18 of 20        none drawn
seed 2   28 of 30        14 of 20        15, ``mode == MODE_CODE`` read as the drain mode in lane
                                         0's stall term, caught
=======  ==============  ==============  ===========================================================

Draw 105 survived the first run of the default draw, which gave 17 of 20 in control logic. The
mutated decode clears the bit in every cycle while the last write was a clear of 0x0C, so the bit
follows the stall and falls when it ends. Part 5 was added for it, and the draw now fails at
``STALL after the page of lane 1``. Every other survivor lies in logic of release
1.1 and is the same as in release 1.2's draws (section 4.3).

No draw reached most of the new lines, so 27 mutants of those lines were put by hand into a scratch
copy, selected by a plusarg, and ``test=coder_stall`` was run on each. None of these changes is part
of ``eco/stall_rtl.patch``. 23 failed the run. The table gives the four that passed.

===========================================  =======================================================
Change                                       Why the run passes
===========================================  =======================================================
stall term without ``mode == MODE_CODE``     Equal in every reachable state. A decision waits only
                                             in coding, since a page starts after the clear and the
                                             FIFO is reset with the coder.
stall term ``dec_valid && !dec_ready``       The same argument.
stall term with ``&& !issue`` added          Equal, since no room means no issue.
set from ``coder_stall`` one cycle late      No pin marks the first or last cycle of a stall, and
                                             the enable and the clear are timed against a stall in
                                             every cycle, where a late set looks the same.
===========================================  =======================================================

The 23 that failed are these: the stall term without the decision (flush trial at a fill of 80),
room alone (the BIST after part 7, whose lane 1 pointer is at 1), room left out, the term stuck at 0
and ``!dec_ready`` alone (parts 3 and 7), each lane's term alone and the AND of both (one lane never
sets the bit), no enable on the set, a clear that wins, a clear without bit 0, a clear taken from
bit 1, a clear that never acts, a clear by the disarm, the enable taken from bit 1 or decoded from
the low four address bits, a set with the written enable (section 6.2), ``STALL`` read through the
enable or reading the enable, ``irq`` without the term, without the enable or one cycle late, and
``write_now`` stuck at 1 in the decode of 0x0C.

6.7 Not checked
~~~~~~~~~~~~~~~

Sign-off's gate simulation (zero delay) runs the twelve runs on 2.1's synthesized and final
netlists, and section 6.8 gives the runs with the routed delays; coverage was not measured. The first cycle of a stall is not seen at a pin, so a set that lags the stall by a
cycle would pass. The parity of part 8 was checked by a trace only in the zero-delay simulation. The
hand mutants were run on ``test=coder_stall`` alone.

6.8 Routed gate simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make v21-gatesim`` (``flow/v21_gatesim.mk``) runs ``test=coder_stall`` and ``test=page_taken`` on
2.1's final netlist with the SDF file of each corner, the latest delays at the slow corner and the
earliest at the fast corner, in Icarus with the kit's cell, pad and SRAM models
(``checks/bench_sdf.sh``). The SDF file is rewritten as for the scan checks (``runs/scan_test.rst``,
section 2), with one difference (``--macro-wires``): each wire from a macro's read data carries its
own bit's clock-to-output delay, where the scan checks give each read bus one path.

Icarus 13 does not read the bench as written, so ``checks/bench_sdf_icarus.py`` writes a copy in forms
that it reads. Each rewrite is an exact line or a pattern that must be found, or the copy is not
written and the check fails (seen on a bench whose ``test_name`` line had one space less). The
table lists them.

=====================================  ==========================================================
Form that Icarus refused or ran wrong  Rewrite
=====================================  ==========================================================
``inside`` on a character              comparisons
unpacked ``localparam`` arrays         variables set at time 0 (the MQ decoder's tables)
package arrays initialised by          no initialiser: ``registered`` is a bit array, and
``default``                            ``faults`` is set by ``clear()`` before each fault run
function with output arguments         a task (``locate``, called only by the bench's own SRAM
                                       models, which are not in this run)
field of a package array's element     a package function that returns it
package array written, package         the two names imported into the bench
function called, from the bench
ternary of a string literal and a      ``if`` and ``return``
string
bit select after a queue index         a size cast or a shift by 8
queue local to an automatic task       a queue of the bench module, filled anew by each call of
(vvp stopped at its ``size()``)        ``check_pages`` and ``check_half_page``, its only users,
                                       both called from the test's own thread
``case`` on a string (vvp compared     the test name in a vector of 24 characters
an empty vector and ran the workload)
=====================================  ==========================================================

The bench's own pin monitors want each output to change in the time step of its clock edge, which
only a netlist without delays does, so ``checks/bench_sdf_delays.sv`` holds them off and checks the
pins where the bench samples them instead: ``pix_ready`` unchanged between its sample 0.2 ns before a
``pix_clk`` edge and the edge, ``bo_*`` moving only while ``bo_clk`` is high, the ``bo_clk`` period
at twice ``core_clk``'s, and ``spi_miso`` at 0 under a high ``spi_csn``. It also proves that the
delays were applied: ``bo_clk`` must trail a ``core_clk`` edge. The bench's own checks of the
streams, registers and ``irq`` all run. A run passes on ``BENCH PASS``, the proof line, no SDF
message and no time-out.

Run ``g16`` is ``checks/bench_sdf.sh`` with the scripts of ``0151b1d`` on run ``rel16``'s 2.1 final
netlist and SDF files, two runs at a time for each corner and both corners at once, beside
``rel16``'s own checks. Every run passed.

=================  ======  ======  =============  ===========  =========================================
Run                Corner  Result  Core cycles    Time (s)     ``bo_clk`` after a ``core_clk`` edge
=================  ======  ======  =============  ===========  =========================================
test=coder_stall   slow    PASS    202,059        1,557        6.043 ns
test=page_taken    slow    PASS    71,296         513          6.043 ns
test=coder_stall   fast    PASS    202,047        1,452        2.541 ns
test=page_taken    fast    PASS    70,864         493          2.541 ns
=================  ======  ======  =============  ===========  =========================================

In the release run ``rel17`` (``make v21-gatesim`` within ``make signoff``, scripts of ``0151b1d``,
both corners at once with an hour a run) every run passed again with the same core cycles and
``bo_clk`` figures: ``test=coder_stall`` in 1,792 s (slow) and 1,725 s (fast), ``test=page_taken``
in 637 and 613 s (``runs/release.rst``, section 23).

Before it, ``test=page_taken`` passed on 2.0.1's synthesized netlist without delays (74 s) and on
2.0.1's final netlist with the slow SDF file (527 s, 6.039 ns). The cycle counts differ from the
zero-delay runs (202,012 for ``test=coder_stall``) since the runs wait on the pins, and the
``PAGE_TAKEN`` sweep turned at a lead of 91 ``pix_clk`` edges against 92 without delays.

Not checked in these runs: the timing checks of the cell models (Icarus runs none), the bench's
own pin monitors (above), conditional delay paths (left out, as for the scan checks), wire delays
under 10 ps beyond a net's nearest load, and the other ten runs of the bench.

