Twinflower-QFM integration notes
================================

Twinflower-QFM (``qfm_top``) is a hard block of 254.772 by 411.480 um that watches four 100GbE receive
taps, and the chip places four of them. Each block holds four port partitions (``qfm_port``, placed four
times in a column along its west edge), sixteen table SRAMs standing on its south edge, the event FIFO
SRAM and about 35,600 cells of its own logic. The chip sees only the top's pins. Tap streams come in on
the west edge, the time of day and the event stream use the east edge, and the register port, the clocks,
the resets and the test pins use the north edge.

The measured figures are from the final layout of run ``tenth-make-signoff`` (commit ``da3a3db``), the
latest run that signed the design off, and every table and paragraph that gives one names its run. The tables are written by ``make
integration-report`` and copied here by ``make integration-tables`` (see Rebuilding), so a later run
replaces them without retyping. Limits are the specification's.

Outline and pins
----------------

The die is 254.772 by 411.480 um with its origin at the south-west corner, and the core sits 2.16 um
inside it. The south edge has no pins. Pin centres are given along their edge, as y on the west and east
edges and as x on the north edge. Pins stand at least two tracks (0.096 um) apart, on M4 on the west and
east edges and on M5 on the north edge.

.. include:: integration/pins.inc

The chip's clock trees end on these pins.

.. include:: integration/clock_pins.inc

Routing
~~~~~~~

The top routes its signals on M2 to M7 and its clock tree on M4 to M7. The partitions stay on M2 to M6,
and M1 carries only cell pins. M8 and M9 carry nothing but the supply mesh, whose M9 straps are the
block's supply pins. The chip must keep its own wires on M1 to M7 off the block. On M8 and M9 the straps
of a VDD and VSS pair take 4.8 um of every 10 um, so a chip net could pass in the 5.2 um between pairs at
the LEF's spacing, but the block's LEF view (see Rebuilding) decides what the chip's router may use.

.. include:: integration/layers.inc

Supply
~~~~~~

The block's supply pins are its M9 straps, 25 of each net. The chip must connect every one of them.

.. include:: integration/supply.inc

The IR drop figures below assume flip-chip bumps on a 50 um grid for each net, VDD and VSS offset by 25
um in both directions, with the array centred on the die. That gives 40 bumps of each net, the first VDD
bump at (14.886, 18.240) and the first VSS bump at (39.886, 43.240). Each 16 um pad lands on the two M9
straps of its net under it, and each strap under a pad is a feed point at the pad's centre, 80 a net
(``power.sources`` in ``signoff/qfm_top.toml``, written by ``flow/top/pdn.tcl``). A chip grid that feeds
the straps more sparsely will see more drop than the table below.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock pin
     - period
     - mode
     - reaches
   * - ``core_clk``
     - 1.000 ns
     - ``func``
     - the top's registers and SRAMs, and the core side of each partition
   * - ``rx_clk0`` to ``rx_clk3``
     - 2.482 ns
     - ``func``
     - one partition's capture, parser and FIFO write side each
   * - ``cfg_clk``
     - 5.000 ns
     - ``func``
     - the register port's side of its crossing
   * - ``test_clk``
     - 10.000 ns
     - ``shift``
     - every register and SRAM, through the clock muxes

The functional clocks are asynchronous to each other, and the block synchronizes every crossing between
them. Each functional clock passes a clock mux at the top (an AND-OR gate selected by ``test_mode``), so
in ``shift`` all of them are replaced by ``test_clk``, and in ``func`` ``test_clk`` drives nothing.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the arrival of the rising edge at every sink behind each clock pin: register clock pins
and SRAM clock pins, the partitions' registers included. Arrivals are late arrivals with the SDC's 5%
derates, timed flat with each partition copy's own extracted parasitics. The chip's tree must balance the
block's pins against these figures.

.. include:: integration/insertion.inc

The port budgets further down count from the mean arrival at the registers on each clock's port paths
(``at_mean_arrival`` in the SDC files). The chip's registers that talk to the block should be clocked
that much after the block's clock pin.

.. include:: integration/budget_reference.inc

For example, at SS a ``tod`` bit may reach its pin up to 500 ps after the ``core_clk`` edge reaches the
block's port registers, which is 450.2 ps after that edge reaches the ``core_clk`` pin (run
``tenth-make-signoff``).

Skew
~~~~

The project's own clock check (``tests/signoff/clock_tree.tcl``) on run ``tenth-make-signoff`` read
73.7 ps of skew across the block in ``func`` and 90.3 ps in ``shift`` (limit 100 ps), 71.3 ps within the
top in both modes (limit 80 ps), 25.6 ps in each partition's core domain and 27.4 to 27.7 ps in each rx
domain in ``func``, and 32.4 to 47.0 ps in each partition in ``shift`` (limit 80 ps). In run ``third-make-signoff`` the skew within the top had
read 80.2 ps against 80 ps.
The spread between earliest and latest in the insertion table is the same skew per clock pin and corner.

The partition was built on its own with ``shift`` constraints that give its ``rx_clk`` pin 0 to 80 ps of
source latency and its ``core_clk`` pin a fixed 40 ps, so the top must bring each partition's ``rx_clk``
pin within 40 ps either side of its ``core_clk`` pin. The table shows that it does at every corner.
Arrivals at a partition pin are read at the first cell behind it.

.. include:: integration/partition_pins.inc

Resets
------

Each domain has its own active-low reset. A reset is asserted asynchronously and released through a
two-flop synchronizer in its domain, so the chip needs no timing between a reset and any clock. Every
clock that a reset must clear has to run while it is low. The Twinflower-QFM interface document, section
Resets, gives the full behaviour.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - ready after release
   * - ``rst_rx0_n`` to ``rst_rx3_n``
     - 8 cycles of its ``rx_clkN`` and 8 of ``core_clk``
     - that port's capture, parser, counters and queue
     - 16 ``rx_clkN`` cycles
   * - ``rst_core_n``
     - 8 cycles of ``core_clk``, of each ``rx_clkN`` and of ``cfg_clk`` (40 ns)
     - the table, events, registers and every port's queue
     - 256 core cycles for the table clear, registers after 16 ``cfg_clk`` cycles
   * - ``rst_cfg_n``
     - 8 cycles of ``cfg_clk`` and 8 of ``core_clk``
     - the ``cfg_clk`` side of the register port
     - 4 ``cfg_clk`` cycles

A reset of one domain alone leaves the others running. ``rst_rxN_n`` empties port N's queue, clears its
counters and ignores that port's beats up to the first ``tlast`` after the release, while the other
ports, the table and the registers carry on. ``rst_core_n`` clears the table, the events and the
registers and empties every port's queue, since a queue's two sides are reset together, but it keeps the
port counters. ``reg_ack`` is 0 from the first ``cfg_clk`` edge of a core reset, and a register request
held across it is carried out after it. ``rst_cfg_n`` ends a pending
register request without an acknowledgment. While a reset is low its ports take no transfer.

The order is free. The resets may be asserted and released in any order and may overlap in any way, each
alone or all together, as long as each stays low for its minimum length. The block is ready when the last
release has passed its synchronizers and handshakes. In ``shift`` the synchronizers are bypassed and the
tester holds every reset high while it shifts.

Scan
----

The block has 20 chains. Chains 0 to 15 run through the partitions, four through each, and chains 16 to
19 belong to the top. No chain crosses a clock domain. Every flop on them is an ``SDFH`` cell, whose only
output is inverted, so a chain returns its pattern inverted when it holds an odd number of flops and
inverters. The scan shift simulation shifted 96 bits through each chain of the final netlists of run
``tenth-make-signoff`` with none wrong.

.. include:: integration/chains.inc

``test_mode`` is static. It is 0 in functional operation and 1 for the whole test, and it changes only
while the clocks are stopped, because the clock muxes are plain AND-OR gates. With ``test_mode`` at 1
every domain runs on ``test_clk`` and the reset synchronizers are bypassed. ``scan_en`` is 1 while the
chains shift and 0 in capture cycles. The flow times it like a scan input, arriving at most 2.0 ns after
the ``test_clk`` edge, and sign-off holds it at 1 in ``shift``. ``scan_in`` and ``scan_out`` have 2.0 ns
each way against ``test_clk``. In functional operation the chip must hold ``test_mode``, ``scan_en`` and
every ``scan_in`` at 0, and ``scan_out`` is then held at 0 by the block.

Port budgets
------------

The block was closed to these budgets, which the locked limits and the SDC files set. Each budget counts
from the mean arrival at the block's port registers given under Clocks, and every minimum delay is 0.
Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock in ``func``
     - ``func``
     - ``shift`` (against ``test_clk``)
   * - ``rx0_t*`` to ``rx3_t*``
     - ``rx_clkN``
     - 1.0 ns input
     - 2.0 ns input
   * - ``tod``
     - ``core_clk``
     - 0.5 ns input
     - 2.0 ns input
   * - ``ev_tready``
     - ``core_clk``
     - 0.55 ns input
     - 2.0 ns input
   * - ``ev_tdata``, ``ev_tvalid``, ``ev_tlast``
     - ``core_clk``
     - 0.55 ns output
     - 2.0 ns output
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - 2.25 ns input
     - 2.0 ns input
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     - 2.25 ns output
     - 2.0 ns output
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 0.3 ns each way, held at 0
     - 2.0 ns each way
   * - ``rst_core_n``, ``rst_rx0_n`` to ``rst_rx3_n``, ``rst_cfg_n``
     - asynchronous
     - none, the block bounds its own path from the pin to each synchronizer to 1.0 ns
     - held at 1

The tap streams are timed from the partitions' rx registers in flat timing, which passes (setup +1.6 ps,
hold +3.7 ps in ``func`` and in ``shift``, run ``tenth-make-signoff``). The top's own sign-off sees each partition as a
block and counts the tap budgets from the partition's ``rx_clk`` pin instead.

Power and IR drop
-----------------

Sign-off computes power on the final netlist with the activity of the bench's sustained workload, which
carries 0.804 records a core cycle, at TT with extracted parasitics. In run ``tenth-make-signoff`` the
SRAMs take 78.4% of the block's 129.9 mW. Their typical views give 50.8 mW, and the sign-off
configuration adds the 3 mW that the specification's power plan takes for each of the 17.

.. include:: integration/power.inc

The 2% static IR budget is shared as 0.5% in a partition and 1.5% at the top, since the two drops add.
Sign-off solves it with ideal supplies at the bump feed points (at the partition's M6 pins for the
partition alone).

.. include:: integration/ir.inc

Hold buffers
------------

The specification asks for the hold-buffer area per level and mode, split by the paths that need it: SRAM
inputs (macro), paths from or to a port or a partition pin (boundary), paths between functional domains
that only ``shift`` times (shift), and the rest (other). The project's own hold-buffer check
(``tests/signoff/hold_buffers.tcl``) gives each buffer the first class that a hold path through it has at
FF, and ``flow/report/hold_table.py`` reads the table below from its log. Shares are of the level's
standard-cell area. A buffer that serves both modes counts once in the level's total.

.. include:: integration/hold_buffers.inc

Estimates and open items
------------------------

``fakeram_256x128`` and ``fakeregfile_128x64`` have typical Liberty views only. The SDC files derate
their cell delays by 10% early and late in every mode and corner, and their setup and hold values are the
typical view's. Every figure that passes through an SRAM is therefore an estimate. That covers the read
paths, setup and hold at the SRAM inputs with their 2,773 hold buffers (282.7 um2), the SRAMs' 101.8 mW and
the IR drop that rests on it (run ``tenth-make-signoff``).

``signoff/pending`` is empty. The latest ``make signoff`` (run ``tenth-make-signoff``, commit
``da3a3db``) gave SIGNOFF PASS at both levels, and every own check and simulation passed. Its tables
are those of this document. Run ``ninth-make-signoff``, on the same RTL, missed flat setup at SS in
``func`` by 4.3 ps on paths from ``u_port3/rec_data[1]``, whose clock-to-output the partition's view
gives 8.5 ps short of flat timing; the top's repair rounds now read the views with a larger late derate
(see the floorplan notes, Post-route repair), and in run ``tenth-make-signoff`` flat setup is +1.6 ps,
still on a path from ``u_port3``. The release bars have been run on release 1.0 (commit ``fa8af7e``,
run ``eighth-make-signoff``) and not on this layout. Run ``sixth-make-signoff`` missed flat setup at SS in ``func`` by 24.2 ps from ``rst_core_n`` to the core reset synchronizer of
``u_port3``, which the top's view of the partition hid: the view's reset checks counted the
partition's clock insertion as credit, and the top's input delay took ``core_clk``'s mean arrival
from the 1.0 ns bound. Commit ``b20b381`` writes those checks without the clock latency (see the
floorplan notes, Partition abstract), and commit ``a10afd7`` puts the raw resets' input delay at the
clock's ideal edge, so the bound counts from the pin as the interface table above states. In run
``eighth-make-signoff`` the path reads +452.6 ps in flat timing, and the other raw resets into the
partitions +547.8 to +782.9 ps.

Sign-off's DRC deck ran on a sample of windows (219 of the top's 1,092 and 36 of the partition's 50), and
sign-off traced LVS through the metal to the cells' pins, since the kit has no LVS deck.

Rebuilding
----------

A clean checkout rebuilds both levels to GDS, runs the sign-off command on each and runs the own checks
with one command, which takes hours::

    make signoff

The tables in this document then come from the run's folders and are copied into ``doc/integration/``
with::

    make integration-report REPORT_RUN=name-of-the-run
    make integration-tables REPORT_RUN=name-of-the-run

The report reads ``build/signoff/qfm_top``, ``build/signoff/qfm_port``, ``build/checks`` and
``build/qfm_top/9_final.def`` unless ``REPORT_TOP_RUN``, ``REPORT_PORT_RUN``, ``REPORT_CHECKS`` and
``REPORT_TOP_DEF`` say otherwise. It also draws ``build/report/cells.png``, the final top with its
standard cells, and ``build/report/clock_tree.png``, the top's clock tree. ``make
integration-report-faults`` shows each report script failing on a bad input.

Views
~~~~~

``make views`` writes the hand-off views of both levels from the final layout of the same build, and
reads each back; ``make signoff`` runs it as one of its steps. For each level ``NAME`` (``qfm_top``,
the block that the chip takes, and ``qfm_port``, the partition abstract that the top is built on) it
writes under ``build/views/NAME/``:

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``NAME.gds``
     - final GDS; the top's has the partitions merged in
   * - ``NAME.lef``
     - abstract: pins with their layers, obstructions per layer, supply pins
   * - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - timing views, each written in a session of its own with one corner loaded, from the
       constraints without a driving cell
   * - ``NAME.v``, ``NAME_logical.v``
     - final netlist, and the same without physical-only cells
   * - ``NAME.spef``
     - parasitics; the kit has one set of extraction rules, and sign-off times SS, TT and FF on the
       same extraction, so one SPEF serves every corner
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - stand-alone constraints written from the loaded constraints, each value a plain number, with
       the generating script named in the first line

Each view is read back, and ``make views`` fails on any check that fails or cannot run: the LEF and
GDS pins against the netlist's ports, both netlists against each other and the LEFs, each SDC in
``sta`` against the figures of the layout in its mode, and each Liberty view in ``sta`` against the
final layout with its SPEF at its corner. A port-to-register arc must agree with the layout within
1 ps, which covers the rounding of the tables and still fails on a driving cell counted into the
arcs, on a clock-to-output taken from the wrong corner, and on a load left in the delays. The
partition's raw reset pins are measured without the clock latency, as the abstract writes them.
``make views-faults`` damages a copy of each partition view and shows each read-back check failing
on it. The logs and verdicts are in ``build/views/check/``.
