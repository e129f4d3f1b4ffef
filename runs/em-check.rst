Current density of the power grid
=================================

Sign-off's IR analysis writes the current of every grid segment and via of
each rail, but judges only the drop. ``make em-check`` (``scripts/em_check.py``,
commit ``e3a9aff``) judges those currents against the kit's limits. This
record is its first run (``em-1``), on the sign-off output of run ``release-1`` (release
1.0, commit ``c892a01``): ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``
with 354,454 and 343,577 rows, and the final DEF of the same build, whose
SHA-256 is among sign-off's inputs. The closure record left the current
density next to the taps unchecked, and this run covers it on the same
database. Nothing is over its limit, so the grid was not changed. The run took
12 seconds::

    build/flow/final/venc.def is the DEF that sign-off read (SHA-256 40622f31afaf)
    VDD taps deliver 133.77 mA in the current file against 133.78 mA for 160.54 mW at 1.2 V, so the file ...
    PASS  VDD Metal5: 10422 segments, worst 1.369 mA on 2.20 um against 4.400 mA (0.311) at (2180.14, 15.34) ...
    PASS  VDD TopVia1: 7744 arrays, worst 3.046 mA through 12 cuts against 16.800 mA (0.181), ...
    PASS  VSS tap at (2734.40, 16.34): 45.23 mA against 90 mA of 9 TopVia2 cuts on its 6 um pin (0.503); ...
    Wrote build/signoff/venc/em_check/report.txt in 12 s
    EM CHECK PASSED

Scale and limits
----------------

The current files are at the power-virus power itself, not at 1.2 times it.
The rows that leave each rail's five taps add up to 133.77 mA on ``VDD`` and
133.78 mA on ``VSS``, which is sign-off's 160.54 mW over 1.2 V, and sign-off's
own drop of 5.59 mV is the IR maps' 6.71 mV over 1.2. The check therefore
multiplies every current by 1.2, as the drop is judged. It compares the taps'
sum with the power figure of sign-off's report on every run and fails if they
differ by over 2%. The tap currents of the integration notes (160.5 mA per
rail) are already at 1.2 times the power, and equal the power in milliwatts
only because the supply is 1.2 V.

The limits are the ``DCCURRENTDENSITY AVERAGE`` values of the kit's tech LEF,
per micron of width on the routing layers and per cut on the cut layers
(Metal1 1 mA/um, Metal2 to Metal5 2 mA/um, TopMetal1 15 mA/um, Via1 to Via4
0.4 mA, TopVia1 1.4 mA, TopVia2 10 mA). The SG13G2 Process Specification
Rev. 1.2 (section 2.15, Maximum Current Densities) gives the same figures and
states in its note A.v that they hold for 11 years at 105 C with under 0.01%
failures. It also gives narrow lines a fixed current (Metal1 0.36 mA from
0.16 to 0.36 um, Metal2 to Metal5 0.6 mA from 0.2 to 0.3 um), which the check
applies. No grid line is that narrow. Only some Metal1 supply pins of the
cells are.

A segment's width is the narrowest extent of the rail's metal across it:
special wires, via metal, the tap pins and the supply pins of the cells and
SRAMs, and both ends of every segment must lie on that metal. A via row of
the solver is added to the via array that its nearer end lies on, and the
array's current is shared evenly by its cuts. Every one of the 76,124 via
arrays of the DEF got at least one row, no row lay more than 1.8 um from its
array, and the next array was always at least 1 um farther.

Worst of each layer
-------------------

The table gives the worse rail of each layer at 1.2 times the power-virus
power. The Metal4 segments lie on the SRAMs' supply pins. The worst Metal5
segment spreads the current of the south ``VDD`` tap at 2189.44 um along the
SRAM strap under it, and the worst TopMetal1 segment is the ``VDD`` strap that
crosses the bus slot next to the north tap at 2734.40 um.

.. table:: Worst segment and via array of each layer (``release-1``, ``make em-check``)

   =========  ====  ============  ============  ==========  =====  ==============================================
   Layer      Rail  Current (mA)  Width / cuts  Limit (mA)  Ratio  Place (um)
   =========  ====  ============  ============  ==========  =====  ==============================================
   Metal1     VDD   0.081         0.44 um       0.440       0.184  (2469.79, 241.92) on a followpin rail
   Via1       VSS   0.040         2             0.800       0.049  Rail stack at (2484.45, 926.10)
   Via2       VSS   0.040         2             0.800       0.049  Rail stack at (2484.45, 926.10)
   Via3       VSS   0.040         2             0.800       0.049  Rail stack at (2484.45, 926.10)
   Metal4     VDD   1.318         2.81 um       5.620       0.234  ``VDDARRAY!`` pin of ``u_sram_win_b1`` at
                                                                   x 1097.59, y 72.04 to 84.28
   Via4       VSS   0.040         2             0.800       0.049  Rail stack at (2484.45, 926.10)
   Metal5     VDD   1.369         2.2 um        4.400       0.311  SRAM strap, (2180.14, 15.34) to (2187.18, 14.92)
   TopVia1    VDD   3.046         12            16.800      0.181  Crossing at (2189.28, 15.34), under a tap
   TopMetal1  VDD   16.860        6 um          90.000      0.187  Strap across the bus slot, x 2734.20
   =========  ====  ============  ============  ==========  =====  ==============================================

Metal2 and Metal3 carry no segments, since they hold only the pads of the
rail stacks. The worst SRAM array on Via4 is ``VDD``'s 4 by 6 array at
(1097.59, 15.34) with 0.461 mA (0.048).

Taps
----

The chip's TopMetal2 straps drop their TopVia2 cuts on the 6 um tap pins, so
a tap's own via array is the chip's. The widest array that the LEF's TopVia2
rules allow on a 6 um pin (0.9 um cuts, 1.06 um apart, 0.5 um enclosure) is 3
by 3 cuts, 90 mA. The block's own arrays under the pin are a TopVia1 crossing
of 12 cuts at the four taps on a passing strap, and none at the six taps on
the edge buses, where the current leaves along TopMetal1.

.. table:: Taps at 1.2 times the power-virus power (``release-1``, ``make em-check``)

   ====  =================  ============  ==============  =====  ===============================
   Rail  Tap (um)           Current (mA)  TopVia2 3 x 3   Ratio  TopVia1 under the pin, ratio
   ====  =================  ============  ==============  =====  ===============================
   VDD   554.56, 1147.90    44.29         90 mA           0.492  none
   VDD   1644.48, 1147.90   42.67         90 mA           0.474  none
   VDD   2734.40, 1147.90   44.89         90 mA           0.499  none
   VDD   1099.52, 16.34     14.30         90 mA           0.159  2.995 mA, 0.178
   VDD   2189.44, 16.34     14.38         90 mA           0.160  3.046 mA, 0.181
   VSS   554.56, 16.34      44.58         90 mA           0.495  none
   VSS   1644.48, 16.34     42.56         90 mA           0.473  none
   VSS   2734.40, 16.34     45.23         90 mA           0.503  none
   VSS   1120.14, 1147.90   13.93         90 mA           0.155  2.740 mA, 0.163
   VSS   2209.99, 1147.90   14.24         90 mA           0.158  2.788 mA, 0.166
   ====  =================  ============  ==============  =====  ===============================

The tap currents agree with ``make ir-maps`` to the last digit. A Metal5 strap
crosses TopMetal1 at 1,802 TopVia1 arrays on ``VDD`` and 1,750 on ``VSS``. The
worst are the two under the south ``VDD`` taps and the two under the north
``VSS`` taps, given above, and ``build/signoff/venc/em_check/report.txt`` lists
all of them.

Negative test
-------------

``make em-check-negative`` gave::

    FAIL  VDD TopVia2 on the tap 179.576 mA over its limit of 90.000 mA (1.995) at the 6 um pin at (2734.40, 1147.90)
    FAIL  VDD TopVia2 on the tap 177.176 mA over its limit of 90.000 mA (1.969) at the 6 um pin at (554.56, 1147.90)
    FAIL  VDD TopVia2 on the tap 170.671 mA over its limit of 90.000 mA (1.896) at the 6 um pin at (1644.48, 1147.90)
    FAIL  VDD Metal5 5.477 mA over its limit of 4.400 mA (1.245) at (2180.14, 15.34) to (2187.18, 14.92) on a 2.2 um stripe
    ...
    PASS: the check refused the VDD currents at four times their value
    FAIL  build/signoff/venc/em_check-negative/broken/VSS.current.csv:171790: cannot read 'Metal1,1604.8800,948.7800,Metal1,1607.3900,948.7800'
    PASS: the check refused a current file with a row cut short

The scaled copy also fails the scale check, since its ``VDD`` taps deliver
535.08 mA.

Not checked
-----------

- The limits hold at 105 C. The slow timing corner is 125 C, and the kit gives
  no derating, so the check applies them unchanged. The worst block ratio of
  0.311 leaves a factor of three for it.
- The currents are averages from the static analysis of the power-virus
  activity, which comes from a simulation without cell delays. No RMS or peak
  limit was checked, and the kit's LEF gives none.
- The solver lumps the cuts of an array into one or a few connections, so an
  uneven share among the cuts of one array is not seen.
- Segments are taken in falling order of current. Once a segment's current is
  below the limit of the layer's narrowest line times the worst ratio found,
  the rest pass on that bound without their width being measured. Their ends
  are still checked to lie on the layer's metal.
- The metal inside the cells and the SRAMs, beyond their supply pins, and the
  chip's straps up to the taps are not in the current files.

Release 1.1
-----------

The release 1.1 run (``release-1.1``, commit ``8d79eb7``, run record Release
runs) ran ``make em-check`` inside ``make signoff`` on its own sign-off output
of the same layout. It printed the same worst figure for every layer and tap as
``em-1`` and ended with ``EM CHECK PASSED`` in 18 seconds, and ``make
em-check-negative`` refused both planted inputs on that build.
