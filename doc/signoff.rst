Own sign-off checks
===================

The ``signoff`` command is the project's sign-off. It judges each level on its own, with the
partition seen from the top as a block with its abstract and Liberty views. A few targets of the
specification fall outside what it measures: timing and clock insertion across the hierarchy, skew
between levels and within a port domain, the hold-buffer budget and the SLVT share. The scripts in
``tests/signoff/`` measure only these, on the files that the sign-off runs leave in
``build/signoff/NAME/`` (``layout/final.v``, ``layout/final.odb`` and ``parasitics/CORNER.spef``).
They check nothing that the command already checks.

.. list-table::
   :header-rows: 1
   :widths: 16 40 18 26

   * - script and target
     - measures
     - limit
     - figure
   * - ``flat_timing.tcl``, ``signoff-flat``
     - setup and hold of the top with its four partition copies linked in, each copy with its own
       parasitics, in ``func`` and ``shift`` at SS and FF
     - no negative slack
     - worst slack, failing endpoints and the worst path's ends, per mode and corner
   * - ``clock_tree.tcl``, ``signoff-clocks``
     - ``core_clk`` insertion from the top's pin to every register and SRAM clock pin, and inside
       each partition copy; skew across the block, within each level and within each port domain
     - 595 ps through the hierarchy, 350 ps in a partition, 100 ps of skew across the block, 80 ps
       within a level or domain
     - latest insertion and widest spread with the pins at both ends, judged at SS and reported at FF
   * - ``hold_buffers.tcl``, ``signoff-hold``
     - area of the hold buffers per level and mode, split into macro, boundary, shift and other
     - 8% of standard-cell area in the partition, 10% at the top
     - area and share per class and mode, and the total
   * - ``cells.tcl``, ``signoff-cells``
     - SLVT share of cells per level and for the whole block, utilization, die size and the
       partition's outline
     - 35% SLVT, a 1:2 partition within 3%, and 54% starting utilization within 2 points
     - shares, utilization, die width, height and area of each level

``make signoff-own`` runs all four. Each script prints one line per item (``PASS`` or ``FAIL``, with
``INFO`` for figures that are reported but not judged) and ends with ``NAME: N passed, N failed``. It
exits non-zero on any failed item. A missing file, a crash or a session that ends without its count
line fails, and so does a check that finds nothing to measure. Logs are in ``build/checks/``.

How the figures are taken
-------------------------

Every mode and corner is timed in a session of its own, because a second corner in one session
leaks its clock-to-output into the first. The parent script starts the sessions, four at a time, and
collects their lines. The constraints are the committed SDC files, read as sign-off reads them
(``clock_tree_built`` set, clocks propagated, ``SIGNOFF_MODE`` and ``SIGNOFF_CORNER`` set). The kit's
ICG views carry a ``when`` condition on the clock arc that makes OpenSTA drop the edge where case
analysis holds the gate open, so the scripts read copies of the sequential Liberty files without it,
as sign-off does.

Flat timing reads the partition's final netlist once and links the top. Its parasitics come through
``stitch_spef.py``, because read level by level a net that crosses a partition pin gets neither
level's wire in OpenSTA: on the sign-off runs of ``top-second-gds`` 668 drivers were left without
parasitics and 1,945 in part, among them every partition output (``u_port2/rec_data[32]`` lost
16 fF). The script writes the partition's SPEF without its port nets, which is read for each of
``u_port0`` to ``u_port3`` with ``read_spef -path``, and the top's SPEF with the partition's side of
each boundary net joined to it at the pin, under the copy's instance name. Coupling capacitance on a
joined net is written as capacitance to ground on its own node, as OpenSTA counts it without crosstalk
analysis. It stops on a line it cannot read, on a partition net with two ports and on a pin that has
no partition net. With the join, the hold path from ``u_port2/rec_data[32]`` to
``op_fingerprint[22]`` at FF reads +49.2 ps flat and +49.3 ps at the top through the partition's
view, where it read -22.2 ps before. The drivers left without parasitics are the tree builder's
dummy loads and unread input ports. The top's SDC sees each partition as
a block, so in ``func`` the script adds the partition's own crossing bounds under each copy's name
(synchronizer first stages, record FIFO entries, the configuration copy, the counter snapshot and the
raw resets), with ``rx_clkN`` in place of the partition's ``rx_clk``. The ``shift`` SDC needs nothing
more, because every domain runs on ``test_clk``.

A clock sink is a register clock pin or an SRAM clock pin. Clock gates pass the clock on and are not
sinks. Each sink's domain is found by walking up the clock network to the top's clock mux
(``u_core_clock_mux``, ``u_cfg_clock_mux``, ``u_rx_clock_mux0`` to ``u_rx_clock_mux3``), or to a port
on a level alone. Insertion is the late arrival of the rising edge. Inside a partition copy it counts
from the top's driver of the copy's clock pin, so it includes the top's last stretch of wire to the
pin and errs on the safe side. Skew is the spread of these arrivals over a set of sinks. In ``func``
the block and level limits apply to the ``core_clk`` sinks, since the other clocks are asynchronous
to it. In ``shift`` they apply to every sink, because all of them run on ``test_clk``. For example, a
partition register 40 ps later than a top register in ``shift`` uses 40 ps of the block's 100.

Hold buffers are the cells that ``repair_timing`` names ``hold*`` (``HOLD_PATTERN`` can change this).
Any other cell under that name fails the check. Each buffer is given the first class that a hold
path through it has, timed at FF in that mode:

.. list-table::
   :header-rows: 1

   * - class
     - a hold path through the buffer
   * - macro
     - ends on an SRAM pin
   * - boundary
     - starts or ends at a port of the level or at a partition pin
   * - shift
     - runs between registers of different functional domains, which only ``shift`` times
   * - other
     - any other path

Every buffer counts once in the total against the budget, whichever mode needs it. Buffers that carry
no hold path in a mode are counted and reported.

Single levels and early databases
---------------------------------

``clock_tree.tcl`` also runs on one level: ``SCOPE=qfm_port`` gives the partition's insertion from its
own ``core_clk`` pin and its skew per domain, and ``SCOPE=qfm_top`` the top's own registers and SRAMs.
Run in ``openroad`` with ``ODB`` set, the script reads a database instead of a run folder, with the
SPEF in ``SPEF`` or parasitics estimated from placement, which it notes. This serves for the database
after the clock tree, before routing. ``hold_buffers.tcl`` reads databases in the same way.

Faults
------

Each check is shown to fail on a bad copy of a level, built from the sign-off run by a script in
``tests/faults/``. The target passes only when the check fails on the fault's own item.

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - expected failure
   * - ``fault-flat-timing``
     - ``slow_path.tcl``: 600 buffers ahead of the D input of ``u_rec_fifo.pop`` in the partition
     - ``setup/func/SS`` at that register
   * - ``fault-stitch``
     - ``drop_port_net.py``: the partition's SPEF without its first net on a port
     - ``stitch_spef.py`` stops on the pin that has no partition net
   * - ``fault-clock-tree``
     - ``late_branch.tcl``: 8 buffers ahead of the clock pin of the same register
     - ``skew/func/SS/core_clk`` in the partition
   * - ``fault-hold-buffers``
     - ``sram_hold.tcl``: a ``BUFx12f`` named as a hold buffer on every input of every table SRAM
     - ``area/qfm_top/func``, with macro buffers
   * - ``fault-cells``
     - ``slvt_swap.tcl``: every RVT cell of the partition swapped for its SLVT twin
     - ``slvt/qfm_port``

``make faults-signoff`` runs all five.
