Top level: first route, GDS and full sign-off
=============================================

The top was rebuilt from its floorplan on the abstract of the partition's third layout
(``port-third-gds``) and taken through the balanced register tree (``top-balanced-cts``), routing,
the func and shift ECO rounds and the final views with eight threads. The scripts through routing are
those of commit ``d0d7a05`` and the ECO those of ``4f90fe7``. The ECO's shift round and the final views
were started by hand with the commands of the make rules, because make would first have rebuilt the
partition, whose scripts had changed in the meantime. ``signoff run signoff/qfm_top.toml --record``
then ran every check once. Slack is in ps, setup at SS and hold at FF. The SRAMs have typical views
only and the partitions are timed by their abstract, so the top's timing figures are estimates.

.. image:: top-first-gds.png
   :width: 240px

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - core setup WNS / TNS
     - hold WNS
     - hold buffers
     - time
   * - clock tree, func and shift
     - -2.5 / -5.0
     - -22.9 (func), +3.5 (shift)
     - 350.1 um2, 7.7%
     - 2 minutes
   * - global route
     - 0.0 / 0
     - +4.5
     - 362.7 um2, 8.0%
     - -
   * - detailed route, extracted
     - -24.7 / -664.8 (52 endpoints); crossing bound -44.0
     - -28.2 (245 endpoints)
     - 362.7 um2, 8.0%
     - 76 minutes
   * - ECO, func
     - -6.6 / -35.2 (16); crossing bound -8.5
     - +3.3
     - 408.2 um2, 8.9%
     - 47 minutes
   * - ECO, shift
     - -
     - +4.6 (test_clk)
     - 411.1 um2, 9.0%
     - 35 minutes
   * - final views
     - -8.9 / -79.2 (24); crossing bound -12.4
     - +1.5
     - 411.1 um2, 9.0%
     - 2 minutes

The rx boundary, which had taken 3,100 hold buffers when its budget counted from the ideal edge, now
counts from each partition's ``rx_clk`` pin, and the top's hold buffers stayed under 10% through
every stage. Detailed routing left 12 M4 spacing markers that no iteration removed, one where each
pair of stacked SRAMs abut::

    violation type: Metal Spacing
        srcs: inst:u_bank0.g_way\[2\].u_sram.u_macro net:u_bank0.g_way\[3\].u_sram.read_data\[0\]
        bbox = (92.3760, 254.1600) - (92.4000, 254.2080) on Layer M4

The router spent 45 of its 76 minutes searching them. The ECO rounds now stop after 16 iterations, and
the floorplan of the next run stands the SRAMs 1.08 um apart.

Sign-off
--------

The verdict was ``SIGNOFF FAIL qfm_top (not signed off): 21 passed; failed: structure, crossings,
routing, ir, slack, clocks, electrical, constrained``. The run took 55 minutes with ``-j 8``::

    fail setup/func/SS: -0.012443 ns (at least 0), request_address[1]$_DFFE_PP_/QN to read_data[26]$_DFFE_PP_/D; 26 of 15605 endpoints miss, by 0.09993 ns in all
    fail slew/func/TT: 78.47 ps (at most 60), u_bank2.data_q[367]$_DFF_P_/CLK; 60 of 6027 pins over
    fail drop/VDD: 3.261 % (at most 1.5), 22.8 mV at u_events.u_sram.u_macro (228.38, 365.904)

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup/func/SS -12.4 ps from ``request_address[1]`` to ``read_data[26]`` (the register crossing's
       1.0 ns bound through the read mux), 26 of 15,605 endpoints, -99.9 ps in all; every hold item passes
   * - electrical
     - 37 pins over the slew limit at SS, worst ``scan_out_gate_18/B`` 1,073 ps and
       ``u_rx_clock_mux3.u_mux/B2`` 1,059 ps: the ``scan_en`` and ``test_mode`` nets, which case analysis
       holds in func, so the flow's repair never buffered them
   * - clocks
     - clock-pin slew at TT 78.5 ps against 60 ps at ``u_bank2.data_q[367]``, 60 of 6,027 pins
   * - constrained
     - in shift the 16 partition chains' ``scan_out`` ports are unconstrained, because the abstract is
       written from the func SDC and has no arc from ``core_clk`` or ``rx_clk`` to ``scan_out``
   * - ir
     - 3.26% on VDD and 3.19% on VSS against 1.5%, at the event FIFO SRAM (228.4, 365.9)
   * - structure, crossings
     - failed on the configuration (raw resets listed for shift, hierarchical names for flattened
       registers, and 42 unread inputs not listed). With those corrected, ``--only structure,crossings``
       passed (``build/signoff/top-cross``)
   * - routing
     - the 12 M4 spacing markers at the SRAM abutments
   * - drc, lvs, equiv, rtl, gatesim, bench, coverage, mutants, placement, grid, macros, power, sdc,
       exceptions, corners, parasitics, levels, goals
     - pass. The deck ran on 219 of the die's 1,092 windows, and 130,708 markers lie in 17 rules that
       stock blocks break too. Power is 127.2 mW, with each partition counted at its own 2.684 mW

Own checks
----------

``make signoff-own`` read both sign-off runs (the partition's from ``port-third-gds``). Flat timing in
sta, with each partition copy's parasitics, and the clock check, both at SS and FF:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat setup, func, SS
     - -12.4 ps, 4 endpoints (the crossing read path above)
   * - flat hold, func, FF
     - +3.9 ps
   * - flat hold, shift, FF
     - -38.6 ps, 67 endpoints, worst from ``u_port0/u_rec_fifo.entries[157]`` to ``u_port0/rec_data[31]``
   * - ``core_clk`` insertion, func, SS
     - 613.7 ps at ``u_port2/rec_data[35]`` against 595 (662.8 ps in shift); 240.6 ps at most inside a
       partition against 350
   * - skew, func, SS
     - block 167.3 ps against 100 and top 137.5 ps against 80, both from the event FIFO SRAM's clock pin
       at 446.4 ps; 25.0 ps in each partition's core domain and 30.0 ps in each rx domain
   * - skew, shift, SS
     - ``u_port0`` 111.5 ps and ``u_port2`` 90.3 ps against 80
   * - hold buffers, FF
     - top 8.96% (302.1 um2 on SRAM inputs, 11.3 on boundaries, 0.2 on shift paths, 97.4 other),
       partition 8.02% against 8%
   * - SLVT share, outline
     - 2.4% at the top, 3.2% over the block; outlines as planned

In shift the rx and core pins of ``u_port0`` are 15 ps apart by the placed tree, but the routed tree
and the partition's own trees leave its rx registers 111 ps before its ``rec_data`` registers. The top's
registers stay within 583.9 ps, so the insertion limit is missed at the partitions' registers, whose
farthest pins the routed partition branch reaches at 373 ps instead of the 328 ps estimated at the tree stage.
The scan shift simulation (``tests/sim/scan_shift.sh top``) on the final netlists of the top and of the
partition passed on all 20 chains (18,191 flops, 96 bits each, no bit early or wrong).

What is open
------------

Setup on the crossing's read path and the core paths from the partitions' ``rec_data`` into the
bank addresses needs another ECO round or restructuring of the read mux. The scan and test-mode
nets need buffers in the flow, and the abstract needs a view with the scan arcs. The clock-pin slew
comes from the leaf trim's moves, which hang leaf drivers on upper nets through long wires. The IR drop
at the event FIFO SRAM needs its grid connection looked at. None of these was tried in this run.
