Both levels: clean make signoff
===============================

``make signoff THREADS=8`` ran once in a fresh clone of commit ``ef19f63``, with an empty build folder
and nothing else routing on the machine. It built the partition from its RTL to GDS, ran the sign-off
command on it, wrote the partition's views, built the top on them to GDS, ran the sign-off command on
the top, and then the project's own checks, the four-state check and the scan shift check on both
final netlists. It started at 13:22; the partition was signed off at 14:37, the top reached GDS at
17:59, its sign-off ran from 18:00 to 18:50, and the run ended at 19:05 with
``signoff: 4 passed, 2 failed`` (``signoff-top`` and ``signoff-own``). Slack is in ps, setup at SS and hold at FF.

.. image:: clean-make-signoff.png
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
     - +61.9
     - +4.7
     - 16,671
     - 2,750.7
   * - ``qfm_top``
     - SIGNOFF FAIL, 29 passed, ``electrical`` failed
     - +13.2
     - +5.0
     - 31,038
     - 4,604.6

The partition came out identical to the clean rebuild of commit ``d21b354`` (the same figures line:
setup 0.061869 ns, hold 0.004743 ns, 15,666 timed endpoints), so eight threads give one layout. The
top was built on that partition for the first time. Its stages therefore differ from run
``top-fourth-eco``, whose partition was made partly on four threads.

The top's sign-off failed on one pin::

    FAIL  electrical   7 of 13 items passed, 1421 s
            fail slew/func/SS: 1 pins over; worst u_port2/rst_rx_n 0.281 ns (at most 0.2)
            fail slew/func/FF: 1 pins over; worst u_port2/rst_rx_n 0.2299 ns (at most 0.2)

The 0.2 ns is the limit that the partition's view puts on its inputs. The func repair round started
with 11 slew misses and the shift round with one, which no round cleared. In the final database the
pin hangs on a ``BUFx2`` (``wire11239``, from a wire repair) 107 um north of it. Why the repair
rounds left it was not found. Every other check passed, and the verdict line was::

    SIGNOFF FAIL qfm_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults
    figures: ... cell_area_um2=4604.6 ... power_mw=127.56 period_ns=1 setup_slack_ns=0.013197 hold_slack_ns=0.005043 timed_endpoints=31560

The top's sign-off took 50 minutes (18:00 to 18:50).

Top stages
----------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - core setup WNS
     - hold WNS
     - hold buffers
   * - detailed route
     - 15:41
     - -32.0 (1 endpoint)
     - -21.0 (392)
     - 284.3 um2, 6.3%
   * - repair, func
     - 16:12
     - +13.2
     - -10.9 (4)
     - 354.6 um2, 7.7%
   * - repair, shift
     - 17:04
     - (shift) +4672.1
     - +3.2 (shift)
     - 374.7 um2, 8.1%
   * - touch-up, func
     - 17:32
     - +13.2
     - +3.4
     - 375.5 um2, 8.2%
   * - touch-up, shift
     - 17:58
     - -
     - +5.0 (shift)
     - 375.7 um2, 8.2%
   * - final
     - 17:59
     - +13.2
     - +2.8
     - 375.7 um2, 8.2%

Routing had no overflow at global route and no violation after detailed routing (``DRT-0199``, 0).
The shift repair round's route stopped once on ``DRT-1231`` at one pin and went through on its
second attempt.

Own checks and simulations
--------------------------

``sim-four-state``, ``scan-final-port`` and ``scan-final-top`` passed. ``signoff-own`` ran flat timing
first, which failed, and make then stopped the step, so the clock-tree, hold-buffer and cell checks
did not run in this run::

    FAIL  setup/func/SS  worst -42.8 ps, 3 endpoints below 0, from u_port2/rec_data[1]$_DFF_P_/QN to u_port3/u_rec_fifo.pop$_DFF_P_/D
    PASS  hold/func/FF  worst 4.7 ps, 0 endpoints below 0
    PASS  hold/shift/FF  worst 4.7 ps, 0 endpoints below 0
    flat_timing: 7 passed, 1 failed

The setup miss is the one that the partition's view hides at ``rec_pop`` (-35.7 ps in run
``top-fourth-eco``). Flat shift hold, -4.9 ps there, passes here. The step now runs with ``make -k``,
so that every own check runs after a failing one.

What is open
------------

- The slew at ``u_port2/rst_rx_n``, listed in ``signoff/pending``.
- The partition's hold buffers read 8.0% in its final stage report (220.9 of 2,750.7 um2), over the
  8% budget. The trim stage, which came after this commit, takes this layout to 7.60% (run
  ``port-hold-trim``).
- Flat setup -42.8 ps into ``u_port3``'s ``rec_pop``, and the clock-tree, hold-buffer and cell checks,
  which did not run.
