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
from a random state (``+verilator+rand+reset+2``). The twelve runs take about 10 s together.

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
     - each ``rst_rxN_n`` alone in mid-traffic, one with its clock stopped, and ``rst_cfg_n`` alone
       during a register read; a frame and a request in the first cycle after each; then all resets,
       ``test_mode`` high with ``scan_en`` low, and frames on every port with the functional clocks
       still running
     - the cut frame makes no record, the next one does; other ports exact; no stale acknowledgment;
       counters of the reset port cleared; in test mode every word against the model
     - review 6 and 8, resets alone, clock muxes and reset bypass in test mode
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

Known misses
------------

Runs that fail against the RTL because of a design fault stay in the list above and have a row in
``signoff/pending`` with the reason.

Surviving mutants
-----------------

The sign-off mutant check passes at both levels, and these drawn mutants still survive the bench. Each
is written down with the reason no short test at the ports reaches it.

.. list-table::
   :header-rows: 1

   * - mutant
     - why it survives
   * - a reset synchronizer's second stage (rx) or first stage (cfg) never reset
     - the release comes one cycle earlier, which the interface does not constrain
   * - the record FIFO leaves ``CLEAR`` without waiting for the other half's ``CLEAR``
     - it matters only when pointer bits cross with skew, which zero-delay simulation does not show; the
       crossing model checks that rule
   * - the configuration copy loads during an rx reset, and the FIFO's head-fresh flag ignores a take
     - no sequence at the ports tells them apart from the correct design in the runs we have
   * - port 1's parse-valid flag is not cleared by its rx reset
     - it can only change a frame that the interface already lets go either way
   * - the counter snapshot loads every cycle
     - in zero-delay simulation the snapshot is then still consistent
   * - bit 29 of a port counter stuck at 0
     - reaching it needs about 2^29 frames
