Release 1.3 digests
===================

Release 1.4 is a metal-only fix on release 1.3's routed top, so it must
start from exactly the layout that release 1.3 (commit f3f3a8f) builds.
``release_1_3_digests.csv`` holds the SHA-256 of that release's final DEF,
GDS and netlist at both levels, and ``scripts/release_digests.py --check
runs/release_1_3_digests.csv`` compares a build folder with it and fails on
any difference. Without ``--check`` the script prints the table of a build.

Each file is hashed as written, except the date fields. A GDS holds the
library's modification and access dates in its BGNLIB record and a cell's in
each BGNSTR, so the script walks the stream's records and hashes it with
those twelve words set to zero. A DEF or netlist line that is a comment
holding a date or a time of day is emptied before the hash. The table keeps
the plain hash of the file beside it (``file_sha256``), so that a check can
tell a file whose dates alone differ.

The build's GDS files hold no dates at all, since the GDS merge writes them
with zero dates, and neither DEF nor netlist holds a date line. The hashes
with dates left out are therefore those that ``sha256sum`` gives.

.. list-table:: Release 1.3, development build
   :header-rows: 1

   * - file
     - bytes
     - SHA-256, dates left out
   * - ``rast_engine/final.def``
     - 22,006,012
     - ``4e4a49b38cd99711eeffcd802379aa48a8d36e05047cb970384f3ad21c4cd15c``
   * - ``rast_engine/final.gds``
     - 23,175,362
     - ``03278b2e46fb9cba54b32a46656f24a2b764af55b8a1e71c08f3191b3e1ebf8b``
   * - ``rast_engine/final.v``
     - 2,551,539
     - ``7e964c135e01621a7c1ee181edc5985e3fa8038aed68487b058ad203488061d4``
   * - ``rast_top/final.def``
     - 61,772,162
     - ``a999c4fbd9b1a8c2b0a830455bad2ad76466b2770a1e7bda4b85572d29b89466``
   * - ``rast_top/final.gds``
     - 79,314,844
     - ``f417ba228d5f5930f9ecbaa23618566ebe4850fb70c415e3c6f922f4d3bd09e5``
   * - ``rast_top/final.v``
     - 3,227,700
     - ``e4ce05d8a80f7a1164d9474af819961a6342b583bbfe9adffa57324a432d9cac``

Which build
-----------

The table was taken from the development build at
``/var/cache/kowari-build`` (the checkout's ``build`` folder), whose final
files were written on 23 December at 23:30 (engine) and 23:38 (top). The
checkout was at b73bada, whose changes since f3f3a8f are documents only
(README, integration notes, specification, flow notes and run records).
``make -n all`` cannot show
that nothing would be built, because every stage key is rewritten on each
call and a dry run takes each one as changed. We therefore ran each key's
hash command from ``make -n all`` and compared it with the key in the build:
all 29 keys of both levels (synthesis, the eleven layout stages, the GDS
and the block views) match. A key holds the hash of its stage's inputs,
not a commit, so this shows that the build is what f3f3a8f's sources make.
The integration notes state that the release run, from a fresh clone of
f3f3a8f, rebuilt the same layouts exactly.

A check of the build against the table took 10 to 13 s, most of it in the walk
through the 8.3 million records of the top's GDS:

.. code-block:: text

   rast_engine/final.def: same
   rast_engine/final.gds: same
   rast_engine/final.v: same
   rast_top/final.def: same
   rast_top/final.gds: same
   rast_top/final.v: same
   release digests: PASS: 6 files as recorded in runs/release_1_3_digests.csv

Check on a changed build
------------------------

A scratch build folder held the six files with two changes: the engine GDS
with dates written into BGNLIB and the first BGNSTR, and the top netlist
with one ``sg13g2_inv_1`` renamed ``sg13g2_inv_2`` (line 24,577). The check
took the dated GDS as the same file and failed on the netlist:

.. code-block:: text

   rast_engine/final.gds: same, only its dates differ
   rast_top/final.v: DIFFERS, 057ae4e2134200d5 against e4ce05d8a80f7a11 recorded (3227700 bytes against 3227700)
   release digests: FAIL: 1 of 6 files differ from runs/release_1_3_digests.csv

The release run's own final files (from the fresh clone) were not kept, so
this table was not compared with them, only with the development build.

Mask comparison against this GDS
--------------------------------

Release 1.4's top GDS is compared with ``rast_top/final.gds`` above by
``scripts/mask_compare.py``, layer by layer, with the layer names of the
kit's layer table. It first compares the two hierarchies cell by cell. A
layer on which every cell has the same shapes and places the same instances
is equal when flattened, and every other layer is flattened from the top
cell in KLayout's deep mode and XORed, which gives the differing area and
polygons. Texts are compared by string and place. A layer that is not a
metal or via (drawn, pin, text, label, fill or no-fill) is a base layer,
and the script fails if one of them changed. ``--allow`` narrows the layers
that may change, for example to Metal1 to Metal3 and Via1 and Via2.

.. list-table:: The top's GDS against itself and against scratch copies (4 threads)
   :header-rows: 1

   * - second GDS
     - compared flat
     - time
     - result
   * - the same file
     - none of 38 layers
     - 14 s
     - PASS, no layer changed
   * - the same file, ``--flat``
     - all 38 layers
     - 240 s
     - PASS, no layer changed
   * - one Metal2 and one Metal4 wire added in the top cell
     - 2
     - 60 s
     - PASS, Metal2.drawing and Metal4.drawing changed; with ``--allow``
       Metal1 to Metal3, Via1 and Via2 it fails on Metal4.drawing
   * - one GatPoly rectangle added (the fault ``mask_base_shape``)
     - 1
     - 48 s
     - FAIL, GatPoly.drawing (0.065 um2, 1 polygon)
   * - ``spare_g08_inv_0`` moved by one site
     - 9
     - 159 s
     - FAIL, Activ, GatPoly, Cont and pSD changed; NWell did not, since the
       row's well covers both places

.. code-block:: text

     layer  name                   kind    result                     XOR um2  polygons   texts  compared by
       5/0  GatPoly.drawing        base    CHANGED, not allowed        0.0650         1       0  flat xor
   38 layers, 1 compared flat, 47.6 s (9.6 s reading)
   mask compare: FAIL: changed outside the allowed layers: GatPoly.drawing (5/0)

Reading both files takes 7 to 10 s. A flattened metal layer costs about
20 s, and the first flattened layer about 20 s more while the two
hierarchies are matched, so a fix that touches Metal1 to Metal3 and two via
layers should take about two minutes. The deep mode ran on one core for most
of the time, although it was given four threads.
