Both levels: fourth make signoff
================================

``make signoff THREADS=8`` in a new clone of main whose build folder was a new, empty folder, meant as
the run of record for release 1.0. It is not that run: it took three starts from an empty folder and
two continuations in the same folder, at three commits, because the run itself found three faults in
the flow and one in how it was called. Each fault is fixed on main, and the next ``make signoff`` from
an empty folder is to be the run of record. Slack is in ps, setup at SS and hold at FF.

Starts and continuations
------------------------

#. 13:54, commit ``08552c4``, empty folder: stopped at 14:02 in the partition's route, because a trial
   of the top's ECO route on run ``top-merged-eco``'s database showed that commit ``a4b7115`` left the
   same 363 nets without route guides (see that run). Commit ``a3f575d`` routes the whole top globally
   again in the routing session instead.
#. 14:02, commit ``a3f575d``, folder emptied: stopped at 14:11. make had printed ``No rule to make
   target`` for the partition's final SPEF and the top's routed SPEF at the start, so the top could not
   have been built. Earlier runs had found the files in a warm folder. Commit ``caf2814`` gives both
   files a rule, and the landing check now plans ``make signoff`` from an empty folder
   (``ci-signoff-plan``, shown failing with the rule taken out).
#. 14:12, commit ``caf2814``, folder emptied, ``SIGNOFF_ARGS="--record --release"``: the partition was
   built from synthesis to GDS (14:12 to 15:30) and its scan simulation passed. Its sign-off step
   stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in
   a run of your own``: the command takes the two flags only in separate runs. The run was stopped at
   15:51 in the top's tree stage. ``make signoff`` now refuses the pair before it starts, and ``make
   release`` runs the release bars on their own (commit ``2d519f4``).
#. 15:51, commit ``caf2814``, same folder, ``SIGNOFF_ARGS=--record``: make took both syntheses, the
   partition to GDS and the top to placement as current (same commit, same stamps) and built the top
   from its tree stage. The partition's sign-off passed (below). The top's touch-up round stopped at
   17:21 with signal 11 in the parasitic estimator, called by its slew mend on ``scan_out[11]``, a net
   to a top port whose driver it had just upsized. Commit ``872477d`` runs the estimator only on nets
   without a port; an upsize leaves the routed wire and its extracted parasitics as they are.
#. 17:41, commit ``872477d``, same folder, ``SIGNOFF_ARGS=--record``: only the touch-up round's stamp
   had changed, so make built the top again from the touch-up round on.

The figures below come from the last two invocations, on one build: the partition and the top up to
the repair round from commit ``caf2814``, the touch-up round and everything after it from
``872477d``. The two commits differ only in the slew mend. Because the build was not made by one
``make signoff`` of one commit from an empty folder, this run does not close the design; it shows
the flow through to sign-off with every fault of the earlier runs fixed.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - step
     - ran
   * - partition, synthesis to GDS (third start)
     - 14:12 to 15:30 (route 14:17 to 14:40 beside a top ECO trial at six threads; repair rounds
       14:40 to 15:13; hold-buffer trim to 15:28)
   * - top, synthesis (third start)
     - 14:12
   * - top, floorplan to placement (third start)
     - 15:30 to 15:42
   * - partition sign-off and scan simulation (fourth start)
     - 15:51 to 16:05, four cores, beside the top's tree stage
   * - top, clock trees (fourth start)
     - 15:51 to 16:07
   * - top, global route and repair
     - 16:07 to 16:13
   * - top, detailed route
     - 16:13 to 16:46
   * - top, repair round: func session (edits, no route)
     - 16:46 to 16:48
   * - top, repair round: shift session (edits and the route of every net)
     - 16:48 to 17:20
   * - top, touch-up round: func session
     - 17:20 to 17:21 (signal 11), again 17:41 to 17:44 (fifth start)

Partition
---------

The partition's sign-off step of the fourth start gave (15:51 to 16:05, four cores)::

    SIGNOFF PASS qfm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=2737.9 wire_length_um=91202 power_mw=2.6812 period_ns=1 setup_slack_ns=0.061724 hold_slack_ns=0.004472 ...

With ``--record`` the ``record`` check writes the figures to ``runs/signoff.csv`` and compares
nothing. The release bars then ran on the same layout, in a folder of their own and against those
figures (``signoff run signoff/qfm_port.toml -j 4 --release --out build/signoff/qfm_port.release``,
16:09 to 16:23)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS qfm_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The partition is the same as in run ``third-make-signoff`` within a cell (16,544 placed against
16,545, 2,737.9 um2 of cells, setup +61.7 ps against +62.0, hold +4.5 ps against +4.2). Its hold
buffers are 7.6% of its cell area after the trim (208.0 um2), as before.

Top up to the touch-up round
----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - core setup WNS
     - hold WNS
     - hold buffers
   * - clock trees, func
     - 16:05
     - -2.2 (2 endpoints)
     - +1.8
     - 289.0 um2, 6.4%
   * - global route
     - 16:13
     - +20.2
     - +5.0
     - 333.5 um2, 7.3%
   * - detailed route
     - 16:46
     - +3.5
     - -14.8 (127)
     - 333.5 um2, 7.3%
   * - repair round, func session (no route)
     - 16:48
     - +18.4
     - +5.0
     - 366.9 um2, 8.0%
   * - repair round, shift session (route of every net)
     - 17:20
     - -27.1 (func, from the next session)
     - -0.9 (shift, 1)
     - 366.9 um2, 8.0%

At detailed route the SRAM clock pins arrived from 463.6 ps (``u_bank0.g_way[3]``) and the latest
register at 535.1 ps, 71.5 ps apart on the route stage's own clock plan (71.2 ps in run
``top-merged-eco``), against the limit of 80 ps for the skew within the top.

The repair round edited in its func session (368 cells, 700 nets) and routed once in its shift
session. That route, with the global route of the whole top run again (commit ``a3f575d``), met no
DRT-1231, left 0 violations and routed every net, in 32 minutes. But it moved every wire: setup at SS
went from +18.4 ps before it to -27.1 ps after it, on the path from ``u_port0/rec_data[1]`` through
the arbiter to ``u_port3/rec_pop``, whose buffers ``place4576`` to ``place4575`` and ``place6382`` to
``place6380`` now drive wires of 107 to 116 um::

    setup mend: place6381/A wire 48.8 ps, 107 um from place6382/Y, setup -27.1 ps, no gain from repeaters
    setup mend: place4575/A wire 37.0 ps, 116 um from place4576/Y, setup -12.4 ps, no gain from repeaters
    eco touch: 0 long wires given repeaters, setup now -12.1 ps

The touch-up round's func session, after the fix of its slew mend, left -12.1 ps, and its shift
session routes again the same way, so the top of this run cannot meet setup unless that route
happens to take it back. Two changes follow, both on main and neither in this run:

- The edit sessions now close their incremental global route before they hand over, so that the nets
  they change get guides, and the routing session keeps every other net's guides and routes globally
  only what changed (commit ``74d74fb``). On this run's routed top (func session 17:44 to 17:48,
  shift session's global route to 17:51, four threads) every net then had guides; the detailed route
  of that session has not been run.
- The touch-up round sizes the cells of paths still under the setup margin, with no new cell and no
  wire moved (commit ``f2e1380``). On this run's repair-round database it took setup from -12.1 to
  +15.1 ps with five cells (three up, two to a faster flavour)::

      [INFO RSZ-0051] Resized 5 instances: 3 up, 0 up match, 0 down, 2 VT
      eco touch: cells sized on setup paths, setup now 15.1 ps

End of the run
--------------

The fifth invocation finished the touch-up round's shift session at about 18:16 (shift hold +2.4 ps
at FF) and had started the final stage when the machine was replaced, at about 18:25. The build folder
and the logs under it were lost with it, so the top's final stage, its sign-off step, the top's scan
simulation, the views and the own checks of this run did not run, and no figure of the top after its
repair round can be given from it. The partition's figures above were copied from the logs before
the replacement.

Not run
-------

- The top's final stage, its sign-off command, the top's scan simulation, ``make views`` and
  ``make signoff-own`` (machine replaced).
- The detailed route of commit ``74d74fb``'s routing session: a trial on this run's database was
  running when the machine was replaced. Commit ``f2e1380``'s sizing ran only in a func session on the
  repair round's database, not through a route.
- ``make release`` on the top.

Both changes are first run in full by the next ``make signoff`` from an empty folder, at commit
``c9667e5``.
