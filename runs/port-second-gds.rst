Port partition: second route, GDS and sign-off
==============================================

The first sign-off run (``port-first-gds``) failed on shift hold at ``rec_pop``, slew on one net, 60
V1.S.3 markers, IR drop and a netlist older than the record FIFO's CLEAR fix, and its ECO stage had
stopped on DRT-1231. We rebuilt the partition from synthesis with ``make signoff-port`` (four threads),
which also picked up ABC's new 70% delay target, and ran the full ``signoff run`` on the result.

.. image:: port-second-gds.png
   :width: 200px

The V1.S.3 markers sat where the grid's stacks ran from the M5 straps straight down to the M1 rails,
whose V1 cuts came within 30 nm corner to corner of the cells' own V1. The grid now follows the kit's
structure, with M2 followpins doubling the M1 rails and connections M1-M2, M2-M5 and M5-M6, so no
stack lands on M1. That also carries the current along M2, and the VDD drop fell from 0.520% to
0.192%. The ECO now reads the router's DRT-1231 nets from its console, destroys their wires and routes
them again, and repairs slew, capacitance and hold in func and then shift on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``port-first-gds``
     - ``port-second-gds``
   * - setup, func, SS
     - +32 ps
     - +56.7 ps
   * - hold, shift, FF
     - -40.1 ps (``rec_pop``)
     - -34.1 ps (``rec_pop``)
   * - slew pins over the limit, FF
     - 29
     - 0
   * - V1.S.3 markers
     - 60
     - 0
   * - IR drop, VDD
     - 0.520%
     - 0.192%
   * - hold buffers
     - 6.4%
     - 7.0%
   * - skew, clock latency
     - 38 ps, 239 ps
     - 47 ps, 250 ps
   * - rtl and gatesim
     - fail (stale netlist)
     - rtl passes; gatesim fails in the test-mode capture

The stage report of ``9_final`` gives core setup +56.7 ps, rx +435.0 ps, hold +2.1 ps (core) and
+4.5 ps (rx), 16,379 cells at 66.7% utilization, 3.7% SLVT and a worst core insertion of 239.7 ps.
Sign-off passes lock, design, bench, coverage, mutants, size, equiv, rtl, structure, crossings,
placement, grid, routing, power, ir, drc, lvs, corners, parasitics, clocks, electrical, sdc,
constrained and exceptions. Three items stay open::

    slack   hold/shift/SS  -0.008663 ns, rec_pop to u_rec_fifo.pop$_DFF_P_/D
    slack   hold/shift/FF  -0.034096 ns, rec_pop to u_rec_fifo.pop$_DFF_P_/D
    gatesim synth/test=resets and final/test=resets: test mode: 29 expected words did not come out

``rec_pop`` is the one input that the shift SDC's 0 to 40 ps of source latency still beats: the input
delay counts from the mean arrival and the capturing flop sits early on the core tree, so the ECO's
shift round needs to pad that input. The test-mode capture passes on the RTL and fails on both
netlists from every start; it was not diagnosed in this run. The figures were not recorded in
``runs/signoff.csv``.
