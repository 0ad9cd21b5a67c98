Top level: first clock tree and route
=====================================

We rewrote the partition abstract from the routed partition (``9_final.odb`` with its extracted
parasitics, one corner a session, no driving cell), rebuilt the top from its floorplan on it and
took it through the new clock-tree stage (``cts-top``) into routing. Every OpenROAD run used four
threads. Slack is in ps, setup at SS and hold at FF, with the SDC's derates and uncertainty. The
partition's timing comes from its abstract and the SRAMs have typical views only, so the figures
are estimates.

.. image:: top-first-cts.png
   :width: 200px

Clock tree
----------

The stock tree builder did not serve the top. With the partitions and SRAMs on ``core_clock`` it
mixed the partition pins into the register tree (``cts: 2 tree branches on clknet_0_core_clock feed
both partitions and registers``), and with its own balancing of the clock-gated branches it put eight
delay buffers ahead of every plain flop::

    core_register_root7068/Y (BUFx12_ASAP7_75t_L)     66.8  218.8
    delaybuf_36_core_clk/Y ... delaybuf_43_core_clk/Y  8 x 18.3
    clkbuf_regs_0_core_clk/Y (BUFx16f_ASAP7_75t_L)     18.3  392.4

Without that balancing, the 513 data flops behind each bank's ``ICGx1`` reached 880 ps against 500 ps
for the plain flops, because the RVT ``ICGx1`` took 108 ps with a 199 ps slew to drive its tree root.

``flow/top/cts.tcl`` now takes the 18 SRAM clock pins and the four partition ``core_clk`` pins off
``core_clock`` before the tree, runs a chain of ``BUFx16f`` from the mux under the north pins to the
centre of the top's registers, and builds the register tree below a ``BUFx24`` root with the builder's
insertion-delay balancing off. Every clock gate becomes an ``ICGx4`` in LVT, and each gate's clock
pin is then moved up the tree to the net that brings its flops level with the plain flops. The
partitions hang on a ``BUFx24`` at the middle of their column with one ``BUFx12`` per pair of pins, and
the SRAMs on a tree of their own from the end of the trunk. Both branches are padded at their roots
with ``BUFx12`` until the top's registers are 258 ps after the partition pins (the routed partition's
mean ``core_clk`` latency) and the SRAM pins about 40 ps ahead of the registers::

    cts: registers 582.1 ps, partition pins 339.6 ps, gap to plan -15.5 ps
    cts: u_bank3.u_data_gate.u_icg from clknet_0_core_register_clock7136, gated flops 639.0 ps, plain flops 616.2 ps
    cts: registers 617.2 ps, SRAM pins 571.1 ps, gap to plan 6.1 ps

In ``shift`` (``flow/top/shift.tcl``) the ``test_clk`` input of each rx and cfg mux is moved onto the
core tree, which carries ``test_clk`` whenever the muxes select it, and ``scan_en`` gets its buffer
tree from ``repair_design`` under the shift constraints. The cfg registers came out level with the
core registers (684.4 against 683.5 ps). The rx muxes did not: the nearest tree nets left the
``rx_clk`` pin of ``u_port0`` 108 ps ahead of its ``core_clk`` pin and that of ``u_port3`` 79 ps
behind, and hold repair covered the difference.

The M7 trunk of the plan is not built as such. The trunk buffers are placed along the line from the
mux to the register centre, and the global router picks their layers within M4 to M7.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree, func
     - clock tree, shift
   * - core_clk setup WNS / TNS
     - -40.1 / -1,274.5
     - -0.7 / -0.7
     - -
   * - hold WNS (failing endpoints)
     - +22.4 (ideal clocks)
     - -79.1 (91)
     - +4.9 (0), test_clk
   * - top register latency, SS
     - -
     - mean 617, up to 736
     - 645 to 801, mean 684
   * - partition ``core_clk`` pins, SS
     - -
     - 340
     - 430 to 442
   * - cells / cell area um2
     - 26,222 / 3,975.8
     - 32,930 / 4,765.3
     - 33,256 / 4,829.9
   * - hold buffers
     - 0
     - 6,170 (629.7 um2)
     - 6,378 (650.9 um2, 13.5%)

``tests/signoff/hold_buffers.tcl`` on ``6_cts.odb`` at FF, with placement parasitics, splits the hold
buffers into 212.4 um2 on SRAM inputs (2,081), 330.2 um2 on partition and port boundaries (3,236),
0.1 um2 on shift paths (1) and 108.2 um2 of other paths (1,060). Of the 91 func misses left after
the tree, the worst is the event FIFO SRAM's ``ren_in`` (-75.3 ps), then ``ev_tlast`` (-23.0 ps), and
83 are endpoints in banks 1 and 0. ``signoff run --early`` on ``6_cts.odb`` passed lock, placement, exceptions,
constrained and sdc.

Misses and what was not run
---------------------------

The top's registers sit at 617 ps on average and up to 736 ps, over the 595 ps limit, because the
partition branch reaches its pins only at 340 ps (152 ps of trunk and 188 ps of branch), so the
registers are padded to 598 ps before the gates add their load. Skew among the top's flops reaches about
175 ps at SS, over the 80 ps limit, and the hold buffers are 13.5% of the cell area, over 10%, most
of them at the partition boundary. The partition branch needs to leave the trunk earlier and drive
its pins through stronger stages, and the boundary buffers need a look at the abstract's input hold
arcs (about 150 ps on ``rx_tdata``) before the next run.

Routing started on this database and global routing finished without overflow (7.4% of the
resources, M3 12.2%, M6 10.3%, M7 1.1%). The run then stopped in the common stage report, which
divides by the number of registers on each propagated clock, and the rx clocks reach no register of
the top. The top's stage scripts now report those clocks as ideal clocks, but that fix has not been
run. Detailed routing, the post-route ECO, antennas, fill, the GDS and the full sign-off were not
run, and no figure here comes from extracted parasitics of the top.

Second iteration
----------------

The partition branch took its clock at the end of the trunk, 186 ps down, and its root drove 146 um
of unbuffered wire from there, so the pins came at 340 ps and the registers were padded to about
600 ps to follow them. ``flow/top/cts.tcl`` now takes the branch from the first trunk buffer, at the
mux, and runs it west and down the channel east of the partitions in BUFx24 stages at most 100 um
apart (two stages and the root), with a BUFx24 instead of a BUFx12 between each pair of pins. The
settings stayed at 258 ps (``TOP_PORT_CORE_LATENCY``) and 40 ps (``TOP_SRAM_CLOCK_LEAD``). The
stage ran by hand on ``5_place.odb`` with the rule's environment and copies of the current abstract
(``build/top_cts2``), in func only. The log, then the rising arrivals at SS along the new branch::

    cts: registers 468.4 ps, partition pins 324.1 ps, gap to plan -113.7 ps
    cts: registers 584.8 ps, partition pins 324.1 ps, gap to plan 2.8 ps
    core_port_branch_1 163.0, core_port_branch_2 217.6, core_port_root 274.5,
    core_port_south/north 321.9, u_port*/core_clk 331.5

The pins came 16 ps earlier, not the 50 to 60 ps we expected. Each BUFx24 stage over about 90 um
of M5-estimated wire takes 55 to 60 ps at SS, so the branch runs at about 0.6 ps/um, much like the
old branch and the trunk. The shortest route from the mux to the farthest pin (``u_port3``) is
389 um, so no buffering of this route brings the pins much below 300 ps. With the branch off the trunk
end, the unpadded registers came 20 ps earlier (468 against 489 ps), but the pad loop sets the
registers 258 ps after the pins, so it added one more pad. The registers' insertion and spread
barely changed.

.. list-table::
   :header-rows: 1

   * - func, after ``cts.tcl``
     - first run
     - second iteration
   * - top register insertion, SS, min / mean / max
     - 580.2 / 615.0 / 736.3
     - 583.2 / 618.0 / 739.3
   * - skew among top registers, SS
     - 156.1
     - 156.1
   * - partition ``core_clk`` pins, SS
     - 347.6
     - 331.5
   * - core_clk hold WNS (failing endpoints)
     - -79.1 (91)
     - -86.0 (11)
   * - hold buffers
     - 6,170 (629.7 um2, 13.2%)
     - 6,367 (649.8 um2, 13.6%)
   * - core_clk setup WNS
     - -0.7
     - -0.7

``tests/signoff/clock_tree.tcl`` ran on both func databases (SCOPE ``qfm_top``, func, SS,
placement parasitics, the copied abstract). It reported the top's share up to 736.3 and 739.3 ps at
``u_bank3.data_q[124]``. It failed ``skew/func/SS/top`` at 388.7 and 407.8 ps. In that scope the
partition pins count as sinks, so that figure includes the planned 258 ps step and does not measure
skew among the top's flops.

``flow/top/shift.tcl`` then ran on the new func database and passed hold in ``shift`` (+4.9 ps,
none failing, as before). The registers went from 635.7 to 791.7 ps, mean 674.2, against 645 to 801,
mean 684, in the first run. The partition pins came at 449 ps, and hold buffers rose to 663.0 um2
(13.7%). The rx muxes still miss: ``u_port3``'s ``rx_clk`` pin comes 79 ps behind its ``core_clk``
pin (588.2 against 509.6 ps)::

    shift: u_rx_clock_mux3.u_mux/B1 on core_port_root_clock, core_clk pin 509.6 ps, rx_clk pin 588.2 ps

Still open. The 595 ps insertion limit, the 80 ps skew limit among top flops and the 10% hold-buffer
budget are all still missed. With the partition pins at about 300 ps at best and the registers
258 ps behind them, the registers' mean stays near 580 ps. The max then depends on the spread
among the registers. In the first run the bank data flops behind their ``ICGx4`` reached 650 ps,
and 736 ps in bank 3, and 29 plain flops were past 640 ps. The latest flop is again in bank 3 at
739.3 ps. To meet 595 ps, that spread must come down, or the plan must put less than 258 ps between
the pins and the top's registers, which costs block skew. The SRAM pins spread from 518 to 679 ps.
They are still on a tree of their own, not hung on the register tree as the architecture says. We
did not run the flat clock check or the hold-buffer split on the new database, and we did not look
at the abstract's input hold arcs. ``build/qfm_top`` was not rebuilt.
