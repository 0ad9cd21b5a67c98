# Twinflower-QFM

Twinflower-QFM is the four-port QUIC flow monitor of a visibility chip, in ASAP7 at a 1.0 GHz core
clock. Each of four port partitions (`qfm_port`) parses its 100GbE receive tap in the tap's recovered
clock, builds a direction-free key for every QUIC 1-RTT packet and hands a 42-bit record to the core
clock. The top (`qfm_top`) takes the records round-robin into a read-modify-write pipeline over a
four-way hashed table of 1,024 buckets in sixteen SRAMs, and reports round-trip time, square-bit and
loss-bit counts, new flows, evictions and expiries as 64-bit AXI4-Stream events.

<img src="runs/tenth-make-signoff-cells.png" alt="routed top level with its standard cells" width="240"> <img src="runs/tenth-make-signoff-clock-tree.png" alt="clock tree of the routed top" width="240">

The routed top (run `tenth-make-signoff`): four partitions in the west column, the four SRAM columns of the
table flush with the south edge, and the event FIFO above bank 3. On the left the top's own standard
cells by flavour (LVT blue, RVT green, SLVT red), with the partitions and SRAMs as outlines, so that the
fill of each channel shows. On the right the clock nets by domain (core blue, rx green, cfg orange,
test_clk purple), with the SRAM clock pins red, the partition clock pins teal, the clock gates yellow and
the registers grey.

## Status

Release 1.0 (commit `fa8af7e`, below) is the released design. Since then three faults of the
top's RTL, each seen at the block's ports with legal input, have been mended (commits `25d5b19` and
`bdbc2b8`; specification, Arbiter, Pipeline, Aging and clear and Register crossing, and interface,
Drops in a port, Aging and Resets):
a record dropped in a port now marks every row of the table, and a row's next operation restarts
its square counts, however many drops fell between; the aging tick reads both cycles of `tod`
through one select, so a write of `AGE_TICK` makes no tick; and `reg_ack` is 0 through a core
reset, with a request still held carried out after the release. The partition's RTL, flow and
constraints did not change.

On the current RTL, run `tenth-make-signoff` (`make signoff SIGNOFF_ARGS=--record` of commit
`da3a3db`, 12 threads, 2.0 GHz cores) gave SIGNOFF PASS at both levels and passed every own check:

    SIGNOFF PASS qfm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS qfm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: ended 01:35, 7 passed, 0 failed

It ran on the build folder of run `ninth-make-signoff` (commit `bdbc2b8`, built from an empty folder).
The stamps hash stage inputs by content, so only the top's stages from its repair rounds on were built
again: they read the partitions' views derated late by a further 3% (commit `c9795b6`), because in
run `ninth-make-signoff` flat timing found setup at -4.3 ps on paths from `u_port3/rec_data[1]` that
the view had met. Flat setup in func at SS is now +1.6 ps. The figures in the targets table below
are from run `tenth-make-signoff`; release 1.0's are in its record. The sign-off command's bench,
coverage and mutant checks also pass alone on commit `f55bcca` (run `function-f55bcca`). The release
bars (`make release`) have not been run on this layout, so commit `da3a3db` (and the commits after
it, which change only documents and run records) is signed off but not released.

The clean run of release 1.0 took 4 h 27 min on 2.45 GHz cores. On this machine's 2.0 GHz cores the
top's sign-off step alone took 1 h 57 min in run `ninth-make-signoff` and 1 h 42 min in run
`tenth-make-signoff`, and the stage times of run `ninth-make-signoff` add up to about 9 h 30 min for a
whole `make signoff` from an empty folder.

## Release 1.0

Release 1.0 is commit `fa8af7e`. A clean checkout of it, built from an empty folder by
`make signoff SIGNOFF_ARGS=--record` with the views (run `eighth-make-signoff`), gave SIGNOFF PASS at
both levels and passed every own check, and `make release` then ran the release bars of both levels
on that layout against the figures that the run recorded (run `release-1.0`):

    SIGNOFF PASS qfm_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS qfm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    release: 19:53 to 21:09

Release 1.0 holds the three faults above; the commits after `fa8af7e` that change what the flow
builds are `25d5b19` and `bdbc2b8` (RTL, the top's SDC and sign-off configuration), `f55bcca`
(the bench's list) and `c9795b6` (the late derate of the partitions' views in the top's repair
rounds). The layout on the mended RTL is built anew by `make signoff`, not patched from release 1.0's: no ECO script or metal patch of an earlier layout is kept outside the build, and every
script under `flow/` is called by a stage or target of the makefiles.

Closed: every requirement's target in the table below, measured on run `tenth-make-signoff`;
`signoff/pending` has no row, so sign-off leaves nothing open at either level. Open, as estimates
rather than misses (integration notes, Estimates and open items): the SRAMs have typical Liberty
views only, so every figure through an SRAM rests on the 10% derate that covers them, the SRAMs'
power and the IR drop built on it included. Sign-off's DRC deck ran on a sample of windows (219
of the top's 1,092 and 36 of the partition's 50), and LVS is sign-off's trace through the metal to
the cells' pins, since the kit has no LVS deck.

What a user takes (built by `make views` or `make signoff` under `build/views`, not committed):

| view | `qfm_top` (what the chip takes) | `qfm_port` (the partition abstract) |
|---|---|---|
| GDS | `qfm_top.gds`, the partitions merged in | `qfm_port.gds` |
| LEF | `qfm_top.lef`: pins with layers, obstructions, supply pins | `qfm_port.lef`, the abstract that the top is built on |
| Liberty | `qfm_top_SS.lib`, `_TT.lib`, `_FF.lib`, one corner a session | the same for `qfm_port` |
| netlist | `qfm_top.v` (final) and `qfm_top_logical.v` (no physical-only cells) | the same for `qfm_port` |
| SPEF | `qfm_top.spef`, the one extraction that sign-off uses at every corner | `qfm_port.spef` |
| SDC | `qfm_top_func.sdc`, `qfm_top_shift.sdc`, standing alone with plain numbers | the same for `qfm_port` |

Each view is read back by `make views` (pins of LEF and GDS against the netlist ports, each Liberty
in `sta` against the final layout at its corner), and the integration notes (`doc/integration.rst`)
give the outline, pins, supply, clocks, resets, scan, port budgets, power and IR drop for the chip.

RTL freeze was declared at commit `bbcd6e4`. Changes made since: commit `dda6af1` (the two-cycle
register read, for the crossing's setup miss in run `top-second-gds`, with the report in its
message), and after release 1.0 commits `25d5b19` and `bdbc2b8` (the three faults of Status, each with
a bench run that fails on the old RTL). CI runs coverage.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | partition +61.2 ps; top +11.9 ps; flat +1.6 ps | `tenth-make-signoff` |
| rx clock, setup at SS | 402.83 MHz | partition +289.2 ps, top +1,059.1 ps (sign-off's rx_clk path groups at SS in func) | `tenth-make-signoff` |
| hold, both modes at SS, TT and FF | >= 0 | partition +3.7 ps; top +4.3 ps in func and shift; flat +3.7 ps in func and shift | `tenth-make-signoff` |
| throughput into the table | >= 0.6 records a cycle | 0.804 (`records_per_kcycle` 804) | bench `test=workload` |
| cells, partition | 24,000 estimated; 13,306 mapped and 16,545 placed in the corrected plan | 13,306 logic cells, 16,545 placed | `tenth-make-signoff` |
| cells, top of its own | 16,000 estimated; 22,415 mapped and 30,605 placed in the corrected plan | 26,478 logic cells (29,882 at synthesis with buffers and ties, sign-off's counts), 35,591 placed; the rows' drop marks added 1,024 flops after the plan | `tenth-make-signoff` |
| SLVT share | <= 35% of cells | partition 3.7%, top 2.4%, block 3.2% | `tenth-make-signoff` |
| core_clk insertion in a partition | <= 350 ps | 256.4 ps at most (flat, SS) | `tenth-make-signoff` |
| core_clk insertion through the hierarchy | <= 595 ps | 522.1 ps in func, 520.7 ps in shift (SS) | `tenth-make-signoff` |
| skew | <= 100 ps across the block, <= 80 ps within a level or port domain | block 73.7 ps in func, 90.3 ps in shift; top 71.3 ps in both, with no SRAM clock trim needed; each partition 25.6 ps in its core domain and 27.4 to 27.7 ps in its rx domain in func, 32.4 to 47.0 ps in shift | `tenth-make-signoff` |
| hold buffers | <= 8% of cell area in a partition, <= 10% at the top | partition 7.60% (208.0 of 2,737.9 um2); top 7.58% (405.6 of 5,348.5 um2, 282.7 um2 on SRAM inputs) | `tenth-make-signoff` |
| static IR drop | <= 0.5% in a partition, <= 1.5% at the top | partition 0.191%; top 1.18% (8.28 mV) | `tenth-make-signoff` |
| DRC, LVS | no class beyond a stock block's | both pass at both levels, and the top's routing check passes | `tenth-make-signoff` |

The outlines at freeze are 47.520 x 92.880 um for the partition and 254.772 x 411.480 um for the top
(run `top-first-gds`); the later passes keep them.

## Running it

The landing check is `make ci` (what `.ci/run` calls). It runs the sign-off command's function checks
on the RTL, takes the partition through placement with its stage checks, holds the placed partition to
the floorplan and scan targets, shows each of the project's own checks failing on a bad input, and runs
`signoff run --early` on both levels. It closes with a line `ci: N passed, N failed`.

| command | what it does |
|---|---|
| `make ci` | the landing check |
| `make port`, `make top` | each level through placement (`build/qfm_port`, `build/qfm_top`) |
| `make model` | the Murphi models of the crossings and the pipeline (installs `rumur`) |
| `make sim-four-state`, `make sim-scan` | the four-state reset check and the scan shift check |
| `make signoff-own` | flat timing, clock insertion and skew, hold-buffer area, SLVT share |
| `make integration-report REPORT_RUN=...`, `make integration-tables` | the measured figures of the integration notes from a sign-off run, and their tables |
| `make clock-plan-top CLOCK_PLAN_STAGE=...` | the top's clock arrivals at registers, gated groups, SRAM and partition clock pins for one stage |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command, the views and the own checks (hours) |
| `make release` | the sign-off command's release bars on both levels (`signoff run --release`, each in its own folder), after a `make signoff SIGNOFF_ARGS=--record` of the same commit (about 1.5 h) |
| `make views`, `make views-faults` | the hand-off views of both levels under `build/views`, each read back, and each read-back check failing once on a damaged view |
| `make sim-monitors`, `make sim-counter-wrap` | the bench with monitors inside the design (in CI), and the counter run past bit 29 (50 minutes, outside CI) |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS signs a level off. Our own scripts in `tests/` cover only the targets it does not measure
(see `doc/signoff.rst`). The flow uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) for layout pictures, and `rumur` for the
models, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Documents

| document | content |
|---|---|
| `doc/spec.rst` | the specification: structure, pipeline, clocks, resets, floorplan and budgets |
| `doc/interface.rst` | what is seen at the ports and registers, complete enough to verify from |
| `doc/design_review.rst` | the review findings with their fixes and covering tests |
| `doc/floorplan.rst` | the top's floorplan with its sizes derived |
| `doc/integration.rst` | integration notes for the chip team: outline, pins, supply, clocks, resets, scan, port budgets, power, hold buffers |
| `doc/verification.rst` | the testbench and its runs |
| `doc/test.rst` | scan and the four-state check |
| `doc/signoff.rst` | the project's own checks beside the sign-off command |
| `runs/runs.rst` | the table of runs and a record of each |
