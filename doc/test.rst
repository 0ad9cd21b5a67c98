Twinflower-QFM test
===================

Besides the self-checking testbench in ``tb/``, two short simulations cover what the testbench does
not see. The scan shift check runs on a placed netlist and proves that every chain shifts
through every one of its flops. The four-state check runs on the RTL and shows that no control output is
unknown once the resets have been released. Both run in Icarus Verilog 13 and end with a line
``NAME: N passed, N failed``, and both exit non-zero on any failure, on a missing tool or file and on a
time-out.

.. list-table::
   :header-rows: 1

   * - make target
     - runs
   * - ``sim-scan``
     - scan shift on ``SCAN_LEVEL`` (``port`` or ``top``), from ``build/qfm_LEVEL/SCAN_STAGE.odb``
       (``5_place`` unless set)
   * - ``sim-scan-fault``
     - the scan check on two broken copies of the partition netlist, which must fail
   * - ``sim-four-state``
     - four-state reset check of ``qfm_top`` from the files in ``design.json``
   * - ``sim-four-state-fault``
     - the four-state check on a copy of the RTL with one reset removed, which must fail
   * - ``sim``
     - ``sim-four-state`` and ``sim-scan``

Outputs and logs go to ``build/checks/sim/``.

Scan
----

Every flop of every domain is scanned. Synthesis maps flops to ``DFFHQNx1`` to ``DFFHQNx3``, and
``flow/scan/swap.tcl`` rebuilds each as the ``SDFHx`` cell of the same size and flavour, with ``SE`` on
``scan_en``. The reset synchronizers keep their ``DFFASRHQNx1`` cells, which have no scan twin. They stay off
the chains, and ``test_mode`` bypasses them. In shift, ``test_mode`` and ``scan_en`` are 1
and every domain runs on ``test_clk`` through the clock muxes at the top.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
   * - ``qfm_port``
     - 0, 1, 2
     - ``rx_clk``
   * - ``qfm_port``
     - 3
     - ``core_clk``
   * - ``qfm_top``
     - 0 to 15, four through each partition (``scan_in[4N+3:4N]`` into ``u_portN``)
     - as in the partition
   * - ``qfm_top``
     - 16, 17, 18
     - ``core_clk``
   * - ``qfm_top``
     - 19
     - ``cfg_clk``

Chains are stitched by ``flow/scan/stitch.tcl`` after global placement, before the port buffers and
repair. The flops of one clock are sorted north to south and cut into as many bands as the clock has
chains. Each band is walked in strips of eight rows, west to east and back, so that a chain's
neighbours are close and its wires short. The first stage of a synchronizer is stitched directly ahead
of its second stage, because a chain must never end on it. The last flop of each chain drives
``scan_out`` through an AND gate with ``test_mode``, which holds the output low in functional mode.

Shift check
~~~~~~~~~~~

The netlist is written from the placed database with ``write_verilog``. ``tests/sim/scan_chains.py``
then traces each chain backwards from ``scan_out[i]``, through the output AND gate, buffers, inverters
and each flop from ``QN`` back to its ``SI``, and at the top through the partition instances, until it
reaches ``scan_in[i]``. The trace fails when a chain ends anywhere else or passes any other cell, and
when a scan flop is not on exactly one chain. It gives each chain's length and polarity. An ``SDFH``
cell has only ``QN``, so every flop inverts, and a chain with an odd count of flops and inverters
returns its input inverted.

The testbench (``tests/sim/scan_tb.sv``) uses the kit's cell models, with the threshold flavour
renamed in a run-time copy for the L and SL cells. Flop outputs in that copy get 10 ps of
clock-to-output, so that a flop behind a deeper clock path cannot take its neighbour's new value in the
same time step. Every flop starts unknown. Each chain gets a different 96-bit pseudo-random pattern that
starts with 0011, and its output must stay unknown for exactly the chain's length in cycles and then
return the pattern with the traced polarity. A chain that is one flop short or long shows a known bit
early or a mismatch, and a flop that does not shift breaks the pattern.

The partition result below is from ``make sim-scan`` on the placed partition
(``build/qfm_port/5_place.odb`` at placement density 0.66, from the RTL of commit 870422d). With the netlist already written it took 29 s, of which 2 s were compile.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - polarity
     - result
   * - 0
     - ``rx_clk``
     - 927
     - inverted
     - 96 bits returned
   * - 1
     - ``rx_clk``
     - 927
     - inverted
     - 96 bits returned
   * - 2
     - ``rx_clk``
     - 937
     - inverted
     - 96 bits returned
   * - 3
     - ``core_clk``
     - 251
     - inverted
     - 96 bits returned

All 3,042 scan flops of the partition lie on the four chains, which matches the stitching report.

``make sim-scan SCAN_LEVEL=top SCAN_STAGE=9_final`` runs the same shift on the top's final netlist with
the partitions' final netlists inside it. In run ``sixth-make-signoff`` (the ``scan-final-top`` step of
``make signoff``) it traced 18,217 of 18,217 scan flops on 20 chains, and each chain returned its 96
bits with none early or wrong::

    chain 0: 927 flops, inverting, 96 bits compared, 0 early, 0 wrong
    chain 3: 251 flops, inverting, 96 bits compared, 0 early, 0 wrong
    chain 16: 1994 flops, not inverting, 96 bits compared, 0 early, 0 wrong
    chain 19: 68 flops, not inverting, 96 bits compared, 0 early, 0 wrong
    scan_shift_top: 20 passed, 0 failed

Chains 0 to 15 are the partitions' four chains each, joined to the top's ``scan_out[15:0]``, and
chains 16 to 19 are the top's own.

``make sim-scan-fault`` makes two bad copies of the partition netlist with
``tests/faults/scan_fault.py``. With one flop's ``SI`` left open, the trace stops on chain 1 at a net
with no driver. With one flop's ``SE`` tied low, the trace passes and the shift fails on chain 1, where
all 96 bits come back unknown.

Four-state reset
----------------

The four-state check simulates the RTL of ``qfm_top`` with every register unknown at the start, as
Icarus leaves it. The SRAM wrappers use our own models in ``tb/models/``, and the clock gate and clock
mux cells (``ICGx1``, ``INVx1`` and ``AO22x2``) use the kit's models in place. All clocks run at their
periods from the start, with the rx clocks out of phase with each other. At 3.3 ns, off every clock edge,
all six resets are asserted together, and each is released after exactly its minimum length.

.. list-table::
   :header-rows: 1

   * - reset
     - held low
     - set by
   * - ``rst_rx0_n`` to ``rst_rx3_n``
     - 19.856 ns
     - 8 cycles of ``rx_clkN``
   * - ``rst_core_n``
     - 40 ns
     - 8 cycles of ``cfg_clk``
   * - ``rst_cfg_n``
     - 40 ns
     - 8 cycles of ``cfg_clk``

After the release the testbench reads ``ID``, sends one junk beat with ``tlast`` on port 0 (the capture
ignores everything up to the first ``tlast``) and then one 64-byte QUIC short-header frame. Once the
table clear ends, the frame makes a new entry and a ``NEW`` event word. ``test_mode`` and ``scan_en``
stay 0. The outputs are sampled on every falling edge of their clock from their domain's release
to the end, 200 core cycles after the event word.

The result below is from ``make sim-four-state`` on the RTL of commit 870422d. Compile and run took
2 s.

.. list-table::
   :header-rows: 1

   * - check
     - samples
     - result
   * - ``ev_tvalid`` known
     - 466 core cycles
     - pass
   * - ``ev_tlast`` known
     - 466 core cycles
     - pass
   * - ``reg_ack`` known
     - 93 ``cfg_clk`` cycles
     - pass
   * - ``scan_out`` at 0
     - 466 core cycles
     - pass
   * - ``ev_tvalid`` and ``reg_ack`` at 0 at the end of the core reset
     - 1
     - pass
   * - ``reg_rdata`` known while ``reg_ack`` is 1 after a read
     - 2 ``cfg_clk`` cycles
     - pass
   * - ``ID`` reads 0x51464D31
     - 1
     - pass
   * - ``ev_tdata`` known while ``ev_tvalid`` is 1
     - 1 word (``NEW``, at 310 ns)
     - pass

Icarus 13 reads the whole RTL without an error. It gives 45 warnings of the form "sorry: constant
selects in always_* processes are not fully supported" on ``qfm_table_pipe.sv``, ``qfm_event_fifo.sv``
and ``qfm_regs.sv``. They mean that such a block is woken by every bit of the vector, which costs time
but does not change a result. The kit's sequential models add three warnings that ``ifnone`` on an
edge-sensitive path is not supported, which only concerns timing.

``make sim-four-state-fault`` takes the reset of ``ev_tvalid`` out of a copy of
``qfm_event_fifo.sv`` with ``tests/faults/drop_reset.py``. The check then fails three items:
``ev_tvalid`` is unknown in every sample from 44 ns on, it is not 0 at the end of the reset, and no event
word is ever seen.

The check covers one reset sequence, with all resets together at their minimum lengths. Each reset
alone, in mid-traffic and in each cycle of a crossing is the testbench's job.
