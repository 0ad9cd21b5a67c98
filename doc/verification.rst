Twinflower-QFM verification
===========================

The top-level testbench (``qfm_tb`` in ``tb/qfm_tb.sv``) drives ``qfm_top`` only through its ports and
checks it against the reference model in ``model/qfm_ref_pkg.sv``. Both were written from the interface
document, without the RTL. The model builds frames, applies the parse rules, forms the key and the
xorshift hash, and keeps the flow table with its record update, aging visit, expiry and event words.

How the bench checks
--------------------

Every frame is parsed by the model when its last beat is driven. A record then goes through the model's
table at once, and the words it forms are queued under its bucket. An event word that comes out of
``ev_tdata`` must match the head of its bucket's queue, with ``ev_tlast`` on the last word of each
operation. Checking per bucket removes the free order between ports, as long as one bucket is fed by one
port at a time. For this reason each port gets its own buckets (bits 9:8 of the bucket index) in every
run that compares words exactly. Where ``CID_LENGTH`` puts connection-ID bytes into the key, the bench
draws the ID bytes again until the record falls in its port's buckets.

The model stamps a record with the ``tod`` seen at the frame's end. Most runs hold ``tod`` still while
frames are in flight and move it only when the ports and the pipeline are idle, so stamps are exact. The
runs that let ``tod`` run (line rate and the slow flow) compare RTT payloads within a tolerance of a few
pipeline latencies. A tick is made the same way, by moving ``tod`` while nothing is in flight, and the
model then visits every row once.

Where an outcome depends on the order between ports or on the exact cycle of a reset, the buckets
concerned are checked loosely. A word must then refer to a flow that was sent, have a well-formed
payload, and for flows sent once, there must be at most one entry. Flows sent before a core reset may
not appear after it at all.

Words that the model expects and that do not come out must add up to the rise of ``EVENT_DROPS`` at the
next quiet point. With ``ev_tready`` high and less than one word a cycle offered, that rise must be
zero. The port counters, ``RECORDS`` and ``STATUS`` are read at quiet points and compared with the
bench's own counts. On the register port, ``reg_rdata`` must not change while ``reg_ack`` stays high
after a read.

In test mode the tap drivers and the event checker follow ``test_clk`` instead of ``rx_clkN`` and
``core_clk``, and the model is used as in functional mode. Every domain then runs at the ``test_clk``
rate, so the test-mode capture in ``test=resets`` sends one frame per port every eight cycles. Sent
back to back, four ports would offer two records a cycle, and the port FIFOs would drop records that
the bench expects. An earlier version sent them back to back, and with random initial state (seeds 2
and 3) it then missed 6 and 1 words on the RTL as well as on the netlists.

The bench drives the reset, ``test_mode`` and ``scan_en`` pins from a module process that copies the
run's variables. Verilator 5.046 computed the term ``rst_core_n & test_mode`` of the partition's reset
bypass (an ``AO21x1`` in the netlist) once at start-up and never again when those pins were written
only from class methods. Its Dfg pass merges the term of the four partitions into one variable. Gate
simulation of ``test=resets`` therefore lost every test-mode word on both partition netlists while the
RTL passed. A 30-line bench with four such terms driven from a class task shows the same with
Verilator alone, and builds with ``-fno-dfg`` do not.

Running it
----------

The sign-off tool builds the bench with Verilator and runs each entry of the ``plusargs`` list in
``design.json``; ``signoff run signoff/qfm_top.toml --only design,bench`` does both. A run passes
when its last line is ``BENCH PASS``. ``+trace_bucket=N`` prints every record and word of bucket N
(``-1`` for all), and ``+error_limit=N`` raises the number of errors printed. The reset sweep starts
from a random state (``+verilator+rand+reset+2``). The sign-off tool takes at most twelve entries, so
an entry may name several runs with commas (``+test=linerate,core_reset``, ``+test=parse,cid``,
``+test=rtt,samebucket`` and ``+test=reset_ack,age_select``). They then follow each other in one simulation, with every reset asserted
and the bench's settings restored between them, and each runs whole. The fifteen runs took 17.7 s
together on the RTL before the drop marks, and 25.9 s on the RTL with them beside a layout run. In
run ``function-f55bcca`` the eleven entries took 44.5 s of Verilator wall time in all, on a machine
with about 17 jobs on its 15 cores.

In every run ``reg_ack`` must be 0 after each ``cfg_clk`` edge while ``rst_core_n`` is low, and must
not rise during a core reset.

``tests/sim/bench.sh`` builds the same bench outside the sign-off command, on the RTL or on a patched
copy of it, and runs it. The make targets below use it, except the counter run, which has a bench of
its own.

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - CI
   * - ``sim-monitors``
     - every entry of ``design.json`` with the monitors below
     - yes (``ci-monitors``)
   * - ``sim-monitors-fault``
     - ``test=cid`` with the monitors on a copy of the RTL with a fault for each of them, which must
       fail every monitor
     - no
   * - ``sim-mutants``
     - the runs that catch surviving mutants, each on a copy with its mutant, and the head flag
       mutant with every pop repeated
     - no
   * - ``sim-counter-wrap``, ``sim-counter-wrap-fault``
     - the partition alone past bit 29 of its counters, on the RTL and on the copy with that bit
       held at 0 (about 50 minutes each)
     - no
   * - ``make -C model rules``
     - the crossing model with each rule that a surviving mutant removes taken out
     - no

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks
     - covers
   * - ``workload``
     - four ports of back-to-back 64-byte frames to 4,096 random flows for 20,000 core cycles,
       ``ev_tready`` high
     - ``FIGURE records_per_kcycle`` from ``RECORDS`` over 17,000 cycles, at least 600; ``RECORDS``
       against the port counters; no event word lost; well-formed words
     - throughput target, power activity
   * - ``linerate``
     - four ports at one 64-byte frame per 6.72 ns, ``tod`` running, random spin, square and loss bits
     - every word against the model, no record dropped, no word lost, counters
     - throughput without drops at four ports of minimum frames
   * - ``banks``
     - two ports each on banks 0 and 1 at line rate; then all four ports on one flow each in bank 0 with
       two ticks, then half rate
     - no drop on two banks; one bank held to 470 to 500 records per 1,000 cycles with drops counted;
       bank 0 behind and banks 1 to 3 expiring on time; every square period after the drops reports 64
     - review 2 and 10, drop epoch
   * - ``parse``
     - register map checks, then 29 frame cases, each on every port, with ``CID_LENGTH`` 0 and 12 and
       with ``QUIC_PORT`` 65092 (0xFE44, every bit unlike 443); then, for ``CID_LENGTH`` 0 to 3 and each of the 13 QUIC header
       offsets, frames that end exactly at the prefix or one byte short of it, with the rest of the
       frame on the lanes that ``tkeep`` leaves out
     - reset values, field widths and limits, read-only and unmapped addresses; record, miss or nothing
       for each case; ``FRAMES``, ``QUIC`` and ``MISSES``
     - parse rules, wrong IP versions behind zero to two tags, header fields in the third beat of
       frames longer than 96 bytes, a frame that ends in each lane of its last beat, review 8
   * - ``cid``
     - both directions of 24 flows with ``CID_LENGTH`` 0; then 8 flows with random IDs, two on each
       port, at 12 and 4 with the bytes behind the prefix changing on every packet
     - one entry a flow at 0, two at 12 (one a direction), hits for a stable prefix
     - review 4
   * - ``events``
     - misses in full rows, also after refreshes between ticks have aged the ways apart; a refresh of
       way 0 and a miss in one full row sent on two ports at nearly the same time; operations with
       RTT, SQUARE and LOSS together; square periods of 140 packets; expiries back to back; with
       ``ev_tready`` high, at random and held low
     - every word against the model (the victim is the oldest way, the lowest among equals, also when
       the miss reads a row still in the pipeline), a ``SQUARE`` of 127, whole operations lost,
       ``EVENT_DROPS`` equal to the lost words, at least 128 words held with ``ev_tready`` low
     - review 1, victim choice
   * - ``aging``
     - ticks with ``EXPIRY_AGE`` 3 over flows that include rows 0 to 31 and row 255 of every bank, a
       refresh between ticks, other ``tod`` bits toggling, ``AGE_TICK`` 14, ``EXPIRY_AGE`` 0; bursts
       of eight ticks that take ages past 127, then ``EXPIRY_AGE`` 127; then a slow flow among
       line-rate traffic with a running ``tod``
     - expiry at the programmed age in every row, one way a visit, no tick from other bits; owed ticks
       added by the next sweep, ages held at 127, ``STATUS`` clear after the bursts; the slow flow
       keeps its entry and gives its RTT samples
     - review 2, owed ticks
   * - ``rtt``
     - flows whose directions join mid-period at different times; spin edges 0.1 s apart, then more
       than 1.07 s apart with every tick, then 0.05 s apart; then, in every way and direction, an edge
       whose time has bit 11 set, visits 320 units before and 64 units after it is 2^23 units old, and
       edges 100 units short of 2^23 and after the 24-bit time wraps
     - first edge and first flip only arm; no RTT after 1.07 s; an edge stays armed through a visit 320
       units short of 2^23 units and is disarmed by one 64 units past; words against the model
     - review 3, spin range
   * - ``samebucket``
     - 48 buckets, each with one flow sent by all four ports and three flows sent by one port each, at
       line rate
     - one entry a flow in distinct ways; the packet count in each ``EXPIRE`` equals the packets sent
     - review 11, records that meet in one bucket
   * - ``resets``
     - at power-up, the rx resets end 370 ns before the core reset, and every port gets a cut frame,
       four records and three errored frames in between; then ``QUIC_PORT`` 8443, a core reset, and
       within it a reset of every port followed by the same frames to port 443 and two to 8443; then
       each ``rst_rxN_n`` alone in mid-traffic, one with its clock stopped, and ``rst_cfg_n`` alone
       during a register read; a frame and a request in the first cycle after each; then all resets,
       ``test_mode`` high with ``scan_en`` low, and frames on every port with the functional clocks
       still running
     - in both core resets every port counts the frames to 443 as records and misses and drops the
       records (``FRAMES`` 7 or 9, ``QUIC`` 4, ``MISSES`` 3, ``DROPS`` 4), no word comes from them,
       and ``DROP_EPOCH`` is 4 after one more record a port; the cut frame makes no record, the next
       one does; other ports exact; no stale acknowledgment; counters of the reset port cleared; in
       test mode every word against the model
     - review 6 and 8, records made while a queue is reset, resets alone, clock muxes and reset bypass
       in test mode
   * - ``core_reset``
     - ``rst_core_n`` alone with full port queues and a register read held on ``reg_req``; a second
       reset with a read and frames in the first cycle after it
     - no word for a flow of before the reset; the held read completes with the value after the reset;
       ``STATUS`` after the clear; new flows exact
     - review 6 and 7
   * - ``reset_sweep``
     - from a random start, minimum-length resets (rx alone, core alone, both, all) in each of ten
       ``rx_clk`` cycles after a frame, on each port in turn; cfg, core or both in each of twelve
       ``cfg_clk`` cycles of a register read, with a read or a write as the next request; a core
       reset while ``reg_ack`` is high and ``reg_req`` is held for 12 more cycles, for a read and a
       write
     - recovery after each (a new record gives its word, ``STATUS``, register values), no stale
       acknowledgment; the held access completes, with the value from before the reset or the
       repeated access
     - minimum reset lengths, resets in a crossing, the cases found by the crossing model
   * - ``drop_epoch``
     - armed square measurements in 1,022 buckets; four ports flood two buckets of bank 0 until
       ``DROP_EPOCH`` is back at its old value, with drops in every port; then a flip of each target;
       the same again after a core reset that follows more drops
     - no ``SQUARE`` word for a period that drops cut short, whatever the number of advances; the
       model's drop epoch counts without wrapping, moved on when ``DROP_EPOCH`` or a port's ``DROPS``
       has changed
     - drop epoch after a multiple of eight advances
   * - ``age_select``
     - ``tod`` held at 0x10005555000, ``EXPIRY_AGE`` 1, eight entries; ``AGE_TICK`` written from 13 to
       14 and back; then two real edges of ``tod[13]``
     - no sweep and no ``EXPIRE`` at the writes, and the entries still hit; the first edge ages them by
       one and the second expires them
     - a tick made by a new ``AGE_TICK``
   * - ``reset_ack``
     - a 40 ns core reset swept from 13 ns before to 3 ns after ``reg_ack`` rises, for a write of 5 to
       ``CID_LENGTH`` (0.25 ns steps) and an ``ID`` read (0.5 ns steps)
     - ``reg_ack`` 0 in the reset; a held request carried out and acknowledged after the release; an
       acknowledged write never repeated (``CID_LENGTH`` 0 or 5 as the timing gives)
     - ``reg_ack`` in a core reset

Monitors
--------

Some rules of the design cannot be seen at the ports in a zero-delay simulation, and the sign-off
bench may not look inside the design. ``tests/sim/monitor_tb.sv`` instantiates the bench and watches
these rules through hierarchical names, and ``make sim-monitors`` runs every run of ``design.json``
with it. CI runs it as the step ``ci-monitors``. ``reset_ack`` makes no record, so the monitors
had nothing to judge in it and failed it in CI at commit ``cdb9f00``; it now shares an entry with
``age_select``, whose records the monitors judge after it. A rerun of that entry alone under the
monitors passed with 2,072 operations. On two threads, beside a layout run, the build took
55 and 75 s and the twelve runs, two at a time, 27 and 41 s, on two occasions. A run passes
when the bench prints ``BENCH PASS`` and the monitors print ``MONITOR PASS``, which they do only when
they have judged at least one operation and one pop.

.. list-table::
   :header-rows: 1

   * - monitor
     - rule
     - fails when
   * - write-back
     - grant to write-back within the specification's bound of 8 core cycles (the pipeline takes 6)
     - an operation's bank write comes more than 8 cycles after its grant, a grant is not written
       back within 8 cycles, or a bank is written with no grant outstanding outside the clear
   * - pop spacing
     - the arbiter never pops one port in two cycles running
     - ``head_pop`` of a port is high in two cycles running
   * - counters 0 to 3
     - a partition's counter snapshot holds from its request toggle until the echo returns
     - ``snapshot`` changes while ``request`` differs from ``answer_seen``
   * - configuration 0 to 3
     - a partition's held copy of ``QUIC_PORT`` and ``CID_LENGTH`` holds likewise
     - ``held`` changes while ``request`` differs from ``answer_seen``

A grant is a bit of the arbiter's ``read_select`` (stage A), and the write-back is the cycle in which a
bank's SRAMs see ``enable_q`` and ``write_q`` (stage W). Each bank keeps its grants in order, and rows
written by the clear after a core reset are not counted. The worst figure is printed at the end of each
run, and in ``make sim-monitors`` on commit ``5153a33`` it was 6 cycles in all twelve runs, over
190,671 operations in all. For example::

    test=aging: monitor write-back: 74208 operations, worst 6 cycles from grant, bound 8

``make sim-monitors-fault`` shows each monitor failing once. It builds a copy of the RTL
(``tests/faults/rtl_patch.py``) with three more registers on the path from U to the bank input flops,
an arbiter that repeats each pop in the next cycle, and both handshakes loading on every cycle, and
runs ``test=cid`` on it. The target passes only when every monitor has failed on its own fault, the
write-back monitor with 9 cycles. One extra register would give 7 cycles, which is still inside the
bound.

Known misses
------------

Runs that fail against the RTL because of a design fault stay in the list above and have a row in
``signoff/pending`` with the reason.

Surviving mutants
-----------------

The sign-off command's mutant check passes at both levels. In run ``third-make-signoff`` it left the
mutants below alive (numbers from each level's ``mutants/mutants.csv``). Partition 92 is now caught by
the bench. Top 96 and 103 are caught by a monitor and by a long run, which the sign-off command's
bench cannot hold, so its draw keeps them as survivors. The other six change nothing that can be seen
at the ports under the assumption given for each.

.. list-table::
   :header-rows: 1

   * - mutant
     - answer
   * - partition 92: the configuration copy is not loaded with its reset values during an rx reset
     - caught by ``test=resets``, which now resets every port within a core reset and parses frames
       before the core reset ends
   * - top 96: port 3's counter snapshot is loaded on every ``rx_clk`` cycle
     - caught by the counters monitor in CI; the sign-off bench cannot see it
   * - top 103: bit 29 of a port's ``MISSES`` counter stuck at 0 (port 3 in run
       ``third-make-signoff``, port 0 in the rerun below)
     - caught by a run of 2^29 + 4,096 frames outside CI (run ``counter-wrap``)
   * - partition 10: the rx reset synchronizer's second stage has no asynchronous clear
     - the same at the ports with every reset held for its minimum length
   * - top 94: the cfg reset synchronizer's first stage has no asynchronous clear
     - the same at the ports with every reset held for its minimum length
   * - partition 12: the write half of the record FIFO leaves ``CLEAR`` without waiting for the read
       half
     - the same at the ports with every reset held for its minimum length
   * - top 95: port 1's ``parse_valid`` is not cleared by its rx reset
     - the same at the ports with the rx reset held for two ``rx_clk`` edges or more
   * - partition 23: lane 5 of a frame's last beat is compared as lane 1 when the bytes beyond the
       frame are zeroed
     - the same at the ports, with no assumption (set aside by the command in the rerun below)
   * - partition 96: the record FIFO's ``head_fresh`` flag ignores a take
     - the same at the ports while no port is popped in two cycles running, which the pop spacing
       monitor checks
   * - top 25 (run ``function-f55bcca``): the rows' drop marks are not cleared by the core reset
     - the same at the ports: after a core reset the clear writes every row empty, so the first
       operation on each row finds no entry, and the restart that a stale mark gives clears square
       bits and counts that are already 0; the operation clears the mark. This was reasoned from the
       RTL, not proved

The partition's mutant check was run again on commit ``5153a33`` with
``signoff run signoff/qfm_port.toml --only mutants --out build/mut-port`` (two threads). It caught
partition 92 in ``test=resets`` and set partition 23 aside by its own rule for idle or unused logic,
which it had not done in run ``third-make-signoff``::

    PASS  mutants      2 of 2 items passed, 283 s
            note: all: set aside by rule, without proof, and redrawn: 23. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 10 (all): rtl/qfm_reset_sync.sv:12: u_rx_reset.second_stage is never reset
            note: survivor 12 (all): rtl/qfm_rec_fifo.sv:47: 'other_phase == CLEAR' stuck at 1 in 'other_phase == CLEAR || other_phase == READY', in the logic of u_rec_fifo.write_phase_next
            note: survivor 96 (control): rtl/qfm_rec_fifo.sv:216: u_rec_fifo.take stuck at 0 in '!take', in the logic of u_rec_fifo.head_fresh

Of the partition's draw, 28 of 30 mutants over all modules and 19 of 20 in control logic were
caught. The top's check, run the same way into ``build/mut-top``, kept the four top mutants of the
table alive and caught 30 of 30 and 16 of 20::

    PASS  mutants      2 of 2 items passed, 594 s
            note: survivor 94 (control): rtl/qfm_reset_sync.sv:12: u_cfg_reset_sync.first_stage is never reset
            note: survivor 95 (control): rtl/qfm_port.sv:228: u_port1.u_config.rx_reset_n stuck at 1 in 'if (!rx_reset_n) begin', in the logic of u_port1.parse_valid
            note: survivor 96 (control): rtl/qfm_port_stats.sv:65: 'request == answer_seen' stuck at 1 in 'rx_reset_n && request == answer_seen', in the logic of u_port3.u_stats.snapshot_load
            note: survivor 103 (control): rtl/qfm_port_stats.sv:40: u_port0.u_stats.g_counter[2].count[29] stuck at 0 (Yosys's $dff, pin Q, bit 29 of 32)

The top's check was run again on commit ``f55bcca``, which holds the drop marks, the tick through
one select and ``reg_ack`` held low in a core reset (run ``function-f55bcca``). It caught 29 of 30 over
all modules and 16 of 20 in control logic, 3 of the control draw being proved equivalent. Top 94, 95,
96 and 103 survive as above, and top 25 is new::

    PASS  mutants      2 of 2 items passed, 1251 s
            note: survivor 25 (all): rtl/qfm_table_pipe.sv:206: u_age_scan.reset_n stuck at 1 in '!reset_n', in the logic of u_pipe.row_dropped

``make sim-mutants`` builds the first two into copies of the RTL and runs the test that catches each.
``test=resets`` from an all-ones start fails on the first (``QUIC of port 0 reset in the core reset:
register 104 reads 00000002, expected 00000004``), and ``test=linerate`` under the monitors fails on
the second while the bench itself passes. Both pass on the design. The target also builds the head flag mutant into a copy whose
arbiter repeats every pop in the next cycle. ``test=linerate`` then passes on that arbiter alone and
fails with the mutant added, so the flag matters exactly when pops repeat.

Frames in the core reset
~~~~~~~~~~~~~~~~~~~~~~~~

During an rx reset the partition loads its copy of ``QUIC_PORT`` and ``CID_LENGTH`` with the reset
values. Otherwise the copy is loaded only when the core side sends the registers, which it does not
while the core reset is held, so a port reset within a core reset parses with 443 until the core reset
ends, as the interface states. The mutant drops the load in the rx reset. ``test=resets`` sets
``QUIC_PORT`` to 8443, holds the core reset, resets every port within it and sends each port a cut
frame, four records and three errored frames to port 443 and two records to 8443. Every port must
count 4 records and 3 misses. The mutant keeps 8443 and counts only the two frames to it.

The same run starts with a power-up in which the rx resets end 370 ns before the core reset, with the
same frames to 443. There the mutant keeps the copy's power-up contents, unless the handshake's own
flops start unequal and a toggle opens the copy during the rx reset, in which case it loads the reset
values as the design does. From the all-ones start of the sign-off command's mutant runs that happens
on every port, so only the second step catches the mutant there. Both steps also check that records
made while a queue is reset are dropped and counted, and that each port's next record then advances
the drop epoch.

Counter bit 29
~~~~~~~~~~~~~~

The counters can only be read, so bit 29 is reached after 2^29 frames, which take 2.67 s of
``rx_clk``. ``tests/sim/counter_tb.sv`` drives the partition alone at its functional clocks with
back-to-back 64-byte frames that are misses, checks ``FRAMES`` and ``MISSES`` every 2^24 frames and
reads all four counters exactly at the end. ``make sim-counter-wrap`` runs it for 2^29 + 4,096 frames,
and ``make sim-counter-wrap-fault`` runs it on a copy with the mutant. Each takes about 50 minutes on
one thread, so CI does not run them. The results are in run ``counter-wrap``.

Reset synchronizers and the FIFO phases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These three mutants change what one clock domain does in the first edges of a reset or after its
release. We argue each under the interface's rule that every reset is held for its minimum length with
every clock that it must clear running (8 cycles of each).

Partition 10 makes the rx domain see ``rst_rxN_n`` at the first ``rx_clk`` edge after it falls
instead of at once. The release is unchanged, because the first stage still clears at once. So the
rx logic does one more edge of normal work, on what had arrived before the reset:

* The stream pins are registered without a reset, and a beat taken at that edge is handled at the next
  edge, when both designs are in reset. Beats during the reset are ignored in both.
* The write half can still write a record at that edge and, since it leaves ``RUN`` one edge later, at
  the next. The read half sees the raw reset through its own synchronizer. The reset fell before
  either write, so it reaches the read half no later than the moved write pointer, and the read half
  then leaves ``RUN`` and presents nothing. Such a record is lost in both designs, as the interface
  allows for records still in the queue.
* Counts made at that edge are cleared by the reset in both. The snapshot may copy the counters of
  that edge, which the core side shows until the cleared values arrive, and both are values that the
  counter held within the 200 ns that a read allows.
* The configuration copy, the skip flag and the parser's valid flags reach their reset state one edge
  later and leave it at the same edge as in the design.

Top 94 makes the cfg domain leave its reset at the first ``cfg_clk`` edge after the release instead of
the second. Assertion is unchanged, so ``reg_ack`` still falls at the first edge. The bridge then takes a
request one cycle earlier, which the interface leaves open (ready within 4 ``cfg_clk`` cycles). Its
reset must last until an acknowledgment that was on its way has risen and fallen, so that the bridge
cannot take it for the next request. The bridge drops its request level at the first edge of the
reset, the core's acknowledgment level is low for good about five core cycles later, and the bridge's
synchronizer shows it low two ``cfg_clk`` edges after that, long before the ninth edge at which the
mutant leaves its reset.

Partition 12 lets the write half go from ``CLEAR`` to ``READY`` without seeing the read half in
``CLEAR`` or ``READY``. The write half enters ``CLEAR`` only after seeing the read half stop, and both
halves see every reset of either side: the read half through its own reset or the raw rx reset, the
write half through its own reset or the raw core reset. Once the read half is in ``CLEAR`` it stays in
``CLEAR`` or ``READY`` until the write half reaches ``READY``. Counting the synchronizer stages, with
the clocks running, the write half sees the read half in ``CLEAR`` about 15 ns after ``rst_rxN_n``
falls and about 20 ns after ``rst_core_n`` falls. It sees the reset itself for at least 20 ns (rx) or
40 ns (core), and for two or three ``rx_clk`` edges after the release. The write half leaves
``CLEAR`` only when it sees no reset, so by then the condition that the mutant drops is always true.
With a shorter reset, or a core clock that stops while the write half passes through ``STOP`` and
``CLEAR``, the read half could miss both and wait in ``STOP`` for good.

The crossing model does not check these rules. ``make -C model rules`` runs it with each of them taken
out (the switches ``WRITE_WAITS_IN_CLEAR``, ``RX_RESET_AT_ONCE`` and ``CFG_RESET_STAGES``), and every
check still passes. The model therefore cannot stand in for the arguments above, but at its own sizes
it agrees with them: under the minimum reset lengths neither the FIFO nor the register crossing needs
these rules.

Parse flags and zeroed lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top 95 lets port 1's ``parse_valid`` follow ``window_valid`` during its rx reset. The capture clears
``window_valid`` at the first edge of the reset, so ``parse_valid`` can be 1 only for the cycle after
that edge. Its valid successor ``key_valid`` is loaded with 0 by the reset at the next edge. The stage data
that ``parse_valid`` loads (the ordered tuple, the direction, the port and header checks, the
connection-ID bytes and the frame's end and error) is loaded again, together with its valid flag, by
the next window before a later stage reads it. At the release every valid flag is 0 in both designs.
This needs the reset to cover at least two ``rx_clk`` edges. With one edge, ``key_valid`` would rise
at the release and the cut frame would make a record.

Partition 23 changes a constant in the lane mask of the last beat. Lane 5 is compared as lane 1, so
when the last beat ends in lanes 1 to 4, byte 5 of the beat keeps the stream's data instead of reading
as zero. The window keeps lane 5 only of beats 1 and 2, which are frame bytes 37 and 69. Header offsets
are 2 modulo 4, so of the parsed fields these bytes can only be the low byte of the UDP destination
port (with UDP at 34 or 66), a byte of an address or a connection-ID byte, never a type, version or
QUIC first byte. A frame that ends before
its UDP ports or addresses end also ends before its QUIC first byte, which then reads as zero, so the
frame fails condition 4 in both designs. A frame that ends inside its connection-ID prefix fails
condition 5, which is judged from the frame's length and not its bytes, and bytes beyond
``CID_LENGTH`` are zeroed in the key. So every record, miss and key is the same, with no assumption.

Head flag of the record FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rec_pop`` is registered in the partition, so a popped head is still shown in the next cycle, and
``head_fresh`` drops for that cycle so that a pop in it is ignored. Partition 96 keeps ``head_fresh``
high. It differs only if ``rec_pop`` is high in two cycles running. The arbiter never does that: it
does not grant a port that it granted in the previous cycle, and the head still shown in that cycle
is for a bank that was read in the previous cycle, which it may not read again. The pop spacing
monitor checks this in every run. With an arbiter that repeats each pop, the monitor fails and the
bench still passes, because ``head_fresh`` ignores the repeated pop. Add the mutant, and the repeated
pop takes a second record, so the bench fails (``make sim-mutants``).
