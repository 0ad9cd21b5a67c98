Both levels: sixth make signoff
===============================

``make signoff SIGNOFF_ARGS=--record`` in a new clone of main at commit ``af91852``, whose build
folder was a new, empty folder, with the defaults of that commit: the layout stages on 12 threads,
the partition's sign-off on 3 cores beside the top's stages, the top's on 10 beside the views and the
scan simulation, and the own checks two at a time. ``signoff/pending`` was empty when it started.
Nothing was committed to the clone during the run, and no stage was built twice. It ran on a machine
with 15 cores at 2.45 GHz, on which each stage took about half as long as in run
``fifth-make-signoff``. An earlier start of the same command at the same commit, on the machine of
run ``fifth-make-signoff``, was lost with that machine while the top built its clock trees; nothing
from it is used here. Slack is in ps, setup at SS and hold at FF.

Both levels gave SIGNOFF PASS in the run's own verdict lines, and every own check and simulation
passed but one: flat timing missed setup by 24.2 ps on one raw-reset path into ``u_port3``. The run
is therefore not the closing run (see Flat timing). It took 4 h 59 min from the empty folder to its
last verdict.

Result
------

The lines of ``make signoff`` (its log and ``build/signoff/steps/*.verdict``, in the order in which the steps ended)::

    signoff: started 03:34 at commit af91852, 12 threads
    PASS  sim-four-state (03:34 to 03:34, see build/signoff/steps/sim-four-state.log)
    PASS  scan-final-port (04:29 to 04:29, see build/signoff/steps/scan-final-port.log)
    PASS  signoff-port (04:29 to 04:56, see build/signoff/steps/signoff-port.log)
    PASS  scan-final-top (06:52 to 07:03, see build/signoff/steps/scan-final-top.log)
    PASS  views (06:52 to 07:13, see build/signoff/steps/views.log)
    PASS  signoff-top (06:52 to 08:21, see build/signoff/steps/signoff-top.log)
    FAIL  signoff-own (08:21 to 08:33, see build/signoff/steps/signoff-own.log)
    signoff: ended 08:33, 6 passed, 1 failed

The two verdict lines::

    SIGNOFF PASS qfm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS qfm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a ``--record`` run: it wrote each level's figures to
``runs/signoff.csv`` (committed with this record) instead of comparing them.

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
     - +61.2 (core); +250.0 (rx)
     - +4.0
     - 16,544
     - 2,737.9
   * - ``qfm_top``
     - SIGNOFF PASS, 29 checks
     - +11.1 (core); +1,037.5 (rx, worst of the four)
     - +4.2
     - 31,297
     - 4,613.9

Sign-off's figures for the top: setup +11.1 ps at SS in func (+126.1 at TT, +179.6 at FF), hold
+4.2 ps at FF in both modes (+14.1 at SS), IR drop 1.18% (8.28 mV), clock skew 63.2 ps and core_clk
latency 479.0 ps by its own measure, clock slew 47.1 ps, 0 DRC violations, 0 router violations,
500,982 um of wire, 127.7 mW. The partition's: setup +61.2 ps, hold +4.0 ps, IR 0.193%, 91,183 um of
wire, 2.68 mW. The rx figures are sign-off's ``rx_clk`` path groups at SS in func
(``timing/func/SS/setup.rpt`` of each level).

.. image:: sixth-make-signoff-cells.png
   :width: 240px

.. image:: sixth-make-signoff-clock-tree.png
   :width: 240px

The final top with its standard cells by flavour (``flow/common/image.py --cells``) and its clock tree
(``flow/report/clock_tree_image.py``), both written by ``make integration-report
REPORT_RUN=sixth-make-signoff`` from this run's folders after the run.

Timeline
--------

Times are those of the files that each stage wrote and of the step lines of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - step
     - ran
   * - four-state simulation
     - 03:34 to 03:34
   * - partition, synthesis to placement
     - 03:34 to 03:35
   * - partition, clock trees
     - 03:35 to 03:37
   * - partition, global route
     - 03:37 to 03:39
   * - partition, detailed route
     - 03:39 to 03:57 (18 min)
   * - partition, repair round (func session, then the shift session, which routes once for both)
     - 03:57 to 04:14
   * - partition, hold-buffer trim (routes once)
     - 04:14 to 04:27
   * - partition, final stage and abstract (three sessions, one corner each)
     - 04:27 to 04:30
   * - partition, scan simulation; sign-off (three cores)
     - 04:29 to 04:29; 04:29 to 04:56
   * - top, synthesis
     - 03:34 to 03:34
   * - top, floorplan, grid and scan
     - 04:30 to 04:33
   * - top, placement
     - 04:33 to 04:44
   * - top, clock trees
     - 04:44 to 05:05
   * - top, global route and repair
     - 05:05 to 05:15
   * - top, detailed route
     - 05:15 to 05:45 (30 min, 0 violations)
   * - top, repair round: func session (edits only)
     - 05:45 to 05:47
   * - top, repair round: shift session, which routes the changes of both
     - 05:47 to 06:17
   * - top, touch-up round: func session (edits only)
     - 06:17 to 06:19
   * - top, touch-up round: shift session, which routes them
     - 06:19 to 06:49
   * - top, final stage (SRAM clock trim, fill, GDS with the partitions merged)
     - 06:49 to 06:53
   * - top, scan simulation; views (four threads)
     - 06:52 to 07:03; 06:52 to 07:13
   * - top, sign-off (ten cores)
     - 06:52 to 08:21
   * - own checks (two at a time)
     - 08:21 to 08:33

Partition
---------

The partition's sign-off step gave (``build/signoff/steps/signoff-port.log``)::

    PASS  signoff-port (04:29 to 04:56, see build/signoff/steps/signoff-port.log)
    figures: bench_records_per_kcycle=804 synth_cells=14103 die_area_um2=4413.7 core_area_um2=4115.1 cell_area_um2=2737.9 wire_length_um=91183 power_mw=2.6813 period_ns=1 setup_slack_ns=0.061188 hold_slack_ns=0.004021 ...
    SIGNOFF PASS qfm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a ``--record`` run: it wrote the figures to ``runs/signoff.csv``
instead of comparing them. The final stage's own report (``build/qfm_port/reports/9_final``)::

    group            wns_ps     tns_ps  failing
    core_clk           57.7        0.0        0
    max_delay         601.0        0.0        0
    rx_clk            255.8        0.0        0
    group           hold_ps  failing
    core_clk            5.5        0
    rx_clk              4.0        0
    cells                       16544
    hold_buffer_area_um2        208.0    7.6%
    cell_area_um2              2737.9
    cells_SL                      608    3.7%
    latency_rx_clk_ps       239.3  251.6  265.4  skew  26.0
    latency_core_clk_ps     213.7  230.7  239.5  skew  25.8

.. list-table::
   :header-rows: 1

   * - partition stage
     - core setup WNS
     - rx setup WNS
     - hold WNS (core, rx)
     - hold buffers
   * - repair round, func session
     - +58.2
     - +232.0
     - +5.3, +5.0
     - 219.9 um2, 8.0%
   * - repair round, shift session (one route)
     - (shift) +97.3 max_delay
     - -
     - +5.5, +4.0 (shift)
     - 220.4 um2, 8.0%
   * - hold-buffer trim
     - +60.2
     - +250.1
     - +5.5, +4.0
     - 208.0 um2, 7.6%
   * - final
     - +57.7
     - +255.8
     - +5.5, +4.0
     - 208.0 um2, 7.6%

The trim (``build/qfm_port/logs/8_trim_choice.log`` in func, ``8_trim_route.out`` in shift) takes out hold buffers
that neither mode needs, in batches, until the hold buffers are at most 7.6% of the cell area::

    trim before: hold buffers 220.4 um2 of 2750.2 um2, 8.01%
    trim: 1027 hold buffers out (104.8 um2), 0 put back for good, hold buffers 4.37% of 2645.4 um2
    trim: 121 hold buffers out (12.3 um2), 0 put back for good, hold buffers 7.60% of 2737.9 um2

The func session found 1,027 that func alone does not need; the shift session took out 121 of those
that shift does not need either. After the route, the stage checked the 121 former load pins at
every corner in both modes (``build/qfm_port/reports/8_trim/8_trim_func_trim.rpt`` and ``8_trim_shift_trim.rpt``): 38 of them are timed in func, worst 95.6 ps at FF, and all 121 in shift, worst 12.8 ps at FF, against the 5 ps margin.

Top stages
----------

Each row is the stage's own report (``build/qfm_top/reports``): setup at SS and hold at FF, in func
unless marked, and the hold buffers' share of the top's cell area.

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - core setup WNS
     - hold WNS
     - hold buffers
   * - clock trees, func
     - 05:02
     - -1.0 (1 endpoint)
     - -8.6 (1)
     - 310.3 um2, 6.8%
   * - clock trees, shift
     - 05:05
     - (shift) +4,567.5
     - +5.0 (shift)
     - 315.5 um2, 6.9%
   * - global route
     - 05:15
     - +19.9
     - -4.7 (1)
     - 347.3 um2, 7.6%
   * - detailed route
     - 05:45
     - +15.8
     - -42.7 (131)
     - 347.3 um2, 7.6%
   * - repair, func (before the route)
     - 05:47
     - +10.4
     - +5.1
     - 377.8 um2, 8.2%
   * - repair, shift (after the route)
     - 06:17
     - (shift) +4,491.3
     - +0.4 (shift)
     - 378.1 um2, 8.2%
   * - touch-up, func (before the route)
     - 06:19
     - +11.5
     - +5.0
     - 379.6 um2, 8.2%
   * - touch-up, shift (after the route)
     - 06:49
     - -
     - +4.2 (shift)
     - 379.6 um2, 8.2%
   * - final
     - 06:53
     - +4.3
     - +4.2 (core), +7.1 (cfg)
     - 379.6 um2, 8.2%

The detailed route left no violation (``DRT-0199``, 0) and missed hold at 131 endpoints, worst
-42.7 ps. The repair round's func session found (``build/qfm_top/logs/8_eco_func.out``)::

    eco misses: setup 15.8 ps, hold -50.1 ps, slew 9, capacitance 0
    hold mend: 4 load pins given delay cells, 0 endpoints still under the 5 ps margin
    eco: 336 cells changed, 640 nets with new pins

and the shift session kept 2,292 nets with less than 120 ps of func setup slack out of its hold
repair, changed 3 cells and routed the 646 nets of both sessions once, with no marker left. Its
route took shift hold to +0.4 ps, under the touch-up round's trigger of 2 ps, so the touch-up round
ran (``8_eco_touch_func.out``)::

    eco touch: 20 endpoints under 5.0 ps of hold slack, worst 0.4 ps
    eco touch: 0 pins over their slew limit
    eco touch: 5 endpoints under 10.0 ps of setup slack, worst -39.0 ps
    eco touch: 0 router markers left by 8_eco_shift_route_drc.rpt
    setup mend: place5468/A wire 69.3 ps, 108 um from place5469/Y, setup -4.8 -> 25.0 ps with 2 repeaters, driver BUFx6f_ASAP7_75t_L
    eco touch: 1 long wires given repeaters, setup now -39.0 ps
    eco touch: cells sized on setup paths, setup now 11.5 ps
    hold mend: 20 load pins given delay cells, 0 endpoints still under the 5 ps margin
    eco: 28 cells changed, 43 nets with new pins

The route of the repair round had taken func setup from +10.4 ps (before it) to -39.0 ps, which only
the touch-up round's func session saw, since the shift session times shift. The touch-up's shift
session found nothing to edit (``hold 5.0 ps and setup 2.0 ps reach the trigger of 2.0 ps``) and
routed the func session's 43 nets, with no marker left.

SRAM clock trim
---------------

The final stage trims an SRAM clock pin that arrives more than 76 ps before the top's latest
register. In this run none did (``build/qfm_top/logs/9_final.log``)::

    sram trim: latest top register 550.5 ps, SRAM pins held within 76.0 ps of it
    sram trim: 0 repeaters swapped

The SRAM clock pins arrived between 483.4 ps (``u_bank0.g_way[3]``) and 511.0 ps
(``u_bank2.g_way[0]``) at SS, against the top's registers' 150.1 to 550.5 ps
(``9_final_clock_plan.rpt``), so the earliest stands 67.1 ps before the latest register. The trim
changed no cell, so it did nothing to hold on the SRAM inputs at FF in this run: those inputs keep
what the repair and touch-up rounds gave them, 250.8 um2 of hold buffers (2,467 buffers, the macro
class of the own hold-buffer check), and the top's hold at FF is +4.2 ps in both modes. The skew
within the top read 71.0 ps in the own clock check (below), against 80 ps, without a trim.

Own checks and simulations
--------------------------

``sim-four-state``, ``scan-final-port`` and ``scan-final-top`` passed: every chain, 4 in the
partition and 20 through the top's netlist (18,217 scan flops), shifted 96 bits with none wrong.
``views`` passed: every view of both levels was written and read back. ``signoff-own`` failed on
one item of flat timing (``build/checks/*.log``)::

    FAIL  setup/func/SS  worst -24.2 ps, 1 endpoints below 0, from rst_core_n to u_port3/u_rec_fifo.u_core_reset_sync.first_stage$_DFF_P_/D
    PASS  hold/func/FF  worst 4.0 ps, 0 endpoints below 0, from u_port0/u_rec_fifo.entries[518]$_DFF_P_/QN to u_port0/u_rec_fifo.entries[56]$_DFF_P_/SI
    PASS  hold/shift/FF  worst 3.1 ps, 0 endpoints below 0, from ev_tready to ev_tvalid$_SDFF_PN0_/D
    flat_timing: 7 passed, 1 failed
    PASS  insertion/func/SS/core_clk  550.5 ps (limit 595), latest u_bank0.data_q[393]$_DFF_P_/CLK over 7013 sinks
    PASS  skew/func/SS/block  71.0 ps (limit 100), 7013 sinks from 479.5 ps at u_bank3.data_q[287]$_DFF_P_/CLK to 550.5 ps at u_bank0.data_q[393]$_DFF_P_/CLK
    PASS  skew/func/SS/top  71.0 ps (limit 80), 6001 sinks from 479.5 ps at u_bank3.data_q[287]$_DFF_P_/CLK to 550.5 ps at u_bank0.data_q[393]$_DFF_P_/CLK
    PASS  skew/shift/SS/u_port3  41.6 ps (limit 80), 3046 sinks from 494.4 ps at u_port3/u_rec_fifo.fetch_pointer[0]$_SDFFE_PP0P_/CLK to 536.0 ps at u_port3/hash_bits[0]$_DFFE_PP_/CLK
    clock_tree: 36 passed, 0 failed
    PASS  area/qfm_port/all  208.0 um2 = 7.60% of cells (limit 8%), 2049 buffers
    PASS  area/qfm_top/all  379.6 um2 = 8.23% of cells (limit 10%), 3853 buffers
    hold_buffers: 10 passed, 0 failed
    PASS  slvt/block  3.3% (3220 of 97473 cells, limit 35%)
    cells: 5 passed, 0 failed

Every other flat item passed: setup +178.6 ps at FF in func, hold +14.1 ps at SS, and shift setup
over 6.9 ns at both corners. The skew within the top is 71.0 ps in both modes (80.2 ps in run
``third-make-signoff``), 9.0 ps under the specification's 80 ps with no trim. Its earliest sink is
now a register, ``u_bank3.data_q[287]``. The tree stage held its estimate of every SRAM clock pin
within 58 ps of the latest register (``cts: SRAM floor 500.3 ps``); routed, the earliest SRAM pin
stood 67.1 ps before it in the final stage's clock plan. Across the block the skew is 71.0 ps (limit 100), and each partition domain
is 25.3 to 25.8 ps in func and 25.3 to 41.6 ps in shift (limit 80). Inside a partition ``core_clk``
takes 258.0 to 270.8 ps (limit 350), and through the hierarchy 550.5 ps (limit 595).

Flat timing: the raw reset into ``u_port3``
-------------------------------------------

The failing path, reported after the run in a session set up as the flat check's ``func`` session at
SS (the check's own script up to its exceptions, then ``report_checks`` to the endpoint)::

    Startpoint: rst_core_n (input port clocked by core_clk)
    Endpoint: u_port3/u_rec_fifo.u_core_reset_sync.first_stage$_DFF_P_
              (rising edge-triggered flip-flop clocked by rx_clk3)
    Path Group: path delay
      519.2 ^ u_port0/stat_frames[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        0.0  519.2 ^ input external delay
        9.9  529.1 ^ rst_core_n (in)
       29.0  558.0 ^ wire1546/Y (BUFx12f_ASAP7_75t_R)
       67.8  625.9 ^ place6988/Y (BUFx6f_ASAP7_75t_L)
       26.2  652.1 ^ place6987/Y (BUFx2_ASAP7_75t_SL)
       42.6  694.7 ^ wire12249/Y (BUFx2_ASAP7_75t_L), 18.8 fF, slew 127.1 ps
       87.2  781.9 ^ place6986/Y (BUFx2_ASAP7_75t_SL)
       35.7  817.6 ^ place6985/Y (BUFx2_ASAP7_75t_SL), 18.1 fF, slew 104.6 ps
       93.0  910.6 ^ place6984/Y (BUFx2_ASAP7_75t_L)
       48.7  959.3 ^ u_port3/input605/Y (BUFx2_ASAP7_75t_L)
       25.5  984.9 ^ u_port3/u_rec_fifo.u_core_reset_sync.first_stage$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     1000.0 max_delay, -39.3 library setup time, 960.7 data required time
      -24.2 slack (VIOLATED)

The top's SDC bounds ``rst_core_n`` to each partition's ``rst_core_n`` pin by 1,000 ps with
``-ignore_clock_latency``, after an input delay at the mean arrival of ``core_clk`` (519.2 ps here).
Flat timing bounds the whole path to the synchronizer the same way. The top's own sign-off passed the
same path, from ``rst_core_n`` to ``u_port3``, with 161.0 ps to spare (the worst of its ``path delay`` group at SS in
``timing/func/SS/setup.rpt``), because the partition's
abstract gives ``rst_core_n`` a setup check against ``rx_clk`` of -70.9 ps (rise) and -84.6 ps
(fall) at SS: the check is taken from the partition's clock pin, so it counts the partition's own
clock insertion as credit, which ``-ignore_clock_latency`` removes in flat timing but not at the
top. The top's view of this path is therefore about 185 ps better than flat timing's, and the top's
repair rounds never saw it. The top's wire from the north-edge pin to ``u_port3`` runs through five
repeaters, two of them ``BUFx2`` on 18 fF with 105 to 127 ps of slew: 382 ps from the pin to the
partition, against about 100 ps to ``u_port0``. In run ``third-make-signoff`` the same bound passed flat
(its worst flat setup was +12.2 ps on another path).

The fix is to give the top the same bound as flat timing: either the abstract writes the raw reset
pins' checks without the partition's clock insertion, or the top's SDC bounds the path to those pins
by 1,000 ps less that insertion. Both make the top's repair see the path; neither is in this run.

Where the time went
-------------------

From the empty folder to the last verdict took 4 h 59 min, against the specification's aim of about
five hours for a clean run. The partition took 55 min to its GDS and abstract, of which 18 min were
its detailed route and 30 min its repair round and trim (two further routes). The top took 2 h 23
min from its floorplan to GDS: placement 11 min, clock trees 21 min, detailed route 30 min, and the
repair and touch-up rounds 64 min, almost all of it in their two routes (30 min each), each of which
swept the whole die again for 646 and 43 changed nets. The top's sign-off took 1 h 29 min on ten
cores; its ``routing`` check ended last (5,301 s), after routing its tiles again one at a time on
four threads from 07:32.

Partition release bars
----------------------

After the run, the partition's command of ``make release`` ran on its own on this run's layout, in a
folder of its own and against the figures that the run had recorded (``signoff run
signoff/qfm_port.toml -j 3 --release --out build/signoff/qfm_port.release``, 08:29 to 08:58, beside
the own checks and a landing check)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS qfm_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Not run
-------

- ``make release``: the partition's release bars ran after this run on its layout (above); the
  top's did not, since the layout fails one own check.
- ``make integration-tables``: the integration notes keep the tables of run ``third-make-signoff``.
  ``make integration-report`` ran only for the two pictures above.
- A second run of the sign-off command on either level: the verdict lines above are the run's own.
