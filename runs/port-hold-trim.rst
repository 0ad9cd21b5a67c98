Partition: hold-buffer trim after the post-route repair
======================================================

The rebuilt partition (run ``port-third-gds``) signed off, but its hold buffers were 8.07% of its
cell area (222.2 of 2,752.1 um2) against the 8% budget. This run added the trim stage
(``flow/port/trim.tcl``, ``flow/port/trim_check.tcl``) between the post-route repair and the final
views, and ran it on that rebuild's ``8_eco.odb`` and ``8_eco.spef``, unchanged. The layout's stamps
predate the thread count in the stamps, so ``make`` would have rebuilt the partition from synthesis.
The trim stage and ``9_final`` were therefore run by hand with the recipe lines of the Makefile, on four
threads like the stages before them, and ``signoff run signoff/qfm_port.toml -j 4`` then ran every
check once.

Trim
----

The func session took out every hold buffer that func can spare, 1,026 of 2,189 (104.7 um2), in 17
batches. 338 of them carry no hold path in func. The shift session took buffers from that list until
the hold buffers were 7.6% of the cell area::

    trim before: shift FF hold 3.9 ps, setup 450.5 ps
    trim before: hold buffers 222.2 um2 of 2752.1 um2, 8.07%
    trim: batch 1 took out 60 of 64 buffers, 6.1 um2 in all, 7.87% of the cell area
    trim: batch 3 took out 16 of 64 buffers, 7.9 um2 in all, 7.81% of the cell area
    trim: batch 34 took out 3 of 3 buffers, 14.2 um2 in all, 7.60% of the cell area
    trim: 139 hold buffers out (14.2 um2), 0 put back for good, hold buffers 7.60% of 2737.9 um2
    eco: 0 cells changed, 139 nets to route again

All 139 are ``HB4xp67`` cells. Shift decides: at FF only 217 hold buffers (22.1 um2) keep 10 ps of hold
slack beyond their own delay in shift, against 1,321 in func, and buffers in one chain share that
slack. The batches put back 71 buffers in all. 30 of them were tried again alone, and every one came
out, so each had lost its slack to another buffer of its batch. The others were not tried again before
the target was met. A trial of the shift session with a
7.5% target stopped at 7.58% (143 buffers, 14.6 um2), when no buffer was left that would keep the
10 ps limit, so the target is 7.6%. The earlier estimate of about 500 spare buffers (51 um2) is not
borne out by this count. The detailed route of the 139 changed nets took 18 minutes and ended with no
violation, and no input pin of the result is unconnected or on an undriven net.

A first pass of the stage kept each buffer's nets from the start of the session. Where a buffer in a
chain had been taken out before its neighbour, the neighbour's loads went to the first buffer's
output net, which no longer had a driver, and func then saw them untimed: that func session let go
1,190 buffers and listed 666 as untimed. The shift session took the same area (139 buffers, one of
them another one) and its result was clean, but the stage now reads a buffer's nets when it takes it
out (commit ``3fbd54b``), and all figures here are from the pass after that change.

Results
-------

Figures are sign-off's, on its own extraction, before (the rebuild's passing run) and after.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold buffers
     - 2,189, 222.2 um2, 8.07%
     - 2,050, 208.0 um2, 7.60%
   * - cell area
     - 2,752.1 um2
     - 2,737.9 um2
   * - setup, func, SS / TT / FF
     - +61.2 / +108.8 / +133.7 ps
     - +61.0 / +108.5 / +133.5 ps
   * - setup, shift, SS
     - +85.4 ps
     - +87.4 ps
   * - hold, func and shift, SS / TT / FF
     - +21.3 / +10.7 / +3.9 ps
     - +21.3 / +10.8 / +3.9 ps
   * - clock skew, port skew
     - 28.3 ps, 14.3 ps
     - 28.5 ps, 14.5 ps
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 checks

The worst func setup path, from ``rec_pop`` to ``u_rec_fifo.pop``, passes no trimmed buffer. It lost
0.2 ps because its clock reference, the register nearest the mean arrival, arrives 0.1 ps later after
the route, and its data 0.1 ps later too. The stage's own figures read the same (+60.4 to +60.2 ps).

The stage's check reads hold behind the trimmed buffers on the routed result, against the 5 ps
margin. At FF the worst is +11.5 ps in func (``stat_misses[14]`` scan input) and +10.2 ps in shift
(``_15834_/A``), at TT +20.6 ps and at SS +36.8 ps in both modes.

The own hold-buffer check, run in its two partition sessions on sign-off's final layout and FF
parasitics (logs in ``build/checks/hold_buffers/``)::

    PASS  area/qfm_port/func  183.3 um2 = 6.70% of 2737.9 um2 of cells (limit 8%), macro 0.0 um2 (0), boundary 91.3 um2 (895), shift 0.0 um2 (0), other 92.0 um2 (913)
    PASS  area/qfm_port/all  208.0 um2 = 7.60% of cells (limit 8%), 2050 buffers
    PASS  area/qfm_port/shift  208.0 um2 = 7.60% of 2737.9 um2 of cells (limit 8%), macro 0.0 um2 (0), boundary 92.6 um2 (908), shift 29.8 um2 (292), other 85.6 um2 (850)

Before the trim the shift split was boundary 94.2 um2 (923), shift 42.3 um2 (414) and other 85.8 um2
(852), so most of the trimmed buffers were on shift paths between the two test clock branches. The
scan shift simulation on the final netlist passed on all four chains (3,042 flops). The clock-tree
check on the partition alone passed in func and failed one item in shift, as it did before the trim
(``skew/shift/SS/level`` 92.0 ps, 91.8 ps before, against 80). That figure adds the shift SDC's
source latencies of the two test clock branches, and the project runs the check flat.

Not run
-------

The top was not built again. The partition's abstract in ``build/qfm_port/abstract`` is the
untrimmed one, so flat timing, the block's clock and SLVT checks and the top's sign-off have not seen
this layout. The trimmed paths keep at least 10.2 ps of hold alone, which covers the 4 to 6 ps that
flat timing takes off inside a partition, but that is not measured here.

Second layout
-------------

The stage also ran by hand, on four threads, on the partition that run ``clean-make-signoff`` built on
eight (the layout that ``make signoff`` gives). It took 126 buffers (12.9 um2) out, to 7.60% of
2,737.9 um2, and its own check of the extracted result read hold +4.2 ps at FF and setup +60.8 ps at
SS for the whole partition, with the trimmed buffers' former loads at +14.2 ps or more in func and
+10.9 ps or more in shift at FF.
``9_final`` and sign-off did not run on that layout.
