Top floorplan
=============

The top is a column of four port partitions in the west and four columns of table SRAMs standing on
the south edge, with the top's own logic in the channels between them. Data flows west to east. Tap
streams enter at the west edge, cross a thin strip of input buffers into the partitions, leave each
partition on its east edge into the arbiter, and go through the banks and the pipeline to the event
FIFO beside the east edge. The floorplan script (``flow/top/floorplan.tcl``) finds every macro by
query, takes the partition's size from its abstract and derives the rest, so the figures below move
with the partition and the netlist. They are from the abstract of the first placed partition
(47.520 by 92.880 um) and the first top netlist (23,131 cells).

Sizes
-----

The partition column sets the core height. With four partitions of height 92.88 um and three
channels of 11.88 um (44 rows, under the 12 um limit), the column is

    4 x 92.88 + 3 x 11.88 = 407.16 um,

which is a whole number of 0.27 um rows (1,508). The SRAM side needs less: four 84 um SRAMs one
1.08 um halo apart, a 10.8 um gap and the 33.6 um event FIFO SRAM make 383.6 um, which leaves 23.5 um
above the FIFO SRAM for the clock and reset logic under the north pins. The SRAMs of a column are not
stacked flush, because the ``read_data[0]`` pin at the foot of each one then breaks M4 spacing against
the SRAM below it (12 router markers in the top's first route).

The event FIFO SRAM is narrower than the 10.8 um pitch of the M7 straps. With its east edge flush with
bank 3, the nearest VDD strap passed just outside it, and its supply reached M7 sideways through M6, so
its static drop was 3.26% against about 0.8% at the table SRAMs (``top-first-gds``). Only one M5 strap
of each supply met its M4 pins, so the current of its 8.5 mW ran along one thin strap to the next M6
strap. The grid now gives it M5 straps of its own at a 1.08 um pitch, the core's M6 straps are twice as
dense as the partitions', and the SRAM is moved west so that its middle lies under a pair of M7 straps,
6.7 um west of bank 3's east edge and under a VDD bump. The grid script stops if any SRAM has no M7
strap of either supply across it. On the placed database of the previous run, OpenROAD's own solver
gave the event FIFO SRAM 3.25% of drop with the old grid and 1.01% (VDD) and 1.12% (VSS) with these
changes, with the same bump points and SRAM power as the sign-off run. The sign-off of the second pass
read 1.16% at worst, in the pipeline column (``top-second-gds``).

The width is the sum of the columns, west to east:

.. list-table::
   :header-rows: 1

   * - column
     - width (um)
     - holds
   * - west strip
     - 6.0
     - input buffers of the tap streams and the four rx clock muxes
   * - partitions
     - 47.52
     - ``u_port0`` to ``u_port3``, north to south
   * - arbiter channel
     - 20.0
     - ``qfm_arbiter`` and the partitions' record and counter nets
   * - bank 0
     - 16.72
     - four ``fakeram_256x128``, mirrored, pins east
   * - logic channel A
     - 30.0
     - input flops of banks 0 and 1, their hold buffers, the D registers
   * - bank 1
     - 16.72
     - pins west
   * - pipeline
     - 30.0
     - stages C and U
   * - bank 2
     - 16.72
     - mirrored, pins east
   * - logic channel B
     - 30.0
     - input flops of banks 2 and 3, their hold buffers, the D registers
   * - bank 3
     - 16.72
     - pins west, with the event FIFO SRAM above it
   * - events
     - 20.0
     - staging queue, output register, ``tod`` inputs

This adds up to 250.40 um, rounded up to whole 0.054 um sites as 250.452 um. The pipeline column
is the one that grows with the netlist. The script widens it when the top's cell area at 35%
starting utilization exceeds the free area. The first netlist needs 3,213 / 0.35 = 9,180 um2
against 61,567 um2 free, so the pipeline keeps its 30 um minimum, which is set by routing between
the two bank pairs. A margin of 2.16 um on every side gives the die. The outline has not moved since.
The final top of run ``third-make-signoff`` has 4,548.5 um2 of cells, which at 35% still need only
12,996 um2, and the locked limits now hold the top's die to at most 104,834 um2 and the partition's
(47.520 by 92.880 um) to at most 4,414 um2.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 254.772 x 411.480 um
   * - core
     - 250.452 x 407.160 um (101,974 um2)
   * - partition
     - 47.520 x 92.880 um, four in a column, 11.856 to 11.904 um apart after pin alignment
   * - table SRAM column
     - 16.72 x 339.24 um, four SRAMs 1.08 um apart, flush with the core's south edge
   * - event FIFO SRAM
     - 8.36 x 33.6 um, 10.8 um above bank 3's column, centred under a VSS and VDD pair of M7 straps
   * - macro area
     - 40,407 um2, 39.6% of the core
   * - top cell area
     - 3,213 um2 from synthesis, 5.2% of the area left by the macros

The top is therefore set by its macros, not by its own logic. Its cells fill about a twentieth of the
free rows, which leaves room for the clock tree, the SRAM input hold buffers and repair, and keeps the
channels at the SRAM pins open for routing.

Macros
------

Partitions and SRAMs are placed with ``place_macro``, which puts each one, mirrored or not, on the
routing tracks, and they are then fixed.

.. list-table::
   :header-rows: 1

   * - instance
     - lower left (um)
     - orientation
     - reason
   * - ``u_port0``, ``u_port1``
     - (8.160, 316.440), (8.160, 211.704)
     - MX
     - the abstract has ``core_clk`` at the north end of its east edge, so the northern pair is
       flipped to bring it to the end nearest the column's middle
   * - ``u_port2``, ``u_port3``
     - (8.160, 106.944), (8.160, 2.160)
     - R0
     -
   * - bank 0 and bank 2 SRAMs
     - x = 75.680 and 169.120, y = 2.16 + 84 x way
     - MY
     - pins face logic channel A or B
   * - bank 1 and bank 3 SRAMs
     - x = 122.400 and 215.840, y = 2.16 + 84 x way
     - R0
     - pins face logic channel A or B
   * - ``u_events.u_sram.u_macro``
     - (224.200, 348.960)
     - R0
     - pins face the write side in the west

Way 0 of each bank is at the south edge. The script reads the bank and way from each SRAM
instance's name and stops if it does not find exactly sixteen table SRAMs in four banks and one FIFO
SRAM.

Rows are cut 1.08 um around every macro, which is the halo. Soft placement blockages cover the three
channels between partitions, so that global placement leaves them to buffers and the nets that reach
the partitions' north and south pins. Taps are placed every 25 um in each row and as end caps, which
keeps every cell within the kit's 30 um. The 4.9 um rows of the west strip beside each partition are
tapped by their end caps. The script checks that every row segment holds a tap and adds one where a
segment has none.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span (um)
     - mean pitch (um)
   * - west, beside each partition
     - 4 x 292: ``rxN_tdata``, ``rxN_tkeep``, ``rxN_tvalid``, ``rxN_tlast``, ``rxN_tuser``,
       ``rx_clkN``
     - M4
     - 90.9 each
     - 0.311
   * - north, over the partition column
     - 47: ``scan_*``, ``test_mode``, ``rst_core_n``, ``rst_rx0_n`` to ``rst_rx3_n``
     - M5
     - 66.5
     - 1.42
   * - north, over banks 0 and 1
     - 85: ``reg_*``, ``cfg_clk``, ``rst_cfg_n``
     - M5
     - 70.4
     - 0.83
   * - north, over the pipeline
     - 2: ``core_clk``, ``test_clk``
     - M5
     - 12.0
     -
   * - east, beside the FIFO SRAM
     - 67: ``ev_*``
     - M4
     - 33.6
     - 0.50
   * - east, below it
     - 48: ``tod``
     - M4
     - 176.8
     - 3.68
   * - south
     - 0
     -
     -
     -

Pins are kept two tracks apart, which is 0.096 um on both M4 and M5. The densest span, the west edge
beside a partition, uses a third of its slots, so each tap stream can run straight to its partition.
The script stops if a port matches none of these groups.

Power grid
----------

The top's grid continues the partitions' M5 and M6 straps and adds a mesh on M7 to M9 that the bumps
feed (``flow/top/pdn.tcl``).

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - VDD to VSS spacing (um)
     - pitch of a pair (um)
   * - M1, M2
     - horizontal
     - 0.018
     - rails
     - 0.54
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 4.32
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 8.64
   * - M7
     - vertical
     - 0.544
     - 0.544
     - 10.8
   * - M8
     - horizontal
     - 1.6
     - 1.6
     - 10.0
   * - M9
     - vertical
     - 1.6
     - 1.6
     - 10.0

The partitions block M1 to M6, so the top's rails and M5 and M6 straps stop at their halo. Each
partition brings its own M5 and M6 grid with M6 straps every 5.4 um as its supply pins, and the top's
M7 straps cross them, about four of each net over a partition, with vias at every crossing. The table
SRAMs have their supplies on M4 across the whole macro, and the top's M5 straps, four of each net
over an SRAM, land on them. Vias above M6 get a cut pitch of 0.078 um (V6, V7) and 0.114 um (V8),
because pdngen's default arrays break the cut spacing there.

Bumps stand on a 50 um grid for each supply, VDD and VSS offset by 25 um in both directions, with the
array centred on the die, which gives 40 bumps of each. A bump's 16 um pad covers two M9 straps of its
net, and each strap under a pad is a source point at the pad's centre. ``pdn.tcl`` writes the points
as ``power.sources`` entries to ``build/qfm_top/reports/3_pdn/power_sources.toml``.

IR drop estimate
~~~~~~~~~~~~~~~~

The top's share of the static drop is 1.5% of the supply, 10.5 mV at the typical 0.70 V, on each of
VDD and VSS. The estimate below is ours and rests on typical power with a default activity of 0.1, so
it is a guide until sign-off's own analysis runs on the routed top.

Power. A placed partition draws 14.3 mW at TT before its clock tree, which we round up to 20 mW with
the tree, 4.5 W/mm2 over its 4,414 um2. The top's own logic is taken at 25 mW by the same ratio of
cells, and the seventeen SRAMs at 3 mW each, so the block draws about 80 + 25 + 51 = 156 mW, or
1.5 W/mm2 on average over the die.

Spreading from a bump. The M8 and M9 straps of one net are 1.6 um wide every 10 um, at about
0.36 ohm a square, so the mesh behaves as a sheet of 0.36 x 10 / 1.6 = 2.25 ohm a square for each
net. A bump feeds a 50 um cell, whose equivalent radius is 28 um, through points spread over an 8 um
radius, and the drop at the cell's edge is about

    I / (2 pi) x 2.25 x (ln(28 / 8) - 1/2) = 0.27 ohm x I.

Over a partition the current density is 4.5 / 0.70 = 6.5 A/mm2, so a bump cell carries 16 mA and
drops 4.4 mV. The straps below the mesh add little, because each one collects current only over
half its pitch before it meets the layer above. Over a partition only the top's M7 is in the path
(0.6 mV), and elsewhere M7, M6, M5 and the rails add 0.9 mV together.

.. list-table::
   :header-rows: 1

   * - region
     - current a bump
     - estimated drop
     - of 0.70 V
   * - over a partition (the top's grid only)
     - 16 mA
     - 5.0 mV
     - 0.71%
   * - over the SRAMs and the top's logic
     - 5.3 mA
     - 2.3 mV
     - 0.33%

Both are inside the 1.5%, and the partition's own 0.5% comes on top of the first.

Partition abstract
------------------

The top places the partition from an abstract of the placed partition (``flow/top/abstract.tcl``,
``make abstract-port``). The LEF comes from ``write_abstract_lef`` with every layer that the partition
uses blocked whole. The Liberty views come from ``write_timing_model``, one corner a session (SS, TT,
FF), from the partition's functional SDC without its driving cell, because a driving cell on the
clock port is counted into every arc and a second corner in the session leaks its clock-to-output
into the first. The partition has no clock tree yet, so its arcs assume ideal clocks, and every top
figure that passes through a partition is an estimate until the abstract is written from the routed
partition.

The views' setup and hold values are scalars, taken at one input slew, and ``write_timing_model``
gives the pins no slew limit. The top then neither repaired nor checked the wires into a partition:
in run ``top-second-gds`` 46 partition inputs reached more than 320 ps, up to 751 ps at
``u_port3/scan_in[2]``, where the long configuration and scan nets cross the die, and only flat timing
showed it (func setup -83.8 ps at SS from ``scan_in[15]`` into ``u_port3``). A limit of 200 ps on every
signal input closed that, but in run ``top-fourth-eco`` the top still met setup into
``u_port2/rec_pop`` by 14.5 ps on the view while flat timing missed it by 35.7 ps. The top's wire
reached the pin at 109 ps, and the partition's first buffer then took 86 ps at SS against the 22 to 29
ps it takes at an ideal slew.

The script therefore writes each corner's view twice in its session. The first, at an ideal input slew,
gives every value but the setup and recovery checks, since an ideal slew gives the largest hold value.
The second has every data input at 80 ps, and its setup and recovery values replace those of the first
(``rec_pop`` at SS, on the partition that run ``top-fourth-eco`` used: -93.9 ps at an ideal slew,
-69.0 ps at 80 ps). Each data input then gets a
``max_transition`` of 80 ps, which the top's ``repair_design`` and sign-off's slew check hold, and the
clock inputs keep 200 ps, since their slew is the tree's.

The raw resets ``rst_core_n`` and ``rst_rx_n`` are the exception to the setup values. The top bounds
each raw reset from its own port to the partitions' reset pins with ``set_max_delay
-ignore_clock_latency``, and flat timing bounds the same path through to the partition's
synchronizers. ``write_timing_model`` takes a reset pin's setup value against the partition's clock
pin, so it counts the partition's own clock insertion (about 180 ps at SS) as credit that the bound
does not give. In run ``sixth-make-signoff`` the top met the bound into ``u_port3/rst_core_n`` by
161.0 ps while flat timing missed it by 24.2 ps. The script therefore writes each raw reset pin's
value as the delay from the pin to each of its checks plus that check's margin, without the clock
latency or the SDC's derates, at the 80 ps input slew, and it stops if a named reset reaches a check
outside a max delay bound. On that run's layout the new view made the same top read -44.8 ps into
``u_port3/rst_core_n`` (the flow's parasitics at SS), where it read +151.5 ps on the old view; the
top is then 20.6 ps more pessimistic than flat timing on that path. With the top's input delay at
the clock's ideal edge as well (commit ``a10afd7``), flat timing read +452.6 ps on that path in run
``eighth-make-signoff``.

The two levels count a raw reset's input delay from different points. The top's SDC puts it at the
clock's ideal edge, so that the 1.0 ns bound counts from the chip's pin as the interface table states.
The partition's SDC keeps it at its clock's mean arrival at the partition's registers (``at_mean_arrival``),
like its other inputs, and ``-reference_pin`` adds that arrival to the path even under
``-ignore_clock_latency``. The partition's own timing of its raw resets is therefore stricter than the
bound by its insertion, about 0.23 ns at SS, and still met: its final stage's ``max_delay`` group,
which holds these paths and the synchronizers' first stages, read +601.0 ps in run
``sixth-make-signoff``. The view does not carry this over to the top, since it writes
the delay from the pin.

Placement
---------

``flow/top/place.tcl`` gates each partition's scan outputs with ``test_mode`` on their way to the
top's ``scan_out[0]`` to ``scan_out[15]``, places the cells globally (timing and routability driven,
target density 0.6), stitches the top's own four chains (``scan_in[16]`` to ``[19]``, three on
``core_clk`` and one on ``cfg_clk``), buffers every port, repairs slew and capacitance, and legalizes.
``buffer_ports`` leaves out ports that are constant under the functional case analysis, so
``test_mode``, ``scan_en`` and ``scan_out`` get their buffers by ``insert_buffer``. The stage stops on
a macro that has moved, left the core or overlaps another, on an instance without a supply, and on an
unconstrained endpoint.

The first placement, with ideal clocks and the functional SDC at SS, gave the figures below. They
rest on the partition abstract and on the typical-only SRAM views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - group
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - ``core_clk``
     - -90.5
     - -5,289.7
     - 157
   * - ``rx_clk0`` to ``rx_clk3``
     - 1,327.3
     - 0
     - 0
   * - ``cfg_clk``
     - 2,256.9
     - 0
     - 0
   * - crossings and resets (``set_max_delay``)
     - 20.9
     - 0
     - 0

The ``core_clk`` misses are logic depth inside the pipeline, for example from the C stage's time
register through the RTT compare into ``event_valid``, not wire: the same endpoints fail by about
100 ps before placement. The placed top has 25,392 cells (3,863 um2), and cells, taps and macros
fill 44.0% of the core. Most of the top's logic sits in the pipeline column and along the pin edges
of the banks, and the arbiter channel and the space above the SRAMs stay sparse. A trial global
route of this placement on M2 to M7, with the kit's layer adjustment of 0.25, had no overflow and
used 7% of the routing resources (M3 12%, M6 10%).

``scan_en`` (6,007 loads) and the ``core_clk`` root (3,335 loads) are still single nets after this
stage. ``repair_design`` skips ``scan_en`` because it is constant in the functional mode, so its
buffer tree has to come from a repair under the shift constraints.

Clock trees
-----------

``flow/top/cts.tcl`` takes the SRAM and partition clock pins off the ``core_clk`` net, swaps the clock
gates and the clock muxes' ``AO22x2`` to LVT, and builds the trunk of ``BUFx16f`` from the mux to the
centre of the top's registers. The tree builder works below the trunk. A branch of ``BUFx24`` then
runs from the trunk's first buffer to the partitions' ``core_clk`` pins, and pads on it bring the pins
``TOP_PORT_CORE_LATENCY`` (231 ps) ahead of the top's registers, the time that the routed partition's
own tree takes. Each rx mux drives its partition's ``rx_clk`` pin through a ``BUFx12f`` beside it.

The builder balances a clock gate's subtree against the free registers only coarsely, and the gated
subtrees (the banks' data registers and the event queue) came 15 to 36 ps ahead of the free registers'
mean. Routed, in run ``top-fourth-eco``, they came further ahead, and the banks' data registers set the
top's skew of 113.8 ps. Each gate now takes pads on its clock input until its registers' mean reaches
the free registers' mean plus ``TOP_GATE_OFFSET``. Each SRAM clock pin is then driven by a repeater
chain from the register tree net that brings it about 40 ps ahead of its input flops, and once every
chain and pad stands, the leads are taken again, because the gate pads and the chains' taps move the
flops that the earlier chains were matched to. In that second look no SRAM pin may come more than
``TOP_SRAM_SPAN`` (70 ps) before the top's latest register: in run ``second-make-signoff`` the SRAM
pins with the largest leads set the top's skew at 85.5 ps against 80 (``u_bank0.g_way[1]`` at 455.5 ps,
the latest register at 541.1 ps), and such a pin now gets pads until it reaches the floor, so that its
lead shrinks by as much. On a copy of that run's placement the stage's spread went from 79.4 to 69.1
ps, and the floor cut the smallest leads to about 17 ps. In run ``third-make-signoff``, the first routed
pass with the floor, the stage put the floor at 472.5 ps and every SRAM pin between 472.7 and 502.2
ps; routed, ``u_bank2.g_way[0]``'s pin, which had taken no pad, came at 457.1 ps at SS and the latest
register at 537.2 ps, 80.1 ps apart, so the routed tree brought that pin about 12 ps further ahead than
the stage's estimate.

The final stage therefore trims the routed SRAM clock pins (``flow/top/sram_trim.tcl``): on the
touch-up round's extracted wires, each SRAM pin more than ``TOP_SRAM_TRIM_SPAN`` (76 ps) before the
top's latest register gets the slower flavour of its last repeater (LVT to RVT, SLVT to LVT). The
footprint and pins stay, so no wire moves, and the trim runs ahead of the fill, which takes each gap's
flavour from its neighbours. On the touch-up database of run ``third-make-signoff`` it swapped one
``BUFx12f``, and ``u_bank2.g_way[0]``'s pin went from 80.2 to 70.9 ps before the latest register
(run ``top-sram-trim``).

Clock wires are estimated on M6. On the routed database of run ``top-fourth-eco`` the top's registers
came 30 ps earlier on average than the M5 estimate, which the stage used before, and 12 ps with M6. The
banks' data registers still came 21 ps earlier against the free registers than either estimate shows.

In ``shift`` (``flow/top/shift.tcl``), each rx mux takes ``test_clk`` from a net of the trunk or the
partition branch through a chain of ``BUFx12f`` repeaters every 120 um, and each candidate net is timed
with its chain in place. It takes the latest net that brings its ``rx_clk`` pin at most 30 ps after
the partition's ``core_clk`` pin, and pads bring the pin at least 10 ps after it. The southern muxes
had taken the branch's end before, whose chain and weak RVT mux put their rx pins 86 and 113 ps after
the core pins in run ``top-fourth-eco``, routed at SS. The core mux then takes ``test_clk`` straight
from its port, without the ``BUFx2`` that the placement gave the port (26 ps on every register in
``shift``).

Post-route repair
-----------------

The routed top is repaired in four rounds, each in one mode with SS and FF loaded and on the
extracted parasitics of the round before (``flow/top/eco.tcl``, then ``flow/top/eco_touch.tcl``):

.. list-table::
   :header-rows: 1

   * - round
     - mode
     - what it changes
   * - repair
     - func
     - ``repair_design`` at 20% slew and capacitance margins with the delay cells barred, then
       ``repair_timing`` for setup (10 ps margin) and hold (5 ps); hold misses left over get delay cells
       at their load pins
   * - repair
     - shift
     - the same, with the nets that have less than 120 ps of func setup slack kept from hold repair
   * - touch-up
     - func
     - repeaters on each load pin over its slew limit and on long wires of paths under the setup margin,
       then delay cells at the load pins of hold misses under 5 ps
   * - touch-up
     - shift
     - the same

Each round locks the cells it left alone, legalizes the rest, and routes again every net whose pins
changed and every net on a cell within half a micron of a changed one.

Neither mode's session sees the other's constraints, and a hold buffer that one mode needs can cost
the other its setup. In run ``top-third-gds`` the shift round put an ``HB4xp67`` (105.5 ps at SS) at
the ``ev_tready`` input for an 11.5 ps hold miss at the event FIFO SRAM's ``ren_in``, and 14 func
endpoints behind that input missed setup by up to 79.8 ps. The func round therefore writes the setup
slack of every pin under 300 ps once it is routed (``8_eco_func.slack``), and the shift round reads
it: nets whose driver has less than 120 ps, the largest delay cell's delay plus the setup margin, are
``dont_touch`` while ``repair_timing`` runs, and a hold miss left behind them gets a delay cell at its
own load pin (``flow/top/hold_mend.tcl``), the smallest of ``BUFx2``, ``HB1xp67`` to ``HB4xp67`` that
meets the margin. A cell goes in only while the func setup slack listed for that pin keeps the 10 ps
margin; the cell's delay at SS is read from the change of the session's own setup slack at the pin.

The routes of the repair rounds move wires that the rounds did not touch, among them SRAM input and
clock leaf wires, and hold at a few endpoints then falls by up to 18 ps below what the round left.
The touch-up rounds mend only those endpoints, so that few cells change and few wires move.

The repair rounds size the nets they create on estimated wires, and a routed wire can be much
slower. In run ``clean-make-signoff`` the func round's repeater ``wire11239`` reached
``u_port2/rst_rx_n`` over 94 um of M3, and the extracted slew there was 281 ps at SS against the
view's 200 ps; with the repeater swapped to ``BUFx4f``, ``BUFx6f`` and ``BUFx12f`` it read 234, 219 and
204 ps, so the wire's resistance sets it. The touch-up rounds read the slew misses at the extracted
wires and give each load pin over its limit a chain of ``BUFx12f`` repeaters from its driver, at most
100 um apart and the last beside the pin (``flow/top/slew_mend.tcl``), since a wire's delay grows
with the square of its length. A driver pin over its limit, or a load pin within 20 um of its driver,
gets the next larger buffer of its flavour instead.

In run ``second-make-signoff``, ``repair_timing`` cloned a buffer in the func round and placed the clone 199 um from
its driver. The route gave that wire 345 ps of slew, the shift round put a ``BUFx2`` in front of the
clone for it, and the wire behind that still took 71.2 ps: func setup ended at -27.5 ps on 55
endpoints, because the touch-up rounds mended slew and hold only. The func touch-up round now reads
every path under the 10 ps setup margin and gives each load pin whose wire takes more than 30 ps and
lies more than 20 um from its driver the same chain, and sizes a small buffer driving it up to
``BUFx6f`` while that raises the pin's slack. A chain that does not raise the pin's slack comes out
again. On that run's database after the first touch-up round this mended the one wire and took the
worst path to +16.9 ps on the estimate of the new wires. The cell and spacing were chosen on the func
round's database, where the path read -22.6 ps: on the estimate, ``BUFx4f`` every 40 um took it to
-39.9 ps, ``BUFx6f`` every 60 um to -7.0 ps, ``BUFx12f`` every 70 um to +9.5 ps and every 100 um to
+13.3 ps.

Every round reads the partitions through their Liberty view, and the view's clock-to-output arcs can
be shorter than flat timing of both netlists. In run ``ninth-make-signoff`` the view gave
``u_port3/rec_data[1]`` 392.5 ps from the partition's clock pin at SS and flat timing 401.0 ps; the
rounds left the path from it to ``u_bank2.address_q[4]`` at +6.8 ps on the view, sign-off of the top
passed at +1.95 ps, and the project's flat timing check failed 12 endpoints from that pin by up to
4.3 ps. Since commit ``c9795b6`` each round derates the partitions' cell delays late by 1.08 in place of
the SDC's 1.05 (``flow/top/view_derate.tcl``), so that the rounds repair such paths with the gap
counted; with it the top's session reads that path at -4.4 ps. The repair rounds' own figure
reports are taken with the derate; the final stage's report and sign-off are not. In run
``tenth-make-signoff``, the first layout built with it, the rounds ended at +10.9 ps under the derate,
the final stage's report gave +4.9 ps, sign-off of the top +11.9 ps and flat timing +1.6 ps, still on
a path from ``u_port3/rec_data[0]``.
