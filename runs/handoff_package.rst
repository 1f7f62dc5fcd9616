Hand-off package of release 1.5.1
=================================

Release 1.5.1 changes documents and the hand-off package's file list. The
package's README (``doc/handoff.rst``) now describes release 1.5, its supply
pins and their feed, and ``make handoff`` copies the integration notes and the
interface document beside it as ``integration.rst`` and ``interface.rst``.
Each copy begins with a line that names its source. No layout, RTL,
constraint, configuration or lock changed. This record shows that the
package's layout, netlist, view and constraint files are those of release 1.5
(commit e48c57c).

Build of the new commit
-----------------------

``make signoff THREADS=8`` ran from a fresh clone with an empty ``build/`` at
commit c30664c, which holds the new file list and package check and the
script openings cut to their titles. It exited 0 after 7,017 s:

- Every final DEF equals its record: ``dbb10aa5...``, ``6b69de73...``,
  ``e3629750...``, ``588e1354...`` (r29 to r32), ``41ca6cfc...`` (the 1.4
  partition) and ``bb28131d...`` (the 1.5 top). Every final netlist is byte
  for byte that of the build of e48c57c.
- SIGNOFF PASS on ``bp_partition_wide_grid`` (32 passed) and
  ``rata_bp_wide_grid`` (33 passed). The one item more than at e48c57c is
  ``record``, which passes here because the run compares with the committed
  record instead of writing it. SIGNOFF OPEN on both ``_133`` configurations
  (27 passed each), on the same 'tool:' rows: sign-off's simulator still loses
  the falling edge of ``clk`` at 992,377.5 ns in ``core_reset``.
- Every figure of the six sign-off reports (the four release 1.5
  configurations and the two 1.4 partition runs of ``grid-before``) equals
  that of the build of e48c57c.
- Every project check passed after rejecting its bad input.

The same clone was then brought to commit e5731d1, whose changes since
c30664c are documents, ``scripts/check_handoff.py``,
``scripts/package_digest.py`` and the Makefile's check targets. ``make handoff
check-handoff check-package-digest check-docs THREADS=8`` rewrote only the
three documents of the package and passed.

Package files
-------------

The files that ``make handoff`` wrote on this build, with their MD5:

.. code-block:: text

   b9c0de16624695374147e777a3c245a8  bp_partition/bp_partition.func.sdc
   2fbae9ba08fb7446b27e8662fea13b41  bp_partition/bp_partition.gds
   a0e1ef53b18944a10ba3870c39beaf87  bp_partition/bp_partition.lef
   363d3ca249c01ef258f1d5bc890d946c  bp_partition/bp_partition.shift.sdc
   12d9083971d08c2042f6143a89d8ac77  bp_partition/bp_partition.v
   68417e65144151fb7a40e5f7cb2da65c  bp_partition/bp_partition_133.func.sdc
   363d3ca249c01ef258f1d5bc890d946c  bp_partition/bp_partition_133.shift.sdc
   1517b89959e2c778060c698226b68b98  bp_partition/bp_partition_fast.lib
   58c7c5de8f4a0695675e6eb646f8795e  bp_partition/bp_partition_fast_rc.spef
   0a0a186b5882b62e544f085751e1ef8e  bp_partition/bp_partition_slow.lib
   8b9186f00ee150244f65a323441837b8  bp_partition/bp_partition_slow_rc.spef
   90736c2d487c559b893d559c97dc8db4  bp_partition/bp_partition_typ.lib
   e02dd53ce7dbc5da1c56271d7735330c  bp_partition/bp_partition_typ_rc.spef
   5071dfe387c40365a335f881408dc9c7  rata_bp/rata_bp.func.sdc
   e41b3384a98dab69ddc331f0e9820536  rata_bp/rata_bp.gds
   cb4c433e5a8f23105a2480735f4a60c0  rata_bp/rata_bp.lef
   5fec1d84b1506dabda2c3caf1c9396ad  rata_bp/rata_bp.shift.sdc
   2d8d0f326bed670eef1a172b531551d8  rata_bp/rata_bp.v
   47b59d6090bfc2b646977437502e2b5d  rata_bp/rata_bp_133.func.sdc
   5fec1d84b1506dabda2c3caf1c9396ad  rata_bp/rata_bp_133.shift.sdc
   d018c0e8c3c0c7d47653cb52dcd8dda2  rata_bp/rata_bp_fast.lib
   718c16d6adc90254f7720d057048d13e  rata_bp/rata_bp_fast_rc.spef
   4da05523e1ad32b013a59813cf9cf8ad  rata_bp/rata_bp_slow.lib
   5688a7f47b918935f6aaf85ab489246f  rata_bp/rata_bp_slow_rc.spef
   253dc9cb74908f4696999aa3ab2cb4d9  rata_bp/rata_bp_typ.lib
   d81ac86974d051f5c378b55c6857e137  rata_bp/rata_bp_typ_rc.spef

All 24 netlist, LEF, Liberty, SPEF and SDC files are byte for byte those of
the package written at e48c57c. The two GDS files are not:

.. list-table::
   :header-rows: 1

   * - File
     - MD5 at e48c57c
     - MD5 at e5731d1
     - Dates blanked, both builds
     - Dated records
   * - ``bp_partition.gds``
     - ``2da092ed...``
     - ``2fbae9ba...``
     - ``2f7833da...``
     - 206
   * - ``rata_bp.gds``
     - ``30999b0b...``
     - ``e41b3384...``
     - ``9709fa96...``
     - 258

The GDS writer stamps the time of the run into the library's and every
structure's BGNLIB and BGNSTR records, and the bytes that differ are those
dates alone. ``scripts/package_digest.py`` hashes each GDS with those dates
set to zero, and each file of the two builds then gives the same digest.
``runs/handoff_1_5.digest`` is its list for the package of e48c57c, and
``make check-package-digest`` holds the package to it. Its bad input, the
package with the 1.4 top's GDS in place of the 1.5 top's, fails as it must:

.. code-block:: text

   package_digest: FAIL: 1 of 26 files against runs/handoff_1_5.digest: rata_bp/rata_bp.gds differs
   check-package-digest: the bad input was rejected
   package_digest: PASS, 26 files equal to runs/handoff_1_5.digest

Package documents
-----------------

``make check-handoff`` now holds ``README.rst``, ``integration.rst`` and
``interface.rst`` to their sources in ``doc/``. It also requires every
package file that the README names, and every section that it cites after a
document's title, to be found inside the package. The new bad input is a
hard-linked copy of the package without ``integration.rst``. The log must
name the missing file:

.. code-block:: text

   check_handoff: 15 references in README.rst, 7 not found in the package
   check_handoff: the package has no integration.rst
   check_handoff: README.rst cites "Integration notes", section "Feeding the block", which no document of the package holds
   check_handoff: FAIL, 8 problems:
   check-handoff: the bad input was rejected
   ...
   check_handoff: 15 references in README.rst, 0 not found in the package
   check_handoff: PASS, 16 sessions with each kind of SDC, within 0.01 ns of the working one, and 6 views within 0.03 ns of the layout
   check-handoff: PASS

Two further bad inputs were run once by hand with ``--only files``, on a
folder of the three documents. A copy of ``interface.rst`` with one line
added failed with "interface.rst differs from doc/interface.rst", and a README
citing a section "Port budget" of the integration notes failed as a section
that no document holds. On the package of e48c57c the same check fails on
the two missing documents.

Script openings
---------------

The openings of ``flow/read_skip.tcl``, ``flow/wide_grid.tcl`` and twelve
scripts are now titles. Their method notes stand in ``scripts/README.rst``,
the specification and the run records. Every Python script compiles
(``python3 -m py_compile``). In the build of c30664c the make targets that run
them wrote the same results as the build of e48c57c, apart from the commit in
a title, the build path and run times: the seven final DEF files and netlists
(``read_skip.tcl``, ``wide_grid.tcl``), the five feed point files
(``grid-sources``), the current density figures (``check-grid-current``),
the drop table (``grid-before``), the coupling and partition slack tables
(``strap-coupling``), the port budgets (``check-grade``), the read counts and
the clock edge probe. ``check_budgets.py`` and ``bench_runs.py`` passed after
rejecting their bad inputs. The two scripts that run by hand were run on the
build of e48c57c: ``grid_current_cases.py`` wrote both cases of
``tests/cases`` byte for byte, and every row of ``strap_end_table.py``'s
table is in the integration notes.

CI
--

``.ci/run`` at commit e5731d1, from a fresh clone with an empty ``HOME`` and
no other run on the machine, passed in 1,523 s (25 minutes).

Not checked
-----------

- The GDS files are not reproducible byte for byte, because of the writer's
  dates. Their geometry is compared through the digest, not by an XOR.
- ``make release`` was not run on the new build. No layout or configuration
  changed since the release run of version 1.5.
- The references inside the integration notes and the interface document,
  which cite the project's specification and run records, are not held to the
  package, because those documents are not part of it.
