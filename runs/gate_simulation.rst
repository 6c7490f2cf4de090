Gate simulation and clock gates
===============================

1. Symptom
----------

The sign-off gate simulation of the synthesized netlist failed every
bench run from every start state (run ``gate1``, on the netlist of
``place_6``). The bench's own MQ decoder saw the first wrong pixel at the
start of the first segment:

::

    fail synth/test=workload: fails from seed1, seed2, seed3, ones:
      BENCH FAIL test=workload: virus page: lane 0 page 0 decodes to 1 at
      pixel (0, 0), sent 0 (at 357438.800 ns)
    fail synth/test=carry: fails from seed1, seed2, seed3, ones:
      BENCH FAIL test=carry: carry: lane 0 page 0 decodes to 0 at pixel
      (21, 0), sent 1

The same bench passes all ten runs on the RTL, and the cycle counts of
the netlist runs equal the RTL's, so the byte values and not the
sequencing differ.

2. Diagnosis
------------

Synthesis inserts clock gates (``sg13g2_slgcp_1``) with Yosys's
``clockgate`` on every enable group of eight flip-flops or more. Each run
below synthesizes the same RTL with gating limited to a set of modules
and runs ``signoff run --only gatesim`` on the result. The table gives
the synthesized-netlist items that passed, out of ten.

=================  ==============================================  ===========  ======
Run                Modules with clock gates                        Gated flops  Passed
=================  ==============================================  ===========  ======
``gate1``          all                                             3,372        0
``gate_nocg``      none                                            0            10
``gate_inlanes``   lane feed and BIST engines                      160          10
``gate_nobyte``    all but the byte FIFOs and the byte output      1,618        10
``gate_onlybyte``  only the byte FIFOs and the byte output         1,754        0
=================  ==============================================  ===========  ======

The fault lies in the gated clocks of the byte FIFOs (written on
``core_clk``, read combinationally from the ``byte_clk`` output
registers) and the byte output. The simulation has no delays, and the
finer cause (a zero-delay ordering of the gated ``core_clk`` against the
divided clock, or a fault of the inserted gating itself) was not
isolated.

3. Fix
------

``flow/synth.tcl`` leaves the byte FIFOs and the byte output out of
clock gating. The byte FIFO entries are written about twice every eight
decisions, so their gating would have saved clock power. The power
figures of later runs include their ungated clocks.

4. Not checked
--------------

The gate simulation of the final netlist of this fix awaits its routed
database. Timing of the clock-gating checks was not compared between the
two netlists.
