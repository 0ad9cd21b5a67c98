Top level: third route, GDS and full sign-off
=============================================

The top was rebuilt from its synthesis on the partition's rebuild (the layout under ``build/qfm_port``,
signed off for run ``top-second-gds``), with the scripts of commit ``2bded38`` and eight threads. Only
the partition's views were written again, now with a slew limit on every input. ``signoff run
signoff/qfm_top.toml --record`` then ran every check once. Slack is in ps, setup at SS and hold at FF.

.. image:: top-third-gds.png
   :width: 240px

Changes from the second pass
----------------------------

Each change answers a miss of run ``top-second-gds``.

.. list-table::
   :header-rows: 1

   * - miss in ``top-second-gds``
     - change
   * - setup -25.7 ps on the register crossing's 1.0 ns bound, ``request_address`` to ``read_data``
     - RTL: the register access takes two core cycles; the address is decoded into 25 read selects in
       the first, so the crossing ends at the selects, and the read mux is a ``core_clk`` path of one
       cycle (commit ``dda6af1``, after the freeze, with the report in its message)
   * - partition inputs with up to 751 ps of slew, unseen at the top (46 over 320 ps)
     - each signal input of the partition's views carries a ``max_transition`` of 200 ps
   * - clock-pin slew at TT on the cfg_clk leaf at ``request_address`` (70.1 ps)
     - the leaf split no longer skips a leaf that carries one of the builder's dummy loads
   * - skew 112 ps from early leaves of the banks' data registers
     - the leaf trim pads up to four buffers above the earliest leaf, and a pad stands when that flop
       comes 2 ps later with no flop leaving the range
   * - flat hold in shift inside ``u_port0`` (rx pin 19 ps ahead of the core pin at FF)
     - each rx pin is padded to come at least 10 ps after its core pin at the tree stage
   * - 2 buffer outputs 2% over the slew limit after the ECO route
     - the ECO's ``repair_design`` margins are 20% (were 10%)

Two faults of the flow were caught before the stages that this record counts, and are not in its
figures. The
stages from placement on did not list the partition's views among their inputs, so after the views
changed make went on from the old placement; they now do. The func SDC named the new selects
``read_select*$*``, which matched nothing, since synthesis names them ``u_regs.read_select``; the
early sign-off's ``sdc`` check in the CI rehearsal failed on it, and the tree stage that had started
was stopped.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - core setup WNS / TNS
     - crossing bound
     - hold WNS
     - hold buffers
     - ``core_clk`` latency (mean, max)
   * - clock tree, func
     - -1.2 / -1.2 (1)
     - +185.2
     - -4.3 (7 endpoints)
     - 266.5 um2, 5.9%
     - 543.4, 594.9 (estimated)
   * - clock tree, shift
     - -
     - -
     - +4.9 (test_clk)
     - 275.3 um2, 6.1%
     - -
   * - global route
     - +18.4 / 0
     - +109.9
     - +3.0
     - 283.1 um2, 6.3%
     - 552.2, 623.0
   * - detailed route, extracted
     - -2.7 / -2.7 (1)
     - +268.1
     - -32.3 (583)
     - 283.1 um2, 6.3%
     - 514.3, 571.0
   * - ECO, func
     - +13.0 / 0
     - +268.5
     - -14.0 (8)
     - 377.4 um2, 8.2%
     - 515.3, 572.9
   * - ECO, shift
     - -
     - -
     - +1.5 (test_clk)
     - 385.7 um2, 8.4%
     - -
   * - final views
     - -79.8 / -868.5 (14)
     - +276.7
     - +1.5
     - 385.7 um2, 8.4%
     - 515.4, 573.1

At placement, with ideal clocks, the arbiter's paths from the partitions' ``rec_data`` missed by
23.9 ps (38 endpoints); the tree stage brought them to -1.2 ps. The tree stage split 30 long leaves,
and the leaf trim padded 24 branches, so that the top's flops spread over 516.9 to 586.4 ps at that
stage (90.2 ps in the second pass)::

    cts: 30 long leaves split
    cts: registers 535.4 ps, partition pins 295.9 ps, gap to plan 8.5 ps
    cts: 0 leaf drivers moved up, 24 padded, top flops 516.9 to 586.4 ps, mean 538.4 ps

In shift the pads brought the rx pins of ``u_port0`` and ``u_port1`` 19.6 and 17.9 ps after their
core pins, but no tap brings the southern ones near theirs, and they came later than in the second
pass (72.8 and 133.8 ps, against 37 and 98)::

    shift: u_rx_clock_mux0.u_mux/B1 with 4 pads, core_clk pin 344.2 ps, rx_clk pin 363.8 ps
    shift: u_rx_clock_mux2.u_mux/B1 with 0 pads, core_clk pin 344.3 ps, rx_clk pin 417.1 ps
    shift: u_rx_clock_mux3.u_mux/B1 with 0 pads, core_clk pin 344.3 ps, rx_clk pin 478.1 ps

The register crossing no longer binds: +185.2 ps after the tree and +276.7 ps at the end, where the
second pass ended at -25.7 ps. Detailed routing left no marker.

The first func ECO round of this run took ``HB1xp67`` delay cells as repeaters for slew on 33 long
configuration nets (up to 496 ps of slew) and ended at setup -165.3 ps into
``u_port3/cfg_quic_port[11]``. It was stopped during the shift round, the delay cells were barred
while ``repair_design`` runs (commit ``2bded38``), and both rounds ran again; the figures above are
from that second attempt. In its func round, hold repair stopped at -8.1 ps on the event FIFO SRAM's
``ren_in`` (RSZ-0064), whose path starts at the ``ev_tready`` input, and the routed result missed
hold by 14.0 ps at 8 SRAM inputs. The shift round repaired those in shift (81 buffers), and with them
put an ``HB4xp67`` at the ``ev_tready`` input, which the shift constraints needed for hold, but which
takes 105.5 ps at SS on every func path from that input::

    ev_tready (in)                                       1072.8 v
    hold12173/Y (HB4xp67_ASAP7_75t_R)     105.5          1178.3 v
    ...
    u_events.read_pointer[5]$_SDFFE_PN0P_/D              1503.3 ^
    slack (VIOLATED)                                      -79.8

So the final views miss setup by 79.8 ps on 14 endpoints behind ``ev_tready``, while the crossing
and every other core path meet. The shift round repairs hold without the func constraints, and
nothing after it repairs setup in func.

By the stage logs' times, placement took 6 minutes, the trees 15, routing 35, the stopped ECO
attempt 33, the second attempt's func round 57 (its detailed route ran twice after DRT-1231 on one
pin) and its shift round 29, and the final views 3.

Sign-off
--------

The verdict was ``SIGNOFF FAIL qfm_top (not signed off): 25 passed; failed: clocks, electrical, levels;
open: slack``. The run took 51 minutes with ``-j 13``. Clocks and electrical failed only because their
rows still stood in ``signoff/pending`` while nothing under them failed, and the rows are now removed.
``levels`` failed because the partition's sign-off report was written before the register-read change
in ``rtl/qfm_regs.sv``, a top file that the partition's configuration lists too. The partition was
signed off again after this run with ``--record`` (``SIGNOFF PASS qfm_port: 26 passed``, setup
+61.2 ps, hold +3.9 ps, the same figures as before)::

    fail setup/func/SS: -0.079786 ns (at least 0), ev_tready to u_events.read_pointer[5]$_SDFFE_PN0P_/D; 14 of 15673 endpoints miss, by 0.8682 ns in all
    fail qfm_port: build/signoff/qfm_port/report.json says PASS, but changed since: rtl/qfm_regs.sv
    pass slew/func/TT: 54.009 ps (at most 60), u_pipe.r_fingerprint[0]$_DFF_P_/CLK; 0 of 6053 pins over
    pass slew/func/SS: 0 pins over; worst scan_out_buffer_148111/Y 0.284 ns (at most 0.32)
    pass slew/func/TT: 0 pins over; worst u_port3/cfg_quic_port[3] 0.1436 ns (at most 0.2)

.. list-table::
   :header-rows: 1

   * - check
     - ``top-second-gds``
     - ``top-third-gds``
   * - slack
     - setup -25.7 ps, one endpoint (the crossing's read path); hold +4.4 ps
     - setup -79.8 ps, 14 endpoints behind ``ev_tready``; the crossing +276.7 ps; hold +1.5 ps
   * - clocks
     - 70.1 ps at TT, 16 pins over 60 ps, at ``request_address[1]``
     - passes, 54.0 ps at most
   * - electrical
     - 2 data pins at 326.3 and 321.6 ps against 320 ps
     - passes; the partition inputs now carry their 200 ps limit, 143.6 ps at most
   * - ir
     - 1.16% on VDD
     - 1.02% on VDD and 1.18% on VSS, at the event FIFO SRAM; passes
   * - levels
     - passes
     - fails on the partition's report from before the RTL change
   * - drc, lvs, routing, crossings, structure, equiv, rtl, gatesim, bench, coverage, mutants,
       placement, grid, macros, power, sdc, constrained, exceptions, corners, parasitics, size, goals
     - pass
     - pass; the deck ran 258 rules. Power is 127.6 mW

Own checks
----------

``make -k signoff-own`` read this run and the partition's rebuild (``build/signoff/qfm_port``, before
its new sign-off), with both levels' parasitics joined at the partition pins (``stitch_spef.py``,
1,988 pins). ``make faults-signoff`` ran afterwards on a copy of the partition's run folder, and each
of its five checks failed on its bad input, on the fault's own item (flat setup -12,481 ps at
``u_rec_fifo.pop``, partition skew 148.8 ps, top hold buffers 18.59%, partition SLVT 74.7%, and the
parasitic join stopping on a partition pin without its net).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat setup, func, SS
     - -78.2 ps on 15 endpoints, the ``ev_tready`` paths; shift passes
   * - flat hold, FF
     - func +1.5 ps, as at the top; shift -4.9 ps at one endpoint in ``u_port3``, from
       ``u_config.held[1]`` to ``cid_length[1]``, a core to rx path under the late rx tap
   * - ``core_clk`` insertion
     - 573.1 ps in func (limit 595), 264.1 ps inside a partition; 600.8 ps in shift
   * - skew, func, SS
     - 114.1 ps across the block and within the top (limits 100 and 80), from ``u_bank3.data_q[193]`` at
       459.0 ps to ``u_pipe.r_fingerprint[0]`` at 573.1 ps; 25.5 ps in each partition's core domain and
       27.8 ps in each rx domain
   * - skew, shift, SS
     - ``u_port0`` 79.1 ps, ``u_port1`` 42.1 ps, ``u_port2`` 98.2 ps, ``u_port3`` 128.3 ps (limit 80);
       163.9 ps across the block
   * - hold buffers, FF
     - top 8.36% (385.7 um2: 268.7 on SRAM inputs, 11.1 on boundaries, 0.9 on shift paths, 105.0
       other), partition 8.07% against 8%
   * - SLVT share, outline
     - 2.5% at the top, 3.6% in the partition and 3.3% over the block; partition outline as planned
   * - scan shift
     - ``make scan-final-top`` on the final netlists of the top and the partition: 20 chains pass
   * - four-state reset
     - ``make sim-four-state`` on the RTL with the two-cycle register read: 8 passed

What is open
------------

Setup behind ``ev_tready``: the shift ECO round must not put hold delay on a path that func setup
needs. Either the func round comes last, or a hold miss that only the shift constraints see is mended
at the load pin that needs it (here the event FIFO SRAM's ``ren_in``) rather than at the input, with
a delay that func setup can carry (+69 ps at SS before the shift round). The func round's own hold
repair also left ``ren_in`` at -8.1 ps (RSZ-0064), which such a mend would cover. The skew across
the top is unchanged (114.1 ps): the leaf trim narrowed the top's flops from 90.2 to 69.5 ps at the
tree stage, but after routing the early leaves of the banks' data registers are again 114 ps ahead
of the pipeline's latest flops. In shift the rx pins of ``u_port2`` and ``u_port3`` need an earlier
tap than any net of the partition branch, for instance from the trunk; their late taps give the shift
skew and the flat hold miss in ``u_port3``. The shift insertion (600.8 ps) carries the ``test_clk`` input's two
buffers ahead of the core mux (24 ps more than the ``core_clk`` input at FF in run ``top-second-gds``;
not measured at SS). None of these was tried in this run.
