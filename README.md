# Twinflower-QFM

Twinflower-QFM is the four-port QUIC flow monitor of a visibility chip, in ASAP7 at a 1.0 GHz core
clock. Each of four port partitions (`qfm_port`) parses its 100GbE receive tap in the tap's recovered
clock, builds a direction-free key for every QUIC 1-RTT packet and hands a 42-bit record to the core
clock. The top (`qfm_top`) takes the records round-robin into a read-modify-write pipeline over a
four-way hashed table of 1,024 buckets in sixteen SRAMs, and reports round-trip time, square-bit and
loss-bit counts, new flows, evictions and expiries as 64-bit AXI4-Stream events.

<img src="runs/sixth-make-signoff-cells.png" alt="routed top level with its standard cells" width="240"> <img src="runs/sixth-make-signoff-clock-tree.png" alt="clock tree of the routed top" width="240">

The routed top (run `sixth-make-signoff`): four partitions in the west column, the four SRAM columns of the
table flush with the south edge, and the event FIFO above bank 3. On the left the top's own standard
cells by flavour (LVT blue, RVT green, SLVT red), with the partitions and SRAMs as outlines, so that the
fill of each channel shows. On the right the clock nets by domain (core blue, rx green, cfg orange,
test_clk purple), with the SRAM clock pins red, the partition clock pins teal, the clock gates yellow and
the registers grey.

## Status

The latest `make signoff` is run `sixth-make-signoff`: `make signoff SIGNOFF_ARGS=--record` of commit
`af91852` in a new clone with an empty build folder, 12 threads, `signoff/pending` empty, from 03:34
to 08:33 (4 h 59 min). Both levels gave SIGNOFF PASS in the run's own verdict lines:

    SIGNOFF PASS qfm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS qfm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: ended 08:33, 6 passed, 1 failed

The four-state check, the scan shift on all 4 partition chains and all 20 chains of the top, the
views and their read-back, the clock checks (insertion, skew within the top 71.0 ps, across the block
71.0 ps, every partition domain), the hold-buffer budgets (partition 7.60%, top 8.23%), the SLVT share
and the outline pass. Flat timing fails on one path: setup at SS in func is -24.2 ps from `rst_core_n`
to `u_port3`'s core reset synchronizer. The top's sign-off passes that path with 161.0 ps to spare,
because the partition's abstract gives its raw reset pins setup checks that count the partition's own
clock insertion as credit, which the bound's `-ignore_clock_latency` removes in flat timing; the top's
repair therefore never saw the path. The record is `runs/sixth-make-signoff.rst`, and
`runs/signoff.csv` holds the figures that this run's `--record` wrote.

Two changes followed. The partition abstract now writes the raw reset pins' setup values without the
clock latency, as the bound takes them (commit `b20b381`). The next `make signoff` of that commit (run
`seventh-make-signoff`) passed the partition as before, and the top then saw the reset path into
`u_port3` at -51.4 ps and stopped at its gate before detailed routing. That path's input delay
counted from `core_clk`'s mean arrival at the top's registers (589 ps), although the bound is meant to
count from the pin, as the `rst_rx*_n` paths already did. Commit `a10afd7` sets the raw resets' input
delay at the clock's ideal edge; on run `seventh-make-signoff`'s global-route database the path then
reads +537.6 ps. No `make signoff` of these changes has finished, so the design is not yet signed off
from one run, and the figures below are still those of run `sixth-make-signoff`.

The clean run took 4 h 59 min on 15 cores at 2.45 GHz, within the aim of about five hours. On the
earlier machine's 2.0 GHz cores each stage took about twice as long, and no clean run fitted in eight
hours there (run `fifth-make-signoff`).

Release 1.0 is not declared: `make release` has not run on a layout whose own checks all pass. The
partition's release bars passed on this run's layout (`SIGNOFF PASS qfm_port: 28 passed`, with the
record compared); the top's have not run.

RTL freeze was declared at commit `bbcd6e4`; one change has been made since, at commit `dda6af1` (the
two-cycle register read, for the crossing's setup miss in run `top-second-gds`, with the report in its
message). CI runs coverage.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | partition +61.2 ps; top +11.1 ps; flat -24.2 ps (one path, from `rst_core_n` into `u_port3`; missed) | `sixth-make-signoff` |
| rx clock, setup at SS | 402.83 MHz | partition +250.0 ps, top +1,037.5 ps (sign-off's rx_clk path groups at SS in func) | `sixth-make-signoff` |
| hold, both modes at SS, TT and FF | >= 0 | partition +4.0 ps; top +4.2 ps in func and shift; flat +4.0 ps in func and +3.1 ps in shift | `sixth-make-signoff` |
| throughput into the table | >= 0.6 records a cycle | 0.804 (`records_per_kcycle` 804) | bench `test=workload` |
| cells, partition | 24,000 estimated; 13,306 mapped and 16,545 placed in the corrected plan | 13,306 logic cells at synthesis, 16,544 placed | `sixth-make-signoff` |
| cells, top of its own | 16,000 estimated; 22,415 mapped and 30,605 placed in the corrected plan | 22,415 logic cells at synthesis (24,043 with buffers and ties, sign-off's count), 31,297 placed | `sixth-make-signoff` |
| SLVT share | <= 35% of cells | partition 3.7%, top 2.5%, block 3.3% | `sixth-make-signoff` |
| core_clk insertion in a partition | <= 350 ps | 270.8 ps at most (flat, SS) | `sixth-make-signoff` |
| core_clk insertion through the hierarchy | <= 595 ps | 550.5 ps in func, 549.5 ps in shift (SS) | `sixth-make-signoff` |
| skew | <= 100 ps across the block, <= 80 ps within a level or port domain | block 71.0 ps in both modes; top 71.0 ps in both, with no SRAM clock trim needed; each partition 25.8 ps in its core domain and 25.3 to 25.7 ps in its rx domain in func, 28.7 to 41.6 ps in shift | `sixth-make-signoff` |
| hold buffers | <= 8% of cell area in a partition, <= 10% at the top | partition 7.60% (208.0 of 2,737.9 um2); top 8.23% (379.6 of 4,613.9 um2, 250.8 um2 on SRAM inputs) | `sixth-make-signoff` |
| static IR drop | <= 0.5% in a partition, <= 1.5% at the top | partition 0.193%; top 1.18% (8.28 mV) | `sixth-make-signoff` |
| DRC, LVS | no class beyond a stock block's | both pass at both levels, and the top's routing check passes | `sixth-make-signoff` |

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
