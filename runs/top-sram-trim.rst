Top: SRAM clock trim in the final stage
=======================================

The top's final stage ran again on the touch-up database (``8_eco.odb`` and ``8_eco.spef``) of run
``third-make-signoff``, with the SRAM clock trim (``flow/top/sram_trim.tcl``, the commit that adds it).
It was started by hand, on four threads and outside the build folder, with the make rule's
settings; every earlier stage was that run's. Slack is in ps, setup at SS and hold at FF.

Why
---

In run ``third-make-signoff`` the own clock-tree check read the skew within the top at 80.1 ps
against 80 on the func touch-up round's database, from ``u_bank2.g_way[0]``'s SRAM clock pin at
457.1 ps to ``u_bank1.data_q[511]`` at 537.2 ps. The tree stage's floor had held that pin 68.3 ps
before the latest register on its estimate; it had taken no pad, and the routed tree brought it about
12 ps further ahead.

What the stage did
------------------

::

    sram trim: latest top register 537.3 ps, SRAM pins held within 76.0 ps of it
    sram trim: u_bank2.g_way\[0\].u_sram.u_macro/clk 80.2 ps before, core_sram_9_1_repeater_3 BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, now 70.9 ps before
    sram trim: 1 repeaters swapped

The next SRAM pin in line stood 73.6 ps before the latest register. The final stage's report read
setup +17.4 ps and hold +5.1 ps, as in run ``third-make-signoff``, with the same 314.8 um2 of hold
buffers (6.9%).

Own checks
----------

The clock-tree and flat timing checks ran on this stage's database with the stage's own extraction
for every corner (not the sign-off command's parasitics)::

    PASS  skew/func/SS/top  77.8 ps (limit 80), 6001 sinks from 459.5 ps at u_bank3.data_q[234]$_DFF_P_/CLK to 537.3 ps at u_bank1.data_q[511]$_DFF_P_/CLK
    PASS  skew/shift/SS/top  77.8 ps (limit 80)
    PASS  skew/func/SS/block  82.3 ps (limit 100)
    clock_tree: 36 passed, 0 failed
    PASS  setup/func/SS  worst 12.2 ps, 0 endpoints below 0
    PASS  hold/func/FF  worst 4.2 ps, 0 endpoints below 0
    PASS  hold/shift/FF  worst 4.2 ps, 0 endpoints below 0
    flat_timing: 8 passed, 0 failed

The earliest sink of the top is now a register. The trim shortens that SRAM pin's lead over its input
flops by about 9 ps; flat hold at FF is unchanged at its worst endpoint, which lies inside a partition.

Sign-off command
----------------

The command ran on this database with ``--only`` for every layout and timing check but ``drc`` (the
function checks left out too), on six cores beside the sign-off of run ``third-make-signoff``, and was
stopped after 33 minutes to free the cores. By then these had passed: ``lock``, ``size``,
``structure``, ``equiv``, ``placement``, ``crossings``, ``lvs``, ``parasitics``, ``electrical``,
``corners`` and ``grid``. ``slack`` passed all 39 of its timing items and failed only on the same
stale pending row as that run (``qfm_top:slack:setup/func/SS``, since removed). ``macros``,
``routing``, ``power``, ``ir``, ``clocks``, ``constrained``, ``exceptions``, ``sdc``, ``levels`` and
``record`` had not ended, and ``drc`` and the function checks were not run on it. The trim has not been through ``make signoff``.
