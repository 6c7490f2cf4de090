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
``core_clk``, read from the ``byte_clk`` side) and the byte output.

3. Cause
--------

``byte_clk`` is ``core_clk`` divided by the flip-flop
``u_core.u_clk_div2.divided_reg``, so each rising edge of ``byte_clk``
falls on a rising edge of ``core_clk``. The read side of each byte FIFO
used ``write_index`` and ``write_lap`` from their ``core_clk`` flops as
they were. On silicon, with both clocks balanced, every ``byte_clk`` flop
and clock gate takes the value that the pointer held before the shared
edge.

In a zero-delay simulation ``byte_clk`` rises one evaluation step after
``core_clk``, because a flip-flop drives it, and by then the ``core_clk``
flops hold their new values. A plain ``byte_clk`` flop takes the new
pointer, as in the RTL bench. The latch of a clock gate on ``byte_clk``
closes in the same step in which the new enable appears, so the gate
keeps the enable of the old pointer. The RTL and a netlist without gates
on the byte side see the new pointer everywhere and agree. The gated
netlist mixes the two views.

In ``u_core.u_byte_out``, ``bo_valid`` is a single flop on the plain
``byte_clk``, while ``bo_data``, ``bo_lane`` and ``bo_eos`` share one
clock gate, and each FIFO's ``read_index`` and ``read_lap`` share
another. Both gates are enabled through ``bf_valid``. When a byte enters
an empty FIFO on a shared edge, ``bo_valid`` rises but ``bo_data`` keeps
the previous byte and ``read_index`` stays. The host takes the previous
byte a second time, and the lane's segment gains a byte.

The reproduction (run ``gate2_bytegated``) synthesizes the frozen RTL
with ``flow/synth.tcl``, the byte modules no longer left out of
``clockgate``, and runs ``signoff run --only gatesim`` on the netlist.
All ten items fail as in section 1, and the carry run receives 618 + 632
bytes where the model gives 464 + 471. The bytes that the host takes
were compared with an RTL run of the same bench. In the carry run the
first difference is lane 0 byte 3 at 5844.020 ns, where the RTL gives
0x4C and the netlist repeats 0x14, which the host took at 5800.220 ns.
In the workload run the host takes a lane 0 byte 0x00 at 23013.620 ns,
the reset contents of the output register, ahead of lane 1's first byte.

The waves below come from the carry run from ``seed1``, built with the
sign-off command's own Verilator line and tracing added. The flat netlist
names its nets by number, so each net is named here by the flip-flop or
clock gate that drives it. The columns give the enable, latch and output
of the clock gate of ``bo_data``, the two lanes' pointers and the output
register, at the ``core_clk`` rising edges around the first wrong
byte.

=========  ========  ======  =====  ====  ===========  ==========  ===========  ==========  ========  =======  =======
Time (ns)  byte_clk  Enable  Latch  GCLK  write_index  read_index  write_index  read_index  bo_valid  bo_lane  bo_data
                                          lane 0       lane 0      lane 1       lane 1
=========  ========  ======  =====  ====  ===========  ==========  ===========  ==========  ========  =======  =======
5829.420   0         0       0      0     3            3           3            3           0         0        14
5836.720   1         1       0      0     4            3           3            3           1         0        14
5844.020   0         1       1      0     4            3           4            3           1         0        14
5851.320   1         1       1      1     4            3           4            4           1         1        ab
5865.920   1         0       1      1     4            4           4            4           1         0        4c
=========  ========  ======  =====  ====  ===========  ==========  ===========  ==========  ========  =======  =======

At 5836.720 ns lane 0 writes 0x4C and ``write_index`` moves from 3 to 4.
``bo_valid`` takes the new pointer and rises, while the gate's latch
still holds the enable of the old pointer, so no gated edge reaches
``bo_data`` or ``read_index``. The host takes the stale 0x14 at the
falling edge at 5844.020 ns. The RTL loads 0x4C, ``bo_valid`` and the
read pointer together at 5836.720 ns.

Yosys's gates are correct, because each gate's enable is the enable of
the flops that it replaces. The latch model is also correct, because the
cell holds its enable from the rising clock edge on. The cause lies in
the RTL, whose same-edge crossing gives an outcome in a zero-delay
simulation that depends on evaluation order. The sign-off simulation is
zero-delay by definition, so the fix goes into the RTL.

4. Fix
------

The read side takes the write pointer through a register on
``byte_clk``, and ``bf_valid`` compares ``read_index`` with that copy.
The change is in ``jbe_byte_fifo``:

::

    always_ff @(posedge byte_clk or negedge byte_rst_n) begin
        if (!byte_rst_n) begin
            write_index_seen <= '0;
            write_lap_seen   <= 1'b0;
        end else begin
            write_index_seen <= write_index;
            write_lap_seen   <= write_lap;
        end
    end

    assign bf_valid  = read_index != write_index_seen || read_lap != write_lap_seen;

The copy changes only after a ``byte_clk`` edge. Every entry below it
was written at least two ``core_clk`` edges before the ``byte_clk`` edge
that reads it, and ``room`` keeps writes away from the entry under
``read_index``. Each flop and clock gate on the read side therefore sees
the same values at a shared edge in any evaluation order, as on silicon.
The eight new flops per lane have no enable and get no clock gate. A
byte reaches the port one ``byte_clk`` cycle later. The workload run on
the RTL takes 48,955 cycles instead of 48,948, at 1,999 pixels per
thousand cycles, as before.

The change is not in ``rtl/`` yet, because the RTL is frozen and the
change restarts the layout. With it, ``flow/synth.tcl`` can gate every
module again. The table below gives the synthesized-netlist items of
``signoff run --only gatesim`` that passed, out of ten, together with
``signoff run --only bench`` on the RTL.

===================  =========  ===============  ===========  =========  ===============
Run                  RTL        Byte path gated  Gated flops  RTL bench  Gate simulation
===================  =========  ===============  ===========  =========  ===============
``gate2``            frozen     no               1,618        10         10
``gate2_bytegated``  frozen     yes              3,372        10         0
``gate3``            with copy  yes              3,372        10         10
``gate3_nobyte``     with copy  no               1,618        10         10
===================  =========  ===============  ===========  =========  ===============

With the copy the gated wave of the same byte reads as follows.

=========  ========  ======  =====  ====  ===========  ================  ==========  ========  =======  =======
Time (ns)  byte_clk  Enable  Latch  GCLK  write_index  write_index_seen  read_index  bo_valid  bo_lane  bo_data
                                          lane 0       lane 0            lane 0
=========  ========  ======  =====  ====  ===========  ================  ==========  ========  =======  =======
5829.420   0         0       0      0     3            3                 3           0         0        14
5836.720   1         1       0      0     4            4                 3           0         0        14
5844.020   0         1       1      0     4            4                 3           0         0        14
5851.320   1         1       1      1     4            4                 4           1         0        4c
=========  ========  ======  =====  ====  ===========  ================  ==========  ========  =======  =======

``bo_valid``, ``bo_data`` and ``read_index`` now load together at
5851.320 ns, and the host takes 0x4C at 5858.620 ns.

5. Power
--------

The byte path's power was taken from the workload run by
``checks/power_runs.sh`` on the synthesized netlists of ``gate2`` and
``gate3``, with all ten runs each. The script needs a database, so each
netlist was read into OpenROAD with the die, core, pad and macro
locations of ``c3`` and its standard cells placed by global placement
alone (density 0.60), without scan, clock tree or repair.
``checks/power_report.tcl`` then estimates the wires from that
placement. The byte path is every instance of the two byte FIFOs and of
``u_core.u_byte_out``, whose cells the synthesis of these two runs named
by scope before flattening. Its power is OpenSTA's instance power on the
workload's activity, at the typical corner. The byte path's clock pins
on the ungated ``core_clk`` and ``byte_clk`` nets are added as switching
power at 1.2 V and the clock frequency, because the power of the
``core_clk`` net is booked to its pad, which the core figure leaves out.

The table below gives the results.

=======================================  ===================  ===================
Figure (workload, typical corner)        ``gate2`` (ungated)  ``gate3`` (gated)
=======================================  ===================  ===================
Core power (mW)                          48.641               35.809
Next highest run (mW)                    42.393 (boundary)    29.595 (boundary)
Byte path cells                          12,770               10,961
Byte path flops                          1,771                1,787
Byte path clock gates                    0                    195
Flops (mW)                               14.095               0.605
Clock gates (mW)                         --                   0.416
Logic (mW)                               1.250                1.482
Clock pins on ungated clocks (pF)        5.612                1.240
Clock pins on ungated clocks (mW)        1.099                0.238
Byte path total (mW)                     16.44                2.74
=======================================  ===================  ===================

Gating the byte path saves about 13.7 mW at the virus load, most of it
in the internal clock power of the 1,728 FIFO entry flops, which a gate
now clocks only when their entry is written. The 16 copy flops take
0.067 mW. The pad group, which carries the ``core_clk`` net, falls from
14.205 to 13.349 mW. The power runs passed on both netlists, with the
workload the highest run. These figures are estimates from placement
wires without a clock tree. The tree buffers that drive the byte FIFO
flops are in neither column, so they cannot be compared with the routed
figures of ``c3f``.

6. Not checked
--------------

The copy was not run through the layout, because the RTL is frozen. The
gate simulation of the final netlist, static timing of the new
``write_index`` to ``write_index_seen`` paths and of the clock gating
checks of the byte path's gates, equivalence, clock-domain crossings,
coverage, mutants, the four-state check and the scan shift simulation
were not run with it. The final-netlist items of the gate simulation
were left without a database in these runs and did not run. The gated
netlist was simulated only in Verilator, as the sign-off command does.
``byte_rst_n`` is also taken on ``byte_clk`` from a ``core_clk`` flop at
a shared edge, but by a single plain flop that no clock gate reads, so
it was left as it is.
