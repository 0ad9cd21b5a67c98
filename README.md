# Twinflower-QFM

Twinflower-QFM is the four-port QUIC flow monitor of a visibility chip, in ASAP7 at a 1.0 GHz core
clock. Each of four port partitions (`qfm_port`) parses its 100GbE receive tap in the tap's recovered
clock, builds a direction-free key for every QUIC 1-RTT packet and hands a 42-bit record to the core
clock. The top (`qfm_top`) takes the records round-robin into a read-modify-write pipeline over a
four-way hashed table of 1,024 buckets in sixteen SRAMs, and reports round-trip time, square-bit and
loss-bit counts, new flows, evictions and expiries as 64-bit AXI4-Stream events.

<img src="runs/third-make-signoff-cells.png" alt="routed top level with its standard cells" width="240"> <img src="runs/third-make-signoff-clock-tree.png" alt="clock tree of the routed top" width="240">

The routed top (run `third-make-signoff`): four partitions in the west column, the four SRAM columns of the
table flush with the south edge, and the event FIFO above bank 3. On the left the top's own standard
cells by flavour (LVT blue, RVT green, SLVT red), with the partitions and SRAMs as outlines, so that the
fill of each channel shows. On the right the clock nets by domain (core blue, rx green, cfg orange,
test_clk purple), with the SRAM clock pins red, the partition clock pins teal, the clock gates yellow and
the registers grey.

## Status

Both levels give SIGNOFF PASS. The latest `make signoff` (run `third-make-signoff`, commit `dc3877e`, eight threads)
took both levels to GDS and ran the sign-off command on each. Its build folder kept every partition
stage and the top's stages up to placement, whose stamps matched; the top was built again from its
clock trees on, with the touch-up round's setup mend and the floor on the SRAM clock pins. The
partition gave `SIGNOFF PASS qfm_port: 27 passed` (setup +62.0 ps, hold +4.2 ps). At the top every
item of every check passed (setup +17.4 ps, hold +5.1 ps, IR 1.18%, no DRC or router violation), and
the run's verdict was `SIGNOFF FAIL qfm_top: 28 passed; failed: slack, record` only because
`signoff/pending` still held the two rows of the earlier setup miss, under which nothing failed. With
the rows removed, the command ran again on the same top database and gave `SIGNOFF PASS qfm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults` (run `third-make-signoff`). The own checks pass except the skew within the top, 80.2 ps against 80 (listed in `signoff/pending`): flat timing (setup +12.2 ps, hold +4.2 ps in both modes), insertion (541.9 ps), the skew across the block and in every partition domain, the hold-buffer budgets (partition 7.60%, top 6.92%), the SLVT share, the four-state check and the scan shift on all chains pass.

After that run, the final stage trims the routed SRAM clock pins: an SRAM pin more than 76 ps before
the top's latest register gets the slower flavour of its last repeater, which moves no wire. On the
run's database it swapped one buffer and took the own skew within the top from 80.1 to 77.8 ps (run
`top-sram-trim`, own checks and part of the sign-off command only; not yet through `make signoff`).

Since then the flow has changed for the next `make signoff`, which has not been run yet:

- The tree stage holds every SRAM clock pin within 58 ps of the top's latest register (was 70), from
  the error of its estimate in three routed runs. Routed, the skew within the top's sinks came to 71.2
  ps (run `top-merged-eco`, detailed route; it read 80.3 ps there in run `third-make-signoff`).
- `make signoff` runs its steps side by side and builds the hand-off views (`make views`), and a top
  touch-up round routes only below 2 ps of slack, on a slew miss or on router markers.
- A top repair round routes once for both modes. Run `fourth-make-signoff` (commits `caf2814` to
  `872477d`) routed the whole top again in that round with no marker left, but the new global route
  moved every wire and took setup at SS from +18.4 to -27.1 ps, and the touch-up round's repeaters
  gained nothing (-12.1 ps). Since commit `74d74fb` the routing session keeps every net's guides and
  routes globally only the nets that changed, and since commit `f2e1380` the touch-up round sizes the
  cells of paths still under the setup margin (-12.1 to +15.1 ps with five cells on that run's
  database, func session only). Neither has been through a detailed route yet. In that run the
  partition gave `SIGNOFF PASS qfm_port: 27 passed` and its release bars passed; the machine was then
  replaced with the top in its final stage, and the build was lost.
- Run `fifth-make-signoff` (commit `c9667e5`, eight threads, empty folder, a machine with 2.0 GHz
  cores) gave `SIGNOFF PASS qfm_port: 27 passed` (setup +62.0 ps, hold +4.8 ps) but was stopped with
  the top in its detailed route: the partition alone took 3 h 6 min and the top's stages twice their
  earlier time or more, so the whole run would have taken eight to nine hours. Since then the
  partition's repair round routes once for both modes (80 to 57 min on that run's partition, which
  then gave `SIGNOFF PASS qfm_port: 28 passed`, hold +4.2 ps), and `make signoff` runs the layout on 12 threads.
- The partition's abstract now gives its reset pins their slow-input setup values (16.4 ps later at
  SS), which the views' read-back found, so the top is built again from its floorplan.

The design is therefore not signed off from one `make signoff` yet, and the skew within the top stays
in `signoff/pending` until a run of it passes.

RTL freeze was declared at commit `bbcd6e4`; one change has been made since, at commit `dda6af1` (the
two-cycle register read, for the crossing's setup miss in run `top-second-gds`, with the report in its
message). CI runs coverage.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | partition +62.0 ps; top +17.4 ps; flat +12.2 ps | `third-make-signoff` |
| rx clock, setup at SS | 402.83 MHz | partition +283.7 ps, top +1,057.5 ps (sign-off's rx_clk path group at SS in func) | `third-make-signoff` |
| hold, both modes at SS, TT and FF | >= 0 | partition +4.2 ps; top +5.1 ps in func and shift; flat +4.2 ps in both modes | `third-make-signoff` |
| throughput into the table | >= 0.6 records a cycle | 0.804 (`records_per_kcycle` 804) | bench `test=workload` |
| cells, partition | 24,000 estimated; 13,306 mapped and 16,545 placed in the corrected plan | 13,306 logic cells at synthesis, 16,545 placed | `third-make-signoff` |
| cells, top of its own | 16,000 estimated; 22,415 mapped and 30,605 placed in the corrected plan | 22,415 logic cells at synthesis (24,043 with buffers and ties, sign-off's count), 30,605 placed | `third-make-signoff` |
| SLVT share | <= 35% of cells | partition 3.7%, top 2.7%, block 3.4% | `third-make-signoff` |
| core_clk insertion in a partition | <= 350 ps | 280.6 ps at most (flat, SS) | `third-make-signoff` |
| core_clk insertion through the hierarchy | <= 595 ps | 541.9 ps in func, 541.0 ps in shift (SS) | `third-make-signoff` |
| skew | <= 100 ps across the block, <= 80 ps within a level or port domain | block 84.7 ps in both modes; top 80.2 ps in both (77.8 ps with the SRAM clock trim, run `top-sram-trim`); each partition 25.7 ps in its core domain and 26.1 to 26.4 ps in its rx domain in func, 27.7 to 44.6 ps in shift | `third-make-signoff` |
| hold buffers | <= 8% of cell area in a partition, <= 10% at the top | partition 7.60% (208.0 of 2,737.9 um2); top 6.92% (314.8 of 4,548.5 um2, 197.3 um2 on SRAM inputs) | `third-make-signoff` |
| static IR drop | <= 0.5% in a partition, <= 1.5% at the top | partition 0.191%; top 1.18% (8.3 mV) | `third-make-signoff` |
| DRC, LVS | no class beyond a stock block's | both pass at both levels, and the top's routing check passes | `third-make-signoff` |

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
