Vegreville-CDD plan
===================

Vegreville-CDD is the coherent dedispersion and folding engine of a pulsar
timing ASIC in ASAP7 at 1.125 GHz. It takes four beams of one 200 MHz
sub-band, channelized upstream into 512 channels and corner-turned into
channel-major segments. Each beam has its own lane (``cdd_lane``), which
dedisperses every channel by overlap-save convolution: a 256-point forward
FFT, a chirp multiply, an inverse FFT and requantization to 8+8 bits. The top
(``cdd_top``) forms the four Stokes parameters of each beam and folds them by a
first-order phase model into 256-bin profiles. The ports, registers and formats
are in doc/interface.rst.

Rates
-----

A lane runs one sample a cycle through one FFT engine on a fixed period of
4L = 1,024 cycles (L = ``FFT_POINTS`` = 256). Each period holds four passes of
256 samples: X forward of block n, Y inverse of block n-1, Y forward of block
n, X inverse of block n. A block yields 2(L - 64) = 384 output samples, so a
lane delivers 384 samples per 1,024 cycles, 421.875 MS/s at 1.125 GHz against
the 400 MS/s that a beam needs (5.5% margin).

.. list-table::
   :header-rows: 1

   * - Port or unit
     - Load at full rate
     - Capacity
   * - Ingest, k = 1
     - 512 words per 1,024 cycles
     - 1 word a cycle
   * - Ingest, large k
     - 384 words per 1,024 cycles
     - 1 word a cycle
   * - Lane result port
     - 192 pairs per 1,024 cycles (0.19 a cycle)
     - 1 pair a cycle
   * - Fold, one beam
     - 0.19 sample a cycle
     - 0.5 sample a cycle (read and write of one single-port bank)
   * - Readout
     - 4 x 513 words per integration (at least 0.1 s)
     - 1 word a cycle

The fold's worst case, a new bin every sample, still accepts 0.5 sample a
cycle, so the fold never slows a lane in steady state. Bursts are absorbed by
the output ring of four block slots.

Lane schedule
-------------

The sequencer counts cycles 0 to 1,023 of each period and decides at cycle 0
whether block n starts: its segment buffer must be full and output ring slot
n mod 4 must have been read out. Otherwise both forward passes of the period
are bubbles. The FFT engine's latency is 286 cycles, so each pass's output
falls into the next pass window.

.. list-table::
   :header-rows: 1

   * - Cycles of the period
     - Activity
   * - 4 to 259
     - Segment buffer read, X of block n, frame of X forward starts at 7
   * - 255 to 510
     - Reorder Y read for the Y inverse pass of block n-1 (frame at 263)
   * - 294 to 549
     - Reorder X written with the X spectrum of block n
   * - 516 to 771
     - Segment buffer read, Y of block n (frame at 519); the buffer is freed
       at 771
   * - 760
     - Seed word of block n read; held for both inverse passes
   * - 767 to 1,022
     - Reorder X read for the X inverse pass of block n (frame at 775)
   * - 772 to 838
     - Overlap copy of samples 192 to 255 into the other segment buffer,
       with ingest ready low
   * - 806 to 1,061
     - Reorder Y written with the Y spectrum of block n
   * - 1,068 to 1,320
     - Output ring X written, one packed word every four cycles (next period)
   * - 1,580 to 1,832
     - Output ring Y written; the slot is readable after the last Y write

Each reorder RAM thus has at least a whole pass between its write and its read
window, and the schedule holds for an engine latency of up to about 500
cycles. The output ring is read for X and Y at one address, at most one pair
every two cycles, and writes take priority. The first sample of a block leaves
about 1,835 cycles after the block starts.

Sizes
-----

The first synthesis counted 32,427 cells in a lane and 27,099 in the top's
own logic, against estimates of 27,000 and 16,500. The lane's excess is in the
FFT engine (about 21,700 cells, with three-stage rotators in eight stages),
and the top's in the four fold engines (about 5,300 cells each). Both lie well
within the limits' ceilings, so the macro set and ``FFT_POINTS`` = 256 stand.
Release 1.1 recovered part of the excess (see RTL freeze below). Its
synthesis counts 26,249 cells and 6,515 registers in a lane and 25,933
cells and 7,713 registers in the top, and the outlines below are derived
from these netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, 1.0
     - Lane, 1.1
     - Top, 1.0
     - Top, 1.1
   * - Standard-cell area with scan flops (um2)
     - 5,347
     - 4,617
     - 5,235
     - 4,739
   * - Macro area (um2)
     - 6,788 (10 macros)
     - 6,788
     - 11,236 (8 fold banks)
     - 11,236
   * - Utilization target
     - 53%
     - 53%
     - 52% of the core less the lane outlines
     - 52%
   * - Utilization at the floorplan
     - 53.0%
     - 53.0%
     - 51.7%
     - 51.6%
   * - Core (um)
     - 195.750 x 116.910
     - 189.324 x 113.670
     - 503.280 x 250.560
     - 490.320 x 244.080
   * - Die (um)
     - 197.910 x 119.070
     - 191.484 x 115.830
     - 505.440 x 252.720
     - 492.480 x 246.240

Lane utilization is cell and macro area, with scan flops and before the
clock tree and repair, over the lane's core. Top utilization is the top's own
cell and macro area over the core less the four lane outlines. The core and
die are those that the floorplan scripts derive from these targets with the
scan netlist. The lane's aspect ratio (1.67) is chosen so that its core is
a whole number of rows (421) and two lanes and the 11.88 um channel fill
the top's height. The top's width follows the 2:1 ratio, and row snapping
leaves its own logic at 51.6% rather than 52%.

RTL freeze
~~~~~~~~~~

The RTL of release 1.0 was frozen as of commit e4686b0. Its last change made
the lanes' assertions wait for a reset, after the top's gate-level runs from
random states failed at the first clock edge; it left the netlists
unchanged. The die outline at that freeze was 197.910 x 119.070 um for the
lane and 505.440 x 252.720 um for the top. The RTL of release 1.1 is frozen
as of commit a03f584, with outlines of 191.484 x 115.830 um and 492.480 x
246.240 um. A later change to rtl/ needs a reason from a report, a review
or a failing test, and the run or test that shows it.

Two changes followed the freeze, each for a report of the top's third whole
sign-off:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Shown by
   * - Every memory wrapper gates the macro's clock with its access request
       through ``cdd_clock_gate`` (test enable ``scan_en``), the register
       file one gate for each port.
     - The memories' Liberty charges a whole access on every clock edge, so
       all 48 drew 3.2 mW (6.2 mW for a register file) whatever their access
       rate, 176 mW of the 292.6 mW at the workload, and the top's IR drop was
       2.94% against its 2.0% share.
     - Workload power and IR drop of both levels (runs/ records), and the
       memory table under Power grid.
   * - The reset synchronizer's test-mode bypass is a fixed-cell wrapper,
       ``cdd_reset_mux`` (an inverter and an AO22 cell).
     - Synthesis built the bypass mux as a hazard-free OA222 whose consensus
       term joined the raw reset to the synchronized one in functional mode,
       so the crossing entry for it rested on a written reason.
     - The crossings check of the top, with the raw resets reaching the
       synchronized reset only through a gate that ``test_mode`` opens.

Release 1.1 recovers area and power with the function unchanged bit for
bit. Each of its five RTL changes cites the table of cells and power by unit
below (release 1.0) and is proved or simulated against release 1.0:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Shown by
   * - Stage 2's line packs two samples in each 64-bit word of its register
       file, as stage 1's does, and takes one access every other cycle.
     - The register file was read and written every cycle with half of each
       word unused: 1.997 accesses a cycle, 6.19 of the lane's 16.4 mW of
       memory power.
     - The bench and the lane bench, unchanged; the memory table under
       Power grid.
   * - Stages 3 and 7 rotate by the three constants of W16 with swaps and
       signs (``fft_rotator_w16``), with the same quantized coefficients,
       rounding and latency as the general rotator, which stage 4 keeps.
     - Each carried a general rotator of four 17 x 16 products (3,479 and
       3,506 cells) and a twiddle lookup for eight rotations.
     - ``make rotator-proofs``; lane synthesis 31,938 to 28,440 cells and
       7,171 to 6,451 registers.
   * - The FFT's flop lines store the sample inverted at every tap.
     - The kit's flops give only an inverted output, so every tap took an
       inverter to restore the polarity for the next (2,016 bits a lane).
     - Lane synthesis 29,061 to 26,814 cells; the benches, unchanged.
   * - The Stokes unit squares one stage early and forms I, Q, U and V at
       their exact widths. Seven held register groups of each fold engine
       take their clock through six new ``cdd_clock_gate`` instances.
     - The Stokes unit held 192 bits of half-products and output bits that
       never change (1,707 cells an engine against about 1,150 from its
       arithmetic), and synthesis keeps every register.
     - ``make fold-proofs``; top synthesis 29,270 to 26,323 cells.
   * - Registers whose only reader is an inverter hold their complement
       (memory data and address registers, seed words, the first sample of
       each register-file pair, the chirp product, the lane's input sample,
       the top's ingest output words).
     - 1,349 of the lane's and 2,240 of the top's registers fed only
       inverters (``scripts/register_inverters.py``).
     - Over six synthesis seeds, about 800 fewer cells in a lane and 470 in
       the top; the synthesized netlists prove equal to the RTL before the
       change.

.. include:: units-1.0.rst

.. include:: units-1.1.rst

Recovery in the layout
~~~~~~~~~~~~~~~~~~~~~~

The table shows 2,098 hold buffers in the lane and 1,014 in the top, most
of them on memory inputs. The memories' Liberty asks 50 ps of hold at
every pin, and the memories were clocked inside the registers' spread.
In release 1.1 each memory's clock gate was fed from one tree level above
its leaf, so the memories clock ahead of their
registers: by 6 to 80 ps at SS against the registers' mean arrival in the
routed lane, since the level above a leaf is not the same distance from
every leaf. Their input paths keep over 400 ps of setup and their outputs
at least 80 ps of hold, so the lead costs nothing there. The
registers behind the input ports take 16 ps of hold uncertainty in the
lane's repair (``pnr(port_hold_uncertainty)``), because their budgets count
from the mean clock arrival, which moved by up to 15 ps against their own
clock from the estimates to extraction. The lane's hold margins fell from
10 and 20 ps to 5 and 12 ps, since the scan shift paths between neighbouring
flops had 9 to 20 ps of their own. After the repair at global routing,
SLVT cells on paths with 50 ps to spare go back to LVT. On release 1.0's
lane netlist these took the hold buffers from 2,098 to 920 and the cells
from 35,977 to 34,811, and the top's hold buffers from 1,014 to 386
(``make buffer-causes-lane`` and ``-top`` give the classes). With release
1.1's netlists, whose inverted registers drive the memory pins and the
scan inputs with one inverter less, the lane keeps 1,101 hold buffers and
the top 823. The top's clock tree grew from 451 to 721 buffers with the
24 new clock gates of the fold engines.

The top's tree is eight to nine levels deep because its registers are
balanced against the lanes' own insertion behind their clock pins. Hanging
the lane pins on the root instead left the lanes 70 to 90 ps late and cost
1,290 hold buffers, so the tree stays as it is.

Registers that hold through an enable mux were gated by synthesis in a
trial of the lane. At four or more bits a gate, 93 gates took 461 bits and
saved 0.46 mW of flop power, but spent about as much on the gates, a larger
tree, 189 more lockup latches and more hold buffers (42.06 against
42.13 mW). Gates of 16 bits or more saved 0.15 mW a lane. The lane therefore
keeps its muxes, and in the top only the fold engines' seven large groups
are gated, in the RTL.

Floorplan
---------

The top is a 2:1 rectangle. Lanes 0 and 1 are on the west side (north and
south), lanes 2 and 3 on the east side, placed N, FS, FN and S, so that each
lane's south edge faces a horizontal channel and its east edge faces the
central column. The channels are 11.88 um wide and carry only the ingest buses
from the west edge and the readout bus to the east edge. Their mouths hold
those ports: 200 ingest pins and 67 readout pins on M4 and M6 at two tracks a
pin, where 12 um gives 125 M4 and 93 M6 slots. The column is 107 um wide.
The fold banks stand in two rows of four at its north and south ends, each
beam's two banks facing each other across an 18.6 um channel that holds that
beam's fold pipeline. The backs of the two middle banks stand a halo
(1.08 um) apart. AHB-Lite, test, clock and reset pins are on the north
edge within 80 um of the center.

In the lane the ten macros hang from the north edge in pairs, west to east:
seed memories, reorder buffers stacked over the FFT delay lines, segment
buffers and output buffers. Memories stacked in a column, and the backs of
neighbouring pairs, stand one halo (1.08 um) apart. Each pair faces its pins
(on M4, at one side edge) onto a 17.1 um channel of logic, whose cell
density is capped at 40%, so that
the hold buffers of the macro pins fit and the multipliers stay in the open
logic region to the south. The lane's 191 signal pins and ``clk`` are on its
east edge, on M4 and M6, all within 24 um of the south edge, so in every
orientation they face the column's middle band.

Power grid
----------

The lane grid has M1 and M2 rails, M5 straps (0.12 um, one of each net every
2.7 um) and M6 straps (0.16 um, one of each net every 5.4 um), symmetric about
both center lines, so one grid meets the top's M7 in all four orientations.
The M6 straps are the lane's supply pins. Each memory has M5 straps of its own
(0.216 um, one of each net every 1.08 um) that land on its M4 supply bars, so
its current enters through more than a hundred vias. The core straps leave
78.9% of the M5 tracks and 87.8% of the M6 tracks free for signals.

Inside the lane the drop is set by the rails. A cell's current runs along an
M1 and M2 rail pair of about 28 ohm/um to the nearest stack of vias up to M5
(about 20 ohm), so a strap of each net every 2.7 um keeps every cell within
1.35 um of a stack. Clock buffers draw 20 to 35 uW each, which is enough to
drop 2 mV on a rail fed from one side, so the clock tree keeps them at least
4 um from a memory's edge, where the rows end.

The top adds M7 (0.544 um at 10.8 um, at half pitch within 20 um of the
fuse keep-out), M8 (2.0 um at 6.0 um) and M9 (2.0 um at 6.25 um), the widest
straps that M8 and M9 allow at the densest pitch their spacing allows. No top
signal crosses a lane, so M7 over the lanes is power too (0.544 um at 2.7 um),
with a VSS strap on each lane's vertical center line and a VDD strap beside
it, because the sign-off's IR analysis takes each lane's current to enter
its M6 pins on that line. Each bump pad lands on the two M9 straps of its net
beneath it. Above M9, each of the five gaps between the bump rows holds a
VDD and a VSS strap on the Pad layer, 12.5 to 13.3 um wide and 3 um apart,
joined to every M9 strap of its net beneath it. M9 runs north to south, so
without them M8 alone carried the current from the pads to each lane's
center line, 22 to 28 um away, and took the largest part of the drop
(runs/ir-path-1.rst). The kit's via rule for V9 draws cuts that the deck
forbids, so the flow draws that via itself with 40 nm cuts. VDD and VSS bumps alternate at a 50 um pitch on sites 25 um
plus a multiple of 50 um from the die's center lines. Every site whose
16 x 16 um pad lies inside the die and outside the keep-out carries a bump: 38
bumps, 19 of each rail, in four rows of ten less the two in the keep-out. The
keep-out runs from 120 um to 40 um west of the vertical center line and from
the south edge to 80 um. It holds no bump, no M9 and no Pad, and it lies over
``u_lane1``, which is therefore the worst placement for IR drop.

The static IR limit is 3% per rail at 1.25 times peak power, which is 2.4% at
the workload's peak. It is shared as 0.4% inside the lane and 2.0% from the
bumps to the lane pins and top cells. At the workload's peak the lane drops
0.25% and the top 1.36% on VDD and 1.36% on VSS, both worst at ``u_lane1``,
so a cell in ``u_lane1`` sees 1.61% (release 1.1, signoff-lane-7 and
signoff-top-6; release 1.0: 0.34%, 1.57% and 1.50%, 1.90%).

Memory power
~~~~~~~~~~~~

Each memory's clock passes a clock gate that opens on its access request,
one gate for each port of a register file. The memories' Liberty charges a
whole access on every clock edge that reaches the macro, so with free
clocks every memory drew a full access each cycle. The specification takes
2.5 mW for a 256x64 or 256x128 macro and 1.2 mW for a 256x32 or 64x64
macro at one access a cycle, scaled by the access rate. The table gives,
for one lane and for the fold banks, the clock edges and accesses a cycle
at the workload (a read or a write of a register file port is one access),
the specification's power at that rate and the power that the sign-off
counts, which is the judged figure. It was generated by
scripts/memory_power.py (``make memory-power``) from the whole sign-off
runs of the release candidate of release 1.1 (signoff-lane-6 and
signoff-top-5, commit 07eb106). Stage 2's register file takes 0.999
accesses a cycle, half of release 1.0's 1.997. In all 18 memories the
sign-off counts 18.9 mW against the specification's 9.8 mW (release 1.0:
21.9 and 11.0 mW), because the Liberty charges about 3.0 mW an access where
the specification takes 1.2 to 2.5 mW, and adds 0.13 mW of leakage to each.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Clock edges a cycle
     - Accesses a cycle
     - Specification (mW)
     - Sign-off (mW)
   * - ``u_fft.u_stage1_line.u_macro``
     - ``fakeregfile_64x64``
     - 0.999
     - 0.999
     - 1.20
     - 3.19
   * - ``u_fft.u_stage2_line.u_macro``
     - ``fakeregfile_64x64``
     - 0.999
     - 0.999
     - 1.20
     - 3.19
   * - ``u_output.g_macro[0].u_output.u_macro``
     - ``fakeram_256x64``
     - 0.211
     - 0.211
     - 0.53
     - 0.78
   * - ``u_output.g_macro[1].u_output.u_macro``
     - ``fakeram_256x64``
     - 0.211
     - 0.211
     - 0.53
     - 0.78
   * - ``u_reorder.g_macro[0].u_spectrum.u_macro``
     - ``fakeram7_256x32``
     - 0.423
     - 0.423
     - 0.51
     - 1.41
   * - ``u_reorder.g_macro[1].u_spectrum.u_macro``
     - ``fakeram7_256x32``
     - 0.423
     - 0.423
     - 0.51
     - 1.41
   * - ``u_seed.g_macro[0].u_seed.u_macro``
     - ``fakeram_256x128``
     - 0.001
     - 0.001
     - 0.00
     - 0.13
   * - ``u_seed.g_macro[1].u_seed.u_macro``
     - ``fakeram_256x128``
     - 0.000
     - 0.000
     - 0.00
     - 0.13
   * - ``u_segment.g_macro[0].u_segment.u_macro``
     - ``fakeram_256x64``
     - 0.344
     - 0.344
     - 0.86
     - 1.18
   * - ``u_segment.g_macro[1].u_segment.u_macro``
     - ``fakeram_256x64``
     - 0.337
     - 0.337
     - 0.84
     - 1.16
   * - ``u_fold0.u_bank0.u_macro``
     - ``fakeram_256x128``
     - 0.180
     - 0.180
     - 0.45
     - 0.69
   * - ``u_fold0.u_bank1.u_macro``
     - ``fakeram_256x128``
     - 0.180
     - 0.180
     - 0.45
     - 0.68
   * - ``u_fold1.u_bank0.u_macro``
     - ``fakeram_256x128``
     - 0.180
     - 0.180
     - 0.45
     - 0.70
   * - ``u_fold1.u_bank1.u_macro``
     - ``fakeram_256x128``
     - 0.180
     - 0.180
     - 0.45
     - 0.70
   * - ``u_fold2.u_bank0.u_macro``
     - ``fakeram_256x128``
     - 0.180
     - 0.180
     - 0.45
     - 0.68
   * - ``u_fold2.u_bank1.u_macro``
     - ``fakeram_256x128``
     - 0.180
     - 0.180
     - 0.45
     - 0.69
   * - ``u_fold3.u_bank0.u_macro``
     - ``fakeram_256x128``
     - 0.180
     - 0.180
     - 0.45
     - 0.69
   * - ``u_fold3.u_bank1.u_macro``
     - ``fakeram_256x128``
     - 0.180
     - 0.180
     - 0.45
     - 0.70

Clocks, resets and scan
-----------------------

``clk`` enters at the north edge over the column and is built as one tree
whose root is at the die's center. The lane clock pins are near the center,
so lane latency is balanced against the top's flops through the lane's timing
views. ``hclk`` drives only the AHB slave and the fabric side of the
configuration crossing. Clock gates are ICG cells behind ``cdd_clock_gate``
with the test enable driven by ``scan_en``.

Each reset enters a synchronizer of its own domain that asserts at once and
releases after two edges. Every other flop takes a synchronous reset from it,
so every flop but the four synchronizer flops is a scan flop. In test mode the
synchronizers are bypassed from the reset pins.

Each memory's clock gate hangs on a branch of its own, so that the
memories clock ahead of their registers and meet the hold time of their
pins by skew (Memory clock, below). The fold engines gate seven held
register groups each with six new ``cdd_clock_gate`` instances, whose test enable is
``scan_en``, so the gated registers shift with the rest in scan mode.

There are four chains in each lane and four in the top (three on ``clk``, one
on ``hclk``), 20 in all. Top chain 4b + i runs through lane b's chain i. No
chain ends on a synchronizer's first stage, and a lockup latch sits where a
chain changes clock branch.

Spare cells
-----------

Both levels carry groups of spare cells in their base layers, so that a late
change to the function can be built in metal only. The groups are placed by
region, so that every region of logic has a group close by. In the lane a
grid covers the logic south of the memory row, and a column of groups runs
up the center line of each channel between memory pairs, since a channel
is narrower than the grid's pitch. In the top, a row of groups runs along
the center line of each bank channel (the fold pipelines), a grid covers
the column's middle band (Stokes units, readout, AHB slave and
configuration crossing), and a row runs along the west channel, where the
ingest slices sit. The east channel carries only repeaters and gets one
group at its mouth. No group stands in a macro, a lane, a halo or the fuse
keep-out.

.. list-table::
   :header-rows: 1

   * - Cells of a group
     - Count
     - Use
   * - ``INVx2``, ``BUFx2``
     - 2, 1
     - polarity, a short repeater, or delay on a hold path
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - any two-input function, with the inverters
   * - ``XOR2x1``, ``XNOR2x1``
     - 1, 1
     - comparisons, parity, counters
   * - ``AO22x1``, ``OAI22x1``
     - 1, 1
     - a two-way mux, a register enable, a set and clear term
   * - ``SDFHx1``
     - 2
     - a new register bit on ``clk`` (and 2 more on ``hclk`` in the groups
       near the AHB slave)
   * - ``TIELOx1``
     - 2 (3 in the groups with ``hclk`` flops)
     - holds every spare input low

All spare cells are of the threshold flavor that most of the logic uses,
so that they raise neither the SLVT share nor the fill's flavor changes.
Every spare input is tied low and every spare output is left open. The
gates and tie cells are kept from the timing repairs (dont_touch), which an
ECO clears on the cells that it uses. The spare flops are not kept, because
the tree builder does not take a flop that it may not touch. Their clock
pins join the ungated net of their clock before the tree is built, so they
are ordinary leaves of an ungated branch and a fix that uses one needs no
clock wiring. They are made after the scan chains are stitched, so no chain
takes them.

The spare flops are scan flops with their scan input and enable tied low.
A flop that a fix brings into use stays off the chains, so the chains, the
chain list and the scan shift simulation stay as they are, and the flop
works as a plain register. Its own faults and what only it controls are
then untested by scan, so the ECO report lists every spare flop in use, and
the next base-layer release stitches it. The spare flops are constant and
drive nothing, so the equivalence, RTL and crossings checks see nothing new
in them.

Groups are named by their place, ``spare_rRRcCC``, and each cell after its
function and number (``spare_r03c07_nand2_1``, ``spare_r03c07_flop_0``, and
``spare_r03c07_hflop_0`` for ``hclk``). The hand-off holds a list of the
groups of each level with their centers and free cells
(``DESIGN.spares.txt``), which the ECO stage reads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Grid pitch
     - 18 um
     - 21 um
   * - Groups (with ``hclk`` flops)
     - 44
     - 49 (9)
   * - Spare cells, tie cells included
     - 660 (2.2% of the placed cells)
     - 762 (2.4%)
   * - Spare flops
     - 88
     - 98 on ``clk``, 18 on ``hclk``
   * - Area
     - 87.2 um2
     - 104.1 um2
   * - Leakage at TT
     - 79 nW
     - 93 nW
   * - Clock power of the spare flops at TT
     - 120 uW
     - 139 uW
   * - Farthest logic cell from a group's center, routed
     - 17.6 um
     - 31.6 um (a repeater in the east channel)
   * - Utilization at placement without and with the spares
     - 53.5% and 53.9%
     - 52.5% and 52.8%
   * - Utilization after routing, with the spares (runs/release-4.rst)
     - 54.6%
     - 53.6%

A grid point takes a group where its square holds at least 20 logic cells
or port pins, and a group that is blocked at its point moves up to half a
pitch, which puts one in every row of the lane's memory channels. The top's
logic is denser, so its wider pitch keeps the spares near 2% of its cells
(59 groups at 18 um). Utilization is the specification's: the cells and
macros over the core, less the lanes in the top. The spares' power, about
0.6 mW for the four lanes and the top, is 0.4% of the peak power, almost
all of it on the spare flops' clock pins (``make spare-power-lane`` and
``-top``). The spare flops are 1.3% of the lane's 6,644 register clock
pins and 1.5% and 1.4% of the top's 6,747 on ``clk`` and 1,323 on
``hclk``. At about 40 pins a leaf buffer, they add two or three leaf
buffers to each tree and no level (``make buffer-causes-lane`` and
``-top``).

The mix is sized for the changes that followed the freezes of releases 1.0
and 1.1. The reset bypass of release 1.0 (an inverter and an AO22 cell)
fits one group. The memory clock gating of release 1.0 needed new clock
gates and a new tree, and release 1.1 restructured whole datapaths for
area, so neither is a metal-only change, and no spare mix would have served
them. A group builds a 2-bit counter with enable and synchronous reset, or
a register with enable (an OAI22 and two inverters), a set and clear flag, a
two-way mux and the reset bypass each. A control fix of a few gates and one
or two register bits therefore takes one group, so about 45 groups a level
leave room for twenty or more such fixes, two or three of them in any one
region.

Memory clock
------------

Each memory is clocked through its own clock gate, which stands 4 um off
the memory's edge beside its clock pin. The gates are not leaves of the
register tree. They hang on a branch of their own that taps the clock's
root net (the ``clk`` port's net in the lane, the center root's in the
top). Its first buffer stands beside the tap's driver and takes the clock
in one wire to a hub at the center of the gates, and below the hub the tree
builder balances a small tree of SLVT buffers over every gate of the level
(``clock_tree_synthesis -clk_nets``). The gates stay in the register tree
while that tree is built and are moved to the branch afterwards. Taken out
beforehand, they changed the register tree enough that the top's tree came
out 50 to 85 ps shorter and its lanes late.

The lead is the registers' mean late arrival less the memory clock pin's.
It meets the hold time of the memory pins (50 ps in their Liberty) by skew
instead of by buffers on every input, so it is set where that hold is
judged, at FF: the flow adds delay at the branch's root until the mean lead
at FF is 25 ps in the lane and 30 ps in the top. The branch is a long wire
through a few fast cells, so its delay grows less from FF to SS than the
register tree's, and the lead at SS is larger. The lane's branch needs no
added delay and still reaches only about 20 ps at FF, so the FFT delay
lines' inputs, which need about 50 ps of hold, keep their hold buffers.
Memory inputs are left out of the hold repair of the tree step, whose
estimates put the branch 10 to 14 ps later at FF than extraction does, and
are repaired after global routing.

The lead costs setup into the memories and at each gate's enable, and hold
out of the memories. The tree step stops where the leads of a level spread
by more than 15 ps at SS or a gate or memory clock pin has more than the
tree's 50 ps of slew. ``make memory-clock-lane`` and ``make
memory-clock-top`` report each memory's lead, gate slew and path slacks on
the routed layout, and fail where a gate or memory clock pin has more than
60 ps of slew at TT or the leads of a level spread by more than 15 ps at SS.

The lane's timing view takes the memories as its earliest clock sinks, so
its shortest clock path fell from 177.5 to 151.6 ps with the branch, and the
top's tree, balanced against it, came out about 60 ps shorter. The top's
input ports therefore repair hold with 12 ps of hold uncertainty at their
registers, 4 ps over the constraints', since the ingest paths lose about
5 ps from the flow's extraction to the sign-off's.

The ``hclk`` tree reports 135 ps of setup skew at SS in the release run
of release 1.2 (124 ps in release 1.1), but that pairs a register
(``u_fabric_reset.stage2``, clocked at 214 ps) with the clock gate of a
configuration register group (``u_config_regs.g_fold[0].u_gate``, 92 ps),
which hangs two buffers below the port. Its gating check is timed at the
4 ns period with the rest of ``hclk`` and passes with the level's setup
check. The ``hclk`` registers arrive at 157 to 219 ps at SS, early and late
with derating (design figures of runs/release-4.rst). The skew costs
nothing at 4 ns, so the tree is left as it is.

Metal-only ECO
--------------

A change that is asked for after a release is made on that release's
routed database, not by a new layout. The change goes into eco/ as a patch
against rtl/, and ``make eco-lane ECO=eco/NAME.patch`` or ``make eco-top``
then does the following on a copy of the RTL:

1. Checks that the base database, rebuilt from the release's commit by
   ``make final-lane`` and ``make final-top``, has the DEF and netlist
   checksums of the release (eco/release.sha256), and stops if it does
   not.
2. Synthesizes the changed RTL with the project's own settings.
3. Compares every endpoint's cone with the base's synthesized netlist:
   register next states, clock gate enables, macro inputs and outputs.
   Registers keep their names from one synthesis to the next. A small
   change resynthesized rebuilds about a third of the endpoints in another
   structure, so cones that differ in structure are compared on random
   vectors and then proved equal with a SAT solver. An endpoint that the
   solver does not settle is copied as changed.
4. Copies the parts of the changed cones that the base does not have into
   the routed database, on spare cells from the nearest groups with free
   cells of the needed type. Cells that the mix lacks are built from it by
   a fixed table (an AND2 from a NAND2 and an inverter, for example). A new
   register takes a spare flop of its clock. The spare flops are ungated,
   so a new register behind a clock gate stops the stage. Such a change
   is written in the patch as an enable mux on an ungated register.
5. Reroutes only the nets that it touched. Every other net is held as it
   is, clock trunks included, and the stage compares every untouched net's
   wiring and every cell's master and place with the base, fill included,
   and stops on any difference.
6. Writes the database, netlist, parasitics, GDS, timing views and
   hand-off files, with the slack before and after and each step's time.
   It stops where setup at SS falls under +20 ps or hold at FF under
   +8 ps (or under the base's own slack, where that is lower), or where a
   limit is broken that the base kept. The stage does not repair timing. A
   hold miss on a copied path is mended in the patch, with a spare buffer
   as delay, and the stage is run again.

An ECO signs off with the level's configuration in an ECO variant, whose
``[frozen]`` section starts from a copy of the base's routed layout that
the stage never writes, and keeps its base layers, ports, pins, outline and
clock tree. Its synthesized netlist is the changed RTL's, so the
equivalence check proves the patched layout against it, and its RTL is the
patched copy, which the RTL check compares it with.

A metal change to the lane keeps its abstract, since the outline and pins
stay, but changes its timing views and GDS. The top's own layout then
stays, so a separate target merges the top's GDS again with the new lane,
writes the top's views again, and runs flat timing across both levels, and
the top is signed off with the new lane views.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside
     - Inside
   * - Ingest, each beam
     - 400 ps in and out
     - 489 ps less uncertainty
   * - Readout
     - 355 ps in and out
     - 534 ps less uncertainty
   * - AHB-Lite, on ``hclk``
     - 2.0 ns in and out
     - 2.0 ns less uncertainty
   * - Lane ports
     - 55% of the period (489 ps)
     - 400 ps less uncertainty

Every lane port is registered at its pin, so the paths between the levels are
short flop-to-flop paths. The lane gives its ports 55% of the period outside,
which leaves the top room for its register slices and the wire across the
column. The crossings between ``hclk`` and ``clk`` are bounded at one core
period by a maximum delay that ignores clock latency, with hold removed: the
handshake's request and acknowledge pass through two-flop synchronizers, and
the holding registers that they qualify are stable for at least two core
cycles before they are read.

The top's worst setup paths are the squares of the Stokes stage
(``x_im_square_part`` to ``x_power`` in ``u_fold0.u_stokes``), a chain of
full adders of about 0.77 ns. Their nets carry under 3 fF each, so wires
add little and no track that the grid takes would shorten them. Timing
repair stops once every path meets its margin, so their slack settles a
little above it (+38 ps at SS) whatever the grid. Hold inside the lane
can read 4 to 6 ps worse in flat timing than in the lane alone, so the lane
keeps a hold margin of 12 ps in its repair at global routing (5 ps after the
clock tree), and flat timing is checked after every whole sign-off.

Short paths also lose hold from the global routes to the detailed ones: the
top's scan paths between neighbouring fold flops read +10.5 ps at FF on the
global routes and +3.0 ps in the sign-off in the first release run of
release 1.2 (runs/release-3.rst). A last stage after routing
(flow/hold.tcl, ``pnr/11_hold.odb``) therefore extracts the routed layout
and, where hold at a mode and corner is under ``pnr(final_hold_margin)``,
takes the fill out, repairs hold to that margin with the setup margin kept,
routes only the nets that the repair touched with every other wire held
(flow/held_route.tcl, shared with the ECO stage) and fills again. The top
aims at 12 ps, since its sign-off reads up to 2 ps below the flow's
extraction; the lane aims at 10 ps, which it meets, so its database passes
as a copy. On the first release run's layout the stage added 373 buffers
to the top and took its hold at FF from +5.0 to +14.9 ps
(runs/hold-stage-1.rst).

Arithmetic
----------

This section fixes every rounding, so that the RTL and the reference model
(model/) agree bit for bit. The notation is:

* ``rnd(x, n)`` = floor((x + 2^(n-1)) / 2^n) for n >= 1, and x for n = 0
  (round half up).
* ``sat16(x)`` and ``sat8(x)`` clamp to the signed 16-bit and 8-bit ranges.
* ``q15(v)`` = v * 32767 rounded to the nearest integer, halves away from zero.
* Complex values are pairs (re, im), and each operation below applies to both
  parts.

Rotation
~~~~~~~~

A rotation of (a, b) by W_M^e, with t = 2 pi e / M, multiplies by exp(-i t)
in the forward and by exp(+i t) in the inverse direction. When 4e is a multiple of M the rotation is exact: by 1,
-j, -1 or +j, done by swapping and negating, where a negated -32768 saturates
to 32767. Any other rotation uses c = q15(cos t) and s = q15(sin t). In the forward
direction

* re = sat16(rnd(a c + b s, 15))
* im = sat16(rnd(b c - a s, 15))

and in the inverse direction

* re = sat16(rnd(a c - b s, 15))
* im = sat16(rnd(b c + a s, 15))

FFT
~~~

The engine is a radix-2^4 single-path delay feedback pipeline of eight radix-2
stages with delays 128, 64, ... 1. A frame is 256 samples in stream positions
p = 0 to 255, with bits p7 (most significant) to p0. Stage s (1 to 8, delay
D = 2^(8-s)) takes the pair u = x[g + i], v = x[g + i + D] of each group of 2D
positions and gives y[g + i] = h(u + v) and y[g + i + D] = h(u - v), where h
halves with rounding and saturates (``sat16(rnd(x, 1))``) when the stage
scales, since 32767 - (-32768) rounds to 32768, and is ``sat16`` otherwise. Then position p is rotated by the stage's twiddle W_M^e:

.. list-table::
   :header-rows: 1

   * - After stage
     - M
     - e
   * - 1
     - 4
     - p7 p6
   * - 2
     - 8
     - p5 (p7 + 2 p6)
   * - 3
     - 16
     - p4 (p7 + 2 p6 + 4 p5)
   * - 4
     - 256
     - (p mod 16)(p7 + 2 p6 + 4 p5 + 8 p4)
   * - 5
     - 4
     - p3 p2
   * - 6
     - 8
     - p1 (p3 + 2 p2)
   * - 7
     - 16
     - p0 (p3 + 2 p2 + 4 p1)
   * - 8
     - 
     - none

e = 0 leaves the sample unchanged. The output at stream position p is
frequency bin bitrev8(p) of the input frame in natural order. Stage 1 always
halves. The scale bits of the direction (``FFT_SCALE``) select the other
stages: bit 0 stages 2 and 3, bit 1 stages 4 and 5, bit 2 stages 6 and 7,
bit 3 stage 8. Without rounding, the forward pass computes
X[k] = sum x[n] exp(-2 pi i n k / 256) divided by the product of its scale
factors, and the inverse pass the same with exp(+2 pi i n k / 256).

Forward input and spectrum order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A forward pass takes samples 192j to 192j + 255 of one polarization of a
segment, in time order. The reorder buffer returns the spectrum in ascending
frequency: spectrum position q (0 to 255) is bin q - 128, which is the forward
output at stream position bitrev8((q + 128) mod 256).

Chirp
~~~~~

The chirp generator runs a third-order recurrence in 48-bit turns (a register
value v means v / 2^48 turn, all sums mod 2^48). At the start of an inverse
pass it loads P = 0, D1 = d1, D2 = d2 and D3 = d3 from the block's seed word,
and for each spectrum position q it produces P and then updates
P = P + D1, D1 = D1 + D2, D2 = D2 + D3. The phase index is
p12 = rnd(P, 36) mod 4096, and the chirp value is (c, s) = (q15(cos(2 pi
p12 / 4096)), q15(sin(2 pi p12 / 4096))). The chirp multiplier gives

* re = sat16(rnd(a c - b s, 15))
* im = sat16(rnd(a s + b c, 15))

for the spectrum value (a, b) at position q, and the result is the inverse
pass's input at stream position q.

Seed word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 15:0
     - fold offset
     - unsigned, turns x 2^16
   * - 39:16
     - d3
     - signed 24 bits, sign-extended to 48
   * - 79:40
     - d2
     - signed 40 bits, sign-extended to 48
   * - 127:80
     - d1
     - 48 bits

Inverse output and requantization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The inverse output at stream position m is time n = bitrev8(m) of the block.
Because the inverse input starts at bin -128, time n carries a factor
(-1)^n, which is removed at 17 bits: v = (-1)^n y. The 8-bit sample is
sat8(rnd(v, r)), where r is ``REQUANT_SHIFT``. Times 0 to 63 are the overlap
and are dropped; time 64 + i is output sample i.

Stokes parameters
~~~~~~~~~~~~~~~~~

For X = (xr, xi) and Y = (yr, yi) of one output sample, the Stokes parameters
are computed exactly, following section 1.4 (Detection) of "ngVLA Pulsar
Engine: Requirements and Trade-offs" with Y conjugated:

* I = xr^2 + xi^2 + yr^2 + yi^2
* Q = xr^2 + xi^2 - yr^2 - yi^2
* U = 2 (xr yr + xi yi)
* V = 2 (xr yi - xi yr)

Fold
~~~~

The phase of output sample i of block j of a segment in span t, for a beam
whose configuration set took effect at span t0 with phase P0 and step F, is

  phase = (P0 + F (192 k (t - t0) + 192 j + i) + offset 2^32) mod 2^48

where k is the set's ``SEGMENT_BLOCKS`` and offset is the channel's fold
offset. The bin is phase[47:40]. Each of the four sums of the bin takes the
sample's Stokes value with signed 32-bit saturation. A set takes effect at
START (t0 = N) and at the first span of the integration where an APPLY takes
effect.

Chirp range and error
~~~~~~~~~~~~~~~~~~~~~

The 64-sample overlap bounds the dispersion smear within one channel to
64 / 390.625 kHz = 163.8 us. With the dispersion constant 1 / 2.41e-4 MHz^2
pc^-1 cm^3 s, the stated DM range is therefore 0 up to the DM at which a
channel's smear reaches 163.8 us: 87 pc cm^-3 for a channel at 1.2 GHz,
1,365 at 3 GHz and 50,500 at 10 GHz. Over this range the chirp phase reaches
about 8 turns at the band edge, d1 stays below 1/4 turn, d2 reaches about
2^-10 turn and d3 stays below 2^-27 turn, which sets the seed fields (d2 40 bits and d3 24 bits
signed, with their LSB at 2^-48 turn, so that seed rounding adds under 2^-27
turn over 256 steps). The phase index p12 rounds the phase to 2^-12 turn,
which adds at most 2^-13 turn, and the cubic recurrence leaves a residual of
the quartic term of about 2^-22 turn. The chirp phase therefore stays within
2^-12 turn of the exact dedispersion chirp (up to a constant phase, which
cancels in the Stokes parameters). model/check_model.py measures the worst
case over the range: 1.22e-4 turn, half of 2^-12, almost all of it from the
rounding of p12.

The seeds fit the phase -K DM f^2 / (f0^2 (f0 + f)) - 32 f T turns, where K is
the dispersion constant, f0 the channel's centre frequency, f the offset of
bin q - 128 from it and T = 2.56 us the sample period. The linear term delays
the output by 32 samples at the centre frequency, so that the smear of both
band edges falls inside the 64 dropped samples: output time n of block j holds
the centre frequency's segment sample 192j + n - 32.

Accumulators
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Reason
   * - Chirp P, D1, D2, D3
     - 48 bits
     - Turns mod 1 at 2^-48 turn, so the recurrence is exact
   * - Fold phase
     - 48 bits
     - A step of 2^-48 turn per sample gives a period of up to 7 x 10^8 s
   * - Stokes sums
     - 32 bits signed, saturating
     - A bin takes about 390,000 samples in 0.5 s over 512 channels, so
       the power of both polarizations up to 5,000 on average still fits
   * - Span count
     - 32 bits
     - 0.5 ms spans for 24 days
