Both levels: fifth make signoff
===============================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a new clone of main at commit ``c9667e5``, whose
build folder was a new, empty folder, meant as the run of record. It ran on a new machine with 15
cores at 2.0 GHz, on which every stage took about twice as long as in run ``fourth-make-signoff``. It
started at 18:30; the partition reached GDS at 21:36 and gave SIGNOFF PASS. The top's detailed route
started at 22:54; at 23:59 it had finished only its first pass (9,262 markers), a route that took 33
minutes in all in run ``fourth-make-signoff``. The run was stopped there, with the top's repair
rounds, final stage and sign-off, the views and the own checks still to come. At the pace measured,
the whole run would have taken eight to nine hours, longer than a build may take. The run is
therefore not the run of record. Slack is in ps, setup at SS and hold at FF.

.. image:: fifth-make-signoff-port.png
   :width: 160px

The routed partition of this run with its standard cells by flavour (LVT blue, RVT green, SLVT red),
drawn by ``flow/common/image.py --cells`` from ``build/qfm_port/9_final.def`` after the run.

Timeline
--------

A landing check (``.ci/run``, four threads) ran beside the partition from 18:31 to 19:08.

.. list-table::
   :header-rows: 1

   * - step
     - ran
   * - partition, synthesis to placement
     - 18:30 to 18:34
   * - partition, clock trees
     - 18:34 to 18:38
   * - partition, global route
     - 18:38 to 18:44
   * - partition, detailed route
     - 18:44 to 19:33 (46 min 22 s, 5 h 21 min of CPU time on eight threads)
   * - partition, repair round: func session (29 hold buffers, 757 nets routed again)
     - 19:33 to 20:18
   * - partition, repair round: shift session (one net's slew, 7 hold buffers, 239 nets routed again)
     - 20:18 to 20:53
   * - partition, hold-buffer trim (routes once)
     - 20:53 to 21:32
   * - partition, final stage and abstract
     - 21:32 to 21:38
   * - top, synthesis; four-state simulation
     - 18:30 to 18:31; 18:30
   * - top, floorplan, grid and scan
     - 21:36 to 21:43
   * - top, placement
     - 21:43 to 22:06
   * - partition, scan simulation; sign-off (four cores)
     - 21:36 to 21:37; 21:36 to 22:08
   * - top, clock trees
     - 22:06 to 22:37
   * - top, global route and repair
     - 22:37 to 22:51 (setup +20.4 ps, hold +2.3 ps at the stage's own report)
   * - top, detailed route
     - from 22:54; first pass ended before 23:59 with 9,262 markers (stopped)

Partition
---------

The partition's sign-off step gave (``build/signoff/steps/signoff-port.log``)::

    PASS  signoff-port (21:36 to 22:08, see build/signoff/steps/signoff-port.log)
    SIGNOFF PASS qfm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: bench_records_per_kcycle=804 synth_cells=14103 die_area_um2=4413.7 core_area_um2=4115.1 cell_area_um2=2737.9 wire_length_um=91311 power_mw=2.6813 period_ns=1 setup_slack_ns=0.06199 hold_slack_ns=0.004844 ...

Its scan simulation (``scan-final-port``) and the four-state simulation passed. The final stage's
own report read setup +58.3 ps (core) and +248.3 ps (rx), hold +5.0 ps (core) and +4.8 ps (rx),
16,543 cells, 2,737.9 um2 of cells, and 208.0 um2 of hold buffers (7.6%). The partition is the same
as in runs ``third-make-signoff`` and ``fourth-make-signoff`` within a few cells and 0.3 ps.

The ``--record`` run wrote the partition's figures to ``runs/signoff.csv`` in the run's clone; they
are not committed, since the top's figures from the same run are missing.

Where the time went
-------------------

Of the partition's 3 h 6 min, 2 h 30 min were the detailed router: the route stage (46 min), each
session of the repair round (41 and 31 min) and the hold-buffer trim (32 min). Each of the three
later routes changed fewer than 40 cells and routed 240 to 760 nets again, but the router still swept
the whole partition in each pass, with 340 to 2,900 markers after its first, and took 3 h 23 min to
4 h 22 min of CPU time each, against 5 h 21 min for the first route. The top's stages ran at the same
pace: placement 23 min and the clock trees 31 min, against 12 and 16 min in run
``fourth-make-signoff``.

Two changes follow, on main after this run:

- The partition's repair round routes once for both modes, as the top's does: the func session
  hands its database and changed nets to the shift session, which routes them with its own. On a
  copy of this run's routed partition (six threads, beside this run), the round took 57 min against
  80 min here, and its one route 4 h 33 min of CPU time against 7 h 52 min for the two here, with the
  same 29 hold buffers in func, 2 in shift (7 here) and 837 nets routed. Its
  final partition read setup +57.8 ps and hold +4.5 ps (core) and +4.2 ps (rx) in the final stage's
  report, 16,543 cells and 208.0 um2 of hold buffers. The sign-off command on it (``signoff run
  signoff/qfm_port.toml -j 4 --out build/signoff/qfm_port.t1``, 22:25 to 22:57) gave::

      PASS  record       16 of 16 items passed, 0 s
      figures: ... cell_area_um2=2737.9 wire_length_um=91301 power_mw=2.6811 period_ns=1 setup_slack_ns=0.061645 hold_slack_ns=0.00422 ...
      SIGNOFF PASS qfm_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

  Hold at sign-off is 0.6 ps lower than in this run (+4.2 against +4.8 ps), because the func
  session's repairs are no longer timed again after their route before the shift session repairs.
- ``make signoff`` runs the layout stages on 12 threads and gives the sign-off steps 3 (partition,
  beside the top's stages) and 10 cores (top, beside the views and the scan simulation); the own
  checks run two at a time.

Not run
-------

- The top from its route stage on, its sign-off, the top's scan simulation, ``make views`` and
  ``make signoff-own``: the run was stopped.
- ``make release``.
