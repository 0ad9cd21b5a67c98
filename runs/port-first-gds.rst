Port partition: first clock tree, route and GDS
===============================================

We took ``qfm_port`` from its placed database (``5_place.odb``, 14,149 cells) through the new
stages: clock trees with repair at SS and FF (``cts-port``), global and detailed routing
(``route-port``), the post-route ECO in ``func`` and then ``shift`` (``eco-port``), and antennas, fill
and the GDS (``finish-port``). Every OpenROAD run used four threads. Slack is in ps, setup at SS and
hold at FF, with the SDC's 5% derates and uncertainty.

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

RESULTS

What is open
------------

OPEN
