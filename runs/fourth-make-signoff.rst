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
