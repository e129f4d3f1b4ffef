Design review
=============

The plan of the VENC channel was reviewed against the requirements before
any design work, by readings for ordinary operation, for limits, errors and
mode changes, and for the budgets. A second reading of the plan raised five
more cases (R1 to R5). Each finding below gives the failing case, its
severity, the fix that is now in the specification or the reason for none,
and the test or run that covers it. A cover that falls short is listed in
``signoff/pending``.

Ordinary operation
------------------

.. table::

   ====  ==========================================  ========  ==========================================  ==========================================
   ID    Failing case                                Severity  Fix                                         Cover
   ====  ==========================================  ========  ==========================================  ==========================================
   O1    A block starting with a DC difference and   Serious   Own VC-3-class format with joint run-level  ``+test=smoke`` checks DC, escape and
         AC events needed three code lookups in one            codes, so every event is one table entry;   end-of-block codewords against the model
         cycle, and VC-3's own tables exceed 256               DC size, end-of-block and escape share the
         words                                                 table (specification, Bitstream)
   O2    The analyzer needed the weights while the   Moderate  Register copy of the trial factors, loaded  ``+test=ahb`` loads the table, and every
         second pass owned the single-port table               by the same host writes, and a table-free   rate-controlled run compares the chosen
                                                               length model (specification, First pass)    scales through the bitstream
   O3    The virus rate left out end-of-block and    Moderate  Rate stated in events per cycle, events     ``+test=virus`` prints
         header codewords                                      carried across groups, end of block left    ``virus_cycles_per_mb`` and fails above
                                                               out after a nonzero last level              281; ``+test=sustained`` at most 256
   O4    A 40-cycle turnaround measured from the     Moderate  Turnaround runs from the later of the last  RTL assertion of the interval, active in
         last codeword alone fails in every window             codeword of window n and the analyzer's     every run
                                                               last record of window n+1
   ====  ==========================================  ========  ==========================================  ==========================================

Limits, errors and mode changes
-------------------------------

.. table::

   ====  ==========================================  ========  ==========================================  ==========================================
   ID    Failing case                                Severity  Fix                                         Cover
   ====  ==========================================  ========  ==========================================  ==========================================
   L1    Closed clock gates block the synchronous    Serious   Every gate enable is ORed with the          ``make xprop-sim``, a four-state
         reset and the BIST                                    synchronized reset, ``bist_hold`` and       simulation from reset with every gate
                                                               ``STRESS``                                  closed; ``+test=reset``, ``+test=bist``
   L2    A reset of one domain left settings and     Serious   Settings in a bank on ``clk`` reached       ``+test=reset`` in every cycle of a
         the crossing inconsistent                             through the handshake, IDLE decided by      crossing; ``+test=ahb`` in the first
                                                               the core, waiting access ends with ERROR    cycle after each reset
   L3    Nothing limited a frame whose coded bits    Serious   The packer drops codewords past the         ``+test=rate`` with overrunning
         pass the budget                                       budget and sets the sticky ``OVERRUN``.     fixed-scale frames below the minimum
                                                               Since R1 this only happens to a frame       size, ``+test=corners``
                                                               below the guarantee's minimum size
   L4    ``BIST_EN`` changed while the functional    Moderate  ``bist_hold`` forces functional and stress  Wrapper assertions; ``+test=bist``
         port was active                                       enables low, and the BIST idles ``MEN``     entered from traffic with ``STRESS``
                                                               around each change
   L5    The FIFO could present one address on both  Moderate  A freed slot is written one edge later,     Wrapper assertion;
         ports in one cycle                                    ``STRESS`` reads use an address away from   ``+test=backpressure`` with a full FIFO
                                                               the write pointer
   ====  ==========================================  ========  ==========================================  ==========================================

Budgets
-------

.. table::

   ====  ==========================================  ========  ==========================================  ==========================================
   ID    Failing case                                Severity  Fix                                         Cover
   ====  ==========================================  ========  ==========================================  ==========================================
   B1    SRAM inputs driven from a flop miss the     Serious   SRAM clock pins clocked 0.8 to 1.3 ns       Sign-off hold at every corner and
         1.05 ns hold time by 0.75 ns                          early, giving the read path the time back   ``make clock-report``
   B2    The chip's TopMetal2 straps also take part  Serious   Not adopted as a tighter limit. The block   Sign-off's IR check with the ten taps as
         of the 24 mV                                          keeps 2% from its taps, and the             the only sources; ``make ir-maps`` and
                                                               integration notes give each tap's current   the tap currents in the integration notes
   B3    The 31,000-cell estimate left about 12,000  Moderate  Flops, ties, tree buffers and logic         First synthesis run record
         cells for the logic                                   counted on their own lines
   B4    No signal can cross an SRAM row             Moderate  Each row split by a 120 um channel that     Floorplan check in CI; global route ends
                                                               takes the north and south pins              with 1 track over, listed as pending
   ====  ==========================================  ========  ==========================================  ==========================================

Second reading
--------------

.. table::

   ====  ==========================================  ========  ==========================================  ==========================================
   ID    Failing case                                Severity  Fix                                         Cover
   ====  ==========================================  ========  ==========================================  ==========================================
   R1    The last window of a frame has no later     Serious   The coder reserves a DC codeword and an     ``+test=rate`` with a rate-controlled
         window to absorb its estimate error, so               end of block for every block to come and    frame whose last window is
         an ordinary frame can lose its last                   ends a block early rather than eat into     underestimated by more than a quarter,
         macroblocks                                           it, so every frame of at least its          complete without ``OVERRUN``; the
                                                               minimum size arrives complete               model's guarantee check; run record
                                                               (specification, Frame size). Every          Margin of the last window
                                                               window, the last included, then aims at
                                                               15/16 of its share
   R2    A budget or frame-size write during video   Serious   Frame size, budget and fixed scale are      ``+test=rate`` changes the settings in
         reaches the units in different frames                 taken at a frame's first beat and travel    mid-frame, acting from the next frame
                                                               with the frame
   R3    A fabric reset during a register write can  Serious   The crossing payload is registered in both  ``+test=reset`` sweeps a fabric reset
         corrupt the running core's settings                   directions, not reset, and held until the   over every cycle of a write and checks
                                                               other side has seen the request fall        every setting
   R4    ``bist_mode`` reached clock gates and SRAM  Moderate  ``bist_mode`` is synchronized and one       ``+test=bist``; wrapper assertions
         enables unsynchronized                                sequencer drives gates, enables and
                                                               ``BIST_EN`` from that copy; a core reset
                                                               and table reload follow a BIST run
   R5    No outcome was defined for the frame in     Moderate  Framing rules 1 to 5: fill short            ``+test=framing``
         progress on a framing error                           macroblocks, discard surplus beats, close
                                                               a frame early and pad it
   ====  ==========================================  ========  ==========================================  ==========================================

Frame-size guarantee review
---------------------------

The change for R1 was reviewed against the requirements and its
specification text alone. Each row gives the failing case worked from that
text and what the specification, the model and the RTL now do.

.. table::

   ====  ==========================================  ========  ==========================================  ==========================================
   ID    Failing case                                Severity  Fix                                         Cover
   ====  ==========================================  ========  ==========================================  ==========================================
   G1    Entry 207 rewritten with ``N = 12`` after   High      Every end of block comes from the coder's   ``+test=ahb`` refuses a ``CTABLE`` write
         the first macroblock of a 64-macroblock,              copy, ``E`` is the copy at the frame's      while coding; ``+test=rate`` refuses an
         292-word frame makes 504 ends of block 8              header, and tables are written only while   entry-207 write in the busy frame of
         bits longer than reserved, and the frame              drained. The core already refused table     ``guarantee_zero``
         loses 12 macroblocks                                  writes unless ``IDLE``, which the text
                                                               did not say. The copy now also skips a
                                                               write that meets a core reset, as the
                                                               table does
   G2    The text implied that blocks end early      Medium    The trigger is restated with a worked       ``+test=corners`` (``guarantee_margins``);
         only when the last window is                          16-macroblock example, and the sticky       ``SHORTENED`` in ``+test=ahb``; the
         underestimated, but a 16-macroblock frame             ``SHORTENED`` status bit reports a frame    model's early-end check
         of 110 words with busy content first cuts             that lost levels
         8 blocks although its content fits
   G3    The time of a cut block's end of block,     Medium    Cut codewords stay in the pipeline as       The RTL's turnaround assertion in every
         and so the start of the 40-cycle                      zero-length slots, and the end of block     run
         turnaround, had two readings                          goes in the transfer of the block's last
                                                               event, so no timing moves
   G4    No width was given for ``SPARE``, which     Medium    Range from the field limits is              The model's range check;
         reaches -31,129,061 at 65,535                         -31,129,061 to 1,073,741,696 (31 bits);     ``+test=corners`` (``guarantee_limits``)
         macroblocks and ``E = 27``                            the coder keeps 33 bits
   G5    The runs' descriptions contradicted the     Medium    The rate and corners rows are reworded,     ``+test=corners`` (``guarantee_zero``,
         guarantee, and its boundaries were not                and the specification lists seven           ``guarantee_below``, ``guarantee_margins``,
         listed                                                boundary cases with their settings          ``guarantee_limits``) and ``+test=rate``
                                                                                                           (``rate_tail``)
   G6    The DC reserve of 32 bits was called        Low       "At most 31, rounded up to 32" and          The model's early-end check sees a 33-bit
         exact, and the guarantee relied on DC                 "fixed"; the guarantee is stated for DC     DC codeword take ``SPARE`` to -1
         entries with ``N`` at most 18 unstated                entries with ``N`` at most 18 only
   ====  ==========================================  ========  ==========================================  ==========================================

1080p60 grade
-------------

The plan of the second grade, ``venc_p60``, with the core clock at 7.407 ns
in the same outline, was reviewed against the requirements, the released
design's run records and the locked testbench. P5 and P6 were checked and not
adopted.

.. table::

   ====  ==========================================  ========  ==========================================  ==========================================
   ID    Failing case                                Severity  Fix                                         Cover
   ====  ==========================================  ========  ==========================================  ==========================================
   P1    The fixed outline leaves about 9,000 um2    Serious   The grade's cell area is recorded at every  Sign-off's and the routed floorplan
         of cells at the 56% utilization band                  run. The released layout, with the          check's utilization of the grade's routed
                                                               1080p50 grade's pin positions and a         layout (56.9%, 6,371 um2 above the
                                                               shorter tree, adds 6,371 um2, with no       1080p50 grade); the runs table's area
                                                               upsizing pass of its own
   P2    The expected misses came from five listed   Serious   The released layout was timed at 7.407 ns   Run record 1080p60 grade: the released
         paths, not from every endpoint                        in every mode at both corners, and every    layout at 7.407 ns (13 failing setup
                                                               failing endpoint listed by unit, before     endpoints, none by hold)
                                                               any change was chosen
   P3    The bitstream outputs keep about +0.10 ns   Serious   The tree was made shorter (2.30 ns of       The port slack of each interface
         once 2.8 ns of insertion counts against               insertion at the slow corner, 28 levels),   (``make handoff-interface-slack``,
         their 4.3 ns budget                                   and no register was clocked early. The      bitstream +0.574 ns) and the clock
                                                               outputs were not among the endpoints        report of the grade
                                                               under 1.5 ns of slack at 7.407 ns on the
                                                               released layout either
   P4    The locked testbench leaves 14 cycles for   Serious   No RTL change was made, so the cycle        The testbench's ``+test=virus`` at
         added latency in the window loop                      behaviour is that of release 1.1            7.407 ns in the grade's sign-off
   P5    The locked open-items row ``*`` might not   Checked   Not adopted                                 The lock check accepts the project's own
         let the project list its own rows                                                                 row ``global_route_overflow``
   P6    ``cells = 62000`` read as a ceiling         Checked   Not adopted: sign-off takes it as the       Sign-off's size check
                                                               planned size and bars a synthesized
                                                               netlist above 1.5 times it
   ====  ==========================================  ========  ==========================================  ==========================================

Late change by ECO
------------------

The plan of release 1.3, the sticky ``FIFO_FULL`` bit in ``STATUS`` made as an
ECO on the frozen routed layouts of both grades, was reviewed against the
requirements, the sign-off command's notes on ECOs and its ``[frozen]``
table, and the released RTL. The three findings below were taken into the
plan.

.. table::

   ====  ==========================================  ========  ==========================================  ==========================================
   ID    Failing case                                Severity  Fix                                         Cover
   ====  ==========================================  ========  ==========================================  ==========================================
   E1    Bit 4 of the read data was taken for a      Serious   On the read path the bit is one more leg    ``+test=ahb`` and ``+test=fifo_full``,
         constant and rebuilt on both sides of the             in the cone of the existing                 which read every register with bit 4 set
         crossing, but it carries ``FIXED_SCALE``              ``hx_rdata[4]``, and the crossing is        and clear, run on the changed netlist
         bit 0 of ``CTRL`` (``CTRL`` reads 0x52                unchanged (specification, Output FIFO
         after 0x5A5A5A5A is written) and bit 4 of             and status)
         the counts and tables, so a rebuilt flop
         would give ``hx_rdata[4]`` a second driver
   E2    The event exists only at the FIFO, far      Serious   The bit is set when the FIFO holds the      ``+test=fifo_full`` (``bs_tready`` held
         from the register bank, and ``pk_ready``              packer back for words or frame marks, and   low with long frames and with frames of 2
         also falls for ``bist_hold``, so a BIST               not for ``bist_hold``. The FIFO registers   words, a clear in a cycle with a new
         entry from traffic with ``bs_tready`` high            the event beside its frame-sent event, and  event, and a BIST entry from traffic with
         would set the bit. Short frames against a             the bank takes it as the sticky set and as  ``bs_tready`` high that leaves the bit
         stalled DMA fill the frame marks while the            a term of its clock-gate request. The ECO   clear) and ``make gating-check`` on the
         word count is low, which is a DMA hold too            places cells beside the FIFO and the bank   patched RTL
   E3    An ordinary incremental route also moves    Serious   The ECO routes only the nets whose pins     The ``[frozen]`` groups of each grade's
         neighbouring nets and clock trunks, and               change and holds every other net, with the  ECO sign-off, and each grade's ECO run
         ``[frozen]`` compares whole layers, while             count of rerouted nets as a target.         record with the rerouted nets and the
         Metal5 carries the straps, the signals                ``[frozen]`` holds Metal5, TopVia1 and      slack before and after
         across the macro rows and clock wiring.               TopMetal1 whole
         The 1080p60 grade's worst path (+0.012 ns
         in run p60-3, the coder's queue into the
         packer) lies beside the FIFO, where a new
         cell goes
   ====  ==========================================  ========  ==========================================  ==========================================

The reading found these points sound. The new bit behaves as the other
sticky bits do, with a new event winning over a clear, a core reset clearing
it and a fabric reset alone keeping it. Bit 4 of the write data already
reaches the bank when ``STATUS`` is written. The crossing's delay bound is set
per clock, so no new crossing path goes unconstrained.

One point of the plan did not hold. It expected that no run of the locked
testbench fills the FIFO, but ``+test=backpressure`` does, so on the patched
RTL it ends with ``STATUS`` at 0x11. The locked testbench compares only bits 1
to 3 at the end of a case and reads the whole of ``STATUS`` only after a core
reset or with ``bs_tready`` high throughout, so every one of its runs passes
on the patched RTL unchanged (the ECO sign-off's bench and gate-level
groups).

Spare cells and metal-only change
---------------------------------

The plan of release 1.4, spare cells in the base of each grade and the
sticky ``INPUT_HELD`` bit built on them as a metal-only ECO, was reviewed
against the requirements, the sign-off command's notes on ``[frozen]``, ECOs
and spares, the released RTL, the project's floorplan check and the run
records of release 1.3. The five findings below were taken into the plan.

.. table::

   ====  ==========================================  ========  ==========================================  ==========================================
   ID    Failing case                                Severity  Fix                                         Cover
   ====  ==========================================  ========  ==========================================  ==========================================
   S1    The first plan's group (two scan flops,     Serious   One flop per group (17 cells, 208.7 um2),   The routed floorplan check's two
         about 272 um2) at 50 groups adds 13,600               39 groups, placed densely only where        utilization figures, ``make check-routed``
         um2, which takes the 1080p60 grade from               changes fall. The 56% target sized the      with ``ECO=spare`` and with ``ECO=metal``
         56.9% to about 57.6% and the 1080p50 grade            outline from the function's cells, so the   for each grade, and its three bad spare
         to about 57.3%, over the 57% at which the             band stays on those, and the spares are     layouts in ``make check-spare-negative``
         routed floorplan check fails, since it                reported beside it and held to at most 0.5
         counts every cell but fill and decap. The             points (specification, Spare cells and
         plan's 800 cells did not match its own                metal-only changes)
         group either (50 x 18 = 900)
   S2    No shown way to route a metal-only change   Serious   A changed net keeps its wiring and gains    The spare base stage's trial route (``make
         inside its own ``[frozen]`` table. Release            or loses a branch, shown first on trial     final ECO=spare``), which reports the pins
         1.3 rerouted each changed net whole below             changes of release 1.3's ECO layouts (run   and faults of each group and refuses a
         Metal5 (9 and 11 nets lost Metal5 wires,              record Branch method trials on the ECO      group that it cannot reach, and ``make
         among them ``u_ahb.hx_wdata[4]`` and a                layouts). A spare site is taken only where  metal-compare ECO=metal``, which fails a
         clock leaf) and moved four and five new               a trial route reaches every pin of the      changed net whose kept wiring was rerouted
         cells whose pins lay under held Metal2.               group, outputs included, with every other   and any removed Metal5 wiring
         ``base_layers`` forbids the move, and the             net held. Metal5 is held whole, so no
         plan holds Metal5 whole                               changed net may lose a Metal5 wire
   S3    The pixel input requests its clock only     Serious   The pixel input's request also takes the    ``+test=input_held``, which holds the
         for ``take | busy | (ready_next ^                     event's condition and the pending event,    input inside a frame with the pixel input
         pix_tready)``, so through a hold at a                 and the RTL patch is written so             otherwise idle and reads the bit in the
         macroblock boundary inside a frame with no            (specification, Output FIFO and status)     hold, and ``make gating-check ECO=metal``,
         window credit (a DMA stall) its gate stays                                                        which includes that run on the patched RTL
         shut. An event flop on its gated clock
         keeps 0, a driver polling in the stall
         reads ``INPUT_HELD`` 0 with ``FIFO_FULL``
         1, and a BIST entry during the hold loses
         the event
   S4    The floorplan check counts every            Serious   The check reads the map of the spares. An   The routed floorplan check and the scan
         ``sg13g2_sdfrbpq_1`` and fails on a scan              unused spare flop is tied and outside the   shift simulation, ``make check-routed``
         flop in no chain, so the unused spare                 chains, and a used one must be on a chain.  and ``make scan-sim`` with ``ECO=metal``,
         flops fail it. Chain 5, which holds the               Each used spare flop joins a chain of       on the metal-only ECO of each grade
         register bank, holds 1,067 flops since                1,066 flops ahead of a neighbour, and a
         release 1.3, so a bank flop stitched                  chain takes one only while it holds the
         beside its neighbour gives a spread of two            fewest flops
   S5    The chip cannot use the block's spares.     Moderate  The spares serve the block's own            The integration notes' section Spare cells
         The abstract shows no spare pins, the chip            metal-only releases, made in this
         owns only TopMetal2, and the four channels            repository with their own sign-off, and
         share one GDS, so a chip-level edit would             their map is handed off for information
         land in every copy outside the block's
         sign-off
   ====  ==========================================  ========  ==========================================  ==========================================

The reading found these points sound. The group's mix builds the change, with
about one group at the pixel input and two or three at the register bank.
Repeaters about 200 um apart keep each hop inside the kit's antenna ratio and
leave the path to the bank several nanoseconds of slack. The locked
testbench's whole reads of ``STATUS`` are unchanged by a new bit 5, and its
resets behave as planned. A set at the exit from BIST is cleared by the core
reset that the interface requires after BIST.

Two points needed a correction. Release 1.3's review expected that no run of
the locked testbench fills the FIFO, which was wrong. ``+test=backpressure``
sets ``FIFO_FULL`` and passes because the testbench masks the bit, as the
section above records. The same holds for ``INPUT_HELD``, which
``+test=backpressure``, ``+test=virus`` and ``+test=framing`` set on the
patched RTL. Release 1.3's own run ``+test=fifo_full`` does read ``STATUS``
whole after it drains two power-virus frames, and the drain holds the input
for 8 cycles inside the second frame, so the second testbench patch adds
``INPUT_HELD`` to the value that the run expects there.

Release 2.0: area recovery in a smaller outline
-----------------------------------------------

The plan of release 2.0, a new layout of both grades from RTL that holds the
late status bits, takes the area study's candidates and lowers the die, was
reviewed against the requirements, the area study, the released RTL and
specification, the release records and the sign-off command's notes on the
lock and goals. The three findings below were taken into the plan.

.. table::

   ====  ==========================================  ========  ==========================================  ==========================================
   ID    Failing case                                Severity  Fix                                         Cover
   ====  ==========================================  ========  ==========================================  ==========================================
   R1    The sketched FIFO stagger still stacks      Serious   The band gets two sides: the FIFOs side by  The placement trial of both grades at the
         both FIFOs. With ``ct0`` at x 1,977.23 um             side at the east end of its south side,     planned height (run record Floorplan trial
         and each FIFO 685.49 um wide, the moved               ``fifo_hi`` nearest the bitstream pins,     of release 2.0), the floorplan check with
         FIFO overlaps the other by 168.85 um, so              and the three tables abutted along its      its stacked-FIFO negative (``make
         that strip keeps a band of 758.88 um, or              north side, so a column holds at most one   check-floorplan-stacked-negative``, in
         leaves 46 um between the keep-outs in the             FIFO and one table. The floorplan is        CI), and the routed floorplan check of
         planned 706 um band                                   placed and routed at its planned height     both grades
                                                               and its table, coder, packer and
                                                               FIFO-to-port paths timed before the
                                                               outline is fixed
   R2    The ``INPUT_HELD`` term in the pixel        Serious   The event flop runs on an ungated ``clk``   ``make port-trace`` (every run of the
         gate's enable has no slack in the 1080p60             leaf and takes the hold term in every       bench, at both periods), the bench's
         grade: the path was -0.235 ns in the first            cycle, the pixel input's clock request      ``+test=fifo_full +then=input_held``,
         7.407 ns run, and the term missed setup by            stays as in release 1.2, and every gate's   ``make gating-check`` with its
         9 ps in release 1.4's 1080p60 ECO                     test enable is ``scan_en`` alone            ``pixel_hold_request`` negative, ``make
                                                                                                           equiv-release14``, and the enable path in
                                                                                                           the placement trial and sign-off's timing
   R3    The locked bench stops the patch levels     Medium    The first landing takes the lock's copy,    CI on that landing, and release 1.4 of
         before the plan lets them go: its bench               the merged RTL, the new levels'             both grades rebuilt by ``make release``
         patches no longer apply, so the ECO,                  configurations, the release table with      key for key (run record Releases
         spare and metal-only levels cannot build              ``make release`` and the removal of the     rebuilt from their commits)
         from main, while a main that keeps release            1.x levels from main together
         1.2's bench fails the lock check
   ====  ==========================================  ========  ==========================================  ==========================================

The reading found these points sound: the die arithmetic (288 rows give a
1,088.64 um core and a 1,111.32 um die, and one more row stays inside the
goal), the savings of the five candidates, which together keep every port
cycle with a longest window turnaround of 24 cycles, and the reasons for
leaving out the other candidates. It left open whether sign-off in a work tree
finds the locked copies, the synthesized depth of the new request logic, CI's
time with the new levels and the routability of the two-sided band.

Release 2.1: a derivative with a four-SRAM window
-------------------------------------------------

The plan of release 2.1, a derivative of the channel that holds the
coefficient window in four ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` in a
single-row floorplan, was read against the requirements, the area study's
sections on the four-SRAM window and the smallest outline, the released RTL,
specification and bench, the kit's SRAM Liberty files and the release records.
The four findings below were taken into the plan. The last column names the
check or run that covers each.

.. table::

   ====  ==========================================  ========  ==========================================  ==========================================
   ID    Failing case                                Severity  Fix                                         Cover
   ====  ==========================================  ========  ==========================================  ==========================================
   R1    The port trace cannot be equal in the       Serious   The BIST run is compared cycle by cycle     ``make port-trace-w4`` on all twelve
         BIST run: the window loads the shared                 up to the synchronized ``bist_start``,      runs at 8.695 and 7.407 ns, the unit
         ``DOUT`` registers with March data that               ``bist_done`` must rise exactly 10,240      boundaries left out from ``bist_hold`` to
         differ with the depth, ``bist_done``                  cycles later than the channel's and         the end of the next core reset (run
         rises 10,240 cycles later, and the reset              ``bist_fail`` must be equal; the bench's    record Port trace of the four-SRAM window
         and table reload after BIST meet                      own checks cover the stream after BIST;     against release 2.0); ``make
         ``hclk`` at another phase. The bench                  the specification states the run length     port-trace-w4-negative`` with a window
         only asks for at least 10,240 cycles, so              once (20,488 cycles from ``bist_start``)    March that stops at word 511; ``make
         a March that stopped at word 511 would                                                            bist-check`` and its negative, which
         pass it                                                                                           also refuse the three BIST mutants that
                                                                                                           the locked bench cannot see
   R2    The window SRAMs' clock lead is too small   Serious   The lead depends on the grade:              The placement trial with clock trees at
         for 1080p60 and too costly for 1080p50:               ``venc2_w4_p60`` leads the window SRAMs     both periods (run record Floorplan trial
         with the 5% derate the 1024x64 macro                  by 1.25 to 1.6 ns, ``venc2_w4`` keeps 0.8   of the four-SRAM window derivative), and
         costs 0.90 ns more from clock to                      to 1.3 ns for every SRAM, and the trial     ``make clock-report`` on both final
         ``DOUT``, so a lead of 1.1 ns leaves                  is judged on the derated ``DOUT`` slack     layouts, each SRAM against its own window
         -0.08 to +0.04 ns, while a 1.2 ns lead                and ``make clock-report``                   (run record First layout of the
         pushes the 1080p50 insertion over 3.0 ns                                                          four-SRAM window derivative)
   R3    A rule of no global-route overflow would    Minor     Detailed routing starts with no overflow    The trial's overflow by place, the
         stop the flow: every layout of the block              but single-track edges at band macro        congestion fix at the window pin edge
         ended global routing one or two tracks                corners, which stay listed; detailed        (runs ``w4-grt-base`` to ``w4-grt-fix``),
         over at the band macros' corners                      routing and sign-off's routing check must   and the route records of both grades
                                                               be clean
   R4    The band west of the opening cannot hold    Minor     The trial compares the table group along    The placement trial's record of both
         the pixel input, DCT, analyzer, quantizer             the south edge at the west against the      places at both periods (runs
         and both coders at 56%, so the coders or              group over the FIFOs, and times the table   ``trial-w4-*`` and ``trial2-w4-*``)
         the analyzer stand east of it and the                 ``DOUT`` and the coders' queue at their
         table and queue paths grow                            real length at 7.407 ns before the outline
                                                               is fixed
   ====  ==========================================  ========  ==========================================  ==========================================

The findings' estimates came from Liberty data and the run records, since
nothing was placed or timed for the review. The layouts settled them: the
window macro's ``DOUT`` path kept +0.28 ns in the first 1080p60 layout with
leads of 1.33 to 1.46 ns, and the released 1080p60 layout leads the window
SRAMs by 1.361 to 1.395 ns with 2.429 ns of insertion; the first layouts
overflowed single tracks at the window pin edge under ``u_sram_win_a1`` as
well, which a floorplan change removed, and the released layouts overflow one
edge at the corner of ``u_sram_fifo_hi`` (1080p50) and none (1080p60); and the
placer put the coders west beside the tables and the DCT east over the FIFOs,
so the queue path into the packer kept +0.51 ns in the first 1080p60 layout.
