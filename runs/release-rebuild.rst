Releases rebuilt from their commits (rebuild-1.4, rebuild-1.4-p60)
==================================================================

Every release is rebuilt from its own commit, so that nothing on the main
line can change what it builds. The release table ``runs/releases.tsv``
gives, for each release and grade, the commit, the levels and the keys of
each level's synthesized netlist, final DEF, final netlist and GDS, with the
file each key is read from. ``make release RELEASE=1.4 GRADE=p50`` makes a
work tree of the release's commit in ``build/release/1.4-p50/src``, links its
build folder to ``build/release/1.4-p50/build``, runs that commit's own
``make signoff SIGNOFF_ARGS=--release`` there with an empty ``HOME`` and none
of the caller's make variables, and then compares every key of the table with
the built files. A key that differs, a missing file or a file that cannot be
read fails the target.

The synthesized netlist's key is its SHA-1, and the final DEF's and netlist's
their MD5, as the release records give them. The layout writer stamps the
time of the run into the BGNLIB and BGNSTR records of a GDS, so two builds of
one layout never have the same file sum, and the release records compared
GDS files with ``strmcmp`` only. The table's GDS key is therefore the MD5 of
the stream with the twelve date words of every BGNLIB and BGNSTR record set
to zero. No release record gives such a key, nor the key of a patched RTL's
synthesis or of a later level's final netlist. Of the table's 64 rows, 32
carry a key from a release record, 20 of release 1.4 carry a key from the
rebuilds below, and 12 of releases 1.0 to 1.3 are empty, each with its
reason. Where a key is empty, ``make release`` prints the built file's key
without comparing it.

Release 1.4, 1080p50 grade
--------------------------

Run ``rebuild-1.4`` is ``nohup nice -n 5 make release RELEASE=1.4
GRADE=p50`` from commit ``c52b5b9``. The target first removed the work tree
and build folder of the stopped first attempt (below). The work tree's sign-off built the four levels
(release 1.2's layout, release 1.3's ECO, the spare base and the metal-only
ECO) from synthesis to GDS, signed off each with the release bars and ran
the project's checks on each. It took 84 minutes 16 seconds, against the
release run's 70 minutes 14 seconds, because other builds ran on the
machine at the same time, and ``make release`` ended with status 0.

.. code-block:: text

   Lock in the work tree: LOCK N/A: ...
   Sign-off ended 2026-12-26 14:50:31 with status 0 after 5038 s
   SIGNOFF PASS venc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS venc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS venc_spare: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS venc_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   DEF COMPARISON PASS: only nets whose pins changed were rerouted, none gained Metal5 wiring; special nets (the grid's straps), pins and die held
   METAL COMPARISON PASS: 49 changed nets kept their wiring but for the branches of lost pins and gained branches on Metal1 to Metal4 only; no cell, fill, grid, pin or other net changed
   RELEASE KEYS PASS release 1.4 p50: 6 equal, 0 differ, 0 missing, 0 unread, 10 not recorded in the table

Every key that the release record gives came out equal:

.. table:: Keys of release 1.4, 1080p50 grade (run ``rebuild-1.4``)

   ==============  ==========  ============================================  ============================================
   Level           Result      Release record                                Rebuilt
   ==============  ==========  ============================================  ============================================
   ``venc``        synthesis   ``b1aa60f1efe56617369094146825b03b5b87cd77``  equal
   ``venc``        DEF         ``2c9bcccb19c8fd7008de3a636443fb64``          equal
   ``venc``        netlist     ``e8714f628126c7719524bedba9bfa95f``          equal
   ``venc``        GDS         not recorded                                  ``f6fff007bcb2789c6d2e662a6e43b5a9``
   ``venc_eco``    synthesis   not recorded                                  ``1ecdd61e38cc130706173c9cde5533c5a1f47dcf``
   ``venc_eco``    DEF         ``d9324da4d3817a199b0b6c7c193ba4fd``          equal
   ``venc_eco``    netlist     not recorded                                  ``5d7246577cb5fa5c4a7bf38f2a6f938b``
   ``venc_eco``    GDS         not recorded                                  ``1e66337daa3b453c01398a0285fd0c61``
   ``venc_spare``  synthesis   the ECO's netlist                             ``1ecdd61e38cc130706173c9cde5533c5a1f47dcf``
   ``venc_spare``  DEF         ``e201ccddc572a8b08826921abcd939be``          equal
   ``venc_spare``  netlist     not recorded                                  ``d11377da44900b70aff2126d2dabab20``
   ``venc_spare``  GDS         not recorded                                  ``41cc308fe735f351678ff2bf09fa4546``
   ``venc_metal``  synthesis   not recorded                                  ``10795a4d926075532430f3a464c12f3804737490``
   ``venc_metal``  DEF         ``1c25ac4c8b7929dceeac8362068e4a0f``          equal
   ``venc_metal``  netlist     not recorded                                  ``f8aaae915bc5343c2e9b5da7b6fe2eb7``
   ``venc_metal``  GDS         not recorded                                  ``47731f69e528004691bfa4fec01cd8f9``
   ==============  ==========  ============================================  ============================================

The metal-only layout's figures equal the release run's: setup slack
+0.272 ns (``func``, slow corner), hold slack +0.076 ns (fast corner), cell
area 1,021,117 um2 and no DRC marker of the main rules.

A first attempt with the block as it stood before commit ``c52b5b9``, 30
minutes before, was stopped during ``venc``'s sign-off: a dry run, ``make -n release``, had
started the build, since a recipe line that names ``MAKE`` runs even under
``-n`` and the release's make is called without the caller's flags. The
recipe now calls it through ``RELEASE_MAKE``, and ``make -n release`` only
prints. That build had made all four levels, and every key of the table above,
the ten unrecorded ones included, was equal in both builds. Its GDS files
were written half an hour before this run's, so the GDS key was seen to leave
the dates out and to keep every other byte.

Release 1.4, 1080p60 grade
--------------------------

Run ``rebuild-1.4-p60`` is ``nohup nice -n 5 make release RELEASE=1.4
GRADE=p60``, started when ``rebuild-1.4`` ended, from the same commit, in a
work tree and build folder of its own. The work tree's sign-off ran
``make signoff GRADE=p60 SIGNOFF_ARGS=--release``, which built and signed off
the grade's four levels. It took 69 minutes 30 seconds, against the release
run's 66 minutes 52 seconds, and ``make release`` ended with status 0.

.. code-block:: text

   Sign-off ended 2026-12-26 16:00:03 with status 0 after 4159 s
   SIGNOFF PASS venc_p60: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS venc_p60_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS venc_p60_spare: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS venc_p60_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   METAL COMPARISON PASS: 49 changed nets kept their wiring but for the branches of lost pins and gained branches on Metal1 to Metal4 only; no cell, fill, grid, pin or other net changed
   METAL CHECK PASS: no new wiring fault, no rule or antenna violation (2 faults of the spare base kept)
   RELEASE KEYS PASS release 1.4 p60: 6 equal, 0 differ, 0 missing, 0 unread, 10 not recorded in the table

.. table:: Keys of release 1.4, 1080p60 grade (run ``rebuild-1.4-p60``)

   ==================  ==========  ============================================  ============================================
   Level               Result      Release record                                Rebuilt
   ==================  ==========  ============================================  ============================================
   ``venc_p60``        synthesis   ``a8b78b6d72abef7e81913cd3ff9796c4da327364``  equal
   ``venc_p60``        DEF         ``6fed52c3d769bbabb6a52615037ae213``          equal
   ``venc_p60``        netlist     ``a7c7c47c3cef92f359b3307fb885b13e``          equal
   ``venc_p60``        GDS         not recorded                                  ``1cc1533c092e908fbf4cfd592d5852e5``
   ``venc_p60_eco``    synthesis   not recorded                                  ``500d9158a004414a6fc1b1cc29736b231bf9a8c8``
   ``venc_p60_eco``    DEF         ``1b62c5efd673c5fadd7bd3c52a8d93da``          equal
   ``venc_p60_eco``    netlist     not recorded                                  ``9d3959b16d7b6a3089f43c09dd8f8f24``
   ``venc_p60_eco``    GDS         not recorded                                  ``2fe27a577f98b6085b4d7ac65ec7267b``
   ``venc_p60_spare``  synthesis   the ECO's netlist                             ``500d9158a004414a6fc1b1cc29736b231bf9a8c8``
   ``venc_p60_spare``  DEF         ``8ccd9a14a794d4f0c926853e468a3a14``          equal
   ``venc_p60_spare``  netlist     not recorded                                  ``1ba8cb22c204ab420df2fa54e6fc47cf``
   ``venc_p60_spare``  GDS         not recorded                                  ``f38001433f764b35b78ac1093132fe35``
   ``venc_p60_metal``  synthesis   not recorded                                  ``1d035c4a62cbc8d8611c731fc600735ff36d8da3``
   ``venc_p60_metal``  DEF         ``5684b7383e4638991fd906dfd4244172``          equal
   ``venc_p60_metal``  netlist     not recorded                                  ``ec51a468b1890407b50e3c6051d77de8``
   ``venc_p60_metal``  GDS         not recorded                                  ``6ffbf50718f7410305b436053c65162e``
   ==================  ==========  ============================================  ============================================

The synthesized and final netlist of ``venc_p60`` take their keys from
release 1.3's record, and both came out equal. The metal-only layout's
figures equal the release run's: setup slack +0.011 ns at 7.407 ns, hold
slack +0.089 ns, cell area 1,027,475 um2 and no DRC marker of the main rules.
The GDS keys of this grade come from this one build only.

The lock
--------

No sign-off of the work tree compared a lock. ``signoff lock`` in the work
tree and the lock check of each level's sign-off reported N/A: the lock is
compared against a folder of locked copies beside the project's root, and
the work tree stands in the build folder, where there is none. A comparison
would not hold for a release in any case, because the locked copies are
today's (release 1.4's testbench and the limits of release 2.0's levels),
while the release's commit holds the testbench and limits it was signed off
with. So each level passed with ``lock`` among the checks not applicable, one
fewer passed check than in the release run. That the release's locked files
matched the lock of their time rests on the release record, whose sign-off
passed the lock check.

Release checks in CI
--------------------

``make release-check`` and ``make release-check-negative`` are part of
``make ci``. The first found all five commits of the table in the clone and
ancestors of ``HEAD`` in 0.5 s. In a shallow clone (``git clone --depth 1``)
it fetched the history first and passed in 1.1 s, and with the clone's
origin removed it failed (``release-check: 0 of 5 commits reachable``). The
negative target took 4 to 5 s:

.. code-block:: text

   PASS: the comparison accepted the fixture (none)
   PASS: the comparison accepted the fixture (dates)
   PASS: the comparison refused the fixture (key): DIFFERS     venc             def      flow/final/venc.def: built 3212d3b43c4bdf48713eae046df2f61d, table 3212d3b43c4bdf48713eae046df2f610
   PASS: the comparison refused the fixture (missing): MISSING     venc             netlist  flow/final/venc.v: no such file
   PASS: the comparison refused the fixture (shape): DIFFERS     venc             gds      flow/final/venc.gds: built 55c25d59f208d4411b21fafcc435c852, table 4ed05f07385cce55757a584ded13bdc9
   PASS: the comparison refused the fixture (truncated): UNREAD      venc             gds      flow/final/venc.gds: ...: the stream ends at byte 170 without ENDLIB
   PASS: the comparison refused the fixture (row): TABLE FAIL  build/release-check/row/releases.tsv:7: view 'power'
   PASS: make release-keys refused a planted key
   PASS: make release-check refused FAIL  ffffffffffffffffffffffffffffffffffffffff is not reachable from HEAD in this clone
   release-check-negative: 0 failed

``make release`` itself refused a build without results: with the release's
make replaced by ``true`` (``RELEASE_MAKE=true``) for release 1.2's 1080p60
grade, sign-off ended with status 0, and the comparison failed on four
missing files.

Not checked
-----------

- The GDS files, the patched RTL's synthesized netlists and the later levels'
  final netlists have no key from a release record. The table takes release
  1.4's from these rebuilds, so a later rebuild is compared with this one,
  but nothing shows that they equal the released files; the record compared
  those GDS files with ``strmcmp`` only. Releases 1.0 to 1.3 have no GDS key.
- The synthesized and final netlist of ``venc_p60`` in release 1.4 take
  their keys from release 1.3's record, since release 1.4's names only the
  DEF for that grade. No synthesis or layout input changed between the two
  commits, and the rebuild gave both keys.
- The build folders were removed after the runs to free the disk, and the
  logs and sign-off reports kept outside the repository.
- Only release 1.4 was rebuilt. Releases 1.0 to 1.3 are in the table and
  their commits are checked, but ``make release`` was not run for them.
- The tools are those installed today. A key that differs with the same
  commit would point at a changed tool version, and the table does not name
  the versions that made its keys.
