Top level: fifth pass of the clock trees, to global route
=========================================================

The own checks on run ``top-fourth-eco`` left four clock figures and one flat setup miss open, all
of them set before routing. This pass changed the partition's views and the top's tree and shift
stages (commits ``f188946`` and ``c63f3c6``) and took the top from placement to global route on four
threads, by hand with the stages' own commands, on the partition that run ``top-fourth-eco`` used.
Detailed routing, the repair rounds, sign-off and the own checks did not run: the clean
``make signoff`` of run ``clean-make-signoff`` was routing the top at the same time, and two top
detailed routes do not fit in the machine's memory together. Slack is in ps, setup at SS and hold
at FF, and every figure here rests on estimated wires.

.. image:: top-fifth-trees.png
   :width: 240px

Causes and changes
------------------

.. list-table::
   :header-rows: 1

   * - open in ``top-fourth-eco``
     - cause found on its database
     - change
   * - flat setup -35.7 at ``u_port2/rec_pop``, +14.5 on the view
     - the top's wire reached the pin at 109 ps, and the partition's first buffer took 86 ps at SS;
       the view's setup value is taken at an ideal slew
     - each view is written again with every data input at 80 ps, its setup and recovery values
       replace the ideal ones (``rec_pop`` -93.9 to -69.0), and the data inputs get an 80 ps slew
       limit
   * - rx pins of ``u_port2`` and ``u_port3`` 86 and 113 ps after their core pins in shift (routed);
       shift skew 98.2 and 128.3 in those partitions and flat shift hold -4.9 in ``u_port3``
     - the southern muxes tapped the branch's end; the RVT ``AO22x2`` of ``u_rx_clock_mux3`` took
       97 ps to drive its wire; each candidate tap had been timed without its repeaters
     - LVT muxes with a ``BUFx12f`` at each rx mux output; tap chains timed with their repeaters
       every 120 um; the trunk's nets are candidates too
   * - shift insertion 600.3 against 595
     - ``test_clk`` reached the core mux through the ``BUFx2`` that placement gave the port
       (26 ps), beside a dead chain of eight buffers toward the rx muxes
     - the core mux takes the port's net, and the dead buffers go
   * - skew 113.8 across the block and the top
     - gated subtrees came 15 to 36 ps ahead of the free registers at the tree stage, and routing
       took the banks' data registers a further 21 ps ahead of the estimate; the M5 estimate read
       30 ps late on average
     - clock wires estimated on M6; each gate padded to the free registers' mean; SRAM leads taken
       again after every chain and pad

Figures
-------

The tree-stage figures of the two runs come from different wire estimates (M5 before, M6 now), so
only the global-route rows compare like with like. The spread at global route is read here with
``estimate_parasitics -global_routing`` on both databases, which put run ``top-fourth-eco``'s 113.8 ps
routed skew at 133.9.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-fourth-eco``
     - this run
   * - tree stage, top registers (func, SS)
     - 512.5 to 594.9
     - 503.7 to 557.9
   * - tree stage, SRAM clock pins
     - 477.9 to 545.5
     - 465.9 to 500.0
   * - tree stage, shift: rx pin after core pin, ``u_port0`` to ``u_port3``
     - +19.7, +16.2, +72.9, +134.5
     - +23.9, +26.3, +27.9, +32.6
   * - tree stage, shift: latest register
     - 622.3
     - 558.4
   * - global route, setup WNS (core)
     - +18.4
     - +16.3
   * - global route, hold WNS (core)
     - +3.0
     - +4.8
   * - global route, hold buffers
     - 283.1 um2, 6.3%
     - 293.3 um2, 6.5%
   * - global route, cells
     - 30,065
     - 30,366
   * - global route, top registers' spread
     - 519.0 to 623.0 (104.0)
     - 531.5 to 618.7 (87.1)
   * - global route, with the SRAM pins
     - 133.9
     - 127.3

The stage reports give, for this run at global route::

    core_clk           16.3        0.0        0
    max_delay          22.2        0.0        0
    hold_buffer_area_um2        293.3    6.5%
    latency_core_clk_ps      83.3  554.6  618.7  skew 535.4

The gate pads took three tries at the tree stage. With the pads ahead of the SRAM chains and each
gate padded to 15 ps after the free registers' mean, the chains' taps then moved the free registers
15 ps later, and the gated registers ended level with them. With the pads after the chains and the
same 15 ps, the gated registers came latest, the latest register reached 575.7 ps, and the SRAM pins
led their flops by 78.7 ps on average (65.5 to 94.3) at the end of the stage. The stage kept the pads
after the chains, with an offset of 0 and the SRAM leads taken again, which gives leads of 34.2 to
51.7 ps (45.2 on average). Read with the same M6 estimate, run ``top-fourth-eco``'s tree stage had
leads of 1.1 to 32.5 ps (19.2).

What is open
------------

- Nothing here is routed. The skew and insertion figures at global route are 40 to 50 ps
  pessimistic against the routed ones on run ``top-fourth-eco``'s database, and the top's skew with
  the SRAM pins reads 127.3 ps on that estimate, so the 80 ps within the top is not shown met.
- The crossing bound (``max_delay``) came to +22.2 at global route, against +109.9 in run
  ``top-fourth-eco``. Its worst path is ``rst_core_n`` to ``u_port3/rst_core_n`` through a chain of
  ``BUFx2`` across the die; it was not looked into further.
- The views' 80 ps limit adds 25 ps of setup to every data input of a partition, which the top's
  repair has to find. The flat check of ``rec_pop`` needs a routed pass.
