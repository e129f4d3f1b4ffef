Cells by unit of the four-SRAM window derivative
================================================

The derivative's first synthesis was grouped by unit in the same way as release 2.0's RTL in the
specification (VENC channel specification, Planned size), so that the two can be compared unit by
unit. Each run synthesizes the channel twice at the slow corner with the flow constraints: flat with
the settings of ``make synth``, and with the hierarchy kept across the unit borders, whose cells are
then grouped by unit. The runs read ``rtl/`` at commit ``de8f660``, which is the RTL of the merged
derivative, and differ only in the grade.

.. table:: Runs

   ===================  ==============================================================  ===========
   Run                  Command                                                         Threads
   ===================  ==============================================================  ===========
   *units-p50*          ``tools/channel_units.sh build/w4-units/p50 rtl p50``           2
   *units-w4*           ``tools/channel_units.sh build/w4-units/w4 rtl w4``             2
   *units-p60*          ``tools/channel_units.sh build/w4-units/p60 rtl p60``           2
   *units-w4-p60*       ``tools/channel_units.sh build/w4-units/w4_p60 rtl w4_p60``     2
   ===================  ==============================================================  ===========

Grades ``w4`` and ``w4_p60`` define ``VENC_WINDOW_1024`` and read the 1024x64 macro in place of the
512x64. Until commit ``de8f660`` the script took the base grades alone and read no define, so it
could not synthesize the derivative.

Results
-------

.. table:: Standard cells by unit at 8.695 ns (runs *units-p50* and *units-w4*)

   ===============================  =======  =======  ==========  =======  ======  =======
   Unit                             Release  Area     Derivative  Area     Cells   Area
                                    2.0                                    change  change
                                    cells    (um2)    cells       (um2)            (um2)
   ===============================  =======  =======  ==========  =======  ======  =======
   DCT                              13,681   252,092  13,817      253,086  +136    +994
   Analyzer                         3,505    66,636   3,484       66,581   -21     -55
   Coefficient window               1,644    32,144   1,275       26,909   -369    -5,235
   Rate controller                  4,914    60,345   4,949       60,612   +35     +267
   Quantizer                        4,146    64,424   4,136       64,605   -10     +181
   Run-level coder                  3,031    40,084   3,161       41,011   +130    +927
   Variable-length coder            5,236    81,543   5,229       81,535   -7      -8
   Packer                           2,600    30,742   2,636       30,903   +36     +161
   Output FIFO                      2,058    37,532   2,066       37,744   +8      +212
   Pixel input                      470      9,014    461         8,998    -9      -16
   Register bank                    690      12,043   691         12,078   +1      +35
   Host interface                   404      8,499    408         8,650    +4      +151
   Memory BIST                      1,473    23,982   1,283       20,486   -190    -3,496
   SRAM wrappers                    993      35,250   629         21,925   -364    -13,325
   Top, clock gates, synchronizers  729      7,135    656         6,795    -73     -340
   All units                        45,574   761,465  44,881      741,921  -693    -19,544
   Flat synthesis                   45,194   758,612  44,654      740,208  -540    -18,404
   Flat synthesis, 7.407 ns         45,966   764,781  44,987      741,205  -979    -23,576
   ===============================  =======  =======  ==========  =======  ======  =======

The flat rows count the SRAM macros among the cells, 13 in release 2.0 and 9 in the derivative, as
the table of the specification does. The macros take 1,650,585 um2 and 1,505,550 um2.

The flat synthesis holds 7,718 registers against 8,057. The 339 registers that go are 256 ``DOUT``
registers in the window wrappers (672 to 416), 45 in the window (430 to 385) and 38 in the memory
BIST (255 to 217). These three units save 22,056 um2. Every other unit keeps its register count and
moves by at most 994 um2, which is the spread between two channel syntheses that the specification
notes for release 2.0. The flat standard-cell area falls by 2.4% at 8.695 ns and by 3.1% at 7.407 ns.
The synthesis estimate meets 8.695 ns with +0.18 ns (release 2.0 +0.22 ns) and comes to -0.02 ns at
7.407 ns with its clock-tree estimate, as release 2.0's does.

Runs *units-p50* and *units-p60* give release 2.0's figures of the specification to the unit at both
periods, so reading the define changed nothing for the base channel. A second run of both 8.695 ns
grades gave the same tables.

.. table:: By unit at 7.407 ns, the units that changed (runs *units-p60* and *units-w4-p60*)

   ===============================  =============  =============  =============
   Unit                             Release 2.0    Derivative     Change
                                    cells / um2    cells / um2    cells / um2
   ===============================  =============  =============  =============
   Coefficient window               1,624 /        1,292 /        -332 / -5,117
                                    31,906         26,789
   Memory BIST                      1,479 /        1,278 /        -201 / -3,287
                                    23,864         20,577
   SRAM wrappers                    993 / 35,250   629 / 21,925   -364 / -13,325
   All units                        46,344 /       45,219 /       -1,125 /
                                    767,618        742,952        -24,666
   ===============================  =============  =============  =============

Negative
--------

A copy of ``rtl/`` with the define renamed in its sources (``build/w4-units/rtl-nodefine``) was
run at grade ``w4``. Synthesis stopped on the 512x64 wrapper, whose macro has no Liberty file in
that grade, and the script failed, so a run that loses the define cannot give a derivative table.

Not run
-------

These are synthesis figures. The cells by kind and unit of the derivative's layouts (``make
area-breakdown``) need sign-off's cell area and were not run.
