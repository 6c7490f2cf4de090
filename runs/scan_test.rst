Scan test on the final netlist
==============================

1. Test
-------

``checks/scan_shift.sh`` tests the eight scan chains of the final
netlist of run ``c3f`` (``final.v``, ``scan_chains.txt``) at the
specification's shift rate of 25 MHz. The tester cycle is 40 ns. The
scan inputs change, and ``bo_data`` is read, 10 ns before each rising
edge. ``scan_en`` changes in a cycle of its own with no clock pulse
(section 7). ``test_mode`` and ``rst_n`` stay at 1.

Each run holds two tests:

* shift: 564 ones, 564 zeros and 1,128 alternating bits through every
  chain, each bit read at the scan output one chain length later;
* capture: a load of a fixed pseudo-random pattern, a capture with
  ``scan_en`` low, and an unload compared bit by bit with the
  predicted capture.

The capture pulses ``core_clk`` in one tester cycle, then ``pix_clk``
and ``spi_sclk`` in the next (section 4). After every shift edge the
bench also reads the Q pin of every listed flop by its name, and each
must hold what its predecessor held before the edge. This holds the
order of the chain list, which the tester program uses, to the netlist.

The capture is predicted by the same netlist without delays, with
cell models written from the kit's Liberty functions and the SRAM
macros as black boxes. That run reads the state of every listed flop
after the capture edges through hierarchical references and writes it
out. Flops whose value is unknown there, because they load macro read
data, are masked in the comparison: 256 flops, the row buffers' data
registers, the state macros' read words and the BIST read data of
both lanes.

2. Delays
---------

``checks/sdf_write.tcl`` extracts the final database with OpenRCX and
the platform's rules (``rcx_patterns.rules``, 34,092 nets), reads the
shift constraints with ``scan_en`` left free and writes one SDF file
per OpenROAD session: the slow corner (1.08 V, 125 C) and the fast
corner (1.32 V, -40 C, macros at -55 C). The shift and capture runs use
the kit's cell models in Icarus with ``$sdf_annotate``, the latest
delays at the slow corner and the earliest at the fast corner. The
prediction run is the only simulation without delays.

Icarus cannot take the SDF files as written, so
``checks/scan_capture_prepare.py`` rewrites them. The table below
lists what changes, with the counts of the slow corner.

=====================================  ===========  ==========================================
Item                                   Count        Treatment
=====================================  ===========  ==========================================
Instance names with dots               5,487        renamed in the netlist and the SDF
Delay values                           all          in picoseconds; Icarus rounds a value to
                                                    its cell's time unit
Wire delays                            83,108       nearest load folded into the driver's path
Wires kept as INTERCONNECT             2,158        the part beyond the nearest load, where
                                                    it is 10 ps or more
Wires folded whole                     79,896       the part beyond the nearest load, under
                                                    10 ps, is dropped
Conditional paths                      17,784       left out; each cell has the same path
                                                    without a condition
Macro read data paths                  22           one path for each bus, from the latest
                                                    bit (earliest at the fast corner)
Port to pad wires                      47           left out (145 ps at every input, clocks
                                                    included)
Tie cell, diode and bond pad wires     1,482        left out
Timing checks                          all          not run by Icarus
=====================================  ===========  ==========================================

Icarus spends about 0.2 s on each INTERCONNECT entry in this flat
netlist, so the full set of 83,108 would take about four hours per
corner, against about 6 minutes for the kept set. Icarus also reads wire
delays in the time unit of the module that calls ``$sdf_annotate``,
so the testbench runs in picoseconds. With the testbench in
nanoseconds every wire was 1,000 times too slow and no chain shifted.

3. Results
----------

The final run passed every chain at both corners, in 14 minutes. The
first line of each corner shows that the delays were applied: chain
0's first flop answers the clock pin after its clock tree and
clock-to-Q delay, and the bench fails a run where it answers at once.

::

    slow  scan shift: chain 0 answers the clock pin after 3.274 ns at the least
    slow  scan shift: 8 passed, 0 failed
    slow  scan capture: 8 passed, 0 failed
    fast  scan shift: chain 0 answers the clock pin after 1.472 ns at the least
    fast  scan shift: 8 passed, 0 failed
    fast  scan capture: 8 passed, 0 failed
    simulated in 808 s, logs in /var/cache/jbe/h6/c3f_scan
    scan shift: PASS

The table below gives the result of each chain. The shift bits are
those read at the scan output at each corner. The capture bits are
the unloaded bits compared with the prediction, the same at both
corners.

=====  ==============  ==========  =====  =======  =======  ========  ======  ======
Chain  Scan in         Scan out    Flops  Lockups  Shift    Capture   Masked  Result
=====  ==============  ==========  =====  =======  =======  ========  ======  ======
0      pix_page_start  bo_data[0]  563    0        2,257    436       127     pass
1      pix_row_start   bo_data[2]  564    0        2,256    558       6       pass
2      pix_valid       bo_data[1]  563    0        2,257    532       31      pass
3      pix_data[0]     bo_data[3]  564    2        2,256    536       28      pass
4      pix_data[1]     bo_data[4]  564    2        2,256    564       0       pass
5      pix_data[2]     bo_data[6]  563    1        2,257    563       0       pass
6      pix_data[3]     bo_data[5]  564    3        2,256    564       0       pass
7      spi_mosi        bo_data[7]  564    2        2,256    500       64      pass
=====  ==============  ==========  =====  =======  =======  ========  ======  ======

4. Capture across clock domains
-------------------------------

The first capture with routed delays pulsed all three clocks in phase
and predicted the macros with the kit's models. It missed 29 bits, the
same at both corners. The table below compares it with the final run.

==========================================  =============  ============
Miss                                        Clocks in      Capture per
                                            phase          clock
==========================================  =============  ============
Chain 0, lane 1 row buffer data registers   28             0 (masked)
Chain 6, ``_46726_``                        1              0
==========================================  =============  ============

``_46726_`` is the ``core_clk`` first stage of the synchronizer of the
soft-reset acknowledge, whose source flop ``_46722_`` is on
``pix_clk``. At the slow corner the ``pix_clk`` edge reaches
``_46722_`` 0.76 ns after the pin and the ``core_clk`` edge reaches
``_46726_`` 2.49 ns after it (0.33 and 1.15 ns at the fast corner).
The new acknowledge therefore arrived before the capturing edge. The
crossing has no hold check by design, so the tester must pulse the
clocks of a capture separately. The bench now does so.

The 28 row buffer bits were unknown with delays and known without.
The macros' enables come from scan flops and are not held off in test
mode: ``jbe_row_store.sv`` drives ``men`` from ``wen | ren`` alone.
During shift and capture the macros are therefore read and written at
the flops' pseudo-random states, and their read data depends on the
macro model. That contradicts the specification's test section, which
says that the SRAM enables are held off in test mode. The prediction
now takes the macros as black boxes. The RTL or the specification has
to change, and neither has been changed here.

5. Failing on a bad input
-------------------------

The check was run twice on bad inputs and failed both times.

* A chain list with flops 300 and 301 of chain 5 swapped
  (``row_start_words[27]_reg`` and ``assembly[5]_reg`` of lane 1). The
  prediction run failed, and the script stopped with status 1::

      predict  capture 5  pix_data[2] -> bo_data[6]  563 flops  order 815 (first at 300), load 2, captured 0, unload 2 of 563 (first at 301)  FAIL
      capture not predicted, see .../predict.log
      scan shift: 0 passed, 1 failed

* A predicted capture with bit 200 of chain 4 flipped from 0 to 1, run
  with the slow SDF::

      capture 4  pix_data[1] -> bo_data[4]  564 flops  order 0 (first at -1), load 0, captured 1, unload 1 of 564 (first at 200)  FAIL
      scan capture: 7 passed, 1 failed

The second run was made directly with ``vvp``, with
``+expected=`` pointing to the edited file. The script has no option
for it.

6. Not checked
--------------

* Setup and hold windows. Icarus runs no timing checks, so a violation
  shows only where a race resolves the wrong way.
* Wire delays of less than 10 ps beyond a net's nearest load, the bond
  wire delay and state-dependent cell delays (each cell path takes the
  value of its arc without a condition).
* The 256 flops that load macro read data, and the macros themselves.
* The typical corner, and Verilator.
* More than one capture pattern. The pattern shows that the chains
  capture functional data with routed delays. It measures no fault
  coverage.
* A capture with ``pix_clk`` and ``spi_sclk`` apart. They are pulsed
  together in the second capture cycle, and no bit between them
  missed.

7. Scan enable at the slow corner
---------------------------------

On run ``r4e`` the check shifted every chain at both corners and
captured at the fast corner, but missed 614 capture bits at the slow
corner, in every chain. Each wrong bit held its predecessor's loaded
bit, so those flops had taken their scan input at the capture edge.
Placement repair had buffered ``scan_en`` as chains of 54
``sg13g2_buf_1``, and timing of ``r4e``'s final database with its slow
extraction put the last scan-enable pin 21.4 ns behind the pad (19.5 ns
falling), against the 10 ns that the bench left between changing
``scan_en`` and the capture edge. The capture paths themselves met
setup (+0.59 ns) in that analysis.

Two changes answer it. The flow builds the scan enable as a tree by
location (``flow/place_repair.tcl``): 599 ``sg13g2_buf_4``, 87
``sg13g2_buf_8`` and one ``sg13g2_buf_16`` at the pad, six levels. The
bench changes ``scan_en`` in a tester cycle with no clock pulse, before
the capture and before the unload, since the specification gives the
pin no timing to the clocks. The table gives the runs.

==========================  ================  ================  ==============  ==============
Run                         Scan enable,      Bench             Capture, slow   Capture, fast
                            worst arrival
==========================  ================  ================  ==============  ==============
``r4e``                     21.4 ns           10 ns lead        0 of 8          8 of 8
``r4e``                     21.4 ns           own cycle         8 of 8          8 of 8
``rel5``                    2.5 ns            10 ns lead        8 of 8          8 of 8
==========================  ================  ================  ==============  ==============

The arrivals are the latest of rise and fall at the 4,525 flop
scan-enable pins, slow corner, from the pad with no input delay. The
second ``r4e`` row ran the changed bench on ``r4e``'s files, and with
one expected bit flipped in each chain the same run failed all eight
chains. The ``rel5`` row is the bench of ``c3e4d3e``
(``checks/scan_shift.sh`` in that run's checkout, 818 s), which still
changed ``scan_en`` 10 ns before the edge, so the tree alone mends the
capture. Shift passed 8 of 8 at both corners in every row.

With the SRAM enables held off in test mode (design review I14), the
macros keep their contents through shift and capture. The prediction
still takes them as black boxes, so the bits that load macro read data
stay masked.
