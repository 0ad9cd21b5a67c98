Top level: first placement at full size
=======================================

``make top`` built the top on the abstract of the placed partition (LEF and one Liberty view a corner,
each written in its own session without the driving cell) and took it through placement with its four
own scan chains stitched. The partition's timing in these figures comes from that pre-tree abstract, so
paths through a partition are estimates.

.. image:: top-place.png
   :width: 240px

The die is 254.8 by 411.5 um. Its height comes from the partition column (4 x 92.88 + 3 x 11.88 =
407.16 um of core), and its width from the west strip, the partitions, the arbiter channel, four SRAM
columns, two 30 um logic channels, the pipeline column and the event column. Synthesis gives 21,532
logic cells of the top's own (``reports/1_synth/synth_cells.rpt``), above the planned 16,000, mostly the
2,088 SRAM input flops, five 512-bit row registers and the bank and forward muxes.

The stage report (``reports/5_place/5_place_figures.rpt``)::

    group            wns_ps     tns_ps  failing
    cfg_clk          2256.9        0.0        0
    core_clk          -90.6    -5289.9      157
    max_delay          20.9        0.0        0
    rx_clk0          1327.5        0.0        0

    cells                       25371
    cell_area_um2              3861.2
    utilization_pct              44.0
    cells_SL                      395    1.6%

The core clock misses by 90.6 ps, beyond the 50 ps that this stage allows. The worst path runs from the
event valid flags through the count of lost words into the 32-bit ``EVENT_DROPS`` add, which ABC mapped
as a ripple chain of 24 cells. 145 of the other failing paths start at U-stage registers that Yosys
merged with the event word and run through the arbiter's eligibility and round-robin into the record
mux, the SRAM address flops and the aging row pointer. Both are RTL structure, and the fix is the next
change. A trial global route had no overflow. ``signoff run --early`` on this database passes lock,
taps, sdc, constrained and exceptions.
