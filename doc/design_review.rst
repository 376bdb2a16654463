Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each row below is a fault that was shown
with a failing case, the fix that the specification now carries, and the test
or run that covers it. Rows S1 to S4 come from a second reading of the plan,
rows F1 to F3 were found while the specification was written, and rows G1
to G3 are faults of the planned power grid that the first sign-off runs
showed. Rows P1 to P6, V1, L1, E1, X1 and I1 come from the closure of the design:
P1 is the cause of the top's IR drop, P2 to P5 work concrete cases through
the gated memory clocks that fixed it, and the rest are faults that the
closing runs found. Rows N1 to N18 come from a reading of the plan for
release 1.2's spare cells, memory clock branch and metal-only ECO stage,
before they were built. Rows C1 to C20 come from a reading of release 1.3's
interface text (doc/interface.rst) and ECO plan (doc/eco.rst, "Release 1.3:
CLEAR") with doc/plan.rst alone, before the patch was built. Severity
"none" marks a case that showed no fault.

Test names are runs of the top-level testbench (``+test=NAME``) or unit
benches under tests/unit/. All named testbench runs pass. Where a cover entry
names a run that is still open, signoff/pending lists it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A single output macro per block cannot pair X and Y, which leave the
       FFT 512 cycles apart: pairing needs 384 accesses in 256 cycles, and
       ping-pong by block drains 192 pairs too slowly for a fold at 0.5
       sample a cycle, so every other period is a bubble (211 MS/s).
     - high
     - One output macro per polarization, each a ring of four 64-word block
       slots, four requantized samples packed per word, X and Y read in
       parallel. The sequencer checks ring slot n mod 4 at the period start.
     - ``workload`` prints ``lane_msps`` with the fold at its worst
       acceptance rate
   * - R2
     - A registered ``result_ready`` at the lane pin makes the lane advance
       on last cycle's ready while the top accepts on this cycle's, so a
       one-cycle ready drop loses one word and repeats the next.
     - high
     - Lane and top outputs come from flip-flops, and a ready input drives
       only the control of a two-entry skid buffer.
     - ``stalls`` (random ready, exactly-once scoreboard)
   * - R3
     - Three 48-bit differences and a fold offset need 160 bits against a
       128-bit seed word, and reseeding once per block is wrong because the
       two inverse passes of a period can belong to different channels.
     - medium
     - Packed signed fields sign-extended to 48 bits (d1 48, d2 40, d3 24,
       offset 16), no phase seed, widths derived from the 2^-12 turn bound.
       Reseed at every inverse pass from the block's own word.
     - model/check_model.py (phase error at the DM range's extremes),
       ``seeds``
   * - R4
     - The 128-sample delay line holds 32 bits a sample, but stage 1 feeds
       back a 17+17 difference (32767 - (-32768) = 65535), and per-sample
       tags would need two bits more.
     - medium
     - Stage 1 always halves with rounding. Pass and valid tags sit in
       registers per half-frame beside each line.
     - tests/unit/fft_engine_tb.sv (full-scale alternating input,
       bit-exact)
   * - R5
     - Negating after saturation turns a saturated -128 into -128 again, an
       error of 255 LSB, and a chirp product such as 30000+30000i at 1/8
       turn reaches 42,426.
     - low
     - (-1)^n is applied at 17 bits before rounding and saturation, and the
       chirp multiplier saturates.
     - ``saturate``
   * - R6
     - With lane pins on the south edge every lane wire and the ingest bus
       cross a 10 to 12 um channel mouth: about 640 to 770 tracks for 736 to
       916 wires.
     - high
     - Lane signal pins and ``clk`` on the east edge within 25 um of the
       south edge, facing the column. Channels carry only ingest and readout,
       and the lane's configuration port is narrow.
     - Top global route (route-1): overflow 10,471 tracks before repair,
       1 after; 14 router markers remain, 12 at the lanes' M6 pin edges
   * - R7
     - A bubble period that marks all four passes invalid strands block n-1's
       Y inverse pass when the stream pauses, so its 192 pairs and the last
       profile never leave.
     - medium
     - The decision is per block: a started block's inverse passes always
       run, and a bubble suppresses only the forward passes.
     - ``stalls`` (stream stops after a k = 1 segment and after a span end)
   * - R8
     - Registering ``scan_en`` and ``test_mode`` at the lane pins puts them
       on the scan chains, so clock-gate test enables and scan muxes follow
       shifted data.
     - high
     - Both are static signals, buffered and held by case analysis in each
       mode.
     - Scan shift simulation through all 20 chains of the placed and
       stitched lane and top netlists (tests/scan)
   * - R9
     - Bump sites at (25 + 50i, 25 + 50j) overhang a 232 um die, and the fuse
       keep-out triples the drop over ``u_lane1``, which a 1.8% top share
       cannot hold.
     - medium
     - Bump array centered on the die, a 0.4% lane and 2.0% top share at
       peak, denser top M7 and M8 around the keep-out, a power estimate
       before the grid is sized.
     - Static IR of the lane at sign-off (1.89%, over its 0.4% share, open);
       the top's with bump sources is not run yet
   * - R10
     - A fabric reset during a seed write clears its address and data after
       the core has seen the request, so channel 0 gets zeros. A core reset
       during a status read ends it with OKAY and data 0.
     - high
     - Holding registers with no reset, loaded only while idle. The core acts
       only on a request seen after its own reset. A synchronized, stretched
       core-reset flag ends a pending core-side access with ERROR, and the
       core arms for a new request only once that flag has fallen.
     - ``core_reset``, ``fabric_reset``, tests/unit/config_tb.sv,
       tests/resets/resets_tb.sv (``core_short``)
   * - R11
     - A span counter that restarts at 0 after a mid-stream core reset folds
       every later sample early, and software cannot see where the reset
       fell.
     - medium
     - After a core reset the lanes accept nothing until START names the
       next span, and input is discarded up to that span's start.
     - ``core_reset``
   * - R12
     - A 512-point FFT fits neither the 256-deep buffers nor the delay-line
       macros, and the segment format 64 + 192k no longer matches.
     - medium
     - ``FFT_POINTS`` stays 256, which the macro set fixes, with an
       elaboration check. The segment is 64 + (L-64)k.
     - First synthesis cell count in doc/plan.rst
   * - S1
     - Streams stall independently, so a core reset can stop beam 0 in span
       99 and beam 1 just inside span 100. START with span 100 then labels
       beam 1's span 101 as 100, and beam 1 folds about 25 bins off for a
       5 ms pulsar, with nothing to detect it.
     - high
     - Each ingest sideband carries the low four span bits
       (``ingest<b>_span``, 16 pins, 200 of the 218 slots of the west mouth).
       START names a span ahead of every beam, and each lane discards until
       the ``first`` word of channel 0 whose span bits match.
     - ``span_align``
   * - S2
     - An APPLY that takes effect at once mixes two phase models within one
       profile, and a requantizer change between the X and Y inverse passes
       of one block scales the polarizations differently.
     - medium
     - Each lane keeps an APPLY pending until the first block of its next
       integration. The set travels with every block (``result_config``),
       and every lane stage and the fold select their settings by it.
     - ``apply``
   * - S3
     - A swap triggered by the first sample of the next span never happens
       when the observation ends exactly at an integration boundary, so the
       last profile stays in its bank until the next reset clears it.
     - medium
     - The lane flags the last sample of an integration
       (``result_integration_last``), and the fold swaps after it without
       waiting for another sample.
     - ``stalls`` (stream stops after a span end)
   * - S4
     - A short core reset between the four beats of a seed write clears a
       beat collector in the lane, so a wrong seed is stored, and it survives
       later core resets.
     - medium
     - The four words are collected in the fabric domain and cross as one
       request. Every beat on the lane's port carries its channel and beat
       number, and only beats 0 to 3 in order write the word. SEED_WRITE
       gets ERROR unless all four words were written since the last
       SEED_WRITE or fabric reset.
     - ``seeds``, tests/unit/config_tb.sv
   * - F1
     - A block's X inverse pass and its Y inverse pass lie a period apart, so
       a seed write between them dedisperses the two polarizations with
       different chirps.
     - medium
     - A block reads its seed word once, at its X inverse pass, and holds it
       for its Y inverse pass and its fold offset.
     - ``seeds`` (write racing the reseed read)
   * - F2
     - If the fold wrote a new phase model into the set that it believed was
       idle, a second APPLY shortly after an integration boundary would
       overwrite the set still used by samples in flight from the lanes.
     - medium
     - The lane shows an APPLY as pending until the first sample of the new
       set has left its result port, and an APPLY while any enabled lane
       shows one gets ERROR. The set index written is the one the lane does
       not use.
     - ``apply``
   * - F3
     - The overlap of 64 samples bounds the dispersion smear within one
       channel. Beyond it the overlap-save output is corrupted however
       exact the chirp is.
     - medium
     - The specification states the DM range by this bound, and the chirp
       error is checked over that range.
     - model/check_model.py
   * - G1
     - The lane grid of the plan (M5 every 5.4 um, M6 every 10.8 um for each
       net) dropped 1.89% inside the lane against its 0.4% share: a memory's
       current entered through a few vias, VSS straps stood 10 um from the
       lane's edges, and clock buffers at row ends beside the memories were
       fed from one side.
     - high
     - M5 straps of each memory's own every 1.08 um, core M5 every 2.7 um,
       M6 every 5.4 um, and clock buffers kept 4 um off the memories. The
       M5 tracks left to signals fall from 89% to 79%, and the lane still
       meets timing.
     - runs/signoff-lane-3.rst (0.35%)
   * - G2
     - The top's mesh of the plan (M8 1.0 um every 12 um, M9 1.6 um every
       12.5 um) dropped about 10% from the bumps, and each lane's current is
       taken to enter its M6 pins on its center line.
     - high
     - M8 and M9 at 2.0 um every 6.0 and 6.25 um, M7 over the lanes every
       2.7 um with a pair at each center line, every strap under a bump pad
       fed. The drop was then 2.7% to 2.9%, still over the top's 2.0%,
       until P1 and P6 below.
     - runs/signoff-top-3.rst, runs/closure-1.rst
   * - G3
     - Vias that fill a memory's M4 bar (0.096 um, four minimum widths)
       break rule M4.W.3 where the memory has no drawing, as inside the
       lanes at the top.
     - medium
     - Vias on the bars with M4 pads three minimum widths tall.
     - runs/signoff-top-2.rst, runs/signoff-top-3.rst
   * - P1
     - Every memory was clocked on every edge, and its Liberty charges a
       whole access on each, so the 48 memories drew 176 mW of the
       292.6 mW at the workload whatever their access rate (a seed memory,
       read once a block, as much as a register file). The lanes drew about
       2.7 W/mm2 and the top's drop at ``u_lane1`` read 2.94%.
     - high
     - Each wrapper clocks its macro through ``cdd_clock_gate`` with its
       access request, one gate for each register file port. The lane's
       power falls from 63.8 to 42.5 mW.
     - runs/closure-1.rst, memory table in doc/plan.rst
   * - P2
     - Gated memory clock, an access in the first cycle after the gate
       opens: the request rises in cycle t for the edge that ends it.
     - none
     - No fault. The gate's latch is open while the clock is low, so the
       request passes the very edge at which the macro samples it, as
       before. The request now also meets the gate's setup, which is the
       macro's own less the gate's delay, and setup is met at SS.
     - every testbench run, slack of both levels
   * - P3
     - Back-to-back accesses through a gated memory clock.
     - none
     - No fault. The gate stays open and passes one pulse a cycle. In
       release 1.0 the stage 2 register file read and wrote every cycle, so
       its gates saved nothing; release 1.1 packs two samples a word and
       accesses it every other cycle.
     - workload run, memory table in doc/plan.rst
   * - P4
     - A read while ``scan_en`` is high: the test enable opens every gate,
       so each memory is clocked in every shift cycle and does whatever
       access its request, driven from shifting flops, asks. Reads only
       reach flops that take their scan input, but writes change the
       memory's contents.
     - low
     - Memory contents are undefined after a scan test, as they already
       were with free-running clocks. doc/integration.rst tells you to
       reload the seed memories after one.
     - scan shift simulation (chains only)
   * - P5
     - Hold at the memory pins at FF: the gate adds its delay to the
       macro's clock, which now arrives after the registers that launch
       its address and data.
     - medium
     - Each gate stands beside its memory's clock pin, off the memory's
       edge, so the gated clock is a short wire, and hold repair covers
       the rest. The worst memory pin keeps 13 ps of hold at FF.
     - lane and top slack at FF
   * - P6
     - A lane's current, in the sign-off's analysis, enters its M6 pins on
       its vertical center line, 22 to 28 um from the nearest pads. With
       M8 and M9 at their widest, M8 carried the largest part of the drop
       (11.0 of 20.6 mV at ``u_lane1`` on VSS).
     - high
     - A VDD and a VSS strap on the Pad layer in each gap between the bump
       rows, joined to every M9 strap of its net, in parallel with M8.
     - runs/ir-path-1.rst, runs/closure-1.rst
   * - V1
     - Five lane mutants survived the benches: two show at the ports only
       with a START to a running lane or a copy at every phase of the
       period, and three change no output.
     - low
     - A bench of the lane alone catches the first two. The other three
       are proved equal to the original module, each beside a control
       that must fail.
     - runs/mutants-2.rst, ``make mutant-proofs``
   * - L1
     - Lane memories in neighbouring columns stood 0.010 to 0.020 um apart
       once snapped to the sites, closer than their M1 to M4 obstructions
       allow: six router markers and 667 faults in the router's own check.
     - medium
     - Stacked memories and the backs of neighbouring pairs stand one
       halo apart, taken out of the pin channels.
     - runs/markers-1.rst
   * - E1
     - CI proved only the synthesized lane equal to its RTL, not the last
       netlist of its flow. A proof of the placed lane ran 14 minutes and
       ended undecided, which fails.
     - medium
     - The proof of the placed lane, chains stitched, holds ``scan_en`` at
       0, drops ``scan_out`` from both sides, takes the synthesis hints and
       has a wall budget of 300 s. It passes in about 25 s, and netlists
       with one gate changed fail.
     - CI step "lane equivalence, placed", runs/ci-1.rst
   * - X1
     - The reset bypass mux came out of synthesis as a hazard-free OA222
       whose consensus term joins the raw reset to the synchronized one in
       functional mode, so the crossing entry for it rested on a reason.
     - low
     - The mux is the fixed-cell wrapper ``cdd_reset_mux`` (an inverter
       and an AO22), and the crossing entry is gone.
     - crossings check of the top
   * - I1
     - A core reset in the cycle after seed beat 3 writes the seed word but
       clears the acknowledge before the fabric samples it, so the access
       ends with ERROR.
     - low
     - The outcome is specified. Software waits for the core to leave
       reset and writes the word again, which is safe to repeat.
     - ``+test=core_reset``
   * - B1
     - Flat timing of the recovered lane under a top read +0.76 ps at SS,
       on ``u_lane1/u_seed.hold[16]`` to ``u_lane1/u_chirp.second[47]``,
       where the lane alone and the same path in ``u_lane2`` gave +23.3
       and +24.5 ps (release 1.0: +23.0 ps flat).
     - high
     - Not reproduced on the release candidate (commit 07eb106): flat
       timing gives +39.0 ps at SS, the same in every lane copy. The cause
       of the earlier reading was not found, so flat timing stays a
       project check of every whole sign-off, with +20 ps as its bar.
     - ``make flat-timing`` in the release run (runs/signoff-release-2.rst)
   * - B2
     - signoff/cdd_top.bumps.toml was not tied to the layout. On the new
       die the old file still put every feed point on an M9 strap of its
       net, but most of them under no pad, and the IR check ran on them.
     - medium
     - The file was regenerated for the new die, and ``make
       check-bump-sources`` compares it with the routed top's bumps; it
       joins the project's checks.
     - ``make check-bump-sources``, which fails on release 1.0's file
   * - B3
     - The memory clock lead leaves the tree buffer above a removed leaf
       with no load when it fed only that leaf: four in the lane
       (``clkbuf_4_0``, ``clkbuf_4_3``, ``clkbuf_4_4``, ``clkbuf_4_8``).
     - low
     - Not present in release 1.1: its routed lane has no clock driver
       without a load. A lane trial adds the removal and a check in the
       tree step that stops on such a driver, seen to stop on a planted
       chain. It is not in the flow of release 1.1.
     - runs/lead-trial-1.rst
   * - B4
     - The lead is uneven (6 to 80 ps against the registers' mean arrival
       at SS, not about 45 ps), the lead buffer sits at its tap and drives
       up to 110 um to the gate, and a gate's clock pin sees 71.2 ps of
       slew at TT (release 1.0: 59.9 ps). The sign-off's clock slew check
       counts register clock pins only. The stage 2 line's outputs keep
       80 ps of hold, not over 160 ps.
     - medium
     - Fixed in release 1.2. The memory clock gates hang on a branch of
       their own from the clock's root net, balanced by the tree builder
       and delayed at its root to a lead set at FF (doc/plan.rst, Memory
       clock). The tree step stops on a spread over 15 ps at SS or a slew
       over 50 ps, and ``make memory-clock-lane`` and ``-top`` fail on
       release 1.1's layouts (spread 27.8 and 22.3 ps, three lane gates
       over 60 ps at TT).
     - ``make memory-clock-lane`` and ``-top`` in the release run
       (runs/release-3.rst), runs/lead-trial-1.rst
   * - B5
     - ``make buffer-causes-lane`` printed "Nothing to be done", because
       make searches no pattern rule for a phony target.
     - low
     - Explicit rules for both levels.
     - ``make -n buffer-causes-lane`` prints the recipe
   * - B6
     - The plan's statements did not all match the runs: the lane's hold
       margin, the number of new clock gates in a fold engine (six gates
       for seven register groups), the lead and output hold of B4, and
       the hold buffers (2,098 to 920 was measured on release 1.0's
       netlist).
     - low
     - doc/plan.rst was corrected against the release run.
     - runs/signoff-release-2.rst
   * - B7
     - The pass that holds registers inverted could put an inverter ahead
       of a synchronizer, cannot apply to the asynchronous reset flops, and
       shortens hold paths by an inverter.
     - low
     - The pass left rtl/common (the synchronizers and reset flops) and
       every crossing alone. The crossings check passes at both levels, and
       hold at FF keeps +11.8 ps in the lane after it.
     - crossings and slack checks of the release run
   * - B8
     - The argument that joins the two parts of the rotator proof said
       that every path passes the same number of registers, but the turn
       passes five and the data four.
     - low
     - The text now states the count for each input, which is equal in
       both rotators, and names the unit bench that would show a
       difference.
     - ``make unit-fft_rotator_w16``
   * - B9
     - ``u_number_gate`` in each fold engine takes ``!rst_n`` in its
       enable, so the gate's latch can pass a runt pulse when the reset
       asserts.
     - none
     - The reset holds for several edges and the counter is cleared by it,
       so a runt pulse changes nothing. The crossings check of the top
       passes with it.
     - crossings check of the release run
   * - B10
     - sta 3.1.0 leaves the flops behind a clock gate whose test enable is
       held at 1 untimed in shift mode, and the top now has 24 more such
       gates.
     - low
     - Flat timing runs in the layout tool's timer, which times them; the
       note in mk/checks.mk no longer offers sta.
     - ``make flat-timing``
   * - B11
     - The hold uncertainty of the port registers also applies to their
       scan inputs in shift mode, which took their hold buffers from 183
       to 282.
     - low
     - None. In the lane trial, setting it in functional mode alone
       changed nothing, because that mode times the scan inputs too.
       Leaving the port registers' scan inputs out of that repair saved
       17 hold buffers, not 100, and with the memory branch of release 1.2
       it took the lane's hold at FF from +11.3 to +8.9 ps
       (``scan_in[0]`` to ``re_carry[15]/SI``), so the repair stays.
     - runs/lead-trial-1.rst, runs/clock-branch-1.rst
   * - N1
     - A plain grid of spare groups misses the lane's channels between
       memory pairs, which hold 4,399 cells and 880 flops: at a 17 um
       pitch no column lands in the reorder channel (51 um to a group), at
       16 um the segment channel is empty.
     - high
     - A grid point takes a group where its square holds at least 20
       logic cells or port pins, and a blocked group moves up to half a
       pitch, so the channels get a group in every row. The farthest
       logic cell is 17.6 um from a group's center.
     - ``scripts/spare_list.tcl`` (``make final-lane``), which reports the
       farthest logic cell
   * - N2
     - At a top pitch of 20 to 25 um no grid row falls in the 11.88 um
       channels, where the ingest slices stand from x = 62 to 193 um, and
       at 22 um a bank channel is 77.5 um from a group.
     - medium
     - The same placement by logic count, at 21 um in the top: the west
       channel carries a row of groups and each bank channel a column.
       The farthest logic cell, a repeater in the east channel, is about
       31 um from a group's center.
     - ``scripts/spare_list.tcl`` (``make final-top``)
   * - N3
     - The chain stitcher takes every scan flop, so a spare flop that
       exists at stitching joins a chain, and the check of its select
       then stops on its tied enable.
     - medium
     - The stitcher skips the spare flops by name (``spare_rNNcNN_``),
       in its chains and in its select check.
     - ``make scan-shift`` (chains as in release 1.1)
   * - N4
     - The router moves neighbouring wires and clock trunks during an
       ECO, and the frozen check compares the tree's cells, not its
       wires. A moved trunk would change the lane's insertion against a
       top that was balanced to it.
     - high
     - The ECO stage holds every untouched net as special wiring while it
       routes, and puts each net's own wire back afterwards.
       ``scripts/check_eco_wires.py`` then compares every untouched net,
       every component and the supplies with the base's DEF, and stops on
       any difference.
     - ``make eco-lane`` and ``make eco-top`` on the trials
       (runs/eco-trial-2.rst); the check fails on a DEF with ten nets
       rerouted but not listed
   * - N5
     - The stage adds paths without hold repair: at FF a new path between
       flops has about 30 ps less the skew, and lane clocks span 108 to
       141 ps there.
     - high
     - The stage stops where hold at FF falls under +8 ps (or the base's
       own slack) or setup at SS under +20 ps. A miss is mended in the
       patch with a spare buffer as delay. The spare flops stay off the
       chains, so no new scan path is made.
     - ``eco_patch.py summary`` in each trial (runs/eco-trial-2.rst)
   * - N6
     - Comparing register cones alone misses a changed clock gate enable,
       and a new register behind a gate would get an ungated spare flop.
     - medium
     - Every non-clock input of a sequential cell is an endpoint: register
       data, clock gate enables and memory inputs, and so are the output
       ports. A new register behind a clock gate stops the stage.
     - the endpoint counts in the trials' plans (runs/eco-trial-1.rst)
   * - N7
     - Joining a spare flop to a lane chain changes its length and parity,
       and the top's chain list, which runs through the lane's, goes
       stale.
     - high
     - A spare flop brought into use stays off the chains, so no chain
       list changes. The ECO report lists it, and it has no scan test
       until a base-layer release stitches it.
     - doc/plan.rst, Spare cells; the trials' reports
   * - N8
     - The top's stages hash the lane's views and chain list, so a lane
       ECO that rewrote them would lay the whole top out again.
     - high
     - The lane ECO writes its own folder, and ``make eco-lane-at-top``
       merges the top's GDS again with the ECO'd lane, writes the top's
       views and runs flat timing, without touching the top's layout.
     - runs/eco-trial-2.rst (the top's DEF checksum unchanged)
   * - N9
     - An included configuration cannot be overridden, the rtl check reads
       rtl/ rather than the patched copy, and a frozen start in the
       folder that the ECO writes compares the result with itself.
     - medium
     - ECO variants are configurations of their own
       (``signoff/cdd_lane.eco.toml``, ``signoff/cdd_top.eco.toml``,
       ``signoff/cdd_top.lane-eco.toml``) with the ECO's name in
       ``[vars]``, a design description on the patched RTL, and a frozen
       start copied into the ECO's ``base/`` folder.
     - ``signoff validate`` on the three; the trials' sign-off runs
   * - N10
     - A base rebuilt from the release's commit may differ from the
       release, and the frozen check would still pass against it.
     - medium
     - The stage checks the base's DEF and netlist against the release's
       checksums in eco/release.sha256 and stops on a difference.
     - ``make eco-lane`` on a base that differs
   * - N11
     - A spread check alone passes even leads that are all too small to
       meet the memories' 50 ps of hold, and the plan gave no lead.
     - medium
     - The lead is set at FF, where that hold is judged (25 ps in the lane,
       30 in the top), and the report gives the lead at every corner.
       Memory inputs that the lead does not cover are repaired with
       buffers, so a short lead costs cells, not function.
     - ``make memory-clock-lane`` and ``-top``, ``make buffer-causes-lane``
   * - N12
     - A top branch from the root would lead the fold banks by about
       250 ps and break hold out of them (196 ps of clock to output).
     - medium
     - The top's branch is delayed at its root to a lead of 30 ps at FF,
       about 90 ps at SS, and hold out of the banks keeps about 95 ps at
       SS.
     - ``make memory-clock-top``
   * - N13
     - The plan overstated the hold out of the memories, gave 40 ps for
       their hold time and kept the old lead in two sections.
     - low
     - The plan gives the figures of the first release run of 1.2, 50 ps
       of hold time and the branch in every section.
     - doc/plan.rst against runs/release-3.rst and runs/clock-branch-1.rst
   * - N14
     - Spares and their tie nets are dont_touch, which stops a rewiring,
       and a check of places alone misses a resize or a threshold swap.
     - low
     - The stage lifts dont_touch for each move alone and compares each
       cell's master as well as its place.
     - the trials' logs; the place check fails on a moved fill cell
   * - N15
     - The plan gave no spare count, area, leakage, clock power, pitch or
       distance.
     - low
     - doc/plan.rst gives them from the release run.
     - runs/release-3.rst
   * - N16
     - The plan left out the ``hclk`` skew and B11.
     - low
     - The 124 ps is a clock gating check high in the tree, not register
       skew (doc/plan.rst, Memory clock). B11 is closed above.
     - doc/plan.rst
   * - N17
     - The trial changes were not chosen, and the locked bench must not
       see them.
     - low
     - The lane trial writes a marker flop from a reserved lane address
       and shows it on ``result_channel[8]`` while ``result_valid`` is
       low. The top trial holds a scratch bit in the reserved bit 31 of
       ``CORE_STATE`` on ``hclk``.
     - ``make eco-bench-lane`` and ``-top`` (runs/eco-trial-1.rst)
   * - N18
     - Checked without a fault: the mix builds a 2-bit counter with enable
       and reset, an enabled register, a set and clear flag, a two-way mux
       and the reset bypass in one group each; a tie cell's fanout has no
       limit; the kit has no antenna rules; the keep-out holds no column
       logic; the spare flops are constant to equiv, rtl and crossings.
     - none
     - None needed.
     - the release run's checks
   * - C1
     - The plan cleared two saturation registers without naming which feeds
       STATUS and which the profile header. Read one way, a CLEAR in
       mid-integration wipes the header bit of the profile in progress;
       read another, a saturation in the clearing edge is lost.
     - high
     - The fold's ``saturated`` feeds only ``saturated_seen`` (STATUS
       [23:20]); the header takes ``integration_saturated``, which the
       change leaves alone. ``saturated`` keeps an addition that clamps in
       the clearing edge, and ``saturated_seen`` ignores the fold's flags
       in that edge and takes them one cycle later (doc/eco.rst, Release
       1.3: CLEAR).
     - ``clear_tb`` ``+test=running`` (header bits against the model after
       a CLEAR); the sign-off's equivalence check of the ECO'd top
   * - C2
     - ``status_clear`` runs from the middle of the top to four fold
       engines up to 130 um away, and to 28 patch inputs, on x1 spares. A
       first ECO of the top broke the slew limit on it (1,245 ps against
       320) and missed setup by 751 ps.
     - high
     - ``status_clear``, a register, gives the clear a whole cycle, and the
       planner buffers a net of many or far-spread loads and a layout net
       whose new loads lie far away. Open: the top's ECO does not yet close
       (C15).
     - runs/eco-clear-1.rst
   * - C3
     - No flow combined the ECO'd top with the ECO'd lane; the top's ECO
       placed release 1.2's lane, and both mixed products break CLEAR or
       APPLY.
     - high
     - The top's ECO waits for the lane's ECO of the same change and places
       its views and GDS; ``make signoff`` signs off that pair. The guide
       says that neither ECO'd level works with the other level of release
       1.2.
     - ``make signoff`` (runs/release-5.rst)
   * - C4
     - The ordering promises depend on the ratio of the clocks, which the
       interface did not bound: with ``hclk`` faster than ``clk`` the OKAY
       can come before the lanes clear, and a relaunch after a fabric reset
       can reload the holding registers while the core still takes the old
       request.
     - medium
     - doc/interface.rst bounds ``hclk`` to between one fifth and two
       thirds of ``clk`` (0.22 at the nominal clocks), and requires
       ``hresetn`` to stay low across at least one rising edge of ``hclk``.
       Together they give the crossing's orderings.
     - None at other ratios; the benches run at the nominal clocks
   * - C5
     - "No event is lost to a clear" does not hold from software's side: an
       event after the last STATUS read and before the clear is cleared
       unseen.
     - medium
     - The interface says so, and tells software to read STATUS just before
       a CLEAR. A write-one-to-clear mask was not taken, because it would
       widen the patch to every lane port register.
     - ``clear_tb`` ``+test=edge``
   * - C6
     - The same-cycle rules were given in internal cycles that no port
       shows.
     - medium
     - The lane port's rule is given at the port (a CLEAR written in cycle
       c acts in cycle c + 1); the top's rows name the cycle in which the
       lane or the core takes the CLEAR and say what a read after the OKAY
       shows.
     - ``clear_lane_tb`` ``+test=edge`` (exact, at the lane port);
       ``clear_tb`` ``+test=edge`` (a sweep of one core cycle steps)
   * - C7
     - A patch in front of a register with a deep cone lengthens its setup
       path. The first lane ECO put five spare cells behind the format
       check and left +14.3 ps at SS.
     - medium
     - The planner patches one input of the gate that drives the register,
       the one nearest to the registers, where that gate drives nothing
       else, and builds a clearing AND as one AO22. The lane's stage
       reports +26.9 ps at SS after the ECO.
     - runs/eco-clear-1.rst; the lane's ECO sign-off
   * - C8
     - The stage's hold stop falls to the base's own slack where that is
       lower, and hold inside the lane reads worse in flat timing.
     - medium
     - Release 1.3 keeps +8 ps at FF as a goal of each ECO configuration
       and checks flat timing over the ECO'd netlists.
     - the ECO configurations' goals; ``make eco-checks`` (flat timing)
   * - C9
     - A buffer written into the patch as delay or repeater does not
       survive synthesis or the planner.
     - medium
     - Repeaters are the planner's own (C2). The guide no longer offers a
       delay buffer in the patch; no hold miss has needed one.
     - runs/eco-clear-1.rst
   * - C10
     - A cleared register behind one of the fold's clock gates would lose a
       CLEAR while the gate is closed, or a patched enable would clock the
       gate's other registers.
     - none
     - Every register that the change reaches is on an ungated branch,
       except ``cfg_address`` and ``cfg_data``, whose gate the change opens
       in the clearing cycle.
     - the base netlist; ``clear_tb`` ``+test=running`` (CLEAR with the
       readout stalled)
   * - C11
     - The qualification of ``held_clear`` rests on a written reason.
     - low
     - In the ECO'd top every path from ``held_clear`` into ``clk`` logic
       passes the gate that combines it with ``action_start``, a
       controlling input while no request is taken. The ECO configuration
       lists the crossing with that reason.
     - the sign-off's crossings check of cdd_top-eco
   * - C12
     - ``held_clear`` has no reset, and the reset of the other holding
       registers was not stated.
     - low
     - None of the holding registers has a reset (doc/eco.rst), so a fabric
       reset changes none of them while the core may still take a request.
     - ``clear_tb`` ``+test=running`` (a fabric reset swept over a CLEAR)
   * - C13
     - ``held_clear`` is off the chains, so scan neither loads nor observes
       it, and its value in a capture cycle is unknown.
     - medium
     - None in metal. doc/integration.rst lists the spare flop and the
       faults that scan does not reach; the CLEAR tests cover the function.
     - doc/integration.rst; ``make eco-checks`` (scan shift of the ECO'd
       netlists)
   * - C14
     - Probing the release with a CLEAR during a core reset gives ERROR,
       and probing while running loses sticky bits.
     - medium
     - The interface tells software to probe once ``CORE_STATE`` reads 0
       and before START, when no sticky bit can be set.
     - ``clear_tb`` ``+test=commands`` and ``+test=core_reset``
   * - C15
     - Forcing the lane port registers for a CLEAR, and the AHB slave's
       changed decisions, patch 36 or more registers in the middle of the
       top.
     - high
     - Open. In eleven tries the top's patch took 123 to 231 spare cells,
       where the groups within about 40 um of the configuration logic hold
       about 130 of the types it needs; the spares spread, and setup or the
       slew limit failed. The AHB slave's state machine is copied because
       synthesis gives its unreachable states other values in the two
       netlists, so no two-term patch matches it.
     - runs/eco-clear-1.rst
   * - C16
     - Existing tests that expect release 1.2's answers, and the lane's
       decode of several command bits, were left open.
     - low
     - The locked bench writes only 0x0 and 0x3 to ``COMMAND`` (ERROR in
       both releases) and only START to the lane. The lane carries out each
       bit that is set; the CLEAR benches check both releases' rules.
     - ``make eco-bench-top`` and ``-lane``; ``clear_tb`` and
       ``clear_lane_tb`` ``+test=commands`` (``+release=1.2`` on rtl/)
   * - C17
     - No row gave the answer to a core reset while a CLEAR is in flight.
     - low
     - Added to the ordering table: the bits are cleared either way, and
       the answer is OKAY or ERROR as the acknowledge went.
     - ``clear_tb`` ``+test=core_reset``
   * - C18
     - The plan's spare table gave one tie cell a group; the layout has
       two, and three in groups with ``hclk`` flops.
     - low
     - doc/plan.rst and doc/eco.rst give the layout's count.
     - the spare lists of the release run
   * - C19
     - Wording: "never, but as every core-side access", "shows the clear",
       internal terms in the interface.
     - low
     - Reworded in doc/interface.rst.
     - doc/interface.rst
   * - C20
     - The interface and the plan contradicted each other on the lane's
       decode, and a bit 2 left in ``cfg_data`` after a CLEAR could reach a
       later APPLY.
     - medium
     - The lane carries out each command bit that is set, as the interface
       says; the top writes a whole word at every APPLY and START step, so
       no bit 2 is left over.
     - ``clear_tb`` ``+test=running`` (CLEAR, then APPLY, then STATUS);
       ``clear_lane_tb`` ``+test=commands``
