Both levels: third make signoff
===============================

``make signoff THREADS=8`` ran once in the project's build folder at commit ``dc3877e``. Four commits
landed while it ran, none of them read by a stage of it: ``3b236be`` (``doc/design_review.rst``),
``8a3ce1f`` (``signoff/pending``, below), and, while the last scan simulation ran on the finished
netlist, ``6fdddec`` and ``485c5f6`` (the final stage's SRAM clock trim, run ``top-sram-trim``; the
top's final database stayed as built at 05:41). It is the first
``make signoff`` with the touch-up round's setup mend (``5876b4a``) and the tree stage's floor on the
SRAM clock pins (``b1c26bc``). Every partition stage was current: their stamps matched those of run
``second-make-signoff`` (the same inputs by content, eight threads), so make built nothing there and
the partition's sign-off ran again. The top's stages up to placement were current for the same
reason; the floor changes ``flow/top/cts.tcl`` and the stamped ``TOP_SRAM_SPAN``, so every top stage
from the clock trees on was built again. The run started at 01:23; the partition was signed off at
01:31, the top reached GDS at 05:43, its sign-off ran from 05:43 to 06:50, and the own checks and
simulations ended at 07:12 with ``signoff: 4 passed, 2 failed`` (``signoff-top`` and ``signoff-own``). Slack is in ps, setup at SS and hold at FF.

.. image:: third-make-signoff.png
   :width: 240px

The same final layout with its standard cells (``flow/common/image.py --cells``) and its clock tree
(``flow/report/clock_tree_image.py``), both written by ``make integration-report`` from this run's
sign-off folders after the run:

.. image:: third-make-signoff-cells.png
   :width: 240px

.. image:: third-make-signoff-clock-tree.png
   :width: 240px

Result
------

.. list-table::
   :header-rows: 1

   * - level
     - sign-off
     - setup WNS
     - hold WNS
     - cells
     - cell area (um2)
   * - ``qfm_port``
     - SIGNOFF PASS, 27 checks
     - +62.0
     - +4.2
     - 16,545
     - 2,737.9
   * - ``qfm_top``
     - SIGNOFF FAIL in the run (28 passed; ``slack`` and ``record`` failed on two stale pending rows
       only); with the rows removed, the command again on the same database: SIGNOFF PASS, 30 checks
     - +17.4
     - +5.1
     - 30,605
     - 4,548.5

Every item of every check passed at the top. The two failures are rows of ``signoff/pending`` that
named the setup miss of run ``second-make-signoff``, under which nothing failed any more::

    FAIL  slack        39 of 40 items passed, 2225 s
            fail pending/setup/func/SS: nothing fails under the pending row qfm_top:slack:setup/func/SS: remove the row
    FAIL  record       16 of 17 items passed, 0 s
            fail pending/setup_slack_ns: nothing fails under the pending row qfm_top:record:setup_slack_ns: remove the row
    SIGNOFF FAIL qfm_top (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults

The rows were removed at 06:18 (commit ``8a3ce1f``), while the top's sign-off ran; the command had
read the list when it started at 05:43. With the rows removed, the command ran again on the same database in a folder of its own
(``--out build/signoff/qfm_top.pass2``, 06:26 to 07:33, eight cores, beside the run's own checks)::

    SIGNOFF PASS qfm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

That is the top's sign-off.

Sign-off's figures for the top: setup +17.4 ps at SS in func (+128.5 at TT, +179.9 at FF), hold
+5.1 ps at FF in both modes (+16.7 at SS), IR drop 1.18% (8.3 mV), clock skew 70.0 ps by its own
measure, core_clk latency 470.2 ps at SS, clock slew 58.6 ps, 0 DRC violations, 0 router
violations, 502,356 um of wire, 127.6 mW. The partition's: setup +62.0 ps, hold +4.2 ps, IR 0.191%.

Top stages
----------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - core setup WNS
     - hold WNS
     - hold buffers
   * - clock trees, func
     - 01:53
     - +2.1
     - +2.2
     - 263.4 um2, 5.9%
   * - global route
     - 02:05
     - +20.4
     - +5.0
     - 288.8 um2, 6.4%
   * - detailed route
     - 02:42
     - -35.3 (50 endpoints)
     - -28.0 (33)
     - 288.8 um2, 6.4%
   * - repair, func
     - 03:43
     - -4.6 (1)
     - -11.6 (3)
     - 311.0 um2, 6.8%
   * - repair, shift
     - 04:23
     - (shift) +4597.3
     - +3.6 (shift)
     - 314.2 um2, 6.9%
   * - touch-up, func
     - 04:59
     - +17.9
     - +5.1
     - 314.6 um2, 6.9%
   * - touch-up, shift
     - 05:39
     - -
     - +5.1 (shift)
     - 314.8 um2, 6.9%
   * - final
     - 05:43
     - +17.4
     - +5.1
     - 314.8 um2, 6.9%

The tree stage put the SRAM clock floor at 472.5 ps, and every SRAM pin ended between 472.7 and
502.2 ps against its input flops' 503.4 to 535.4 ps. Routing left no violation (``DRT-0199``, 0).
The detailed route read -35.3 ps at ``u_port2/rec_pop`` from ``u_port3/rec_valid``, whose two
``BUFx3`` (``place6380``, ``place6379``) drive long wires, and six scan-out buffers over their slew
limit (349 to 434 ps against 320). The func repair round took setup to +11.7 ps before its route and
-4.6 ps after it. The func touch-up round found one endpoint under its 10 ps setup margin and put two
repeaters on the wire that causes it::

    eco touch: 2 endpoints under 10.0 ps of setup slack, worst -3.5 ps
    setup mend: _19410_/C wire 63.4 ps, 108 um from place6379/Y, setup -3.5 -> 48.8 ps with 2 repeaters, driver BUFx6f_ASAP7_75t_L
    eco touch: 1 long wires given repeaters, setup now 17.3 ps

The hold mends of the touch-up rounds gave eight load pins a delay cell (six in func, two in shift),
and neither round found a slew miss.

Own checks and simulations
--------------------------

``sim-four-state``, ``scan-final-port`` and ``scan-final-top`` passed: every chain, 20 through the
top's netlist and 4 in the partition's, shifted 96 bits with none wrong. ``signoff-own`` failed on the
skew within the top only.

Flat timing (both netlists, each copy's parasitics) passes in both modes at SS and FF; the setup
miss of run ``second-make-signoff`` is gone::

    PASS  setup/func/SS  worst 12.2 ps, 0 endpoints below 0, from u_port3/rec_data[1]$_DFF_P_/QN to op_fingerprint[6]$_DFF_P_/D
    PASS  hold/func/FF  worst 4.2 ps, 0 endpoints below 0
    PASS  hold/shift/FF  worst 4.2 ps, 0 endpoints below 0
    flat_timing: 8 passed, 0 failed

Clock tree::

    PASS  insertion/func/SS/core_clk  541.9 ps (limit 595)
    PASS  skew/func/SS/block  84.7 ps (limit 100)
    FAIL  skew/func/SS/top  80.2 ps (limit 80), 6001 sinks from 457.1 ps at u_bank2.g_way[0].u_sram.u_macro/clk to 537.3 ps at u_bank1.data_q[511]$_DFF_P_/CLK
    PASS  insertion/shift/SS/core_clk  541.0 ps (limit 595)
    FAIL  skew/shift/SS/top  80.2 ps (limit 80)
    clock_tree: 34 passed, 2 failed

The tree stage's floor took the skew within the top from 85.5 to 80.2 ps, and missed by 0.2 ps: the
one SRAM pin that had taken no pad, ``u_bank2.g_way[0]``, stood 68.3 ps before the latest register
on the stage's estimate and 80.2 ps routed. Sign-off's own clock figures (skew 70.0 ps, latency 470.2
ps) passed. Every partition domain passes: 25.7 ps in each core domain and 26.1 to 26.4 ps in each rx
domain in func, and 27.7, 34.3, 44.6 and 27.7 ps in ``u_port0`` to ``u_port3`` in shift. Inside a
partition ``core_clk`` takes 251.7 to 280.6 ps (limit 350).

Hold buffers and cells::

    PASS  area/qfm_port/all  208.0 um2 = 7.60% of cells (limit 8%), 2050 buffers
    PASS  area/qfm_top/all  314.8 um2 = 6.92% of cells (limit 10%), 3168 buffers
    hold_buffers: 10 passed, 0 failed
    PASS  slvt/block  3.4% (3252 of 96785 cells, limit 35%)
    cells: 5 passed, 0 failed

At the top, 197.3 um2 of the hold buffers are on SRAM inputs (192.3 um2 in run
``second-make-signoff``): the floor shortened some SRAM leads, and the cost stayed small.

After the run
-------------

The final stage now trims the routed SRAM clock pins (run ``top-sram-trim``): on this run's touch-up
database it swapped ``u_bank2.g_way[0]``'s last repeater to RVT, and the own skew within the top read
77.8 ps.
