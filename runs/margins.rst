Timing margins of runs rel6 and rel7
====================================

1. Margins by path class
------------------------

The margins below are the worst slack of each class of path in
``rel6``'s sign-off timing, one session per mode and corner with
extracted parasitics and 5% OCV. They are read from the slack lines of
the sign-off command's timing tables
(``build/signoff/jbe_chip/timing/MODE/CORNER/sta.tsv``), which give
every timed endpoint with its slack and the startpoint of its worst
path. A path is counted as clock to clock when it runs between two
pins of the core, as an input path when it starts at a port and as an
output path when it ends at one. Recovery and removal checks on the
reset pins are counted apart. The worst of each mode and corner equals
``report.json`` of ``rel6`` to the femtosecond.

The setup margins follow, in ns. ``bist`` gives the ``func`` figures in
every class and corner.

=====  ======  ==============  ======  =======  ========  =====
Mode   Corner  Clock to clock  Inputs  Outputs  Recovery  Worst
=====  ======  ==============  ======  =======  ========  =====
func   slow    +0.017          +1.419  +0.005   +1.927    +0.005
func   typ     +2.332          +1.937  +1.894   +3.965    +1.894
func   fast    +2.714          +2.262  +2.783   +5.116    +2.262
shift  slow    +5.818          +3.944  +0.583   +1.501    +0.583
shift  typ     +6.393          +5.247  +3.204   +3.860    +3.204
shift  fast    +6.726          +5.983  +4.531   +5.164    +4.531
bist   slow    +0.017          +1.419  +0.005   +1.927    +0.005
bist   typ     +2.332          +1.937  +1.894   +3.965    +1.894
bist   fast    +2.714          +2.262  +2.783   +5.116    +2.262
=====  ======  ==============  ======  =======  ========  =====

In ``shift`` the port paths are bounded by one core clock period
(7.299 ns) instead of the specification's port timing, and the path
from the ``core_clk`` pin to the ``bo_clk`` pin through the test clock
mux has +1.808, +4.119 and +5.132 ns at the slow, typical and fast
corners.

The hold margins follow, in ns. ``shift`` times hold only between
registers, because its port paths and resets carry no hold check.

=====  ======  ==============  ======  =======  =======  =====
Mode   Corner  Clock to clock  Inputs  Outputs  Removal  Worst
=====  ======  ==============  ======  =======  =======  =====
func   slow    +0.043          +0.592  +1.193   +0.717   +0.043
func   typ     +0.064          +0.328  +0.512   +0.389   +0.064
func   fast    +0.009          +0.197  +0.187   +0.205   +0.009
shift  slow    +0.149          --      --       --       +0.149
shift  typ     +0.104          --      --       --       +0.104
shift  fast    +0.073          --      --       --       +0.073
bist   slow    +0.043          +0.592  +1.193   +0.717   +0.043
bist   typ     +0.064          +0.328  +0.512   +0.389   +0.064
bist   fast    +0.009          +0.197  +0.187   +0.205   +0.009
=====  ======  ==============  ======  =======  =======  =====

The limiting path of each class in ``func`` is listed below, at the
corner where it is smallest.

=======  ===============  ======  ==================================================================================================================
Check    Class            Corner  Path
=======  ===============  ======  ==================================================================================================================
setup    clock to clock   slow    ``u_core.u_lane0.u_coder.u_state.u_macro/A_DOUT[18]`` to ``u_core.u_lane0.u_coder.u_forward.read_word[18]_reg/D``
setup    inputs           slow    ``pix_page_start`` to ``u_core.u_lane0.u_row_store.buffer_data[0][1]_reg/SCD``
setup    outputs          slow    ``u_core.u_pix_in.pix_ready_reg/Q`` to ``pix_ready``
setup    recovery         slow    ``u_core.u_reset_ctrl.u_core_rst_sync.q_reg/Q`` to ``u_core.u_clk_div2.divided_reg/RESET_B``
hold     clock to clock   fast    ``u_core.u_lane1.u_coder.u_interval.word[24]_reg/Q`` to ``u_core.u_lane1.u_coder.u_state.u_macro/B_DIN[24]``
hold     inputs           fast    ``pix_data[3]`` to ``u_core.u_async_fifo.entries[0][5]_reg/SCD``
hold     outputs          fast    ``u_core.u_byte_out.bo_valid_reg/Q`` to ``bo_valid``
hold     removal          fast    ``u_core.u_reset_ctrl.byte_rst_q_reg/Q`` to ``u_core.u_lane0.u_coder.u_bytes.read_index[0]_reg/RESET_B``
=======  ===============  ======  ==================================================================================================================

A table line gives only the worst path of its endpoint. An input path
into an endpoint whose worst path starts at a register is therefore
counted under clock to clock.

2. Margins by path group
------------------------

The timer groups paths by their capture clock, with ``path`` for the
paths under a maximum delay and ``asynchronous`` for recovery and
removal. The worst slack of each group in ``func``, in ns, is taken from
the sign-off setup and hold reports (``setup.rpt``, ``hold.rpt`` in the
same folders). ``bist`` gives the same figures.

================  =======  =======  =======  ======  ======  ======
Group             Setup    Setup    Setup    Hold    Hold    Hold
                  slow     typ      fast     slow    typ     fast
================  =======  =======  =======  ======  ======  ======
``core_clk``      +0.017   +2.809   +3.300   +0.043  +0.064  +0.009
``byte_clk``      +1.692   +2.332   +2.714   +0.342  +0.209  +0.138
``bo_clk``        +4.728   +5.986   +6.684   +1.193  +0.512  +0.187
``pix_clk``       +0.005   +1.894   +2.783   +0.346  +0.177  +0.092
``spi_sclk``      +14.218  +17.154  +18.668  +0.347  +0.201  +0.107
``path``          +0.756   +1.937   +2.262   --      --      --
``asynchronous``  +1.927   +3.965   +5.116   +0.717  +0.389  +0.205
================  =======  =======  =======  ======  ======  ======

In ``shift`` the groups are ``core_clk`` (setup +17.521, +18.355,
+18.850 ns, hold +0.149, +0.104, +0.073 ns), ``pix_clk`` (setup
+18.117, +18.757, +19.137 ns, hold +0.346, +0.177, +0.092 ns),
``spi_sclk`` (setup +19.879, +19.861, +19.825 ns, hold +0.347, +0.201,
+0.107 ns) and ``path`` (setup +0.583, +3.204, +4.531 ns), at the slow,
typical and fast corners.

3. Output pad of pix_ready
--------------------------

``pix_ready`` closes setup with 5 ps at the slow corner. Its register
takes ``pix_clk`` 0.589 ns after the clock edge at the port, its Q
reaches the pad's input (``c2p``) 0.530 ns later with a slew of
0.286 ns, and the 16 mA pad (``sg13g2_IOPadOut16mA``) takes 3.656 ns
with the late derate into the 5 pF board load, out of the 4.78 ns that
the 5.0 ns output delay and 0.22 ns of uncertainty leave.

The kit's Liberty gives the pad and its 30 mA counterpart
(``sg13g2_IOPadOut30mA``) the figures below, at 5 pF and at the slew
that ``rel6`` has at ``c2p`` (0.286, 0.185 and 0.125 ns at the slow,
typical and fast corners), interpolated between the tables' 3 and 7 pF
columns. The I/O supply is 3.0, 3.3 and 3.6 V at the three corners.

=====================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                                 Slow        Slow        Typical     Typical     Fast        Fast
                                       16 mA       30 mA       16 mA       30 mA       16 mA       30 mA
=====================================  ==========  ==========  ==========  ==========  ==========  ==========
Delay ``c2p`` to ``pad``, rise (ns)    3.481       3.618       2.076       2.198       1.454       1.566
Delay ``c2p`` to ``pad``, fall (ns)    3.261       3.451       1.758       1.894       1.135       1.239
Output transition, rise (ns)           2.084       1.550       1.368       1.042       0.978       0.766
Output transition, fall (ns)           2.024       1.852       1.306       1.236       0.940       0.918
``c2p`` capacitance (fF)               37.1        37.1        39.2        39.2        41.8        41.8
``pad`` max_capacitance (pF)           2.095       2.628       4.213       4.532       6.496       9.694
IOVDD internal energy, rise (pJ)       4.9         7.8         6.1         9.9         7.5         12.5
IOVDD internal energy, fall (pJ)       8.3         34.8        10.9        46.8        14.3        62.0
Edge current into 5 pF, rise (mA)      5.8         7.7         9.6         12.7        14.7        18.8
Edge current into 5 pF, fall (mA)      5.9         6.5         10.1        10.7        15.3        15.7
=====================================  ==========  ==========  ==========  ==========  ==========  ==========

The transitions run from 10% to 90% of the swing, so the edge current
is the average over that part of the edge, I = C dV/dt = 5 pF times
0.8 of the I/O supply over the transition time. Charging and
discharging the board load takes C V^2 = 45.0, 54.4 and 64.8 pJ per
cycle from IOVDD at the three corners with either pad. At typical, one
transition thus costs 35.7 pJ with the 16 mA pad and 55.5 pJ with the
30 mA pad. ``pix_ready`` switches seldom: its pad draws 2.1 uW in
sign-off's power figure of the virus run.

Both cells have an area of 14,400 um2 and the Liberty footprint
``inout``. In the kit's I/O LEF both are ``CLASS PAD OUTPUT``,
80 x 180 um on site ``sg13g2_ioSite``, with the same pins and pin
shapes, so the 30 mA pad fits the 16 mA pad's position unchanged, and
the register sees the same load.

The 30 mA pad was put in place of ``u_pad_pix_ready`` in a timing
session on ``rel6``'s final database and extraction, one corner a
session, without writing the database. The 16 mA pad there gives
sign-off's slack at each corner.

======  ===================  ===================  ======
Corner  16 mA, setup (ns)    30 mA, setup (ns)    Change
======  ===================  ===================  ======
slow    +0.005               -0.138               -0.144
typ     +1.894               +1.766               -0.128
fast    +2.783               +2.664               -0.118
======  ===================  ===================  ======

The change is not recommended. The 30 mA pad's faster edge does not
make it earlier: its 50% point at 5 pF comes 0.10 to 0.19 ns later at
every corner and edge, so setup at the slow corner would fail by 0.138 ns. It
also takes 55% more energy a transition, up to 33% more edge current
on a rising edge, and four times the internal energy on a falling edge,
and 5 pF stays above its ``max_capacitance`` at the slow and typical
corners, as for the 16 mA pad. Margin for ``pix_ready`` has to come
from the register side, where the clock takes 0.589 ns to the register
(0.298 ns to the pad's output and two ``sg13g2_buf_16``) and the
register 0.520 ns to its Q.

4. Release 1.1
--------------

The table compares the worst slack of each path group in ``func``
between ``rel6`` and ``rel7``, in ns, from the path group lines of the
sign-off setup and hold reports (``setup.rpt``, ``hold.rpt``) of each
run. ``bist`` gives the same figures in both runs.

================  ========  ========  ========  ========  ========  ========
Group             Setup     Setup     Setup     Hold      Hold      Hold
                  slow      slow      typ       fast      fast      typ
                  ``rel6``  ``rel7``  ``rel7``  ``rel6``  ``rel7``  ``rel7``
================  ========  ========  ========  ========  ========  ========
``core_clk``      +0.017    +0.185    +2.826    +0.009    +0.006    +0.072
``byte_clk``      +1.692    +1.929    +2.478    +0.138    +0.100    +0.182
``bo_clk``        +4.728    +4.791    +6.018    +0.187    +0.138    +0.408
``pix_clk``       +0.005    +0.004    +1.894    +0.092    +0.084    +0.163
``spi_sclk``      +14.218   +14.496   +17.318   +0.107    +0.111    +0.205
``path``          +0.756    +0.986    +1.940    --        --        --
``asynchronous``  +1.927    +2.298    +4.151    +0.205    +0.392    +0.690
================  ========  ========  ========  ========  ========  ========

The register paths of ``core_clk`` gained 168 ps of setup, since the
tree no longer holds the padded gate branches late, and the worst of
them is now lane 0's MQ coder (``u_code.count[0]_reg`` to
``u_code.held[0]_reg``, +0.185 ns). The chip's worst setup path is
still ``pix_ready``'s output, 1.8 ps less than in ``rel6``, and its
worst hold path is lane 1's row store address to its row buffer
macro (``u_core.u_lane1.u_row_store.write_address[1]_reg`` to
``g_buffer[1].u_buffer.u_macro``, +0.006 ns at the fast corner), 3 ps
less than ``rel6``'s worst. Those two margins were not recovered. The
16 mA pad stays on ``pix_ready`` (section 3).

5. Hold on placement estimates and on extraction
-------------------------------------------------

The repair stage's fast-corner hold session (``flow/hold_fast.tcl``)
repaired hold to 0.1 ns on placement estimates in ``rel7``, and its
check after the reroute read +0.006 ns on the extraction. The gap is
at the macros' inputs. ``checks/hold_estimate.tcl`` times one routed
database at the fast corner on placement estimates and then on its
extraction, with ``constraints/jbe_chip.func.sdc``. On ``rel7``'s
repaired database (``5_4_eco_1.odb`` with ``5_4_eco_1.spef``) the worst
hold is +0.100 ns on estimates and +0.006 ns extracted. Of the 98
endpoints under 0.1 ns extracted, 32 are SRAM inputs, and the four
under 50 ps are all SRAM inputs, which the estimates put 0.07 to
0.13 ns higher:

=========================================================  =========  =========
Endpoint (fast corner)                                     Extracted  Estimate
=========================================================  =========  =========
lane 1 row buffer 1 ``A_ADDR[1]``                          +0.006     +0.122
lane 1 state macro ``B_DIN[26]``                           +0.019     +0.144
lane 1 state macro ``B_DIN[27]``                           +0.027     +0.144
lane 1 row buffer 1 ``A_ADDR[2]``                          +0.037     +0.135
=========================================================  =========  =========

On the first of them, the launching register's clock comes 0.187 ns
earlier on the extraction than on the estimates and the macro's clock
pin 0.200 ns earlier, so the clocks cancel. The data path from the
register's Q to ``A_ADDR[1]`` takes 0.440 ns extracted against
0.549 ns on estimates, and 0.092 ns of that lies between the outputs
of the placement's macro-crossing buffer ``place11622`` and of
``place11621``, which it drives over a net of 0.127 pF on estimates
and 0.084 pF extracted: 0.193 ns on estimates, 0.101 ns extracted. The platform's estimate
gives every signal wire 2.07 ohm/um, between Metal2 and Metal3, while
the router takes such a crossing on Metal4 or Metal5, at 0.63 and
0.68 ohm/um (``setRC.tcl`` of the platform), so the estimate
overstates a long net's delay. For setup that is pessimistic; for hold
it hides the miss.

``HOLD_EXTRACTED=1`` (``3525346``; off by default) makes
each repair round's fast hold session read the extraction of the
round's routed input over the placement estimates, so that only the
nets that the round's repair step made or split keep estimates. Such a
split net keeps its old extraction (the timer warns on 231 nets in
``hx1``, ``STA-1651``), and the check after the reroute judges the
result on a fresh extraction. Trial ``hx1`` ran the repair stage with
it on ``rel7``'s routed database (six threads, ``c91672e``), trial
``hx2`` on ``rel8``'s (six threads, ``c91672e``); ``rel7`` and ``rel8``
ran their repair stages on eight threads without it. Each column gives
round 1 of the repair stage.

=====================================  ===========  ===========  ===========  ===========
Figure                                 ``rel7``     ``hx1``      ``rel8``     ``hx2``
=====================================  ===========  ===========  ===========  ===========
Routed input                           ``rel7``     ``rel7``     ``rel8``     ``rel8``
Fast hold session reads                estimates    extraction   estimates    extraction
Worst hold there before repair         +0.058 ns    +0.001 ns    +0.050 ns    -0.017 ns
Endpoints under 0.1 ns there           6            133          7            110
Delay cells (``hold*``) after repair   559          689          541          650
Setup after the reroute (slow)         +0.003 ns    +0.007 ns    +0.126 ns    +0.125 ns
Hold after the reroute (fast)          +0.006 ns    +0.072 ns    -0.008 ns    +0.056 ns
Pins over a limit, router, antennas    0, 0, 0      0, 0, 0      0, 0, 0      0, 0, 0
Round verdict                          clean        clean        over         clean
=====================================  ===========  ===========  ===========  ===========

The worst hold after ``rel7``'s reroute is lane 1's row store address
into row buffer 1, and after ``rel8``'s lane 1's context former address
into the same macro (``A_ADDR[1]``). The session that reads the
extraction mends 110 to 133 endpoints, with 109 to 130 more delay
cells than the session on estimates, and leaves 56 to 72 ps of hold
after the reroute, with no setup given away. ``rel8``'s second round read the
missed endpoint on estimates again, above its 0.1 ns margin (worst
+0.100 ns before repair). Its second round passed by the luck of the
reroute, with +0.010 ns (section 6). The release run of release 1.1,
``rel8``, was started before the trials and is built without the
option, which therefore stays off by default, so that ``make signoff``
runs the release's flow. Run ``rel9`` (``cce8a75``, where the option
was briefly the default) took the whole flow with it on from a clean
clone: one repair round, hold +0.056 ns at the fast corner and
``SIGNOFF PASS`` (``runs/release.rst``, section 10).

6. Release run rel8
-------------------

The table compares the worst slack of each path group in ``func``
between ``rel6``, ``rel7`` and ``rel8``, in ns, from the path group lines
of the sign-off setup and hold reports of each run. ``bist`` gives the
same figures.

================  ========  ========  ========  ========  ========  ========  ========
Group             Setup     Setup     Setup     Setup     Hold      Hold      Hold
                  slow      slow      slow      typ       fast      fast      fast
                  ``rel6``  ``rel7``  ``rel8``  ``rel8``  ``rel6``  ``rel7``  ``rel8``
================  ========  ========  ========  ========  ========  ========  ========
``core_clk``      +0.017    +0.185    +0.206    +2.849    +0.009    +0.006    +0.010
``byte_clk``      +1.692    +1.929    +1.123    +2.530    +0.138    +0.100    +0.099
``bo_clk``        +4.728    +4.791    +4.978    +6.122    +0.187    +0.138    +0.154
``pix_clk``       +0.005    +0.004    +0.125    +1.969    +0.092    +0.084    +0.131
``spi_sclk``      +14.218   +14.496   +14.509   +17.327   +0.107    +0.111    +0.104
``path``          +0.756    +0.986    +0.986    +1.942    --        --        --
``asynchronous``  +1.927    +2.298    +2.303    +4.184    +0.205    +0.392    +0.390
================  ========  ========  ========  ========  ========  ========  ========

``pix_ready``'s register now takes the first ``pix_clk`` buffer's net
itself (``db1d88d``, design review I23), and its output path gained
121 ps: +0.125 ns at the slow corner against +0.004 ns in ``rel7``. It
is still the chip's worst setup path (sign-off's chip-wide figure
+0.124 ns); the worst ``core_clk`` register path has +0.206 ns. The
worst hold is +0.010 ns at
the fast corner in ``core_clk``, 1 ps above ``rel6``'s and 4 ps above
``rel7``'s; it was repaired in the repair stage's second round (section
5). ``byte_clk``'s setup fell from +1.929 to +1.123 ns: its worst path
is ``bo_stall`` into the enable of a byte path clock gate
(``_26284_``), whose last gate, ``sg13g2_and2_1``, drives 250 fF in
1.35 ns at the slow corner. Against release 1.0, every group keeps or
gains its margin but ``byte_clk``'s setup (0.57 ns less, 1.12 ns left)
and the fast-corner hold of ``byte_clk``, ``bo_clk`` and ``spi_sclk``
(39, 33 and 3 ps less, at least 0.099 ns left).

7. Commands
-----------

The class tables were made with this program on each ``sta.tsv``:

::

    awk -F'\t' '
    $1 == "slack" {
        class = ($3 ~ /recovery|removal/) ? "reset" : ($6 !~ /\//) ? (($7 !~ /\//) ? "through" : "outputs") : ($7 !~ /\//) ? "inputs" : "clocks"
        key = $2 " " class
        if (!(key in worst) || $5 + 0 < worst[key]) { worst[key] = $5 + 0; path[key] = $7 " > " $6 }
    }
    END { for (key in worst) printf "%s %+.3f %s\n", key, worst[key], path[key] }' sta.tsv

The group table takes the first slack after each ``Path Group:`` line
of ``setup.rpt`` and ``hold.rpt``. The pad figures were read from
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_{slow_1p08V_3p0V_125C,typ_1p2V_3p3V_25C,fast_1p32V_3p6V_m40C}.lib``,
whose tables for these two cells equal the platform's copies that the
flow reads, and the LEF from ``sg13g2_io/lef/sg13g2_io.lef``. The
interpolated delays times the 1.05 derate equal the timer's pad delays
to 1 ps. The timing session read the Makefile's Liberty of the corner,
``final.odb``, ``6_final.spef`` with the corner's capacitance unit and
``constraints/jbe_chip.func.sdc`` with propagated clocks, then ran:

::

    report_checks -to [get_ports pix_ready] -path_delay max -fields {slew cap input_pins}
    replace_cell u_pad_pix_ready sg13g2_IOPadOut30mA
    report_checks -to [get_ports pix_ready] -path_delay max -fields {slew cap input_pins}

8. Not checked
--------------

Only ``pix_ready`` was tried with the 30 mA pad, and only for setup in
``func``. Its hold (+4.016 ns at the slow corner) and the other output
pads were not checked with the 30 mA pad. The edge currents are
averages from the Liberty transition times, not simulated peak
currents, and the pad's effect on the I/O supply pairs was not
analysed.

``checks/hold_estimate.tcl`` was run on ``rel7``'s repaired database
only, at the fast corner, and its failure was seen once, on missing
inputs (``FAIL hold_estimate: design not loaded``). Trials ``hx1`` and
``hx2`` ran one repair round each on six threads; ``hx1`` was not taken
further, and ``hx2`` was taken through the final report and
``make timing`` but not through sign-off. The nets that a round's
repair step splits keep their old extraction in the fast hold session;
how far that moves its repair was not measured. The slow ``byte_clk``
enable path from ``bo_stall`` (section 6) was not repaired, since it
meets setup with 1.12 ns.


9. Release run rel10
--------------------

The worst slack of each path group in ``func`` of ``rel8`` and
``rel10``, in ns, read as in section 6 (the first slack after each
``Path Group:`` line of the sign-off setup and hold reports).

================  =========  =========  =========  =========  =========  =========
Group             Setup      Setup      Setup      Setup      Hold       Hold
                  slow       slow       typ        typ        fast       fast
                  ``rel8``   ``rel10``  ``rel8``   ``rel10``  ``rel8``   ``rel10``
================  =========  =========  =========  =========  =========  =========
``core_clk``      +0.206     +0.454     +2.849     +2.997     +0.010     +0.063
``byte_clk``      +1.123     +1.248     +2.530     +2.120     +0.099     +0.108
``bo_clk``        +4.978     +4.645     +6.122     +5.906     +0.154     +0.114
``pix_clk``       +0.125     +0.202     +1.969     +2.021     +0.131     +0.128
``spi_sclk``      +14.509    +14.559    +17.327    +17.360    +0.104     +0.099
``path``          +0.986     +1.018     +1.942     +1.950     --         --
``asynchronous``  +2.303     +2.069     +4.184     +4.045     +0.390     +0.249
================  =========  =========  =========  =========  =========  =========

``core_clk``'s register paths gained 248 ps of setup at the slow
corner; their worst is now lane 1's MQ coder (``u_code.count[0]_reg``
into the code register, +0.454 ns), and the chip's worst setup path is
still ``pix_ready``'s output (+0.202 ns, 77 ps more than in ``rel8``,
with the same pad and register). Hold at the fast corner rose from
+0.010 to +0.063 ns; its worst is lane 1's BIST address register into
its state macro (``u_bist.row_addr[5]_reg``). ``bo_clk``'s setup and
hold fell by 333 and 40 ps, the reset removal paths' hold by 141 ps
(``u_core_rst_sync.q_reg`` to a reset pin), and ``byte_clk``'s
typical-corner setup by 410 ps, each with at least 0.098 ns of hold
and 1.2 ns of setup left. Section 10 gives their causes. The
``bist`` mode gives the same figures.

10. Causes of rel10's decreases
-------------------------------

Each decrease of section 9 was traced on the worst path of its group in
``rel10`` and on the same path in ``rel8``. The sign-off reports give
five paths a group, so the other paths were reported in timing sessions
on each run's final database, one corner a session, with the sign-off
command's Liberty and extraction of that corner,
``constraints/jbe_chip.func.sdc``, propagated clocks and on-chip
variation. In every corner of both runs these sessions give the worst
setup and hold of ``sta.tsv`` to the femtosecond. Positions are cell
origins in um.

Global placement in ``rel10`` moved lane 1's MQ coder north, level
with the upper half of its state macro's pin edge (688.0 to
1,390.8 um), where the cells on the macro's pins are now placed
(``u_code`` at a mean height of 1,189.6 um against 802.5 um in
``rel8``, from each run's global placement database). The byte FIFOs
and the byte output data registers moved the other way. Lane 1's FIFO
went from a mean height of 1,158.8 to 843.2 um, lane 0's from 1,054.7
to 710.9 um, and the output data registers from 1,083.5 to 747.7 um,
while the byte output pads stay on the east edge at heights of 408 to
1,668 um.

``bo_clk`` setup at the slow corner. The worst path of ``rel10`` ends at
``bo_data[6]``, which had +5.297 ns in ``rel8`` and has +4.645 ns
(timing sessions, and ``setup.rpt`` of ``rel10``). ``rel8``'s worst,
``bo_data[7]``, has +4.862 ns in ``rel10``. The register of
``bo_data[6]`` stands 1,110 um from its pad (Manhattan distance) against
725 um in ``rel8``, and its output net has 764 um of wire and 143 fF at
the slow corner against 441 um and 72 fF, so the register and the scan
mux behind it take 0.428 ns more to the pad's input. The launch clock
also reaches the register 0.297 ns later. The byte clock as a whole
arrives about 0.19 ns later (earliest register 2.740 ns against 2.551 ns
in the clock skew reports of the two runs), and the clock gate of the
output registers (``_21324_``), which hung on the byte root net in
``rel8``, hangs behind ``clk_tap_byte_east_buf`` in ``rel10``. It stands
681 um from the root buffer at the clock mux, against 251 um in
``rel8``. ``bo_clk`` leaves the mux ahead of that tree and reaches its
pad only 0.071 ns later. The decrease is caused by the output registers'
move south with lane 1's byte FIFO, a consequence of the placement
change of release 1.1.

``bo_clk`` hold at the fast corner. In ``rel8`` the tree stage's fast
hold session (``flow/hold_fast.tcl``) found the byte outputs at
-0.045 ns and put eight ``sg13g2_dlygate4sd1_1`` cells before six pads.
The repair stage's first round added six more, and ``rel8``'s final
database holds 14 such cells before 10 of the 11 byte output pads. In
``rel10`` the tree stage found the ports at +0.079 ns, above the
session's 0.05 ns margin, and inserted none. The repair stage then put
one before ``bo_valid``. The worst hold path ends at ``bo_eos``, with
+0.169 ns in ``rel8`` and +0.114 ns in ``rel10`` (``hold.rpt`` of
both runs). Its launch clock comes 0.157 ns later, but without
``rel8``'s two delay cells (0.277 ns) the register's clock pin reaches
the pad's input in 0.258 ns against 0.436 ns, and ``bo_clk`` reaches
its pad 0.040 ns later. The decrease therefore comes from the port
delay cells that ``rel10`` did not need at the tree stage. It is an
indirect consequence of the placement change, since the later launch
clock and the longer wires to the pads found above both delay the port
paths.

Removal at the fast corner. ``rel8``'s worst removal path was
``spi_csn`` into the SPI slave's reset pins (+0.390 ns). It has
+0.312 ns in ``rel10``, since its reset gate drives 54.6 fF against
74.7 fF. The worst path of ``rel10`` runs from ``u_core_rst_sync.q_reg``
to ``_43179_``, the first flop of the reset controller's acknowledge
synchronizer, and had +0.710 ns in ``rel8`` (+0.249 ns in ``rel10``,
timing sessions and ``hold.rpt`` of ``rel10``). In ``rel8`` the reset
gate ``_43169_`` (``sg13g2_o21ai_1``) drove six loads over 245 um of
wire, and ``_43179_`` hung on an ``sg13g2_buf_1`` with eight reset
pins. In ``rel10`` the gate drives one ``sg13g2_buf_8`` beside it,
which drives ``_43179_`` directly. The reset now reaches ``RESET_B``
0.315 ns after the synchronizer's clock pin instead of 0.674 ns. The
capture clock arrives 0.073 ns later and the library removal time is
0.033 ns smaller. Both buffer trees were built by the timing-driven
global placement (they are in each run's global placement database),
and the core reset synchronizer stands 271 um further west and 76 um
further north in ``rel10``'s final database. The decrease thus
follows from the new placement as a whole. A link to the cells on the
state macros' pins was not traced.

``byte_clk`` setup at the typical corner. The worst path is a scan hop
from ``core_clk`` into ``byte_clk``, which the timer checks in ``func``
although ``scan_en`` is held at 0. Its lockup latch opens on the falling
edge of ``core_clk`` (10.949 ns in the report), and the bit must reach
the next rising edge of ``byte_clk`` (14.598 ns). In ``rel10`` the chain
stitcher (``flow/scan_chains.tcl``) enters chain 1's ``byte_clk`` group
from lane 1's ``u_bytes.write_index[2]_reg`` into lane 0's
``write_index_seen[5]_reg``. The lockup latch ``scan_lockup_1_0`` is
placed halfway, beside lane 1's state macro, and drives 580 um of wire
(139 fF) to lane 0 on the far side of both state macros. In ``rel8`` the
corresponding hop, ``scan_lockup_3_0`` into lane 0's
``write_index_seen[0]_reg``, came from lane 0's own FIFO over 73 um (13
fF), and the worst of the group, ``scan_lockup_4_0`` into
``bo_data[7]_reg`` (+2.530 ns), over 32 um. Against ``scan_lockup_3_0``
(+2.569 ns), the latch and its wire take 0.383 ns more, the latch opens
0.117 ns later and the 0.571 ns slew at ``SCD`` raises the setup time by
0.118 ns, while the capture clock comes 0.169 ns later, which leaves
+2.120 ns (``setup.rpt`` of both runs). The chain order follows the
placement, so this decrease is a consequence of the placement change
through the scan stitching. The same hop sets ``rel10``'s slow-corner
figure of ``byte_clk`` in section 9 (+1.248 ns, against +2.046 ns for
``scan_lockup_3_0`` in ``rel8``). That figure rose only because
``rel8``'s worst there, ``bo_stall`` into the clock gate ``_26284_``
(+1.123 ns), has +2.563 ns in ``rel10``. The hop carries data only in
``shift``, where it has +17.087 ns at the slow corner (``sta.tsv`` of
``rel10``).

The stages that changed are listed below, in ns, from the timing
sessions, which equal ``setup.rpt`` and ``hold.rpt`` wherever those
give the path.

=================================  ======================================  =========  =========
Path                               Stage                                   ``rel8``   ``rel10``
=================================  ======================================  =========  =========
``bo_data[6]`` setup, slow         Launch clock at the register            2.739      3.036
                                   Register clock pin to pad input         1.342      1.770
                                   ``bo_clk`` at its pad                   19.749     19.820
                                   Slack                                   +5.297     +4.645
``bo_eos`` hold, fast              Launch clock at the register            1.012      1.169
                                   Register clock pin to pad input         0.436      0.258
                                   ``bo_clk`` at its pad                   2.406      2.446
                                   Slack                                   +0.169     +0.114
``_43179_`` removal, fast          Synchronizer clock pin to ``RESET_B``   0.674      0.315
                                   Capture clock at ``_43179_``            1.042      1.115
                                   Slack                                   +0.710     +0.249
Lane 0 lockup hop setup, typical   Latch opens                             12.912     13.029
                                   Bit at ``SCD``                          13.177     13.678
                                   Capture clock at the register           16.115     16.284
                                   Library setup time                      0.202      0.320
                                   Slack                                   +2.569     +2.120
=================================  ======================================  =========  =========

The lockup hop is ``scan_lockup_3_0`` in ``rel8`` and
``scan_lockup_1_0`` in ``rel10``. The byte output's launch clock in
``setup.rpt`` (slow corner) of ``rel10``, and the same stages of
``rel8``:

::

    rel10
         2  329.0518    0.1567    0.3108    2.2835 ^ clk_byte_root_buf/X (sg13g2_buf_16)
         3   27.5569    0.0433    0.3054    2.5889 ^ clk_tap_byte_east_buf/X (sg13g2_buf_16)
         1   11.4915    0.0899    0.1849    2.7738 ^ _21324_/GCLK (sg13g2_slgcp_1)
         2  143.4125    0.9063    0.9507    3.9866 ^ u_core.u_byte_out.bo_data[6]_reg/Q (sg13g2_sdfrbpq_1)
    rel8
         3  224.5442    0.1210    0.3081    2.2170 ^ clk_byte_root_buf/X (sg13g2_buf_16)
         1   10.1940    0.0832    0.2415    2.4584 ^ _21324_/GCLK (sg13g2_slgcp_1)

The tree stage's fast hold session of each run, before its repair:

::

    rel8   hold_fast: before   any>ports            slack   -0.045 ns from u_core.u_byte_out.bo_valid_reg/Q to bo_valid
    rel10  hold_fast: before   any>ports            slack    0.079 ns from u_core.u_byte_out.bo_eos_reg/Q to bo_eos

The reset gate's output in the removal path (timing session of
``rel8``, ``hold.rpt`` of ``rel10``, fast corner):

::

    rel8     6   60.8931    0.2563    0.2908    1.4261 ^ _43169_/Y (sg13g2_o21ai_1)
             8   70.7272    0.1884    0.2004    1.6294 ^ place12930/X (sg13g2_buf_1)
    rel10    1   10.3081    0.0861    0.0785    1.1988 ^ _43169_/Y (sg13g2_o21ai_1)
             6   95.7713    0.0385    0.0772    1.2760 ^ place12549/X (sg13g2_buf_8)

The lockup latch's output in ``setup.rpt`` (typical corner):

::

    rel8     1   13.3980    0.0673    0.2634   13.1755 ^ scan_lockup_3_0/Q (sg13g2_dllrq_1)
    rel10    1  139.1223    0.5680    0.6111   13.6401 ^ scan_lockup_1_0/Q (sg13g2_dllrq_1)

No margin is at risk. After the decreases ``rel10`` keeps +4.645 ns of
``bo_clk`` setup, +0.114 ns of ``bo_clk`` hold, +0.249 ns of removal
and +2.120 ns (typical) or +1.248 ns (slow) on the lockup hop, so no
change follows.

Not checked. The sessions ran ``func`` only. ``bist`` and the other
paths of each group were not compared, and of ``shift`` only the lockup
hop's slack was read. Why global placement moved the byte FIFOs south
was not traced beyond the group positions above, and no placement trial
was run. The tree stage's choice of a tap for ``_21324_`` was not read
from its log. The fall of recovery setup at the slow corner (+2.303 to
+2.069 ns) and the other changes in section 9 were not traced.

11. Release 2.0 against release 1.2
-----------------------------------

``make v2-margins`` compares each path group's worst setup and hold of run ``rel14``'s final
database, in every mode and corner, with ``rel13``'s record (``runs/margins_rel13.csv``, written
from ``rel13``'s margin tables by ``checks/margins.py --write --drop-new-paths``). ``rel14``'s own
``make signoff`` ran it with the script of ``a56bd18``, which counted a fall over 50 ps as a miss
and ended ``MARGIN CHECK FAIL``. The script of ``59bf739`` lists such a fall without failing. Run on
``rel14``'s tables, it ended ``MARGIN CHECK PASS`` with 12 rows listed, all in the asynchronous
group and the same two paths in ``func`` and ``bist``. The table gives ``func``'s slow-corner setup
and fast-corner hold per group.

=============  ====================  ====================  ====================  ====================
Group          Setup, ``rel13``      Setup, ``rel14``      Hold, ``rel13``       Hold, ``rel14``
=============  ====================  ====================  ====================  ====================
core_clk       +0.454 ns             +0.430 ns             +0.067 ns             +0.052 ns
byte_clk       +1.248 ns             +1.902 ns             +0.108 ns             +0.105 ns
bo_clk         +4.645 ns             +4.696 ns             +0.114 ns             +0.149 ns
pix_clk        +0.202 ns             +0.196 ns             +0.128 ns             +0.133 ns
spi_sclk       +14.558 ns            +14.560 ns            +0.098 ns             +0.122 ns
asynchronous   +2.070 ns             +1.858 ns             +0.249 ns             +0.137 ns
path delay     +1.018 ns             +0.989 ns             none                  none
=============  ====================  ====================  ====================  ====================

Both falls were traced with ``report_checks`` on the two final databases at the slow corner in
``func``, with their own extraction.

- Recovery of ``u_core.u_clk_div2.divided_reg/RESET_B`` from the core reset synchronizer fell by
  0.212 ns (slow) to +1.858 ns. In ``rel13`` the synchronizer's ``o21ai_1`` drove one
  ``sg13g2_buf_8`` (9 fF, 0.195 ns). In ``rel14`` it drives four loads
  (67 fF, 1.03 ns slew, 0.844 ns), and the buffers after it are smaller. The arrival at the
  divider is 1.12 ns later, of which the divider's earlier capture clock (0.716 against 0.779 ns)
  takes back nothing.
- Removal of ``u_core.u_spi_slave.shift_out[15]_reg/RESET_B`` from ``spi_csn`` fell by 0.237 ns
  (slow) and 0.112 ns (fast) to +0.461 and +0.137 ns. In ``rel13`` the second ``nor2b_1`` of the
  chip-select reset drove seven reset pins (54 fF, 0.521 ns). In ``rel14`` it drives three (14 fF,
  0.176 ns), since the layout's buffering split the reset net differently, so the reset's release
  arrives 0.33 ns earlier and the removal margin shrinks by that.

Neither is a fault: both are asynchronous reset paths whose driver strength follows the new
placement, and both keep more than the setup and hold margins of the register groups. No other
group fell by more than 50 ps. ``core_clk``'s hold fell by 15 ps to +0.052 ns, the chip's worst
hold; its path was not traced.

12. Release 2.0.1 against releases 1.2 and 2.0
----------------------------------------------

``make v2-margins`` in run ``rel15``'s ``make signoff`` compared each path group's worst setup and
hold of release 2.0.1's final database, in every mode and corner, with ``rel13``'s record and with
``rel14``'s (``runs/margins_rel14.csv``, written from ``rel14``'s margin tables by
``checks/margins.py --write``). Both comparisons ended ``MARGIN CHECK PASS``; 16 rows fell by more
than 50 ps against ``rel13`` and 21 against ``rel14``, each listed. The table gives ``func``'s
slow-corner setup and fast-corner hold per group.

=============  ==========  ==========  ==========  ==========  ==========  ==========
Group          Setup 1.2   Setup 2.0   Setup       Hold 1.2    Hold 2.0    Hold
                                       2.0.1                               2.0.1
=============  ==========  ==========  ==========  ==========  ==========  ==========
core_clk       +0.454      +0.430      +0.429      +0.067      +0.052      +0.079
byte_clk       +1.248      +1.902      +1.999      +0.108      +0.105      +0.125
bo_clk         +4.645      +4.696      +5.147      +0.114      +0.149      +0.081
pix_clk        +0.202      +0.196      +0.193      +0.128      +0.133      +0.122
spi_sclk       +14.558     +14.560     +14.519     +0.098      +0.122      +0.094
asynchronous   +2.070      +1.858      +0.958      +0.249      +0.137      +0.188
path delay     +1.018      +0.989      +0.984      none        none        none
=============  ==========  ==========  ==========  ==========  ==========  ==========

Figures in ns. The falls come from six paths, each traced with ``report_checks`` on the final
databases with their own extraction (``checks/load_routed.tcl``, one corner a session).

- Recovery at lane 1's row store (``page_width[8]_reg/RESET_B`` from
  ``u_reset_ctrl.path_rst_core_reg``), ``func`` and ``bist``: -0.900 ns against ``rel14`` and
  -1.112 ns against ``rel13`` at the slow corner, to +0.958 ns. The reset bypass gate ``_43206_``
  (``o21ai_1``) drives seven loads (94 fF, 1.426 ns slew, 1.388 ns) where ``rel14``'s drove two
  (26 fF, 0.534 ns) and a ``buf_16``: the placement stage's buffering of the reset net split it
  differently. The capture register hangs on a gate of the east gate tap, 0.28 ns earlier than
  the launch register on the shared tap.
- ``shift``'s ``path delay`` group (``rst_n`` through the same gate to lane 1's context former),
  -0.269 ns against ``rel14`` at the slow corner, to +0.630 ns, the lowest setup margin of
  ``shift``: the same ``o21ai_1`` and its seven loads.
- ``bo_clk`` hold (``bo_data[6]``), -0.068 ns at the fast corner, -0.187 ns at the slow corner,
  against ``rel14``, to +0.081 ns: the byte gate buffers of ``BALANCE_GATES=rehang`` hang on the
  test clock mux's output, which also drives the ``bo_clk`` pad. The mux's load rose from 0.107 to
  0.289 pF and its slew from 0.146 to 0.381 ns at the fast corner; ``bo_clk`` leaves its pad
  0.32 ns later (the pad's delay 1.593 to 1.759 ns), ``bo_data[6]`` 0.03 ns later. This is a
  weakness of 2.0.1's byte gate buffers (design review, section 7) and is listed open.
- ``spi_sclk`` hold (``shift_in[6]_reg`` to ``read_frame_reg/D``), -0.072 ns at the slow corner
  against ``rel14``, to +0.354 ns: ``rel14``'s fast-corner hold repair put a delay cell
  (``dlygate4sd3_1``) on this path and ``rel15``'s needed none; the fast corner keeps +0.094 ns.
- Removal at ``u_spi_slave.shift_in[1]_reg/RESET_B`` from ``spi_csn``, -0.057 and -0.061 ns against
  ``rel13`` (slow and fast), to +0.641 and +0.188 ns: the chip-select reset's second ``nor2b_1``
  drives four reset pins directly (24 fF, 0.108 ns) where ``rel13``'s drove seven and three
  buffers, so the release arrives 0.55 ns earlier, the mechanism of section 11's second path.
- ``shift``'s ``pix_clk`` setup (lockup latch ``scan_lockup_7_0`` to ``_43225_/SCD``), -0.155 ns
  against ``rel14``, to +18.011 ns: the chains are stitched again by location, and chain 7's
  lockup latch from the ``spi_sclk`` part now feeds this flip-flop. Not a margin of concern.

Against ``rel14``, ``core_clk``'s hold rose by 27 ps to +0.079 ns and ``byte_clk``'s setup by 97 ps.
