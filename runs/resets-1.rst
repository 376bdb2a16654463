Reset faults at the ports and in the crossing
=============================================

Release 1.2 broke three rules of doc/interface.rst, "Resets" and "Ordering
where requests meet". Commit ca14fec mends them in rtl/ and in the release
1.3 patches, and adds tests/resets/resets_tb.sv, written from the interface
text, whose four tests fail on the RTL of 84ac9d9 and pass on the mended RTL.

Faults and causes
-----------------

1. ``ingest<b>_ready`` and ``readout_valid`` were flops with a synchronous
   reset from the core reset synchronizer. The synchronizer asserts at once,
   but the flops cleared only at the next ``clk`` edge, so a word was taken
   and another delivered at the first edge of a core reset, and the ports
   were unknown up to the first edge at power-up.
2. ``ahb_hreadyout`` and ``ahb_hresp`` were flops with a synchronous reset
   from the fabric reset synchronizer, so a manager sampled a wait state, or
   the first cycle of an ERROR, at the first ``hclk`` edge of a fabric reset.
3. After a short core reset, config_cdc armed the handshake as soon as the
   synchronized request read 0, two core cycles after the synchronized
   release, while the core reset flag stayed high for 15 more cycles. The
   fabric side sees that flag through two flops, so it launched a START or
   SEED_WRITE in the gap. The core carried it out, and the access then
   ended with ERROR once the flag arrived.

Mends
-----

* Each of the four ports is now its flop gated by the synchronized reset of
  its domain (``ready_held & rst_n``, ``valid_held & rst_n``,
  ``ready_held | ~rst_n``, ``error_held & rst_n``), which falls as the reset
  pin falls.
* The core arms the handshake only while the core reset flag is low. Every
  request kind crosses through the same handshake, so START, APPLY,
  SEED_WRITE, STATUS and release 1.3's CLEAR are all covered.
* config_cdc's comment on reloading the holding registers after a fabric
  reset now states the condition under which it holds: ``hresetn`` low
  across a rising ``hclk`` edge, which doc/interface.rst now requires.

The lane is unchanged. Its layout rebuilds byte for byte as release 1.2's
(DEF c197deba67e9f951, netlist 7e043e3e79c04206), so it has no new path.

Tests before and after
----------------------

``make reset-bench`` on rtl/, and with ``RESETS_RTL`` on a copy of the RTL
of 84ac9d9 (``git archive``). Each test also failed with only its own old
file put back into the mended RTL (ingest_slice or readout: ``power_up``
and ``core_edge``; ahb_slave: ``power_up`` and ``fabric_edge``; config_cdc:
``core_short``).

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of 84ac9d9
     - Mended RTL (ca14fec)
     - Routed netlists (release run of 81bce42)
   * - ``power_up``
     - FAIL: ``ingest ready xxxx``, ``readout_valid x`` at the first clk
       edge; ``ahb_hreadyout x``, ``ahb_hresp x`` at the first hclk edge
     - PASS
     - PASS, 5 s
   * - ``core_edge``, 9 reset positions
     - FAIL, 9 of 9: ``1 ps after rst_n fell: ingest ready 1111,
       readout_valid 1``, four words taken at the edge
     - PASS
     - PASS, 237 s
   * - ``fabric_edge``, 16 wait-state and 8 ERROR positions
     - FAIL, 16 of 16 and 8 of 8: ``ahb_hreadyout 0`` in a wait state,
       ``ahb_hresp 1`` in an ERROR cycle
     - PASS
     - PASS, 11 s
   * - ``core_short``, 27 positions for each request and ratio
     - FAIL at 250 MHz and clk/5, 27 of 27 in each of four groups: STATUS
       shows every lane discarding, and 16 lane configuration writes follow
       the ERROR. The groups at clk x 2/3 pass.
     - PASS
     - PASS, 220 s

At clk x 2/3 the sweep's reset ends only after the request has risen, so
the old RTL never acts on it there. ``core_short`` sees a seed word written
through the lanes' configuration inputs (``u_lane<n>.cfg_valid``), not at
a port, and does not read the seed memory back. ``core_edge`` tries one
moment of the readout (early in the first profile) and does not check the
data after the reset. ``fabric_edge`` runs at 250 MHz alone and does not
check that no register is written in the reset. ``power_up`` relies on the
reset pins stepping from X to 0 at time 0, since the synchronizers clear on
that edge in simulation.

Paths from the synchronizers to the ports
-----------------------------------------

Flat timing (``make flat-timing``) now times every path through the output
of each reset synchronizer's test mux to the ports that it holds, and fails
where it finds no such path. On the layouts of 84ac9d9 it fails at once
(``no timed path from the u_core_reset synchronizer to ingest0_ready``). On
the release layouts of 81bce42 (runs/release-5.rst), worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, SS func
     - Hold, FF func
   * - ``u_core_reset`` to ``ingest<b>_ready``
     - +98.8
     - +101.5
   * - ``u_core_reset`` to ``readout_valid``
     - +121.1
     - +116.9
   * - ``u_fabric_reset`` to ``ahb_hreadyout``, ``ahb_hresp``
     - +1,290.5
     - +190.7

The worst of these paths start at the synchronizers' second flops. The
top-level sign-off times the same ports against their output delays with
the lanes as views; the lane has none of these paths.

Layout
------

The mended RTL moved the top's placement. On the first layout of it, the
hold repair on the routed layout (flow/hold.tcl) added 419 buffers, two of
which (``hold4204``, ``hold4280``) landed where the held wires of untouched
nets shut in their input pins. Detailed routing stopped with DRT-0073. Commit
a1be9da moves each such cell away under a placement blockage and routes
again, and routes the nets of any router violation once more; the first
such route had left three end-of-line spacing violations on M2 between a
new net and a held one. The stage then ended with 0 violations and hold at
FF +14.7 ps on extraction. On the release layout it moved two such buffers
again and routed in one round with 0 violations.

The pin placer follows the netlist, so that first layout also moved 396 of
the top's 428 pins. Commit 81bce42 places them from release 1.2's abstract,
and the release layout's ``cdd_top.lef`` is release 1.2's byte for byte. The new stops of the stage (a cell that cannot
move, a violation on a clock or supply net, violations left after three
routes) have not been seen to fail.
