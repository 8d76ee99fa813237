==========================
hre_chip Integration Notes
==========================

1. Design
=========

hre_chip is a square die of 2,470 um with 59 pads, 41 for signals and 18 for
supplies, and a seal ring and metal fill around and over it. The camera port
is on the west side, the valves on the east, clock, reset, SPI and encoder on
the north, and the two test pins on the south. The order, cell and position of
every pad, with its role and timing budget in each mode, are given in the
hre_chip Pad Ring table, and the order of every scan chain in the hre_chip Scan
Chains table. Both are generated from the final layout. The ports, registers
and frames are given in the interface specification.

These notes describe release 2.0. The figures of power, drop and slack below
come from two whole sign-off runs on its final layout, built from commit
@REC@ by one ``make signoff`` from a clean clone (run record 23). Run
``hre_chip-func`` is the functional power case and run ``hre_chip-shift`` the
scan shift power case; the tables below shorten them to ``func`` and
``shift``. The two runs report identical slack, and the slack figures below
name ``func``. Release 2.0 has the pins, registers and timing at the pins of
release 1.2. Release 1.1 differs in the ID, the idle fill time of the
correction table and three faults that release 1.2 mends (section 3.4), and
release 1.0 also in VALVE_MASK; their own figures stand in their run
records.

Release 2.1 reads ID 0x48524534 and keeps the pins and the timing at the pins
of release 2.0. It adds CONTROL.ENC_REVERSE for a mirrored encoder
(section 3.5) and STATUS.INIT_DONE with its interrupt enable, IRQ_ENABLE bit
14, for the end of a timeline clear (sections 4 and 5). Release 2.2 keeps the
pins and registers of release 2.1 (section 3.4). The figures of power, drop
and slack in these notes are those of release 2.0.

2. Supplies
===========

The core runs at 1.2 V and is timed down to 1.08 V at the slow corner. The
I/O ring runs at 3.3 V. Every supply pad must be connected on the board. The
supply pads are placed as listed below.

=======  ==================  =================
Side     Core pairs (1.2 V)  I/O pairs (3.3 V)
=======  ==================  =================
west     1                   1
east     1                   1
north    2                   1
south    1                   1
=======  ==================  =================

Core pairs use ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss``, and I/O pairs
``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``. The grid is designed for a
static drop of at most 2% per rail at 1.25 times peak power, which is 1.6% at
the simulated power. Each case counts its activity only over the window given
in the specification (section 14.1). The power of the two cases, at the
typical corner, is listed below.

==========  ===========  ==========  =====================  ==========================
Case        Run          Power (mW)  Pad cells' share (mW)  Activity
==========  ===========  ==========  =====================  ==========================
functional  func         40.42       0.04                   workload run, 1,447,880 to
                                                            1,529,820 ns
scan shift  shift        32.54       18.06                  shift run, 32,480 to
                                                            79,680 ns
==========  ===========  ==========  =====================  ==========================

The activity comes from simulations without cell delays, so glitch power is
not included. The worst static drop of each core rail is listed below.

==========  ===========  ====  =========  ========  ===========================  ==================
Case        Run          Rail  Drop (mV)  Drop (%)  Worst at                     Position (um)
==========  ===========  ====  =========  ========  ===========================  ==================
functional  func         VDD   0.898      0.075     clkbuf_0_u_core__1439_       1,004.40, 1,331.07
functional  func         VSS   1.76       0.146     clkbuf_4_6__f_u_core__1439_  1,008.72, 1,235.67
scan shift  shift        VDD   0.344      0.029     clkbuf_0_u_core__1440_       1,287.12, 1,065.45
scan shift  shift        VSS   0.61       0.051     clkbuf_0_u_core__1440_       1,287.12, 1,062.57
==========  ===========  ====  =========  ========  ===========================  ==================

The drop is static, with every core supply pad held at its nominal voltage by
the board, and leaves out the current of the pad cells themselves. The I/O
rails were not analysed, because they feed no logic cell or macro. No figure of
board or package drop exists.

3. Board timing
===============

3.1 Clocks
----------

The board supplies three clocks, asynchronous to each other inside the chip,
as listed below.

==============  ==========  ==================================================
Clock           Frequency   Source
==============  ==========  ==================================================
``clk``         100 MHz     board, frequency-locked to twice ``cam_clk``
``cam_clk``     50 MHz      camera, forwarded with its data
``spi_sclk``    10 MHz max  host, running only inside a frame
==============  ==========  ==================================================

The phase of ``clk`` against ``cam_clk`` may be anything, but its frequency
must track, because the camera crossing is balanced only on average.

3.2 Camera
----------

``cam_lval`` and ``cam_data`` change 0 to 9 ns after a rising ``cam_clk`` edge
at the pins and are sampled on the next rising edge. A line is 4,096 edges with
``cam_lval`` high, followed by at least one edge low. At one edge of blanking
the workload run of ``func`` measured a line period of 8,194 core cycles,
or 12,204 lines/s.

3.3 SPI
-------

The host uses SPI mode 0. The timing at the pins is listed below.

==================================================  ==========
Parameter                                           Value
==================================================  ==========
``spi_sclk`` period                                 100 ns min
``spi_cs_n`` falling to first rising ``spi_sclk``   50 ns min
last rising ``spi_sclk`` to ``spi_cs_n`` rising     50 ns min
``spi_cs_n`` high between frames                    100 ns min
MOSI after falling ``spi_sclk``                     0 to 20 ns
MISO after falling ``spi_sclk``                     30 ns max
==================================================  ==========

``spi_miso`` is always driven, so the chip needs its own MISO line.
``spi_irq`` is an active-high level.

The sign-off margins of the camera and SPI ports are listed below. Each is the
least slack, over the three corners, of every timed path that starts or ends
at the port, read from the timing tables of ``func``.

============  ===========  ===============  ==========  ================
Check         Mode         Corner           Slack (ns)  Port
============  ===========  ===============  ==========  ================
input setup   func         slow_1p08V_125C  6.092       ``cam_data[3]``
input setup   func         slow_1p08V_125C  6.635       ``cam_lval``
input hold    func         fast_1p32V_m40C  0.664       ``cam_data[0]``
input hold    func         fast_1p32V_m40C  1.000       ``cam_lval``
input setup   func         slow_1p08V_125C  24.028      ``spi_mosi``
output setup  func         slow_1p08V_125C  18.684      ``spi_miso``
input hold    shift and    fast_1p32V_m40C  0.101       ``spi_cs_n``
              capture
============  ===========  ===============  ==========  ================

The timing tables of ``func`` hold no hold check of ``spi_mosi`` in the
functional mode, so none is listed for it.

3.4 Valves
----------

Every output drives the board's 10 pF. This load is above the capacitance limit
of the pad cell ``sg13g2_IOPadOut30mA`` but inside its delay tables, and the
cell drives it in 4.56 to 4.65 ns at the slow corner (rising output, in the
timing reports of release 1.2; not read again on release 2.0). A larger load is not covered by the sign-off
timing.

The valve register loads every second core cycle. Its load edges are fixed by
the release of ``rst_n``, which the board makes 2 to 6 ns after a rising
``clk`` edge E0 at the pins, best from a flop on the board's clock. The load
edges then fall at E0 + 40 ns + k x 20 ns. Each valve output is valid at most 12
ns after its load edge into 10 pF and holds until the next load edge, so the
driver board samples ``valve[15:0]`` on its 50 MHz clock, whose rising edges
coincide with the load edges, with 8 ns of setup. If ``rst_n`` is released
outside that window the valves still change only every second edge, but their
phase is not fixed. The sign-off margins of the valve outputs are listed
below.

=============  ===============  ==========  =============
Check          Corner           Slack (ns)  Port
=============  ===============  ==========  =============
output setup   slow_1p08V_125C  3.364       ``valve[13]``
output hold    fast_1p32V_m40C  2.481       ``valve[5]``
=============  ===============  ==========  =============

Valve v covers pixels 8v to 8v+7 of the camera line. All valves are 0 during
reset, while the chip clears its timeline (INIT_BUSY) and while it runs its
memory BIST. A valve taken out of service on the sorter is masked by clearing
its bit of VALVE_MASK (0x11), which reads 0x0000FFFF after ``rst_n``. Its
firings are then dropped while rejects are scheduled and counted as before, so
the reject settings need no change. RX_RESET, PIPE_RESET and BIST keep the
mask, and only ``rst_n`` sets it back, so the host writes it again after each
``rst_n``. Release 1.1 reads ID 0x48524532, and release 1.0 reads ID
0x48524531 and has no mask.

Release 1.2 reads ID 0x48524533. Its idle fill of the correction table takes
2,049 core cycles from the FILL write to the first new post, against 4,096 in
releases 1.0 and 1.1, so a host that polls WRITE_PENDING sees the end sooner.
Three faults of the earlier releases are mended: a correction post made during
PIPE_RESET now waits for its end even while lines stream, the line after one
stopped by RX_RESET is corrected with its own entries, and a short line that
follows a line within about 51 core cycles no longer loses its end event.

Release 2.2 reads ID 0x48524534, as release 2.1 does, and mends five faults
of release 2.1 that a host can see. Weight and coefficient posts made during
PIPE_RESET wait for its end, as correction posts already did. A BIST start
is taken while the receiver discards a line and after a line stopped by
RX_RESET. A stopped line ends when the next line starts, so its objects
close as for any short line, and a weight post made in it commits once its
samples have passed. INIT_BUSY reads 1 from the cycle in which PIPE_RESET
is set. A host written for release 2.1 needs no change.

3.5 Encoder
-----------

``enc_a`` and ``enc_b`` take the belt encoder's quadrature outputs, which are
synchronized in the chip, so they need no board clock. The state sequence
(a, b) = 00, 10, 11, 01 counts the belt forward. An encoder that is mounted
mirrored on the belt runs this sequence backward. On release 2.1 the host
sets CONTROL (0x01) bit 6, ENC_REVERSE, for such a mounting, and the chip
swaps a and b behind its synchronizers, so the wires on the board stay as
they are for both mountings. Releases up to 2.0 have no such bit, and a
mirrored encoder there needs ``enc_a`` and ``enc_b`` swapped on the board.

ENC_REVERSE is cleared by ``rst_n``, so the host writes it again after each
reset, together with the other CONTROL bits. A write that changes the bit while
the two inputs differ reads as a change of both inputs and sets
STATUS.ENC_ERROR once, without a count. The host therefore writes it with the
belt at rest, or writes 1 to STATUS bit 8 after the write.

4. Resets
=========

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer in each clock domain. The resets are listed below with their
minimum length and what they clear.

==============  ===================================  ================================================
Reset           Minimum length                       Clears
==============  ===================================  ================================================
``rst_n``       200 ns, with ``clk`` and             every register of every domain, tables keep
                ``cam_clk`` running                  their contents, then INIT_BUSY for 1,024 cycles
``spi_cs_n``    100 ns high between frames           SPI bit counter, request and read shifter
RX_RESET        one SPI frame, held by the register  both sides of the receiver, FIFO and framing
PIPE_RESET      one SPI frame, held by the register  correction, projection, scorer, object merge and
                                                     reject queue, then INIT_BUSY for 1,024 cycles
==============  ===================================  ================================================

After ``rst_n`` the valves stay at 0 and the receiver stays disabled for the
1,024 core cycles (10.24 us) of the timeline clear. On release 2.1 the end of
each timeline clear, after ``rst_n``, after PIPE_RESET and after BIST, sets
STATUS bit 14, INIT_DONE, and with IRQ_ENABLE (0x03) bit 14 set ``spi_irq``
rises 2 core cycles after INIT_BUSY falls. The host can therefore wait for
``spi_irq`` in place of polling INIT_BUSY, and clears the event by writing 1
to STATUS bit 14. IRQ_ENABLE is cleared by ``rst_n``, so after a reset the
enable must be written within the 1,024 cycles of the clear, or the host reads
INIT_DONE, which stays set, once the enable is written. A SPI frame is accepted
when ``spi_cs_n`` falls at least 100 ns after ``rst_n`` rises. A camera line is
accepted once the camera side has seen ``cam_lval`` low after the release.
PIPE_RESET drops scheduled valve firings, because the timeline is cleared
after it. RX_RESET and PIPE_RESET leave the SPI slave, the registers, the
encoder and the slot counter unchanged.

5. Memory BIST over SPI
=======================

The eight SRAM macros are tested in parallel by March C- at 100 MHz. The host
runs the test with the register sequence below.

#. Write CONTROL (0x01) with RX_ENABLE = 0 and wait at least two line times
   (164 us), so that the current line passes through the pipeline.
#. Write BIST (0x0C) with bit 0 = 1. The start is refused, with
   STATUS.BIST_REFUSED, unless RX_ENABLE is 0, the receiver issues no line, the
   pipeline has drained, no table write is pending, and INIT_BUSY and BIST_BUSY
   are 0.
#. Wait for STATUS.BIST_DONE, or for ``spi_irq`` with IRQ_ENABLE (0x03) bit 9
   set. A run ends within 12,000 core cycles (120 us).
#. Read BIST for the result, then write 1 to STATUS bit 9 to clear the event.
#. Wait for STATUS.INIT_BUSY to fall, or on release 2.1 for ``spi_irq`` with
   IRQ_ENABLE bit 14 set (INIT_DONE, 1,024 core cycles after BIST_DONE), and
   load all three tables again, because BIST leaves every macro holding zeros.

The 12,000 cycles are the bound of the specification. The length of a run was
not measured by itself in any sign-off run. The bist run of the testbench in
``func`` polls STATUS until BIST_BUSY falls, without timing it, and
passed. The result bits are listed below.

==============  ============  ==============================================================
Register, bits  Name          Meaning
==============  ============  ==============================================================
BIST [0]        BUSY          run in progress
BIST [1]        DONE          the last run has ended, cleared when a start is accepted
BIST [2]        FAIL          the last run saw a mismatch
BIST [15:8]     MACRO_FAIL    one bit per macro, 8 ``u_ct0``, 9 ``u_ct1``, 10 ``u_weights``,
                              11 ``u_coeffs``, 12 ``u_ot0``, 13 ``u_ot1``, 14 ``u_runs`` and
                              15 ``u_timeline``
STATUS [9]      BIST_DONE     end of a run, cleared by writing 1
STATUS [10]     BIST_FAIL     end of a run with a mismatch in any macro, cleared by writing 1
STATUS [11]     BIST_REFUSED  a start refused, cleared by writing 1
STATUS [13]     BIST_BUSY     run in progress, read only
STATUS [14]     INIT_DONE     end of the timeline clear that follows the run (release 2.1),
                              cleared by writing 1
==============  ============  ==============================================================

The result stays until the next accepted start. The valves stay at 0 from the
start until the end of the timeline clear that follows the run. PIPE_RESET set
during a run does not stop it. The timeline clear then starts once the run has
ended and PIPE_RESET is 0, and INIT_DONE comes once.

6. Scan test
============

6.1 Set-up
----------

Test mode is entered with ``test_mode`` = 1, set before the clocks start and
held for the whole test. ``cam_clk`` and ``spi_sclk`` are held low and ``clk``
runs at 100 MHz. The chip divides ``clk`` into rounds of four cycles, slots 0
to 3. In shift, group g is clocked on the ``clk`` edge that starts slot g, so
each group shifts at 25 MHz with the groups' edges 10 ns apart. In capture
every group is clocked on the edge that starts slot 0.

``valve[12]`` carries the round phase, which is 1 during slots 0 and 1 of every
round. The tester changes ``scan_en``, ``spi_mosi`` and ``spi_cs_n`` only in
slot 2 or slot 3, the two cycles while ``valve[12]`` is low. The chip samples
``scan_en`` at the start of slot 1 and applies a change at the next round
boundary. That round is idle, with no pulse, so the scan enable net settles and
every capture path has at least 40 ns after the last shift edge. In test mode
``rst_n`` reaches the flops directly and is held high through shift and
capture. In the sign-off timing of ``func`` the round phase output has a
worst setup slack of 1.970 ns (shift and capture, slow corner). After the test
the chip must be reset with ``rst_n`` before functional use. Until then the
valves carry whatever scan has left in the valve register, masked valves
included.

6.2 Chains
----------

Chain i (0 to 11) is shifted in at ``cam_data[i]`` and out at ``valve[i]`` and
belongs to group i / 3. Its input is timed 0 to 10 ns after its group's edge,
and its output is valid 30 ns after that edge, before the group's next one.
``valve[15:13]`` are 0 in test mode. The chains of the final layout are listed
below.

=====  =======  ===============
Group  Chains   Lengths (flops)
=====  =======  ===============
0      0 to 2   308, 308, 307
1      3 to 5   306, 307, 308
2      6 to 8   307, 308, 306
3      9 to 11  310, 310, 308
=====  =======  ===============

The tester shifts the longest chain's 310 flops in every load and pads the
shorter chains at their input. Five lockup latches join the camera and SPI
parts of chains 1, 2, 9, 10 and 11 to their group trees, and they add no shift
cycle.

6.3 Shift and capture sequence
------------------------------

The tester sets ``scan_en`` = 1 before it releases ``rst_n``. The round in which
``rst_n`` rises is idle, and the first shift pulse of group 0 comes at the 4th
``clk`` edge after the release and that of group 3 at the 7th. From then on
every round shifts each group once.

For one capture the tester lowers ``scan_en`` in slot 2 or 3 of a round R and
raises it again in slot 2 or 3 of round R+2. The rounds then run as listed
below.

=========  ===============  ==============================
Round      Applied enable   Group pulses
=========  ===============  ==============================
R          1                all groups shift
R+1        1                all groups shift
R+2        0                none, idle
R+3        0                all groups capture at slot 0
R+4        1                none, idle
R+5        1                all groups shift
=========  ===============  ==============================

Each further round with the applied enable at 0 gives one more capture pulse.
To return to functional mode, the tester sets ``test_mode`` = 0 and
``scan_en`` = 0 and asserts ``rst_n``.

7. Hand-off views
=================

``make handoff`` builds the views listed below from the final layout, and fails
when a view cannot be made or is older than the final DEF.

===================  ===============================================================
View                 Content
===================  ===============================================================
GDS                  layout with seal ring and metal fill
netlists             final Verilog netlist with scan chains, with and without supply
                     pins
LEF                  abstract of the die and its pads
Liberty              timing model at the slow, typical and fast corners, func mode
SPEF                 extracted parasitics at each corner
SDC                  constraints of the func, shift and capture modes
pin table            every pad with side, order, cell, position, role and budget
chain order          the flops of each chain in order, with the lockup latches
IR results           power and static drop of both cases, with a drop map of each
===================  ===============================================================

8. Later changes
================

Release 1.1 was made as an ECO on the routed database of release 1.0, with
every cell of release 1.0 in its place (specification, section 16), and
release 1.2 as an ECO on that of release 1.1 in the same way (specification,
section 17). Release
1.0 holds no spare cells, so each ECO placed new cells in the free sites and
changed the base layers as well as the metal. Any later change will do the
same: a metal-only change is not possible on this die, and each change needs
new masks for every layer.
