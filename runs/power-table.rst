Power table of the final layout
===============================

The chip carries four channels, so its integration needs the power of one
channel under more than the power virus. Run ``power-1`` measured the power
virus, the sustained full-rate workload and an idle channel on the final
netlist with extracted parasitics, at the typical and slow corners.

Run
---

Run ``power-1`` is ``make power-table`` and then ``make power-table-negative``
on commit ``878f6ce``, in the build folder of release 1.0. Changing
``tools/tools.mk`` gave the layout stages a new key, so make rebuilt the
release database as layout ``final-05bfdaa9f810``. Its DEF, netlist and flow
SPEF are identical byte for byte to those of ``final-dd7e731be3b4`` (run
``release-1``), and the GDS differs only in the date in its header. The
parasitics are sign-off's of ``release-1``: ``typ_1p20V_25C.spef`` and
``slow_1p08V_125C.spef``. ``make power-table`` took 6 minutes 18 seconds with
4 threads, and the negative target 33 seconds.

Each workload runs twice in the simulator. The run on the RTL must pass as a
whole and gives the window. The run on the final netlist uses the kit's cell
and SRAM models without cell delays, starts the cells' registers from random
values (seed 1), must open and close the window at the RTL run's times, and
ends half a nanosecond after the close. It writes the SAIF of every net of the
channel from half a nanosecond after the opening edge, so the transitions of
the closing edge count and those of the opening edge do not, as in sign-off's
count. ``scripts/saif_pins.py`` gives each of the 208,925 cell pins and 215
ports its net's record, and OpenROAD reads that file with ``read_saif``.

No clock is defined in the power reports, so every clock pin takes its
simulated activity and a closed clock gate stops its branch. The ports get the
drivers and loads of the ``func`` constraints. The cells are grouped as
``report_power`` groups them, with the clock network taken from the ``func``
constraints in a session of its own. The SRAM Liberty is read from copies
whose clocked ``DOUT`` arcs are marked combinational, because the STA passes
no activity through a clocked macro arc and the 672 ``DOUT`` pins would
otherwise have none (1.0% of the pins). The copies keep every power table.

.. table:: Netlist simulations of ``power-1`` (from ``power_table.rst``)

   ====================  ===========================  ======================  =============  ================  =================  ================  =======
   Workload              Activity run                 Window (ns)             Window cycles  Cycles simulated  Nets ever unknown  Unknown net time  Seconds
   ====================  ===========================  ======================  =============  ================  =================  ================  =======
   Power virus           ``venc_tb +test=virus``      146,323.2 to 218,413.1  8,290          25,116            64 of 56,943       0.11%             32
   Sustained, full rate  ``venc_tb +test=sustained``  145,471.0 to 287,946.3  16,384         33,112            762 of 56,943      0.12%             55
   Idle, clocks running  ``power_idle_tb``            17,405.0 to 104,365.0   10,000         12,001            3,806 of 56,943    6.68%             2
   ====================  ===========================  ======================  =============  ================  =================  ================  =======

The virus window is sign-off's, from frame 1's first beat to frame 2's (cycles
16,827 to 25,117, run record Power-virus power in its steady window), and the
table script checks it against the bench's ``virus_from_ns`` and
``virus_to_ns``. The sustained window runs from macroblock 32's first beat to
macroblock 96's, the four windows over which the bench measures
``cycles_per_mb`` (256.00 in the RTL run), and the script checks its length
against the bench's. The idle window holds the 10,000 clk cycles from 17.4 us to
104.4 us, after both resets were released at 106.7 ns, with every input but the
clocks and resets held low. The netlist runs stop at the window's close, so the virus run covers
25,116 of the bench's 37,877 cycles and the sustained run 33,112 of 44,012.

The RTL runs took 3, 4 and 0 seconds. Each power report took 34 to 47
seconds, and in each all 209,140 pins had their activity from the simulation.

Results
-------

.. table:: Power of one channel in mW (``power-1``, from ``power_table.rst``)

   ====================  =======  ========  =========  =======  ======  =====  =====  ==========
   Workload              Corner   Internal  Switching  Leakage  Total   Clock  SRAM   4 channels
   ====================  =======  ========  =========  =======  ======  =====  =====  ==========
   Power virus           typical  136.74    23.79      0.016    160.55  17.52  87.06  642.2
   Power virus           slow     110.39    19.57      0.081    130.03  14.08  70.12  520.1
   Sustained, full rate  typical  63.84     17.87      0.016    81.73   13.93  26.60  326.9
   Sustained, full rate  slow     51.32     14.69      0.080    66.08   11.19  21.19  264.3
   Idle, clocks running  typical  2.18      0.87       0.016    3.07    2.49   0.11   12.3
   Idle, clocks running  slow     1.75      0.72       0.081    2.55    2.00   0.14   10.2
   ====================  =======  ========  =========  =======  ======  =====  =====  ==========

Every figure is an estimate, since the activity comes from simulations
without cell delays, which leave out glitch power. Clock and SRAM are parts of
the total. The sustained run draws about half the virus power, chiefly because
the SRAMs are accessed only when the data needs them (26.6 against 87.1 mW).
The idle channel draws 3.1 mW, of which 2.5 mW is the clock network.

Against sign-off
----------------

Sign-off's power check of ``release-1`` gave 160.54 mW for the virus at the
typical corner. ``power-1`` gives 160.55 mW, 0.015 mW or 0.009% more.

.. table:: Power virus at the typical corner in mW

   ==============  ==================  ========  ==========
   Figure          Sign-off release-1  power-1   Difference
   ==============  ==================  ========  ==========
   Total           160.538             160.552   +0.015
   Internal        136.727             136.742   +0.015
   Switching       23.794              23.794    -0.001
   Leakage         0.0164              0.0164    0.0000
   Sequential      43.686              43.706    +0.020
   Combinational   12.272              12.273    +0.000
   Clock           17.518              17.517    -0.001
   SRAM (macro)    87.062              87.057    -0.005
   ==============  ==================  ========  ==========

The netlist, window, parasitics, Liberty and power engine are the same, so the
difference comes from the activity alone. Sign-off counts each pin in its own
two-state run, while ``power-1`` takes the four-state run's SAIF per net. Both
runs start the registers from random values, but not from the same ones, and
the registers that no reset or write reaches keep them. Where such a value
feeds logic, that logic toggles differently: a gate in the output FIFO
(``_065869_``) has one input held at 0 in sign-off's run and at 1 here, so its
output toggles 4,489 times here and twice there. Over all pins, 1,699 differ by
more than 1% in transition rate and 6,071 in duty, which moves the switching
power by 0.001 mW and the registers' state-dependent internal power by
0.02 mW. The 64 nets that are unknown for part of the window here count no
transition into or out of the unknown value, and their unknown time counts as
low.

The same report script run through the router's STA (``OPENROAD_EXE``) on the
same virus activity gave 144.36 mW, all but 0.06 mW of the difference being the
internal power of the scan flops (27.57 against 43.71 mW for the registers).
That engine weighs the flops' state-dependent internal power differently, so
the reports run in OpenROAD, which sign-off uses.

Negative test
-------------

``make power-table-negative`` gave::

   SAIF PINS FAIL: .../negative/empty.saif has no window (DURATION)
   PASS: no pin activity from an empty window
   POWER REPORT FAIL: 1.938% of the pins have no activity from the simulation, at most 1% allowed
   PASS: no power from dropped.saif
   POWER REPORT FAIL: cannot read SAIF .../negative/missing.saif
   PASS: no power from missing.saif
   POWER TABLE FAIL: no file .../negative/work/idle_slow.txt
   PASS: no table without the idle report at the slow corner

The first full run of the table script also stopped on its own check: the
clock network had been taken with the SRAM copies, whose combinational
``DOUT`` arcs carried the clock on to 14 buffers, and the report found 2,180
of 2,193 listed clock cells. The clock network now comes from the kit's SRAM
Liberty (2,166 cells).

Not covered
-----------

- Glitch power, and any power that depends on cell delays.
- The fast corner, and a slow corner with minimum RC.
- The idle channel after its tables and settings are loaded. The idle bench
  leaves every register at its reset value, so ``ENABLE`` is low. In that run
  3,806 nets stay unknown for part or all of the window (6.7% of the net time),
  among them every SRAM output and the registers behind it, since the SRAM
  models start with unknown contents.
- The power of a workload with gaps in the pixel input or ``bs_tready`` held
  low.
- ``make power-table`` is not part of ``make signoff`` or CI.

Release 1.1
-----------

The release 1.1 run (``release-1.1``, commit ``8d79eb7``, run record Release
runs) ran ``make power-table`` and ``make power-table-negative`` on its own
build of the same layout, with its own sign-off parasitics. The table was the
same as that of ``power-1`` in every figure, and every planted input was
refused.
