# Twinflower-QFM

Twinflower-QFM is the four-port QUIC flow monitor of a visibility chip, in ASAP7 at a 1.0 GHz core
clock. Each of four port partitions (`qfm_port`) parses its 100GbE receive tap in the tap's recovered
clock, builds a direction-free key for every QUIC 1-RTT packet and hands a 42-bit record to the core
clock. The top (`qfm_top`) takes the records round-robin into a read-modify-write pipeline over a
four-way hashed table of 1,024 buckets in sixteen SRAMs, and reports round-trip time, square-bit and
loss-bit counts, new flows, evictions and expiries as 64-bit AXI4-Stream events.

<img src="runs/top-fourth-eco.png" alt="routed top level" width="240">

The routed top (run `top-fourth-eco`): four partitions in the west column, the four SRAM columns of the
table flush with the south edge, and the event FIFO above bank 3.

## Status

The design is **not signed off**. One clean `make signoff` (run `clean-make-signoff`, commit `ef19f63`,
eight threads, from an empty build folder) rebuilt both levels from their sources to GDS and ran the
sign-off command on each. The partition gave `SIGNOFF PASS qfm_port: 27 passed` (setup +61.9 ps, hold
+4.7 ps). The top failed one check, `electrical`, on one pin: the slew at `u_port2/rst_rx_n` is 281 ps
at SS against the 200 ps limit that the partition's view sets (`SIGNOFF FAIL qfm_top: 29 passed;
failed: electrical`, setup +13.2 ps, hold +5.0 ps). Run `top-fourth-eco`, on the earlier partition, had given `SIGNOFF PASS qfm_top: 29 passed`.
The project's own checks stay open on flat timing (setup -42.8 ps into `u_port3`'s `rec_pop` in run
`clean-make-signoff`, where flat hold passes in both modes), skew, insertion in shift and the
partition's hold buffers. In that run make stopped the own checks after flat timing, so the skew,
insertion and hold-buffer figures below are those of run `top-fourth-eco`; every open item is listed
in `signoff/pending`.

The flow has moved on since that run, and these changes have not yet been through `make signoff`.
The partition's views take setup at the 80 ps input slew that they also set as the data inputs'
limit. The top's tree stage pads its gated subtrees to the free registers' mean and takes the SRAM
leads again, its clock muxes are LVT with a driver at each rx pin, `test_clk` reaches the core mux
without a buffer, and each rx mux's test clock comes from a tap chain timed with its repeaters. Taken
to global route (run `top-fifth-trees`), they bring the southern rx pins 28 and 33 ps after their
core pins at the tree stage (73 and 135 ps before) and the top's latest register in shift to 558 ps.
The partition gains a hold-buffer trim stage after its repair rounds, which takes it to 7.60% (run
`port-hold-trim`). RTL freeze was declared at commit `bbcd6e4`; one change has been made since, at
commit `dda6af1` (the two-cycle register read, for the crossing's setup miss in run `top-second-gds`,
with the report in its message). CI runs coverage.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | partition +61.9 ps; top +14.5 ps (+13.2 ps in the final stage report of `clean-make-signoff`), the crossing +249.7 ps in the final views; flat -35.7 ps at one endpoint into `u_port2` | `clean-make-signoff`, `top-fourth-eco` |
| rx clock, setup at SS | 402.83 MHz | partition met (+231.8 ps in the stage report) | `port-third-gds` |
| hold, both modes at SS, TT and FF | >= 0 | partition +4.2 ps (rebuild +3.9 ps); top +5.0 ps in func, +3.3 ps in shift; flat +3.9 ps in func, -4.9 ps in shift at one endpoint in `u_port3` | `port-third-gds`, `top-fourth-eco` |
| throughput into the table | >= 0.6 records a cycle | 0.804 (`records_per_kcycle` 804) | bench `test=workload` |
| cells, partition | 24,000 planned | 13,306 logic cells at synthesis, 16,666 placed | `port-third-gds` |
| cells, top of its own | 16,000 planned | 24,043 cells at synthesis by sign-off's count, 31,125 in the final layout | `top-fourth-eco` |
| SLVT share | <= 35% of cells | partition 3.6%, top 2.5%, block 3.3% | `port-third-gds`, `top-fourth-eco` |
| core_clk insertion in a partition | <= 350 ps | 264.1 ps at most (flat, SS) | `top-fourth-eco` |
| core_clk insertion through the hierarchy | <= 595 ps | 572.6 ps in func, 600.3 ps in shift (SS) | `top-fourth-eco` |
| skew | <= 100 ps across the block, <= 80 ps within a level or port domain | block and top 113.8 ps, each partition 25.5 ps in its core domain and 27.8 ps in its rx domain (func, SS); in shift 42.1 to 79.2 ps in `u_port0` and `u_port1`, 98.2 and 128.3 ps in `u_port2` and `u_port3` | `top-fourth-eco` |
| hold buffers | <= 8% of cell area in a partition, <= 10% at the top | partition 8.03% (220.9 of 2,750.7 um2 in the final stage report), 7.60% once trimmed; top 8.37% (268.7 um2 of 386.2 on SRAM inputs), 8.2% in the final stage report of `clean-make-signoff` | `clean-make-signoff`, `port-hold-trim`, `top-fourth-eco` |
| static IR drop | <= 0.5% in a partition, <= 1.5% at the top | partition 0.191%; top 1.18% | `port-third-gds`, `top-fourth-eco` |
| DRC, LVS | no class beyond a stock block's | both pass at both levels, and the top's routing check passes | `port-third-gds`, `top-fourth-eco` |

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
