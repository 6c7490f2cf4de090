Worst paths and congestion of run rel6
======================================

1. Worst paths
--------------

The table gives the worst setup and hold path of each mode and corner
in the sign-off command's timing reports of ``rel6``
(``build/signoff/jbe_chip/timing/MODE/CORNER/``), as written by
``checks/path_excerpt.py``. The table equals the one that the same
script wrote from ``rel5p``'s reports, whose final database ``rel6``
repeats byte for byte.

.. Written by checks/path_excerpt.py from the sign-off timing reports of run rel6.

=====  ======  =====  ==========  ========  ======================================================  =======================================================
Mode   Corner  Check  Slack (ns)  Group     Startpoint                                              Endpoint
=====  ======  =====  ==========  ========  ======================================================  =======================================================
func   slow    setup  +0.005      pix_clk   u_core.u_pix_in.pix_ready_reg                           pix_ready
func   slow    hold   +0.043      core_clk  u_core.u_lane1.u_coder.u_interval.word[24]_reg          u_core.u_lane1.u_coder.u_state.u_macro
func   typ     setup  +1.894      pix_clk   u_core.u_pix_in.pix_ready_reg                           pix_ready
func   typ     hold   +0.064      core_clk  u_core.u_lane0.u_ctx_former.g_stream[1].address[1]_reg  u_core.u_lane0.u_row_store.g_buffer[3].u_buffer.u_macro
func   fast    setup  +2.262      path      pix_page_start                                          u_core.u_lane0.u_row_store.buffer_data[0][1]_reg
func   fast    hold   +0.009      core_clk  u_core.u_lane1.u_coder.u_interval.word[24]_reg          u_core.u_lane1.u_coder.u_state.u_macro
shift  slow    setup  +0.583      path      u_core.u_spi_slave.spi_miso_reg                         spi_miso
shift  slow    hold   +0.149      core_clk  u_core.u_lane1.u_coder.u_bytes.entries[214]_reg         u_core.u_lane1.u_row_store.buffer_data[2][11]_reg
shift  typ     setup  +3.204      path      u_core.u_spi_slave.spi_miso_reg                         spi_miso
shift  typ     hold   +0.104      core_clk  u_core.u_lane1.u_coder.u_bytes.entries[214]_reg         u_core.u_lane1.u_row_store.buffer_data[2][11]_reg
shift  fast    setup  +4.531      path      u_core.u_spi_slave.spi_miso_reg                         spi_miso
shift  fast    hold   +0.073      core_clk  u_core.u_regs.perf[0]_reg                               u_core.u_regs.status[1]_reg
bist   slow    setup  +0.005      pix_clk   u_core.u_pix_in.pix_ready_reg                           pix_ready
bist   slow    hold   +0.043      core_clk  u_core.u_lane1.u_coder.u_interval.word[24]_reg          u_core.u_lane1.u_coder.u_state.u_macro
bist   typ     setup  +1.894      pix_clk   u_core.u_pix_in.pix_ready_reg                           pix_ready
bist   typ     hold   +0.064      core_clk  u_core.u_lane0.u_ctx_former.g_stream[1].address[1]_reg  u_core.u_lane0.u_row_store.g_buffer[3].u_buffer.u_macro
bist   fast    setup  +2.262      path      pix_page_start                                          u_core.u_lane0.u_row_store.buffer_data[0][1]_reg
bist   fast    hold   +0.009      core_clk  u_core.u_lane1.u_coder.u_interval.word[24]_reg          u_core.u_lane1.u_coder.u_state.u_macro
=====  ======  =====  ==========  ========  ======================================================  =======================================================

The worst setup path in ``func`` and ``bist`` is the pixel port's
ready output. Its register takes the first ``pix_clk`` buffer at the
pad, and the 16 mA output pad driving the 5 pF board load takes most of
the 5.0 ns that the specification leaves after the output delay:

::

    0.2977 ^ u_pad_pix_clk/p2c (sg13g2_IOPadIn)
    0.4455 ^ clk_pix_first_buf/X (sg13g2_buf_16)
    0.5813 ^ clk_split_316603/X (sg13g2_buf_16)
    0.5888 ^ u_core.u_pix_in.pix_ready_reg/CLK (sg13g2_sdfrbpq_2)
    1.1091 ^ u_core.u_pix_in.pix_ready_reg/Q (sg13g2_sdfrbpq_2)
    4.7746 ^ u_pad_pix_ready/pad (sg13g2_IOPadOut16mA), 5000 fF, slew 2.084 ns
    4.7800   data required time (10.0 - 0.22 uncertainty - 5.0 output delay)
    0.0054   slack (MET)

The worst hold path at the fast corner runs from the MQ interval
register of lane 1 into the state macro's write data, +0.009 ns.

2. Congestion
-------------

Global routing of ``rel6`` ended with no overflow on any layer. Its
final congestion report, from the global-route log:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    ---------------------------------------------------------------------------------------
    Metal1               0             0            0.00%             0 /  0 /  0
    Metal2          348292         82442           23.67%             0 /  0 /  0
    Metal3          515575        101748           19.73%             0 /  0 /  0
    Metal4          528826         49615            9.38%             0 /  0 /  0
    Metal5          627469         13446            2.14%             0 /  0 /  0
    ---------------------------------------------------------------------------------------
    Total          2020162        247251           12.24%             0 /  0 /  0

Detailed routing ended with no violation, and the repair stage's full
reroute also. The routed wire length is 1,828,223 um (``rel6``'s sign-off report), 33% on Metal2,
41% on Metal3, 21% on Metal4 and 5% on Metal5, none above
(``signoff.csv``).
