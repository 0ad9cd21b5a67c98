Top level: balanced register tree and leaf trim
===============================================

The first top tree (``top-first-cts``) built the register tree with the builder's insertion-delay
balancing off and then moved each clock gate's input up the tree by hand. Its top flops spread from
583 to 739 ps at SS, against 80 ps of skew within a level and 595 ps of insertion. We measured where
that spread came from, tried the builder's own settings on the same placed database, and added a
trim of the leaf branches. Every experiment below ran ``flow/top/cts.tcl`` up to the tree (no timing
repair) on the placement of the previous top (``build/qfm_top/5_place.odb``, the abstract of the
second routed partition) with two threads. Arrivals are late rising edges at SS with placement
parasitics and M5 clock wires, over the 5,957 flops of the top itself.

Cause
-----

The leaves of the first tree were tight (a few ps within each), so the spread sat in the upper
levels. The latest flops hung on a leaf of bank 3's data gate that served flops 200 um apart, with a
``wire`` buffer from the tree's own net repair::

    clkbuf_leaf_0_u_bank3.data_clk (BUFx16f @190,275)   656.6
    wire7153 (BUFx12f @190,197)                           702.6
    u_bank3.data_q[125]$_DFF_P_/CLK (@189,78)             739.3

With balancing off, the gated branches came 120 to 230 ps after the plain flops, and the gate moves
only levelled their means, not their spread.

Experiments
-----------

.. list-table::
   :header-rows: 1

   * - tree
     - min
     - mean
     - max
     - spread
   * - balancing off (the first tree's setting), clusters of 20 within 40 um
     - 430.7
     - 541.3
     - 788.4
     - 357.6
   * - balancing on, clusters of 20 within 40 um
     - 513.2
     - 562.6
     - 665.3
     - 152.1
   * - as above, ``-balance_levels`` or ``-obstruction_aware`` or ``-delay_buffer_derate 0.5``
     - 513.2
     - 562.6
     - 665.3
     - 152.1
   * - balancing on, clusters of 12 within 25 um
     - 554.6
     - 582.2
     - 640.5
     - 85.9
   * - balancing on, clusters of 30 within 60 um
     - 512.0
     - 554.2
     - 627.3
     - 115.2
   * - balancing on, clusters of 40 within 80 um
     - 512.5
     - 545.0
     - 639.4
     - 127.0

With balancing on, 98% of the flops lay within 73 ps (520 to 593 ps for clusters of 20), and a few
leaves made the rest. We then tried a trim of the leaves. A first version moved every leaf outside a
band of 30 or 35 ps around the mean and judged each change by that leaf alone. Each move loaded the
net above it and delayed the branches below that net, so the spread grew to 750 ps after three
rounds, and we dropped it. The version in ``flow/top/cts.tcl`` changes one leaf at a time and keeps
the change only when the spread of all the top's flops shrinks. The leaf holding the latest flop
takes its clock one level further up (never above a clock gate), and the leaf holding the earliest
gets a ``BUFx4f`` ahead of it:

.. list-table::
   :header-rows: 1

   * - tree and trim
     - changes kept
     - min
     - mean
     - max
     - spread
   * - clusters of 20 within 40 um, 60 attempts
     - 3 moved up, 24 padded
     - 546.4
     - 575.6
     - 611.5
     - 65.1
   * - clusters of 30 within 60 um, 80 attempts
     - 5 moved up, 3 padded
     - 528.7
     - 566.8
     - 600.4
     - 71.7
   * - clusters of 40 within 80 um, 80 attempts
     - 1 moved up, 2 padded
     - 529.3
     - 556.5
     - 639.9
     - 110.6

We kept clusters of 30 within 60 um with the trim. On the placement of the third routed partition
(``build/top_test``, six threads, the stage as committed) the tree came to::

    cts: registers 575.1 ps, partition pins 329.1 ps, gap to plan 15.9 ps
    cts: 4 leaf drivers moved up, 10 padded, top flops 552.2 to 611.9 ps, mean 577.7 ps
    cts: registers 577.7 ps, SRAM pins 558.3 ps, gap to plan -20.6 ps

The spread among the top's flops is 60 ps, within the 80 ps of a level. The latest flop, at 612 ps,
is still 17 ps over the 595 ps insertion limit. The partitions' own registers come about 230 ps after
their pins, near 560 ps, so the top and the partitions stay within the block's 100 ps.

SRAM clock pins
---------------

The SRAM tree leaves the trunk beside the register root and is padded until its pins lead the
registers by 40 ps. It reached only 20 ps (558 against 578 ps), because nothing on it can be made
earlier, and its pins spread from 486 to 611 ps. Two changes were tried and dropped. Hanging each SRAM
pin on its own ``BUFx4f`` from the register-tree net that the wire estimate ranked nearest to 40 ps
ahead of the SRAM's input flops left the pins 0 to 10 ps ahead of those flops, with one 11 ps behind,
because the estimate ranked upper-tree nets too early. Taking the SRAM root from one trunk stage
earlier brought the pins only 6 ps earlier (552 ps), since the root stands 120 um from that stage.

Hold buffers
------------

After the tree and its repair in func and shift (``build/top_test``), the hold buffers were 693 um2, 14.3%
of the cell area against 10%. ``tests/signoff/hold_buffers.tcl`` on that database at FF, placement
parasitics, split them into 287.4 um2 on SRAM inputs (2,816), 327.4 um2 on boundaries (3,208), 0.2 um2
on shift paths and 78.5 um2 of other paths. Walking each buffer forward to its load, 2,762 end on a
partition's ``rx_tdata`` pins and 343 on ``rx_tkeep``. The top's SDC counted the rx stream budgets
from the ideal edge of ``rx_clkN``, because the rx registers are inside the partitions, which the
top sees as blocks, and ``at_mean_arrival`` finds no register of those clocks. It now counts them from
the partition's ``rx_clk`` pin, which is still earlier than the partition's registers. That run is
recorded with the top's first full pass.

Not done
--------

The 595 ps limit is still missed by the latest top flop, and the SRAM pins still spread by 125 ps.
The trim runs on placement estimates, and the routed tree was not measured in these experiments.
