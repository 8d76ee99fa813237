=================================
hre_chip Interface Specification
=================================

1. Ports
========

hre_chip has 41 signal pads and 18 supply pads. Inputs use the pad cell
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut30mA``, which drives the
board's 10 pF in 4.1 ns at the slow corner. Every output is always driven, so
``spi_miso`` cannot share a bus with another slave. Pad instances are named
``u_pad_<port>``, with the bit number appended for a bus
(``u_pad_cam_data_3``). The signal ports are listed below, with their role in
functional mode (``test_mode`` = 0) and in test mode (``test_mode`` = 1).

+--------------------+------+-------+--------------+------------------------------+------------------------------+------------------------------------+
| Port               | Dir  | Side  | Pad cell     | Functional mode              | Test mode                    | Timing budget                      |
+====================+======+=======+==============+==============================+==============================+====================================+
| ``cam_clk``        | in   | west  | IOPadIn      | camera forwarded clock, 50   | unused, held low             | clock, 20 ns                       |
|                    |      |       |              | MHz                          |                              |                                    |
+--------------------+------+-------+--------------+------------------------------+------------------------------+------------------------------------+
| ``cam_lval``       | in   | west  | IOPadIn      | line valid                   | capture input (group 0)      | func: input delay 0 to 9 ns after  |
|                    |      |       |              |                              |                              | rising ``cam_clk`` at its pin      |
+--------------------+------+-------+--------------+------------------------------+------------------------------+------------------------------------+
| ``cam_data[11:0]`` | in   | west  | IOPadIn      | sample, bit 11 the MSB       | ``cam_data[i]``: scan input  | as ``cam_lval``                    |
|                    |      |       |              |                              | of chain i in shift, capture |                                    |
|                    |      |       |              |                              | input (group 0)              |                                    |
+--------------------+------+-------+--------------+------------------------------+------------------------------+------------------------------------+
| ``clk``            | in   | north | IOPadIn      | core clock, 100 MHz          | test clock, 100 MHz, divided | clock, 10 ns                       |
|                    |      |       |              |                              | into the four groups         |                                    |
+--------------------+------+-------+--------------+------------------------------+------------------------------+------------------------------------+
| ``rst_n``          | in   | north | IOPadIn      | reset, active low, asserted  | reset straight to the flops, | released 2 to 6 ns after a rising  |
|                    |      |       |              | asynchronously               | held high in shift and       | ``clk`` edge at the pins (section  |
|                    |      |       |              |                              | capture                      | 8)                                 |
+--------------------+------+-------+--------------+------------------------------+------------------------------+------------------------------------+
| ``spi_sclk``       | in   | north | IOPadIn      | SPI clock, up to 10 MHz      | unused, held low             | clock, 100 ns                      |
+--------------------+------+-------+--------------+------------------------------+------------------------------+------------------------------------+
| ``spi_cs_n``       | in   | north | IOPadIn      | SPI chip select, active low  | capture input (group 3)      | input delay 0 to 20 ns after       |
|                    |      |       |              |                              |                              | falling ``spi_sclk``, captured on  |
|                    |      |       |              |                              |                              | the rising edge                    |
+--------------------+------+-------+--------------+------------------------------+------------------------------+------------------------------------+
| ``spi_mosi``       | in   | north | IOPadIn      | SPI data in                  | capture input (group 3)      | as ``spi_cs_n``                    |
+--------------------+------+-------+--------------+------------------------------+------------------------------+------------------------------------+
| ``spi_miso``       | out  | north | IOPadOut30mA | SPI data out, 0 outside read | functional (group 3)         | launched on falling ``spi_sclk``,  |
|                    |      |       |              | data                         |                              | output delay 20 ns to the rising   |
|                    |      |       |              |                              |                              | edge                               |
+--------------------+------+-------+--------------+------------------------------+------------------------------+------------------------------------+
| ``spi_irq``        | out  | north | IOPadOut30mA | interrupt, active high level | functional (group 3)         | asynchronous, at most 10 ns inside |
|                    |      |       |              |                              |                              | the chip                           |
+--------------------+------+-------+--------------+------------------------------+------------------------------+------------------------------------+
| ``enc_a``,         | in   | north | IOPadIn      | belt encoder, quadrature     | capture input (group 2)      | asynchronous, synchronized, at     |
| ``enc_b``          |      |       |              |                              |                              | most 10 ns to the synchronizer     |
+--------------------+------+-------+--------------+------------------------------+------------------------------+------------------------------------+
| ``test_mode``      | in   | south | IOPadIn      | held at 0                    | held at 1                    | static                             |
+--------------------+------+-------+--------------+------------------------------+------------------------------+------------------------------------+
| ``scan_en``        | in   | south | IOPadIn      | held at 0 (ignored)          | shift enable, changed only   | asynchronous, synchronized, at     |
|                    |      |       |              |                              | in slot 2 or 3               | most 10 ns to the synchronizer     |
+--------------------+------+-------+--------------+------------------------------+------------------------------+------------------------------------+
| ``valve[11:0]``    | out  | east  | IOPadOut30mA | valve drive, valve v covers  | ``valve[i]``: scan output of | func: 12 ns clock-to-out into 10   |
|                    |      |       |              | pixels 8v to 8v+7            | chain i                      | pF on a two-cycle path (output     |
|                    |      |       |              |                              |                              | delay 8 ns)                        |
+--------------------+------+-------+--------------+------------------------------+------------------------------+------------------------------------+
| ``valve[12]``      | out  | east  | IOPadOut30mA | valve drive                  | round phase, 1 in slots 0, 1 | as ``valve[11:0]``                 |
+--------------------+------+-------+--------------+------------------------------+------------------------------+------------------------------------+
| ``valve[15:13]``   | out  | east  | IOPadOut30mA | valve drive                  | 0                            | as ``valve[11:0]``                 |
+--------------------+------+-------+--------------+------------------------------+------------------------------+------------------------------------+

In shift and capture every port has an input or output delay of 0 to 10 ns
against its own group clock. ``cam_data[i]`` and ``valve[i]`` (i < 12) use the
clock of chain i's group, ``test_clk<g>`` with g = i / 3. The other camera
inputs use ``test_clk0``, the SPI ports ``test_clk3``, the encoder inputs
``test_clk2``, and ``valve[12]`` and ``valve[15:13]`` use ``clk``. In capture
every group clock rises on the same edge.

2. SPI frames
=============

2.1 Frames
----------

The SPI slave works in mode 0. ``spi_sclk`` is low while idle, MOSI is sampled
on rising edges and MISO changes on falling edges, MSB first. A frame starts
when ``spi_cs_n`` falls and ends when it rises. A write frame has 40 rising
edges and a read frame 48, laid out as follows.

===========  ==============  ============================  ==============================
Frame        Rising edges    MOSI                          MISO
===========  ==============  ============================  ==============================
write        1               0 (write)                     0
write        2 to 8          address [6:0]                 0
write        9 to 40         data [31:0]                   0
read         1               1 (read)                      0
read         2 to 8          address [6:0]                 0
read         9 to 16         ignored (turnaround)          0
read         17 to 48        ignored                       register value [31:0]
===========  ==============  ============================  ==============================

A write takes effect in the core within 10 core cycles after the 40th rising
edge. Exactly, the write is taken in the core cycle that begins with the third
rising ``clk`` edge after the 40th rising edge, where the two edges are at
least 1 ns apart, and the register takes its value at the end of that cycle.
Edges after the 40th are ignored, and a frame with fewer than 40 edges
writes nothing. A read captures the register's value within 10 core cycles
after the 8th rising edge. Bit 31 is launched on the falling edge after the
16th rising edge, so the host samples it on the 17th. MISO is 0 outside read
data. A read has no side effect, and a frame of another length returns the bits
that fit into it.

2.2 Timing
----------

The frame timing at the pins is listed below.

==================================================  ==========
Parameter                                           Value
==================================================  ==========
``spi_sclk`` period                                 100 ns min
``spi_cs_n`` falling to first rising ``spi_sclk``   50 ns min
last rising ``spi_sclk`` to ``spi_cs_n`` rising     50 ns min
``spi_cs_n`` high between frames                    100 ns min
MOSI after falling ``spi_sclk``                     0 to 20 ns
MOSI first bit before first rising ``spi_sclk``     30 ns min
MISO after falling ``spi_sclk``                     30 ns max
==================================================  ==========

``spi_sclk`` is low when ``spi_cs_n`` falls and when it rises. The SPI logic is
held in reset while ``spi_cs_n`` is high, except its address and data shift
registers, which keep the last frame's bits until the next frame's first rising
edge while the core takes them.

2.3 Frames and resets
---------------------

A frame is accepted when ``spi_cs_n`` falls at least 100 ns after ``rst_n``
rises and ``rst_n`` stays high until the frame ends. A frame that starts while
``rst_n`` is low, or during which ``rst_n`` falls, is ignored whole, even when
the reset ends inside the frame. It writes nothing, a read that starts in reset
returns 0, and where ``rst_n`` falls inside a read, MISO is 0 from the fall on.
For a frame whose ``spi_cs_n`` falls less than 100 ns after ``rst_n`` rises,
whether it is accepted is free. The core ignores requests until it has seen
``spi_cs_n`` high after its reset ends.

Two frames follow each other in order. The write of one frame completes before
any request of the next, so a read that follows a write returns the written
value. CONTROL.RX_RESET and CONTROL.PIPE_RESET do not affect the SPI slave.

2.4 Frames in test mode
-----------------------

In test mode the SPI slave and the register block run on the group-3 clock, so
every group-3 pulse is one rising edge of a frame and ``spi_sclk`` is not used.
``spi_cs_n`` does not reset the SPI slave in test mode, which is cleared by
``rst_n`` alone. The frame therefore begins with the first group-3 pulse after
``rst_n`` rises, whatever the level of ``spi_cs_n``, and the bit counter stops
after the 48th pulse. One frame can be made per reset, and after it MISO stays
0 until the next reset. In capture out of reset the first group-3 pulse is the
8th ``clk`` edge after the release, and every further capture round gives one
more. Idle rounds give none (specification, section 11.2).

``spi_mosi`` and ``spi_cs_n`` are sampled at the group-3 pulses, and the tester
changes them only in slot 2 or slot 3 (``valve[12]`` low). The register block
accepts a request only after it has seen ``spi_cs_n`` high through its
synchronizer, so ``spi_cs_n`` must be high at one of pulses 1 to 8. Its level
has no other effect in test mode. The pulses of a read frame are listed below,
counted from the release of ``rst_n``.

============  =========================================================
Pulse         Read frame in test mode
============  =========================================================
1 to 8        MOSI sampled: 1 (read), then address [6:0]
8             read request raised
9 and 10      request passes the two-flop synchronizer
11            request taken and address registered
12            register value loaded into the holding register
16            bit 31 launched on the falling edge of the pulse
17 to 47      bits 30 to 0, one on the falling edge of each pulse
48 and later  MISO 0
============  =========================================================

A read needs 4 group-3 pulses after its request, so the value is held 4 pulses
before bit 31 is launched. Each MISO bit changes at the falling ``clk`` edge in
the slot of its pulse (slot 0 in capture) and holds until the falling edge of
the next pulse. The tester reads it in any later slot up to the next pulse.

3. Registers
============

Registers are 32 bits wide at 7-bit word addresses. Unmapped addresses read 0
and ignore writes, reserved bits read 0, and writes to read-only registers are
ignored. A register written by the host takes its value at the core cycle in
which the write is taken (section 2.1). The register map is listed below.

+---------+------------------+-----------+------------+--------------------------------------------------------------+
| Address | Name             | Access    | Reset      | Content                                                      |
+=========+==================+===========+============+==============================================================+
| 0x00    | ID               | RO        | 0x48524534 | chip identity ("HRE4")                                       |
+---------+------------------+-----------+------------+--------------------------------------------------------------+
| 0x01    | CONTROL          | RW        | 0          | enables, recipe and soft resets (table below)                |
+---------+------------------+-----------+------------+--------------------------------------------------------------+
| 0x02    | STATUS           | RO, W1C   | 0          | busy flags and sticky events (table below)                   |
+---------+------------------+-----------+------------+--------------------------------------------------------------+
| 0x03    | IRQ_ENABLE       | RW        | 0          | [11:1] and [14] interrupt enable per STATUS bit, other bits  |
|         |                  |           |            | read 0                                                       |
+---------+------------------+-----------+------------+--------------------------------------------------------------+
| 0x04    | THRESHOLD        | RW        | 0          | [31:0] class threshold, signed                               |
+---------+------------------+-----------+------------+--------------------------------------------------------------+
| 0x05    | REJECT           | RW        | 0          | [4:0] MASK, bit c for class c (label c+1), [31:16] MIN_AREA  |
|         |                  |           |            | in pixels, [15:5] read 0                                     |
+---------+------------------+-----------+------------+--------------------------------------------------------------+
| 0x06    | VALVE_DISTANCE   | RW        | 0          | [9:0] camera-to-valve distance in slots                      |
+---------+------------------+-----------+------------+--------------------------------------------------------------+
| 0x07    | ENC_PITCH        | RW        | 1          | [15:0] encoder steps per slot, 0 is taken as 1               |
+---------+------------------+-----------+------------+--------------------------------------------------------------+
| 0x08    | TABLE_ADDR       | RW        | 0          | [10:0] ADDR word address, [13:12] TABLE: 0 correction, 1     |
|         |                  |           |            | weights, 2 coefficients, 3 none                              |
+---------+------------------+-----------+------------+--------------------------------------------------------------+
| 0x09    | TABLE_DATA_LO    | RW        | 0          | [31:0] table word bits 31:0                                  |
+---------+------------------+-----------+------------+--------------------------------------------------------------+
| 0x0A    | TABLE_DATA_HI    | RW        | 0          | [31:0] table word bits 63:32. A write also posts the word    |
|         |                  |           |            | (section 5).                                                 |
+---------+------------------+-----------+------------+--------------------------------------------------------------+
| 0x0B    | FILL             | WO        | 0          | a write with bit 0 = 1 posts a fill of the correction table. |
|         |                  |           |            | Reads 0.                                                     |
+---------+------------------+-----------+------------+--------------------------------------------------------------+
| 0x0C    | BIST             | RW        | 0          | write bit 0 = 1 starts BIST. Read [0] BUSY, [1] DONE, [2]    |
|         |                  |           |            | FAIL, [15:8] fail per macro                                  |
+---------+------------------+-----------+------------+--------------------------------------------------------------+
| 0x0D    | SLOT             | RO        | 0          | [9:0] current slot                                           |
+---------+------------------+-----------+------------+--------------------------------------------------------------+
| 0x0E    | LINE_COUNT       | RO        | 0          | [15:0] lines issued by the receiver, wraps                   |
+---------+------------------+-----------+------------+--------------------------------------------------------------+
| 0x0F    | REJECT_COUNT     | RO        | 0          | [15:0] rejects scheduled, wraps                              |
+---------+------------------+-----------+------------+--------------------------------------------------------------+
| 0x10    | OBJECT_COUNT     | RO        | 0          | [15:0] objects closed, wraps                                 |
+---------+------------------+-----------+------------+--------------------------------------------------------------+
| 0x11    | VALVE_MASK       | RW        | 0x0000FFFF | [15:0] bit v enables ``valve[v]`` (section 8), [31:16] read  |
|         |                  |           |            | 0                                                            |
+---------+------------------+-----------+------------+--------------------------------------------------------------+

This is release 2.2 of the chip. It has the registers of release 2.1 and reads
the same ID, and it mends five faults of release 2.1 (specification, section
20), so the register map above holds for both. Release 2.0 reads ID 0x48524533
("HRE3") and has the function of release 1.2, which reads the same ID. Neither
has CONTROL.ENC_REVERSE, STATUS.INIT_DONE or IRQ_ENABLE bit 14, which read 0
there and ignore writes, so a mirrored encoder counts backward on them and the
end of a timeline clear is seen only in INIT_BUSY. Release 2.1 differs from
them in these three bits and the ID alone.

Release 1.1 reads ID 0x48524532 ("HRE2") and differs from release 1.2 in the
timing of correction table commits: an idle fill takes about 4,096 cycles
there, a post can commit while PIPE_RESET holds correction when lines stream,
and the first pair of the line after a line stopped by RX_RESET is corrected
with a held word of the stopped line (section 5.5 and the specification,
section 17). Release 1.0 also reads ID 0x48524531 ("HRE1") and has no
VALVE_MASK, so address 0x11 is unmapped there, reads 0 and ignores writes.
Apart from these, each release behaves exactly as the one before it from reset
until the host writes VALVE_MASK or the correction table, sets ENC_REVERSE or
IRQ_ENABLE bit 14, or reads STATUS bit 14.

The CONTROL fields are listed below. A CONTROL write loads bits [6:0], and
CONTROL reads back bits [6:0]. Every field is cleared by ``rst_n`` alone.

======  ============  ================================================================
Bits    Field         Function
======  ============  ================================================================
[0]     RX_ENABLE     receiver enabled, sampled when a line starts (section 11)
[1]     VALVE_ENABLE  valves driven from the timeline, 0 holds the valves at 0
[3:2]   RECIPE        recipe of a line, sampled when the line starts (section 11)
[4]     RX_RESET      holds the receiver in reset while 1
[5]     PIPE_RESET    holds correction, projection, scorer, object merge and the reject
                      queue in reset while 1, and its fall starts INIT_BUSY
[6]     ENC_REVERSE   the encoder decoder swaps a and b, for an encoder mounted
                      mirrored (section 9)
======  ============  ================================================================

The STATUS bits are listed below. Bits 1 to 11 and 14 are sticky. Each is set
by its event and cleared by writing 1 to it. An event in cycle n sets its bit
from cycle n + 1. A write of 1 taken in the cycle of an event leaves the bit
set, because the event wins, and a write of 1 taken in a later cycle clears it.
Bits 0, 12 and 13 are read-only levels.

======  ===============  =====  ==========================================================
Bit     Name             Type   Set by
======  ===============  =====  ==========================================================
0       WRITE_PENDING    RO     a posted table write or fill not yet committed
1       WRITE_REFUSED    W1C    a post refused (section 5.1)
2       LINE_ERROR       W1C    a short or long line, or FIFO underflow in a line
3       FIFO_OVERFLOW    W1C    a camera word dropped at a full FIFO
4       RUN_OVERFLOW     W1C    a 33rd run in one line
5       OBJECT_OVERFLOW  W1C    a run dropped because no object id was free
6       REJECT_DROPPED   W1C    a reject dropped at a full queue
7       REJECT_LATE      W1C    a reject dropped because its valve slot had passed
8       ENC_ERROR        W1C    both encoder inputs changed between two samples
9       BIST_DONE        W1C    end of a BIST run
10      BIST_FAIL        W1C    end of a BIST run with a mismatch in any macro
11      BIST_REFUSED     W1C    a BIST start refused
12      INIT_BUSY        RO     timeline clear in progress, or held at its start while
                                PIPE_RESET is 1 or BIST runs (section 3.1)
13      BIST_BUSY        RO     BIST run in progress
14      INIT_DONE        W1C    end of a timeline clear, the cycle in which INIT_BUSY falls
======  ===============  =====  ==========================================================

The BIST register's read fields are listed below. A write with bit 0 = 1
requests a start, and other writes do nothing.

=======  ============  ===============================================================
Bits     Field         Meaning
=======  ============  ===============================================================
[0]      BUSY          run in progress
[1]      DONE          the last run has ended, cleared when a start is accepted
[2]      FAIL          the last run saw a mismatch
[15:8]   MACRO_FAIL    one bit per macro, bit 8 ``u_ct0``, 9 ``u_ct1``, 10 ``u_weights``,
                       11 ``u_coeffs``, 12 ``u_ot0``, 13 ``u_ot1``, 14 ``u_runs``,
                       15 ``u_timeline``
=======  ============  ===============================================================

The counters wrap at 65,536 and, like STATUS, are cleared only by ``rst_n``. A
read that meets a counter increment or a status event in its capture window
returns the value before or after it (the order is free). The event is never
lost.

3.1 Timeline clear
------------------

The timeline is cleared after the core reset, after PIPE_RESET falls and after
a BIST run. INIT_BUSY is 1 while a clear runs, and also while ``rst_n`` holds
the core, while PIPE_RESET is 1 and while BIST runs, since each of these holds
the clear at its start. A clear takes 1,024 core cycles. In the cycle F in
which INIT_BUSY first reads 0 again, the INIT_DONE event sets STATUS bit 14,
which reads 1 from cycle F + 1. A register holds INIT_BUSY for one cycle, and
the event is that register AND NOT INIT_BUSY, so it comes once for each fall.
No reset sets INIT_DONE, and ``rst_n`` clears it. The cycle F of each clear is
listed below, with the core cycles counted as follows. After ``rst_n``, cycle
n begins with the n-th rising ``clk`` edge after the release (E1 in section 8
is cycle 1), and the core leaves reset in cycle 2. After PIPE_RESET, P is the
cycle in which the CONTROL write that clears it is taken (section 2.1). After
BIST, D is the first cycle in which BIST_BUSY reads 0, which is the cycle of
the BIST_DONE event.

==========  =========================================  =========  ================  ==================
Clear       INIT_BUSY is 1                             F          INIT_DONE 1 from  ``spi_irq`` 1 from
==========  =========================================  =========  ================  ==================
``rst_n``   in reset and up to cycle 1,025             1,026      1,027             1,028
PIPE_RESET  while it is 1 and up to cycle P + 1,024    P + 1,025  P + 1,026         P + 1,027
BIST        while BIST runs and up to cycle D + 1,023  D + 1,024  D + 1,025         D + 1,026
==========  =========================================  =========  ================  ==================

The last column holds where IRQ_ENABLE bit 14 is 1 and no other enabled bit
is set. A host can therefore wait for INIT_DONE on ``spi_irq`` in place of
polling INIT_BUSY. After BIST with IRQ_ENABLE bits 9 and 14 set, ``spi_irq``
rises for BIST_DONE in cycle D + 2 and, once the host has cleared BIST_DONE,
again in cycle D + 1,026. PIPE_RESET set during a clear
restarts it, and INIT_DONE then comes once, at the end of the last clear.

4. Interrupt
============

``spi_irq`` is a register on ``clk`` that holds the OR over STATUS bits 1 to
11 and 14, each AND its IRQ_ENABLE bit. An event in cycle n makes it 1 from
cycle n + 2 where its bit is enabled, so it rises within 2 core cycles of an
enabled event, and it falls within 2 core cycles after the host clears the
last enabled bit or its enable. It is 0 during reset. The host clears an
event by writing 1 to its STATUS bit, after reading STATUS.

5. Table access
===============

5.1 Posted writes
-----------------

The host loads the three tables through a posted write. It writes TABLE_ADDR
(table and word address), then TABLE_DATA_LO, then TABLE_DATA_HI. The write to
TABLE_DATA_HI posts the word {HI, LO} to that table and address, and
STATUS.WRITE_PENDING stays 1 until the owning unit commits it. After each
committed word TABLE_ADDR.ADDR increments by 1 (11 bits, wrapping), so a table
is loaded by repeating the two data writes. Tables cannot be read back.

While WRITE_PENDING is 1 the pending word uses TABLE_ADDR and TABLE_DATA_HI, so
a write to either of them is refused and leaves the register unchanged.
TABLE_DATA_LO can be written at any time, and a post takes its value when it is
posted. A post is also refused when TABLE_ADDR.TABLE is 3 or when BIST_BUSY is
1, and TABLE_DATA_HI then still takes the written value, so a fill pattern can
be set up without a table write. Every refused write sets STATUS.WRITE_REFUSED
and posts nothing. A post waits, pending, while its owning unit is held by
PIPE_RESET, whatever the camera does meanwhile. A correction post commits no
earlier than the second cycle after the cycle in which the CONTROL write that
clears PIPE_RESET is taken, and nothing commits to correction from the cycle
after the one in which the write that sets it is taken. An ``rst_n`` reset while a write is pending clears the post, and
whether the word was written is free.

Each table commits in the cycles listed below.

===============  ==========  ====================  =============================================
Table            Owner       Wait while streaming  Commit
===============  ==========  ====================  =============================================
0 correction     correction  4 core cycles         first cycle without a correction read
1 weights        projection  up to one line        between a line's last weight read and the next
                                                   line's first, or while no line is in flight
                                                   (``cam_lval`` low), with ``cam_clk`` running
                                                   or held low between lines
2 coefficients   scorer      64 core cycles        a cycle in which the scorer reads no word
===============  ==========  ====================  =============================================

A weight write posted in a line, the tail of a long line included, lands after
the line's end event. One posted in a line stopped by RX_RESET lands once the
line's samples have passed correction. While lines stream at full rate, the weights therefore
load at one word per line (12,204 words/s, 21 ms for all 256 words), and the
other tables at the rate of the SPI frames (two frames, about 9 us per word at
10 MHz). The host polls WRITE_PENDING, or checks WRITE_REFUSED, before each
TABLE_DATA_HI write.

5.2 Correction table
--------------------

The correction table holds 4,096 entries of 32 bits, one per pixel p (0 to 127)
and band b (0 to 31), in 2,048 words of 64 bits. The word address is a = p x 16
+ b / 2 (integer division). Addresses 0 to 1023 are in ``u_ct0`` and 1024 to
2047 in ``u_ct1``. Word bits [31:0] hold the entry of the even band and bits
[63:32] that of the odd band. An entry is laid out as follows.

=========  =======  ==================================================
Bits       Field    Meaning
=========  =======  ==================================================
[11:0]     dark     dark level, unsigned
[27:12]    gain     white gain, unsigned Q2.14 (0x4000 = 1.0)
[28]       defect   1 replaces the sample (specification, section 4)
[31:29]    none     ignored
=========  =======  ==================================================

5.3 Weight table
----------------

The weight table holds, for each of four recipes, 32 bands and eight vectors k
= 0 to 7, a signed 16-bit weight. The word address is recipe x 64 + band x 2 +
phase, in TABLE_ADDR bits [7:0] (bits [10:8] are ignored). The word of phase p
holds in bits [16l+15:16l] the weight of vector 2l + p, for lanes l = 0 to 3.
Vector k is therefore in the word of phase k mod 2 at bits
[16(k/2)+15:16(k/2)].

5.4 Coefficient table
---------------------

The coefficient table holds, for each recipe, the 45 term coefficients of every
class. The word address is recipe x 64 + t for term t = 0 to 44, in TABLE_ADDR
bits [7:0] (bits [10:8] are ignored, and words 45 to 63 of a recipe are
unused). Bits [12c+11:12c] hold the signed 12-bit coefficient of class c, and
bits above those of the last class are ignored. The order of the terms is given
in the specification, section 6.

5.5 Fill
--------

A write of 1 to FILL bit 0 posts a fill, which is refused while WRITE_PENDING
or BIST_BUSY is 1. It writes {HI, LO} to all 2,048 correction words, word 0
first, and holds WRITE_PENDING at 1 until the last one is written. TABLE_ADDR
is not changed. Each word commits like a single write, in the first cycle in
which correction does not read (specification, section 4).

The fill time is counted from the core cycle P in which the FILL write is
taken (section 2.1) to the first cycle in which WRITE_PENDING is 0, which is
the first cycle in which a new post is accepted. Its values are listed below.

==============================  ===============  ================================================
Correction                      Fill time        Word k commits in
==============================  ===============  ================================================
idle                            2,049 exactly    cycle P + 1 + k, so the last word in P + 2,048
lines streaming at full rate    2,733 at most    the free cycles from P + 1, 2,732 at most after P
==============================  ===============  ================================================

Correction is idle when no line is open, no sample arrives, PIPE_RESET is 0
and the word-0 read after a reset has been made. A post in cycle P + 2,048 of
an idle fill is therefore refused, and one in
cycle P + 2,049 is accepted. While lines stream, correction reads one cycle in
four, so 2,048 free cycles span at most 2,731 cycles within a line. A line end
adds one read (the end event's word-0 read after the wrapped read of the last
pair), so a fill across it needs one cycle more. A fill takes longer only
where correction is held by PIPE_RESET, during which no word commits, or where
lines arrive with the FIFO's cadence broken.

A fill cut by PIPE_RESET starts again at word 0 when the reset ends. Let R be
the cycle in which the CONTROL write that clears PIPE_RESET is taken. Where no
sample arrives, the fill's words commit from cycle R + 2 and WRITE_PENDING is 0
from cycle R + 2,050.

6. Memory BIST
==============

The host runs the memory BIST as follows:

#. Write CONTROL.RX_ENABLE = 0 and wait until the current line has passed
   through the pipeline, which takes less than two line times (164 us).
#. Write 1 to BIST bit 0. The start is refused, with STATUS.BIST_REFUSED,
   unless RX_ENABLE is 0, the receiver issues no line (lines being discarded do
   not count), the pipeline has drained, no table write is pending and
   INIT_BUSY and BIST_BUSY are 0. A refused start changes nothing else. An
   accepted start begins the run in the second cycle after the cycle in which
   the write is taken. From then on BIST_BUSY reads 1 and BIST.DONE 0, and the
   valves are 0 from the next load edge.
#. Wait for STATUS.BIST_DONE (``spi_irq`` if enabled). A run ends within 12,000
   core cycles. BIST.FAIL and BIST[15:8] give the result, which stays until the
   next accepted start.
#. Wait for INIT_BUSY to fall, or for INIT_DONE (``spi_irq`` if enabled),
   then load all three tables again. BIST leaves every macro holding zeros,
   empties the run lists, frees every object and clears the timeline
   (section 3.1).

The valves stay at 0 until the end of the clear that follows. PIPE_RESET set
during a run does not stop it. The timeline clear starts once the run has
ended and PIPE_RESET is 0, and INIT_DONE comes once.

7. Camera interface
===================

The camera forwards ``cam_clk`` at 50 MHz with its data. On the board ``clk``
is frequency-locked to twice ``cam_clk`` with unknown phase. ``cam_lval`` and
``cam_data`` change 0 to 9 ns after a rising ``cam_clk`` edge at the pins and
are sampled on the next rising edge.

A line is 4,096 consecutive ``cam_clk`` edges with ``cam_lval`` high, one
sample per edge, in pixel-major order (bands 0 to 31 of pixel 0, then of pixel
1, up to pixel 127). ``cam_lval`` is low for at least one edge between lines
(the blanking). At one edge of blanking the chip takes 12,204 lines/s, and it
works at any longer blanking. A line with more or fewer samples sets
STATUS.LINE_ERROR and is handled as given in the specification, section 3.

The receiver issues the samples of a line to correction one every two core
cycles. Sample 0 is issued in the core cycle that begins with the third rising
``clk`` edge after the ``cam_clk`` edge that writes the line's third sample
into the FIFO, which is the fourth rising ``cam_clk`` edge at which
``cam_lval`` is high, where the two edges are at least 1 ns apart. It is
issued later only where the previous line's end event is less than two cycles
ahead. The end event follows the last sample by two cycles.

The camera port accepts no sample while ``rst_n`` is low or CONTROL.RX_RESET is
set. After either ends, the first line accepted is the first one whose
``cam_lval`` rises after the camera side has seen ``cam_lval`` low, at least
two ``cam_clk`` edges after the release. Lines that start while the receiver is
disabled (RX_ENABLE = 0, INIT_BUSY or BIST_BUSY) are discarded whole and set
no flag, whatever their length.

8. Valve outputs
================

``valve[v]`` is bit v of the valve word of the current slot. The word of slot n
is the OR of the masks of every reject whose valve slots include n (section 9).
The valves change only on load edges, which the release of ``rst_n`` fixes.

``rst_n`` is released between 2 and 6 ns after a rising ``clk`` edge E0 at the
pins. With E1 = E0 + 10 ns the next rising edge, the load edges are E1 + 30 ns
+ k x 20 ns for k = 0, 1, 2 and so on, every second core edge. A valve output is
valid at most 12 ns after a load edge into 10 pF and holds until at least the
next load edge, so the driver board samples all 16 lines on its 50 MHz clock,
whose rising edges coincide with the load edges. If ``rst_n`` is released
outside that window the valves still change only every second edge, but the
phase is not fixed.

Each valve is gated by its VALVE_MASK bit. The valve register loads the slot
word AND VALVE_MASK[15:0] wherever it would load the slot word, so a masked
valve stays 0. Its firings are dropped, never deferred: the timeline is read
and cleared, rejects are queued and REJECT_COUNT counts exactly as with the
valve enabled. A write to VALVE_MASK takes effect at the ``clk`` edge at which
it is taken (section 3). A load edge that coincides with that edge still uses
the old mask, and every later load edge uses the new one. A valve whose bit is
set again shows the current slot's word from the next load edge, as with
VALVE_ENABLE. In test mode the valve pads carry the chain tails, on which the
mask has no effect. After test mode they carry whatever scan has left in the
valve register and its load logic, masked valves included, until ``rst_n``,
so a tester or host resets the chip with ``rst_n`` before functional use.

A slot's word appears at a load edge within 6 core cycles after SLOT changes
and holds until the next slot's word appears. The valves are 0 while ``rst_n``
is low, while INIT_BUSY is 1, while BIST runs, and while CONTROL.VALVE_ENABLE
is 0, each from the next load edge. After INIT_BUSY falls they stay 0 until
SLOT next changes. When VALVE_ENABLE is set, the valves show the current slot's
word from the next load edge, because readout goes on while they are disabled.

9. Encoder and slots
====================

``enc_a`` and ``enc_b`` carry the belt encoder's quadrature signals. Each
change of either input must come at least 8 core cycles after the previous
change of either one, far faster than any belt. The decoder takes a and b from
the two-flop synchronizers of ``enc_a`` and ``enc_b``, or, while
CONTROL.ENC_REVERSE is 1, a from that of ``enc_b`` and b from that of
``enc_a``. The state sequence (a, b) = 00, 10, 11, 01, 00 counts forward and
the reverse counts back, so an encoder mounted mirrored counts forward with
ENC_REVERSE set. A change of both a and b together sets STATUS.ENC_ERROR and is
not counted.

A CONTROL write taken in cycle P that changes ENC_REVERSE gives the decoder the
swapped pair from cycle P + 1. The swap changes only its position bit that
follows b, so where the synchronized inputs differ the decoder sees a change of
both a and b: exactly one ENC_ERROR and no step of the count. Where they are
equal, or where the write leaves ENC_REVERSE as it was, the write changes
neither the count nor ENC_ERROR. A host therefore changes ENC_REVERSE with the
belt at rest, or clears ENC_ERROR after the write. The bit is cleared by
``rst_n`` alone.

The slot advances by one, modulo 1024, when a step leaves the count at or
above ENC_PITCH (0 counts as 1), and the count then returns to 0. SLOT changes
within 10 core cycles of the input change that completes the count.
SLOT reads the current slot. Each line takes as its slot the current slot when
its first sample is issued, and an object's reject fires in the slots
slot_first + VALVE_DISTANCE to slot_first + VALVE_DISTANCE + length - 1 (modulo
1024), where slot_first is the slot of the object's first line and length is
its number of slots, at most 255. A reject whose first valve slot has passed
when the scheduler takes it is dropped with STATUS.REJECT_LATE, so a
VALVE_DISTANCE of 0 drops every reject.

10. Resets at the ports
=======================

The resets as seen at the ports are listed below.

============  =============================  =======================================================
Reset         Minimum length                 Ports
============  =============================  =======================================================
``rst_n``     200 ns, with ``clk`` and       Valves, ``spi_miso`` and ``spi_irq`` are 0 during reset,
              ``cam_clk`` running            and no frame, sample or encoder step is accepted. After
                                             it the registers hold their reset values, INIT_DONE and
                                             ENC_REVERSE included, and INIT_BUSY is 1 up to cycle
                                             1,025 (section 3.1).
``spi_cs_n``  100 ns high between frames     Ends the frame. Registers and core are not affected.
RX_RESET      one SPI frame (held by the     Camera samples are dropped without a flag. A line being
              register)                      issued stops and ends as a short line when the next line
                                             starts, without a flag.
PIPE_RESET    one SPI frame (held by the     Pixels, open objects and queued rejects are dropped and
              register)                      table posts wait. INIT_BUSY is 1 while it is held and
                                             for 1,024 cycles after its fall, with the valves at 0,
                                             and INIT_DONE follows (section 3.1).
============  =============================  =======================================================

VALVE_MASK is set to 0x0000FFFF and ENC_REVERSE to 0 by ``rst_n`` alone.
RX_RESET, PIPE_RESET, a BIST run and ``spi_cs_n`` leave both as they are.

A reset of one domain alone is described in the specification, section 10.3. An
access in the first cycle after a reset ends is handled as in any other cycle,
with the acceptance rules of sections 2.3 and 7.

11. Where requests meet
=======================

The outcome, or the freedom of order, wherever two requests can meet on one
address or resource is listed below.

=====================================  ================================================================
Requests                               Outcome
=====================================  ================================================================
correction write and correction read   Committed in the first free cycle. A sample whose word was read
                                       before the commit uses the old entry, as given in the
                                       specification, section 4.3.
fill and correction reads              Each word as a single write. A line in progress may use old and
                                       new words, word by word, and pixel 0 of a line that starts
                                       during a fill uses the old word 0.
weight write and projection            Committed only between lines. A write posted in a line lands
                                       after the line's end event (section 5.1).
coefficient write and scorer           Committed in a free scorer cycle. For each term a pixel uses the
                                       old or the new word, and which pixel first sees it is free.
THRESHOLD write and scorer             Each pixel is decided with the old or the new value, old before
                                       new. Which pixel first takes the new one is free.
REJECT write and object closes         Each close takes the old or the new value of each field. Which
                                       close first takes it is free.
post while a post is pending           Refused, with WRITE_REFUSED.
TABLE_ADDR or TABLE_DATA_HI write      Refused while a post is pending, with WRITE_REFUSED, and the
                                       register is unchanged.
table post and PIPE_RESET              The post waits until the owner leaves reset.
table post and BIST                    Refused, with WRITE_REFUSED.
BIST start and functional traffic      Refused unless idle and drained, with BIST_REFUSED.
timeline update and slot readout       A tick waits for an update in progress. A target equal to the
                                       current slot is skipped, and a target one slot ahead fires or
                                       is skipped (the order is free).
W1C write and status event             The event wins and the bit stays set. This holds for INIT_DONE
                                       and the fall of INIT_BUSY as for bits 1 to 11 (section 3.1).
ENC_REVERSE write and encoder inputs   One ENC_ERROR and no step where the synchronized inputs differ,
                                       nothing where they are equal (section 9).
ENC_PITCH write and encoder steps      A step whose input change comes within 10 core cycles of the
                                       write takes the old or the new pitch.
read and status event or counter       The value before or after (the order is free). Nothing is lost.
RECIPE or RX_ENABLE write and a line   The line takes both from CONTROL as it stands in cycle s - 1, s
                                       being the cycle in which section 7 issues its sample 0. A write
                                       taken in s - 2 or earlier reaches the line, one taken in s - 1
                                       may or may not, and one taken in s or later does not.
two SPI frames                         In order. A read after a write returns the written value.
SPI frame and ``rst_n``                As given in section 2.3.
new reject and full queue              Dropped, with REJECT_DROPPED.
VALVE_DISTANCE write and reject queue  Each reject takes the old or the new value for both its late
                                       check and its targets. Which reject first takes it is free.
VALVE_MASK write and a valve load      A load edge at the edge where the write is taken uses the old
                                       mask, every later one the new mask (section 8).
=====================================  ================================================================
