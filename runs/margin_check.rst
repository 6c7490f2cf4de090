Margin check of release 1.2 against rel10
=========================================

1. Check
--------

Release 1.2 is an ECO on the layout of release 1.1 (run ``rel10``). It
adds the two flip-flops of the page-start event register, a few gates,
and OR terms in front of the D pins of ``u_core.u_regs.irq_reg`` and
``u_core.u_regs.spi_rd_data[0]_reg``. The rest of the layout stays as
``rel10`` left it, so no path group may lose more than 10 ps against
``rel10``, and the paths through the added cells must not set a new
worst slack for the chip. The check compares the ECO's final database
with ``rel10``'s figures by the rules below, in every mode (``func``,
``shift``, ``bist``) and corner (slow, typical, fast), for setup and for
hold.

=====================================  ==========================================  ===========================
Figure of the database                 Compared with, from the record              Passes when
=====================================  ==========================================  ===========================
Worst slack of each path group         the same group, mode, corner and check      it is at most 10 ps less
Worst slack of the paths that start,   the worst slack of any group in the same    it is at least equal
end at or pass through an added cell   mode, corner and check
=====================================  ==========================================  ===========================

Setup at the fast corner and hold at the slow and typical corners are
compared as well, since each session times both checks at no extra
cost. The check also fails when it cannot make a comparison:

- a table of a session, or the record, is missing or holds a line that
  is not parsed
- a group is in the record but not in the database, or the reverse, or
  has paths of one check on one side only
- an instance of the list is not in the database, or the list names no
  instance
- a list is given, and no setup path or no hold path passes through its
  cells in any of the nine sessions
- the worst slack of the groups of a session differs from the timer's
  worst slack of the chip by more than 0.5 ps

2. Timing sessions
------------------

``checks/margins.tcl`` times one mode and one corner a session, as
``checks/routed_timing.tcl`` does: the Liberty of the corner, the final
database, its SPEF with the capacitance unit of the corner (1.12, 1 and
0.88 pF at the slow, typical and fast corners), the SDC of the mode and
propagated clocks. Only one corner is loaded a session, because the
timer mixes corners in the latency of generated clocks when several are
loaded. The scaled SPEF copy is written beside the session's table and
deleted once read, so the run's own folder is only read.

The path groups are the timer's: one for each capture clock,
``path delay`` for the paths under a maximum delay and ``asynchronous``
for recovery and removal. ``path delay`` has no hold check. A session
writes one row for each group and check to its table
(``MODE.CORNER.csv``), with the slack in ns to 1 ps and the worst
path's startpoint and endpoint. A group that has no path of one check
gets ``none`` there.

The added cells are read from a list with one instance name a line
(``eco_cells.txt`` in the ECO's build folder). One path search through
every pin of the listed instances gives their worst setup and hold path,
written as the row ``new paths``. On ``rel10``'s database at the fast
corner in ``func``, this search through the pins of ``irq_reg`` found
the same worst paths as separate searches from and to the register
(setup +4.671 ns to ``irq``, hold +0.293 ns at its ``SCD`` pin).

``checks/margins.py`` reads the nine tables and the record, prints one
line for each group, mode, corner and check, and ends with
``MARGIN CHECK PASS`` or ``MARGIN CHECK FAIL``. It exits with 1 on any
miss. The ``func`` and ``shift`` sessions at the slow corner gave the
same tables on one thread and on four, so the sessions run on four
threads, one after another.

3. Record of rel10
------------------

``runs/margins_rel10.csv`` was written on ``rel10``'s final database and
``6_final.spef`` by the command below, from 06:28:37 to 06:31:01 (nine
sessions in 144 s), and equals byte for byte the record that an earlier
run of the same command wrote at 06:10. It holds 108 rows: 14 in each ``func`` and ``bist``
view and 8 in each ``shift`` view.

::

    make margins-record MARGIN_RUN=rel10 \
        MARGIN_DB=/var/cache/jbe/rel10/build/jbe_chip/final.odb \
        MARGIN_SPEF=/var/cache/jbe/rel10/build/jbe_chip/orfs/results/ihp-sg13g2/jbe_chip/base/6_final.spef \
        MARGIN_DIR=/var/cache/jbe/h_marg/record

The 99 group figures that have a path were compared with the first
slack after each ``Path Group:`` line of ``rel10``'s sign-off setup and
hold reports in all nine views, and the chip's worst of each view with
sign-off's ``sta.tsv``. All agree to within 0.5 ps. The figures of
``func`` follow, in ns. They equal those of "Timing margins of runs rel6
and rel7", section 9, except the typical setup of ``core_clk``:
sign-off's report prints 2.9965 ns and its ``sta.tsv`` 2.996453 ns, the
same figure as this session, which rounds it to +2.996 ns. That section
rounded the report's four digits up to +2.997 ns.

================  =======  =======  ======
Group             Setup    Setup    Hold
                  slow     typ      fast
================  =======  =======  ======
``core_clk``      +0.454   +2.996   +0.063
``byte_clk``      +1.248   +2.120   +0.108
``bo_clk``        +4.645   +5.906   +0.114
``pix_clk``       +0.202   +2.021   +0.128
``spi_sclk``      +14.559  +17.360  +0.099
``path delay``    +1.018   +1.950   none
``asynchronous``  +2.069   +4.045   +0.249
================  =======  =======  ======

4. Pass on rel10
----------------

The check of ``rel10``'s database against its own record passed, with
every change +0.000 ns (108 lines, 06:23:05 to 06:25:22):

::

    make margins MARGIN_DB=/var/cache/jbe/rel10/build/jbe_chip/final.odb \
        MARGIN_SPEF=/var/cache/jbe/rel10/build/jbe_chip/orfs/results/ihp-sg13g2/jbe_chip/base/6_final.spef \
        MARGIN_NEW_CELLS= MARGIN_DIR=/var/cache/jbe/h_marg/final_own

    func  slow setup core_clk       record   +0.454  now   +0.454  change  +0.000  pass
    func  fast hold  core_clk       record   +0.063  now   +0.063  change  +0.000  pass
    func  fast hold  path delay     record     none  now     none  change          pass
    MARGIN CHECK PASS

Since the ECO's database does not exist yet, the search through added
cells was run with a list of three cells of ``rel10``:
``u_core.u_regs.irq_reg``, ``u_core.u_regs.spi_rd_data[0]_reg`` and
``_43136_``, the gate that drives ``irq_reg``'s D pin. The same command
with ``MARGIN_NEW_CELLS`` set to that list passed with 18 more lines
(06:25:22 to 06:27:32). Those of ``func`` follow.

::

    func  slow setup new paths      limit    +0.202  now   +1.018  change  +0.816  pass
    func  slow hold  new paths      limit    +0.254  now   +0.299  change  +0.045  pass
    func  typ  setup new paths      limit    +1.950  now   +3.461  change  +1.511  pass
    func  typ  hold  new paths      limit    +0.155  now   +0.176  change  +0.021  pass
    func  fast setup new paths      limit    +2.269  now   +4.671  change  +2.402  pass
    func  fast hold  new paths      limit    +0.063  now   +0.094  change  +0.031  pass
    MARGIN CHECK PASS

5. Bad inputs
-------------

Each bad input below was checked once. The first three lines ran the
whole ``make margins`` on ``rel10``'s database (06:31:01 to 06:37:46) and
ended with make's status 2. The others ran
``checks/margins.py`` on the tables of the pass in section 4, or one
session of ``checks/margins.tcl`` at the fast corner in ``func``.

=========================================  ==========================  ======
Input                                      Verdict                     Status
=========================================  ==========================  ======
Record, ``core_clk`` slow setup +20 ps     ``MARGIN CHECK FAIL``       2
List of a tie cell and a filler cell       ``MARGIN CHECK FAIL``       2
List with a name not in the database       ``MARGIN CHECK FAIL``       2
Record, ``core_clk`` slow setup +10 ps     ``MARGIN CHECK PASS``       0
Record, ``core_clk`` slow setup +11 ps     ``MARGIN CHECK FAIL``       1
Record without ``spi_sclk`` fast hold      ``MARGIN CHECK FAIL``       1
Record with an extra group                 ``MARGIN CHECK FAIL``       1
Record with ``0.224 ns`` as a slack        ``MARGIN CHECK FAIL``       1
Record with ``inf`` as a slack             ``MARGIN CHECK FAIL``       1
Tables without ``bist.fast.csv``           ``MARGIN CHECK FAIL``       1
Record file missing                        ``MARGIN CHECK FAIL``       1
List given, tables without its rows        ``MARGIN CHECK FAIL``       1
Session with an empty list                 ``FAIL margins``            1
Session with a missing database            ``FAIL margins``            1
Session with a missing SPEF                ``FAIL margins``            1
=========================================  ==========================  ======

The raised record, the missing and the extra group printed these lines:

::

    func  slow setup core_clk       record   +0.474  now   +0.454  change  -0.020  FAIL  (_37690_/D)
    MARGIN CHECK FAIL

    func  fast hold  spi_sclk       record       --  now   +0.099  change          FAIL  (group not in the record)
    MARGIN CHECK FAIL

    func  slow setup gated clock    record   +1.000  now       --  change          FAIL  (group not in the database)
    MARGIN CHECK FAIL

The list of a tie cell (``_21282__1``) and a filler cell had no timed
path in any session, and the unknown name failed each of the nine
sessions, so that the compare found no tables:

::

    FAIL margins: no setup path through the cells of /var/cache/jbe/h_marg/untimed_cells.txt
    FAIL margins: no hold path through the cells of /var/cache/jbe/h_marg/untimed_cells.txt
    MARGIN CHECK FAIL

    FAIL margins: instance u_core.u_regs.page_start_event_reg of /var/cache/jbe/h_marg/unknown_cells.txt not in the database
    FAIL margins: /var/cache/jbe/h_marg/make2_unknown/func.slow.csv not read (No such file or directory)
    MARGIN CHECK FAIL

6. Not checked
--------------

The check has not run on the ECO's database, which does not exist yet,
so its list file, the paths of the added cells and the place of its SPEF
are untested. The search through added cells was tried on existing
cells only, and never on a cell in a clock network. The
``margins`` and ``margins-record`` rules were run from a makefile that
includes the project's Makefile and adds them. The tables were compared
with sign-off on ``rel10`` only, and thread counts were compared on the
two slow sessions only.
