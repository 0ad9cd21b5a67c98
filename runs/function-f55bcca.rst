Top: function checks of commit f55bcca
======================================

``signoff run signoff/qfm_top.toml --only bench,coverage,mutants -j 4 --out build/signoff/fn-mut2``
in the main checkout at commit ``f55bcca``, from 14:37 to 14:58. The commit holds the three mended
faults (the rows' drop marks, the tick through one select, ``reg_ack`` held low in a core reset) and
the bench's list with ``reset_ack`` and ``age_select`` in one entry. A layout run on 12 threads and
the partition's sign-off on 3 cores ran beside it, so the machine carried about 17 jobs on its 15
cores (2.0 GHz). Only these three checks ran; the layout and every other check of the level did not,
so the command's verdict line is SIGNOFF PARTIAL, as it must be for an ``--only`` run.

Result
------

The command's lines::

    PASS  bench        20 of 20 items passed, 428 s
    PASS  coverage     3 of 3 items passed, 435 s
            note: 2 points in constant functions, or in code that constants switch off, are not counted
    PASS  mutants      2 of 2 items passed, 1251 s
            note: survivor 25 (all): rtl/qfm_table_pipe.sv:206: u_age_scan.reset_n stuck at 1 in '!reset_n', in the logic of u_pipe.row_dropped
            note: survivor 94 (control): rtl/qfm_reset_sync.sv:12: u_cfg_reset_sync.first_stage is never reset
            note: survivor 95 (control): rtl/qfm_port.sv:228: u_port1.u_config.rx_reset_n stuck at 1 in 'if (!rx_reset_n) begin', in the logic of u_port1.parse_valid
            note: survivor 96 (control): rtl/qfm_port_stats.sv:65: 'request == answer_seen' stuck at 1 in 'rx_reset_n && request == answer_seen', in the logic of u_port3.u_stats.snapshot_load
            note: survivor 103 (control): rtl/qfm_port_stats.sv:40: u_port0.u_stats.g_counter[2].count[29] stuck at 0 (Yosys's $dff, pin Q, bit 29 of 32)
    figures: bench_records_per_kcycle=804

From ``mutants/mutants.csv``: 29 of 30 caught over all modules; in control logic 16 caught, 3 proved
equivalent and 4 survived, of 20. Each of the eleven bench entries passed. Their Verilator wall times
add up to 44.5 s under the load above.

The survivors are answered in the verification notes, Surviving mutants. Top 25 is new with the drop
marks; its answer there is reasoned from the RTL, not proved.

Not run here: the monitors (``make sim-monitors``), which CI runs, and the layout checks, which are in run
``ninth-make-signoff`` on the same RTL.
