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

Post-route ECO
--------------

Both rounds read the SDC after the routed parasitics and log the register that ``at_mean_arrival``
chose. Unchanged cells are locked during legalization, and every net on a cell within 0.5 um of a
new or resized one is routed again, since the first run's DRT-1231 pin sat on an untouched flop::

    eco reference: core_clk at stat_misses[12]$_DFF_P_/CLK
    eco reference: rx_clk at u_rec_fifo.entries[381]$_DFF_P_/CLK
    eco misses: setup 62.5 ps, hold 0.4 ps, slew 33, capacitance 0
    eco: 29 cells changed, 755 nets to route again
    eco reference: test_clk at u_capture.beat2_bytes[230]$_SDFF_PN0_/CLK
    eco misses: setup 123.2 ps, hold -34.2 ps, slew 33, capacitance 0
    eco: 9 cells changed, 186 nets to route again

Neither route met DRT-1231 this time. A trial of the func round on the first run's database did, on
the same pin (``u_rec_fifo.entries[444]``), and the retry in ``eco.tcl`` took it up and started the
route again in the same session. The router's error reaches only the console at once, so the stage now
writes the console to ``logs/8_eco_*.out`` and reads the pin from there.

The 33 slew misses that the ECO counts are ``SE`` pins on two long ``scan_en`` nets (406 ps at FF on
``key_tuple[117]``). ``repair_design`` does not see them, because it takes no wire parasitics from a
SPEF (EST-0027) and its placement estimate of those nets is within the limit. Sign-off passes slew
and capacitance in both modes, so we left it there.

Shift hold at ``rec_pop``
-------------------------

In ``shift`` sign-off takes the input delay of every port from one register nearest the mean arrival of
``test_clk``, and at each corner it chose one on the ``rx_clk`` tree (``destination_address[102]`` at
FF), as the ECO did. The capturing flop ``u_rec_fifo.pop`` is on the ``core_clk`` tree, so the path
shares no clock pin with its reference and pays the full 40 ps of source latency without any
reconvergence credit::

    0.1227   destination_address[102]$_SDFF_PN0_/CLK, input external delay 0
    0.1514   u_rec_fifo.pop$_DFF_P_/D (through hold1383 and input604)
    0.0400   clock source latency on the capture side
    -0.0341  slack (VIOLATED)

To meet it, the path needs about 41 ps more delay at FF, which is 80 to 86 ps at SS with the derates.
The functional budget of ``rec_pop`` (750 ps of the 1 ns cycle) leaves 93.5 ps of setup at SS in this
run and left 68 ps in the first, so padding inside the partition would leave at best 7 ps and at worst
a setup miss. Both shift repair rounds therefore keep off that path (``hold.tcl`` and ``eco.tcl``),
and the fix belongs to the constraints. ``rec_pop`` is launched at the top from the ``core_clk`` tree,
whose ``test_clk`` comes through the same mux as the partition's ``core_clk`` pin, so the 40 ps
allowance between the two partition pins does not apply to it. The shift SDC should time the
``core_clk`` side ports (``rec_*``, ``cfg_*``, ``stat_*``) against a register of the ``core_clk`` tree,
for example with ``test_clk`` on that pin as a clock of its own with the same waveform, or the top must
deliver ``rec_pop`` at least 40 ps after the partition's mean ``test_clk`` arrival in ``shift``. Neither
was done in this run.

The shift guard's ``set_dont_touch`` is stored in the database, so it also stopped the func repair of
the route and ECO stages from touching ``rec_pop``. Func hold there ended at +0.5 ps at FF in sign-off.
Both scripts now clear the mark after their repair. That change and this record came after the run, so
the next ``make`` rebuilds the partition from the clock tree.

Stage times
-----------

On four threads: synthesis, floorplan, grid and scan swap 1 minute, placement 1 minute, clock trees
1.5 minutes, global route with repair 4.5 minutes, detailed route 38.6 minutes, ECO 29 minutes (func)
and 24 minutes (shift), fill and GDS 1 minute, and ``signoff run`` 13 minutes.

Still open
----------

``slack`` fails only on ``rec_pop`` in ``shift``. ``gatesim`` fails in the test-mode capture of
``test=resets`` on both netlists and passes on the RTL. It was not diagnosed. ``rtl``, ``ir``, ``drc``
and ``electrical`` failed only on rows of ``signoff/pending`` under which nothing failed any more.
Those rows were removed after the run, and the checks were not run again. The figures were not
recorded in ``runs/signoff.csv``. The partition abstract for the top was written from this run's
``9_final.odb`` and ``9_final.spef``.
