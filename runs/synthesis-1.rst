First synthesis
===============

The first synthesis of both levels, at the slow corner with every register
kept under its RTL name, counted the cells against the plan's estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top, lanes as black boxes
   * - Cells (plan)
     - 32,427 (27,000)
     - 27,099 (16,500)
   * - Registers
     - 6,627
     - 8,037
   * - Cell area / macro area (um2)
     - 4,699 / 6,650
     - 4,339 / 11,008
   * - SLVT share (at most 25%)
     - 8.9%
     - 4.8%
   * - Worst slack, ideal clocks (ps)
     - -66.9
     - -98.8
   * - Equivalence with the RTL
     - proved
     - proved

The lane is 20% over the plan's 27,000 cells, mostly in the FFT engine (about
21,700 cells, 4,450 registers, for eight stages with three-stage rotators).
The top is 64% over its 16,500 cells, mostly in the four fold engines (about
5,300 cells each, with two settings sets and the merge and forwarding
registers). Both stay within the limits' ceilings (54,000 and 33,000), so
``FFT_POINTS`` stays 256 and the planned sizes in doc/plan.rst are corrected to
the measured ones.

The worst lane paths run from the twiddle and chirp operand registers into
the first product stage of the general rotators and of the chirp multiplier.
The worst top paths are the fold's Stokes products, done in one cycle, and its
48-bit phase adders behind a wide select. These are pipelined further in the
RTL.
