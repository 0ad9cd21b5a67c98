Runs
====

Each row is a run that decided something. Slack is in ps at SS (setup) and FF (hold), area is the
standard-cell area in um2, and a dash means the run did not reach that figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - `port-synth-cid <port-synth-cid.rst>`_
     - ``qfm_port``
     - synthesis at 4, 8 and 12 prefix bytes
     - -
     - -
     - -
     - -
     - -
     - 2,184 (at 12)
   * - `port-place <port-place.rst>`_
     - ``qfm_port``
     - placement
     - +114.9 (core), +746.5 (rx)
     - 0
     - -
     - -
     - -
     - 2,465
   * - `top-place <top-place.rst>`_
     - ``qfm_top``
     - placement
     - -90.6 (core)
     - -5,290
     - -
     - 0 (trial global route)
     - -
     - 3,861
   * - `top-place-timing <top-place-timing.rst>`_
     - ``qfm_top``
     - placement
     - +14.2 (core)
     - 0
     - +22.1 (ideal clocks)
     - -
     - -
     - 3,976
   * - `top-first-cts <top-first-cts.rst>`_
     - ``qfm_top``
     - clock tree, global route
     - -0.7 (core, after the tree)
     - -0.7
     - -79.1 (core, FF)
     - 0
     - -
     - 4,765
   * - `port-first-gds <port-first-gds.rst>`_
     - ``qfm_port``
     - GDS (ECO stopped)
     - +32 (core)
     - 0
     - -40 (shift, FF)
     - 0
     - 60 (V1.S.3)
     - 2,765
   * - `port-second-gds <port-second-gds.rst>`_
     - ``qfm_port``
     - GDS and full sign-off
     - +56.7 (core)
     - 0
     - -34.1 (shift, FF)
     - 0
     - 0 beyond stock
     - 2,721
   * - `top-balanced-cts <top-balanced-cts.rst>`_
     - ``qfm_top``
     - clock tree
     - +2.0 (core, after the tree)
     - 0
     - -16.4 (core, FF)
     - -
     - -
     - 4,866
   * - `port-third-gds <port-third-gds.rst>`_
     - ``qfm_port``
     - GDS and full sign-off (SIGNOFF PASS)
     - +50.1 (core)
     - 0
     - +4.2 (func and shift, FF)
     - 0
     - 0 beyond stock
     - 2,750
   * - `top-first-gds <top-first-gds.rst>`_
     - ``qfm_top``
     - GDS and full sign-off (SIGNOFF FAIL)
     - -12.4 (core crossing bound)
     - -99.9
     - +4.6 (shift, FF)
     - 0
     - 12 (M4 spacing at SRAM abutments)
     - 4,586
   * - `top-second-gds <top-second-gds.rst>`_
     - ``qfm_top``
     - GDS and full sign-off (SIGNOFF FAIL, 3 items open)
     - +10.7 (core); -25.7 (crossing bound)
     - -25.7
     - +4.4 (func and shift, FF)
     - 0
     - 0 (router)
     - 4,537
   * - `top-third-gds <top-third-gds.rst>`_
     - ``qfm_top``
     - GDS and full sign-off (SIGNOFF FAIL: setup open; clocks, electrical and levels on stale records)
     - -79.8 (14 endpoints behind ``ev_tready``); +276.7 (crossing bound)
     - -868.5
     - +1.5 (func and shift, FF)
     - 0
     - 0 (router)
     - 4,612
   * - `top-fourth-eco <top-fourth-eco.rst>`_
     - ``qfm_top``
     - post-route repair again from the third pass's route, GDS and full sign-off (SIGNOFF PASS, 29 checks; own checks open)
     - +14.5 (core); +249.7 (crossing bound); flat -35.7 at one endpoint
     - 0
     - +3.3 (shift, FF); +5.0 (func, FF)
     - 0
     - 0 (router)
     - 4,612
   * - `clean-make-signoff <clean-make-signoff.rst>`_
     - both
     - one clean ``make signoff`` of commit ``ef19f63``: both levels to GDS and the sign-off command on each (partition SIGNOFF PASS; top fails one slew)
     - +61.9 (partition); +13.2 (top)
     - 0
     - +4.7 (partition); +5.0 (top)
     - 0
     - 0 (router)
     - 2,751; 4,605
   * - `port-hold-trim <port-hold-trim.rst>`_
     - ``qfm_port``
     - hold-buffer trim on the rebuild's post-route repair, GDS and full sign-off (SIGNOFF PASS, 27 checks)
     - +61.0 (core)
     - 0
     - +3.9 (func and shift, FF)
     - 0
     - 0 beyond stock
     - 2,738
   * - `top-fifth-trees <top-fifth-trees.rst>`_
     - ``qfm_top``
     - placement to global route with the reworked views, trees and shift taps (not routed)
     - +16.3 (core, global route)
     - 0
     - +4.8 (func, FF, global route)
     - 0
     - -
     - 4,520
   * - `second-make-signoff <second-make-signoff.rst>`_
     - both
     - ``make signoff`` of commit ``ae3176e`` (partition stages up to its repair rounds kept from ``clean-make-signoff``): both levels to GDS and the sign-off command on each (partition SIGNOFF PASS; top fails setup on one wire)
     - +62.0 (partition); -27.5 (top)
     - 0 (partition); -733.7 (top)
     - +4.2 (partition); +5.1 (top)
     - 0
     - 0 (router)
     - 2,738; 4,544
   * - `top-setup-mend <top-setup-mend.rst>`_
     - ``qfm_top``
     - touch-up and final stages again on run ``second-make-signoff``'s database, with repeaters on long wires of paths under the setup margin (sign-off's slack passes, +17.3; the other checks not run)
     - +15.2
     - 0
     - +5.1
     - 0
     - 0 (router)
     - 4,545
   * - `third-make-signoff <third-make-signoff.rst>`_
     - both
     - ``make signoff`` of commit ``dc3877e`` (every partition stage and the top's stages up to placement current from ``second-make-signoff``): the top built again from its clock trees with the setup mend and the SRAM clock floor, and the sign-off command on each level (partition SIGNOFF PASS; at the top every item passed, and only two stale pending rows failed; with the rows removed, the command again on the same database: SIGNOFF PASS)
     - +62.0 (partition); +17.4 (top)
     - 0; 0
     - +4.2 (partition); +5.1 (top)
     - 0
     - 0 (router)
     - 2,738; 4,548
   * - `top-sram-trim <top-sram-trim.rst>`_
     - ``qfm_top``
     - final stage again on run ``third-make-signoff``'s touch-up database with the SRAM clock trim (own skew within the top 77.8 ps; part of the sign-off command)
     - +17.4
     - 0
     - +5.1
     - 0
     - -
     - 4,548
   * - `counter-wrap <counter-wrap.rst>`_
     - ``qfm_port``
     - RTL simulation of 2^29 + 4,096 miss frames, on the design and on the bit-29 mutant (counters
       exact on the design, the mutant caught)
     - -
     - -
     - -
     - -
     - -
     - -
   * - `top-merged-eco <top-merged-eco.rst>`_
     - ``qfm_top``
     - clock trees with the 58 ps SRAM floor to detailed route (skew within the top's sinks 71.2 ps);
       the repair round's single route stopped on DRT-1231 and left a net open, twice; routing every
       net again cleared every marker but left nets without wires
     - -12.7 (route)
     - -18.0 (route)
     - -16.6 (route)
     - 0
     - 345 (router, after the ECO route)
     - 4,526 (route)
   * - `fourth-make-signoff <fourth-make-signoff.rst>`_
     - both
     - ``make signoff`` from an empty folder, three starts and two continuations at commits ``08552c4``
       to ``872477d``; partition SIGNOFF PASS and its release bars pass; the top through its touch-up
       round, then the machine was replaced and the build lost (top not signed off)
     - +61.7 (partition); +18.4 (top, repair round func session), -12.1 (top, touch-up func session)
     - 0 (partition); -
     - +4.5 (partition); +2.4 (top, shift, touch-up round)
     - 0
     - 0 (router, repair round's route)
     - 2,738; -
   * - `fifth-make-signoff <fifth-make-signoff.rst>`_
     - both
     - ``make signoff`` of commit ``c9667e5`` from an empty folder at eight threads on 2.0 GHz cores:
       partition SIGNOFF PASS at 3 h 38 min; stopped with the top in its detailed route (the whole
       run would have taken eight to nine hours); the partition's one-route repair round on a
       copy of its routed partition: SIGNOFF PASS with the record compared
     - +62.0 (partition); +61.6 (one-route round)
     - 0; 0
     - +4.8 (partition); +4.2 (one-route round)
     - 0
     - 0 (router)
     - 2,738; 2,738
   * - `sixth-make-signoff <sixth-make-signoff.rst>`_
     - both
     - ``make signoff SIGNOFF_ARGS=--record`` of commit ``af91852`` from an empty folder at 12 threads
       on 2.45 GHz cores, 4 h 59 min: SIGNOFF PASS at both levels in the run's own verdict lines;
       every own check and simulation passed but flat timing, -24.2 ps on the raw reset into
       ``u_port3``, which the top's view of the partition's reset pin hides
     - +61.2 (partition); +11.1 (top); -24.2 (flat)
     - 0; 0
     - +4.0 (partition); +4.2 (top); +3.1 (flat, shift)
     - 0
     - 0 (sign-off's DRC and router)
     - 2,738; 4,614
   * - `seventh-make-signoff <seventh-make-signoff.rst>`_
     - both
     - ``make signoff SIGNOFF_ARGS=--record`` of commit ``b20b381`` from an empty folder at 12 threads:
       partition SIGNOFF PASS as in run ``sixth-make-signoff``; the top stopped at its route gate,
       with the raw reset into ``u_port3`` at -51.4 ps once the view's reset checks dropped the clock
       latency; the input delay then still took core_clk's mean arrival from the bound
     - +61.2 (partition); -51.4 (top, global route)
     - 0; -51.4
     - +4.0 (partition); +1.7 (top, global route report)
     - 0
     - 0 (partition's sign-off DRC and router); -
     - 2,738; -
   * - `eighth-make-signoff <eighth-make-signoff.rst>`_
     - both
     - ``make signoff SIGNOFF_ARGS=--record`` of commit ``fa8af7e`` from an empty folder at 12 threads,
       4 h 27 min: SIGNOFF PASS at both levels in the run's own verdict lines, and every own check
       and simulation passed; the raw reset into ``u_port3`` reads +452.6 ps flat (the closing run)
     - +61.2 (partition); +12.0 (top); +11.9 (flat)
     - 0; 0
     - +4.0 (partition); +4.8 (top); +2.7 (flat, shift)
     - 0
     - 0 (sign-off's DRC and router)
     - 2,738; 4,614
   * - `release-1.0 <release-1.0.rst>`_
     - both
     - ``make release`` on the layout of run ``eighth-make-signoff`` (commit ``fa8af7e``): SIGNOFF PASS
       at both levels under the release bars, each level's record compared
     - +61.2 (partition); +12.0 (top)
     - 0; 0
     - +4.0 (partition); +4.8 (top)
     - 0
     - 0 (sign-off's DRC and router)
     - 2,738; 4,614
   * - `ninth-make-signoff <ninth-make-signoff.rst>`_
     - both
     - ``make signoff SIGNOFF_ARGS=--record`` of commit ``bdbc2b8`` (the three mended faults) at 12
       threads on 2.0 GHz cores, in two starts on one folder (stopped at 11:26 when the machine's jobs
       were ended, started again at 14:33 from the current stages); the clone brought to ``97c9fce``
       (documents and the bench's list) before the top's sign-off: SIGNOFF PASS at both levels; the
       own flat timing check failed setup in func at SS, -4.3 ps on 12 endpoints from
       ``u_port3/rec_data[1]``, where the partition's view is 8.5 ps short
     - +61.2 (partition); +1.95 (top); -4.3 (flat)
     - 0; 0
     - +3.7 (partition); +3.8 (top); +3.7 (flat)
     - 0
     - 0 (sign-off's DRC and router)
     - 2,738; 5,348
   * - `function-f55bcca <function-f55bcca.rst>`_
     - ``qfm_top``
     - the sign-off command's bench, coverage and mutant checks alone on commit ``f55bcca`` (the three
       mended faults): all three pass; 29 of 30 and 16 of 20 mutants caught, one new survivor (top 25)
     - -
     - -
     - -
     - -
     - -
     - -
   * - `tenth-make-signoff <tenth-make-signoff.rst>`_
     - both
     - ``make signoff SIGNOFF_ARGS=--record`` of commit ``da3a3db`` (the partitions' views derated late
       in the top's repair rounds) at 12 threads on the folder of run ``ninth-make-signoff``: the top
       built again from its repair rounds, every other stage current by content; SIGNOFF PASS at both
       levels and every own check passed, flat setup +1.6 ps
     - +61.2 (partition); +11.9 (top); +1.6 (flat)
     - 0; 0
     - +3.7 (partition); +4.3 (top); +3.7 (flat)
     - 0
     - 0 (sign-off's DRC and router)
     - 2,738; 5,349
