Top: SRAM clock margin and one route a repair round
====================================================

``make signoff THREADS=8`` of commit ``ae78b9e`` in a worktree whose build folder held run
``third-make-signoff``. Every partition stage and the top's stages up to placement were current by
their stamps, so the top was built again from its clock trees. The run started at 08:09 and stopped at
10:24 in the repair round's shift session, again from 10:38 to 11:26 with a first fix, and from 11:27
to 12:23 with a second. It tried three changes:

- the tree stage holds every SRAM clock pin within 58 ps of the top's latest register (was 70),
- a repair round routes once for both modes, with a func session that edits without routing and a
  shift session that edits and routes,
- a touch-up round edits and routes only below 2 ps of slack or on a slew miss.

SRAM clock margin
-----------------

The margin comes from clock plans (``flow/top/clock_plan.tcl``) at the tree stage (placement estimates) and
on the touch-up round's database (extracted), in the three routed runs that we have. Against the top's
latest register, the routed SRAM pins came this much later (+) or earlier (-) than the tree stage
estimated, in ps:

.. list-table::
   :header-rows: 1

   * - run
     - earliest
     - latest
     - mean
   * - ``second-make-signoff``
     - -12.0
     - +9.1
     - -3.0
   * - ``clean-make-signoff``
     - -10.7
     - +8.9
     - -1.2
   * - ``third-make-signoff``
     - -17.6
     - +5.3
     - -9.3

The gated register groups moved by -24.0 to +5.2 ps against the latest register, and the partition
pins came 5.4 to 29.8 ps earlier than estimated. An SRAM pin held 58 ps before the latest register at
the tree stage therefore ends no more than 75.6 ps before it after the route, which leaves 4.4 ps of the
80 ps skew limit within the top before the final stage's trim. The block's skew (84.7 ps against 100 in
run ``third-make-signoff``) runs from the earliest SRAM pin to a partition register, so the later SRAM
pins shorten it, and the partition pins' error makes it smaller, not larger. The shift skew in a port
domain (44.6 ps at most against 80) keeps 35 ps, twice the largest error, so neither gets a margin of
its own.

The tree stage put the SRAM floor at 484.5 ps, and every SRAM pin between 484.9 and 502.2 ps::

    cts: 21 gate pads, top flops 491.1 to 542.5 ps
    cts: SRAM floor 484.5 ps
    cts: u_bank0.g_way\[1\].u_sram.u_macro/clk with 2 pads at 484.9 ps, input flops 508.4 ps

.. list-table::
   :header-rows: 1

   * - figure
     - ``third-make-signoff``
     - this run
   * - tree stage, hold buffers
     - 263.4 um2, 5.9%
     - 271.2 um2, 6.0%
   * - global route, setup / hold
     - +20.4 / +5.0 ps
     - +20.1 / +3.0 ps
   * - detailed route, setup / hold
     - -35.3 / -28.0 ps
     - -12.7 / -16.6 ps
   * - detailed route, latest top register
     - 536.9 ps
     - 533.8 ps
   * - detailed route, earliest SRAM pin
     - 456.6 ps (``u_bank2.g_way[0]``)
     - 462.6 ps (``u_bank0.g_way[1]``)
   * - detailed route, skew within the top's sinks
     - 80.3 ps
     - 71.2 ps

Routed, the earliest SRAM pin came 13.6 ps earlier than estimated against the latest register, inside
the margin. The own clock check did not run on this database.

One route a repair round
------------------------

The func session repaired and legalized the routed top in 2 minutes without routing it (379 cells
changed, 3,623 nets left without wires) and handed its database and 720 changed nets to the shift
session. That session repaired shift hold (5 buffers) and routed both modes' changes at once. The
route stopped in its third iteration on a pin of a flop that neither session had touched, started
again with that net's wires taken off, and after 16 iterations left 345 markers and that net open::

    [ERROR DRT-1231] Pin u_events.g_stage\[7\].held_word\[39\]$_DFF_P_/SE does not have access point
    eco: detailed_route stopped with DRT-1231
    eco: route attempt 2 after DRT-1231 on 1 pins
    [INFO DRT-0199]   Number of violations = 345.
    Error: eco.tcl, 84 unrouted nets after the ECO route

The func repair round of run ``third-make-signoff`` had stopped the same way, on the SI pin of
``u_pipe.w_data[238]``, and its second attempt also ended with markers (253), which the next round's
route cleared. No cell moved within 3 um of this flop in the func session.

We first took it that a new cell abutting the flop had taken the pin's access points, and gave new and
resized cells two sites of padding while they were legalized (commit ``bb0f63c``, started at 10:38). The
route stopped again in its third iteration, on the same pin and on one more::

    [ERROR DRT-1231] Pin u_pipe.s_data\[426\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_events.g_stage\[7\].held_word\[39\]$_DFF_P_/SE does not have access point

Both pins are on ``net8554``, a 64-pin scan-enable net that neither session changed and that kept its
wires. An incremental route computes access points only for the pins of the nets that it routes, and
its repair iterations rip up nets around the markers, this one among them, whose pins then have none.
The run was stopped there at 11:26. Commit ``b8b457c`` takes the wires off every signal and clock net
before the route, so that every pin gets its access points, and drops the padding. The route of the top
takes as long either way (34.6 minutes from scratch in run ``third-make-signoff``, 29.7 to 36.6 minutes
for its ECO rounds). A touch-up round also routes, with the wires at the markers taken off, when the
route before it left router markers (``bb0f63c``).

With every net routed again (commit ``b8b457c``, started at 11:27), the func session took 3 minutes and
the shift session's route ran 42.8 minutes beside a CI rehearsal, met no DRT-1231 and cleared every
marker. The session then stopped at its own check that every net is routed::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:57:50, elapsed time = 00:42:47, memory = 21150.09 (MB), peak = 24496.77 (MB)
    Error: eco.tcl, 84 unrouted nets after the ECO route

The same shift session, run again outside make from 12:28 to 13:12 with ``design_is_routed -verbose``,
gave the same route and named 363 unrouted nets, such as ``net11652`` and ``hold_load_net_012011``.
Every one of them is on the list of 721 nets that the func session handed over without wires, and
every net whose wires the shift session itself took off was routed. Commit ``a4b7115`` therefore
disconnects each net that arrives without wires from one pin and connects it again in the routing
session, after its global route has started, so that both routes take it up.

That commit was then tried on the same database, outside make, with the session stopped after its
global route (13:56 to 13:58, six threads): it rejoined 3,628 nets that had no wires, and a
count of route guides after ``global_route -end_incremental`` found 34,360 nets with guides and the
same 363 without, from ``net11652`` on. The incremental global route does not take up nets that
arrive without wires, whatever this session does to their pins. Commit ``a3f575d`` therefore closes
the incremental route and runs the global route over the whole top again, as the route stage does,
and stops the session if any net of two pins or more is left without a guide. Tried the same way (13:59 to 14:00), it
left no net without guides. The whole shift session of ``a3f575d`` then ran on the same database,
outside make, at six threads beside the partition stages of another run (14:02 to 14:49). Its
detailed route took 42.0 minutes and cleared every marker (9,010, 905, 538, 11 and 0 violations in
its five iterations), the session's check found every net routed, and it wrote the database and its
extraction. Shift hold at FF then read -4.5 ps at 14 endpoints, which the touch-up round is there to
take up; the touch-up round, the final stage and sign-off were not run on it.

Not run: the touch-up round, the final stage, the top's sign-off, the own checks and the views, so this
run says nothing yet about the skew within the top at the final stage or about hold on the SRAM inputs. The
partition's sign-off ran beside the top's stages and gave ``SIGNOFF PASS qfm_port: 28 passed`` (08:09
to 08:27, four cores).
