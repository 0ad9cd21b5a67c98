Both levels: seventh make signoff
=================================

``make signoff SIGNOFF_ARGS=--record`` in a new clone of main at commit ``b20b381``, whose build folder
was a new, empty folder, with the defaults of that commit (the layout stages on 12 threads).
``signoff/pending`` was empty when it started. The commit gives the partition's raw reset pins
setup values without the clock latency in the abstract (see the floorplan notes, Partition
abstract), so that the top's bound into ``u_port3/rst_core_n`` reads what flat timing reads. A
landing check (``.ci/run``, four threads) ran beside the partition from 10:19 to 10:57. Slack is in
ps, setup at SS and hold at FF.

The top stopped at its gate between global and detailed routing, so the run is not the closing
run. The top's sign-off, its scan simulation, the views and the own checks did not run.

Result
------

The lines of ``make signoff`` (its log)::

    signoff: started 10:19 at commit b20b381, 12 threads
    PASS  sim-four-state (10:19 to 10:19, see build/signoff/steps/sim-four-state.log)
    PASS  scan-final-port (11:31 to 11:31, see build/signoff/steps/scan-final-port.log)
    PASS  signoff-port (11:31 to 11:53, see build/signoff/steps/signoff-port.log)
    FAIL  signoff-top (not run: a stage before it failed)
    FAIL  scan-final-top (not run: a stage before it failed)
    FAIL  views (not run: a stage before it failed)
    FAIL  signoff-own (not run: a stage before it failed)
    signoff: ended 12:10, 3 passed, 4 failed

The partition's verdict line (``build/signoff/steps/signoff-port.log``)::

    SIGNOFF PASS qfm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures equal those of run ``sixth-make-signoff`` (setup +61.2 ps, hold +4.0 ps, 2,737.9 um2,
91,183 um of wire), since nothing that the partition reads changed.

The top's global-route stage (``build/qfm_top/reports/7_route/7_route_global_figures.rpt``)::

    group            wns_ps     tns_ps  failing
    core_clk           12.0        0.0        0
    max_delay         -51.4      -51.4        1

and its gate (``flow/top/route.tcl``, floor -20 ps) stopped the stage. The path
(``7_route_global_setup.rpt``, path group ``path delay``) runs from ``rst_core_n`` on the north edge
to ``u_port3/rst_core_n`` through six repeaters that the repair had already sized up to ``BUFx12f``
and ``BUFx6f``. Its input delay counted from ``core_clk``'s mean arrival at the top's registers,
589.0 ps at global route, so the wire had 1000 - 589.0 - 107.7 (the view's new check) = 303 ps and
took 354.6 ps. After the tree stage the same group read +41.4 ps; the mean arrival then rose with
the routed estimates.

.. image:: seventh-make-signoff-place.png
   :width: 240px

The placed top of this run with its standard cells by flavour (LVT blue, RVT green, SLVT red), drawn
by ``flow/common/image.py --cells`` from ``build/qfm_top/5_place.def`` after the run. The four
partitions stand in the west column, ``u_port3`` at the bottom; the reset pins are on the north edge,
about 400 um away.

Cause and change
----------------

The bound is meant to count from the pin: the integration notes give the raw resets no input budget,
and say that the block bounds its own path from the pin to each synchronizer to 1.0 ns. The
``rst_rx*_n`` inputs already counted from the ideal edge, because the top has no ``rx_clk``
registers for ``at_mean_arrival`` to average. Commit ``a10afd7`` sets the raw resets' input delay at
the clock's ideal edge. On this run's global-route database (``7_groute.odb``, the flow's parasitics
at SS, read in a session of its own), the path then reads +537.6 ps and the worst of
``rst_rx*_n`` +458.7 ps (unchanged); core_clk stays at +12.0 ps.

Not run
-------

The top's detailed routing and everything after it, the top's sign-off, flat timing, the views and
the own checks. The change in ``a10afd7`` has been read on this global-route database only.

Timeline
--------

Times are those of the step lines and of the files that each stage wrote.

.. list-table::
   :header-rows: 1

   * - step
     - ran
   * - partition, synthesis to global route
     - 10:19 to 10:27
   * - partition, detailed route
     - 10:27 to 10:48
   * - partition, repair round and hold-buffer trim
     - 10:48 to 11:28
   * - partition, final stage and abstract
     - 11:28 to 11:32
   * - partition, sign-off
     - 11:31 to 11:53
   * - top, floorplan, grid, scan and placement
     - 11:32 to 11:43
   * - top, clock trees
     - 11:43 to 12:00
   * - top, global route and repair, then the gate
     - 12:00 to 12:10
