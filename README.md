# Twinflower-QFM

Twinflower-QFM is the four-port QUIC flow monitor of a visibility chip, in ASAP7 at a 1.0 GHz core
clock. Each of four port partitions (`qfm_port`) parses its 100GbE receive tap in the tap's recovered
clock, builds a direction-free key for every QUIC 1-RTT packet and hands a 42-bit record to the core
clock. The top (`qfm_top`) takes the records round-robin into a read-modify-write pipeline over a
four-way hashed table of 1,024 buckets in sixteen SRAMs, and reports round-trip time, square-bit and
loss-bit counts, new flows, evictions and expiries as 64-bit AXI4-Stream events.

<img src="runs/second-make-signoff.png" alt="routed top level" width="240">

The routed top (run `second-make-signoff`): four partitions in the west column, the four SRAM columns of the
table flush with the south edge, and the event FIFO above bank 3.

## Status

The design is **not signed off**. The latest `make signoff` (run `second-make-signoff`, commit
`ae3176e`, eight threads) took both levels to GDS and ran the sign-off command on each; its build
folder kept the partition's stages up to the repair rounds from run `clean-make-signoff`, whose stamps
matched. The partition gave `SIGNOFF PASS qfm_port: 27 passed` (setup +62.0 ps, hold +4.2 ps, hold
buffers 7.60% after the new trim stage). The top failed on one setup path: `SIGNOFF FAIL qfm_top: 27
passed; failed: slack, electrical, record`, with setup -27.5 ps on 55 endpoints behind a buffer that
the repair round cloned 199 um from its driver, the record's setup figure following from it, and
`electrical` failing only because its pending row for the `rst_rx_n` slew no longer fails (the slew
at every pin passes, the partitions' data inputs at their 80 ps limit included). Hold passes at +5.1
ps. The own checks fail on flat setup (-46.8 ps on the same path) and on the skew within the top (85.5
ps against 80, set by the SRAM clock pins' 40 ps lead); insertion (541.1 ps), the skew in every
partition domain in both modes, flat hold, the hold-buffer budgets (partition 7.60%, top 6.84%), the
SLVT share, the four-state check and the scan shift on all chains pass. Every open item is listed in
`signoff/pending`.

Two changes came after that run and have not been through `make signoff`. The func touch-up round
puts repeaters on long wires of paths under the setup margin: run `top-setup-mend` built the top's
touch-up and final stages again on that run's database with it: the final stage read +15.2 ps of
setup and +5.1 ps of hold, sign-off's slack check passed there at +17.3 ps, and flat setup on the
func round's database read +7.9 ps with flat hold passing (the other sign-off checks were not run on it). And the tree stage keeps every SRAM clock pin within 70 ps of the top's
latest register (the tree stage's spread 69.1 ps against 79.4 ps on a copy of that run's placement).
RTL freeze was declared at commit `bbcd6e4`; one change has been made since, at commit `dda6af1` (the
two-cycle register read, for the crossing's setup miss in run `top-second-gds`, with the report in its
message). CI runs coverage.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | partition +62.0 ps; top -27.5 ps on 55 endpoints; flat -46.8 ps on 91 endpoints | `second-make-signoff` |
| rx clock, setup at SS | 402.83 MHz | partition met (+289.7 ps in the final stage report) | `second-make-signoff` |
| hold, both modes at SS, TT and FF | >= 0 | partition +4.2 ps; top +5.1 ps in func and shift; flat +4.2 ps in func, +2.0 ps in shift | `second-make-signoff` |
| throughput into the table | >= 0.6 records a cycle | 0.804 (`records_per_kcycle` 804) | bench `test=workload` |
| cells, partition | 24,000 planned | 13,306 logic cells at synthesis, 16,545 placed | `second-make-signoff` |
| cells, top of its own | 16,000 planned | 24,043 cells at synthesis by sign-off's count, 30,564 in the final layout | `second-make-signoff` |
| SLVT share | <= 35% of cells | partition 3.7%, top 2.6%, block 3.3% | `second-make-signoff` |
| core_clk insertion in a partition | <= 350 ps | 270.4 ps at most (flat, SS) | `second-make-signoff` |
| core_clk insertion through the hierarchy | <= 595 ps | 541.1 ps in func, 540.2 ps in shift (SS) | `second-make-signoff` |
| skew | <= 100 ps across the block, <= 80 ps within a level or port domain | block 85.5 ps in func and 89.7 ps in shift; top 85.5 ps in both; each partition 25.7 ps in its core domain and 26.1 to 26.4 ps in its rx domain (func), 30.4 to 38.9 ps in shift (SS) | `second-make-signoff` |
| hold buffers | <= 8% of cell area in a partition, <= 10% at the top | partition 7.60% (208.0 of 2,737.9 um2); top 6.84% (310.8 of 4,544.4 um2, 192.3 um2 on SRAM inputs) | `second-make-signoff` |
| static IR drop | <= 0.5% in a partition, <= 1.5% at the top | partition 0.191%; top 1.18% (VSS, at the event FIFO SRAM) | `second-make-signoff` |
| DRC, LVS | no class beyond a stock block's | both pass at both levels, and the top's routing check passes | `second-make-signoff` |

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
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the own checks (hours) |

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
| `doc/verification.rst` | the testbench and its runs |
| `doc/test.rst` | scan and the four-state check |
| `doc/signoff.rst` | the project's own checks beside the sign-off command |
| `runs/runs.rst` | the table of runs and a record of each |
