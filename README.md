# Twinflower-QFM

Twinflower-QFM is the four-port QUIC flow monitor of a visibility chip, in ASAP7 at a 1.0 GHz core
clock. Each of four port partitions (`qfm_port`) parses its 100GbE receive tap in the tap's recovered
clock, builds a direction-free key for every QUIC 1-RTT packet and hands a 42-bit record to the core
clock. The top (`qfm_top`) takes the records round-robin into a read-modify-write pipeline over a
four-way hashed table of 1,024 buckets in sixteen SRAMs, and reports round-trip time, square-bit and
loss-bit counts, new flows, evictions and expiries as 64-bit AXI4-Stream events.

<img src="runs/top-place.png" alt="placed top level" width="240">

The placed top (run `top-place`): four partitions in the west column, the four SRAM columns of the
table flush with the south edge, and the event FIFO above bank 3.

## Status

The design is **not signed off**. RTL, testbench, reference model and protocol models are in place,
and the function checks of the sign-off command pass at both levels (bench, coverage, mutants). The
partition has been routed to GDS twice; its second full `signoff run` passes every check but shift
hold at one input (`rec_pop`), the gate simulation of the test-mode capture, and the record (see
`signoff/pending`). The top's clock tree is built but misses its insertion, skew and hold-buffer
targets, and its routing and sign-off are open. RTL freeze has not been declared.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | partition +56.7 ps (sign-off, routed); top -0.7 ps (after its tree) | `port-second-gds`, `top-first-cts` |
| rx clock, setup at SS | 402.83 MHz | partition +435 ps (routed) | `port-second-gds` |
| hold, both modes at SS, TT and FF | >= 0 | partition func met, shift -34.1 ps at `rec_pop` (FF); top -86 ps (FF, after its tree) | `port-second-gds`, `top-first-cts` |
| throughput into the table | >= 0.6 records a cycle | 0.804 (`records_per_kcycle` 804) | bench `test=workload` |
| cells, partition | 24,000 planned | 13,306 logic cells at synthesis, 16,379 placed | `port-second-gds` |
| cells, top of its own | 16,000 planned | 21,532 logic cells at synthesis | `top-place` |
| SLVT share | <= 35% of cells | partition 3.7% (routed), top 2.1% (after its tree) | `port-second-gds`, `top-first-cts` |
| core_clk insertion in a partition | <= 350 ps | 240 ps at most (routed, SS) | `port-second-gds` |
| core_clk insertion through the hierarchy | <= 595 ps | top registers up to 739 ps, partition pins at 332 ps | `top-first-cts` |
| skew | <= 100 ps across the block, <= 80 ps within a level or port domain | partition 47 ps (sign-off); top registers 156 ps | `port-second-gds`, `top-first-cts` |
| hold buffers | <= 8% of cell area in a partition, <= 10% at the top | partition 7.0%, top 13.6% | `port-second-gds`, `top-first-cts` |
| static IR drop | <= 0.5% in a partition, <= 1.5% at the top | partition 0.192%; top not measured | `port-second-gds` |
| DRC, LVS | no class beyond a stock block's | partition clean (stock markers only), LVS passes | `port-second-gds` |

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
