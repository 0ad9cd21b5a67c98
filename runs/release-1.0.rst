Release 1.0: release bars
=========================

``make release`` in the clone and build folder of run ``eighth-make-signoff`` (commit ``fa8af7e``),
once that run's top sign-off step had written its figures to ``runs/signoff.csv``. The command runs
``signoff run signoff/qfm_port.toml -j 3 --release --out build/signoff/qfm_port.release`` and
``signoff run signoff/qfm_top.toml -j 10 --release --out build/signoff/qfm_top.release`` side by
side, each in a folder of its own. A release run compares each level's figures with
``runs/signoff.csv`` (the ``record`` check) and allows no open item. It started at 19:53, while the
run's own checks (19:51 to 20:03) were still running; those passed. A landing check of commit
``7f9c20a`` ran beside it from 20:18.

Result
------

The lines of ``make release`` (``build/signoff/qfm_port.release.log``, ``build/signoff/qfm_top.release.log``)::

    ==> build/signoff/qfm_port.release.log <==
    SIGNOFF PASS qfm_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    ==> build/signoff/qfm_top.release.log <==
    SIGNOFF PASS qfm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    release: 19:53 to 21:09

Both levels gave SIGNOFF PASS under the release bars. The partition's ended at 20:33 and the top's at
21:09 (1 h 16 min, beside the landing check). Each level's ``record`` check compared its figures
with ``runs/signoff.csv`` as that run wrote it::

    qfm_port.release.log:PASS  record       16 of 16 items passed, 0 s
    qfm_top.release.log:PASS  record       16 of 16 items passed, 0 s

The top's figures line is the run's own: setup +12.0 ps, hold +4.8 ps, 4,613.5 um2 of cells, 5.0102e+05
um of wire and 127.7 mW, as in the run. The top's ``routing`` check ended last, at 4,362 s (4,187 s in the run).
``record`` is the one check more than in the run's verdicts (28 against 27 at the partition, 30
against 29 at the top), since a ``--record`` run writes the figures rather than comparing them.

Not run
-------

- The release bars on a second build of the same commit: both levels ran on the layout of run
  ``eighth-make-signoff``, which is what the record check compares with.
