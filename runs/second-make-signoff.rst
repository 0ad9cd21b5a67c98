Both levels: second make signoff
================================

``make signoff THREADS=8`` ran once in the project's build folder at commit ``d137977``. The
partition's stages up to its repair rounds (``8_eco``) were not run again, since their stamps matched
those of run ``clean-make-signoff`` (the same inputs by content, eight threads). The partition's trim
stage, final stage and views were built just before, from 19:20 to 19:42, by ``make abstract-port`` at
commit ``05ddc53``, whose partition files ``d137977`` leaves unchanged, and make found them current.
Every stage of the top was built in this run. Two commits
landed while it ran and before the stage that reads them: ``56aa20f`` (notes only) and ``ae3176e``,
whose ``flow/top/slew_mend.tcl`` the top's touch-up stage read when it started at 21:45 (the stage's
stamp holds that file's hash). The run therefore matches commit ``ae3176e``. It started at 19:44; the
partition was signed off at 19:51, the top reached GDS at 22:46, its sign-off ran from 22:46 to 23:38,
and the own checks and simulations ended at 23:54 with ``signoff: 4 passed, 2 failed``
(``signoff-top`` and ``signoff-own``). Slack is in ps, setup at SS and hold at FF.

.. image:: second-make-signoff.png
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
     - SIGNOFF FAIL, 27 passed, ``slack``, ``electrical`` and ``record`` failed
     - -27.5 (55 endpoints)
     - +5.1
     - 30,564
     - 4,544.4

The partition, with its trim stage, holds 208.0 um2 of hold buffers, 7.6% of its cell area (8.03%
in run ``clean-make-signoff`` before the trim). Its verdict line::

    SIGNOFF PASS qfm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The top's three failures::

    FAIL  electrical   13 of 14 items passed, 1865 s
            fail pending/slew/*: nothing fails under the pending row qfm_top:electrical:slew/*: remove the row
    FAIL  slack        38 of 39 items passed, 1865 s
            fail setup/func/SS: -0.027541 ns (at least 0), u_port3/rec_data[0] to u_bank2.address_q[5]$_DFF_P_/D; 55 of 15673 endpoints miss, by 0.7337 ns in all
    FAIL  record       15 of 16 items passed, 0 s
            fail setup_slack_ns: -0.027541, recorded as 0.014542 (within 0.02)
    SIGNOFF FAIL qfm_top (not signed off): 27 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The slew at every pin now passes, the partition inputs at the views' 80 ps limit included, so the
pending row for ``u_port2/rst_rx_n`` goes. The setup miss and the record follow from one wire (below).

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
     - 20:11
     - +2.1
     - +2.2
     - 259.7 um2, 5.8%
   * - global route
     - 20:19
     - +20.3
     - +5.0
     - 284.6 um2, 6.3%
   * - detailed route
     - 20:48
     - -7.2 (1 endpoint)
     - -23.9 (66)
     - 284.6 um2, 6.3%
   * - repair, func
     - 21:18
     - -22.6 (42)
     - -16.1 (5)
     - 307.8 um2, 6.8%
   * - repair, shift
     - 21:45
     - (shift) +4591.3
     - +4.2 (shift)
     - 310.4 um2, 6.8%
   * - touch-up, func
     - 22:16
     - -27.4 (55)
     - +4.9
     - 310.7 um2, 6.8%
   * - touch-up, shift
     - 22:44
     - -
     - +5.1 (shift)
     - 310.8 um2, 6.8%
   * - final
     - 22:45
     - -27.5 (55)
     - +5.1
     - 310.8 um2, 6.8%

Routing had no violation after detailed routing (``DRT-0199``, 0). At the detailed route three pins
were over their slew limit: two scan-out buffers (373 and 329 ps against 320) and
``u_port0/cfg_quic_port[9]`` (86.8 ps against the view's 80). The func repair round cleared them, and
its own route left one, ``clone11573/A`` (344.8 ps against 320); the shift round's repair took that
one below the limit with a ``BUFx2`` (``wire11803``) in front of it, and the touch-up rounds found no
slew miss.

The setup miss
--------------

The worst path runs from ``u_port3/rec_data[0]`` to the banks' address registers. In the func
round, ``repair_timing`` cloned a buffer (``clone11573``) and placed the clone beside its loads, 199 um
from its driver, and the route gave that wire 345 ps of slew at SS and 240 ps of delay with the cell.
The shift round's ``BUFx2`` in front of the clone leaves 71.2 ps of wire delay into the clone and
181 ps with the cell. The touch-up rounds mend slew and hold only, so the miss stayed to the end::

        1   10.4   52.5  386.1  666.3 v u_port3/rec_data[0] (qfm_port)
        1   10.9   27.4   40.9  707.1 v place6431/Y (BUFx6f_ASAP7_75t_L)
        2   25.4  128.2   65.6  772.8 v wire11803/Y (BUFx2_ASAP7_75t_L)
        5    5.9   38.7  181.0  953.8 v clone11573/Y (BUFx4_ASAP7_75t_R)
        ...
                            -27.4   slack (VIOLATED)

(touch-up func round's report). The mend for this, repeaters on long wires of paths under the setup
margin in the func touch-up round, came after this run (see *After the run*).

Own checks and simulations
--------------------------

``sim-four-state``, ``scan-final-port`` and ``scan-final-top`` passed: every chain, 20 through the top's netlist and 4 in the partition's, shifted 96 bits with none wrong. ``signoff-own`` ran every
check this time (make ``-k``), and two of them failed.

Flat timing (both netlists, each copy's parasitics)::

    FAIL  setup/func/SS  worst -46.8 ps, 91 endpoints below 0, from u_port3/rec_data[0]$_DFF_P_/QN to u_bank2.address_q[5]$_DFF_P_/D
    PASS  hold/func/FF  worst 4.2 ps, 0 endpoints below 0
    PASS  hold/shift/FF  worst 2.0 ps, 0 endpoints below 0
    flat_timing: 7 passed, 1 failed

The flat miss is the top's own miss through ``clone11573``, 19 ps worse than the views give it. Flat
hold passes in both modes at SS and FF. ``rec_pop`` is no longer the worst endpoint.

Clock tree::

    PASS  insertion/func/SS/core_clk  541.1 ps (limit 595)
    FAIL  skew/func/SS/top  85.5 ps (limit 80), 6001 sinks from 455.5 ps at u_bank0.g_way[1].u_sram.u_macro/clk to 541.1 ps at u_bank1.data_q[511]$_DFF_P_/CLK
    PASS  skew/func/SS/block  85.5 ps (limit 100)
    PASS  insertion/shift/SS/core_clk  540.2 ps (limit 595)
    FAIL  skew/shift/SS/top  85.5 ps (limit 80)
    PASS  skew/shift/SS/block  89.7 ps (limit 100)
    clock_tree: 34 passed, 2 failed

Insertion in shift passes now (600.3 ps in run ``top-fourth-eco``), and so does the skew in every
partition domain in shift: 30.4, 33.8, 35.2 and 38.9 ps in ``u_port0`` to ``u_port3`` (42.1 to 128.3
ps in ``top-fourth-eco``), with each partition's core domain at 25.7 ps and rx domain at 26.1 to
26.4 ps in func. Inside a partition ``core_clk`` takes 253.0 to 270.4 ps (limit 350).

Hold buffers and cells::

    PASS  area/qfm_port/all  208.0 um2 = 7.60% of cells (limit 8%), 2050 buffers
    PASS  area/qfm_top/all  310.8 um2 = 6.84% of cells (limit 10%), 3126 buffers
    hold_buffers: 10 passed, 0 failed
    PASS  slvt/block  3.3% (3236 of 96744 cells, limit 35%)
    cells: 5 passed, 0 failed

In the partition, 91.4 um2 of the hold buffers are on boundary paths in func and 30.9 um2 on shift
paths; at the top, 192.3 um2 are on SRAM inputs. The partition's hold-buffer budget, open since run
``port-second-gds``, is met.

Clock tree before the repair rounds
-----------------------------------

The clock-tree check was also run on the detailed-route database, with the partition's sign-off
parasitics, before any repair round. Insertion was 540.5 ps in func and 539.6 ps in shift (limit
595). Every partition's core and rx domains stayed within 38 ps in both modes. The skew within the
top was 84.8 ps against 80, from ``u_bank0.g_way[1]``'s SRAM clock pin at 455.7 ps to
``u_bank1.data_q[398]`` at 540.5 ps, and across the block 84.8 ps in func and 88.5 ps in shift
(limit 100). The SRAM pins lead their input flops by about 40 ps as planned, and the earliest of
them sets the top's skew.

After the run
-------------

Two changes came after this run (commits ``5876b4a`` and ``b1c26bc``). The func touch-up round now
puts repeaters on long wires of paths under the setup margin; on this run's database after the first
touch-up round it mended ``clone11573/A`` (71.2 ps of wire, 134 um from ``wire11803``) with two
``BUFx12f`` and ``wire11803`` sized to ``BUFx6f``, and read +16.9 ps at the worst path on the estimate
of the new wires. The tree stage keeps every SRAM clock pin within 70 ps of the top's latest register;
on a copy of this run's placement, run on four threads and stopped after the func tree stage, the
stage's spread came to 69.1 ps against 79.4 ps here, with hold buffers at 5.9% of cell area against
5.8%. Neither change has been through ``make signoff``.
