Port partition: first clock tree, route and GDS
===============================================

We took ``qfm_port`` from its placed database (``5_place.odb``, 14,149 cells) through the new
stages: clock trees with repair at SS and FF (``cts-port``), global and detailed routing
(``route-port``), the post-route ECO in ``func`` and then ``shift`` (``eco-port``), and antennas, fill
and the GDS (``finish-port``). Every OpenROAD run used four threads. Slack is in ps, setup at SS and
hold at FF, with the SDC's 5% derates and uncertainty. The ECO did not complete, so the GDS and the
sign-off run below were made from the routed database (``7_route.odb``) without it.

.. image:: port-first-gds.png
   :width: 200px

Clock trees
-----------

The first tree put 2,187 endpoints within the 15 ps hold margin and stopped repair at the buffer
limit::

    [INFO RSZ-0046] Found 2187 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 3097 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Only 535 endpoints were actually negative: 316 D pins, most of them the 291 stream inputs, and 219 scan
inputs of flops that the chains join across gated branches. The rest sat inside the margin. The
branches behind the RVT clock gates had a spread of 51 ps at SS and 29 ps at FF, because the tree is
built of LVT buffers and is balanced at one corner. We swapped every gate to ``ICGx1_ASAP7_75t_L``
before the tree, which brought the ``rx_clk`` spread to 33 ps at SS and 20 ps at FF, and cut the hold
margin to 5 ps on top of the SDC's 10 ps.

In ``shift`` the SDC gives ``test_clk`` 0 to 40 ps of source latency. Paths between the two trees and
every input port pay the full 40 ps, so 640 more endpoints failed (291 stream inputs, 78 ``SE`` pins,
128 counter bits that take the ``rx_clk`` snapshot and the other crossings). With ``BUFx2`` alone the
two modes took 3,910 hold buffers, 285 um2 or 9.9% of the cell area, over the 8% budget. The kit's
delay cells (``HB1xp67`` to ``HB4xp67``) are barred with the other weak cells, so we freed them for
hold repair only.

.. list-table::
   :header-rows: 1

   * - after the tree
     - hold buffers
     - area um2
     - share
     - core setup
   * - ``BUFx2`` only, 5 ps margin, func
     - 1,794
     - 130.8
     - 4.8%
     - +34.1
   * - ``BUFx2`` only, then shift
     - 3,910
     - 285.0
     - 9.9%
     - -
   * - delay cells freed, func
     - 888
     - 90.6
     - 3.4%
     - +10.0
   * - delay cells freed, then shift
     - 1,703
     - 173.8
     - 6.3%
     - -

The ``core_clk`` tree was padded at its root with three ``BUFx4`` to the insertion of the larger
``rx_clk`` tree, so that the two pins carry ``test_clk`` to their registers together in ``shift``.

Routing
-------

Global routing needed three extra iterations and ended with no overflow, at 27% of the derated
resources (M2 45%, M3 46%, M4 16%). Repair at global route added 38 hold buffers::

    group            wns_ps     tns_ps  failing
    core_clk            3.4        0.0        0
    rx_clk            413.8        0.0        0

The worst ``core_clk`` path runs from ``u_rec_fifo.fetch_pointer[1]`` through the read mux to
``rec_data[27]`` and carries three ``HB4xp67`` that ``shift`` hold put on the mux's shared branch, so
the record read path is where setup will go first.

Detailed routing converged to no violation in the seventh iteration (5,138, 662, then 9 and 5 in the
tile passes) and took 38 minutes, most of the stage. The first complete route was lost: the stage
wrote its database, then failed on the name of its own report, and make deleted the target. The
report name was fixed and the stage run again from the tree.

After detailed routing, with extracted parasitics, ``func`` met setup (+32.2 core, +417.4 rx) and hold
(+3.0 core, +3.7 rx). ``report_check_types`` found 29 slew misses at FF on the fanout of one net (worst
``_18626_/A`` at 340 ps against 320).

Post-route ECO
--------------

The ``func`` round found those slew misses, added one repair buffer and 18 hold buffers, and stripped
the wires of 230 nets. Its detailed route then stopped on a pin that the round had not touched::

    eco misses: setup 32.2 ps, hold 3.0 ps, slew 29, capacitance 0
    eco: 230 nets to route again
    [ERROR DRT-1231] Pin u_rec_fifo.entries\[444\]$_DFF_P_/D does not have access point

The known way out is to strip that net's wires too and route again. That is not in ``eco.tcl`` yet,
and the ``shift`` round never ran.

Sign-off
--------

``finish-port`` on ``7_route.odb`` found no antenna violation (the kit has no rules), placed 47,707
fillers of the three flavours and streamed the GDS with every cell matched. ``signoff run
signoff/qfm_port.toml`` then gave ``SIGNOFF FAIL``, with 19 checks passed. The layout and timing
items::

    fail hold/shift/FF: -0.040061 ns (at least 0), rec_pop to u_rec_fifo.pop$_DFF_P_/D; 2 of 9192 endpoints miss
    fail slew/func/FF: 29 pins over; worst _18626_/A 0.3403 ns (at most 0.32)
    fail drop/VDD: 0.52043 % (at most 0.5), 3.64 mV at clkbuf_0_core_clk_regs (24.516, 22.95)
    fail rule/V1.S.3: 60 of 'Min. corner-to-corner spacing between two V1 instances [...] : 30nm'

The ``rec_pop`` miss comes from the reference pin of the ``shift`` input delay. ``test_clk`` has one
mean arrival over both trees, and sign-off chose a register of the ``rx_clk`` tree
(``key_tuple[88]``), so the ``core_clk`` register behind ``rec_pop`` pays the full 40 ps of source
latency. The flow's shift repair had left this path at +5 ps after the tree. It read the SDC before
any parasitics, so its reference pin may not have been sign-off's, and we have not checked which it
took. ``eco.tcl`` now reads the SDC after the routed parasitics. Every V1.S.3 marker lies on an edge of an
M5 strap, 5.4 um apart, in the grid's M1 to M5 via stacks, so that rule and the IR drop both belong to
the grid.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - after the tree
     - global route
     - routed, sign-off
   * - setup core_clk (SS)
     - +114.9
     - +10.0
     - +3.4
     - +32.2
   * - hold, func (FF)
     - -
     - +3.3
     - +5.0
     - +3.0
   * - hold, shift (FF)
     - -
     - +5.0
     - -
     - -40.1
   * - hold buffers, um2 and share
     - 0
     - 173.8, 6.3%
     - 176.5, 6.4%
     - 176.5, 6.4%
   * - insertion rx_clk / core_clk, mean (SS)
     - -
     - 266 / 272
     - 278 / 281
     - 233 / 239
   * - skew rx_clk / core_clk (SS)
     - -
     - 37.6 / 25.7
     - 40.8 / 27.3
     - 38.2 (sign-off, all)
   * - SLVT share
     - 1.9%
     - 2.1%
     - 2.1%
     - 2.1%
   * - router and DRC markers
     - -
     - -
     - overflow 0
     - 0 and 60

What is open
------------

The ECO needs the DRT-1231 retry, and then both rounds, ``finish-port`` and a new sign-off run. The
grid needs a change for V1.S.3 and for the 0.02% of IR drop over the partition's 0.5%. The function
and logic failures of the same run (gatesim, rtl, crossings, record) are outside the back end. Shift
hold was judged only by sign-off, at SS, TT and FF.
