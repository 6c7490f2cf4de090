Clock skew figures of run c3f
=============================

1. Two figures
--------------

On run ``c3f`` the sign-off record gives a clock skew of 2.517 ns, while
``checks/clock_skew.tcl`` reports 0.346 ns for ``core_clk``. Both come
from the ``func`` mode at the slow corner, but they measure different
things, as the table shows.

=============================  ========  =======================================================  =====================================================================
Figure                         Value     Measure                                                  Earliest and latest pin
=============================  ========  =======================================================  =====================================================================
sign-off ``clock_skew_ns``     2.517 ns  spread of the mean (early and late) arrival of the       ``u_core.u_clk_div2.divided_reg/CLK`` 0.853, rising edge;
                                         active edge over every sink of one clock                 ``scan_lockup_6_1/GATE_N`` 3.370, falling edge
``checks/clock_skew.tcl``      0.346 ns  spread of the late rising arrival over the register      ``u_core.u_lane0.u_coder.u_interval.qe_zeros[2]_reg/CLK`` 2.567;
                                         and macro clock pins, divider flip-flop left out         ``u_core.u_lane0.u_row_store.g_buffer[1].u_buffer.u_macro/A_CLK`` 2.912
=============================  ========  =======================================================  =====================================================================

Both pins of the sign-off pair are ``core_clk`` sinks. The divider
flip-flop generates ``byte_clk`` and is tapped off the trunk on
purpose, ahead of the lane taps (``clk_tap_byte_buf``). The lockup
latch is open while ``core_clk`` is low, so its active edge is the
falling one, and the ``core_clk`` pad passes a falling edge 0.55 ns
slower than a rising one (0.724 against 0.170 ns early, slow corner).
Its branch also runs through delay buffers and the clock gate
``_46675_``. Without the divider and the latches, the same measure spans
2.492 to 2.841 ns, or 0.349 ns, close to the own check's 0.346 ns on
the flow's parasitics.

2. Timed paths
--------------

The pair is no timed path, and it is not one between ``core_clk`` and
``byte_clk``. ``find_timing_paths`` finds no path from
``divided_reg`` to ``scan_lockup_6_1`` or back, at setup or hold.
``scan_lockup_6_1`` carries chain 6 from ``core_clk`` into
``u_core.u_spi_slave.wr_data[7]_reg/SCD`` in the ``spi_sclk`` domain.
The divider's own clock pin enters every ``byte_clk`` path only through
the generated clock's source latency.

The timed register pairs between the two clocks are listed below with
the difference of their clock arrivals (capture minus launch, mean of
early and late) in ``func`` at the slow corner.

===================  ==============================================  ===============  =========================================================
Paths                Pins                                            Difference (ns)  Extreme pair
===================  ==============================================  ===============  =========================================================
core_clk > byte_clk  flip-flops                                      -0.094 to 0.160  ``u_bytes.write_index[5]_reg`` to ``read_index[1]_reg``
core_clk > byte_clk  lockup latches ``scan_lockup_3_0``, ``_4_0``    -0.473, -0.484   latch to ``u_bytes.read_index[4]_reg``, ``[2]_reg``
byte_clk > core_clk  flip-flops                                      -0.135 to 0.121  ``u_bytes.read_index[1]_reg`` to ``s1_valid_reg``
byte_clk > core_clk  clock gates ``_46679_``, ``_46680_``            down to -0.608   ``u_bytes.read_index[1]_reg`` to ``_46679_/CLK``
===================  ==============================================  ===============  =========================================================

There are 58 launch and capture pairs from ``core_clk`` to
``byte_clk`` and 126 back. Between flip-flops of the two clocks the
difference stays within 0.16 ns, well inside the specification's
0.6 ns. The latches and clock gates sit off the register leaves by
construction.

OpenSTA's ``report_clock_skew`` on the same session picks yet another
pair for ``core_clk``, a scan hop into the divider that meets timing
with 4.280 ns of setup and 2.363 ns of hold slack::

    Clock core_clk
      2.877 source latency u_core.u_lane1.u_bist.phase[1]_reg/CLK ^
     -0.797 target latency u_core.u_clk_div2.divided_reg/CLK ^
      0.220 clock uncertainty
     -0.090 CRPR
    --------------
      2.210 setup skew

3. Commands
-----------

The sign-off session was rebuilt in openroad from the repository root
with the slow Liberty files of the Makefile's ``SLOW_LIBS``,
``build/c3f/final.odb``, ``constraints/jbe_chip.func.sdc`` and
propagated clocks. The sign-off's slow parasitics of run ``c3`` equal
that run's ``6_final.spef`` except for the line ``*C_UNIT 1.12 PF``, so
``c3f``'s ``6_final.spef`` was read with that line in place of
``*C_UNIT 1 PF``. The session then gives the sign-off's worst setup
slack (-14.70 ns), and the sinks were measured as follows::

    foreach pin [all_registers -clock_pins] {
        foreach clock [get_property $pin clocks] {
            if {[string match *GATE_N [get_full_name $pin]]} {
                set arrival [expr {([get_property $pin arrival_max_fall] + [get_property $pin arrival_min_fall]) / 2.0
                                   - [get_property $clock period] / 2.0}]
            } else {
                set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
            }
            puts "[get_full_name $clock] [get_full_name $pin] $arrival"
        }
    }

The extremes for ``core_clk``::

    low  0.853351 u_core.u_clk_div2.divided_reg/CLK (sg13g2_sdfrbpq_1)
    low  2.492114 u_core.u_lane0.u_coder.u_interval.qe_zeros[2]_reg/CLK (sg13g2_sdfrbpq_1)
    high 2.840746 u_core.u_lane0.u_row_store.g_buffer[1].u_buffer.u_macro/A_CLK (RM_IHPSG13_1P_256x16_c2_bm_bist)
    high 3.254710 scan_lockup_3_0/GATE_N (sg13g2_dllrq_1)
    high 3.274950 scan_lockup_4_0/GATE_N (sg13g2_dllrq_1)
    high 3.370134 scan_lockup_6_1/GATE_N (sg13g2_dllrq_1)
    spread 2.516783

The same measure on run ``c3``, with the sign-off's own parasitics of
that run, gives 2.565963 ns between ``divided_reg/CLK`` (0.884975) and
``scan_lockup_3_0/GATE_N`` (3.450938), which matches both the record's
2.565964 ns and the sink arrivals in its timing tables.

4. Not checked
--------------

Only ``func`` at the slow corner was measured. The ``c3f`` figure rests
on the rebuilt parasitics, since the sign-off's own files for that run
were overwritten by run ``c3``. Which pins the 0.6 ns bound of the
specification should cover (flip-flops only, or also the divider,
lockup latches and clock gates) is for the specification to say.
