Lane trial of the memory clock lead and the port hold margin
============================================================

Each memory of the lane is clocked through its own clock gate, which stands
4 um off the memory's edge beside its clock pin. After the tree is built,
the gate is taken off its leaf and fed from a buffer that is tapped higher
up the tree, so that the memory captures ahead of the registers that write
it and the memory pins' hold is met by skew rather than by buffers. This
trial fixes three review findings of that step and of the hold repair
(doc/design_review.rst, rows B3, B4 and B11). It was run on the lane only,
from the RTL of release 1.1. The flow changes are not part of the project's
flow: runs/lead-trial-1.patch holds them (generated with ``git diff`` from
the trial's tree), and applied to commit 87ffb70 it rebuilds the trial with
``make final-lane``. Synthesis and the stages up to scan
stitching gave databases equal to those of the release candidate
(8_scan.odb and the netlist compare equal), so every difference below comes
from the tree and routing steps.

Cause and fix
-------------

B3. The lead removed a leaf buffer that fed only the gate but left the
buffer above it driving nothing. The tree step now removes every buffer
above a moved gate whose output is left without a load, and then stops with
an error if any clock net has a driver and no load. The release candidate's
lane has no such driver (0 in its tree and final databases), so the removal
did nothing in this trial. To see the check fail, a scratch copy of
flow/cts.tcl hung the first seed memory's gate behind two planted buffers
(``chain_upper`` and ``chain_lower``) right after the tree was built. With
the removal loop disabled (``while {0}``) the step ended with exit status 1
and the message below. With the removal in place it took out both buffers
and passed::

  Error: cts_chain_noremoval.tcl, 585 cts: 1 clock drivers without a load: chain_lower
  cts: chain_lower left without a load, removed
  cts: chain_upper left without a load, removed
  cts: 2 tree buffers removed above the memory clock gates

B4. The lead buffer stood beside the leaf's parent and shared its input,
so it drove up to 110 um to its gate. Every lead buffer hung on the level-1
trunk (``clknet_1_0_0_clk``), and the gates far from it saw up to 93.0 ps of
slew at TT. The buffer now stands beside its gate, on the side away from
the memory, and is legalized with the rest. For each gate the flow times
the path from the buffer's input to the memory with each of the clock
buffers, ranks every tree net by the lead it would give against
``pnr(macro_clock_lead)`` (now a time, 45 ps at SS) plus 0.5 ps per micron
of branch, wires the best four choices in turn and keeps the best measured
one whose gate slew meets the tree's 50 ps. The new script
scripts/memory_clock_lead.tcl reports each memory's lead against the flops'
mean late arrival, its gate's clock slew and the setup and hold slack of its
paths, and ``make memory-clock-lane`` fails where a gate has more than 60 ps
of slew at TT. On the release databases it fails (3 gates over, worst
92.1 ps, on the flow's extraction). On the trial it passes.

The lead is still uneven. A buffer and the gate take about 70 to 84 ps at
SS, as long as two stages of the tree, so a buffer beside the gate leads
its memory by roughly one stage only when its tap is the level-1 trunk. The
trunk passes within 33 um of the FFT line memories and the first reorder
memory, which now lead by 41 to 44 ps. Near the output, segment and seed
memories and the second reorder memory the level-3 nets are the earliest
within reach, and they give 5 to 10 ps. Three scratch runs of the tree step
tried the alternatives. With every far buffer on the trunk, 70 to 90 um
away, the slew at their inputs and at two level-3 buffers rose to 200 to
310 ps on the estimates. With the buffer left at the trunk, as before but a
BUFx12, five gates still saw 61 to 104 ps at TT. With a wider search of
taps, the first output memory took the trunk at 89 um, the trunk's loads
reached 135 ps, and the memories chosen after it fell to -15 ps. An even
lead of about 45 ps therefore needs an earlier branch of the tree toward
the north row of memories.

B11. The wider hold uncertainty of the port registers is now set in
functional mode only, in the tree and routing steps. That alone changed
nothing. A scratch run with the uncertainty in both modes gave the same
cell and hold-buffer counts (29,444 and 1,024), because functional mode
also times the SI pins
(``u_control.config_data[6]/SI`` loses 8 ps of slack in the functional scene
when the uncertainty is set there). The port registers' scan inputs are
therefore also taken out of that hold repair with ``set_false_path -hold``,
which ``unset_path_exceptions`` removes afterwards. The shift mode repairs
them to the usual margin. This saved 17 hold buffers in the lane, not about
100. The hold cells on the port registers' scan inputs fell from 26 to 9
(29 in the release candidate), and those on their data inputs numbered 181
(176 in the release candidate).

Results
-------

``make final-lane`` and ``make buffer-causes-lane`` ran on CPUs 0 to 3
with four threads. The first ``make final-lane`` synthesized and laid out
the whole lane. Later ones redid the tree step onward after the flow
changed, and the last gave a DEF and netlist equal to those signed off. The
sign-off command ran with ``--only
slack,clocks,electrical,corners,parasitics,sdc,constrained,exceptions,placement,routing,structure,size``
into build/signoff-trial/cdd_lane, and all 12 checks passed::

  figures: synth_cells=26249 die_area_um2=22180 core_area_um2=21520 cell_area_um2=4887.7
    wire_length_um=1.6376e+05 period_ns=0.88889 setup_slack_ns=0.052682 hold_slack_ns=0.00817
  SIGNOFF PARTIAL cdd_lane (not signed off): 12 passed

``make memory-clock-lane`` on the trial, on the flow's own extraction::

  memory clock: cdd_lane at the slow corner on extracted wires
  memory clock: lead 5.1 to 44.6 ps, worst gate slew 27.5 ps (at most 60 at the typical corner)
  memory clock: setup into the memories at least 436.7 ps, hold out of them at least 110.0 ps
  memory clock: cdd_lane at the typical corner on extracted wires
  memory clock: lead -0.1 to 31.6 ps, worst gate slew 19.5 ps (at most 60 at the typical corner)

The release candidate's figures come from the sign-off report and
databases of its clean-checkout run (signoff-lane-6), which release 1.1's
release run reproduces exactly. Its hold and clock classes
come from the same two scripts that ``make buffer-causes-lane`` runs, pointed
at copies of its final database and parasitics. Leads, gate slews and
memory slacks on both sides were timed on the sign-off's own parasitics
(SS, TT and FF), the lead as the flops' mean late arrival less the memory
clock pin's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release candidate
     - Trial
   * - Placed cells
     - 29,521
     - 29,427
   * - Hold buffers: memory inputs, input ports, scan, register, all
     - 728, 176, 161, 36, 1,101
     - 655, 181, 140, 31, 1,007
   * - Clock buffers: gate feeds, register leaves, trunk
     - 17, 195, 20
     - 17, 195, 20
   * - Setup at SS (sign-off)
     - +48.1 ps
     - +52.7 ps
   * - Hold at FF and SS (sign-off)
     - +11.8 and +31.3 ps
     - +8.2 and +21.0 ps
   * - Memory gate clock slew at TT, worst
     - 93.0 ps (second reorder memory)
     - 19.5 ps
   * - Memory lead at SS
     - 9.5 to 37.3 ps
     - 4.7 to 44.0 ps
   * - Setup into the memories and hold out of them, at SS
     - at least 420.0 and 116.6 ps
     - at least 444.4 and 111.6 ps
   * - Register clock arrival at SS (flow), sign-off skew and mean latency
     - 218.8 to 266.1 ps, 38.0 ps, 227.6 ps
     - 223.1 to 276.1 ps, 37.6 ps, 226.6 ps
   * - Port register skew at SS (sign-off, at most 44.4 ps)
     - 13.8 ps
     - 17.3 ps
   * - Clock drivers without a load
     - 0
     - 0
   * - Utilization after routing
     - 54.67%
     - 54.67%
   * - Router markers
     - 0
     - 0

.. list-table:: Lead at SS and gate slew at TT by memory clock pin
   :header-rows: 1

   * - Memory clock pin
     - Before
     - After
     - Tap and buffer after
   * - ``u_fft.u_stage1_line.u_macro`` rclk, wclk
     - 37.2 ps, 25.8 ps
     - 43.9 ps, 19.4 ps
     - trunk at 4 um, BUFx4
   * - ``u_fft.u_stage2_line.u_macro`` rclk, wclk
     - 36.4 ps, 26.3 ps
     - 43.7 ps, 19.3 ps
     - trunk at 8 um, BUFx4
   * - ``u_reorder.g_macro[0]``
     - 34.0 ps, 30.1 ps
     - 41.1 ps, 19.5 ps
     - trunk at 33 um, BUFx4
   * - ``u_reorder.g_macro[1]``
     - 9.5 ps, 93.0 ps
     - 9.9 ps, 11.2 ps
     - ``clknet_3_2__f_clk`` at 36 um, BUFx12
   * - ``u_seed.g_macro[0]`` and ``[1]``
     - 20.1 ps, 50.2 ps
     - 4.7 ps, 11.6 ps
     - ``clknet_3_2__f_clk`` at 16 to 20 um, BUFx12
   * - ``u_segment.g_macro[0]`` and ``[1]``
     - 23.3 ps, 60.4 ps
     - 5.3 ps, 12.6 ps
     - ``clknet_3_5__f_clk`` at 18 to 20 um, BUFx12
   * - ``u_output.g_macro[0]`` and ``[1]``
     - 19.4 ps, 67.8 ps
     - 6.1 ps, 12.4 ps
     - ``clknet_3_5__f_clk`` at 24 to 28 um, BUFx12

Each row gives the lead and the gate slew, and a row of two memories or
pins gives the smaller lead and the larger slew.

Hold at FF fell from +11.8 to +8.2 ps. The worst path is now a direct scan
connection, ``u_fft.input_data[15]`` QN to ``u_reorder.spectrum[25]`` SI,
neither of them a port register. In the release candidate it had a hold
buffer (``hold3539``). With the new taps its capture clock arrives about
4 ps earlier against its launch clock on the flow's extraction (skew 22.2 to
18.4 ps at FF), the hold repair left it without a buffer, and extraction
put it at +8.2 ps. The worst hold at SS is also a scan connection, in FFT
stage 5 (``out_control[6]`` to ``out_data[8]``). Both pass, and the README's +8 ps at FF is kept with
0.2 ps to spare. The worst setup path at SS is now in the stage 3 rotator
(+52.7 ps), where it was in the stage 6 rotator (+48.1 ps). The flops'
arrival range at SS widened from 47 to 53 ps, because the branches to the
taps load the trunk and two level-3 nets. On the estimates of the tree step
the leaf buffers under ``clknet_3_5__f_clk`` saw 53 to 76 ps of slew at SS,
against 39 to 48 ps before. Shift-mode hold from the lane's input ports
fell from +18.0 to +11.7 ps (``scan_in[1]`` to an SI pin, timed on the
sign-off's FF parasitics), as intended, and the sign-off's output hold in
shift mode is +46.4 ps.

What failed or went unchecked
-----------------------------

- The even lead of B4 was not reached. Seven of the twelve memory clock
  pins lead by only 5 to 10 ps at SS. Six of them (the output, seed and
  segment memories) had 19 to 26 ps, yet the memory input hold buffers
  still fell from 728 to 655. An earlier branch toward the north row was
  not tried.
- The four dead drivers that B3 names are not in the release candidate's
  lane, and the figures that B4 quotes (6 to 80 ps, 71.2 ps, 442 ps, 80 ps)
  were not reproduced. This trial's report measures 9.5 to 37.3 ps, 93.0 ps,
  420.0 ps and 116.6 ps on the release candidate.
- The top uses the same scripts, and its ``pnr(macro_clock_lead)`` is now
  45 ps, where it was one level. The top's layout was not run. On the
  release candidate its fold banks lead by 27 to 50 ps with gate slews up to
  56 ps at TT.
- Only the 12 checks above ran. IR drop, power, DRC, LVS, the equivalence
  checks and the gate-level simulations were not run. The lead buffers
  were the lane's IR hot spots, and seven of them are now BUFx12 beside the
  memories' edges.
- doc/plan.rst ("Recovery in the layout") still describes the lead as one
  tree level above the leaf.
- The clock range in the flow's stage reports (``clock_clk_slow_ps``)
  includes the memory clock pins, because the timer does not flag the
  memories as macros, so its low end tracks the lead. The new tree step and
  the new report leave the memories out by master.

Decision
--------

The trial was not taken into release 1.1. Its gain is 94 placed cells and
the memory gates' clock slew, but hold at FF fell to within 0.2 ps of the
+8 ps target, flat timing and the top were not run, and the lead stays
uneven. Release 1.1 therefore keeps the memory gates' clock slew of up to
93.0 ps at TT, which no check of the sign-off judges (doc/integration.rst,
known limitations). The next layout run takes up the patch with an earlier
tree branch toward the north row of memories.
