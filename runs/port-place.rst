Port partition: first placement at full size
============================================

``make port`` took the partition from RTL to a legal placement with scan stitched, at
``CID_PREFIX_BYTES`` = 12, in about 90 s on four threads. Timing is read at SS with ideal clocks,
scan flops, clock gates, 5% derates and the specification's uncertainty.

.. image:: port-place.png
   :width: 200px

The floorplan is 45.36 by 90.72 um of core (1:2) at 53.1% starting utilization. Placement and repair
raise it to 60.5%. The stage report (``reports/5_place/5_place_figures.rpt``)::

    group            wns_ps     tns_ps  failing
    core_clk          114.9        0.0        0
    max_delay         456.5        0.0        0
    rx_clk            746.5        0.0        0

    cells                       14149
    buffers                       869
    cell_area_um2              2465.3
    utilization_pct              60.5
    cells_SL                      271    1.9%

The worst core path ends at the ``rec_valid`` output, against the 650 ps budget that leaves the top's
arbiter most of the cycle. The four chains hold 927, 927, 937 and 251 flops, three on ``rx_clk`` and one
on ``core_clk``, and ``tests/check_targets.tcl`` passes all 19 items on this database. Hold, the clock
tree and routing were not run here.
