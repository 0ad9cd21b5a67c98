Top level: fourth pass of the post-route repair and full sign-off
=================================================================

The top's routed database of run ``top-third-gds`` (``7_route.odb``, unchanged: its stage stamps
matched) went through the post-route repair again, with the hold mend of commit ``ebd00a0`` in its two
repair rounds and the touch-up rounds of commits ``fbfc78d`` to ``da346d8``, on eight threads, and
``signoff run signoff/qfm_top.toml --record`` then ran every check once. The partition is the
layout that run ``top-third-gds`` used (signed off again after the register-read change). Slack is
in ps, setup at SS and hold at FF.

.. image:: top-fourth-eco.png
   :width: 240px

Changes from the third pass
---------------------------

.. list-table::
   :header-rows: 1

   * - miss in ``top-third-gds``
     - change
   * - setup -79.8 ps on 14 endpoints behind ``ev_tready``, from an ``HB4xp67`` (105.5 ps at SS) that
       the shift round put at the input for an 11.5 ps hold miss at the event FIFO SRAM's ``ren_in``
     - the func round writes the setup slack of every pin under 300 ps; the shift round keeps
       ``repair_timing`` off the 2,859 nets with less than 120 ps of func slack (``dont_touch`` while
       it runs), and each round gives a hold miss that is left a delay cell at its own load pin
       within the func slack there (``flow/top/hold_mend.tcl``)
   * - ``ren_in`` left at -8.1 ps by the func round's hold repair (RSZ-0064)
     - the same load-pin mend
   * - hold misses that the routes of the repair rounds made, after each round had met its 5 ps
       margin (seen in this run, below)
     - a touch-up round in each mode that only mends the hold misses under 5 ps at their load pins
       (``flow/top/eco_touch.tcl``), and a second pass with the faster ``BUFx2`` flavours where the
       RVT one costs more func setup than the pin has

Flow
----

.. list-table::
   :header-rows: 1

   * - round
     - core setup WNS
     - crossing bound
     - hold WNS
     - changed
     - hold buffers
   * - detailed route (run ``top-third-gds``)
     - -2.7
     - +268.1
     - -32.3 (583 endpoints)
     - -
     - 283.1 um2, 6.3%
   * - repair, func
     - +12.8
     - +268.7
     - -14.1 (6)
     - 981 cells, 6,895 nets routed again
     - 377.6 um2, 8.2%
   * - repair, shift
     - -
     - -
     - -12.8 (3, test_clk)
     - 79 cells, 1,207 nets
     - 385.0 um2, 8.3%
   * - touch-up, func
     - +14.5
     - +275.9
     - +4.8
     - 12 cells, 204 nets
     - 385.8 um2, 8.4%
   * - touch-up, shift
     - -
     - -
     - +3.3 (test_clk)
     - 5 cells, 47 nets
     - 386.2 um2, 8.4%
   * - final views
     - +14.5
     - +249.7
     - +0.7
     - -
     - 386.2 um2, 8.4%

In the func repair round ``repair_timing`` again stopped at -8.1 ps on ``ren_in`` (RSZ-0064), and the
mend put an RVT ``BUFx2`` there::

    hold mend: u_events.u_sram.u_macro/ren_in BUFx2_ASAP7_75t_R, hold -8.1 -> 7.3 ps, func setup 69.0 -> 29.7 ps

In the shift round the guard held the ``ev_tready`` paths, and ``ren_in`` was left at +3.1 ps,
since its func slack (32.7 ps) took no RVT ``BUFx2``. Final views written from the two repair rounds
alone, before the touch-up rounds existed, read func setup +14.0 ps, where run ``top-third-gds``
ended at -79.8 ps.

Each repair round met its 5 ps margin on its estimated parasitics, and its route then moved wires
that it had not touched (every net on a cell within half a micron of a changed one is routed again):
after the shift round, hold stood at -12.8 ps at ``u_bank2.g_way[3].u_sram.u_macro/wd_in[52]`` in
both modes, and at -5.2 and -1.7 ps at ``quic_port[14]`` and ``quic_port[12]`` (configuration copies
from ``request_data``) in shift. The touch-up rounds mended those::

    eco touch: 12 endpoints under 5.0 ps of hold slack, worst -12.8 ps
    hold mend: u_bank2.g_way[3].u_sram.u_macro/wd_in[52] HB2xp67_ASAP7_75t_R, hold -12.8 -> 11.3 ps, func setup 300.0 -> 239.5 ps
    eco touch: 5 endpoints under 5.0 ps of hold slack, worst -5.4 ps
    hold mend: quic_port[14]$_SDFFE_PN0P_/D BUFx2_ASAP7_75t_R, hold -5.4 -> 5.8 ps, func setup 281.9 -> 251.0 ps
    hold mend: u_events.u_sram.u_macro/ren_in BUFx2_ASAP7_75t_SL, hold 3.2 -> 10.2 ps, func setup 31.4 -> 17.9 ps

Attempts of this run that the figures above do not count, in order:

- The first touch-up attempt used a margin of 10 ps and found 606 endpoints to mend in func; it was
  stopped before it changed anything, and the margin is now the repair rounds' 5 ps.
- The first shift touch-up round was killed by the kernel for want of memory (47 GB): a clean
  rebuild of the whole block ran beside it and was in the top's detailed route, and each of the two
  routes took about 24 GB. The round ran again alone.
- Without the faster ``BUFx2`` pass, the shift touch-up round left ``ren_in`` at +3.1 ps in shift,
  and its route took func hold there to -2.2 ps in the final views. The pass (commit ``da346d8``)
  changes nothing in the func touch-up round, which left no miss after its first pass, so the shift
  round alone ran again, with the same command as the flow's, on the func round's outputs.

When the touch-up rounds became a stage of their own (commit ``fbfc78d``), the repair rounds' stamp
and outputs, made by the same scripts and settings under commit ``ebd00a0``, were renamed to the new
stage's names (``8_eco_rounds.sha``, ``8_eco_shift.odb``, ``8_eco_shift.spef``) rather than made again;
make then found the stamp unchanged.

By the stage logs' times the func repair round took 32 minutes, the shift repair round 30, each
touch-up round 24 to 25 and the final views 3.

Sign-off
--------

The first ``signoff run signoff/qfm_top.toml --record`` (``-j 14``, 49 minutes) gave ``SIGNOFF FAIL
qfm_top (not signed off): 28 passed; failed: slack``. Every slack item passed; the check failed only
because the row ``qfm_top:slack`` still stood in ``signoff/pending``, which was then removed::

    FAIL  slack        39 of 40 items passed, 1542 s
            fail pending/*: nothing fails under the pending row qfm_top:slack: remove the row

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-third-gds``
     - ``top-fourth-eco``
   * - setup, func, SS / TT / FF
     - -79.8 ps (14 endpoints behind ``ev_tready``)
     - +14.5 / +121.8 / +178.2 ps
   * - hold, func, FF / TT / SS
     - +1.5 ps
     - +5.0 / +10.0 / +17.2 ps
   * - hold, shift, FF
     - +1.5 ps
     - +3.3 ps
   * - clock-pin slew, TT
     - 54.0 ps
     - 53.8 ps (limit 60)
   * - IR drop
     - 1.18% (VSS)
     - 1.18%
   * - power, TT
     - 127.6 mW
     - 127.6 mW
   * - cells, cell area
     - 31,114, 4,612 um2
     - 31,125, 4,612.4 um2
   * - DRC, LVS, routing, crossings, clocks, electrical and the rest
     - pass
     - pass (28 checks; ``levels`` passes on the partition's report)

The run again, with the row removed (commit ``06c5af1``, ``-j 8``, 54 minutes, into
``build/signoff/qfm_top.pass`` so that the own checks could read the first run's folder meanwhile),
signed the top off, with the same figures::

    PASS  slack        39 of 39 items passed, 1483 s
    PASS  routing      5 of 5 items passed, 3084 s
    SIGNOFF PASS qfm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks
----------

``make -k signoff-own`` read the first sign-off run's folder of this run (``build/signoff/qfm_top``)
and the partition's (``build/signoff/qfm_port``), with both levels' parasitics joined at the partition
pins. ``make scan-final-top`` and ``make sim-four-state`` ran on this run's final netlists and the
RTL. The faults of the own checks were not run again in this run; they were seen to fail on their bad
inputs in run ``top-third-gds``, and the checks' scripts have not changed since.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat setup, func, SS
     - -35.7 ps at one endpoint, ``u_port3/rec_data[0]`` through the arbiter to
       ``u_port2/u_rec_fifo.pop``; shift and FF pass
   * - flat hold, FF
     - func +3.9 ps; shift -4.9 ps at one endpoint in ``u_port3``, from ``u_config.held[1]`` to
       ``cid_length[1]``, as in run ``top-third-gds``
   * - ``core_clk`` insertion
     - 572.6 ps in func (limit 595), 264.1 ps inside a partition; 600.3 ps in shift
   * - skew, func, SS
     - 113.8 ps across the block and within the top (limits 100 and 80), from ``u_bank3.data_q[193]``
       at 458.8 ps to ``u_pipe.r_fingerprint[0]`` at 572.6 ps; 25.5 ps in each partition's core domain
   * - skew, shift, SS
     - ``u_port0`` 79.2 ps, ``u_port1`` 42.1 ps, ``u_port2`` 98.2 ps, ``u_port3`` 128.3 ps (limit 80)
   * - hold buffers, FF
     - top 8.37% (386.2 um2: 268.7 on SRAM inputs, 10.9 on boundaries, 1.1 on shift paths, 105.5
       other); partition 8.07% against 8%, unchanged
   * - SLVT share
     - 2.5% at the top, 3.6% in the partition, 3.3% over the block
   * - scan shift
     - 20 chains pass on the final netlists (18,217 scan flops)
   * - four-state reset
     - 8 passed

The flat setup miss is a path that the top times through the partition's Liberty view. Flat, the
hold buffer behind ``u_port2``'s ``rec_pop`` pin (``hold3188``, a ``BUFx2``) takes 86.3 ps at SS, where
the same cell takes 22 to 29 ps elsewhere in these reports; the slew at the pin was not read, and a
slow edge from the top's long wire into ``u_port2`` is the likely cause::

    place4419/Y (BUFx6f_ASAP7_75t_L)                  27.3   1296.6 ^
    u_port2/hold3188/Y (BUFx2_ASAP7_75t_R)            86.3   1382.9 ^
    u_port2/hold1383/Y (BUFx4_ASAP7_75t_SL)           26.3   1409.2 ^
    u_port2/input604/Y (BUFx2_ASAP7_75t_L)            27.6   1436.8 ^
    u_port2/u_rec_fifo.pop$_DFF_P_/D                   0.8   1437.7 ^

The view gives ``rec_pop`` a setup value taken at an ideal input slew, so the top reads +14.5 ps
where the flat path misses by 35.7 ps. The top's repair therefore cannot see it; a tighter slew
limit on the partition's core-side inputs in its views, or a repair run on the flat timing, would. Flat timing of run ``top-third-gds`` missed on 15 endpoints,
one more than the top's 14; whether this path was the fifteenth was not looked up.


Reproducing the layout
----------------------

A clean clone of commit ``d21b354`` ran ``make signoff`` with eight threads beside this run (the
touch-up rounds came later). It took the partition from synthesis to GDS in 70 minutes and signed it
off (``SIGNOFF PASS qfm_port: 27 passed``; setup +61.9 ps, hold +4.7 ps at FF, 2,750.7 um2 of cells),
synthesised the top to the same netlist byte for byte, and was stopped in the top's detailed route to
free the memory above. Its partition differs from the cached one from the tree stage on (setup
+61.9 against +61.2 ps, 220.9 against 222.2 um2 of hold buffers), and so does the top built on it
(placement setup -3.8 against -23.9 ps): the cached partition's stages from the tree on ran on four
threads in an earlier pass, and the stage stamps did not hold the thread count. They do now
(commit ``a87ba20``), so a stage runs again when the count changes; the partition and the top of this run
are therefore not what ``make signoff`` rebuilds at eight threads, and a clean ``make signoff`` of
both levels is still to run.

What is open
------------

- Flat setup into ``u_port2``'s ``rec_pop`` (-35.7 ps): the partition's views time its core-side
  inputs at an ideal slew. Neither a tighter slew limit on those inputs nor a flat repair was tried.
- Skew (113.8 ps), shift insertion (600.3 ps), the shift skew of ``u_port2`` and ``u_port3`` and the
  flat shift hold in ``u_port3``: all come from the tree stage, which this run did not repeat. The
  ideas of run ``top-third-gds`` stand untried: an earlier tap from the trunk for the southern rx
  muxes, fewer buffers between the ``test_clk`` input and the core mux, and the banks' early data
  leaves. One probe was run after the sign-off: ``flow/top/shift.tcl`` with the trunk's nets
  (``core_trunk_*``) added to the tap candidates, on this pass's tree database, kept the same taps
  (``core_port_root_clock`` for both southern muxes, rx pins 417.1 and 478.1 ps against core pins at
  344.3 ps), so an earlier net alone did not help; the wire of 118 and 178 um from the tap to those
  muxes is the likely cause, which was not measured. The probe's script was not committed.
- Partition hold buffers (8.07%): the trim stage was not run.
- A clean ``make signoff`` of both levels at the pinned thread count has not run to the end; the
  partition of these runs is not the one it would build.
