===================================================
hre_chip Hyperspectral Reject Engine: Specification
===================================================

1. Design
=========

hre_chip sits on the camera board of an optical bulk sorter, one chip per
line-scan camera. It takes the camera's samples (128 pixels of 32 bands per
line), corrects and classifies every pixel, joins classified pixels of
consecutive lines into objects, and fires 16 air valves when a rejected object
passes them. The core runs at 100 MHz on ``clk``, twice the camera sample rate.
It holds about 31,000 standard cells and eight SRAM macros in IHP SG13G2 and is
signed off as one flat level, pads included, so the IR-drop limit applies to it
whole.

The top level ``hre_chip`` holds the pad cells and the core ``hre_core``
(instance ``u_core``). Data flows west to east, as the pinout does, with the
camera pads on the west side and the valve pads on the east. Every stream
inside the core is on a group clock (section 10), is active on the rising edge
and carries an active-high valid. The chain of streams is listed below.

================  ======================  =====================================================
Stream            From, to                Content per transfer
================  ======================  =====================================================
camera port       pads, ``cam_receiver``  one 12-bit sample per ``cam_clk`` edge while ``cam_lval`` is high
``rx_*``          receiver, correction    sample, band, pixel, first, line end, recipe, slot
``cr_*``          correction, projection  corrected sample with the same attributes
``pj_*``          projection, scorer      eight projections of one pixel, pixel, recipe, slot
``lb_*``          scorer, object merge    class label of one pixel, pixel, slot, line end
``rj_*``          object merge, valves    reject: first slot, length in slots, 16-bit valve mask
``valve[15:0]``   valve register, pads    valve word of the current slot
================  ======================  =====================================================

The host loads tables and reads status over a mode 0 SPI slave. The ports,
registers and tables are given in the interface specification, which is part of
this specification.

2. Units and pipeline
=====================

Each unit is one module, or a few, in its own files. The planned cell counts
below are estimates. The sizing parameter ``CLASSES`` (3 to 5, planned 4, in
``hre_pkg``) sets the number of class multipliers in the scorer and is the only
parameter used to bring the design to its planned size. Throughput does not
depend on it.

=======================  ========================================  ======  ==========================================================
Unit                     Modules                                    Cells  Function
=======================  ========================================  ======  ==========================================================
Camera receiver          ``cam_receiver``                             700  input register, 8-word asynchronous FIFO, line framing
Correction               ``correction``                             2,500  table prefetch, dark subtraction, gain, defect substitution
Projection               ``projection``, 4 lanes                    8,000  four MAC lanes of two vectors each
Class scoring            ``class_scorer``                           9,000  pair multiplier, one MAC per class, best class, threshold
Object merge             ``object_merge``                           4,000  runs, join with the previous line, object table, close
Valve scheduler          ``valve_scheduler``, ``encoder_decoder``   2,000  quadrature decoder, slot counter, reject queue, timeline
SPI and registers        ``spi_slave``, ``hre_registers``           2,500  mode 0 shift logic, register file, posted table writes
Memory BIST              ``mbist_sequencer``, ``mbist_collar``      2,000  March C- through every macro's BIST port
Clock and reset          ``hre_clock_root``, ``reset_sync``           300  slot counter, group clock gates, scan enable, synchronizers
=======================  ========================================  ======  ==========================================================

The SRAM macros stand behind the wrappers ``sram_1024x64``, ``sram_256x64``,
``sram_64x64`` and ``sram_1024x16``. Each wrapper holds the macro
(``<instance>/u_macro``), a pin register ``rdata_q`` that is loaded in the
cycle after a read, so read data are valid two cycles after the request, and a
BIST collar. ``A_DLY`` is tied high, the bit masks are all ones, and ``A_CLK``
and ``A_BIST_CLK`` take the group clock of the owning unit. The eight macros
are listed below.

===============  ================================  ===============  ====================================
Instance         Macro                             Size (um)        Use
===============  ================================  ===============  ====================================
``u_ct0``        RM_IHPSG13_1P_1024x64_c2_bm_bist  784.48 x 336.46  correction table, words 0 to 1023
``u_ct1``        RM_IHPSG13_1P_1024x64_c2_bm_bist  784.48 x 336.46  correction table, words 1024 to 2047
``u_weights``    RM_IHPSG13_1P_256x64_c2_bm_bist   784.48 x 118.78  projection weights, four recipes
``u_coeffs``     RM_IHPSG13_1P_256x64_c2_bm_bist   784.48 x 118.78  class coefficients, four recipes
``u_ot0``        RM_IHPSG13_1P_256x64_c2_bm_bist   784.48 x 118.78  object table, extent, slots and area
``u_ot1``        RM_IHPSG13_1P_256x64_c2_bm_bist   784.48 x 118.78  object table, class votes
``u_runs``       RM_IHPSG13_1P_64x64_c2_bm_bist    784.48 x 64.36   run lists of two lines
``u_timeline``   RM_IHPSG13_1P_1024x16_c2_bm_bist  236.8 x 336.46   valve timeline, 1,024 slots
===============  ================================  ===============  ====================================

The macros' clock-to-output at the slow corner is 7.35 ns for 1,024 words and
5.22 ns for 256 and 64 words, so no logic is placed between a macro output and
its pin register.

3. Line framing
===============

A sample is one 12-bit value of one band of one pixel. A line holds 4,096
samples in pixel-major order. Sample n of a line belongs to pixel n / 32 and
band n mod 32 (integer division), so all 32 bands of pixel 0 come first.

The camera side of ``cam_receiver`` registers ``cam_lval`` and ``cam_data`` on
every rising ``cam_clk`` edge. Each edge with ``cam_lval`` high writes the word
{0, sample} into the FIFO. The first edge with ``cam_lval`` low after a sample
writes one end word {1, 0}. The FIFO holds 8 words of 13 bits with Gray-coded
pointers and two-flop synchronizers. A word that finds the FIFO full is dropped
and sets STATUS.FIFO_OVERFLOW. Within the clock specification this never
happens.

The clock side starts a line when the FIFO holds the line's first word and at
least three words, or an end word. From then on it issues one word every two
core cycles, exactly. Samples get a band counter (0 to 31) and a pixel counter
(0 to 127). The first sample issued has ``rx_first`` = 1. The end word is
issued as the event ``rx_last`` = 1 with no sample, and LINE_COUNT increments.
The receiver enable (CONTROL.RX_ENABLE and not INIT_BUSY and not BIST_BUSY)
and the line's recipe (CONTROL.RECIPE) are sampled when a line starts, as they
stand in the cycle before its first sample is issued. The outcome of a CONTROL
write near that cycle is given in the interface specification, section 11. A
line that starts while the receiver is disabled is discarded whole. Its words
are popped, nothing is issued and LINE_COUNT does not change.

The line's slot (the scheduler's current slot, 10 bits) is taken when the
first sample is issued. The recipe and slot are carried unchanged with every
sample and pixel of that line, so a recipe change takes effect at the next
line.

Short and long lines are handled as follows:

* Samples beyond 4,096 in a line are dropped and set STATUS.LINE_ERROR.
* An end word before 4,096 samples sets STATUS.LINE_ERROR. The last, incomplete
  pixel is dropped by projection, pixels that were not delivered count as
  background in object merge, and the line ends normally with its end event.
* If the FIFO runs empty inside a line, STATUS.LINE_ERROR is set and the
  cadence waits for the next word.

A discarded line sets no flag, whatever its length.

After any reset of the camera side it accepts no word until it has seen
``cam_lval`` low, so a line that is in progress when the reset ends is ignored
whole. After any reset every later unit ignores its input until the next sample
with its first flag set. A unit that sees a first flag while a line is still
open (a line stopped by RX_RESET) ends the open line first, as a short line.
Projection drops its incomplete pixel, and object merge runs its line end
before it takes the new line.

4. Correction
=============

Correction applies dark subtraction, white gain and defect substitution to each
sample, with one table entry per pixel p and band b. The table's word and entry
layout is given in the interface specification, section 5.2. For each sample s
the arithmetic is exact, as follows.

==========  ========================  ==========================================
Step        Width                     Operation
==========  ========================  ==========================================
subtract    13 bits signed            c = s - dark, then c = 0 if c < 0
gain        28 bits unsigned          g = c x gain (gain unsigned Q2.14, 0x4000 = 1.0)
round       14 bits unsigned          c = (g + 8192) >> 14
saturate    12 bits unsigned          c = 4095 if c > 4095
defect      12 bits unsigned          if the entry's defect bit is set, c = output of band b-1 of the same pixel (0 for band 0)
==========  ========================  ==========================================

The substituted value is itself the output of its band, so two defects in a row
repeat the last good value.

One 64-bit table word serves a band pair (2j, 2j+1) of one pixel. No sample is
corrected with another pixel's or band's entry. Subtraction and gain take two
cycles from the pin register of the table macro, and a third cycle holds the
output.

4.1 Table reads
---------------

The table port of ``u_ct0`` and ``u_ct1`` is shared by correction's reads and
the host's writes. A word read in cycle t is in the wrapper's pin register from
cycle t + 2 until the next read of that macro replaces it, and a sample takes
its entry from the pin register in the cycle in which correction takes the
sample. A write has its read enable low, so the macro keeps its output, and
the wrapper loads the pin register only in the cycle after a read. A write
therefore never changes the word in the pin register.

Let s be the cycle in which correction takes sample 0 of a line. Sample n is
taken in cycle s + 2n, and the end event of a full line comes in cycle s +
8,192. The reads of one line are listed below.

=======================  ====================  ===============================================
Cycle                    Word read             Serves
=======================  ====================  ===============================================
s + 4j + 2, j = 0..2046  word j + 1            band pair (2k, 2k+1) of the next pair, from the
                                               odd sample (2j+1) of the current pair
s + 8,190                word 0 (wraps)        none, the line's last odd sample
s + 8,192 (end event)    word 0                pair (0, 1) of pixel 0 of the next line
=======================  ====================  ===============================================

Word j + 1 is in the pin register from cycle s + 4j + 4, the cycle of the next
even sample, and serves both samples of that pair. A short line has the same
reads for the samples that it holds, and its end event comes two cycles after
its last sample. Pixels 0 to 63 use
``u_ct0`` and 64 to 127 use ``u_ct1``, so word 1,024 is read at cycle s +
4,094 into ``u_ct1``. Outside these cycles correction reads only word 0, in the
cases of section 4.2. At full rate the next line's sample 0 comes in cycle s +
8,194, so the pin register holds word 0 from the end event on.

4.2 Word 0
----------

Pair (0, 1) of pixel 0 has no sample ahead of it in its line, so word 0 must
already be in the pin register of ``u_ct0`` when a line starts. The end event
reads it. Two further reads keep it right:

* After a reset of correction (``rst_n`` or PIPE_RESET), and when the receiver
  is reset while correction has a line open, the pin register does not hold
  word 0. Correction closes the open line and reads word 0 in the first cycle
  outside a line without a sample, ahead of any write. During PIPE_RESET this
  read repeats in every cycle without a sample.
* After a write to word 0 the word in the pin register is stale. Correction
  reads word 0 again in the first cycle outside a line with no sample and no
  write waiting. Inside a line the end event's read serves.

A write to word 0 therefore reaches a line's pixel 0 only if word 0 is read
again between the commit and the sample. A line that starts while that read
waits behind a fill uses the old entry for pixel 0, bands 0 and 1, and the new
one from its next line on.

4.3 Commits
-----------

A posted host write to the table, and each word of a fill, is committed in the
first cycle in which correction does not read and is out of reset. The rule
for old and new entries follows from section 4.1. A sample uses the new entry
exactly when its word was read after the commit, that is, when the last read
of that macro up to two cycles before the sample is later than the commit
cycle. Between the two samples of a pair the pin register changes only where a
word-0 read of section 4.2 falls between them, so pixel 0's bands 0 and 1 of
a line that starts two cycles after that read may use the old and the new
entry.

Around the start of a line the cycles in which nothing commits are s + 2 and s
+ 6 (pair reads), s - 8, s - 4 and s - 2 where the previous line runs at full
rate (its read of word 2,047, its wrapped read and its end event), and the
cycle of a word-0 read of section 4.2. A commit in every other cycle from s
- 8 to s + 8 has the outcome listed below, for a single write or a fill word,
with no other write waiting.

====================  =======================  ==============================================
Commit cycle c        Word 0                   Word 1 (read at s + 2) and word 2 (s + 6)
====================  =======================  ==============================================
c <= s - 3            new for both samples     new
c = s - 2             band 0 old, band 1 new   new
c = s - 1 to s + 8    old for both samples     word 1 new if c < s + 2, word 2 new if c < s + 6,
                                               else old
====================  =======================  ==============================================

Where a word-0 read of section 4.2 cannot take cycle c + 1 (a sample, a line in
progress, or a waiting write), it comes later and the first row applies only
from a commit three cycles ahead of that read. An end event in cycle s - 2
re-reads word 0, so there a commit up to s - 3 is new for both samples.

5. Projection
=============

Projection forms eight discriminant projections of each corrected pixel. Lane l
(0 to 3) owns vectors 2l and 2l+1. Each sample is used in two consecutive
cycles, once per vector (phase 0 for vector 2l, phase 1 for 2l+1), so the
weight macro delivers one 64-bit word every cycle of a line at address recipe x
64 + band x 2 + phase. The arithmetic for vector k is listed below.

==========  ========================  ==========================================
Step        Width                     Operation
==========  ========================  ==========================================
product     28 bits signed            c_b x w_kb (c unsigned 12 bits, w signed 16 bits)
sum         33 bits signed            acc_k = sum of the 32 products, exact
round       21 bits signed            (acc_k + 2048) >>> 12
saturate    16 bits signed            x_k = min(32767, max(-32768, rounded value))
==========  ========================  ==========================================

A pixel is output when its band 31 has been added. A pixel that misses bands at
the end of a short line is dropped. After the last pixel of a line projection
issues its line end event ``pj_last``. A first sample that arrives while a
line is still open (a line stopped by RX_RESET) makes projection issue the
open line's end event first, so that every line end reaches object merge.

The weight port is busy in every cycle of a line. Weight writes are therefore
committed only while projection is idle, between a line's last weight read and
the next line's first (at least two cycles at the shortest blanking), or while
no line is in flight (``cam_lval`` low), with ``cam_clk`` running or held low
between lines. A weight write posted in a line, the tail of a long line
included, lands after the line's end event, so every line uses one complete
set of weights. A line stopped by RX_RESET has no end event in correction,
so a write posted in it lands once the line's samples have passed
correction.

6. Class scoring
================

The scorer evaluates a quadratic score for every class from the eight
projections x_0 to x_7 of one pixel. It steps through 45 terms, one per cycle,
and reads one coefficient word per term at address recipe x 64 + t, where the
recipe is the one carried with the pixel. The terms are listed below.

===========  =========================================  ==============
Term t       Value v_t                                  Width
===========  =========================================  ==============
0 to 35      (x_i x x_j) >>> 12 for i <= j, in the      20 bits signed
             order (0,0), (0,1) .. (0,7), (1,1) ..
             (1,7), (2,2) .. (7,7)
36 to 43     x_(t-36)                                   16 bits signed
44           4096                                       14 bits
===========  =========================================  ==============

The shift is arithmetic (floor). The coefficient of class c for term t is a
12-bit signed value, and S_c is the sum over t of coef_c,t x v_t, computed
exactly in 40 bits signed.

The class decision takes best = the class with the largest S_c, the lowest c on
a tie. The label is best + 1 if (S_best >>> 8) >= THRESHOLD, compared as signed
32-bit numbers, else 0 (background). Labels are 3 bits wide.

The scorer works on one pixel while the next one accumulates in projection, so
it reads coefficients in 45 of every 64 cycles. Host writes to the coefficients
commit in a free cycle of the scorer. A pixel therefore uses, for each term,
either the old or the new word, and which pixel first sees a new word is free.
The host changes the coefficients in use without that ambiguity by loading
another recipe and switching CONTROL.RECIPE.

7. Object merge
===============

7.1 Runs
--------

Object merge takes the label stream through an input FIFO of 16 entries, one
for each label or line end event, and works at its own pace. It completes each
line, line end included, before the next line's labels fill that FIFO, so the
FIFO never overflows at full rate. Bursts of short lines are kept from it as
section 7.4 gives. A run is a maximal interval [s, e] of pixels with one non-zero label in a line. Only the
first 32 runs of a line are kept, and further runs set STATUS.RUN_OVERFLOW and
are ignored. Runs are stored in ``u_runs``, bank = line parity, word = run
index, with {obj[7:0], class[2:0], e[6:0], s[6:0]} in the low bits. After any
reset and after BIST the previous line has no runs and all 256 object ids are
free.

7.2 Join
--------

A run r of the current line joins a run q of the previous line when they touch
8-connected, that is q.s <= r.e + 1 and q.e + 1 >= r.s. Classes are not
compared, so one object can hold several classes, which vote.

Let O be the set of objects (after remapping) of all previous-line runs that
touch r. If O is empty, r opens a new object with the lowest free id. If no id
is free the run is dropped and STATUS.OBJECT_OVERFLOW is set. Otherwise the
survivor is S = min(O), and every other object X in O, in ascending order, is
merged into S as follows:

* the areas are summed, saturating at 16 bits
* the votes are summed per class, each saturating at 12 bits
* x_min and x_max take the minimum and the maximum
* slot_first takes the earlier of the two, the earlier slot being the one with
  the larger (line slot - slot_first) mod 1024
* X is freed, remap[X] = S, and every remap entry that points to X now points
  to S.

S, or the new object, then takes r. Its area and votes[label - 1] grow by the
length of r (saturating as above), x_min becomes min(x_min, s), x_max becomes
max(x_max, e), and slot_last becomes the line slot. A new object starts with
slot_first = slot_last = line slot. The run is stored with id S.

7.3 Object record
-----------------

An object occupies one word of ``u_ot0`` and one of ``u_ot1`` at its id, laid
out as follows.

==========  =============  ======================
Macro       Bits           Field
==========  =============  ======================
``u_ot0``   [15:0]         area
``u_ot0``   [22:16]        x_min
``u_ot0``   [29:23]        x_max
``u_ot0``   [39:30]        slot_first
``u_ot0``   [49:40]        slot_last
``u_ot1``   [12c+11:12c]   votes of class c, c < 5
==========  =============  ======================

7.4 Line end and close
----------------------

At the line end event ``lb_last`` three steps run in order. First, every
current-line run that joined previous-line runs takes the id that their object
holds after the merges. A run that opened a new object keeps its id, even one
that a merge of the same line freed. Second, every object referenced by a
previous-line run (after remapping) that no current-line run references is
closed, once, in previous-run order. Third, the remap table is cleared and the
banks swap.

A close takes class* = the class with the most votes (lowest on a tie).
OBJECT_COUNT increments on every close. The object becomes a reject when bit
class* of REJECT.MASK is 1 and area >= REJECT.MIN_AREA. The reject holds:

* slot = slot_first, the slot of the object's first line
* length = min(255, (slot_last - slot_first) mod 1024 + 1) slots
* mask = valves x_min >> 3 to x_max >> 3 set (valve v covers pixels 8v to 8v+7)

A reject that finds the scheduler's queue full is dropped and sets
STATUS.REJECT_DROPPED. The id is freed at the close. An object closes only at
the end of a line that no longer touches it, so the objects of the last line of
a stream close when the next line ends.

A label with ``lb_first`` set that arrives while a line is open (at least one
label taken since the last line end) ends the open line first. The pixels that
were not delivered count as background, the three line end steps run as for
``lb_last``, and the label then starts the new line as pixel 0. A line
stopped by RX_RESET gets its end event from projection (section 5), ahead of
the next line's first label.

Every line end reaches object merge, in order with the labels, including
those of short lines that hold no complete pixel. The scorer sends a line end
once its pipeline is empty and can keep 16 waiting (one flag and the count
``last_extra``), which covers the fastest line ends that the camera port
allows (one every 4 cycles, at most 13 within the scorer's latency). Where a
line end would be the third in a row with no label between them, that is,
after two lines that sent no label at all (lines without a complete pixel),
the scorer drops it, because the first two have already closed every object
and the third changes nothing. A label of class 0 counts as a label. This keeps the label FIFO (16 entries) from filling
with empty line ends, which object merge takes at 5 cycles each.

8. Encoder, slots and valves
============================

8.1 Encoder decoding and slot counting
--------------------------------------

``enc_a`` and ``enc_b`` pass two-flop synchronizers. The decoder compares each
synchronized state (a, b) with the previous one. The sequence 00, 10, 11, 01,
00 is one step forward (+1), the reverse one step back (-1), and a change of
both bits is an error that is ignored and sets STATUS.ENC_ERROR. For the first
three core cycles after the core reset ends the decoder only loads the state,
without a step or an error.

A signed 17-bit count adds every step and wraps in two's complement. When the
count after a step is equal to or greater than ENC_PITCH (0 is taken as 1) it
returns to 0 and raises a slot tick. The compare is signed, so a count below 0
never gives a tick. Reset sets the slot and the count to 0. PIPE_RESET does not
affect the decoder or the slot. After ENC_PITCH is lowered below the count, the
next step in either direction gives a tick.

8.2 Timeline and readout
------------------------

``u_timeline`` holds one 16-bit valve word per slot. The scheduler serves each
slot tick by advancing the slot number (modulo 1024), reading the word of the
new slot and writing 0 to it (read-clear). The word read becomes the next valve
value. A tick that comes while a read-modify-write of the reject queue is
between its read and its write waits until that write is done, so a queue
update and a readout never interleave on one slot.

After reset release, after PIPE_RESET falls and after BIST, all 1,024 slots are
written with 0 at one per cycle. STATUS.INIT_BUSY is 1 while this runs, the
receiver is disabled and the valves are held at 0. A tick that comes during the
clear or during BIST only advances the slot number.

8.3 Reject queue
----------------

The queue holds four rejects besides the one whose targets are being written.
The scheduler takes the head and computes elapsed = (current slot - reject
slot) mod 1024. If elapsed >= VALVE_DISTANCE the reject is late, so it is
dropped and STATUS.REJECT_LATE is set. Otherwise REJECT_COUNT increments, and
for k = 0 to length - 1 the slot target = (reject slot + VALVE_DISTANCE + k)
mod 1024 receives ``timeline[target] |= mask`` by read-modify-write, one target
at a time in at most four core cycles each. A target equal to the current slot
has already been read out and is skipped. For a target one slot ahead, the
order of its read-modify-write and the next tick is free, and the target fires
in that slot or is skipped.

8.4 Valve register
------------------

The valve register ``valve_q[15:0]`` loads only on the load phase. A phase flop
is cleared by the core reset and toggles on every core cycle after it, and the
register loads at the end of each cycle in which the phase is 1. It loads the
latest slot word AND VALVE_MASK[15:0], or 0 while CONTROL.VALVE_ENABLE is 0,
INIT_BUSY is 1 or BIST is running. The mask gates only the register's input, so
a masked valve's firings are dropped while the timeline, the reject queue and
REJECT_COUNT work as for an enabled valve. A load edge at the edge where a
VALVE_MASK write is taken still uses the old mask. Every valve output therefore changes only on a load edge and holds
for two core cycles at least, which makes the valve ports two-cycle paths. An
assertion checks that the register never loads outside the load phase. The load
edges as seen at the pins are given in the interface specification, section 8.

9. Latency and throughput
=========================

The latency of a pixel is counted in core cycles from the ``cam_clk`` edge that
registers its band 31 in the camera input register to the core edge that
registers its class label (``lb_valid`` with its pixel number). The limit is 77
cycles, planned as follows.

=========================  ================
Stage                      Planned cycles
=========================  ================
camera crossing            8
correction                 3
projection                 6
scoring                    52
decision                   4
margin                     4
total                      77
measured                   70
=========================  ================

The measured figure comes from the latency bench (``make latency``, seed 1) on
the RTL, at nine camera phases and over 2,304 pixels. It was 70 cycles for
every pixel. The unit benches gave 8 to 9 cycles for the receiver, 3 for
correction, 6 for projection and 52 from the projections to the label.

The camera delivers one sample every two core cycles, so one pixel takes 64
cycles and one line 4,096 x 2 = 8,192 cycles. The end word takes one more issue
slot, and the shortest blanking the receiver accepts is one camera cycle
(``cam_lval`` low for one ``cam_clk`` edge), which matches it. A line then
lasts 8,194 core cycles, and the chip sustains 100 MHz / 8,194 = 12,204
lines/s, above the 12,200 lines/s required. With two camera cycles of blanking
the rate is 12,201 lines/s, and with three it falls below the requirement,
although the chip works at any longer blanking.

10. Clocks, modes and resets
============================

10.1 Clocks
-----------

The clocks are listed below. ``clk``, ``cam_clk`` and ``spi_sclk`` are
asynchronous to each other. ``clk`` is frequency-locked to twice ``cam_clk`` on
the board, with unknown phase. Uncertainty is 3% of the period for setup and 50
ps for hold.

=========================  ==================================  ======  =====================
Clock                      Source                              Period  Modes
=========================  ==================================  ======  =====================
``clk``                    pad ``clk``                         10 ns   func, shift, capture
``cam_clk``                pad ``cam_clk``, forwarded          20 ns   func
``spi_sclk``               pad ``spi_sclk``                    100 ns  func
``test_clk0..3``           outputs of the group clock gates    40 ns   shift, capture
=========================  ==================================  ======  =====================

``hre_clock_root`` sits next to the ``clk`` pad. It runs a two-bit slot counter
on ``clk`` and makes the group clocks ``clk_g[3:0]`` through four clock gates
(``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper). In functional mode
every gate is enabled. Every register of the core takes one group clock, and
the camera domain (``cam_clk_i``) and the SPI domain (``spi_clk_i``) each pass
a clock mux that selects ``clk_g[0]`` and ``clk_g[3]`` in test mode.

10.2 Modes
----------

The three sign-off modes are set by the two test pins as follows.

=========  ===========  =========  ==============================================
Mode       test_mode    scan_en    Clocking
=========  ===========  =========  ==============================================
func       0            0          all groups on every ``clk`` edge
shift      1            1          group g on the ``clk`` edge that starts slot g
capture    1            0          all groups on the edge that starts slot 0
=========  ===========  =========  ==============================================

The applied scan enable is 0 whenever ``test_mode`` is 0. The flow itself uses
one constraint set with both pins left free.

10.3 Resets
-----------

``rst_n`` is asserted asynchronously and released through one synchronizer per
clock domain (``reset_sync``, two flops). In test mode the synchronizer outputs
are bypassed by ``rst_n``. The table below gives what each reset clears and its
minimum length.

===============  ===============================================  ========================  ==============================================
Reset            Clears                                           Minimum length            Release
===============  ===============================================  ========================  ==============================================
``rst_n``        every register of every domain, tables keep      200 ns, with ``clk``      core at the second ``clk`` edge, camera at the
                 their contents                                   and ``cam_clk`` running   second ``cam_clk`` edge, then INIT_BUSY (1,024 cycles)
``spi_cs_n``     SPI bit counter, request and read shifter        100 ns (``spi_cs_n``      falling ``spi_cs_n``, no synchronizer
                 (not the address and data shift registers)       high between frames)
RX_RESET         both sides of the receiver, FIFO, framing        held by the register,     clock side at once, camera side through its
                                                                  one SPI frame at least    own synchronizer on ``cam_clk_i``
PIPE_RESET       correction, projection, scorer, object merge,    held by the register,     at once, then INIT_BUSY (1,024 cycles)
                 reject queue                                     one SPI frame at least
===============  ===============================================  ========================  ==============================================

VALVE_MASK is set to 0x0000FFFF by ``rst_n`` and is left as it is by
RX_RESET, PIPE_RESET, BIST and ``spi_cs_n``.

The minimum length of ``rst_n`` is long enough for the asynchronous clear to
reach every flop and for both synchronizer chains and both FIFO pointer
synchronizers to be flushed, with margin (20 core cycles, 10 camera cycles).
The SPI domain is reset asynchronously while ``spi_cs_n`` is high or the core
is in reset, because ``spi_sclk`` runs only inside a frame. In test mode its
reset is ``rst_n`` alone.

A reset of one domain alone does the following:

* RX_RESET stops the receiver at once, clears the FIFO and framing, and drops
  camera words without a flag until the camera side leaves reset and has seen
  ``cam_lval`` low. A line that was being issued stops without its end event
  and ends as a short line when the next line starts (section 3). LINE_COUNT
  does not count it and no flag is set. Correction closes the stopped line at
  once and reads word 0 of the table again (section 4.2), so that the next
  line's pixel 0 is corrected with its own entry.
* PIPE_RESET drops every pixel, label, open object and queued reject. The
  receiver keeps running, and its words are discarded until the units leave
  reset and see a first sample. After PIPE_RESET falls the timeline is cleared
  (INIT_BUSY), so valve firings that were scheduled are lost. The encoder, slot
  counter, registers and counters are not affected. A table post waits while
  its owning unit is held, also while the receiver keeps issuing samples, and
  commits after the reset ends (interface specification, section 5.1).
* ``spi_cs_n`` high ends a frame and clears the SPI bit counter. The core side
  and the registers are not affected.

No port accepts a transfer while the logic behind it is in reset. Camera words
are dropped, SPI frames are ignored, encoder steps are not counted, table
writes stay pending while the owning unit is held by PIPE_RESET, and the queue
accepts no reject. The resets as seen at the pins are given in the interface
specification, section 10.

10.4 Timing exceptions
----------------------

Every timing exception of the three sign-off modes is listed below with the
line in ``constraints/`` that sets it, the endpoints that the timing audit of
the sign-off run ``hre_chip-func`` of release 2.0 (run record 23) counts for
it at the slow corner, and its reason.

=======  ====================================  ===========================  =============  ====================================================
Mode     Exception                             Where                        Endpoints      Reason
=======  ====================================  ===========================  =============  ====================================================
func     case analysis, ``test_mode`` = 0      hre_chip_func.sdc:10         (3,681)        muxes pass ``cam_clk`` and ``spi_sclk``, every SE
                                                                                           pin (3,669) and the 12 chain-head scan inputs held
                                                                                           at 0
func     case analysis, ``scan_en`` = 0        hre_chip_func.sdc:12         (1)            no shift, first stage of the scan enable
                                                                                           synchronizer held at 0
func     ``cam_clk`` to ``clk``, max delay     clocks_func.tcl:22, 24       73 + 73        FIFO words read behind the synchronized write
         10 ns and hold cut                                                                pointer (66), write pointer and overflow
                                                                                           synchronizers (5), scan inputs after two lockup
                                                                                           latches (2), unused in func
func     ``clk`` to ``cam_clk``, max delay     clocks_func.tcl:26, 28       6 + 6          read pointer synchronizer (4), camera reset
         10 ns and hold cut                                                                synchronizer clears (2)
func     ``spi_sclk`` to ``clk``, max delay    clocks_func.tcl:32, 34       44 + 44        address (7) and write data (32) behind the
         10 ns and hold cut                                                                synchronized requests, request synchronizers (2),
                                                                                           scan inputs after a lockup latch or ``miso_q`` (3),
                                                                                           unused in func
func     ``clk`` to ``spi_sclk``, max delay    clocks_func.tcl:36, 38       41 + 41        read holding register into the transmit shifter
         10 ns and hold cut                                                                (32), core reset into the SPI clears (9)
func     from ``spi_cs_n``, max delay 10 ns    ports_func.tcl:25, 28        11 + 11        asynchronous clear of the SPI logic (9), chip select
         and hold cut                                                                      synchronizer (1), pad pin (1)
func     ``valve_q`` to ``valve[15:0]``,       ports_func.tcl:39, 41        16 + 16        register loads on every second ``clk`` edge,
         multicycle 2, hold 1                                                              assertion ``valve_stable_two_cycles``
func     from ``rst_n``, ``enc_a``,            ports_func.tcl:49, 51        22 + 22        core reset synchronizer (2), encoder synchronizers
         ``enc_b``, max delay 10 ns and hold                                               (2), clock root registers that ``rst_n`` clears and
         cut                                                                               releases directly, unused in func (13), pads and
                                                                                           two bypass mux inputs (5)
func     to ``spi_irq``, max delay 10 ns and   ports_func.tcl:56, 58        1 + 1          interrupt level that the host samples at its own
         hold cut                                                                          pace
shift    case analysis, ``test_mode`` = 1      hre_chip_shift.sdc:14        (0)            muxes pass the group clocks
shift    case analysis, ``scan_en`` = 1        hre_chip_shift.sdc:16        (1)            shift, first stage of the scan enable synchronizer
                                                                                           held at 1
shift    ``cam_data[11:3]`` to ``test_clk0``,  hre_chip_shift.sdc:29        9              camera input register ``input_data[11:3]`` loads its
         false path                                                                        scan input while ``scan_en`` is high
shift    ``applied_q`` through                 shift_hold.tcl:14, 16        1,254 + 1,254  the applied enable changes only at a round boundary
         ``u_hold_cell``, multicycle 4 and                                                 and that round is idle (section 11.4), assertion
         hold 3 from the launching edge                                                    ``applied_at_idle_round``; the held cones' registers
                                                                                           and the macro inputs behind the table bus
shift    ``round_phase_q`` to ``valve[12]``,   ports_test.tcl:34, 36        1 + 1          round phase changes on every second ``clk`` edge,
         multicycle 2, hold 1                                                              assertion ``round_phase_two_cycles``
shift    from ``rst_n``, max delay 10 ns and   ports_test.tcl:41, 43        2,322 + 2,322  reset bypass to every register clear that is not
         hold cut                                                                          tied (2,320), pad pin (1), bypass mux input (1)
capture  case analysis, ``test_mode`` = 1      hre_chip_capture.sdc:14      (0)            muxes pass the group clocks
capture  ``round_phase_q`` to ``valve[12]``,   ports_test.tcl:34, 36        1 + 1          as in shift
         multicycle 2, hold 1
capture  from ``rst_n``, max delay 10 ns and   ports_test.tcl:41, 43        2,322 + 2,322  as in shift
         hold cut
capture  ``applied_q`` through                 shift_hold.tcl:14, 16        1,254 + 1,254  as in shift
         ``u_hold_cell``, multicycle 4 and
         hold 3 from the launching edge
capture  from ``scan_en``, max delay 10 ns     hre_chip_capture.sdc:25, 27  3 + 3          scan enable synchronizer on ``clk`` (1), pad pin (1),
         and hold cut                                                                      antenna diode (1)
=======  ====================================  ===========================  =============  ====================================================

The audit counts no endpoints for a case analysis, so a figure in parentheses
gives the register data pins that it holds constant, which are the pins missing
from the audit's list of live data pins. Each path exception but one runs
between two asynchronous clocks or starts or ends at a port. The multicycle of
the hold gates starts at ``applied_q`` on ``clk`` and ends on the test clocks,
which are generated from ``clk`` with the shift or capture edges. It is not
proved by the timing audit; its proof is the assertion named above, which
holds in every simulation of the RTL, and ``make hold-assert-test`` shows it
failing on a clock root that applies the enable inside a round. The same
constraint in the flow SDC covers the functional copies of ``clk`` at the
group gates, where ``test_mode`` is free.

The 14,751 excepted endpoints of run ``hre_chip-func`` are the sum of the
counts above over the path exceptions (428 in func, 7,163 in shift and 7,160
in capture), in which a bound and its hold cut count the same endpoints
twice. Release 1.2 had 9,639; the 24 spare flops add 24 reset bypass
endpoints a mode, and the hold gates 1,254 endpoints twice in each test mode.
The data pins held by case analysis are neither in that figure nor among the
39,879 timed endpoints.

11. Scan and test
=================

11.1 Chains and groups
----------------------

Every flop is replaced by a scan flop after the floorplan, except the flops of
``hre_clock_root`` (instances under ``u_core/u_clock_root``), which are clocked
ahead of the gates and left out by an explicit list. Twelve chains are stitched
in placement order after the first global placement. Chain i runs from the
``cam_data[i]`` pad on the west to the ``valve[i]`` pad on the east, whose
output passes a scan output mux (``u_scan_mux_<i>``) that selects the chain
tail in test mode. Chains 3g to 3g+2 belong to group g. Each group holds a
quarter of the scan flops, and every chain is within 1% of the mean length.

Groups are fixed in the RTL by the group clock that each register takes, so the
RTL describes the real test clocking and equivalence needs only ``scan_en``
held at 0. The assignment is set through the ``GROUP_<BANK>`` parameters of the
units, the clocks that ``hre_core`` gives the memory wrappers and the
VALVE_MASK bits, and the spare flops take the group of their cluster (section
13.4). Camera flops count in group 0 and SPI flops in group 3, the groups whose
clocks they take in test. Each group must hold a quarter of the scan flops, so
that its three chains lie within 1% of the mean chain length, and since
release 2.0 it must also switch about a quarter of a shift round's
capacitance. Any RTL change that moves flops must be followed by a new count
(``make scan-groups``) and a new split of the shift slots (``make
activity-split``), because the chain tolerance is only about three flops.

The groups of release 2.0 are listed below with their scan flops in each
release and the capacitance that the scan shift simulation switches in their
slot (run ``r12-activity`` for release 1.2, run record 23 for release 2.0).

=====  ==================================================================  =====  =====  =====  =====  =========  =========
Group  Registers of release 2.0                                            1.0    1.1    1.2    2.0    1.2 (pF)   2.0 (pF)
=====  ==================================================================  =====  =====  =====  =====  =========  =========
0      receiver (both sides), correction, u_ct0, u_ct1, u_weights, u_ot0,  915    921    923    929    69.17      46.05
       u_timeline, projection control, lane 0, VALVE_MASK bits 0 to 5,
       correction spares
1      object merge, class 0 MAC, VALVE_MASK bits 6 to 13, scorer spares   913    921    921    927    45.82      45.34
2      lanes 1 and 2, class 1 to 3 MACs, u_ot1, u_runs, valve scheduler,   919    921    921    927    48.71      49.39
       encoder, VALVE_MASK bits 14 and 15, valve path spares
3      lane 3, class 4 MAC, scorer pair multiplier and sequencer,          922    922    928    934    102.10     49.07
       u_coeffs, registers, SPI, BIST, register spares
=====  ==================================================================  =====  =====  =====  =====  =========  =========

The 1.0 counts are those of the synthesis of that assignment (3,669 scan
flops). Release 1.1 added the 16 VALVE_MASK flops, split 6, 8 and 2 over
groups 0 to 2, and release 1.2 the two correction flops ``running`` and
``word0_stale`` to group 0 and the six scorer flops ``last_extra`` and
``quiet_ends`` to group 3 (3,693 scan flops). In release 1.2 lane 1 was in
group 0 and ``u_ot0`` and ``u_timeline`` in group 2. Release 2.0 moves them
126 flops each way and adds six spare flops to each group (3,717 scan flops,
mean chain 309.75, tolerance 306.65 to 312.85); its chains hold 309 to 312
flops.

11.2 Shift and capture sequencing
---------------------------------

A round is four ``clk`` cycles, slots 0 to 3 of the slot counter. In shift,
group g's clock rises only at the ``clk`` edge that starts slot g, so each
group shifts at 25 MHz and the groups' edges are 10 ns apart. In capture every
group rises at the edge that starts slot 0. In test mode ``valve[12]`` carries
the round phase, a register of the clock root that is 1 during slots 0 and 1
of every round. It changes only every second ``clk`` cycle, which an assertion
in the clock root checks, so its output path is timed over two cycles.

``scan_en`` is an asynchronous port. It passes a two-flop synchronizer on
``clk``, and the applied enable ``scan_enable`` (driving every SE pin and the
gate enables) changes only at a round boundary. During slot 2 of every round
the clock root compares the synchronized value, which is ``scan_en`` as sampled
at the ``clk`` edge that started slot 1, with the applied one. If they differ,
the applied enable takes the new value at the start of the next round and that
round is idle, with no group pulse. The first pulse in the new mode comes one
full round (40 ns) later, so the SE net settles and every capture path has at
least 40 ns after the last shift edge (50 ns for group 3).

The tester changes ``scan_en`` only in slot 2 or slot 3, the two cycles before
``valve[12]`` rises, which keeps every change at least 10 ns away from the
sampling edge. The counts then follow exactly, as listed below for ``scan_en``
falling in round R and rising in round R+2.

=========  ===========  =======================================================
Round      Applied      Group pulses
=========  ===========  =======================================================
R          1            groups 0 to 3 shift (``scan_en`` falls in slot 2 or 3)
R+1        1            groups 0 to 3 shift
R+2        0            none, idle round (``scan_en`` rises in slot 2 or 3)
R+3        0            all groups capture at slot 0
R+4        1            none, idle round
R+5        1            groups 0 to 3 shift
=========  ===========  =======================================================

Each further round with the applied enable at 0 gives one more capture pulse.
During shift and capture ``rst_n`` is held high, because in test mode it
reaches the flops directly.

``rst_n`` sets the applied enable to 1 and the round phase to 1, and clears the
synchronizer. The round in which ``rst_n`` rises is round 0. It is idle, and the
release falls in its slot 0, so the first ``clk`` edge after the release starts
slot 1. The first compare, in slot 2 of round 0, takes ``scan_en`` as sampled at
that edge, so the tester sets ``scan_en`` before the release. The first pulses
then come as listed below.

=========  ========  ======================================================
scan_en    Round 1   First group pulse after the release
=========  ========  ======================================================
1          shift     group 0 at the 4th ``clk`` edge, group 3 at the 7th
0          idle      every group at the 8th ``clk`` edge, in round 2
=========  ========  ======================================================

In capture out of reset the first group-3 pulse is therefore the edge at which
``valve[12]`` rises for the second time after the release, and every further
capture round gives one more.

A ``scan_en`` pulse that is sampled high at the slot-1 edge of one round R only
(raised in slot 2 or 3 of round R-1 and lowered in slot 2 or 3 of round R)
gives two idle rounds, R+1 and R+2, and no shift pulse. The applied enable is 1
during round R+1 alone, so no flop is clocked while it is applied, the capture
state is kept, and the next capture pulse comes in round R+3.

The registers can be read over SPI in capture, because the SPI slave and the
register block both take ``clk_g[3]`` in test mode. Such a frame is counted in
group-3 pulses from the release of ``rst_n``, with one frame per reset, as
given in the interface specification, section 2.4.

11.3 Macros in test
-------------------

The macro enables ``A_MEN`` and ``A_BIST_MEN`` are forced to 0 while
``scan_enable`` is 1, so shift never accesses a macro. ``A_BIST_EN`` is the
collar's enable register gated by ``test_mode`` after the register, so a scan
load of that register never switches a macro to its test port. Camera and SPI
clocks are unused in test mode and are held low by the tester.

11.4 Hold of the functional logic in shift
------------------------------------------

In shift the chains load random bits into every flop once a round, and the
logic behind the flops switches with them although nothing uses its result:
the macros are disabled and no capture edge comes. The heaviest of that logic
is held still. An AND gate after each flop of the banks listed below passes
the flop's value to its functional fanout only while ``shift_hold_n`` is 1.
``shift_hold_n`` is the NAND of the applied enable and ``test_mode``
(``u_core/u_clock_root/u_hold_cell``), so it is 0 exactly while the applied
enable holds the chip in shift, and 1 in functional mode, in capture rounds
and under the equivalence constants. The gates are kit cells in
``rtl/shift_hold.sv``, so each stands after its flop in the layout and never
in the scan path, which runs from the flop's output pin to the next scan
input.

The held banks are listed below.

==================  =========================================================  ======
Unit                Banks                                                      Gates
==================  =========================================================  ======
class scorer        ``value``, ``u_coeffs`` read register (bits 0 to 59) and    83
                    the MAC enables ``value_valid``, ``product_valid``,
                    ``product_first``, into the five class MACs
class scorer        ``operand_a``, ``operand_b``, into the pair multiplier      32
projection          ``multiply_sample``, ``u_weights`` read register and the    82
                    six lane enables, into the four lanes
correction          ``dark_value``, ``dark_gain``, into the gain multiply       28
register block      table write bus ``{data_hi_q, word_lo_q}``                  64
memory BIST         address bus ``bus_addr_q``                                  10
==================  =========================================================  ======

The banks were chosen from the split of each shift slot's switched
capacitance by launching bank on the layout of release 1.2 (run record 21),
and every path that they launch had setup slack there, at least +1.254 ns.
The slack of each before and after is given in section 18.2.

The hold is set when the applied enable rises and released when it falls.
Both happen at the ``clk`` edge that opens slot 0 of the idle round on each
side of a capture: the release in the idle round before the capture round,
and the set in the idle round after it. In that cycle every held cone
switches at once, from 0 to the flops' values or back, with no group pulse.
The paths from ``applied_q`` through ``u_hold_cell`` are therefore given one
round: the first group edge after a change of the applied enable comes one
round later, which the clock root's assertion ``applied_at_idle_round``
checks in every simulation of the RTL (section 10.4).

12. Memory BIST
===============

``mbist_sequencer`` runs March C- with solid backgrounds over addresses 0 to
1023: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), down(r0). The
eight collars run in parallel at 100 MHz, and each acts only on addresses below
its macro's depth. A start is accepted only when RX_ENABLE is 0, the receiver
issues no line (a line being discarded does not count), no stage holds a valid
transfer, the merge FIFO and the reject queue are empty, no table write is
pending, and INIT_BUSY and BIST_BUSY are 0. Otherwise STATUS.BIST_REFUSED is
set and nothing starts.

While BIST runs, BIST_BUSY is 1 and the valves are held at 0. ``A_MEN`` and
``A_BIST_MEN`` are low for one cycle on each side of every change of
``A_BIST_EN``, as the macro datasheet asks. A run ends within 12,000 core
cycles with BIST.DONE, STATUS.BIST_DONE, and STATUS.BIST_FAIL if any collar saw
a mismatch. The end of a run resets the pipeline state as PIPE_RESET does (run
lists emptied, all object ids free, reject queue empty) and clears the timeline
(INIT_BUSY). Every table then holds zeros and must be loaded again. PIPE_RESET
set during a run does not stop it. The timeline clear starts once the run has
ended and PIPE_RESET is 0, and INIT_DONE comes once. The register view is given
in the interface specification, section 6.

13. Floorplan
=============

13.1 Sizes
----------

The die is square. Starting utilization counts the standard cells after scan
replacement, before the clock tree and repair, plus the macros, over the core
area, and is 53%. The plan sized the core from an estimate of the cell area.
The floorplan script sizes it from the synthesized netlist, counting each flop
at the area of its scan twin, so the measured values below replace the
estimates. They come from the floorplan of commit d7e0a72 (``make
floorplan``).

=================================  ===============  ==============  =========================================
Quantity                           Planned          Measured        Derivation
=================================  ===============  ==============  =========================================
cell area after scan replacement   0.62 mm2         0.483 mm2       synthesized cells, each of 3,669 flops
                                                                    taken at its scan twin's area
macro area                         1.031 mm2        1.031 mm2       the eight macros of section 2
core area                          3.115 mm2        2.856 mm2       (cells + macros) / 0.53
core side                          1,765 um         1,690 um        square root, snapped to rows
pad depth                          180 um           180 um          I/O pad cell height
core to die edge                   267.5 um         389.8 um        pad, bond pad, seal ring and core ring
die side                           2,300 um         2,470 um        core side + 2 x core to die edge
macro column width                 784.48 um        784.48 um       flush with the west and east core edges
centre gap                         196.04 um        121.12 um       core side - 2 x 784.48
halo                               40 um            40 um           on macro sides that face cells, round
                                                                    the pin-side corner
centre channel                     116.04 um        41.12 um        centre gap - 2 x 40
utilization at the floorplan       53%              53.0%           (0.483 + 1.031) / 2.856
=================================  ===============  ==============  =========================================

The narrow centre channel follows from holding 53% with a smaller cell area
than planned. It carries the clock root, the label stream between the bands
and routing, and placement and routing passed through it without overflow.

13.2 Macros and bands
---------------------

The macros stand in four rows of two columns. Every pin edge faces a logic
band. R0 puts a macro's pins on its south edge and MX on its north edge. Rows 2
and 3 stand back to back, so no halo lies between them. The placement below is
the one of the floorplan of commit d7e0a72, in die coordinates of the lower
left corner, in um.

==============  ===  ======  =========  =========  ==============
Instance        Row  Orient  x          y          Halo sides
==============  ===  ======  =========  =========  ==============
``u_ct0``       1    R0      389.76     1,742.54   south, east
``u_ct1``       1    R0      1,295.36   1,742.54   south, west
``u_weights``   2    MX      389.76     1,073.52   north, east
``u_coeffs``    2    MX      1,295.36   1,073.52   north, west
``u_ot0``       3    R0      389.76     947.18     south, east
``u_runs``      3    R0      1,295.36   1,001.60   south, west
``u_ot1``       4    MX      389.76     389.34     north, east
``u_timeline``  4    MX      1,843.04   389.34     north, west
==============  ===  ======  =========  =========  ==============

Band A lies between rows 1 and 2 and holds the arithmetic, with the camera
receiver at the west pads, correction between ``u_ct0`` and ``u_ct1``, the
projection lanes over ``u_weights``, the scorer over ``u_coeffs``, and the SPI
slave and registers in the middle of the band, below the centre channel that
leads to the north pads. Band A holds most of the cells and takes 71% of the
free height between the macro rows, so the boundary between rows 2 and 3 sits
below the core's centre line. The label stream crosses to band B through the
centre channel. Band B lies between rows 3 and 4 and holds object merge between
``u_ot0``, ``u_ot1`` and ``u_runs``, and the valve scheduler over and beside
``u_timeline`` next to the east pads. The clock root stands at the top of the
centre channel below the ``clk`` pad.

13.3 Pads
---------

The 59 pads are placed by side as listed below. Signal pads are 80 um wide, so
the east side, the fullest, uses 1,600 um of its 2,110 um row between the corner cells.

=======  ====================================================  ======  ======  =====
Side     Signal pads                                           Core    I/O     Pads
                                                               pairs   pairs
=======  ====================================================  ======  ======  =====
west     ``cam_clk``, ``cam_lval``, ``cam_data[11:0]``          1       1       18
east     ``valve[15:0]``                                        1       1       20
north    ``clk`` (centre), ``rst_n``, SPI (5), ``enc_a``,       2       1       15
         ``enc_b``
south    ``test_mode``, ``scan_en``                             1       1       6
=======  ====================================================  ======  ======  =====

13.4 Spare cells
----------------

The layout carries spare cells, so that a later change of function can be made
in the metal layers alone. They are sized from the ECOs of releases 1.1 and
1.2, which together added 24 flops and about 120 gates, and stand in four
clusters beside the units that those releases changed most. Each cluster is
centred on the centroid of its unit's standard cells after the first global
placement (``flow/spares.tcl``), and is legalized with the other cells. The
clusters are listed below, with their centres in die coordinates from the
placement log of the layout of commit 9ab442a.

==========  ========================  =====  ============================  ========  ========
Cluster     Unit                      Group  Cells                         Centre x  Centre y
                                                                           (um)      (um)
==========  ========================  =====  ============================  ========  ========
registers   ``u_core/u_registers``    3      6 flops, 30 gates, 10 ties    1,237.25  1,193.96
correction  ``u_core/u_correction``   0      6 flops, 30 gates, 10 ties    1,125.52  1,555.47
scorer      ``u_core/u_scorer``       1      6 flops, 30 gates, 10 ties    1,543.32  1,474.91
valves      ``u_core/u_scheduler``    2      6 flops, 30 gates, 10 ties    1,306.70    776.72
==========  ========================  =====  ============================  ========  ========

Every cluster holds the cells listed below. Every gate input and every flop
data input is tied to a tie-low cell, and each tie cell drives at most eight
pins. The gate outputs are left open. Gates and tie cells are kept from
repair. Instances are named ``spare_<cluster>_<kind>_<n>`` (for example
``spare_scorer_mux2_2``).

==================  ===================================  =====
Kind                Cells                                Count
==================  ===================================  =====
scan flop           ``sg13g2_sdfrbpq_1``                 6
NAND2               ``sg13g2_nand2_1``, ``_2``           3 + 1
NOR2                ``sg13g2_nor2_1``, ``_2``            3 + 1
AND2                ``sg13g2_and2_1``                    3
OR2                 ``sg13g2_or2_1``                     3
XOR2                ``sg13g2_xor2_1``                    2
inverter            ``sg13g2_inv_1``, ``_2``             3 + 1
2:1 mux             ``sg13g2_mux2_1``                    3
AOI21               ``sg13g2_a21oi_1``                   2
OAI21               ``sg13g2_o21ai_1``                   2
buffer              ``sg13g2_buf_1``, ``_2``             2 + 1
tie-low             ``sg13g2_tielo``                     9
tie-high            ``sg13g2_tiehi``                     1
==================  ===================================  =====

A spare flop takes the clock of its cluster's group at the group gate's
output, so the tree builder makes it a sink of that group's tree. Its scan
enable is the ``scan_enable`` net, its reset is tied high, and it is stitched
into a chain of its group like any other scan flop and counted in the chain
balance. Each group takes one cluster, six flops. The scorer cluster takes
group 1, where the class 0 MAC has its leaves, although most scorer flops are
in group 3, because two clusters in group 3 would put its chains outside 1%
of the mean.

Releases 2.1 and 2.2 take their changes from these spares (sections 19.2 and
20.2). Release 2.1 chose each spare by the access to its pins on the layout
of release 2.0, and release 2.2 takes the nearest free spare of each kind.
The table below gives the spares in use and left after release 2.2, for each
cluster and kind, counted from its final netlist. Release 2.2 adds 8 gates
in the registers cluster and 7 in the correction cluster to those of release
2.1.

==========  ==========  ==========  ==========  ==========
Kind        registers   correction  scorer      valves
            used, left  used, left  used, left  used, left
==========  ==========  ==========  ==========  ==========
scan flop   4, 2        0, 6        0, 6        0, 6
NAND2       4, 0        3, 1        0, 4        2, 2
NOR2        3, 1        4, 0        0, 4        0, 4
AND2        3, 0        1, 2        0, 3        0, 3
OR2         3, 0        1, 2        0, 3        1, 2
XOR2        0, 2        0, 2        0, 2        0, 2
inverter    2, 2        2, 2        0, 4        0, 4
2:1 mux     2, 1        2, 1        0, 3        0, 3
AOI21       0, 2        1, 1        0, 2        0, 2
OAI21       0, 2        0, 2        0, 2        1, 1
buffer      0, 3        0, 3        0, 3        0, 3
gates       17, 13      14, 16      0, 30       4, 26
==========  ==========  ==========  ==========  ==========

14. Power grid and IR budget
============================

The core grid has Metal1 rails, Metal5 straps over every macro crossing the
macros' Metal4 supply pins, and TopMetal1 and TopMetal2 straps over the whole
core, with a core ring on TopMetal1 and TopMetal2 tied to the supply pads.
Signals route on Metal1 to Metal5.

Static IR drop is limited to 2% of the supply per rail at 1.25 times peak
power. Static drop is linear in current, so the limit at the simulated power is
2% / 1.25 = 1.6%. The chip is one level, so the whole 1.6% applies to it. It is
checked in two cases, each with the activity of a testbench run on the final
netlist:

* the functional case, with the workload run (a full-rate mixed-material
  stream with valves firing every slot)
* the shift case, with the shift run, which drives random bits into all twelve
  chains while the four groups' edges are staggered by 10 ns

14.1 Power windows
------------------

The limit takes the simulated power as the peak power, so each case counts its
activity only over its busiest stretch. The testbench prints the start and end
of each window, and the sign-off power check counts the activity between them.
The windows are listed below.

==========  ========  ===============================================  =====================
Case        Run       Window                                           Length
==========  ========  ===============================================  =====================
functional  workload  ``busy_line_start_ns`` to ``busy_line_end_ns``,  81.94 us, one line
                      the period of line 5 of the stream               period (8,194 cycles)
shift       shift     ``shift_start_ns`` to ``shift_end_ns``, the      47.2 us, 1,180 rounds
                      whole rounds after the first 320 of the shift
==========  ========  ===============================================  =====================

The activity of each run is counted by ``make activity`` on the final netlist
in the simulator with the kit's cell models (seed 1), as toggles of every flop
output and of every net, sampled once a ``clk`` cycle. The figures of release
2.0 come from run ``r23-activity``, the ``make activity`` of ``make signoff``
in the record build of run record 23. Those of release 1.2 come from run
``r12-activity``, on the layout of the closing build of commit 17afadb (run
record 19) with the testbench of commit 7feaad3, which release 2.0 keeps.

In the workload run the table load is followed by nine lines of the stream,
then by a drain, eight encoder steps and four register reads. The toggles of
each stretch are listed below. In both releases line 5 has the most flop
toggles, and lines 2 to 6 are within 0.5% of it. The flop toggles agree
between the releases to 0.1%, since the change leaves the function alone.
Release 2.0 has 4% more net toggles in each line: the 299 hold gates switch
with the flops behind them in functional mode.

======================  ======  =========  =========  =========  =========
Stretch                 Cycles  Flops 1.2  Nets 1.2   Flops 2.0  Nets 2.0
                                per cycle  per cycle  per cycle  per cycle
======================  ======  =========  =========  =========  =========
load end to line 1         449        5.3       52.0        5.3       53.5
line 1                   8,194      261.7    3,804.4      261.7    3,986.4
line 2                   8,194      270.3    3,940.8      270.3    4,101.3
line 3                   8,194      271.2    3,962.8      271.2    4,111.9
line 4                   8,194      270.7    3,951.3      270.7    4,106.2
line 5                   8,194      271.5    3,958.4      271.5    4,114.5
line 6                   8,194      271.3    3,957.2      271.3    4,113.0
line 7                   8,194      267.5    3,892.4      267.5    4,063.0
line 8                   8,194      263.3    3,826.6      263.3    4,014.4
line 9                   8,194      257.8    3,740.1      257.8    3,946.9
after line 9             5,898        6.7       72.6        6.7       83.9
load end to run end     80,093      246.6    3,589.8      246.6    3,746.5
======================  ======  =========  =========  =========  =========

In the shift run a reset, a VALVE_MASK write and a register read in functional
mode come before 6,000 ``clk`` cycles of shift, and a reset, register reads and
the functional cases of release 1.2 come after it. The chains hold their reset
values until the random bits have passed the longest chain, so the flop
toggles rise over the first rounds. The window therefore starts at round 320
of the shift and ends at the last whole round. The toggles of each stretch
are listed below. In the window release 2.0 switches 35% fewer nets a cycle:
the hold gates keep the multipliers and the table bus still.

=======================  ===================  =========  =========  =========  =========
Stretch                  Time (us)            Flops 1.2  Nets 1.2   Flops 2.0  Nets 2.0
=======================  ===================  =========  =========  =========  =========
reset and read           0 to 19.53                 6.5       60.7        6.5       63.0
chain fill               19.53 to 32.48           250.7    1,678.1      251.3    1,241.9
window                   32.48 to 79.68           471.9    3,607.7      474.9    2,333.7
after the shift          79.68 to 1,606.96         19.0      246.4       19.0      247.6
whole run                0 to 1,606.96             34.0      354.4       34.1      314.7
=======================  ===================  =========  =========  =========  =========

The window of release 2.0 has 0.6% more flop toggles a cycle than that of
release 1.2. It holds 24 more scan flops (3,717 against 3,693), the spare
flops, and the random fill differs with the longer chains.

The power of each window at the typical corner is compared below. The two
windows of the sign-off cases come from the whole runs ``hre_chip-func`` and
``hre_chip-shift`` of the record build of run record 23 and ``hre_chip_r12-func``
and ``hre_chip_r12-shift`` of release 1.2 (run record 19). The core column is
the total less the pads, whose own current the drop leaves out. The longer
stretches of release 1.2 (load end to run end, the whole shift run and the
reset and read before it: 37.85, 29.08 and 24.21 mW, run record 20) were not
measured again on release 2.0.

======================================  =======  ========  ========  ========  ========  ========  ========
Window                                  Release  Power     Pads      Core      Clock     Drop VDD  Drop VSS
======================================  =======  ========  ========  ========  ========  ========  ========
workload, line 5                        1.2      39.62 mW  0.04 mW   39.58 mW  6.43 mW   0.848 mV  1.64 mV
workload, line 5                        2.0      40.42 mW  0.04 mW   40.38 mW  6.83 mW   0.898 mV  1.76 mV
shift, rounds after the first 320       1.2      35.02 mW  17.98 mW  17.04 mW  1.83 mW   0.421 mV  0.730 mV
shift, rounds after the first 320       2.0      32.54 mW  18.06 mW  14.48 mW  1.90 mW   0.344 mV  0.61 mV
======================================  =======  ========  ========  ========  ========  ========  ========

The functional window draws 0.80 mW more than in release 1.2, from the hold
gates' own switching. The shift window's core power falls by 2.56 mW, from 17.04 to 14.48 mW, since the
held cones no longer switch.

14.2 IR results
---------------

The power and worst static drop of each case at the typical corner are listed
below, from the whole sign-off runs of release 2.0 (run record 23) and of
release 1.2 (commit 17afadb, run record 19). The activity of each case comes
from its testbench run on the final netlist. The limit is 1.6% of 1.2 V, or
19.2 mV.

==========  ==================  ========  ============  ====  =================  ================================
Case        Run                 Power     Window        Rail  Worst drop         Worst at (um)
==========  ==================  ========  ============  ====  =================  ================================
functional  hre_chip-func       40.42 mW  line 5        VDD   0.898 mV (0.075%)  clkbuf_0_u_core__1439_ (1,004.40, 1,331.07)
functional  hre_chip-func                               VSS   1.76 mV (0.146%)   clkbuf_4_6__f_u_core__1439_ (1,008.72, 1,235.67)
shift       hre_chip-shift      32.54 mW  1,180 rounds  VDD   0.344 mV (0.029%)  clkbuf_0_u_core__1440_ (1,287.12, 1,065.45)
shift       hre_chip-shift                              VSS   0.61 mV (0.051%)   clkbuf_0_u_core__1440_ (1,287.12, 1,062.57)
functional  hre_chip_r12-func   39.62 mW  line 5        VDD   0.848 mV (0.071%)  fanout9622 (911.97, 1,428.67)
functional  hre_chip_r12-func                           VSS   1.64 mV (0.137%)   clkbuf_0_u_core__1495_
                                                                                 (1,182.48, 1,069.35)
shift       hre_chip_r12-shift  35.02 mW  1,180 rounds  VDD   0.421 mV (0.035%)  clkbuf_leaf_5__036_ (1,398.79,
                                                                                 952.28)
shift       hre_chip_r12-shift                          VSS   0.730 mV (0.061%)  clkbuf_leaf_9__036_ (1,381.32,
                                                                                 941.60)
==========  ==================  ========  ============  ====  =================  ================================

Static drop averages the shift current over the window, so the stagger of the
group clocks does not show in it. The scan shift simulation therefore counts
the flop output toggles in each 10 ns slot of a round. The figures below come
from the scan shift simulations of runs ``r23-activity`` and ``r12-activity``,
seed 1, on the final netlists with the flop loads given as ``+loads``. Shift
slots give the mean of the rounds of the first load in which every chain
holds random bits (326 rounds in release 2.0, 324 in release 1.2), and the
slot in the worst round of the whole simulation. Switched capacitance weighs
each toggle with the load on the flop output, the wire capacitance that the
extraction of the release gave at the typical corner plus the input pin
capacitance of the typical Liberty. The 13 clock root flops outside the
chains are counted too.

==================  =======  ===========  ===========  ===========  ===========  ===========  ===========
Slot                Group    Flops        Toggles      Toggles      Worst round  Switched     Switched
                    clocked  1.2 / 2.0    1.2 (mean)   2.0 (mean)   1.2 / 2.0    1.2 (mean)   2.0 (mean)
==================  =======  ===========  ===========  ===========  ===========  ===========  ===========
shift, slot 0       0        923 / 929    465.7        468.4        480 / 481    16.02 pF     16.64 pF
shift, slot 1       1        921 / 927    461.9        465.3        475 / 479    12.65 pF     12.40 pF
shift, slot 2       2        921 / 927    465.6        479.7        479 / 491    13.26 pF     14.03 pF
shift, slot 3       3        928 / 934    455.4        466.6        462 / 478    17.94 pF     15.56 pF
shift, round        all      3,693 /      1,848.5      1,879.9      1,896 /      59.87 pF     58.62 pF
                             3,717                                  1,929
capture, slot 0     all      3,693 /      622          661          622 / 661    17.39 pF     17.91 pF
                             3,717
==================  =======  ===========  ===========  ===========  ===========  ===========  ===========

Each shift slot of release 2.0 takes 24.7% to 25.5% of the flop toggles (24.6%
to 25.2% in release 1.2), as the stagger intends. A capture with a random load
clocks every group in slot 0.

The logic behind the flops is counted as well: the same simulations dump every
net inside the pads, and each toggle is weighed with the net's wire and input
pin capacitance as above, clock nets and every memory input bit included. The
split over the slots is listed below.

===============================  ========  ========  ========  =========  =========  =========
Rounds                           Slot 0    Slot 1    Slot 2    Slot 3     Round      Busiest /
                                                                                     mean slot
===============================  ========  ========  ========  =========  =========  =========
1.2, scan shift, fill (324)      69.17 pF  45.82 pF  48.71 pF  102.10 pF  265.81 pF  1.54
2.0, scan shift, fill (326)      46.05 pF  45.34 pF  49.39 pF  49.07 pF   189.84 pF  1.04
1.2, scan shift, capture (2)     125.77    1.07 pF   1.28 pF   1.24 pF    129.35 pF  3.89
                                 pF
2.0, scan shift, capture (2)     141.71    0.93 pF   1.15 pF   1.03 pF    144.81 pF  3.91
                                 pF
1.2, shift run, window (1180)    71.00 pF  46.69 pF  50.22 pF  106.44 pF  274.34 pF  1.55
2.0, shift run, window (1180)    47.72 pF  46.83 pF  50.14 pF  50.82 pF   195.51 pF  1.04
===============================  ========  ========  ========  =========  =========  =========

In release 2.0 the busiest shift slot switches 1.04 times the mean slot,
against 1.54 in release 1.2, and a round switches 29% less. The split by
unit and bank of both releases is given by ``make activity-split`` (run
records 21 and 22).

Every ``clk`` cycle of the scan shift simulation is also counted by the kind
of its round, from the group clock pulses and the applied enable in the dump,
as listed below for release 2.0. The hold is released in slot 0 of the idle
round before each capture and set again in slot 0 of the idle round after
it, and those cycles switch every held cone at once.

=========================  ======  ========  ========  ==========
Cycles                     Count   Mean      Largest   Largest at
                                   (pF)      (pF)      (ns)
=========================  ======  ========  ========  ==========
shift, fill rounds         1,304   47.46     56.99     16,285
shift, other rounds        5,147   42.05     55.02     43,285
idle                       12      1.38      2.51      52,165
idle, hold release         2       108.40    108.40    26,335
idle, hold set             2       87.18     87.18     26,415
capture                    8       36.20     141.71    26,375
=========================  ======  ========  ========  ==========

The largest cycle of a shift or idle round is the hold release, 108.40 pF,
0.76 times the capture cycle of the same simulation (141.71 pF). In release
1.2 the largest was a shift cycle of slot 3, 115.49 pF against a capture cycle
of 125.77 pF, and its release and set cycles switched only the scan enable
tree (31.9 pF). The capture cycle of release 2.0 is larger because the random
load differs and the hold gates switch with the cones they feed. The 53
cycles before the first shift round and the last cycle, which the testbench
cuts 2.5 ns after its edge, are not judged.

The power and drop of each shift slot of one round (round 590 of the shift
window, 10 ns from 2.5 ns before the slot's ``clk`` edge) at the typical
corner are listed below, from partial sign-off runs of the power and drop
checks (``make slot-power``: runs ``r12_slot0`` to ``r12_slot3`` on release
1.2, run record 21, and ``slot0`` to ``slot3`` on release 2.0, run record 23).
The core power is the total less the pads, whose chain and round phase
outputs into 10 pF differ from round to round.

====  =========  =========  =========  =========  ============  ============
Slot  Core 1.2   Core 2.0   Comb. 1.2  Comb. 2.0  Drop VSS 1.2  Drop VSS 2.0
====  =========  =========  =========  =========  ============  ============
0     17.34 mW   14.97 mW   4.37 mW    1.78 mW    0.875 mV      0.783 mV
1     12.94 mW   13.36 mW   2.27 mW    2.49 mW    0.879 mV      0.845 mV
2     15.99 mW   15.84 mW   3.05 mW    2.85 mW    0.845 mV      0.775 mV
3     22.17 mW   13.97 mW   8.01 mW    2.15 mW    1.220 mV      0.854 mV
====  =========  =========  =========  =========  ============  ============

In release 1.2 slot 3 drew 1.30 times the mean core power of the four slots;
in release 2.0 the busiest slot draws 1.09 times the mean.

The capture edge after the shift has a window of its own. The sign-off power
check takes its activity from a testbench run, and the capture cycle of the
scan shift simulation (141.71 pF) is not one, so the window is taken in the
testbench's shift run instead. That run takes ``test_mode`` and ``scan_en``
low together after its last shift round, and the ``clk`` edge at 79,690 ns
then loads every flop from the logic while the chains hold random bits:
1,170 flop toggles, against at most 519 in a cycle of the shift window (run
``r23-activity``). The window counts 10 ns from 2.5 ns before that edge in
the capture mode. Its power and drop at the typical corner are listed below
beside the slots of release 2.0, from partial sign-off runs of the power and
drop checks (``make slot-power``: runs ``slot0`` to ``slot3`` and
``capture``, run record 28).

=======  =========  =========  =========  =========  =========  ========  ========
Window   Power      Pads       Core       Macros     Comb.      Drop VDD  Drop VSS
=======  =========  =========  =========  =========  =========  ========  ========
slot 0   38.75 mW   23.78 mW   14.97 mW   2.56 mW    1.78 mW    0.602 mV  0.783 mV
slot 1   21.33 mW   7.97 mW    13.36 mW   0.93 mW    2.49 mW    0.611 mV  0.845 mV
slot 2   31.75 mW   15.91 mW   15.84 mW   2.38 mW    2.85 mW    0.494 mV  0.775 mV
slot 3   37.74 mW   23.77 mW   13.97 mW   1.13 mW    2.15 mW    0.577 mV  0.854 mV
capture  126.01 mW  63.29 mW   62.73 mW   13.69 mW   17.42 mW   1.41 mV   2.49 mV
=======  =========  =========  =========  =========  =========  ========  ========

The capture edge draws 4.32 times the mean core power of the four slots
(14.53 mW) and 3.96 times the busiest. The macros take 13.69 mW of it, since
``scan_enable`` no longer holds their enables at 0 (section 11.3). Its worst
drop is 1.41 mV (0.118%) on VDD and 2.49 mV (0.207%) on VSS, 2.3 and 2.9
times the worst slot and above the functional case, but far under the limit
of 19.2 mV. The pads draw 63.29 mW as ``spi_irq`` and six valve outputs
change into their 10 pF, and the drop leaves that current out. Because
``test_mode`` is already 0 at this edge, the window is a stand-in for the
capture cycle of the scan shift simulation, which has no power run of its
own. On release 2.1 (``make slot-power`` with its configuration, run
``r21_slots``, on the layout of commit bb0b067) the slots draw 14.97,
13.36, 15.86 and 14.01 mW of core power and the capture window 62.89 mW,
with a worst drop of 0.856 mV on VSS in slot 3 and 2.50 mV in the capture
window, within 0.2 mW and 0.01 mV of release 2.0. The busiest slot draws
1.09 times the mean.

15. Verification plan
=====================

The specification and a Python reference model come first. The self-checking
top-level testbench ``hre_tb`` is written from this specification and the
interface specification, reads vectors that the model writes, and runs in
Verilator. Every run stays under 200,000 core cycles, and all runs together
under 30 seconds. The runs are listed below.

=============  ==========================================================================
Run            Checks
=============  ==========================================================================
workload       full-rate mixed-material stream at one camera cycle of blanking, recipe
               loaded in full with distinct words, valves every slot. Labels, rejects and
               valves are checked against the model, and the line rate and largest latency
               are printed. Its busiest line period is the functional power case.
shift          test mode on the RTL, with group pulse order, idle rounds, round phase on
               ``valve[12]``, macro enables off in shift, ``valve[15:13]`` at 0, and
               random bits on all chain inputs. Its shift rounds after the chain fill
               are the shift power case.
spi            write and read frames, back-to-back frames at 10 MHz, minimum lead and
               lag, short frames, unmapped addresses, a W1C write in the same cycle as
               its event, a frame during and just after reset
resets         each reset alone in mid-traffic and all together at minimum length, from
               a random start state, in each cycle of a crossing, and an access in the
               first cycle after each reset ends
bist           start refused in mid-line, pass on all eight macros, valves quiet, tables
               zero and timeline cleared afterwards, interrupt
correction     addressing with distinct entries, clamp and saturation, defects in a row,
               table writes during a line
recipe         recipe change between lines, weight and coefficient writes while
               streaming, refused posts
objects        joins, merges, votes, run and object overflow, long objects, late and
               dropped rejects
encoder        steps both ways, errors, pitch, slot wrap
valve_phase    load edges against ``rst_n`` release, two-cycle timing, valves at 0
               during INIT_BUSY, BIST and while disabled
scenes         projections over the full signed range, scores at and next to the threshold
               and in near-ties, 64 live object ids with every freed id reused, camera
               stalls inside a line, mixed-class objects decided by their vote majority
capture        a register read over SPI in capture mode with a one-round ``scan_en``
               pulse inside the frame (section 11.2)
=============  ==========================================================================

The project's own scripts cover what the sign-off command does not measure, as
listed below.

==================================  =============================================================
Check                               Measures
==================================  =============================================================
floorplan and scan check (CI)       utilization before repair, halos and overlaps, macro rows and
                                    orientation, pin sides, routing layers, chain count and
                                    lengths, flops per group, no clock-root flop in a chain
scan shift simulation               every chain through shift, capture and shift again, group
                                    pulse counts, idle rounds and round phase, flop toggles by slot,
                                    and from release 2.1 every hold gate of the netlist at 0 in each
                                    cycle with the applied scan enable at 1 (fails when none is found
                                    or the counts differ)
reset simulation (four states)      no control output unknown after reset; from release 2.1 also
                                    CONTROL, IRQ_ENABLE and INIT_DONE read, and spi_irq raised and
                                    cleared through IRQ_ENABLE[14]
object merge read flags (proof)     no object table read in flight where the BIST start is
                                    accepted or the merge's clear acts, in functional mode, by
                                    k-induction and PDR
hold buffer area                    under 8% of cell area across all modes
group tree skew                     each group's tree at the fast corner
latency                             the measured count against 77 cycles
shift switching (section 18.3)      slot balance, switched capacitance of a round, the largest
                                    shift or idle cycle against the capture cycle, and the flop
                                    toggle share of each slot, from the activity figures
==================================  =============================================================

In shift at the fast corner, the skew of each group's tree over all of its
registers must not exceed 100 ps.

Sign-off runs the sign-off command on the top level in the func, shift and
capture modes at the slow and fast corners with extracted parasitics and 5%
OCV. It covers the testbench on RTL and netlists, coverage and mutants, equivalence,
clock-domain crossings, setup and hold, port budgets, slew, capacitance and
fanout, placement, routing, antennas, the power grid and static IR drop in
both cases, DRC and LVS. Capture timing checks every capture path at the
40 ns capture period. The final netlist runs the bist run in gate
simulation.

15.1 RTL freeze
---------------

The RTL was frozen at commit 754deb9, once the testbench, coverage and the
mutant bars passed and the first routed layout had been timed. A later RTL
change needs a reason from a sign-off report, a review finding or a failing
test, and is recorded in ``runs/``.

16. Release 1.1
===============

16.1 Change
-----------

Release 1.1 adds the VALVE_MASK register at address 0x11 and reads ID
0x48524532 (interface specification, sections 3 and 8). The mask lets a sorter
run on with a stuck or leaking valve taken out of service, without a change of
the reject settings. In the RTL the 16 mask flops belong to ``hre_registers``
and take the group clocks of section 11.1, and ``valve_scheduler`` gates the
valve register's input with them. The RTL, testbenches, model and scripts of
release 1.0 are unchanged. The change is a patch that is applied to a copy of
them, with its own test cases generated in that copy.

16.2 ECO on the routed database
-------------------------------

Release 1.1 is made by a script on the routed database of release 1.0, the
database that its GDS is written from. The fill cells are taken out, every
cell of release 1.0 is locked, and the new cells are placed in free sites next
to the logic that they serve. The address decode stands at the address
register, each read-back gate at its bit of the read holding register, and
each valve gate at its bit of the valve register. Repair may add, size and move
only new cells and may buffer only new nets and nets whose pins the edit
changed. Those nets are routed again incrementally, in one round for the new
logic and a second round for setup and hold of the new paths on extracted
wires. Fill, antenna check and GDS follow as in release 1.0. Release 1.0 has
no spare cells, so the change is one of the base layers.

Each mask flop is placed as follows. Of the flops of its group's tree, the
one nearest the way from the host data register ``access_data_q`` to the
valve register sets the place. The flop takes the nearest leaf of its group's
tree that drives fewer than eight sinks and has taken fewer than two new ones,
and stands beside that leaf's nearest sink, so that the leaf's delay and the
group's skew move little. Where no such leaf lies within 200 um, a new leaf
buffer with the master of the nearest leaf is hung on the net that feeds that
leaf. The flop joins the nearest link between two flops of its group's tree
in a chain of its group that holds at most one flop more than the group's
shortest chain. No link after a synchronizer's first stage or ahead of a
lockup latch is used. Reset and scan enable come from the nearest nets of the
core reset and of the scan enable tree, and repair splits a net that the new
pin takes over the fanout limit of 8.

The identity is folded into the read multiplexer's logic. The edit keeps the
gates of release 1.0 and changes the read holding register's inputs: bit 0
drops its address-0 term and bit 1 takes it. No cell of release 1.0 is
removed, and the gates that form the old bit-0 term remain in place, with
their result masked at address 0.

16.3 Cell estimate
------------------

The estimate below was counted from the 1.0 netlist before the ECO ran, and the
script counts the cells of its edit again on the 1.0 database. It sets the
goal of at most 1.5 times the estimate for the cells that the ECO adds.

=========================================  =====  =======================================================
Cells                                      Count  Use
=========================================  =====  =======================================================
mask flops (``sg13g2_sdfrbpq_1``)          16     store the complement, as synthesis does for a bit that
                                                  resets to 1
next-state gates (``sg13g2_a22oi_1``)      16     write data or hold
mask inverters                             16     the stored complement back to the mask
valve gates (``sg13g2_and2_1``)            16     slot word AND mask ahead of the valve register
read-back, bits 2 to 15                    14     mask at address 0x11 into the read holding register
read-back and identity, bits 0 and 1       4      bit 0 drops and bit 1 takes the address-0 term
address decode and strobes                 10     0x11 and 0, write and its inverse, two read strobes
new clock leaf buffers                     2      where the leaves nearby are full
buffers on long nets                       34     one for each net that crosses from the register file
                                                  towards the valve register
total                                      128    goal: at most 192 cells added
=========================================  =====  =======================================================

16.4 Tests of the change
------------------------

The testbench of release 1.1 keeps every check of release 1.0 within its
twelve runs and adds the checks below. Its cases are generated again in the
patched copy, and the model masks the valve word and reads the new identity.
Throughout every run, a masked valve must stay 0 outside test mode, with the
old and the new mask both allowed for 12 cycles after a write.

=============  ==========================================================================
Run            Added checks
=============  ==========================================================================
workload       VALVE_MASK = 0x5A5A written in line 5, after the power window, while
               valves fire in every slot: masked valves stay 0 and the others equal the
               model; read-back at the end
spi            reset values of 0x00 to 0x12, VALVE_MASK and ID read back, VALVE_MASK in
               the write and read-back patterns (bits 31:16 read 0), the unmapped check
               at 0x12
resets         the mask cleared before ``rst_n`` in mid-line and 0x0000FFFF as the first
               read after it; the mask kept across RX_RESET and PIPE_RESET and read back
               first after each; a write to 0x11 cut before its last edge changes
               nothing; a mask write as the first frame after ``rst_n`` at three release
               phases; 0x0000FFFF after all resets together
bist           the mask kept across BIST and read back first after it; four writes
               timed to be taken on a valve load edge or on the edge before one, on a
               slot word with every valve set, so that each bit rises and falls at both
               positions, with the old-or-new outcome of the interface specification,
               section 8
shift          the mask cleared before test mode: the round phase still shows on
               ``valve[12]``; 0x0000FFFF after ``rst_n``
capture        VALVE_MASK read in a second test-mode frame out of ``rst_n``
=============  ==========================================================================

The latency and four-state benches expect the identity 0x48524532, and the
four-state bench also reads VALVE_MASK after reset and expects exactly
0x0000FFFF, so that an unknown mask flop is seen. A fault in the sign-off
configuration removes the mask gate from the patched RTL, and the bench must
fail on it.

16.5 Sign-off of the ECO
------------------------

Release 1.1 has its own sign-off configuration with the same limits and both
power cases. Its design is the patched copy, so that bench, gate simulation,
coverage and mutants run on the changed design and equivalence proves the ECO
netlist equal to the synthesized patched RTL. A frozen table compares the ECO
layout with the routed layout of release 1.0: placement, pins, pin order,
outline, ports and the clock tree must be unchanged, apart from the mask flops
as new sinks and the new leaf buffers. No cell of release 1.0 may move. The own
checks of section 15 run on the patched RTL and testbenches or on the ECO
netlist and layout.

17. Release 1.2
===============

17.1 Change
-----------

Release 1.2 fills the correction table at the rate of the interface
specification, section 5.5, and reads ID 0x48524533. In releases 1.0 and 1.1
correction armed its word-0 read after every committed write, and while idle
that read took the next cycle ahead of the next fill word. An idle fill
therefore committed one word every two cycles and held WRITE_PENDING for
about 4,096 cycles, longer than a fill while lines stream. Release 1.2 reads
word 0 again only where the held word may be wrong (section 4.2), so that the
words of an idle fill commit in consecutive cycles.

Three faults of releases 1.0 and 1.1 are mended with it, two of the table
port and one of the scorer. A post to correction could
commit during PIPE_RESET in a cycle with a sample, because only the reset's
word-0 reads held it back, and the line after one stopped by RX_RESET was
corrected, for pixel 0, with the word of the stopped line that the pin
register still held. Correction now qualifies its write requests with a flop
that is 0 during its own reset and in the cycle after it, and closes its open
line while CONTROL.RX_RESET is 1. The testbench of release 1.2 also found that
a short line which ends within the scorer's latency (about 51 cycles) after
the previous line's end lost its end event, because the scorer kept one
waiting line end as a flag, so object merge closed objects one line late
(section 3 says that a short line ends normally). The scorer now counts
further waiting line ends in ``last_extra`` (4 bits) and sends them one a
cycle once its pipeline is empty. Line ends reach it at most once every 4
cycles, so at most 13 can wait. The runs that show the three faults on release
1.1 are named in the README.

The RTL, testbenches, model and scripts of releases 1.0 and 1.1 are
unchanged. The change is a second patch that is applied to a copy after the
valve mask patch, with its own test cases generated in that copy. In the RTL
it touches only ``correction``, its port list in ``hre_core`` (the new input
``rx_stop`` from CONTROL.RX_RESET), the line ends of ``class_scorer`` and the
identity in ``hre_pkg``.

17.2 ECO on the routed database
-------------------------------

Release 1.2 is made by a script on the routed database of release 1.1, under
the rules of section 16.2. Both ECO scripts read their common steps from one
file (opening the database, the record of the base release, the choice of
clock leaf, chain link, reset and scan enable for a new flop, legalization,
repair, incremental routing, fill and the final checks), and release 1.1 is
rebuilt from it with the same DEF, byte for byte.

The edit works on the nets of release 1.1, each found from the registers
around it:

* The two new flops of ``correction``, ``running`` and ``word0_stale``, are
  scan flops of group 0 beside ``prefetch_pending``, on its reset and on a
  group 0 leaf with room.
* ``running`` gates the posted word's valid where it enters the write request
  gate, so that the write, the macro enables and the commit to the register
  file all follow it.
* The gate of the pending word-0 read takes prefetch_pending or (word0_stale
  and no write request) in place of prefetch_pending.
* word0_stale is set by a commit to address 0 of ``u_ct0``, decoded from the
  macro's address pins and the write side's bit 10, and cleared by a read
  start.
* prefetch_pending keeps the gates of release 1.1 and takes a new next state:
  set by RX_RESET with a line open, else kept unless a read starts.
* The line end term of ``in_line`` takes RX_RESET as well.
* The four ``last_extra`` and two ``quiet_ends`` flops of the scorer are scan
  flops of the scorer's group near ``last_pending``. That flag keeps its gates
  and is held while an emission finds a count, and the counter steps up on a
  line end with the flag set and down on an emission with a count. The
  emission, the input of ``lb_last`` in release 1.1, reaches ``lb_last``
  only while ``quiet_ends`` is not 2, and ``quiet_ends`` counts the line ends
  sent since the last label.
* Bit 0 of the read holding register takes the address-0 term again.

No cell of release 1.1 is removed, moved or re-used. Every base cell is locked
during repair as well as during legalization, because repair otherwise moves
placed neighbours aside for its buffers (two cells moved by about 1 um in the
first run of the script).

17.3 Cell estimate
------------------

The estimate below was counted from the 1.1 netlist before the ECO ran, the
scorer's parts before each was added to the script. It sets the goal of
at most 1.5 times the estimate for the cells that the ECO adds.

=========================================  =====  =======================================================
Cells                                      Count  Use
=========================================  =====  =======================================================
new flops (``sg13g2_sdfrbpq_1``)           2      running and word0_stale
tie cell                                   1      D of running
write request                              2      valid AND running, request for the stale read
pending read                               2      stale read waiting for no write request
commit to word 0                           6      address bit 10 of the write side, zero decode, write
word0_stale next state                     2      set by the commit, cleared by a read start
prefetch_pending next state                3      set by a stopped line, kept without a read start
line end                                   1      rx_last or RX_RESET into in_line
identity                                   1      bit 0 takes the address-0 term
buffers of repair and clock                12     the RX_RESET net across the core, hold and fanout
scorer counter flops                       4      ``last_extra``
scorer counter logic                       15     count, flag held, up, down, step, toggles
scorer quiet count flops                   2      ``quiet_ends``
scorer quiet count logic                   7      not two, line end sent, two toggles, clear on a label
buffers of repair in the scorer            6      hold and fanout of the new nets
total                                      66     goal: at most 99 cells added
=========================================  =====  =======================================================

17.4 Tests of the change
------------------------

The testbench of release 1.2 keeps every check of release 1.1 within its
twelve runs. The model times every correction read and commit cycle by cycle
(sections 4.1 to 4.3), so that a fill or write posted in mid-line is checked
sample by sample, and a mid-line fill without a planned window stops the case
generator. Timed windows place a line's sample 0 and the take cycle of an SPI
write or read on exact core cycles, by giving the fourth camera edge and the
40th (or 8th) SPI edge the same phase to ``clk`` as planned. The bench fails
where a line or a frame misses its planned cycle.

The cycle budget of each run was worked out before the cases were written,
from the runs of release 1.1 and the 200,000-cycle limit. Each idle fill of
release 1.2 is about 2,450 cycles shorter, which pays for the additions to the
full runs, and the large case sets went to the runs with room. The runs and
their new cases are listed below.

===========  ===========  ===========  ===================================================================
Run          1.1 cycles   1.2 cycles   Added checks
===========  ===========  ===========  ===================================================================
workload     194,105      191,655      none
shift        9,987        160,696      16 fills whose word 0 commits at s - 9 to s + 8 (not s + 2, s + 6),
                                       words 1 and 2 just after, and three fills over two full-rate lines:
                                       every sample from the model, a second fill refused one cycle before
                                       the fill time (2,732 inside pixel 127, 2,733 across a line end) and
                                       accepted at 2,733 across the line end
spi          172,424      169,974      ID 0x48524533
resets       190,231      188,599      a line stopped by RX_RESET after pixel 63, with word 1,023 set to
                                       defects, and the next line's object at pixels 0 and 1; a post
                                       during PIPE_RESET with a line streaming, pending until the reset
                                       ends; the 20- and 30-edge cut frames as cut writes to THRESHOLD
bist         125,594      187,963      idle fill: a second FILL refused at P + 2,048 and accepted at
                                       P + 2,049; a post during PIPE_RESET without lines, pending for
                                       3,000 cycles and committed after the reset; a full line with 32
                                       runs, 24 one-sample lines at one edge of blanking and two full
                                       lines, nothing lost; a full line with 4 runs and 8 one-sample
                                       lines, whose objects close at the second line end
correction   187,568      185,118      none
recipe       182,965      180,515      none
objects      195,043      192,593      none
encoder      67,861       131,236      the idle fill time found by a binary search of a second FILL's
                                       offset (1,024 to 8,192), printed as a figure and equal to the
                                       model's 2,049
valve_phase  191,247      188,797      none
scenes       164,275      171,489      a one-sample line after a full line at one edge of blanking, whose
                                       end closes the full line's objects
capture      1,171        114,915      single writes to word 0 and word 2 committing at each cycle from
                                       s - 8 to s + 8 but s + 2 and s + 6 (30 cases), and four after a
                                       full-rate line (word 0 at s - 6, s - 3 and s - 1, word 2 at s + 5)
===========  ===========  ===========  ===================================================================

Each position case has pixel 0 inside the score window only with the entries
that section 4.3 gives, and the case generator stops where another outcome
(old or new per word, word 0 band by band) would give the same valves. The
latency and four-state benches expect the identity 0x48524533. A fault in the
sign-off configuration puts back the word-0 read after every write, and the
bench must fail on it.

The following are known weaknesses of these tests. The fills while lines
stream are seen through 8 probe pixels per fill (bands 0 to 5), since the
other samples are 0 and do not depend on the entry. The single-write cases use
word 2, and word 1 is covered by the fill cases only. The stop of the line by
RX_RESET follows pixel 63 by the order of the script, not on a planned cycle.
The post during PIPE_RESET rewrites a word with its own value, so the bench
sees WRITE_PENDING and TABLE_ADDR but not the data or the exact commit cycle.
The idle fill count is checked at one phase of ``clk`` to the SPI clock.

17.5 Sign-off of the ECO
------------------------

Release 1.2 has its own sign-off configuration with the same limits and both
power cases, on the copy with both patches. A frozen table compares the ECO
layout with the routed layout of release 1.1 (placement, pins, pin order,
outline, ports and clock tree), with the eight new flops as the only new
clock sinks and one new leaf buffer of group 3. No cell of release 1.1 may move. The own checks of section 15 run on
the RTL and testbenches of that copy or on the ECO netlist and layout.

18. Release 2.0
===============

18.1 Change
-----------

Release 2.0 has the function of release 1.2 and reads the same ID
(0x48524533). Its stagger of the shift clocks spreads the flop toggles of a
round evenly over the four slots, as before, and now spreads the switched
capacitance of the logic behind them as well, because the peak shift current
follows a slot's switched capacitance, not its flop count. In release 1.2 slot
3 switched 1.54 times the mean slot (run ``r12-activity``): group 3 held the
operands of six multipliers and the table write bus, and groups 1 and 2 none
(run record 21). Release 2.0 holds the heaviest cones at 0 in shift (section
11.4) and balances the groups by switched capacitance as well as flop count
(section 11.1). Group membership is set by the clocks in the RTL, so the
change is a new implementation from the RTL through the whole flow, with the
floorplan, pads, macro placement and power grid of release 1.0 and the die and
core of release 1.2. Spare cells go in for a later change in metal alone
(section 13.4).

The RTL, testbenches, model and test cases of release 1.2, with both of its
patches folded in, are the start of release 2.0, and the testbench and cases
of release 1.2 are its test base, unchanged.

The synthesized netlist of release 2.0 is proved equal to the RTL of release
1.2 (commit f8e9eea) with ``scan_en`` and ``test_mode`` at 0, in three parts
(``make equiv-1.2``, run record 24). Each release's clock root is proved on
its own from any power-up: once ``clk`` has been low, every group clock
equals ``clk``, and ``shift_hold_n`` is 1. Copies of both RTLs with every
group clock tied to ``clk`` and the hold input at 1 are proved equal after
the reset from any power-up of each. The first ``clk`` edge, which a group
gate may pass in one release and block in the other before its latch holds a
valid value, falls inside the reset. ``u_ot0``, ``u_timeline`` and lane 1
reach the same state by the second edge whether or not they took the first,
because while ``rst_n`` is low they are in reset, ``u_ot0`` is idle and
``u_timeline`` is written with 0 at word 0 on every edge. The proof therefore
needs ``rst_n`` low over the first two rising edges of ``clk``, which the
minimum reset of section 10.3 gives. How the parts combine is reasoned in the
run record and is not run by a tool. ``make equiv-1.2-test`` shows each part
refusing a faulty input. The single flat proof of run record 23
(``make equiv-1.2-flat``) was not run again and would still end undecided.

18.2 Implementation
-------------------

The hold gates (section 11.4) sit only on paths with slack. The worst setup
slack of the paths that each held bank launches, in functional mode at the
slow corner with extracted parasitics, is listed below on the layout of
release 1.2 (commit 7feaad3, run ``r12_slack``) and on that of release 2.0
(run ``hre_chip-func`` of run record 23), from ``make bank-slack``. The
report also lists the other candidate banks of ``flow/hold_banks.txt``.

==================================  =====  ===========  ===========
Held bank                           Flops  Release 1.2  Release 2.0
==================================  =====  ===========  ===========
``u_scorer/value``                  20     +1.254 ns    +1.455 ns
``u_scorer/operand_a``              16     +2.548 ns    +2.349 ns
``u_scorer/operand_b``              16     +2.403 ns    +2.314 ns
``u_scorer/value_valid``            1      +3.277 ns    +4.231 ns
``u_scorer/product_valid``          1      +3.314 ns    +4.884 ns
``u_scorer/product_first``          1      +1.329 ns    +1.960 ns
``u_coeffs/rdata_q``                64     +1.513 ns    +1.468 ns
``u_projection/multiply_sample``    12     +1.332 ns    +1.259 ns
``u_projection/stage_valid``        4      +1.609 ns    +2.208 ns
``u_weights/rdata_q``               64     +1.942 ns    +1.629 ns
``u_correction/dark_value``         12     +2.072 ns    +2.355 ns
``u_correction/dark_gain``          16     +2.269 ns    +2.477 ns
``u_registers/word_lo_q``           32     +6.887 ns    +7.192 ns
``u_registers/data_hi_q``           32     +5.098 ns    +6.252 ns
``u_mbist/bus_addr_q``              10     +6.016 ns    +5.882 ns
==================================  =====  ===========  ===========

The groups were chosen from the split of the shift slots by launching bank on
a layout with the hold gates and the groups of release 1.2 (run record 22),
which gave slot 2 the most, at 1.10 times the mean slot. Lane 1 moved from
group 0 to group 2, and the memory wrappers ``u_ot0`` and ``u_timeline``
from group 2 to group 0, 126 flops each way, so that no chain changed length.
The object merge was not split, since the balance was met without it. The
floorplan keeps the die and core of release 1.2 (section 13.1), and its
starting utilization is 53.3% as measured, with the hold gates and spare
cells.

18.3 Targets
------------

The targets of the change are judged on ``make activity`` of the final
netlist (scan shift simulation, seed 1, mean over the fill rounds, with the
testbench's shift window beside them) by ``scripts/check_activity_targets.py``
as part of ``make signoff``. The check fails on the figures of release 1.2
(``make activity-targets-test``). The targets and the figures of run
``r23-activity`` are listed below.

=================================================  ===================  ==============  =====================
Figure                                             Target               Release 1.2     Release 2.0
=================================================  ===================  ==============  =====================
busiest shift slot over the mean slot, all nets    at most 1.10         1.54            1.04 (window 1.04)
switched capacitance of a shift round              at most 265.8 pF     265.81 pF       189.84 pF (window
                                                                                        195.51 pF)
largest cycle of a shift or idle round, hold       at most the capture  115.49 pF,      108.40 pF (hold
release and set included                           cycle of the same    capture         release), capture
                                                   simulation           125.77 pF       141.71 pF
flop toggles of each shift slot, share of a round  24% to 26%           24.6% to 25.2%  24.7% to 25.5%
=================================================  ===================  ==============  =====================

Every other target of release 1.2 is kept, as listed in the README with the
runs that measure it.

18.4 Tests of the change
------------------------

The testbench and cases of release 1.2 are locked and unchanged, and the
bench, coverage and mutant checks pass on release 2.0. The function the host
sees is unchanged, so no bench case was added. The change is covered by the
following checks of the project:

* the assertion ``applied_at_idle_round`` of the clock root, in every
  simulation of the RTL, shown failing by ``make hold-assert-test``;
* the scan shift simulation of the final netlist, which shifts, captures and
  unloads all twelve chains through the hold gates and the spare flops;
* the four-state reset check of the final netlist, in which ``shift_hold_n``
  is 1 from reset;
* the shift switching targets above;
* equivalence of the synthesized netlist with the RTL of release 1.2, with
  ``scan_en`` and ``test_mode`` at 0, in three parts (``make equiv-1.2``, run
  record 24), each shown refusing a faulty input by ``make equiv-1.2-test``.

18.5 Sign-off
-------------

The sign-off of release 2.0 runs ``signoff/hre_chip.toml`` in both power
cases, with the locked limits and no frozen table, since no earlier layout is
kept, and every own check of section 15, on the final netlist and layout of
the tree.

19. Release 2.1
===============

19.1 Change
-----------

Release 2.1 gives the host three functions that the sorter's next parts ask
for, and is the first change of function made in the metal layers alone.
Every base-layer mask of release 2.0 is reused, and so is every mask from
Via3 up. The new logic is built from the spare cells of section 13.4.

* ID reads 0x48524534 ("HRE4").
* CONTROL[6] ENC_REVERSE swaps the synchronized encoder inputs ahead of the
  decoder, so a mirrored encoder counts forward (interface specification,
  section 9).
* STATUS[14] INIT_DONE is set at the end of every timeline clear, and
  IRQ_ENABLE[14] puts it on ``spi_irq`` (interface specification, sections
  3.1 and 4).

The RTL of release 2.0 is locked and stays buildable as it is. The change is
the patch ``eco/release_2_1/rtl.patch``, which make applies to a copy in
``build/r21`` with the patches of the testbench and the own-check benches,
and ``make signoff`` builds release 2.0 and then the change on its final
database.

19.2 Spare mapping
------------------

The change is a minimal edit of the final netlist of release 2.0
(``eco/release_2_1/eco.tcl``, run record 25). The netlist already holds
every decode that it needs: the address decodes of addresses 0 to 3 and the
write strobes of CONTROL, STATUS and IRQ_ENABLE are taken where they stand.
Each new read term joins the existing cone of its ``read_hold_q`` bit where
the value is still free of the read strobe, and the interrupt term joins the
bit 11 term of the ``irq_q`` cone. The decoder builds position bit 0 as one
XNOR of a and b, which is symmetric, so only the two loads of b that stand
for position bit 1 move behind a mux. The synchronizers and their scan
paths are untouched. A fresh synthesis of the patched RTL (``make
r21-synth``) is the reference for equivalence, not the source of the cells.

The four new registers are the spare flops listed below, all of the
registers cluster and so on group clock 3, the register block's clock. Each
keeps its clock, scan input, scan enable and place in its chain. Its D pin
leaves the tie net for the logic, and its reset pin leaves the tie-high net
for the nearest core reset net with room under eight loads.

==========================  =============================
Spare flop                  Register
==========================  =============================
``spare_registers_flop_0``  CONTROL[6] ENC_REVERSE
``spare_registers_flop_3``  IRQ_ENABLE[14]
``spare_registers_flop_4``  INIT_BUSY one cycle later
``spare_registers_flop_5``  STATUS[14] INIT_DONE
==========================  =============================

A gate is the nearest spare of its kind whose pins can take a Via1 clear of
other nets' wiring on the layout of release 2.0, first in the registers
cluster and then in the correction cluster, with spares whose tie net the cut
would split taken last (``scripts/def_splice.py reach``). The OR2 of read
bit 2 is the one exception: it is the nearest OR2 of any cluster, in the
valves cluster, because its input comes from a NAND4 of drive 1 (section
19.3). Of the 30 gates of
the registers cluster, 17 have a pin that no via can reach, so the edit of 20
gates spreads over three clusters (section 13.4). The sign-off command's
equivalence check matches the spare flops to the registers of the RTL by
itself. ``make r21-equiv``, which compares register by register, uses the
names of ``eco/release_2_1/registers.txt``.

19.3 Routing and masks
----------------------

The change is routed on Metal1 to Metal3 in a scratch session read from the
patched DEF (``eco/release_2_1/route.tcl``, run record 26). Every net
outside the change is held there as special wiring, shape for shape, so that
the router treats it as fixed. The branch of each departed pin is first cut
back to where it joins the rest of its net, never above Via3. A new net is
routed whole, and a net that gains pins is routed from its new pins to the
nearest piece of its own Metal2 or Metal3 wire. Where the cut would leave a
via stack below the minimum area, the wire of release 2.0 under it is kept.
The new wires are added to the patched DEF as new segments, and
``scripts/def_compare.py`` holds the result to release 2.0 net by net: every
held net must be equal, nothing may change on Metal4 and above, and every
pin of each changed net must be joined. No step that creates cells runs.

The GDS of release 2.1 takes the seal ring and the fill of every layer but
Metal1 to Metal3 from the GDS of release 2.0 of the same build, and the fill
of Metal1 to Metal3 is drawn again. ``make r21-gds-compare`` compares the
two GDS files layer by layer and datatype by datatype and fails when a layer
outside Metal1, Via1, Metal2, Via2 and Metal3 differs. The masks that change
are given in run record 30.

Fourteen attempts led to the committed route. Spares chosen only by kind
left 11 joined pins under other nets' Metal2, where no via could land.
Choosing them by pin access and cutting tie nets only where they leave a pin
brought the router's markers over the changed region to 0 in attempt 11.
That attempt joined the read bit 2 term to the half value at the o21ai's
A2 pin, which comes from a NAND4 of drive 1 about 260 um away. With a new
branch of about 480 um to the correction cluster's OR2, its slew at the
slow corner was 2.639 ns against the limit of 2.507 ns. A spare buffer
beside that NAND4, and a remap that kept the term in the registers cluster,
each left spacing markers beside it (attempts 12 and 13). Since the o21ai
ORs its two inputs, the term can join either half. Attempt 14 joins it to
the half at A1, whose NAND4 stands beside the o21ai, through the nearest
OR2, about 170 um away in the valves cluster. Its route has no marker, the
slew at that NAND4's output is 0.822 ns at the slow corner, and the sign-off
command's slew check finds no pin over its limit in any mode (run record
26, section 4.2).

19.4 Tests of the change
------------------------

The testbench of release 2.1 keeps every check of release 2.0 within its
twelve runs, and the identity reads expect 0x48524534. Its cases are
generated again in the patched copy. The model swaps the decoder's a and b
while CONTROL.ENC_REVERSE is 1 and flags a change of the bit while they
differ. It sets INIT_DONE at the end of every timeline clear and enables it
on ``spi_irq``. The bench times ``spi_irq`` on exact core cycles against
the model: from the release of ``rst_n``, from the take of a write placed
3 ns after a ``clk`` edge, or from the rise for BIST_DONE. Timed writes are
checked to be taken on their planned cycles against each other. The cycle
budget of each run came from its count on release 2.0, and the new cases
went to the runs with room, as listed below.

==========  ==========  ==========  ====================================================================
Run         2.0 cycles  2.1 cycles  Added checks
==========  ==========  ==========  ====================================================================
spi         169,974     177,026     ENC_REVERSE and IRQ_ENABLE bit 14 in the read-back patterns;
                                    INIT_DONE 0 during the clear after ``rst_n`` and ``spi_irq``
                                    rising in cycle 1,028; ``rst_n`` clears INIT_DONE, IRQ_ENABLE
                                    bit 14 and ENC_REVERSE, and the belt then counts forward;
                                    INIT_DONE cleared by writing 1
encoder     131,236     152,749     counting up and down with ENC_REVERSE set, below 0 at a pitch of
                                    2; five writes of the bit at a pitch of 1 (a and b different:
                                    changed twice and unchanged once; equal: changed twice), each with
                                    ENC_ERROR and SLOT around it
capture     114,915     150,851     a probe object that fires valve 0 as the belt backs up and runs
                                    on, with the bit set and clear; ``spi_irq`` in cycle P + 1,027
                                    after PIPE_RESET, and none with every other enable set; writes of
                                    1 to INIT_DONE taken in cycle F and F + 1; ``spi_irq`` 1,024
                                    cycles after its rise for BIST_DONE
==========  ==========  ==========  ====================================================================

The other runs change only in their identity reads and in STATUS reads that
now include INIT_DONE. The spi, encoder and capture runs on the RTL of
release 2.0 must fail every new check, and the capture run must fail on a
write of 1 that wins over the INIT_DONE event and on ``spi_irq`` one cycle
early (``make r21-bench-test``, run record 27).

The own checks of section 15 run on the copy or on the layout of release
2.1 (``r21-latency``, ``r21-xcheck``, ``r21-scan-shift``, ``r21-trees``,
``r21-hold-area``, ``r21-check-layout``, the activity targets), each with a
``-test`` target where it is the project's own. The scan shift simulation
watches each of the 299 hold gates and fails on a gate held open, the
netlist form of the release 2.0 mutant that holds bit 9 of the BIST address
open. A proof on the register file, BIST sequencer and object merge, with
every other input free, shows that both object table read flags are 0
wherever the BIST start is accepted or the merge's clear acts, in
functional mode (``make merge-read-flag``, k-induction and PDR). The
mutant that keeps the second flag through ``clear`` therefore changes no
output, and no pin sequence reaches it.

The following are known weaknesses of these tests. The cycle of the
ENC_ERROR that a write of ENC_REVERSE gives is not checked, only that it is
set once and the count does not move. A PIPE_RESET set during a running
clear has no case. ``spi_irq`` is timed at one release phase of ``rst_n``
and one phase of the SPI clock for each write. The length of a BIST run is
not timed. The proof of the read flags does not cover test mode. The hold
gate watch samples once a cycle in a simulation without delays.

19.5 Sign-off
-------------

Release 2.1 is signed off by ``signoff/hre_chip_r21.toml`` in both power
cases, with the locked limits, on the patched copy and its layout. Its
frozen table starts from the final DEF of release 2.0 built in the same
tree and keeps the base layers (the same cells in the same places), ports,
pins, pin order, outline and clock tree, with Metal4, Via3, Via4, Metal5,
TopVia1, TopMetal1, TopVia2 and TopMetal2 as frozen layers. Its goals hold
the cells added, removed, moved and resized to 0. The own checks of section
15 and ``make r21-gds-compare``, ``make r21-equiv`` and the proof of the
read flags run in ``make signoff``.

20. Release 2.2
===============

20.1 Change
-----------

Release 2.2 mends five faults of release 2.1, each shown at the chip's ports
against this specification and the interface specification. It adds no
function, and ID still reads 0x48524534. The mends are made in the metal
layers alone, on the spares of section 13.4 that release 2.1 left free.

==================================  =====================================  ==========================================
Fault in release 2.1                Cause                                  Mend
==================================  =====================================  ==========================================
weight and coefficient posts        projection and the scorer took a       correction's ``running`` (0 in the
commit while PIPE_RESET holds       write in any cycle without a read,     pipeline reset and the cycle after it)
their unit                          and a unit in reset reads nothing      qualifies both units' table writes
a BIST start is refused while the   the receiver counted as idle only in   the receiver is idle unless it issues a
receiver discards a line            its idle state with an empty FIFO      line
a line stopped by RX_RESET loses    projection sent a line end only        projection ends an open line when a
its end, and a weight post waits    after ``cr_last``, which a stopped     first sample arrives, and a weight write
for another line                    line never sends                       waits only while correction holds the line
                                                                           or its samples
a BIST start is refused after a     object merge counted the stopped       the open run is no work for the BIST start
stopped line                        line's open run as work in flight      condition, and BIST's clear empties it
INIT_BUSY rises one cycle after     INIT_BUSY was the clear register,      INIT_BUSY is that register OR PIPE_RESET
PIPE_RESET                          which takes PIPE_RESET a cycle late    OR BIST_BUSY, for STATUS, INIT_DONE, the
                                                                           receiver, the valves and the BIST start
``valve_stable_two_cycles`` fails   in test mode the group clock gives     the check starts once the clear has
in test mode after ``rst_n``        no edge during reset, so ``$past``     counted two edges after the reset
                                    holds values from before it
==================================  =====================================  ==========================================

The clock root's two ``$past`` assertions sample the ungated ``clk``, which
runs through every reset, so their history holds reset values and they keep
their form. The change is the patch ``eco/release_2_2/rtl.patch`` to the copy
of release 2.1, which make writes to ``build/r22`` with every patch of
release 2.1 first, and ``make signoff`` builds releases 2.0 and 2.1 and then
the change on the final database of release 2.1.

20.2 Spare mapping
------------------

The change is a minimal edit of the final netlist of release 2.1
(``eco/release_2_2/eco.tcl``). Every gate that it moves is found from the
registers around it, and the script stops where the netlist does not have the
expected shape. The BIST start condition is one AND tree in the register
block over the idle terms of every unit, so the receiver's state bits, its
FIFO count and the merge's open run are changed where they enter that tree.
The edit uses 15 spare gates and three spare tie-low nets, moves 12 pins and
adds no register. Each gate is the nearest free spare of its kind to the
point it serves, between 17 and 297 um away. Where a term has several loads
far apart, each group of loads takes its own gate beside it, because a
single gate far from the BIST idle term's loads cost that path in shift 1.3
ns of wire and 0.59 ns more with fill (run record 31).

========================  ===================================================
Function                  Spare gates
========================  ===================================================
posts and reset           NAND2 of ``word_valid_q`` and ``running``, into the
                          write gates of projection and the scorer
correction holds a line   three NOR2, two NAND2 and one NOR2 over ``in_line``,
                          the valid and line end flags of correction's stages
projection write and end  AND2 of a first sample, AND2 of ``in_line`` and the
                          above, OR2 of both into the write gate, OR2 of
                          ``cr_last`` and a first sample into the line end
receiver state            2:1 mux for state LINE; state bit 1 and the FIFO
                          count leave the BIST tree for tie-low nets
merge run and INIT_BUSY   PIPE_RESET takes the merge run's place in the BIST
                          tree; NOR2 and AND2 beside the buffer that feeds
                          the register block and the receiver give it NOT
                          INIT_BUSY; a NOR2 beside the valve load gate gives
                          it NOT (init_busy_q OR PIPE_RESET)
========================  ===================================================

A fresh synthesis of the patched RTL (``make r22-synth``) is the reference
for equivalence, and ``make r22-equiv`` proves the final netlist equal to it
register by register, with the spare flops of release 2.1 named as in
``eco/release_2_1/registers.txt``. The same proof refuses the final netlist
of release 2.1 (``make r22-equiv-test``).

20.3 Routing and masks
----------------------

The global router follows the edit incrementally, the wires of the 48 nets
whose pins changed are removed, and the detailed router routes them again on
every signal layer. Every other net keeps its wiring. No step that creates
cells runs. The GDS is drawn and filled again from the final DEF, and ``make
r22-gds-compare`` compares it with the GDS of release 2.1 layer by layer and
datatype by datatype: only Metal1 to Metal5 and Via1 to Via4 may differ, fill
included, so every base-layer mask of release 2.1 is reused.

20.4 Tests of the change
------------------------

The testbench of release 2.2 keeps every check of release 2.1 and adds one
directed case for each fault, written from this specification and the
interface specification and checked at the chip's ports. The model counts
INIT_BUSY as 1 while PIPE_RESET is held, ends the receiver's issue at
RX_RESET, drops a stopped line at BIST and accepts timed register writes.
The sign-off command allows twelve runs, so the cases join the end of the
resets and scenes runs and the start of the capture run, as listed below
with the generator's estimate of each run's cycles. The watchdog of every
run moves from 210,000 to 450,000 cycles, the generator's limit from 200,000
to 420,000 and the bench's sample memory from 98,304 to 131,072 samples. The
other runs generate the same cases as in release 2.1.

=======  ==========  ==========  =====================================================================
Run      2.1 cycles  2.2 cycles  Added checks
=======  ==========  ==========  =====================================================================
capture  140,868     231,578     from a power-up with ``rst_n`` high, ``rst_n`` released 2, 4 and 6 ns
                                 after a ``clk`` edge in test mode, also after the valve register
                                 changed, with its two-cycle assertion watched; weight and coefficient
                                 posts made about 200 cycles into PIPE_RESET stay pending with
                                 TABLE_ADDR unchanged, read about 90 and 2,600 cycles after the post,
                                 and commit after PIPE_RESET clears; PIPE_RESET set in the last busy
                                 cycle of a clear gives no INIT_DONE until the restarted clear ends
resets   197,325     358,512     a line stopped past pixel 110 and a one-sample line after it give 4
                                 object closes; lines stopped in the cycle of their sample 0 and 40
                                 cycles after it still end, each closing the objects of the line
                                 before it; a weight post made in a stopped line commits while the
                                 camera is idle, and the next line takes the new weight
scenes   174,009     325,940     a start 3,000 cycles into a discarded line is taken; a start after a
                                 line stopped by RX_RESET is taken; PIPE_RESET taken one cycle before
                                 a load edge holds the valves at 0 from that edge; PIPE_RESET taken two
                                 cycles before a line's sample 0 discards the line
=======  ==========  ==========  =====================================================================

``make r22-bench-test`` runs these three runs on the RTL of release 2.1,
where each case must fail with its own message, and the capture run a
second time from a random two-state power-up (seed 11), where the assertion
fails at the first release as well. Each part of the mend, taken out of a
copy of release 2.2 on its own, was caught by its case when the cases stood
in runs of their own.

The following are known weaknesses of these tests. The assertion fault from
power-up shows only from a random two-state start (4 of 40 seeds in the
four-state simulator, 3 of 30 in Verilator), and the check uses one seed.
The RTL has no scan path, so the case with a loaded valve register enters
test mode with ``rst_n`` low, 1 ns after a ``clk`` edge, which the
integration notes do not allow. In the stopped-line cases the camera sends
the stopped line's tail, which RX_RESET drops, rather than going idle at
once. Lines are stopped 0 and 40 cycles after sample 0 only, and the posts
in PIPE_RESET are read at two times. One expected message names a fixed
operation number of the generated cases.

20.5 Sign-off
-------------

Release 2.2 is signed off by ``signoff/hre_chip_r22.toml`` in both power
cases, with the locked limits, on the patched copy and its layout. Its frozen
table starts from the final DEF of release 2.1 built in the same tree and
keeps the base layers (the same cells in the same places), ports, pins, pin
order, outline and clock tree. Its goals hold the cells added, removed,
moved and resized to 0. The own checks of section 15 run on the copy and
layout of release 2.2, with ``make r22-gds-compare``, ``make r22-equiv`` and
the proof of the read flags, in ``make signoff``.
