Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases
through it. Each finding below gives the failing case, its severity, the fix now in the specification
and the test or run that covers it. Bench runs are named by their plusargs (see the verification plan).
Layout runs are recorded under ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A miss in a full row raised two words and an aging visit up to four, against one FIFO write a
       cycle, so three such operations lost five words uncounted.
     - serious
     - One word per miss with both fingerprints, one expiry per visit, an 8-word staging queue, and
       every lost word counted in ``EVENT_DROPS``.
     - ``test=events``
   * - 2
     - A sweep paced by idle slots took 2.5 us at full load, so a 7-bit age saturated in 320 us and a
       flow sending every millisecond expired between packets.
     - serious
     - Sweeps start at time-of-day ticks (``AGE_TICK``), ages saturate at 127 and expiry is at
       ``EXPIRY_AGE``.
     - ``test=aging``, ``test=banks``
   * - 3
     - A 30 ms flow whose entry was made 18 ms after an edge reported 12 ms, and a square period joined
       at packet 41 reported 40 losses.
     - serious
     - Spin-armed and square-armed bits, so the first edge or flip after the entry only arms.
     - ``test=rtt``
   * - 4
     - With zero-length client IDs a non-zero prefix hashed packet numbers, so every server packet
       missed and a 1 Gb/s download replaced the table every 49 ms.
     - serious
     - ``CID_LENGTH`` resets to 0, and the interface states that a non-zero length splits the
       directions and needs long IDs.
     - ``test=cid``
   * - 5
     - The kit's ``fakeram_256x128`` model ORs writes, so the clear left rows unknown, and the
       ``fakeregfile_128x64`` model has other ports than its LEF.
     - serious
     - Our own models of both, with a pin check against the LEF.
     - every bench run, and ``tests/check_macro_pins.py``
   * - 6
     - With two records held, ``rst_rx0_n`` reset the Gray write pointer and the core side could
       capture 7, 1 or 0 and read stale entries.
     - serious
     - The four-phase reset handshake of the record FIFO: a half clears its pointer only after the
       other half has stopped.
     - ``make model`` (crossing model), ``test=resets``, ``test=core_reset``, ``test=reset_sweep``
   * - 7
     - After a core reset alone, old flows stayed valid, a record hit a stale way, and the clear wiped
       the new state later.
     - serious
     - The clear writes all sixteen SRAMs for 256 cycles without reading, and nothing is granted until
       it ends.
     - ``test=core_reset``
   * - 8
     - A long frame with a late ``tuser`` was parsed by beat 3, a short frame hashed bytes with ``tkeep``
       low, and a reset released mid-frame took the next beat as a frame start.
     - serious
     - A record is written only at ``tlast`` with ``tuser`` low and the prefix inside the frame, and the
       capture skips to the first ``tlast`` after a reset.
     - ``test=parse``, ``test=resets``
   * - 9
     - One hold buffer on each of the 2,208 SRAM inputs is 161 um2 against about 192 um2 of the top's
       budget.
     - serious
     - SRAM clock pins hung on the register tree about 40 ps early, and SRAM-input buffers reported
       apart.
     - hold-buffer split of runs ``top-first-gds`` (SRAM inputs 302.1 um2 of 411.1, 8.96%), ``top-second-gds`` (225.5 um2 of 342.8, 7.56% against 10%) ``top-third-gds`` (268.7 um2 of 385.7, 8.36%) and ``top-fourth-eco`` (268.7 um2 of 386.2, 8.37%), ``second-make-signoff`` (192.3 um2 of 310.8, 6.84%) and ``third-make-signoff`` (197.3 um2 of 314.8, 6.92%, with the SRAM clock floor)
   * - 10
     - With two loaded banks, round-robin granted on even cycles only and served 0.5 against 0.595.
     - serious
     - The arbiter prefers a bank read two cycles before, and the single-bank limit of 0.5 is stated.
     - ``test=banks``, ``test=workload``
   * - 11
     - The forward sources, read as stages, missed the write of distance 4, so one flow got two ways.
     - serious
     - Forward registers named by read distance: U for 2, S for 3, W for 4.
     - ``make model`` (pipeline model), ``test=samebucket``
   * - 12
     - In ``shift`` the rx muxes saw ``test_clk`` about 65 ps after the pins and a partition's
       ``core_clk`` pin about 245 ps after, so crossings needed about 15 buffers an endpoint.
     - serious
     - Each mux's ``test_clk`` comes from a branch matched to the core trunk, and each rx tree is built
       to its core tree's insertion.
     - flat shift timing and shift skew of runs ``top-first-gds`` (``u_port0`` spread 111.5 ps and missed hold by 38.6 ps at FF), ``top-second-gds`` (each port domain within 63 ps in shift) and ``top-third-gds`` (``u_port0`` and ``u_port1`` within 79.1 ps; ``u_port2`` and ``u_port3`` 98.2 and 128.3 ps, with their rx pins 72.8 and 133.8 ps after the core pins at the tree stage, and flat shift hold -4.9 ps at one endpoint in ``u_port3``; listed); ``top-fourth-eco`` repaired only after routing and left them as they were (79.2, 42.1, 98.2 and 128.3 ps; -4.9 ps); ``second-make-signoff`` 30.4, 33.8, 35.2 and 38.9 ps, and flat shift hold +2.0 ps at FF; ``third-make-signoff`` 27.7, 34.3, 44.6 and 27.7 ps, and flat shift hold +4.2 ps at FF
   * - 13
     - The top's 245 ps share of insertion cannot cover the 437 um trunk and branch.
     - minor
     - An M7 trunk, each partition's ``core_clk`` pin at its end nearest the column's middle, and a split
       of about 280 ps at the top and 315 ps inside.
     - runs ``top-first-gds`` (613.7 ps against 595), ``top-second-gds`` (560.9 ps in func with 238.8 ps inside a partition; 613.0 ps in shift) and ``top-third-gds`` (573.1 ps in func with 264.1 ps inside a partition; 600.8 ps in shift, listed) and ``top-fourth-eco`` (572.6 ps in func, 600.3 ps in shift, listed) ``second-make-signoff`` (541.1 ps in func and 540.2 ps in shift, 253.0 to 270.4 ps inside a partition) and ``third-make-signoff`` (541.9 ps in func and 541.0 ps in shift, 251.7 to 280.6 ps inside a partition)

Second review
-------------

These cases were found by reading the plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 14
     - An rx reset asserted the FIFO's core half asynchronously into flops with synchronous reset, so the
       head-valid flop could go metastable and the arbiter could collide a read with a write.
     - serious
     - A raw reset reaches another domain only through a synchronizer, and the reset side clears its
       pointer after the other half is seen stopped.
     - ``make model`` (crossing model), ``test=resets``, ``test=reset_sweep``
   * - 15
     - A core reset during a register access dropped the request, so ``reg_ack`` never rose and the
       port hung.
     - serious
     - A request still held after the reset is carried out again and acknowledged, and the interface
       states that it may be done twice.
     - ``make model`` (crossing model), ``test=core_reset``
   * - 16
     - Spin edges 1.100 s apart gave a 26 ms sample, because the 24-bit edge time wraps after 1.074 s.
     - serious
     - Visits disarm edges 0.537 s old or more, ``AGE_TICK`` is held to at most 26 so a bank that keeps
       up visits each row every 0.27 s, intervals of 0.537 s or more are not reported, and a bank that
       falls behind disarms every edge and reports nothing until it has caught up.
     - ``test=rtt``
   * - 17
     - Records dropped at a full port queue shortened a flow's square period, and the loss was reported
       as network loss.
     - serious
     - Each record that carries a drop count marks every row of the table, and the next operation on a
       row restarts the square counts of its ways without a report, however many drops came between.
     - ``test=banks``, ``test=drop_epoch``
   * - 18
     - One saturated bank held the single sweep, so no bank aged while the load lasted and the missed
       ticks were lost.
     - serious
     - A sweep per bank, with owed ticks added by the next sweep.
     - ``test=banks``, ``test=aging``
   * - 19
     - The partition's ``shift`` constraints put one ``test_clk`` on both clock pins, hiding the 28 ps
       that the top's OCV puts between the two branches.
     - serious
     - The partition's ``shift`` constraints put 0 to 80 ps of source latency on ``rx_clk`` against 40 ps
       on ``core_clk``, and time the core-side ports from a register behind ``core_clk``.
     - partition ``shift`` hold at sign-off, run ``port-third-gds``

Protocol models
---------------

The message model of the crossings (``make model``) gave two counterexamples after the plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - At power-up the record FIFO's core half started in ``READY`` with a pointer of 2 while both
       resets were asserted, went to ``CLEAR`` and back to ``RUN`` without clearing, and presented a
       slot that was never written.
     - serious
     - The pointer is held at zero for the whole of ``CLEAR``.
     - ``make model``, ``test=reset_sweep`` (random start)
   * - 21
     - A cfg reset shorter than its minimum, or with ``core_clk`` stopped, let a stale acknowledgment
       raise ``reg_ack`` for the next request, and a short core reset repeated an access while
       ``reg_ack`` was high.
     - minor
     - The minimum lengths hold with every clock running, and the interface states that shorter resets
       are not supported.
     - ``make model``, ``test=reset_sweep``
