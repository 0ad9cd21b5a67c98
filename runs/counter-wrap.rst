Port counters past bit 29
=========================

The sign-off command's mutant check at the top leaves one mutant alive that no short run can reach:
bit 29 of port 3's ``MISSES`` counter held at 0 (``u_port3.u_stats.g_counter[2].count[29]``, number
103 of run ``third-make-signoff``, and the same bit of port 0's counter when the check was run again
for the verification plan). The counters are read-only, so the bit is set only after 2^29
misses, about 2.7 s of ``rx_clk`` at one miss every two cycles. The top's bench ran at 20 to 57 us of
simulated time a second in run ``third-make-signoff``, which would take some 15 hours, so we run the
partition alone.

How it was run
--------------

``tests/sim/counter_tb.sv`` drives ``qfm_port`` at its functional clocks (``rx_clk`` 2.482 ns,
``core_clk`` 1.0 ns) with a cut frame after the reset and then back-to-back 64-byte IPv4 frames to UDP
port 443 with a QUIC short header and ``tuser`` on the last beat, so each frame is a miss. It checks
``stat_frames`` and ``stat_misses`` every 2^24 frames, allowing 48 frames of lag for the snapshot's
round trip, and all four counters exactly 200 core cycles after the last frame. Both runs were built
with Verilator at ``-O3`` and ran side by side, one thread each::

    make sim-counter-wrap THREADS=1
    make sim-counter-wrap-fault THREADS=1

The fault target copies the RTL with ``tests/faults/rtl_patch.py misses_bit29``, which holds bit 29 of
the ``MISSES`` counter at 0 in its increment and its output, as the mutant does. Both ran on the
sources of the commit that adds this record.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - frames
     - ``FRAMES``
     - ``MISSES``
     - result
     - run time
   * - design
     - 536,875,008 (2^29 + 4,096)
     - 0x20001000
     - 0x20001000
     - ``COUNTER PASS``
     - 49 min 56 s
   * - bit 29 held at 0
     - 536,875,008
     - 0x20001000
     - 0x00001000
     - ``COUNTER FAIL``
     - 50 min 18 s

The last lines of each::

    2665027256.0 ns 536870912 frames sent, MISSES 0x1ffffffb
    counter_tb: 536875008 frames, FRAMES 0x20001000, MISSES 0x20001000, QUIC 0, DROPS 0
    COUNTER PASS
    - Verilator: $finish at 3s; walltime 2996.028 s; speed 889.653 us/s

    2665047788.5 ns ERROR MISSES 4096 (0x00001000), expected 536875008 to 536875008
    counter_tb: 536875008 frames, FRAMES 0x20001000, MISSES 0x00001000, QUIC 0, DROPS 0
    COUNTER FAIL: 1 errors

At every check of the design's run the counters lagged the frames sent by 4 to 6. The mutant's run read
the same as the design's up to 2^29 frames, since the bit had not yet been needed.

What it leaves out
------------------

CI does not run this. The run covers bits 0 to 29 of ``FRAMES`` and ``MISSES``. ``QUIC`` and ``DROPS``
stayed at 0, and bits 30 and 31 of every counter and the wrap at 2^32 were not reached. The top's
register path to the counters is the same for every bit and is covered by the bench. The sign-off
command's draw still lists the mutant as a survivor, because its bench runs are limited to 40 s
together.
