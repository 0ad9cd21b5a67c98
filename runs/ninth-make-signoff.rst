Both levels: ninth make signoff
===============================

``make signoff SIGNOFF_ARGS=--record`` in a new clone of main at commit ``bdbc2b8``, the first commit
with the three mended faults of the top's RTL (the rows' drop marks, the tick through one select,
``reg_ack`` held low in a core reset), in a new, empty build folder, with the layout stages on 12
threads. It ran on 15 cores at 2.0 GHz, where each stage takes about twice as long as on the 2.45 GHz
machine of run ``eighth-make-signoff``. Slack is in ps, setup at SS and hold at FF.

The run was not one unbroken ``make signoff``, and its record says so:

- The partition's stages and abstract were built first by ``make`` of the partition's GDS and views in
  the same folder, from 05:16 to 07:23 (2 h 07 min).
- ``make signoff SIGNOFF_ARGS=--record`` then ran from 07:24 and was stopped at 11:26 with the top in
  the detailed route of its shift touch-up round (stage ``8_eco``), when the machine's jobs were ended.
- The same command was started again at 14:33 on the same folder. Every stage whose stamp was
  current was taken as it stood, and the top went on from its func touch-up round. No stage input
  changed between the two starts.
- At 15:58, before the top's sign-off started, the clone was brought to commit ``97c9fce``. Between
  ``bdbc2b8`` and ``97c9fce`` only documents, run records, the crossing model and the bench's list
  changed: ``reset_ack`` now shares an entry with ``age_select`` (commit ``f55bcca``). No layout stage
  reads them, and the top's sign-off ran the bench and mutants on that list.

Both levels gave SIGNOFF PASS. The project's own flat timing check failed setup in func at SS by
4.3 ps, so the run does not sign the design off, and ``make signoff`` ended with one step failed.

Result
------

The step lines of the second start (``build/signoff/steps/*.verdict``, in the order in which the steps
ended)::

    signoff: started 14:33 at commit bdbc2b8, 12 threads
    PASS  sim-four-state (14:33 to 14:33, see build/signoff/steps/sim-four-state.log)
    PASS  scan-final-port (14:33 to 14:34, see build/signoff/steps/scan-final-port.log)
    PASS  signoff-port (14:33 to 15:35, see build/signoff/steps/signoff-port.log)
    PASS  scan-final-top (16:03 to 16:16, see build/signoff/steps/scan-final-top.log)
    PASS  views (16:03 to 16:32, see build/signoff/steps/views.log)
    PASS  signoff-top (16:03 to 18:00, see build/signoff/steps/signoff-top.log)
    FAIL  signoff-own (18:00 to 18:16, see build/signoff/steps/signoff-own.log)
    signoff: ended 18:16, 6 passed, 1 failed

The first start had given ``PASS signoff-port`` (07:24 to 08:07) with the same verdict line. The two
verdict lines of the second start::

    SIGNOFF PASS qfm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS qfm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a ``--record`` run: it wrote each level's figures to
``runs/signoff.csv`` (committed with this record).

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
     - +1.95 (core); +1,059.0 (rx, worst of the four)
     - +3.8
     - 35,590
     - 5,347.8

Sign-off's figures for the top (``report.json``): setup +1.95 ps at SS in func (+123.1 at TT, +178.0
at FF), hold +3.79 ps at FF in func and in shift (+4.4 at SS in func), IR drop 1.18% (8.28 mV),
clock skew 66.5 ps and core_clk latency 446.6 ps by its own measure, clock slew 51.2 ps, 0 DRC
violations, 0 router violations, 526,097 um of wire, 129.9 mW, 29,882 cells at synthesis. The core
group's worst path runs from ``u_port3`` back into ``u_port3`` through the top. The partition was
built again from the same inputs on this machine and came out almost the same as in run
``eighth-make-signoff``: hold +4.0 to +3.7 ps, cell area 2,737.89 to 2,737.91 um2, wire 91,183 to
91,306 um.

Against run ``eighth-make-signoff`` (release 1.0's RTL) the top grew by the rows' drop marks: 1,024
flops with their decode and read mux. Synthesis gave 26,499 logic cells (22,415 before), placement
30,800 cells and the final layout 35,590 (31,290), with 5,347.8 um2 of cells against 4,613.5, and
setup came out at +1.95 ps against +12.0.

Own checks
----------

From ``signoff-own``: clock insertion and skew 36 of 36, hold-buffer area 10 of 10, cells 5 of 5,
flat timing 7 of 8::

    FAIL  setup/func/SS  worst -4.3 ps, 12 endpoints below 0, from u_port3/rec_data[1]$_DFF_P_/QN to u_bank2.address_q[4]$_DFF_P_/D
    PASS  hold/func/SS  worst 6.2 ps, 0 endpoints below 0, from scan_in[17] to u_arbiter.granted_last[1]$_SDFF_PN0_/SI
    PASS  hold/func/FF  worst 3.7 ps, 0 endpoints below 0, from u_port3/u_capture.beat0_bytes[20]$_DFF_P_/QN to u_port3/u_capture.beat1_bytes[245]$_SDFF_PN0_/SI
    PASS  skew/func/SS/top  72.8 ps (limit 80), 7014 sinks from 447.8 ps at u_bank3.data_q[303]$_DFF_P_/CLK to 520.6 ps at u_bank3.g_way[0].u_sram.write$_DFF_P_/CLK
    PASS  area/qfm_top/all  405.7 um2 = 7.59% of cells (limit 10%), 4073 buffers

All 12 failing endpoints start at ``u_port3/rec_data[1]``: ``address_q[3]``, ``[4]`` and ``[7]`` of
banks 1, 2 and 3, ``op_spin``, ``op_behind`` and ``drop_epoch[2]``, from -4.3 to -0.9 ps. The worst
path was reported after the run in a flat session and in a session of the top with the partition's
view (the same netlists, parasitics and SDC as the two checks; the scripts were not kept):

.. list-table::
   :header-rows: 1

   * - point on the path
     - top with the view
     - flat
   * - ``u_port3/rec_data[1]``, from the partition's clock pin
     - 392.5 ps (the view's arc)
     - 401.0 ps (clock tree, flop and output buffer)
   * - ``place6073/Y``, the top's first buffer
     - 26.1 ps
     - 28.6 ps
   * - slack at ``u_bank2.address_q[4]``
     - +6.8 ps
     - -4.3 ps

The view's clock-to-output for this pin is 8.5 ps (2.2%) short of the flat figure, and the path then
crosses the die through three buffers (``place6073`` to ``place6071``, about 245 ps). The top's repair
rounds read the view, so they left the path at +6.8 ps and stopped. Commit ``c9795b6`` derates the
partitions' arcs late by a further 3% in the top's repair rounds only (``flow/top/view_derate.tcl``);
with it a session of the top reads this path at -4.4 ps, as flat timing does. The top's stages from its
repair rounds on were built with it after this run, in run ``tenth-make-signoff``.

Timeline
--------

From the stage logs and step lines:

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - partition, synthesis to abstract
     - 05:16 to 07:23
   * - top synthesis, floorplan, grid, scan
     - 07:24 to 07:30
   * - top placement
     - 07:30 to 07:47
   * - top clock trees (func and shift)
     - 07:47 to 08:30
   * - top route (global route done 08:41)
     - 08:30 to 09:54
   * - top repair rounds (func, then shift with its route)
     - 09:56 to 11:06
   * - top touch-up rounds, first start (stopped in the shift round's route)
     - 11:07 to 11:26
   * - top touch-up rounds, second start (func no edit in setup; shift 22 delay cells and a route)
     - 14:33 to 15:56
   * - top final stage and GDS
     - 15:57 to 16:03
   * - sign-off of the top, views, scan shift
     - 16:03 to 18:00
   * - own checks
     - 18:00 to 18:16

The flow's own figures at each stage of the top (``reports/*_figures.rpt``), setup and hold of core_clk:

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
     - cells
     - cell area (um2)
   * - placement
     - -2.8
     - +27.3
     - 30,800
     - 4,757.7
   * - clock trees (func)
     - -0.7
     - -6.8
     - 34,810
     - 5,277.2
   * - route (after its extraction)
     - -22.0
     - -13.4
     - 35,416
     - 5,330.5
   * - repair round, func
     - +12.7
     - +5.0
     - 35,568
     - 5,346.2
   * - final
     - +2.0
     - +3.8
     - 35,590
     - 5,347.8

The shift repair round left test_clk hold at -1.8 ps on 2 endpoints; the shift touch-up round gave 22
load pins delay cells (``hold mend: 22 load pins given delay cells, 0 endpoints still under the 5 ps
margin``) and routed the top again.

.. image:: ninth-make-signoff-cells.png
   :width: 240px

The final top with its standard cells by flavour, written by ``make integration-report
REPORT_RUN=ninth-make-signoff`` from this run's folders after the run.

Not run
-------

- The release bars (``make release``): not run on this RTL. Release 1.0 stays commit ``fa8af7e``.
- ``make sim-monitors`` ran in CI rehearsals of commits ``c839dfc`` and ``c9795b6``, not in this run.
- The own checks were not run again after the derate of commit ``c9795b6``, whose layout is not
  finished.
