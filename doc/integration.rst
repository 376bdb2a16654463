Vegreville-CDD integration notes
================================

These notes are for you if you put Vegreville-CDD (``cdd_top`` with its four
hardened lanes ``cdd_lane``) on a chip. Ports, registers and formats are in
doc/interface.rst; doc/plan.rst gives earlier planned sizes, which the build
reports below supersede. These notes describe release 1.2.1 (commit
81bce42). Both levels are signed off, from one whole sign-off run of a
clean checkout, with the release bars (runs/release-5.rst). The files
below of both levels are built by ``make handoff`` at commit 62f4e18 from
a clean checkout (runs/handoff-1.rst), on layouts byte for byte those of
81bce42; that commit changes only how the constraints are written and
checked. Release 1.2.1 is release 1.2 (commit
8ee1265f6d9a2da5ecbe956e850d5be555d08627) with three reset faults mended:
``ingest<b>_ready`` and ``readout_valid`` now fall as ``rst_n`` falls,
``ahb_hreadyout`` rises and ``ahb_hresp`` falls as ``hresetn`` falls, and
a core-side access that gets ERROR in a short core reset is no longer
carried out. The lane is release 1.2's, byte for byte. The top has new
base layers, with release 1.2's outline, pins and bump map, so its
abstract is a drop-in replacement. Earlier releases keep their notes at their own
commits. Read "Known limitations" for what the sign-off estimates or leaves
out.

What you receive
----------------

``make handoff`` stands for ``make handoff-lane handoff-top``. Each builds its
level through ``final-lane`` or ``final-top`` (routed GDS, abstract and timing
views), writes and checks the constraints of both modes at each corner as plain SDC, copies
the files below into build/handoff/cdd_lane/ or build/handoff/cdd_top/, and
writes SHA256SUMS there. It stops with ``handoff: missing FILE`` when a file
is absent or empty. Check a copy with ``sha256sum -c SHA256SUMS``. The files
are read with standard tools and the ASAP7 kit alone. To rebuild them you
need the kit at ``$FLOW_HOME`` and the tools that README.rst lists.

=================================  =============================================
File (``D`` is cdd_top, cdd_lane)  Content
=================================  =============================================
``D.gds``                          Layout; the top's also holds the lanes'
``D.lef``                          Abstract: outline, pins, obstructions
``D_slow.lib``                     Timing view, SS, 0.63 V, 100 C
``D_fast.lib``                     Timing view, FF, 0.77 V, 0 C
``D_typical.lib``                  Timing view, TT, 0.70 V, 25 C
``D.v``                            Layout netlist, scan chains stitched, without
                                   tap and filler cells
``D.spef``                         Parasitics, one extraction for all corners
``D.def``                          Routed layout
``D.MODE.CORNER.sdc``              Constraints of each timing mode (``func``,
                                   ``shift``) at each corner (``slow``,
                                   ``fast``, ``typical``), plain SDC in ps
                                   and fF
``D.spares.txt``                   Spare groups: name, center and free cells
``SHA256SUMS``                     Checksums of every file in the folder
=================================  =============================================

``cdd_top.v`` instantiates ``cdd_lane`` as a cell, so for gate-level
simulation or flat timing you need the lane's hand-off as well as the top's.
Each timing view is written in a session of its own corner, from the
functional constraints without their set_driving_cell commands.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The constraints in constraints/ count each port budget from the clock
arrival at a register near the mean of the clock tree. That register is
found once the tree is built, by procedures of the sign-off command that
the constraints source, and it is a different register at each corner.
The handed-off SDCs hold the result instead, one file for each mode and
corner. Each is written after routing, from the final database, in a
session with that one corner loaded, as the sign-off times it: the mode's
constraints are read on the final layout with its extracted parasitics and
propagated clocks, and written out again with ``write_sdc``. Every budget
is then a plain number with a ``-reference_pin`` on the clock pin of the
register that the original constraints pick at that corner, named as in
``D.v``. Time each corner with its own file. One file for all corners
would refer them to one register, whose early and late arrivals differ by
a picosecond or two from each corner's own; a path from an input port to
an output port counts from the late arrival at one end and the early
arrival at the other, so it would take the difference twice. The writer
names the corner's library in each ``set_driving_cell``; that is removed,
so that the cell name alone stands, and ``set_units -time ps -capacitance
fF`` is added. Use the SDCs with the handed-off netlist, whose pin names
they carry.

The top's shift mode times seven paths from an input port to an output
port: from ``rst_n`` through the core reset synchronizer's test-mode bypass
to ``ingest<b>_ready`` and ``readout_valid``, and from ``hresetn`` through
the fabric reset synchronizer's bypass to ``ahb_hreadyout`` and
``ahb_hresp``. The functional mode and the lane have none.

Before the copy, scripts/check_handoff_sdc.py checks each SDC. It must hold
SDC commands alone, with no ``source``, procedure or variable. Under it the
final layout must also have the same worst setup and hold slack as under
the original constraints, and the same worst setup and hold slack on each
pair of ports that a path joins, within 1 ps, in each mode at each corner,
and no such pair may be timed under one form only. Each of these timings
is a session of its own with one corner loaded. In the run of 62f4e18 the
two forms time alike to 0.000 ps in every mode and corner at both levels,
the top's seven port pairs included (runs/handoff-1.rst). The results are
in build/cdd_lane/handoff/sdc_check.txt and
build/cdd_top/handoff/sdc_check.txt, and ``make handoff`` stops when the
check fails.

Outline and pins
----------------

The top's die is 492.480 x 246.240 um and its core 490.320 x 244.080 um
(build/cdd_top/pnr/reports/floorplan.txt). A lane is 191.484 x 115.830 um.
The lanes are u_lane0 (R0, origin 1.080, 129.024 um) and u_lane1 (MX,
1.080, 1.314 um) on the west, u_lane2 (MY, 299.916, 129.024 um) and u_lane3
(R180, 299.916, 1.314 um) on the east, with 11.88 um channels between them
and a 107.35 um column in the middle for the top's logic and its eight fold
banks. The fuse keep-out lies over the east part of u_lane1.

Signals use M1 to M7 at the top (routed on M2 to M7, since M1 holds the
cells' pins) and M1 to M6 in the lane, whose abstract blocks M1 to M6 over
its whole outline, so the top crosses the lanes on M7 only. M8 and M9 carry
power only.

=====  ====  ======  ======================================================
Edge   Pins  Layers  Ports
=====  ====  ======  ======================================================
North  159   M5, M7  ``clk``, ``hclk``, ``rst_n``, ``hresetn``; AHB-Lite
                     ``ahb_*`` (113); ``scan_en``, ``test_mode``,
                     ``scan_in[19:0]``, ``scan_out[19:0]``; all within 80 um
                     of the vertical center line (x 166.2 to 326.2 um)
West   200   M4, M6  ``ingest<b>_*``, b = 0 to 3, in the channel mouth
                     between u_lane0 and u_lane1 (y 117.1 to 129.0 um)
East   67    M4, M6  ``readout_*``, in the mouth between u_lane2 and u_lane3
Area   38    M9      ``VDD`` and ``VSS`` bump pins, see "Power"
=====  ====  ======  ======================================================

Power
-----

There is one supply, ``VDD`` and ``VSS``. The grid:

======  ===========  ===========  ==============================================
Layer   Width (um)   Pitch (um)   Use
======  ===========  ===========  ==============================================
M1, M2  0.018        0.54         Rails, lane and top
M5      0.12         2.7          Lane straps
M5      0.12         5.4          Top straps
M5      0.216        1.08         Over each memory, landing on its M4 bars
M6      0.16         5.4          Lane straps, which are its supply pins
M6      0.288        10.8         Top straps, ending 1.0 um short of a lane
M7      0.544        10.8         Top, outside the lanes; doubled within 20 um
                                  of the keep-out
M7      0.544        2.7          Over the lanes, from a pair at each lane's
                                  vertical center line
M8      2.0          6.0          Top
M9      2.0          6.25         Top; none in the keep-out
Pad     12.5-13.3    one pair in  Top, between the bump rows, 3 um from every
                     each gap     pad site; none in the keep-out
======  ===========  ===========  ==============================================

The pitch is that of each net's straps. VDD and VSS straps alternate at half
that pitch.

VDD and VSS bumps alternate at a 50 um pitch, on sites 25 um plus a multiple
of 50 um from the die's center lines. Every site whose 16 x 16 um pad lies
inside the die and outside the fuse keep-out has a bump: 38 bumps, 19 of each
rail, four rows of ten less two. build/cdd_top/pnr/reports/bumps.txt lists
each bump's net and center. The 80 x 80 um fuse keep-out on the south
edge, 120 to 40 um west of the vertical center line (x 126.24 to 206.24 um,
y 0 to 80 um), has no bump, no M9 and no Pad, and both are blocked in it.

Feed the grid at its bump pins only. Each bump has a pin on every M9 strap
of its net under its pad (two straps, 2.0 um wide and 16 um long, the
nearest a quarter of the M9 pitch west of the bump center for VDD and east
of it for VSS). Your bump pad must land on these shapes through V9 and
nothing else. The block's own Pad straps keep 3 um from every pad site, so
a bump pad on Pad touches none of them. The static IR analysis feeds each bump at eight points 2 um
apart along each of those straps (signoff/cdd_top.bumps.toml, from ``make
bump-sources``).

The static IR limit is 3% per rail at 1.25 times peak power, which is 2.4%
at peak. Of that, 0.4% at peak is a lane's share and 2.0% the top's, from the
bumps to the lane pins and the top's cells; each level is checked against
its own share. At the workload (TT) a lane draws 36.8 mW, 13.4 mW of it in
its memories, and the whole block 162.1 mW. The lane drops 0.22% and the
top 1.37%, both worst at ``u_lane1``, 1.58% together (release run,
runs/release-5.rst).

Clocks and resets
-----------------

=====  ============  ===========  =======================  =====================
Clock  Func period   Shift        Drives                   Latency, SS and FF
=====  ============  ===========  =======================  =====================
clk    888.89 ps     10 ns        Lanes, fold, ingest,     296.2-405.8 ps,
       (1.125 GHz)   (100 MHz)    readout, chains 0-18     178.7-248.6 ps
hclk   4 ns          10 ns        AHB-Lite slave, fabric   152.8-200.5 ps,
       (250 MHz)     (100 MHz)    side of the crossing,    88.8-117.9 ps
                                  chain 19
=====  ============  ===========  =======================  =====================

The two clocks are asynchronous. ``clk`` enters on the north edge and its
tree starts from a buffer at the die's center. The latencies are those of
the flat timing of both levels with extracted parasitics, over the top's
and the lanes' registers (design figures of the release run,
runs/release-5.rst). Both clocks have 27 ps setup and 8 ps hold uncertainty and 5%
derating on cells and wires (10% on the memories). The crossings between
them are held to one core period with no hold check and ask nothing of you.

``rst_n`` (core) and ``hresetn`` (fabric) are active low. Each enters a
two-flop synchronizer of its own clock, which asserts at once and releases
two edges after the pin rises; these four flops are the only ones outside
the scan chains. In functional mode each reset is held to one core period
from its pin, with no hold check, so you may assert and release it
asynchronously. Hold ``hresetn`` low across at least one rising edge of
``hclk``, because the crossing needs that width to finish a request that
the reset abandoned. With ``test_mode`` high the synchronizers are bypassed and
the pins drive the resets directly. The lanes take ``rst_n`` already
synchronized from the top.

``ingest<b>_ready`` and ``readout_valid`` are gated by the core reset, and
``ahb_hreadyout`` and ``ahb_hresp`` by the fabric reset, after their
synchronizers. They therefore change as the reset pin falls, through the
synchronizer's asynchronous clear, and not at a clock edge. Their paths
from the synchronizers' flops are timed against the port budgets below.

Port budgets
------------

Each figure is the share of the period left outside the block, counted
from the clock at a register near the mean insertion delay
(``-reference_pin``), not from the clock port, so the block's insertion
delay is already in it. Minimum delays are 0 ps. Every input is driven by
``BUFx2_ASAP7_75t_R`` and every output loaded with 3 fF, in every mode. In
shift mode every port, the resets included, has 40% of the 10 ns period
outside.

==================================  =====  ==================================
Ports                               Clock  In and out, func mode
==================================  =====  ==================================
``ingest<b>_*``                     clk    400 ps (45%)
``readout_*``                       clk    355 ps (39.9%)
``ahb_*``                           hclk   2,000 ps (50%)
``scan_in``, ``scan_out`` [18:0]    clk    40% of the period
``scan_in``, ``scan_out`` [19]      hclk   40% of the period
``rst_n``, ``hresetn``              none   one core period, no hold check
``scan_en``, ``test_mode``          none   static, held at 0
==================================  =====  ==================================

Scan and timing modes
---------------------

There are 20 chains, ``scan_in[19:0]`` to ``scan_out[19:0]``: four in each
lane and four in the top. Top chain 4b + i runs through lane b's chain i
(chains 0 to 15, on ``clk``), chains 16 to 18 through the top's ``clk``
logic and chain 19 through its ``hclk`` logic, so you shift both clocks at
100 MHz. A lockup latch sits wherever a chain changes clock branch.
build/cdd_top/scan/chains.txt gives each chain's length, ends and parity:
1,707 to 1,712 flops for chains 0 to 18 and 1,271 for chain 19. Clock gates
take their test enable from ``scan_en``. The chains exist only in the layout
netlists; in the RTL ``scan_out`` is tied low.

Every memory's clock passes a clock gate that opens on the memory's access
request, and ``scan_en`` opens them all. While you shift, each memory is
therefore clocked every cycle and carries out whatever access the shifting
flops happen to request, so its contents are undefined after a scan test.
Load the seed memories again before you enable a lane, as after power-up.

=====  =====================  ========================  =======================
Mode   Top SDC                Clocks                    Test controls
=====  =====================  ========================  =======================
func   ``cdd_top.func.sdc``   clk 888.89 ps, hclk 4 ns  scan_en = test_mode = 0
shift  ``cdd_top.shift.sdc``  clk and hclk 10 ns        scan_en = test_mode = 1
=====  =====================  ========================  =======================

The lane's ``cdd_lane.func.sdc`` and ``cdd_lane.shift.sdc`` are alike, with
``clk`` alone.

The lane as a hardened block
----------------------------

The lane is hardened once and placed four times, by ``cdd_lane.lef`` and
its three Liberty views; the top's GDS already holds its layout. Its 191
signal pins, ``clk`` included, are on the east edge on M4 (110) and M6 (81),
all within 24 um of the south edge. Every lane output comes from a flop and
every input goes to one, except ``result_ready``, ``scan_en`` and
``test_mode``. Its constraints leave the outside 55% of the period on every
port but ``clk`` (489 ps in func mode), with the top's driver and load.

Its grid is symmetric about both center lines, which the grid script
checks, so one abstract serves all four orientations. Its supply pins are
its M6 straps (0.16 um, a strap of each net every 5.4 um), which the top
joins to its M7 straps with vias. The top's own M6 straps stop 1.0 um short
of a lane.

Spare cells and metal-only changes
----------------------------------

Both levels carry groups of spare cells in their base layers: 44 groups of 15 cells on a grid
of 18 um in the lane (660 cells), and 46 groups on a grid of 21 um in the top
(711 cells, 7 groups with ``hclk`` flops).
Each group holds two ``INVx2``, a ``BUFx2``, two ``NAND2x1``, two
``NOR2x1``, an ``XOR2x1``, an ``XNOR2x1``, an ``AO22x1``, an ``OAI22x1``
and two ``SDFHx1`` on ``clk``, all RVT, with their inputs tied low by
``TIELOx1`` cells and their outputs open. Groups near the AHB slave hold
two more ``SDFHx1`` on ``hclk``. The spare flops are leaves of the ungated
clock trees and stay off the scan chains. ``D.spares.txt`` lists each
group's name (``spare_rRRcCC``, by its place), center and free cells.

A change after this release is made in metal only, on the spares, by
``make eco-lane`` or ``make eco-top`` on the release's routed database
(doc/eco.rst). A metal-only change to the lane keeps ``cdd_lane.lef``, so
the top's layout stays, but it changes the lane's GDS, netlist, parasitics
and timing views, so you take the lane's hand-off again, with the top's GDS
and views rebuilt by ``make eco-lane-at-top``. A spare flop brought into
use by such a change is not on a scan chain.

Memories
--------

==================  ============================================  ======
Macro               Use (per lane, or in the top)                 In all
==================  ============================================  ======
fakeram_256x128     Seed memories (2 a lane), fold banks (8)      16
fakeram_256x64      Segment and output buffers (4 a lane)         16
fakeram7_256x32     Reorder buffers (2 a lane)                    8
fakeregfile_64x64   FFT delay lines, stages 1 and 2 (2 a lane)    8
==================  ============================================  ======

All are the ASAP7 platform's fake memories. Their LEF and Liberty are the
kit's as it gives them (``$FLOW_HOME/platforms/asap7/lef/`` and
``lib/NLDM/``), with ``VDD`` and ``VSS`` on M4 supply bars. The kit has one
typical Liberty view for every corner and no layout for them. The
simulation models in rtl/sram_models/ are the project's own: a read in a
write cycle returns the inverted old word, and the register file flags a
read and write of one address in one cycle after its first 16 edges. The
hand-off does not copy the kit's views; take them from your kit.

Threshold voltages
------------------

The logic uses the kit's three threshold flavors, RVT, LVT and SLVT (cell
names ending in ``_R``, ``_L`` and ``_SL``). The specification allows SLVT
for at most 25% of the cells. The table counts the cells of the release
netlists (``D.v``) of release 1.2.1, from the release run of commit
81bce42 from a clean checkout (runs/release-5.rst), with the area of their LEF
outlines. Decap cells, memories and lanes are left out, and the netlists
hold no tap or filler cells. The spare cells, all RVT, are counted: 660 in
each lane and 711 in the top. ``make figures-lane figures-top``
(scripts/design_figures.py) prints the same table and fails when SLVT
exceeds the limit.

======================  =====  =======  =====  ==========  =====
Level                   Vt       Cells  Share  Area (um2)  Share
======================  =====  =======  =====  ==========  =====
``cdd_lane``            RVT     23,885  79.8%     4,066.5  82.0%
\                       LVT      5,745  19.2%       834.9  16.8%
\                       SLVT       300   1.0%        60.3   1.2%
\                       All     29,930            4,961.7
``cdd_top``, own cells  RVT     24,415  79.1%     4,373.4  82.4%
\                       LVT      5,933  19.2%       817.1  15.4%
\                       SLVT       537   1.7%       114.8   2.2%
\                       All     30,885            5,305.3
Top and four lanes      RVT    119,955  79.6%    20,639.3  82.1%
\                       LVT     28,913  19.2%     4,156.7  16.5%
\                       SLVT     1,737   1.2%       356.0   1.4%
\                       All    150,605           25,152.0
======================  =====  =======  =====  ==========  =====

Known limitations
-----------------

* The sign-off's IR analysis of the top takes each lane's current to enter
  the lane's M6 pins on its vertical center line. A lane's real current is
  spread over its whole area, so the top's drop at the lanes is pessimistic.
* The memories have typical views only, so timing derates them by 10% and
  power and IR drop are estimates. Their Liberty charges a whole access for
  each clock edge that reaches them, above the specification's figures for
  IR (doc/plan.rst compares the two for each memory). They have no layout
  and stay empty cells in both GDS files, and the sign-off traces them as
  black boxes, so spacing between two memories is checked only by the
  router's own check.
* The timing views come from the functional constraints, and one extraction
  serves all three corners, as the kit has one set of RC rules.
* The constraints in constraints/ source /opt/signoff/sdc.tcl, part of the
  project's sign-off command, for ``at_mean_arrival``. The handed-off SDCs
  hold its results on the final layout instead, so they serve that layout
  alone.
* No SDC covers capture with ``test_mode`` at 1 and ``scan_en`` at 0.
* The sign-off's DRC checks a sample of each die's windows, not all of them.
* Each memory's clock gate hangs on a branch of its own, which leads the
  registers' mean arrival by 70.7 to 77.1 ps at SS in the lane and 92.4 to
  94.4 ps in the top (26.4 to 30.7 and 37.2 to 39.4 ps at FF), with at most
  21.4 ps of slew at a memory clock pin or gate at TT. The memory paths
  keep at least 187 ps of setup into the memories and 73 ps of hold out of
  them at any corner. ``make memory-clock-lane`` and ``make
  memory-clock-top`` report each memory's lead and clock slew on the
  release layout; the sign-off's clock checks count register pins only.
