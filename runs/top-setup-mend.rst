Top: setup mend in the touch-up round
=====================================

The top's touch-up stage (``8_eco``) ran again on the database of run ``second-make-signoff``, with
commit ``5876b4a``, whose func touch-up round puts repeaters on long wires of paths under the setup
margin (``flow/top/slew_mend.tcl``). It ran with ``make THREADS=8 finish-top`` in a copy of that run's
build folder, so every earlier stage was that run's (their stamps matched) and only the touch-up and
final stages were built. The first attempt was killed for memory at 23:01, while the sign-off of
run ``second-make-signoff`` ran beside it; the second ran from 23:39. Of the sign-off command, only
``slack`` and ``electrical`` were run on this database (``--only slack,electrical``, 00:45 to 01:04). Slack is in ps, setup at SS and hold at FF.

.. image:: top-setup-mend.png
   :width: 240px

The stage ran from 23:39 to 00:40 and the final stage to 00:44.

The func touch-up round
-----------------------

::

    eco touch: 4 endpoints under 5.0 ps of hold slack, worst 4.2 ps
    eco touch: 0 pins over their slew limit
    eco touch: 76 endpoints under 10.0 ps of setup slack, worst -27.4 ps
    setup mend: clone11573/A wire 71.2 ps, 134 um from wire11803/Y, setup -27.4 -> 28.4 ps with 2 repeaters, driver BUFx6f_ASAP7_75t_L
    eco touch: 1 long wires given repeaters, setup now 16.9 ps

One wire was mended: two ``BUFx12f`` in front of ``clone11573`` and its driver ``wire11803`` sized from
``BUFx2`` to ``BUFx6f``. Once routed and extracted, the round's report read:

.. list-table::
   :header-rows: 1

   * - stage
     - core setup WNS
     - hold WNS
     - hold buffers
     - slew misses
   * - touch-up, func, run ``second-make-signoff``
     - -27.4 (55 endpoints)
     - +4.9
     - 310.7 um2, 6.8%
     - 0
   * - touch-up, func, this run
     - +17.1
     - +4.9
     - 310.7 um2, 6.8%
     - 0
   * - touch-up, shift, this run
     - -
     - +5.1 (shift)
     - 310.8 um2, 6.8%
     - 0
   * - final, run ``second-make-signoff``
     - -27.5 (55)
     - +5.1
     - 310.8 um2, 6.8%
     - 0
   * - final, this run
     - +15.2
     - +5.1
     - 310.8 um2, 6.8%
     - 0

The shift touch-up round mended one hold miss (4.9 ps) with a delay cell; its route cost func setup
1.9 ps.

Sign-off, slack and electrical only::

    FAIL  electrical   13 of 14 items passed, 799 s
            fail pending/slew/*: nothing fails under the pending row qfm_top:electrical:slew/*: remove the row
    PASS  slack        39 of 39 items passed, 799 s
    figures: period_ns=1 setup_slack_ns=0.017329 hold_slack_ns=0.005068

Setup and hold pass in every mode and corner (+17.3 ps and +5.1 ps). The one electrical failure is the
pending row for the old ``rst_rx_n`` slew, which the branch that ran this still held; main has removed
it. The other checks of the sign-off command were not run on this database, so the top is not signed
off by this run.

Own checks on the func touch-up round's database
------------------------------------------------

The flat-timing and clock-tree checks were run on this round's database and on the parasitics that the
flow extracted after its route (sign-off's own extraction was not run), with the partition's sign-off
folder of run ``second-make-signoff``; on run ``top-fourth-eco``'s routed database this way of running
them gave the same figures as on its sign-off folder::

    PASS  setup/func/SS  worst 7.9 ps, 0 endpoints below 0, from u_port3/rec_data[0]$_DFF_P_/QN to u_bank2.address_q[5]$_DFF_P_/D
    PASS  hold/func/FF  worst 4.2 ps, 0 endpoints below 0
    PASS  hold/shift/FF  worst 2.0 ps, 0 endpoints below 0
    flat_timing: 8 passed, 0 failed
    FAIL  skew/func/SS/top  85.1 ps (limit 80), 6001 sinks from 455.8 ps at u_bank0.g_way[1].u_sram.u_macro/clk to 541.0 ps at u_bank1.data_q[511]$_DFF_P_/CLK
    clock_tree: 34 passed, 2 failed

Flat setup went from -46.8 ps to +7.9 ps on the same path, and flat timing passes in every mode and
corner. The skew within the top is unchanged (85.1 ps), as the round does not touch the clock tree;
the SRAM clock floor of commit ``b1c26bc`` acts at the tree stage and needs a full pass.
