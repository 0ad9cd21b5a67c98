Both levels: tenth make signoff
===============================

``make signoff SIGNOFF_ARGS=--record`` of commit ``da3a3db`` on the build folder of run
``ninth-make-signoff``, with the layout stages on 12 threads, on 15 cores at 2.0 GHz. Slack is in ps,
setup at SS and hold at FF.

Between ``bdbc2b8`` (run ``ninth-make-signoff``) and ``da3a3db`` the only change that a layout stage
reads is the late derate of the partitions' views in the top's repair and touch-up rounds (commit
``c9795b6``, ``flow/top/view_derate.tcl``; its comment corrected in ``da3a3db``). The stamps hash
stage inputs by content, so the partition's stages and abstract and the top's stages up to its route
(``7_route``), built in run ``ninth-make-signoff`` from the same inputs, were taken as they stood. The
top was built again from its repair rounds (``8_eco``) on. The partition's sign-off, scan shift and the
four-state check ran again on the standing partition. A top built from its repair rounds in the same
folder on the evening before, and ended by a stop before those rounds finished, left no stage that
this run took.

Both levels gave SIGNOFF PASS, and every own check passed, flat timing included. This is the first
run on the mended RTL that signs the design off.

Result
------

The step lines (``build/signoff/steps/*.verdict``, in the order in which the steps ended)::

    signoff: started 21:08 at commit da3a3db, 12 threads
    PASS  sim-four-state (21:08 to 21:08, see build/signoff/steps/sim-four-state.log)
    PASS  scan-final-port (21:08 to 21:09, see build/signoff/steps/scan-final-port.log)
    PASS  signoff-port (21:08 to 21:54, see build/signoff/steps/signoff-port.log)
    PASS  scan-final-top (23:39 to 23:53, see build/signoff/steps/scan-final-top.log)
    PASS  views (23:39 to 00:03, see build/signoff/steps/views.log)
    PASS  signoff-top (23:39 to 01:21, see build/signoff/steps/signoff-top.log)
    PASS  signoff-own (01:21 to 01:35, see build/signoff/steps/signoff-own.log)
    signoff: ended 01:35, 7 passed, 0 failed

The two verdict lines::

    SIGNOFF PASS qfm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS qfm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a ``--record`` run: it wrote each level's figures to
``runs/signoff.csv`` (committed with this record). The partition's figures are those of run
``ninth-make-signoff``; the top's changed.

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
     - +61.2
     - +3.7
     - 16,545
     - 2,737.9
   * - ``qfm_top``
     - SIGNOFF PASS, 29 checks
     - +11.9
     - +4.3
     - 35,591
     - 5,348.5

Sign-off's figures for the top (``report.json``): setup +11.9 ps at SS in func, from ``ev_tready`` to
``u_events.read_pointer[4]`` (+122.5 at TT, +177.5 at FF), hold +4.28 ps at FF in func and in shift
(+14.3 at SS), IR drop 1.18% (8.28 mV, VSS at the event FIFO's SRAM), clock skew 65.2 ps and
core_clk latency 447.0 ps by its own measure, clock slew 49.6 ps, 0 DRC violations, 0 routing rule
violations, opens or shorts, 526,081 um of wire, 129.9 mW, 29,882 cells at synthesis.

Own checks
----------

From ``signoff-own``: flat timing 8 of 8, clock insertion and skew 36 of 36, cells 5 of 5, hold-buffer
area 10 of 10::

    PASS  setup/func/SS  worst 1.6 ps, 0 endpoints below 0, from u_port3/rec_data[0]$_DFF_P_/QN to drop_epoch[2]$_SDFF_PN0_/D
    PASS  hold/func/FF  worst 3.7 ps, 0 endpoints below 0, from u_port3/u_capture.beat0_bytes[20]$_DFF_P_/QN to u_port3/u_capture.beat1_bytes[245]$_SDFF_PN0_/SI
    PASS  insertion/func/SS/core_clk  522.1 ps (limit 595), latest u_port0/rec_data[21]$_DFF_P_/CLK over 8026 sinks
    PASS  skew/func/SS/block  73.7 ps (limit 100), 8026 sinks from 448.5 ps at u_bank3.data_q[303]$_DFF_P_/CLK to 522.1 ps at u_port0/rec_data[21]$_DFF_P_/CLK
    PASS  skew/func/SS/top  71.3 ps (limit 80), 7014 sinks from 448.5 ps at u_bank3.data_q[303]$_DFF_P_/CLK to 519.8 ps at u_bank3.g_way[0].u_sram.write$_DFF_P_/CLK
    PASS  skew/shift/SS/block  90.3 ps (limit 100), 19270 sinks from 447.0 ps at u_bank3.data_q[303]$_DFF_P_/CLK to 537.3 ps at u_port3/hash_bits[0]$_DFFE_PP_/CLK
    PASS  area/qfm_top/all  405.6 um2 = 7.58% of cells (limit 10%), 4072 buffers
    PASS  slvt/qfm_top  2.4% (837 of 35591 cells, limit 35%)

Flat setup in func at SS went from -4.3 ps (run ``ninth-make-signoff``, 12 endpoints) to +1.6 ps. The
worst flat path still starts in ``u_port3`` at a record flop, and its margin is thin. The top's rounds
ended at +10.9 ps under the derate, and the final stage's own report, taken without the derate as
sign-off is, gave +4.9 ps on core_clk. Where the difference to the flat +1.6 ps lies was not traced
path by path in this run.

Timeline
--------

From the stage logs and step lines:

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - partition: every stage current from run ``ninth-make-signoff``
     - taken as it stood
   * - top synthesis to route: current from run ``ninth-make-signoff``
     - taken as it stood
   * - top repair round, func (edits, no route)
     - 21:08 to 21:12
   * - top repair round, shift (hold, then one route for both modes)
     - 21:12 to 22:20
   * - top touch-up round, func (20 delay cells, one long wire given 2 repeaters)
     - 22:20 to 22:23
   * - top touch-up round, shift (and its route)
     - 22:23 to 23:32
   * - top final stage and GDS
     - 23:32 to 23:39
   * - sign-off of the top, views, scan shift
     - 23:39 to 01:21
   * - own checks
     - 01:21 to 01:35

The flow's own figures for the top's rounds (``reports/8_eco/*_figures.rpt``); the rounds read the
partitions' views derated late by 1.08, the final stage reads them at the SDC's 1.05:

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
     - cells
     - cell area (um2)
   * - repair round, func: misses found (derated)
     - -32.9
     - -11.2
     - 35,416
     - 5,330.5
   * - repair round, func: after its edits (derated)
     - +11.5
     - +5.0
     - 35,568
     - 5,346.5
   * - touch-up round, func (derated; after the shift round's route -11.7 on one long wire)
     - +10.9
     - +5.0
     - 35,590
     - 5,348.4
   * - final (SDC derate)
     - +4.9
     - +4.3
     - 35,591
     - 5,348.5

The func repair round changed 177 cells, the shift repair round left test_clk hold at -1.6 ps
on 2 endpoints, and the shift touch-up round raised it to +4.3 ps (``test_clk`` in
``8_eco_touch_shift_figures.rpt``).

.. image:: tenth-make-signoff-cells.png
   :width: 240px

The final top with its standard cells by flavour, written by ``make integration-report
REPORT_RUN=tenth-make-signoff`` from this run's folders after the run.

Not run
-------

- The release bars (``make release``): not run on this layout. Release 1.0 stays commit ``fa8af7e``.
- ``make sim-monitors`` ran in the CI rehearsal of commit ``99a04ff`` (``ci: 11 passed, 0 failed``),
  not in this run.
- The partition's layout was not built again in this run; it is the layout of run
  ``ninth-make-signoff``, built from an empty folder at ``bdbc2b8`` from the same inputs.
