Memory BIST against faulty macros
=================================

1. Fault models
---------------

The bench's run ``test=bist`` showed only that BIST passes on good macros. The run
``test=bist_faults`` places a fault in one macro of a lane, starts BIST through ``BIST_CTRL`` and
reads the outcome from ``STATUS`` and ``BIST_RESULT`` as the interface specification gives them
(sections 6.6, 6.9 and 8). Each lane whose macros hold no fault must read 0 in its fail bit and
macro field.

The faults are held by the bench's own models of the two macros (``tb/jbe_tb_sram_1p.sv`` and
``tb/jbe_tb_sram_2p.sv``), which behave as the kit's functional models while no fault is set.
Each model finds its lane and macro number from its own instance name, so the same models serve
the RTL and the netlists, where the macro instances keep their names. Row buffer ``k`` is
``g_buffer[k]`` of the row store, and the state macro is macro 4. The bench sets the faults
through the package ``jbe_tb_faults`` and never refers into the chip. The run fails at once
unless all ten models have registered, so it fails with the kit's models, which register none.

Two fault types are modelled. A stuck-at cell reads its stuck value whatever is written. In an
idempotent coupling fault, a write that moves the aggressor cell to a given value sets the victim
cell, in another word, to a given value.

2. Runs
-------

The commands below were run from the repository's root. The netlist is the final netlist of run
``c3f``.

::

    tb/run_bench.sh
    checks/bist_sim.sh build/c3f/final.v
    signoff run signoff/jbe_chip.toml --only mutants -j 4
    signoff run signoff/jbe_chip.toml --only design,bench,coverage -j 4
    signoff run signoff/jbe_chip.toml --only gatesim -D build=build/c3f -j 4

The signoff runs used ``design.json`` with ``test=bist_faults`` among the bench runs and
``tb/jbe_tb_faults.sv`` among its files, and ``signoff/jbe_chip.toml`` with the two models under
``[[macro]]``, as committed with this record.

3. Results
----------

The table below gives each case of ``test=bist_faults`` and the ``BIST_RESULT`` that it read.
Every case gave the same value on the RTL and on the ``c3f`` netlist, and each value is the one
that the interface specification requires. Each case also checks that the start clears
``BIST_FAIL``, that ``BIST_RESULT`` keeps the last result while BIST runs, and that ``irq`` follows
``BIST_DONE``.

=====  ====  ================  ==========================================  =============
Case   Lane  Macro             Fault (word.bit)                            BIST_RESULT
=====  ====  ================  ==========================================  =============
1      0     row buffer 0      0x00.0 stuck at 0                           0x0001
2      1     row buffer 3      0xff.15 stuck at 1                          0x0062
3      0     state macro       0x37.31 stuck at 1                          0x0011
4      1     state macro       0xc8.6 stuck at 0                           0x0082
5      0     row buffer 2      0x40.9 set to 1 when 0x41.3 goes to 1       0x0009
6      1     row buffer 1      0xa5.2 set to 0 when 0x90.12 goes to 0      0x0022
7      0     state macro       0xe0.17 set to 0 when 0x10.17 goes to 1     0x0011
8      1     state macro       0x02.30 set to 1 when 0xfe.0 goes to 0      0x0082
9      0, 1  row buffers 1, 2  0x80.8 stuck at 1 in lane 0, 0x06.7 set     0x0047
                               to 0 when 0x05.7 goes to 1 in lane 1
10     --    --                none                                        0x0000
=====  ====  ================  ==========================================  =============

The run times are given in the table below. The whole RTL bench now has eleven runs, which all
pass in 8.5 s. In the signoff runs, the bench passed 16 of 16 items, coverage reached 98.2% of
lines and 97.3% of branches, and the gate simulation passed all eleven runs on the synthesized and
the final netlist of ``c3f`` from three random starts and from all ones (22 of 22 items).

=================  ===============  ===========  ==========
Run                Netlist          Core cycles  Wall time
=================  ===============  ===========  ==========
``bist``           RTL              23,388       0.30 s
``bist_faults``    RTL              62,025       0.94 s
``bist``           ``c3f`` final    23,388       7.5 s
``bist_faults``    ``c3f`` final    62,025       17.1 s
=================  ===============  ===========  ==========

``checks/bist_sim.sh`` now runs both tests and fails unless each passes, both BIST runs of
``test=bist`` finish, and each of the ten cases prints its ``reported as specified`` line. It
was seen to fail twice on bad input, each time on the ``c3f`` netlist from a scratch checkout.
With the expected lanes swapped in ``expected_result`` of ``tb/jbe_tb.sv`` it stopped at case 1:

::

    BENCH FAIL test=bist_faults: BIST case 1 (lane 0 row buffer 0 0x00.0 stuck at 0):
      BIST_RESULT 0x0001, expected 0x0002 (at 42920.595 ns)
    bist sim: FAIL

With the kit's SRAM models in place of the bench's own, it stopped before the first BIST:

::

    BENCH FAIL test=bist_faults: 0 SRAM models take faults, expected 10: the bench needs
      the models in tb/ (at 21.000 ns)
    bist sim: FAIL

4. Mutants
----------

The mutation check drew the same 30 mutants as before. The table below compares it with the run
at commit ``1d9d506``.

=======================  ==============  =============
Draw                     Before          With faults
=======================  ==============  =============
All modules (26 needed)  25 of 30        25 of 30
Control (14 needed)      18 of 20        19 of 20
=======================  ==============  =============

``test=bist_faults`` caught control mutant 102 (``target`` of lane 0's BIST engine stuck at 1),
which skips the row buffers. Case 1 then ended with ``STATUS`` 0x0004, ``BIST_DONE`` without
``BIST_FAIL``. The five survivors of the draw over all modules are unchanged:

::

    survivor 0: rtl/jbe_lane_bist.sv:105: u_core.u_lane1.u_bist.wait_count[2] stuck at 0
    survivor 9: rtl/jbe_lane_feed.sv:314: u_core.u_lane_feed.coding_lane1 is never reset
    survivor 15: rtl/jbe_async_fifo.sv:119: u_core.u_async_fifo.rd_valid is never reset
    survivor 26: rtl/jbe_sram_state.sv:25: ... inverted at pin B_BIST_CLK of
      u_core.u_lane0.u_coder.u_state.u_macro
    survivor 28: rtl/jbe_ctx_former.sv:208: u_core.u_lane1.u_ctx_former.g_stream[1].full stuck at 1

Survivor 0 shortens lane 1's setup wait from eight cycles to four, so lane 1 finishes four cycles
early. ``BIST_BUSY``, ``BIST_DONE`` and ``BIST_RESULT`` change only when both lanes have finished,
as the interface specification requires, so no pin or register shows when a single lane is done,
and a fault in lane 1 is still reported. Survivor 26 clocks the state macro's BIST writes on the
falling edge. Every BIST write still falls between the read before it and the read after it, so
the macro sees the same order of accesses and no stuck-at or coupling fault gives a different
result.

5. Not checked
--------------

The faults are one per lane, so the choice between two failing macros of one lane is not tested.
The specification does not give the order in which a lane tests its macros. Transition,
address-decoder and retention faults are not modelled, and neither are faults on the macros'
functional ports outside BIST. The netlist of the repair stage (run ``c3e``) was not simulated.
