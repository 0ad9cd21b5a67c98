Twinflower-QFM interface
========================

This document describes what the block does as seen at its ports and registers. A testbench or a
reference model should need nothing else. The plan behind it, with the pipeline, the floorplan and the
clocking, is in the Twinflower-QFM specification.

The block watches four receive taps. For each QUIC 1-RTT packet it builds a key for the connection, finds
or makes the connection's entry in a four-way hashed table of 1,024 buckets, and reports round-trip time
samples, square-bit loss counts, loss-bit reports, new flows, evictions and expiries as 64-bit event words.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     - 1
     -
     - recovered clock of each tap port, 402.83 MHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 200 MHz
   * - ``test_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``rst_core_n``, ``rst_rx0_n`` to ``rst_rx3_n``, ``rst_cfg_n``
     - in
     - 1 each
     - asynchronous
     - active-low reset of each domain
   * - ``rxN_tdata``
     - in
     - 256
     - ``rx_clkN``
     - stream data, byte *i* of a beat in bits ``8i+7:8i``
   * - ``rxN_tkeep``
     - in
     - 32
     - ``rx_clkN``
     - byte enables
   * - ``rxN_tvalid``, ``rxN_tlast``, ``rxN_tuser``
     - in
     - 1 each
     - ``rx_clkN``
     - beat valid, last beat of a frame, frame error (read at ``tlast``)
   * - ``tod``
     - in
     - 48
     - ``core_clk``
     - time of day in nanoseconds
   * - ``ev_tdata``
     - out
     - 64
     - ``core_clk``
     - event word
   * - ``ev_tvalid``, ``ev_tlast``
     - out
     - 1 each
     - ``core_clk``
     - word valid, last word of one table operation
   * - ``ev_tready``
     - in
     - 1
     - ``core_clk``
     - the receiver takes the word
   * - ``reg_req``, ``reg_we``
     - in
     - 1 each
     - ``cfg_clk``
     - request, write (1) or read (0)
   * - ``reg_addr``
     - in
     - 16
     - ``cfg_clk``
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - acknowledgment
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test: ``test_clk`` clocks every flop and resets come straight from their pins
   * - ``scan_en``
     - in
     - 1
     - ``test_clk``
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     - ``test_clk``
     - scan chains; ``scan_out`` is 0 while ``test_mode`` is 0

In functional operation ``test_mode`` and ``scan_en`` are 0.

Tap streams
-----------

Each tap port is an AXI4-Stream without ``tready``: a beat is taken in every ``rx_clkN`` cycle in which
``tvalid`` is high. A frame is the beats up to and including the one with ``tlast``. Every beat but the
last carries 32 bytes, with ``tkeep`` all ones. On the last beat ``tkeep`` is contiguous from bit 0, and
a last beat with ``tkeep`` at 0 adds no bytes. The frame's length is 32 times the number of beats before
the last, plus the index of the highest set bit of the last beat's ``tkeep`` plus one. Bytes beyond the
frame's length read as 0, so a frame that ends before the QUIC header's first byte fails condition 4
below. A new frame may start on the beat after ``tlast``. A frame may be a single beat, and such frames
may follow each other back to back.

Only the first 96 bytes (three beats) of a frame are parsed. The frame makes a *record* when all of the
following hold, and makes no record otherwise:

1. The Ethernet type, after at most two VLAN tags (type 0x8100 or 0x88A8, four bytes each), is IPv4
   (0x0800) or IPv6 (0x86DD).
2. IPv4: version 4, header length (IHL) of 5 or more, protocol 17, more-fragments flag 0 and fragment
   offset 0. IPv6: version 6 and next header 17, with no extension header.
3. The UDP source or destination port equals ``QUIC_PORT``.
4. The first byte of the UDP payload has bit 7 at 0 and bit 6 at 1 (a QUIC short header).
5. The QUIC header's first byte plus ``CID_LENGTH`` bytes lie within the 96-byte window and within the
   frame.
6. ``tuser`` is 0 on the last beat.

Frames that meet conditions 1 to 3 but fail 5 or 6 are *misses*. Frames that fail 4 make neither a record
nor a miss, because long-header packets carry no spin, square or loss bits.

The record carries the connection key, the packet's direction and three bits of the QUIC first byte:
spin (bit 5), square (bit 4) and loss (bit 3). The record is taken when the frame ends, so an error
flagged on the last beat stops the record however late in the frame it comes.

Connection key
~~~~~~~~~~~~~~

An address is 128 bits, an IPv4 address being placed in the low 32 bits with the rest zero. Each end of
the connection is the 144-bit value ``{address, port}``. The lower end is *lo* and the other *hi*; the
packet's direction is 0 when its source is *lo* (or both ends are equal) and 1 otherwise, so both
directions of a connection share one key.

The key is a bit vector ``K`` of ``289 + 8*P`` bits, where P is ``CID_PREFIX_BYTES`` (12):

.. list-table::
   :header-rows: 1

   * - bits of ``K``
     - content
   * - 0
     - 1 for IPv6, 0 for IPv4
   * - 128:1
     - *lo* address
   * - 256:129
     - *hi* address
   * - 272:257
     - *lo* port
   * - 288:273
     - *hi* port
   * - ``289+8k+7 : 289+8k``
     - byte *k* of the destination connection ID (the bytes after the first header byte), for *k* below
       ``CID_LENGTH``; zero for *k* from ``CID_LENGTH`` to P-1

Multi-byte fields are numbers in network byte order, so the first byte of an address is its most
significant.

The hash ``H`` is 34 bits: the XOR of the columns ``C(i)`` of all bits ``i`` at which ``K`` is 1. The
columns come from a 64-bit xorshift generator with state ``s`` started at 0x9E3779B97F4A7C15. For
``i`` = 0, 1, 2 and so on in turn, ``s`` is updated as ``s ^= s << 13; s ^= s >> 7; s ^= s << 17`` and
``C(i)`` is bits 33:0 of the new ``s``. The bucket index is ``H[9:0]`` and the fingerprint is
``H[33:10]``. Bucket bits 1:0 select the bank.

For example, with ``K`` holding only bit 0 (an IPv6 key whose other fields are all zero), ``H`` is
``C(0)``.

A non-zero ``CID_LENGTH`` adds the connection ID to the key. The two directions of a connection carry
different destination IDs, so they then fall in unrelated entries, and a length beyond the real ID's
hashes packet-number bytes and makes every packet a new flow. A non-zero length is meant for taps whose
endpoints all use IDs of at least that length and where one direction is enough. At the reset value of 0
both directions share an entry.

Drops in a port
~~~~~~~~~~~~~~~

Each port holds up to 16 records on their way to the table. A record that finds the port's queue full,
or that is made while the queue is being reset, is dropped and counted in the port's ``DROPS`` counter.
A record dropped in any port advances the table's *drop epoch* when the port's next record reaches the
table, and that restarts every square-bit count in the table that the dropped records could have
shortened (see the flow table below).

Flow table
----------

Records from the four ports are taken into the table round-robin, at up to one record a core cycle in all
and one every two cycles for each bank. Records of one port are taken in their arrival order. The order
between ports is free. Each record is stamped with ``tod`` when it is taken. The entry's time fields use
``tod[29:6]``, a 24-bit time in 64 ns units. ``tod`` may stand still or advance by any amount from one
core cycle to the next, and must not step back.

A record *hits* when its bucket holds a valid entry with its fingerprint. Otherwise it makes a new entry
in that bucket: in the lowest free way if there is one, else in the way with the highest age (the lowest
way among equals), evicting it.

An entry keeps, for each direction, the last spin value and the time of the last spin edge, the last
square value and a count of packets since the last square flip, and the last loss bits. A direction's
first record after the entry is made only sets its spin and square values, after the drop-epoch check
that every record makes. A direction's first spin edge
and its first square flip after that only arm the measurement, because the interval before them is
partial.

Each record of a direction, in this order:

* Spin. When the spin bit differs from the last one, that is an edge. At an armed edge the interval is
  the record's time minus the edge time, modulo 2^24. It is reported as an ``RTT`` word when it is below
  2^23 (0.537 s) and the bank's sweep is not behind (see aging). At every edge the edge time becomes
  the record's time and the measurement is armed.
* Square. If the table's drop epoch has advanced since the entry's last record, however many times,
  both directions' square measurements are disarmed and their counts cleared first. When the square bit
  differs from the last one, that is a flip. At an armed flip a ``SQUARE`` word reports the count. At
  every flip the count restarts at 1 and the measurement is armed. Otherwise the count adds one,
  saturating at 127. A sender toggles the square bit every 64 packets, so 64 minus the count is the
  loss in that period.
* Loss. The loss bit joins a bitmap of the direction's last loss bits. Every seventh record of the
  direction, counting from the entry's first record in that direction, closes the bitmap, and if any of
  its seven bits is 1 a ``LOSS`` word reports them, the oldest in bit 6.

Every record clears its entry's age and adds one to its packet count, which saturates at 31.

Aging
~~~~~

A *tick* is a rising edge of ``tod[k]``, with k set by ``AGE_TICK``: a cycle in which ``tod[k]`` is 1
and was 0 one cycle before. At each tick every bank starts a sweep over its 256 rows, visiting them in
idle slots, which adds one to the age of each valid way of the row, saturating at 127. A bank whose sweep
is still running at a tick owes that tick, and the next sweep adds every tick owed (up to 7). Each
bank sweeps on its own, so a busy bank delays no other. With no records a sweep ends 1,024 core cycles
after its tick, one row of each bank every fourth cycle. Each record taken meanwhile lengthens it by
one or two cycles, and records that keep one bank busy every second cycle hold that bank's sweep until
they ease. A tick within a few cycles of a sweep's last row may be owed or start a new sweep.

A bank is *behind* from a tick that finds its sweep running until a sweep ends with no tick having
arrived during it. While a bank is behind, its visits disarm every spin measurement and its records
report no ``RTT`` word, because the time since the last visit is unknown. Otherwise a visit disarms each
spin measurement whose edge is 2^23 or more (0.537 s) old. With ``AGE_TICK`` at most 26, every row of a
bank that keeps up is visited at least every 0.27 s, so an edge is always disarmed before its 24-bit time
wraps, and no interval above 0.537 s is reported.

At a visit, after the ages are raised, the lowest valid way whose age has reached ``EXPIRY_AGE`` is
removed with an ``EXPIRE`` word. Only one way expires in a visit, and others that have reached the age
expire at later visits.

Requests that meet
~~~~~~~~~~~~~~~~~~

* Two records for one bucket: the later one sees the whole update of the earlier, however close they
  are. The order between two ports' records is free, and evictions follow that order.
* A record and a visit to one row: they are applied in the order taken, each seeing the other's update.
* The clear after a core reset and arriving records: no record is taken until the clear ends, 256 core
  cycles after the reset is released. Records that arrive meanwhile wait in their ports, which may drop
  some (about 22 a port at minimum frames).
* Register writes during traffic: a frame is parsed with the ``QUIC_PORT`` and ``CID_LENGTH`` that its
  port holds when its 96-byte window is complete, so a frame that starts before the request can take the
  new value. A frame whose third beat (or last beat, if it has fewer) arrives before ``reg_req`` rises
  uses the old values. A frame whose first beat arrives 100 ns or more after ``reg_ack`` rises uses the
  new ones, and frames in between may use either. ``AGE_TICK`` and ``EXPIRY_AGE`` apply from the first
  tick or visit after ``reg_ack`` rises, and may apply from ``reg_req`` rising.
* A core reset and the parse settings: while ``rst_core_n`` is low, a port keeps parsing with the
  ``QUIC_PORT`` and ``CID_LENGTH`` that it had before, and a port whose own reset ends meanwhile parses
  with their reset values (443 and 0). A frame whose third beat (or last beat, if it has fewer) arrives
  before ``rst_core_n`` rises uses the old values. The registers' values apply again to frames whose
  first beat arrives 100 ns or more after the core reset ends.

Events
------

Every event is one 64-bit word. One table operation gives at most three words, in the order ``RTT``,
``SQUARE``, ``LOSS``, and ``ev_tlast`` marks its last word. A new entry gives a single ``NEW`` or
``EVICT`` word, and a visit at most one ``EXPIRE`` word. Words leave in the order of the operations.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:61
     - type: 1 ``NEW``, 2 ``EVICT``, 3 ``RTT``, 4 ``SQUARE``, 5 ``LOSS``, 6 ``EXPIRE``
   * - 60
     - the record's direction (0 for ``EXPIRE``)
   * - 59:58
     - way
   * - 57:48
     - bucket index
   * - 47:24
     - fingerprint of the entry (for ``EVICT``, the new one)
   * - 23:0
     - payload, below

.. list-table::
   :header-rows: 1

   * - type
     - payload
   * - ``NEW``
     - 0
   * - ``EVICT``
     - fingerprint of the evicted entry
   * - ``RTT``
     - interval in 64 ns units
   * - ``SQUARE``
     - bits 6:0, packets counted in the finished square period
   * - ``LOSS``
     - bits 6:0, the direction's last seven loss bits, oldest in bit 6
   * - ``EXPIRE``
     - bits 4:0, the entry's packet count

The output follows AXI4-Stream: a word is held with ``ev_tvalid`` high until ``ev_tready`` takes it.
Words wait in an 8-word staging queue and then a 128-word queue, each of which takes one word a cycle.
Behind a stalled ``ev_tready`` up to 138 words wait: 8 staged, 128 in the queue, one in its read latch
and one in the output register.
The table never stops for them: an operation whose words do not all fit in the staging queue loses all
of them, and ``EVENT_DROPS`` counts each lost word. This happens when ``ev_tready`` stays low until the
queues are full, and also with ``ev_tready`` high when operations of two or three words follow each
other for more than a few cycles, since the table can form up to three words a cycle.

Registers
---------

The register port is a four-phase handshake in ``cfg_clk``. The requester raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack`` rises. It then drops
``reg_req``, and ``reg_ack`` falls after it. For a read, ``reg_rdata`` is valid while ``reg_ack`` is
high. The next request may start once ``reg_ack`` is low. When no reset intervenes, ``reg_ack`` rises
within 16 ``cfg_clk`` cycles of ``reg_req`` rising. A request that drops ``reg_req`` before ``reg_ack``
rises gets no acknowledgment and may or may not be carried out, and twice if a core or cfg reset falls
before its acknowledgment is seen. Resets below gives what a reset does to a request.

Addresses are byte addresses of 32-bit registers, and bits 1:0 are ignored. Reads of other addresses
return 0, and writes to them or to read-only registers do nothing. Bits of a register beyond its field
read as 0. Counters are 32 bits and wrap. An access acknowledged within 20 ns after a core reset is
released may return the value from before the reset or the reset value.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - R
     - 0x51464D31
     - block identifier
   * - 0x004
     - ``STATUS``
     - R
     -
     - bit 0, the clear after a core reset has ended; bits 7:4, bank 3 to 0 behind
   * - 0x008
     - ``QUIC_PORT``
     - RW
     - 443
     - bits 15:0, the UDP port of QUIC
   * - 0x00C
     - ``CID_LENGTH``
     - RW
     - 0
     - bits 3:0, connection-ID bytes hashed; a larger value is stored as ``CID_PREFIX_BYTES`` (12)
   * - 0x010
     - ``AGE_TICK``
     - RW
     - 24
     - bits 4:0, the ``tod`` bit whose rising edge starts a sweep; stored within 12 to 26
   * - 0x014
     - ``EXPIRY_AGE``
     - RW
     - 120
     - bits 6:0, age at which a way expires; 0 means never
   * - 0x018
     - ``RECORDS``
     - R
     - 0
     - records taken into the table
   * - 0x01C
     - ``EVENT_DROPS``
     - R
     - 0
     - event words lost at a full queue
   * - 0x020
     - ``DROP_EPOCH``
     - R
     - 0
     - bits 2:0, the number of drop epoch advances, modulo 8
   * - 0x100 + 0x10N
     - ``FRAMES`` of port N
     - R
     - 0
     - frames ended
   * - 0x104 + 0x10N
     - ``QUIC`` of port N
     - R
     - 0
     - records made, written or dropped
   * - 0x108 + 0x10N
     - ``MISSES`` of port N
     - R
     - 0
     - misses
   * - 0x10C + 0x10N
     - ``DROPS`` of port N
     - R
     - 0
     - records dropped at a full port queue

A port counter read counts every frame that ended 300 ns or more before ``reg_ack`` rose, and none that
ended after it rose.
``RECORDS`` counts at the table. With the 1.07 s range of the 24-bit time, an ``AGE_TICK`` of 24 gives a
sweep every 33.6 ms, and an ``EXPIRY_AGE`` of 120 removes a connection about 4.0 s after its last packet.

Resets
------

Each reset is asserted asynchronously and must stay low for at least the length below, with every clock
that it must clear running. The block is ready when the releases have passed through its synchronizers
and handshakes, within the times below.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - ready after release
   * - ``rst_rxN_n``
     - 8 cycles of ``rx_clkN`` and 8 of ``core_clk``
     - port N's capture, parser, counters and queue
     - 16 ``rx_clkN`` cycles
   * - ``rst_core_n``
     - 8 cycles of ``core_clk``, of each ``rx_clkN`` and of ``cfg_clk`` (40 ns)
     - table, events, registers, and every port's queue
     - 256 core cycles for the clear; registers after 16 ``cfg_clk`` cycles
   * - ``rst_cfg_n``
     - 8 cycles of ``cfg_clk`` and 8 of ``core_clk``
     - the ``cfg_clk`` side of the register port
     - 4 ``cfg_clk`` cycles

A reset of one domain alone has these effects:

* ``rst_rxN_n`` empties port N's queue and clears its counters. Records of port N held in the queue are
  lost, except those that the table takes in the two or three core cycles that the reset needs to
  reach the queue's core side. The other ports, the table and the registers carry on. After the
  release, port N ignores every beat up to and including the first ``tlast``, so a frame cut by the
  reset makes no record. The first frame after the release is ignored even when no frame was cut, at
  power-up too, and it is not counted in ``FRAMES``. A ``tlast`` within the 16 ``rx_clkN`` cycles after
  the release may end the ignored frame, or be ignored with the beats before it, in which case the next
  frame is the ignored one. After its own reset the port parses with the registers' values, except that
  a frame whose window completes within those 16 cycles may still be parsed with the reset values (443
  and 0).
* ``rst_core_n`` clears the table, the event queue, the registers and the drop epoch, and empties every
  port's queue, since a queue's two sides are reset together. Port counters are kept. ``ev_tvalid`` is
  0 during the reset, and so is ``reg_ack``. A register request still held on ``reg_req`` during the
  reset is carried out after it and then acknowledged, so an access that had been done before the reset
  is done twice, and a ``reg_ack`` that was high falls and rises again.
* ``rst_cfg_n`` ends a pending request without an acknowledgment. ``reg_ack`` is 0 during the reset,
  and no stale acknowledgment can complete a later request.

While a reset is low, no port takes a transfer: tap beats are ignored, and ``ev_tvalid`` and
``reg_ack`` fall at the first edge of their clock after the reset is asserted and stay 0 until it is
released. The minimum lengths hold with every clock that the reset must clear running. A cfg or core
reset that is shorter, or that stops the other side's clock, can let a stale acknowledgment complete a
later request.

Throughput
----------

The table takes up to one record a cycle when the records fall in different banks, and one every two
cycles when all fall in one bank. Four ports of minimum frames (64 bytes and 20 of preamble and gap at
100 Gb/s) offer 0.595 records a core cycle, which the table takes without a drop when the buckets are
spread. Traffic that falls in one bank is held to 0.5 a cycle, and the excess is dropped in the ports and
counted.
