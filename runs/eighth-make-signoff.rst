Both levels: eighth make signoff
================================

``make signoff SIGNOFF_ARGS=--record`` in a new clone of main at commit ``fa8af7e``, whose build
folder was a new, empty folder, with the defaults of that commit: the layout stages on 12 threads,
the partition's sign-off on 3 cores beside the top's stages, the top's on 10 beside the views and the
scan simulation, and the own checks two at a time. ``signoff/pending`` was empty when it started.
Nothing was committed to the clone during the run, and no stage was built twice. Two other jobs
ran beside it: the partition's release bars (``signoff run signoff/qfm_port.toml -j 3 --release``
in a folder of their own, 17:07 to 17:29, during the top's detailed route) and ``make release`` (from
19:53, during the own checks); see Release bars. It ran on the
machine of run ``sixth-make-signoff`` (15 cores at 2.45 GHz). Slack is in ps, setup at SS and hold at
FF.

The commit holds the two changes since run ``sixth-make-signoff``: the partition abstract writes its
raw reset pins' setup values without the clock latency (commit ``b20b381``), and the top's SDC puts
the raw resets' input delay at the clock's ideal edge (commit ``a10afd7``). The commits after
``a10afd7`` up to ``fa8af7e`` change only documents and run records.

Both levels gave SIGNOFF PASS in the run's own verdict lines, and every own check and simulation
passed: the four-state check, the scan shift of every chain at both levels, the views and their
read-back, flat timing (8 of 8), the clock checks (36 of 36), the hold-buffer budgets (10 of 10) and
the cell checks (5 of 5). The run took 4 h 27 min from the empty folder to its last verdict. It is
the closing run of the design: one ``make signoff`` of one commit, with ``signoff/pending`` empty.

Result
------

The lines of ``make signoff`` (its log and ``build/signoff/steps/*.verdict``, in the order in which the steps ended)::

    signoff: started 15:36 at commit fa8af7e, 12 threads
    PASS  sim-four-state (15:36 to 15:36, see build/signoff/steps/sim-four-state.log)
    PASS  scan-final-port (16:32 to 16:33, see build/signoff/steps/scan-final-port.log)
    PASS  signoff-port (16:32 to 16:52, see build/signoff/steps/signoff-port.log)
    PASS  scan-final-top (18:41 to 18:53, see build/signoff/steps/scan-final-top.log)
    PASS  views (18:41 to 19:01, see build/signoff/steps/views.log)
    PASS  signoff-top (18:41 to 19:51, see build/signoff/steps/signoff-top.log)
    PASS  signoff-own (19:51 to 20:03, see build/signoff/steps/signoff-own.log)
    signoff: ended 20:03, 7 passed, 0 failed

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
     - +12.0 (core); +1,036.8 (rx, worst of the four)
     - +4.8
     - 31,290
     - 4,613.5

Sign-off's figures for the top: setup +12.0 ps at SS in func (+126.4 at TT, +179.9 at FF), hold
+4.8 ps at FF in both modes (+14.2 at SS, +9.2 at TT), IR drop 1.18% (8.28 mV, VSS; VDD 1.11%), clock
skew 63.0 ps and core_clk latency 478.4 ps by its own measure, clock slew 47.1 ps, 0 DRC violations,
0 router violations, 501,015 um of wire, 127.7 mW. Its ``path delay`` group, which holds the raw resets and the
crossings' bounds, has its worst at +346.5 ps at SS, on a crossing from ``request_address[2]`` to
``age_tick[2]`` (``timing/func/SS/setup.rpt``). The partition's: setup +61.2 ps, hold +4.0 ps, IR 0.193%, 91,183 um of wire, 2.68
mW. The rx figures are sign-off's ``rx_clk`` path groups at SS in func (``timing/func/SS/setup.rpt``
of each level). Against run ``sixth-make-signoff`` the top's figures in ``runs/signoff.csv`` moved by
less than 1%: setup +11.1 to +12.0 ps, hold +4.2 to +4.8 ps, cell area 4,613.9 to 4,613.5 um2.

.. image:: eighth-make-signoff-cells.png
   :width: 240px

.. image:: eighth-make-signoff-clock-tree.png
   :width: 240px

The final top with its standard cells by flavour (``flow/common/image.py --cells``) and its clock tree
(``flow/report/clock_tree_image.py``), both written by ``make integration-report
REPORT_RUN=eighth-make-signoff`` from this run's folders after the run.

Timeline
--------

Times are those of the files that each stage wrote and of the step lines of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - step
     - ran
   * - four-state simulation
     - 15:36 to 15:36
   * - partition, synthesis to placement
     - 15:36 to 15:38
   * - partition, clock trees
     - 15:38 to 15:40
   * - partition, global route
     - 15:40 to 15:42
   * - partition, detailed route
     - 15:42 to 15:59 (17 min)
   * - partition, repair round (func session, then the shift session, which routes once for both)
     - 15:59 to 16:15
   * - partition, hold-buffer trim (routes once)
     - 16:15 to 16:30
   * - partition, final stage and abstract (three sessions, one corner each)
     - 16:30 to 16:33
   * - partition, scan simulation; sign-off (three cores)
     - 16:32 to 16:33; 16:32 to 16:52
   * - top, synthesis
     - 15:36 to 15:36
   * - top, floorplan, grid and scan
     - 16:33 to 16:36
   * - top, placement
     - 16:36 to 16:44
   * - top, clock trees
     - 16:44 to 16:58
   * - top, global route and repair
     - 16:58 to 17:04
   * - top, detailed route
     - 17:04 to 17:30 (26 min, 0 violations)
   * - top, repair round: func session (edits only)
     - 17:30 to 17:32
   * - top, repair round: shift session, which routes the changes of both
     - 17:32 to 18:02
   * - top, touch-up round: func session (edits only)
     - 18:02 to 18:04
   * - top, touch-up round: shift session, which routes them
     - 18:04 to 18:37
   * - top, final stage (SRAM clock trim, fill, GDS with the partitions merged)
     - 18:37 to 18:41
   * - top, scan simulation; views (four threads)
     - 18:41 to 18:53; 18:41 to 19:01
   * - top, sign-off (ten cores)
     - 18:41 to 19:51
   * - own checks (two at a time)
     - 19:51 to 20:03

Partition
---------

The partition's sign-off step gave (``build/signoff/steps/signoff-port.log``)::

    PASS  signoff-port (16:32 to 16:52, see build/signoff/steps/signoff-port.log)
    figures: bench_records_per_kcycle=804 synth_cells=14103 die_area_um2=4413.7 core_area_um2=4115.1 cell_area_um2=2737.9 wire_length_um=91183 power_mw=2.6813 period_ns=1 setup_slack_ns=0.061188 hold_slack_ns=0.004021 ...
    SIGNOFF PASS qfm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The partition's RTL, SDC and flow are those of run ``sixth-make-signoff``; only its abstract script
changed. Its layout and figures came out the same as in that run: the final stage's report
(``build/qfm_port/reports/9_final``) reads core_clk +57.7 ps, ``max_delay`` +601.0 ps, rx_clk +255.8
ps, hold +5.5 ps (core) and +4.0 ps (rx), 16,544 cells, and 208.0 um2 of hold buffers (7.6% of
2,737.9 um2). The trim took out 1,027 hold buffers in the func session and 121 in the shift session,
as before (``8_trim_choice.log``, ``8_trim_route.out``).

Top stages
----------

Each row is the stage's own report (``build/qfm_top/reports``): setup at SS and hold at FF, in func
unless marked, and the hold buffers' share of the top's cell area. ``max_delay`` is the group of the
raw resets and the synchronizers' first stages.

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - core setup WNS
     - ``max_delay`` WNS
     - hold WNS
     - hold buffers
   * - clock trees, func
     - 16:56
     - -1.0 (1 endpoint)
     - +243.7
     - -8.6 (1)
     - 310.3 um2, 6.8%
   * - clock trees, shift
     - 16:58
     - (shift) +4,567.5
     - -
     - +5.0 (shift)
     - 315.5 um2, 6.9%
   * - global route
     - 17:04
     - +19.9
     - +243.2
     - -4.7 (1)
     - 347.3 um2, 7.6%
   * - detailed route
     - 17:30
     - +15.8
     - +348.0
     - -42.7 (131)
     - 347.3 um2, 7.6%
   * - repair, func (before the route)
     - 17:32
     - +10.4
     - +348.0
     - +5.1
     - 377.8 um2, 8.2%
   * - repair, shift (after the route)
     - 18:02
     - (shift) +4,486.0
     - -
     - +1.2 (shift)
     - 378.1 um2, 8.2%
   * - touch-up, func (before the route)
     - 18:03
     - +10.9
     - +348.6
     - +5.0
     - 379.0 um2, 8.2%
   * - touch-up, shift (after the route)
     - 18:37
     - (shift) +4,482.2
     - -
     - +4.8 (shift)
     - 379.0 um2, 8.2%
   * - final
     - 18:40
     - +4.3
     - +346.5
     - +4.8 (core), +7.1 (cfg)
     - 379.0 um2, 8.2%

In run ``seventh-make-signoff`` the same global route read -51.4 ps in ``max_delay``, on the raw reset
into ``u_port3``; with the input delay at the ideal edge the group starts at +243.7 ps after the
trees and ends at +346.5 ps. The core_clk figures follow run ``sixth-make-signoff`` to the
detailed route (+15.8 ps, 131 hold misses, worst -42.7 ps). The repair round's func session found
(``build/qfm_top/logs/8_eco_func.out``)::

    eco misses: setup 15.8 ps, hold -50.1 ps, slew 9, capacitance 0
    hold mend: 4 load pins given delay cells, 0 endpoints still under the 5 ps margin
    eco: 336 cells changed, 640 nets with new pins

and the shift session kept 2,292 nets with less than 120 ps of func setup slack out of its hold
repair, changed 3 cells and routed the 646 nets of both sessions once, with no marker left. Its
route left shift hold at +1.2 ps, under the touch-up round's trigger of 2 ps, so the touch-up round
ran (``8_eco_touch_func.out``)::

    eco touch: 12 endpoints under 5.0 ps of hold slack, worst 1.2 ps
    eco touch: 0 pins over their slew limit
    eco touch: 6 endpoints under 10.0 ps of setup slack, worst -39.6 ps
    eco touch: 0 router markers left by 8_eco_shift_route_drc.rpt
    setup mend: place5468/A wire 69.4 ps, 108 um from place5469/Y, setup -4.7 -> 25.2 ps with 2 repeaters, driver BUFx6f_ASAP7_75t_L
    setup mend: _20223_/A1 wire 55.9 ps, 39 um from place6706/Y, setup 8.3 -> 29.0 ps with 1 repeaters, driver BUFx6f_ASAP7_75t_L
    eco touch: 2 long wires given repeaters, setup now -39.6 ps
    eco touch: cells sized on setup paths, setup now 10.9 ps
    hold mend: 12 load pins given delay cells, 0 endpoints still under the 5 ps margin
    eco: 21 cells changed, 29 nets with new pins

As in run ``sixth-make-signoff``, the repair round's route took func setup from +10.4 ps to -39.6 ps,
which only the touch-up round's func session saw. The touch-up's shift session found nothing to
edit (``hold 5.0 ps and setup 2.0 ps reach the trigger of 2.0 ps``) and routed the func session's 29
nets; the router's last pass left no violation (``DRT-0199``, 0).

SRAM clock trim
---------------

The final stage trims an SRAM clock pin that arrives more than 76 ps before the top's latest
register. In this run none did (``build/qfm_top/logs/9_final.log``)::

    sram trim: latest top register 550.0 ps, SRAM pins held within 76.0 ps of it
    sram trim: 0 repeaters swapped

The SRAM clock pins arrived between 483.8 ps (``u_bank0.g_way[3]``) and 510.8 ps
(``u_bank2.g_way[2]``) at SS, against the top's registers' 150.1 to 550.0 ps
(``9_final_clock_plan.rpt``), so the earliest stands 66.2 ps before the latest register; the tree
stage's estimate held every SRAM pin within 58 ps of it (``cts: SRAM floor 500.3 ps``). The trim
changed no cell, so it did nothing to hold on the SRAM inputs at FF in this run.

Own checks and simulations
--------------------------

``sim-four-state`` (8 of 8), ``scan-final-port`` and ``scan-final-top`` passed: every chain, 4 in
the partition and 20 through the top's netlist, shifted 96 bits with none wrong. ``views`` passed
(14 of 14): every view of both levels was written and read back. ``signoff-own`` passed
(``build/checks/*.log``)::

    PASS  setup/func/SS  worst 11.9 ps, 0 endpoints below 0, from ev_tready to ev_tlast$_SDFFE_PN0P_/D
    PASS  hold/func/SS  worst 14.2 ps, 0 endpoints below 0, from u_bank0.data_q[364]$_DFF_P_/QN to u_pipe.d_step[1]$_DFF_P_/SI
    PASS  setup/func/FF  worst 179.2 ps, 0 endpoints below 0, from ev_tready to u_events.u_sram.u_macro/ren_in
    PASS  hold/func/FF  worst 4.0 ps, 0 endpoints below 0, from u_port1/u_rec_fifo.entries[518]$_DFF_P_/QN to u_port1/u_rec_fifo.entries[56]$_DFF_P_/SI
    PASS  hold/shift/FF  worst 2.7 ps, 0 endpoints below 0, from ev_tready to ev_tvalid$_SDFF_PN0_/D
    flat_timing: 8 passed, 0 failed
    PASS  insertion/func/SS/core_clk  550.0 ps (limit 595), latest u_bank0.data_q[393]$_DFF_P_/CLK over 7013 sinks
    PASS  skew/func/SS/block  70.8 ps (limit 100), 7013 sinks from 479.2 ps at u_bank3.data_q[287]$_DFF_P_/CLK to 550.0 ps at u_bank0.data_q[393]$_DFF_P_/CLK
    PASS  skew/func/SS/top  70.8 ps (limit 80), 6001 sinks from 479.2 ps at u_bank3.data_q[287]$_DFF_P_/CLK to 550.0 ps at u_bank0.data_q[393]$_DFF_P_/CLK
    PASS  skew/shift/SS/u_port3  41.6 ps (limit 80), 3046 sinks from 494.4 ps at u_port3/u_rec_fifo.fetch_pointer[0]$_SDFFE_PP0P_/CLK to 536.0 ps at u_port3/hash_bits[0]$_DFFE_PP_/CLK
    clock_tree: 36 passed, 0 failed
    PASS  area/qfm_port/all  208.0 um2 = 7.60% of cells (limit 8%), 2049 buffers
    PASS  area/qfm_top/all  379.0 um2 = 8.22% of cells (limit 10%), 3845 buffers
    hold_buffers: 10 passed, 0 failed
    PASS  slvt/block  3.3% (3217 of 97466 cells, limit 35%)
    cells: 5 passed, 0 failed

Shift setup is over 6.9 ns at both corners, and shift hold at SS is +14.2 ps. The skew within the top
is 70.8 ps in both modes, 9.2 ps under the specification's 80 ps with no trim; across the block it is
70.8 ps (limit 100). Each partition domain is 25.3 to 25.8 ps in func and 25.3 to 41.6 ps in shift
(limit 80). Inside a partition ``core_clk`` takes 258.0 to 270.8 ps (limit 350), and through the
hierarchy 550.0 ps in func and 548.9 ps in shift (limit 595). The SLVT share is 3.7% in the
partition and 2.5% at the top.

Flat timing: the raw resets
---------------------------

The flat check gives only each session's worst path. The raw reset paths were reported after the
run in a session set up as the flat check's ``func`` session at SS (the check's own script up to its
worst-slack section, then ``find_timing_paths`` from each raw reset through each partition's reset
pin)::

    rst_core_n -> u_port0/rst_core_n: slack 757.3 ps at u_port0/u_rec_fifo.u_core_reset_sync.first_stage$_DFF_P_/D
    rst_rx0_n -> u_port0/rst_rx_n: slack 782.9 ps at u_port0/u_rec_fifo.u_rx_reset_sync.first_stage$_DFF_P_/D
    rst_core_n -> u_port1/rst_core_n: slack 589.9 ps at u_port1/u_rec_fifo.u_core_reset_sync.first_stage$_DFF_P_/D
    rst_rx1_n -> u_port1/rst_rx_n: slack 651.5 ps at u_port1/u_rec_fifo.u_rx_reset_sync.first_stage$_DFF_P_/D
    rst_core_n -> u_port2/rst_core_n: slack 589.4 ps at u_port2/u_rec_fifo.u_core_reset_sync.first_stage$_DFF_P_/D
    rst_rx2_n -> u_port2/rst_rx_n: slack 648.0 ps at u_port2/u_rec_fifo.u_rx_reset_sync.first_stage$_DFF_P_/D
    rst_core_n -> u_port3/rst_core_n: slack 452.6 ps at u_port3/u_rec_fifo.u_core_reset_sync.first_stage$_DFF_P_/D
    rst_rx3_n -> u_port3/rst_rx_n: slack 547.8 ps at u_port3/u_rec_fifo.u_rx_reset_sync.first_stage$_DFF_P_/D

The path that missed by 24.2 ps in run ``sixth-make-signoff`` now reads +452.6 ps::

    Startpoint: rst_core_n (input port clocked by core_clk)
    Endpoint: u_port3/u_rec_fifo.u_core_reset_sync.first_stage$_DFF_P_
              (rising edge-triggered flip-flop clocked by rx_clk3)
    Path Group: path delay
       Cap   Slew  Delay   Time   Description
                     0.0    0.0 ^ input external delay
       2.5   24.5    9.9    9.9 ^ rst_core_n (in)
      17.0   18.2   29.0   38.8 ^ wire1546/Y (BUFx12f_ASAP7_75t_R)
       7.0   29.0   79.8  118.6 ^ place6988/Y (BUFx5_ASAP7_75t_L)
       0.5    9.9   31.7  150.3 ^ place6987/Y (BUFx2_ASAP7_75t_L)
      18.8  127.5   43.1  193.4 ^ wire12249/Y (BUFx2_ASAP7_75t_L)
       2.9   27.5  100.3  293.8 ^ place6986/Y (BUFx2_ASAP7_75t_L)
      18.1  122.6   45.4  339.2 ^ place6985/Y (BUFx2_ASAP7_75t_L)
       0.8   17.5   94.5  433.7 ^ place6984/Y (BUFx2_ASAP7_75t_L)
      15.3  104.5   48.8  482.5 ^ u_port3/input605/Y (BUFx2_ASAP7_75t_L)
            125.3   25.5  508.1 ^ u_port3/u_rec_fifo.u_core_reset_sync.first_stage$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          508.1   data arrival time
                  1000.0 1000.0   max_delay
                   -39.3  960.7   library setup time
                          452.6   slack (MET)

The wire has the repeaters of run ``sixth-make-signoff``, by name, but four are slower versions
here: ``place6988`` is a ``BUFx5`` for a ``BUFx6f``, and ``place6985`` to ``place6987`` are LVT for
SLVT. The pin to the partition's input buffer takes 482.5 ps, against 440.1 ps there. This record
does not show at which stage the flow chose them. What changed is the
start: the input delay is now 0 at the clock's ideal edge, where it was ``core_clk``'s mean arrival
at the top's registers (519.2 ps in that run). The bound now counts from the chip's pin, as the
interface table of the integration notes states. The wire from the north edge to ``u_port3`` still
carries two ``BUFx2`` on 18 fF with 123 to 128 ps of slew; the route gave it no repair, since it
met its bound.

Where the time went
-------------------

From the empty folder to the last verdict took 4 h 27 min, 32 min less than run
``sixth-make-signoff`` on the same machine, and within the specification's aim of about five hours
for a clean run. The partition took 57 min to its GDS and abstract, of which 17 min were its detailed
route and 31 min its repair round and trim (two further routes). The top took 2 h 08 min from its
floorplan to GDS: placement 8 min, clock trees 14 min, global route 6 min, detailed route 26 min,
and the repair and touch-up rounds 67 min, almost all of it in their two routes (30 and 33 min),
each of which swept the whole die again for 646 and 29 changed nets. The top's sign-off took 1 h 10
min on ten cores; its ``routing`` check ended last (4,187 s, against 5,301 s in run
``sixth-make-signoff``). The top's placement, trees, global route and sign-off each took a quarter to
a third less time than in run ``sixth-make-signoff``; the cause was not looked into.

Release bars
------------

The partition's command of ``make release`` ran on its own during the run, on this run's partition
layout and against the figures that the run had just recorded for it (``signoff run
signoff/qfm_port.toml -j 3 --release --out build/signoff/qfm_port.release``, 17:07 to 17:29)::

    SIGNOFF PASS qfm_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``make release`` itself, both levels, started at 19:53 in the same clone, after the top's sign-off
step had written its figures and while the own checks ran. Its result is in run
``release-1.0``.

Not run
-------

- A second run of the sign-off command on either level: the verdict lines above are the run's own.
- The report of the raw reset paths above is not part of the flat check; it was run after the run, once.
