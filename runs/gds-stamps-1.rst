GDS without time stamps
=======================

flow/gds.py wrote the time of writing into the BGNLIB and BGNSTR records of
every GDS file, so two merges of one DEF differed in bytes. The top's
sign-off matches the lane GDS that the top places to a passing run of the
lane by its checksum, so a lane GDS streamed again in another checkout was
"another file", and a top's ECO sign-off failed its levels check until
files were copied by hand (runs/eco-trial-3.rst).

The merge now sets KLayout's ``SaveLayoutOptions.gds2_write_timestamps``
to false, which writes every time field as zero. The release base's DEFs
were merged twice each, at least 4 s apart, with the old and the new
flow/gds.py:

.. list-table::
   :header-rows: 1

   * - Merge
     - Old flow/gds.py
     - New flow/gds.py
   * - Lane, twice
     - differ (6902424d, 9829249a; 390 bytes)
     - identical (915576b7), 2.6 s and 2.4 s
   * - Top, twice
     - differ (b480571d, cef23d8a; 1,076 bytes)
     - identical (b5c7a001), 5.2 s and 5.7 s

.. code-block:: text

   stamped.1.gds stamped.2.gds differ: byte 22, line 1
   stamped_top.1.gds stamped_top.2.gds differ: byte 20, line 1
   lane: identical
   top: identical

With their BGNLIB and BGNSTR time fields set to zero, release 1.2's own
GDS files (lane 8bc48f3e, top 7582e998) hash exactly to the new merges, so
the time stamps are the only change. A lane ECO's GDS merged again in the
ECO stage also kept its bytes.

Not checked: merges on another machine or with another KLayout version.
A GDS rebuilt from now on has another checksum than release 1.2's stamped
files. eco/release.sha256 lists DEFs and netlists only, so the ECO's check
of its base is unaffected.
