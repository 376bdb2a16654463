Vegreville-CDD interface
========================

Vegreville-CDD takes four beams of one 200 MHz sub-band, each as a stream of
channelized segments, dedisperses every channel coherently, forms the four
Stokes parameters and folds them into 256-bin pulse profiles that leave on one
readout stream. Software configures it over AHB-Lite. This document gives
everything that can be seen at the ports and registers of the two levels,
``cdd_top`` and ``cdd_lane``. The arithmetic that produces the data is given in
the plan (doc/plan.rst, section "Arithmetic"), and the reference model in
model/ implements both.

All data words are two's complement, and the real part of a complex value is
the lower half of its field. A transfer on a valid/ready port takes place at a
rising edge of ``clk`` where both ``valid`` and ``ready`` are high. Once
``valid`` is high, it stays high and the data stays stable until the transfer.
``ready`` may rise and fall at any time.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 1.125 GHz (888.89 ps). Every port except the AHB-Lite
       port is timed by it.
   * - ``hclk``
     - Fabric clock, 250 MHz, asynchronous to ``clk``. Times the AHB-Lite port.
   * - ``rst_n``
     - Core reset, active low, asserted asynchronously and released
       synchronously to ``clk`` inside the top.
   * - ``hresetn``
     - Fabric reset, active low, asserted asynchronously, held low across at
       least one rising edge of ``hclk``, and released synchronously to
       ``hclk`` inside the top.

Top ports (``cdd_top``)
-----------------------

Ingest, one port per beam ``b`` (0 to 3):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ingest<b>_data``
     - in
     - 32
     - One complex sample of one polarization: [15:0] real, [31:16] imaginary
   * - ``ingest<b>_pol``
     - in
     - 1
     - 0 for polarization X, 1 for Y
   * - ``ingest<b>_channel``
     - in
     - 9
     - Channel number, 0 to 511
   * - ``ingest<b>_span``
     - in
     - 4
     - Low four bits of the span number of the segment
   * - ``ingest<b>_first``
     - in
     - 1
     - High on the first word of a segment
   * - ``ingest<b>_last``
     - in
     - 1
     - High on the last word of a segment
   * - ``ingest<b>_valid``
     - in
     - 1
     - Word valid
   * - ``ingest<b>_ready``
     - out
     - 1
     - Word accepted when high with ``valid``

Readout:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``readout_data``
     - out
     - 64
     - Profile word, see "Profile format"
   * - ``readout_last``
     - out
     - 1
     - High on the last word of a profile
   * - ``readout_valid``
     - out
     - 1
     - Word valid
   * - ``readout_ready``
     - in
     - 1
     - Word accepted when high with ``valid``

Configuration (AHB-Lite subordinate on ``hclk``): ``ahb_hsel``,
``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]`` and
``ahb_hready`` are inputs, ``ahb_hrdata[31:0]``, ``ahb_hreadyout`` and
``ahb_hresp`` are outputs. ``ahb_hburst`` and ``ahb_hprot`` are not used.

Test: ``scan_en`` and ``test_mode`` (inputs, held at 0 in functional mode),
``scan_in[19:0]`` and ``scan_out[19:0]``. Chains 0 to 15 run through the lanes
(chain 4b+i through lane b), chains 16 to 18 through the top's ``clk`` logic and
chain 19 through its ``hclk`` logic. ``scan_out`` is low until the chains are
stitched.

Lane ports (``cdd_lane``)
-------------------------

The lane is hardened once and placed four times as ``u_lane0`` to ``u_lane3``.
Every lane output comes straight from a flip-flop, and every lane input goes
straight into one, except ``result_ready``, ``scan_en`` and ``test_mode``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's synchronizer
   * - ``ingest_data``, ``ingest_pol``, ``ingest_channel``, ``ingest_span``,
       ``ingest_first``, ``ingest_last``, ``ingest_valid``
     - in
     - 32, 1, 9, 4, 1, 1, 1
     - As the top's ingest port, after the top's register slices
   * - ``ingest_ready``
     - out
     - 1
     - As the top's ingest port
   * - ``result_data``
     - out
     - 32
     - One dedispersed sample pair: [7:0] X real, [15:8] X imaginary,
       [23:16] Y real, [31:24] Y imaginary, 8 bits each
   * - ``result_channel``
     - out
     - 9
     - Channel of the sample
   * - ``result_block``
     - out
     - 8
     - Block number within the segment, 0 to k-1
   * - ``result_index``
     - out
     - 8
     - Sample number within the block, 0 to 191
   * - ``result_offset``
     - out
     - 16
     - Fold offset of the channel, from the seed word
   * - ``result_config``
     - out
     - 1
     - Configuration set that the block was processed with
   * - ``result_span_last``
     - out
     - 1
     - High on the last sample of the last block of channel C-1 of a span
   * - ``result_integration_last``
     - out
     - 1
     - High on the last sample of the last span of an integration
   * - ``result_valid``
     - out
     - 1
     - Sample valid
   * - ``result_ready``
     - in
     - 1
     - Sample accepted when high with ``valid``
   * - ``cfg_valid``
     - in
     - 1
     - One configuration write, accepted in the same cycle
   * - ``cfg_address``
     - in
     - 12
     - Lane register or seed beat address, see "Lane configuration port"
   * - ``cfg_data``
     - in
     - 32
     - Write data
   * - ``status_running``
     - out
     - 1
     - Started and past the discard phase
   * - ``status_discard``
     - out
     - 1
     - Started and discarding input up to the start span
   * - ``status_format_error``
     - out
     - 1
     - Sticky: a segment broke the ingest format
   * - ``status_span_error``
     - out
     - 1
     - Sticky: ``ingest_span`` did not match the lane's span count
   * - ``status_apply_pending``
     - out
     - 1
     - An APPLY is pending, until the first sample processed with the new
       set has left the result port
   * - ``status_config``
     - out
     - 1
     - Configuration set used for newly started blocks
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - Scan shift enable and test mode, static in each mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - Four scan chains; ``scan_out`` is low until the chains are stitched

Ingest segment format
---------------------

A segment is one channel's samples for one span of the corner turn. It holds
S = 64 + 192k samples of each polarization, where k is ``SEGMENT_BLOCKS``
(1 to 255), sent as 2S words with X and Y alternating: X of sample 0, Y of
sample 0, X of sample 1, and so on. ``first`` is high on the first word (X of
sample 0) and ``last`` on the last one (Y of sample S-1). ``channel`` and
``span`` hold the same value on every word of a segment. The first 64 samples
of a segment repeat the last 64 samples of the same channel's previous segment,
so a lane keeps no history across channels.

A span is one segment of each channel from 0 to C-1 in ascending order, where C
is ``CHANNELS`` (1 to 512). All channels of a span cover the same 192k samples
of time, and a span starts with the ``first`` word of channel 0.

The lane counts words from ``first``. ``first``, ``pol``, ``last`` and the
channel order are checked against that count, and a mismatch sets ``status_format_error``;
the words are still processed as the count places them. A word that arrives
while the lane is idle before ``first`` is discarded and sets no error.

The lane checks each word when it takes it from the top's register slices.
The first words of a segment can wait there for a free segment buffer, a
block period or more, and an error shows in ``STATUS`` only then.

Block and output timing
-----------------------

Segment sample s belongs to block j when 192j <= s < 192j + 256, for j from 0
to k-1. Block j delivers 192 dedispersed sample pairs, for segment samples
192j + 64 to 192j + 255, in that order (``result_index`` 0 to 191). The result
stream of a lane therefore follows the ingest order: channel by channel, block
by block, sample by sample.

A lane processes one block per period of 1,024 cycles and returns 384 samples
(192 pairs) per period, or 421.875 MS/s at 1.125 GHz, provided that ingest
supplies the data and the result port accepts it. A stall at the result port
moves back to ``ingest_ready``; no sample is dropped or overwritten.

Span numbering and start
------------------------

After a core reset the lanes accept nothing (``ingest_ready`` low) until
software issues START with ``START_SPAN`` = N. START while any lane is running
or discarding gets an ERROR response, because blocks of the old run would
still be in flight, so a restart is a core reset followed by START. Each enabled lane then accepts
and discards input until the ``first`` word of channel 0 whose ``span`` equals
N mod 16. That segment begins span N, and each later ``first`` word of
channel 0 of the lane's count begins the next span. When a span begins, ``span`` must equal the lane's span
number mod 16, or ``status_span_error`` is set (the count is kept). Software
must choose N ahead of the span that every beam is in, so that all beams begin
at span N.

Integrations start at span N and last ``INTEGRATION_SPANS`` (M) spans each:
integration i covers spans N + iM to N + iM + M - 1.

Configuration sets and apply
----------------------------

The lane and the fold hold two configuration sets. Software writes the staging
registers and then APPLY. Each lane and each beam of the fold keeps the apply
pending and switches to the new set at the first block of its next
integration. A lane decides at the first word of an integration: the first
integration whose first word the lane takes after the APPLY uses the new
set, and an integration that has begun arriving keeps its set. Every block
is processed with one set in all its passes, and the set travels with it
(``result_config``), so the fold switches with the first sample of that
block. A ``STATUS`` read issued after an APPLY's OKAY shows it pending in
every lane that it went to.

START also applies the staging registers, at once, to the enabled lanes. A
core reset selects set 0, so the first integration after START uses set 1,
unless an APPLY reaches the lanes before its first word. An APPLY while a
lane enabled at the last START still shows ``status_apply_pending`` gets an
ERROR response and changes nothing, so software polls ``STATUS`` between two
APPLY commands.

Lane configuration port
-----------------------

``cfg_valid`` writes ``cfg_data`` to ``cfg_address`` in the same cycle. The top
writes at most one word per cycle.

.. list-table::
   :header-rows: 1

   * - Address
     - Content
   * - 0x000
     - Settings of the set not in use: [7:0] k, [17:8] C, [21:18]
       requantizer shift
   * - 0x001
     - Settings of the set not in use: [15:0] M, [19:16] forward scale,
       [23:20] inverse scale
   * - 0x002
     - Command: bit 0 APPLY (switch at the next integration), bit 1 START
       (switch at once and start), bit 2 CLEAR (clear the sticky status
       bits, from release 1.3)
   * - 0x003
     - Start span N, 32 bits, written before START
   * - 0x800 + 4c + w
     - Seed word beat w (0 to 3, bits 32w+31 to 32w) of channel c

A command write must set exactly one of bits 0 to 2, as at the top's
``COMMAND`` register, and bits 31 to 3 are ignored. The top checks this
rule and never writes another value, so the lane does not check it again.
The lane carries out the command of each bit that is set, START ahead of
APPLY, so that a write of 0x3 starts the lane and its APPLY has no effect. A
write with none of them set does nothing.

From release 1.3, CLEAR clears ``status_format_error`` and
``status_span_error``. A format or span event in the cycle in which the lane
takes the CLEAR leaves its bit set. CLEAR changes no run, start, pending
apply or configuration set. Release 1.2 ignores bit 2.

The lane collects seed beats of one channel in order. Beat 0 starts a word,
beats 1 to 3 must follow for the same channel, and beat 3 writes the whole
128-bit word into the seed memory. A beat out of order drops the collected
beats. The top sends the four beats of one word in four consecutive cycles.

AHB-Lite registers
------------------

The crossing between the two clocks is designed for the nominal clocks, and
its orderings below hold for an ``hclk`` frequency from one fifth to two
thirds of the ``clk`` frequency (0.22 at the nominal clocks).

Only 32-bit accesses to word-aligned addresses below 0x100 are supported;
any other size, or an unused address, gets an ERROR response. Registers in the
fabric domain answer with no wait state. Commands and status reads cross to the
core and answer with wait states. While the core is in reset, and for 15 core
cycles after its synchronized release, every access to a core-side register
gets an ERROR response.

``CORE_STATE`` [0] follows the core reset through a two-flop synchronizer on
``hclk``. It rises within one core cycle and two ``hclk`` cycles after
``rst_n`` falls, at most three ``hclk`` cycles, and falls within two ``hclk``
cycles after the 15-cycle window ends. A core-side access gets ERROR while
``CORE_STATE`` reads 1, or when it rises during the access before the core
has answered.

Bits that a table does not define read as 0 and are ignored when written.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0xCDD0_0100
     - Block identifier
   * - 0x004
     - ``ENABLE``
     - RW
     - 0x0
     - [3:0] lane enable, taken at START; APPLY goes to the lanes enabled
       at the last START
   * - 0x008
     - ``COMMAND``
     - WO, core
     - 0x0
     - Bit 0 APPLY, bit 1 START, bit 2 CLEAR (release 1.3), exactly one
       per write
   * - 0x00C
     - ``START_SPAN``
     - RW
     - 0x0
     - Span number N for START
   * - 0x010
     - ``CHANNELS``
     - RW
     - 0x200
     - [9:0] C, channels per span, 1 to 512
   * - 0x014
     - ``SEGMENT_BLOCKS``
     - RW
     - 0x1
     - [7:0] k, blocks per segment, 1 to 255
   * - 0x018
     - ``INTEGRATION_SPANS``
     - RW
     - 0x1
     - [15:0] M, spans per integration, 1 to 65,535
   * - 0x01C
     - ``FFT_SCALE``
     - RW
     - 0xFF
     - [3:0] forward stage pairs that halve, [7:4] inverse stage pairs
   * - 0x020
     - ``REQUANT_SHIFT``
     - RW
     - 0x0
     - [3:0] right shift before rounding to 8 bits
   * - 0x040 + 16b
     - ``FOLD_PHASE_LO`` b
     - RW
     - 0x0
     - Phase of beam b at the first sample of the integration where the
       set takes effect, bits 31:0
   * - 0x044 + 16b
     - ``FOLD_PHASE_HI`` b
     - RW
     - 0x0
     - Bits 47:32 in [15:0]
   * - 0x048 + 16b
     - ``FOLD_FREQ_LO`` b
     - RW
     - 0x0
     - Phase step of beam b per sample, bits 31:0
   * - 0x04C + 16b
     - ``FOLD_FREQ_HI`` b
     - RW
     - 0x0
     - Bits 47:32 in [15:0]
   * - 0x080
     - ``SEED_TARGET``
     - RW
     - 0x0
     - [8:0] channel, [19:16] lane mask
   * - 0x084 + 4w
     - ``SEED_DATA`` w
     - RW
     - 0x0
     - Seed word bits 32w+31 to 32w, w = 0 to 3
   * - 0x094
     - ``SEED_WRITE``
     - WO, core
     - 
     - Writes the seed word to the channel in every lane of the mask
   * - 0x098
     - ``STATUS``
     - RO, core
     - 
     - [3:0] running, [7:4] discarding, [11:8] format error, [15:12] span
       error, [19:16] apply pending, [23:20] profile saturated. Bits
       [11:8], [15:12] and [23:20] are sticky per lane or beam until a
       core reset or, from release 1.3, a CLEAR.
   * - 0x09C
     - ``CORE_STATE``
     - RO
     - 
     - [0] core in reset, seen from the fabric side through a two-flop
       synchronizer (also 1 for two cycles after a fabric reset, until the
       synchronized flag is known)

SEED_WRITE gets an ERROR response, and writes nothing, unless all four
``SEED_DATA`` words have been written since the last SEED_WRITE that
completed with OKAY, or since the fabric reset. A read of a WO register
returns 0, and a write to a RO register is ignored with OKAY. Every access to
COMMAND, SEED_WRITE and STATUS takes at least one wait state.

Commands
--------

A ``COMMAND`` write must set exactly one of bits 0 to 2. A write with none
of them set, or with more than one, gets ERROR and changes nothing. Bits 31
to 3 are ignored.

.. list-table::
   :header-rows: 1

   * - Bit
     - Command
     - ERROR when
   * - 0
     - APPLY copies the staging registers when it is carried out, and the
       lanes enabled at the last START and the fold switch to them at their
       next integration. Staging writes after its OKAY wait for the next
       APPLY or START.
     - A lane enabled at the last START still shows
       ``status_apply_pending``
   * - 1
     - START: the enabled lanes and the fold take the staging registers at
       once and start at ``START_SPAN``
     - A lane is running or discarding
   * - 2
     - CLEAR (release 1.3): clears ``STATUS`` [11:8], [15:12] and [23:20]
     - Only as every core-side access, while the core is in reset

CLEAR acts on every lane and beam, enabled or not, running or not. It
changes no run, start, pending apply, integration, configuration set or
profile, and the saturated bit in a profile header belongs to its profile
and is not cleared. The OKAY response comes after the bits are cleared, so
a ``STATUS`` read issued after the OKAY shows each bit at 0 unless a new
event has set it since. An event before the clear is cleared with the rest,
including one that came after the last ``STATUS`` read, so read ``STATUS``
just before a CLEAR to see what it clears. Like every core-side access,
CLEAR gets ERROR while the core is in reset and for 15 core cycles after its
synchronized release, and then clears nothing.

Release 1.2 has no CLEAR. It answers a ``COMMAND`` write of 0x4 with ERROR,
because neither bit 0 nor bit 1 is set, so software can tell the releases
apart by that response. ``ID`` is the same in both. Probe once ``CORE_STATE``
reads 0 and before START, when no sticky bit can be set, so that the probe
loses nothing and a core reset cannot turn its answer into ERROR. Release
1.2 also ignores bit 2 where bit 0 or bit 1 alone is set, and carries out
that command with OKAY, where release 1.3 answers ERROR. Under release 1.2,
only a core reset clears the sticky bits.

Profile format
--------------

When an integration ends, its bank is read out as one profile of 513 words
with ``readout_last`` on the last. Profiles of different beams never
interleave. Bits that the table does not define read as 0.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0 (header)
     - [1:0] beam, [2] saturated, [3] configuration set, [31:16]
       integration number mod 65,536, [63:32] first span of the integration
   * - 1 + 2j
     - Bin j: [31:0] I, [63:32] Q
   * - 2 + 2j
     - Bin j: [31:0] U, [63:32] V

Sums are signed 32-bit values that saturate at -2^31 and 2^31 - 1. The
saturated bit is set when an addition into any sum of the profile was
clamped. Integration
numbers count from 0 at START.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Seed write and the reseed read of the same channel
     - The whole 128-bit word is written in one cycle. A block reads its
       channel's seed word once, at the start of its X inverse pass, and uses
       it for both polarizations and for its fold offset. A block whose seed
       read comes before the write uses the old word; one after it uses the
       new word. Which one a block near the write gets is free.
   * - Core-side access while the core is in reset
     - ERROR response; nothing is written.
   * - CLEAR and a format or span event of a lane in the cycle in which the
       lane takes the CLEAR
     - Each lane takes the CLEAR in one core cycle, three cycles after the
       core takes the request. An event in that cycle leaves its bit set,
       and one in an earlier cycle is cleared, so no event after the clear
       is lost. At the lane port, the CLEAR written in cycle c acts in
       cycle c + 1, and ``status_format_error`` and ``status_span_error``
       fall at the end of that cycle unless an event sets them there.
   * - CLEAR and a beam's saturation in the cycle in which the fold takes
       the CLEAR
     - The fold takes the CLEAR in one core cycle, one cycle after the core
       takes the request. A saturation that an addition of that cycle
       clamps leaves the bit set, and one in an earlier cycle is cleared.
       The profile's own saturated bit is untouched in every case.
   * - CLEAR during a core reset, or within 15 core cycles after it
     - ERROR response; nothing is cleared. The reset itself clears the
       bits.
   * - Core reset while a CLEAR is carried out
     - The reset clears the bits in any case. The access ends with OKAY if
       the acknowledge reached the fabric side first, and with ERROR
       otherwise. After an ERROR, wait until ``CORE_STATE`` reads 0.
   * - Fabric reset while a CLEAR is carried out
     - The access is abandoned. The core either clears every bit or none.
   * - CLEAR next to APPLY or START
     - The commands cross one at a time, each after the previous one's
       response. CLEAR changes neither the pending apply nor the start, and
       an APPLY or START changes no sticky bit.
   * - Core reset while a SEED_WRITE is carried out
     - A reset asserted in or before the core cycle in which the lanes take
       seed beat 3 writes nothing, and the access ends with ERROR. A later
       reset leaves the word written in every lane of the mask. The access
       then ends with OKAY if the acknowledge reached the fabric side
       first, and with ERROR otherwise, which at the nominal clocks is a
       reset in the cycle right after beat 3. After an ERROR, wait until
       ``CORE_STATE`` reads 0 and write ``SEED_WRITE`` again. ``SEED_TARGET``
       and ``SEED_DATA`` keep their values, and the data words still count
       as written, so the same word is written once more, which is
       harmless.
   * - APPLY during traffic
     - Takes effect at the first block of each lane's next integration, and
       in the fold with that block's samples.
   * - Integration ends while the previous bank is still being read out
     - The fold holds the lane's ``result_ready`` low until that readout
       ends; nothing is lost.
   * - Back-pressure on ``readout_ready``
     - The profile waits; the fold stalls when both banks of a beam are full.
   * - Back-pressure on a lane's result port
     - The lane stops starting blocks and lowers ``ingest_ready``.
   * - Two beams finish profiles together
     - The readout serves the beams whose profiles wait in turn, starting
       after the beam that it served last.

Resets
------

A core reset alone (``rst_n``) clears the lanes, the fold and the readout,
including pending applies and the start. ``ingest<b>_ready`` and
``readout_valid`` are low during it and until START. The AHB registers keep
their values. After the reset the fold clears both banks of every beam before
any lane can deliver a sample. Seed memory contents survive a core reset and
are undefined at power-up, so software loads them before START.

A fabric reset alone (``hresetn``) clears the AHB slave and its registers.
An access in flight is abandoned. The core keeps running on its applied
configuration until the next APPLY. A core-side request that the fabric side
abandoned is either carried out whole or not at all.

No port accepts a transfer while the logic behind it is in reset: the ingest
ports and the readout port during a core reset, the AHB port during a fabric
reset (``ahb_hreadyout`` high and no register written). Each reset is
released through a two-flop synchronizer, so the logic behind it leaves reset
two edges of its own clock after the reset pin rises, and a transfer in those
cycles is ignored in the same way.
