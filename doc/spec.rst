Twinflower-QFM specification
============================

Twinflower-QFM watches four 100GbE receive taps and keeps round-trip time and loss for every QUIC
connection that it sees. Each tap feeds a port partition (``qfm_port``) in its own recovered clock. The
partition parses the headers, builds a direction-free key and hands a 42-bit record to the core clock
through an asynchronous FIFO. The top (``qfm_top``) takes the records round-robin into a
read-modify-write pipeline over a four-way hashed flow table in sixteen SRAMs and reports what it
measures as 64-bit events. The block is built in ASAP7 at 1.0 GHz, with setup closed at SS (0.63 V,
100 C) and hold at SS and FF.

The behaviour at the ports and registers, which the testbench checks, is given in the Twinflower-QFM
interface document. This document gives the structure that implements it.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - estimate
     - mapped
     - placed
   * - port partition, hardened
     - ``qfm_port``
     - ``u_port0`` to ``u_port3``
     - 24,000
     - 13,306
     - 16,545
   * - top
     - ``qfm_top``
     -
     - 16,000 of its own
     - 26,499 of its own
     - 30,605 of its own, before the drop marks
   * - block
     -
     -
     - 112,000 placed
     -
     - 96,785

The estimates are the ones the plan started from. It now takes the built sizes, with ``CID_PREFIX_BYTES``
at its maximum of 12: a partition maps to 13,306 logic cells and places 16,545, and the top places 30,605
of its own, so the block places about 96,800 cells in all. Mapped counts leave out buffers and ties, as
sign-off's size check counts them, and placed counts leave out taps and fill. Both are from run
``third-make-signoff`` (sign-off's figures, and the own cell check on the final databases). No logic was
added or removed to reach a size.

The partition maps to about half its estimate. The first synthesis at 4, 8 and 12 prefix bytes gave
11,940, 12,629 and 13,270 logic cells (run ``port-synth-cid``), because the parse window, the ordered key
and the XOR trees map to fewer cells than the estimate assumed. The header offsets are all 2 modulo 4, so
the field muxes have at most 13 inputs (see Port partition). The placed partition has 3,239 cells more
than it maps to. Counted by instance name in its final netlist, 2,050 of them are hold buffers, 475 clock
tree cells, 494 port buffers and 205 repair buffers from placement.

The top maps to 26,499 logic cells of its own, 66% over its estimate (synthesis of run
``ninth-make-signoff``). Before the rows' drop marks (1,024 flops with their decode and read mux) it
mapped to 22,415. It then held 6,053 registers, mostly the 2,088 SRAM input flops and five 512-bit row
registers (D, the row chosen in C, U, S and W), with the bank and forward muxes behind them (run
``top-place``). The placed counts below are of that netlist. The placed top has 8,190 cells more than it maps
to. Counted in the same way, 3,168 of them are hold buffers (1,934 of these on SRAM inputs), 2,750 repair
buffers from placement, 1,325 port buffers, 626 clock buffers and inverters, and 210 repeaters from the
post-route rounds.

The modes are ``func`` and ``shift``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - domain
   * - ``core_clk``
     - 1.000 ns
     - 30 ps
     - arbiter, table, events, registers, read side of each record FIFO
   * - ``rx_clk0`` to ``rx_clk3``
     - 2.482 ns
     - 74.5 ps
     - one partition's capture, parser, key and FIFO write side
   * - ``cfg_clk``
     - 5.000 ns
     - 150 ps
     - register port and its half of the request/acknowledge crossing
   * - ``test_clk``
     - 10.000 ns
     - 300 ps
     - every flop in ``shift``

The functional clocks are asynchronous to each other. Each root passes through one ``qfm_clock_mux`` at
the top, selected by ``test_mode``. Inside a partition the pins are ``rx_clk`` and ``core_clk``, and in
``shift`` both carry ``test_clk``. Hold uncertainty is 10 ps in every mode.

Crossings
~~~~~~~~~

Every crossing goes through ``qfm_sync`` (two flops) or is held data whose enable follows from such a
synchronizer. The crossings are:

.. list-table::
   :header-rows: 1

   * - crossing
     - from, to
     - scheme
   * - record FIFO pointers (Gray, 5 bits)
     - ``rx_clk`` to ``core_clk`` and back
     - synchronizer per bit; the storage is read behind the synchronized write pointer
   * - record FIFO phase (2 bits, Gray order) and raw resets
     - both ways
     - synchronizer
   * - configuration (``QUIC_PORT``, ``CID_LENGTH``)
     - ``core_clk`` to ``rx_clk``
     - toggle handshake, data held while the toggle crosses
   * - port counters (4 x 32 bits)
     - ``rx_clk`` to ``core_clk``
     - toggle handshake on a snapshot register
   * - register request and acknowledgment
     - ``cfg_clk`` to ``core_clk`` and back
     - four-phase levels, address, data and read data held

Each crossing is bounded with ``set_max_delay -ignore_clock_latency`` of one period of the faster clock
and ``set_false_path -hold``, so that a Gray pointer's bits arrive within one cycle of each other.

Resets
------

Every domain has its own reset: ``rst_core_n``, ``rst_rx0_n`` to ``rst_rx3_n`` and ``rst_cfg_n``.
Each is asserted asynchronously and released through a ``qfm_reset_sync`` (two flops with asynchronous
clear) in its domain, which ``test_mode`` bypasses. Every other flop is a scan flop without an
asynchronous reset and takes the synchronized reset as data. A reset that must reach another domain is
carried there through a ``qfm_sync`` on its raw pin, so its assertion as well as its release is
synchronous in every domain that it touches. The minimum lengths in the interface document follow from
this: two synchronizer stages, the handshakes below and a margin, counted in the slowest clock that the
reset must clear.

Record FIFO
~~~~~~~~~~~

A Gray pointer that is reset to zero jumps backwards, so the other half could read a false count. Each
half of ``qfm_rec_fifo`` therefore runs through four phases, coded so that one bit changes at a time,
and sends its phase to the other half through a synchronizer.

.. list-table::
   :header-rows: 1

   * - phase
     - code
     - the half
     - leaves when
   * - ``RUN``
     - 00
     - writes or reads records
     - its own reset or the other half's raw reset is seen, or the other half is seen in ``STOP`` or
       ``CLEAR``: to ``STOP``
   * - ``STOP``
     - 01
     - takes and presents nothing, keeps its pointer
     - the other half is seen in ``STOP`` or ``CLEAR``: to ``CLEAR``, clearing its pointer
   * - ``CLEAR``
     - 11
     - pointer held at zero
     - no reset is seen on either side and the other half is seen in ``CLEAR`` or ``READY``: to
       ``READY``
   * - ``READY``
     - 10
     - pointer at zero, waits for the other half
     - the other half is seen in ``READY`` with a synchronized pointer of zero, or in ``RUN``: to
       ``RUN``. A reset seen here goes back to ``CLEAR``.

A half clears its pointer only once the other half has stopped reading it, so the jump is never seen.
The pointer is held at zero for the whole of ``CLEAR``, because a half can wake from power-up in
``READY`` with a stale pointer and reach ``CLEAR`` from there without passing ``STOP``. A
stopped clock holds its half where it is, while the other half goes to ``STOP`` on the synchronized raw
reset and waits. The write half ignores beats outside ``RUN``, and the read half presents no record
outside ``RUN``. The phases were checked in a message model (``make model``), which also covers the
register crossing below.

Register crossing
~~~~~~~~~~~~~~~~~

``qfm_cfg_bridge`` holds the request's address, write flag and data in ``cfg_clk`` and raises a request
level. ``qfm_regs`` sees it through a synchronizer and carries out the access in two core cycles: the
first does the write and decodes the address into one read select a register, and the second takes the
read data from the selects, so that the crossing's bound covers only the decode and the read mux is a
path of ``core_clk``. It then holds the read data and raises an acknowledgment level, which falls when
the request level falls. The bridge raises ``reg_ack`` when it sees the acknowledgment while the same
request is held. It drops its request level only once it has seen the acknowledgment and ``reg_req``
has fallen, and takes a new request only once it sees the acknowledgment low, so a late acknowledgment
can never complete the next request.

A core reset clears the acknowledgment level, and it also reaches the ``cfg_clk`` side through a reset
synchronizer of its own (``u_cfg_core_reset_sync``), which asserts at once. While that reset is low the
bridge holds ``reg_ack`` at 0. The acknowledgment is still seen for two or three edges after the core
has cleared it, and that ends the request level as usual. A request that is still held on ``reg_req``
is then taken again once the acknowledgment is seen low, so after the release the core carries it out
and the bridge acknowledges it. A cfg reset drops the request level and ``reg_ack``, and the wait for a low
acknowledgment keeps a stale one from completing the next request. The message model shows that this
holds only with each reset held for its minimum length while the other clock runs.

Port partition
--------------

.. list-table::
   :header-rows: 1

   * - unit
     - work
   * - ``qfm_rx_capture``
     - input registers at the edge, beat count, the first three beats of each frame, frame length and
       error at ``tlast``, and the skip up to the first ``tlast`` after a reset
   * - ``qfm_parse_l2l3``
     - Ethernet, up to two VLAN tags, IPv4 with options or IPv6, the UDP offset and the addresses
   * - ``qfm_parse_quic``
     - UDP ports against ``QUIC_PORT``, the short-header first byte and the connection-ID bytes
   * - ``qfm_key_order``
     - the ordered ends and the direction bit
   * - ``qfm_key_hash``
     - the XOR trees that give the bucket index and fingerprint
   * - ``qfm_rec_fifo``
     - 16 records in flops, Gray pointers and the phase handshake
   * - ``qfm_port_stats``
     - the four counters and their snapshot crossing

Every header offset of interest is 2 modulo 4 bytes (14, plus 4 per VLAN tag, plus 4 per IPv4 header
word, or 62 for IPv6 with two tags), so the QUIC header starts at one of 13 offsets between byte 42 and
byte 90, and each field mux has at most 13 inputs. The parser runs as a pipeline behind the capture and
takes a new window every second ``rx_clk`` cycle, which is the fastest rate at which frames that can
make a record end. The
record is written when both the pipeline's result and the frame's end have arrived.

``CID_PREFIX_BYTES`` (P) sets how many connection-ID bytes can enter the hash. It was fixed at the first
synthesis at the value within 4 to 12 that brings the partition nearest its estimate of 24,000 cells.
That is 12, and the partition still maps to about half the estimate (see Levels).

Record
~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 41:38
     - records dropped in this port since the last written record, saturating at 15
   * - 37
     - loss bit
   * - 36
     - square bit
   * - 35
     - spin bit
   * - 34
     - direction
   * - 33:10
     - fingerprint
   * - 9:0
     - bucket index

Partition ports
~~~~~~~~~~~~~~~

Every partition port is driven or captured by a flop at the partition edge.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - meaning
   * - ``rx_clk``, ``core_clk``
     - in
     -
     - clocks, from the top's muxes
   * - ``rst_rx_n``, ``rst_core_n``
     - in
     - asynchronous
     - raw resets
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - ``test_clk``
     - test
   * - ``rx_tdata[255:0]``, ``rx_tkeep[31:0]``, ``rx_tvalid``, ``rx_tlast``, ``rx_tuser``
     - in
     - ``rx_clk``
     - the tap stream
   * - ``cfg_quic_port[15:0]``, ``cfg_cid_length[3:0]``
     - in
     - ``core_clk``
     - configuration
   * - ``rec_valid``, ``rec_data[41:0]``
     - out
     - ``core_clk``
     - head of the record FIFO
   * - ``rec_pop``
     - in
     - ``core_clk``
     - the arbiter took the head
   * - ``stat_frames``, ``stat_records``, ``stat_misses``, ``stat_drops`` (32 bits each)
     - out
     - ``core_clk``
     - counter snapshots

``rec_pop`` is registered at the edge, so the head changes two cycles after a pop, and the arbiter never
grants a port in the cycle after it granted it.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - work
   * - ``qfm_arbiter``
     - stage A: the choice among the four FIFO heads and the aging visit, the time stamp and drop epoch
   * - ``qfm_table_pipe``
     - stages D, C, U and S with forwarding, the rows' drop marks, the update of one way and the forming
       of events
   * - ``qfm_age_scan``
     - the clear after reset, the tick and the per-bank sweeps
   * - ``qfm_table_bank``
     - one bank: the input flops and four ``qfm_sram_256x128`` (each around ``fakeram_256x128``)
   * - ``qfm_event_fifo``
     - an 8-word staging queue, the 128-word FIFO on ``qfm_sram_128x64`` (around
       ``fakeregfile_128x64``) and the output register
   * - ``qfm_regs``, ``qfm_cfg_bridge``
     - registers in the core domain, and the ``cfg_clk`` side of the crossing

Way layout
~~~~~~~~~~

A row of a bank is four ways of 128 bits, one in each SRAM of the bank.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127
     - valid
   * - 126:103
     - fingerprint
   * - 102:96
     - age
   * - 95:53
     - direction 1, as direction 0 below
   * - 52:10
     - direction 0: spin value (52), spin armed (51), edge time (50:27), square value (26), square armed
       (25), square count (24:18), loss bitmap (17:10)
   * - 9:8
     - direction 1 and direction 0 seen
   * - 7:5
     - unused, 0
   * - 4:0
     - packet count

The loss bitmap starts at 0x01 when the entry is made. Each record shifts its loss bit in at the bottom.
When the leading 1 reaches bit 7 the seven bits below it are reported if any is set, and the bitmap
starts again at 0x01. A cleared row is all zeros.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work in the cycle
     - register loaded at its end
   * - A
     - choose a FIFO head or a visit, stamp ``tod`` and the drop epoch
     - the bank's SRAM input flops (address, enable) and the operation
   * - R
     - the bank's SRAMs read, the row's drop mark read and cleared
     - the SRAMs' output latches
   * - D
     - bank mux
     - the 512 bits of the row that was read
   * - C
     - forward, compare four fingerprints, pick the hit or the victim, test the age of each spin edge
     - the chosen row and way, and which edges are stale
   * - U
     - update the way, form the events
     - U: the updated row, its bank and row number
   * - S
     - hold the write, load the bank's input flops
     - S
   * - W
     - the bank's SRAMs write
     - W: the row written, kept for one more cycle

R and W of one operation are five cycles apart, and grant to write-back is 6 cycles, inside the bound
of 8 core cycles that the block must hold without contention. An operation that reads in cycle t is in
C in cycle t+2, when the U register holds the operation that read in t-2, the S register the one that
read in t-3, and the W register the one that read in t-4. C takes the row from the youngest of these
whose bank and row match, and from the SRAM otherwise. A write and a read of one bank never share a
cycle, and two operations on one bank are at least two cycles apart, so distance 1 and 5
cannot occur. The loop from the U register through the forward mux and compare to C, and from C through
the update back to U, sets the clock.

Arbiter
~~~~~~~

A FIFO head is eligible when its bank was not read in the last cycle, is not being loaded with a write
in this cycle, and its port was not granted in the last cycle. Among the eligible heads the arbiter
prefers those whose bank was read two cycles before, which keeps two loaded banks on opposite read
parities, and takes them round-robin from the port after the last grant. When no head is granted, the
slot goes to a pending visit of a bank that is free in this cycle, round-robin over the banks. Nothing
is granted during the clear.

The drop epoch (3 bits, read as ``DROP_EPOCH``) advances at each grant of a record whose drop count is
non-zero, and the operation carries a drop flag to the pipeline. There each of the 1,024 rows has a
drop mark, which every drop flag sets. An operation reads its row's mark in R and clears it, and when
the mark or its own drop flag is set, C clears the square armed bit and count of both directions in all
four ways of the row before the update. A way is thus restarted at its next record after any number of
drops, and an aging visit in between only brings the restart forward. The marks cost 1,024 flops with
their decode and read mux, for a restart that does not depend on how many drops fall between two
records of one entry.

Aging and clear
~~~~~~~~~~~~~~~

After a core reset the clear writes zeros to row r of all sixteen SRAMs in cycle r, for 256 cycles,
without reading. Each bank then has its own sweep: a row pointer, the step that the current sweep adds,
the ticks owed (saturating at 7), and the behind flag. A tick starts an idle bank's sweep with a step of
1, or is owed by a running one. When a sweep issues its last row, it ends, or starts again at row 0 with
the owed ticks as its step. The behind flag is set by a tick that finds the sweep running, and cleared
when a sweep ends with no tick having arrived during it. The flag is stamped with each operation at A.
The tick is taken from ``tod[26:12]`` in two successive cycles, both read through the select that
``AGE_TICK`` sets, so a new ``AGE_TICK`` makes no tick.

Events
~~~~~~

U forms up to three words. An operation's words enter the staging queue only if all fit, and otherwise
all are counted in ``EVENT_DROPS``. The staging queue writes one word a cycle into the SRAM FIFO, whose
read side feeds the output register. The FIFO is 64 bits wide, so ``ev_tlast`` travels in payload bit 23
of ``RTT``, ``SQUARE`` and ``LOSS`` words, which is always 0 there. ``NEW``, ``EVICT`` and ``EXPIRE``
words are always the last of their operation.

Floorplan
---------

The outlines come from the synthesized netlists, through the floorplan scripts, and the locked limits now
hold them as die-area goals of 4,414 um2 for the partition and 104,834 um2 for the top. They replace the
plan's 53 by 106 um partition and 460 um column, which came from the estimated cell count.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - set by
   * - ``qfm_port``
     - 47.520 x 92.880
     - 45.360 x 90.720
     - its synthesized cell area at 54% utilization in a 1:2 core
   * - ``qfm_top``
     - 254.772 x 411.480
     - 250.452 x 407.160
     - the partition column in height, the sum of its columns in width

``flow/port/floorplan.tcl`` takes the partition's synthesized cell area, 2,182.5 um2 in run
``third-make-signoff``. At 54% that needs 4,041.7 um2 of core, which as a 1:2 rectangle is 44.95 um wide.
The script rounds the width up to whole multiples of 0.432 um (eight sites), 45.36 um, and the height at
twice that up to whole row pairs of 0.54 um, 90.72 um. A margin of 1.08 um on every side gives the die,
and the core starts at 53.0% utilization. ``flow/top/floorplan.tcl`` stacks the four partitions with
channels of 44 rows (11.88 um, under the 12 um limit), so the core is 4 x 92.88 + 3 x 11.88 = 407.16 um
tall. Its width is the sum of the west strip, the partitions, the arbiter channel, four SRAM columns, two
logic channels, the pipeline and the event column, 250.40 um, rounded up to whole sites as 250.452 um. A
margin of 2.16 um on every side gives the die. The Top floorplan document derives each column, and the
pipeline column stays at its 30 um minimum because the top's cells fit the free rows.

The SRAMs of one bank are one column of four (4 x 84 um = 336 um, 1.08 um apart), flush with the core's
south edge. Pins of ``fakeram_256x128`` are on its west edge on M4, so banks 0 and 2 are mirrored and
each pair faces a logic channel of about 30 um holding the input flops, their hold buffers and the D
registers. The C and U stages sit between the pairs, the arbiter at the middle of the partition column's
east side, and the event FIFO at the east edge beside ``tod`` and ``ev_``.

::

    north: reg_, scan_, test_mode, core_clk, cfg_clk, test_clk, resets
    +---+--------+----+-----+----+-----+------+-----+----+-----+------+
    | s | port0  |arb |bank0| ch |bank1| pipe |bank2| ch |bank3|events|
    | t | port1  |    | FN  | A  |  N  | C,U  | FN  | B  |  N  | FIFO |
    | r | port2  |    |     |    |     |      |     |    |     | tod  |
    | p | port3  |    |     |    |     |      |     |    |     |      |
    +---+--------+----+-----+----+-----+------+-----+----+-----+------+
    west: rx0_ to rx3_, rx_clk0 to rx_clk3             east: tod, ev_

The west strip, about 6 um wide, holds the top's input buffers and the four rx clock muxes. Each
partition has its stream pins on its west edge and its record, configuration, counter and ``core_clk``
pins on its east edge, with ``core_clk`` at the end nearest the middle of the column. Partitions route
M1 to M6 and the top M1 to M7.

Clock trees
-----------

The ``core_clk`` tree has a trunk on M7 from the mux below the north pins to the centre of the pipeline,
with balanced branches to the 17 SRAM clock pins, the top's flops and the four partitions' ``core_clk``
pins. Insertion must stay within 595 ps from the top pin to any register and within 350 ps inside a
partition. The trunk and branch to a partition pin need at least 437 um of wire, about 270 to 295 ps at
SS, so we plan about 280 ps at the top and 315 ps inside a partition. Skew stays within 100 ps across the
block and 80 ps within a level or a port domain.

SRAM clock pins are taken off the macro tree and hung on the register tree about 40 ps ahead of their
input flops. The 2,208 SRAM inputs each need about 18 ps more than a flop gives at FF against the SRAM's
50 ps hold (50 + 10 - 42), and one BUFx2 on each (161 um2 in all) would use most of the top's hold-buffer
budget. The read path keeps about 700 ps (218 ps clock to output of 1,000), so it can spare the 40 ps.

In ``shift`` every domain runs on ``test_clk``, and functional paths between domains are timed as one
clock, because the scan flop's hold arc is unconditional. The ``test_clk`` input of each rx and cfg mux
comes from a branch matched to the core trunk, and each partition's rx tree is built to the insertion of
its core tree. The partition's ``shift`` constraints give ``rx_clk`` 0 to 80 ps of source latency and
``core_clk`` a fixed 40 ps, which covers the top's OCV between the two branches with either pin first.
The core-side ports (``rec_*``, ``cfg_*``, ``stat_*``) are launched and captured by the top's
``core_clk`` registers, so they are timed from a register behind the partition's ``core_clk`` pin and
carry none of that spread.

Test
----

Flops map to ``DFFHQNx1`` to ``DFFHQNx3`` (``DFFHQx4`` has no scan twin) and are swapped for ``SDFHx*``
and stitched by location in the flow. No chain crosses a clock domain or ends on a synchronizer's first
stage. Each partition has four chains (three ``rx_clk``, one ``core_clk``) and the top four of its own
(three ``core_clk``, one ``cfg_clk``), which gives the 20 chains at the top's ports. Clock gates are
``qfm_clock_gate`` wrappers around ``ICGx1_ASAP7_75t_R`` with the test enable on ``scan_en``. The flow
swaps every gate to its LVT twin before the clock tree, because the tree is built of LVT buffers and an
RVT gate among them skewed its branch by 30 ps at FF.

Power
-----

M1 rails and M5 and M6 straps in both levels, with M7 to M9 at the top fed from bump points given to
sign-off as sources. The 2% static IR budget is shared as 0.5% in a partition and 1.5% at the top, since
the two add. Each SRAM is taken at 3 mW.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - setup uncertainty
     - 3% of each period
   * - hold uncertainty
     - 10 ps, closed at FF in both modes
   * - OCV
     - 5% early and late on cells and nets, 10% on the typical-only SRAMs
   * - hold buffers
     - at most 8% of standard-cell area in a partition, 10% at the top
   * - SLVT
     - at most 35% of cells
   * - throughput
     - at least 0.6 records a core cycle into the table, with no drop at four ports of minimum frames

Figures from the SRAM views are estimates, since ``fakeram_256x128`` and ``fakeregfile_128x64`` have
typical Liberty only.
