================================
Run 18: testbench of release 1.2
================================

The testbench, model and cases of release 1.2 were written from the
specification (sections 4, 7.4 and 17.4 and the interface specification,
sections 2.1, 5.1, 5.5 and 7) apart from the RTL, and run in the simulator on
the RTL with both patches and, for the checks that must fail, on the RTL of
release 1.1. The sign-off command then ran them in its own simulator (runs
``r12_partial2``, ``r12_bench3``, ``r12_bench4`` and ``r12_try_func``).

Cycle budgets
=============

Every run must stay under 200,000 core cycles, with the testbench's watchdog
at 210,000. The budget of each run was taken from its cycle count on release
1.1 before any case was written. An idle fill of release 1.2 is about 2,450
cycles shorter than one of release 1.1, which paid for the additions to the
full runs, and the large case sets went to the runs with room (shift,
capture, bist and encoder). The counts of the runs are listed below.

===========  ===========  ===========  ==============================================
Run          1.1 cycles   1.2 cycles   Added
===========  ===========  ===========  ==============================================
workload     194,105      191,655
shift        9,987        160,696      fill word positions, fills while lines stream
spi          172,424      169,974      identity
resets       190,231      188,599      stopped line, post in PIPE_RESET with a line,
                                       cut frames to THRESHOLD
bist         125,594      187,963      idle fill count, post in PIPE_RESET without
                                       lines, burst of 24 one-sample lines, 8
                                       one-sample lines after a full line
correction   187,568      185,118
recipe       182,965      180,515
objects      195,043      192,593
encoder      67,861       131,236      idle fill time search, judged against the model
valve_phase  191,247      188,797
scenes       164,275      171,489      one-sample line after a full line
capture      1,171        114,915      single write positions
===========  ===========  ===========  ==============================================

Results on release 1.1
======================

``make r12-bench-test`` runs the bist, resets, scenes and encoder runs of
release 1.2 on the RTL of release 1.1. Every run of release 1.1 fails the
identity read, as it must. The other failures, each a check of the change,
are listed below.

=============================  ==========================================================
Check                          Failure on release 1.1
=============================  ==========================================================
idle fill count (bist)         ``timed read at cycle 2159: register 02 read 00000003,
                               expected 00000002``: the second fill is still refused at
                               P + 2,049
post in PIPE_RESET with a      ``register 02 read 00001000, expected 00000001``: the
line (resets)                  post has committed during the reset
stopped line (resets)          ``valve 0004, expected 0005`` and ``register 0f read
                               00000003, expected 00000004``: the next line's pixel 0
                               took the held word of the stopped line
short line after a full line   ``register 10 read 00000108, expected 0000010a``: two line
(scenes)                       ends merged in the scorer
burst of short lines (bist)    ``op 253: register 10 read 00000023, expected 00000027``:
                               the end of a full line and of the closing short line merged
fill time search (encoder)     ``idle fill time 4096 cycles, the model gives 2049`` (and
                               ``FIGURE fill_time_idle 4096``); release 1.2 prints 2,049
=============================  ==========================================================

The mutant of release 1.1 that survived its bench (the word-0 read armed in
every cycle without a write, in place of after every write) gives an idle
fill time of 2,050 cycles in the encoder run, which fails with ``idle fill
time 2050 cycles, the model gives 2049``. The bist run's exact check, which
starts from another state, passes on it.

This confirms findings F2, F3 and F6 of the design review as faults of
releases 1.0 and 1.1 (release 1.0 has the same correction and scorer RTL).
The single write positions pass on release 1.1, since a single write there is
followed by the same word-0 read. A scratch copy of release 1.2 without the
word-0 read after a write failed the capture and shift runs.

Faults and bad inputs
=====================

The fault of the sign-off configuration, which puts back the word-0 read
after every write, fails the bench (faults check). The scorer without the drop
of a third empty line end fails the bist run at the pins, with a label of the
next full line lost (``valve 1837, expected 1066``), and the label FIFO's
assertion fires. The fill time search fails the run, each seen once on a
broken copy, when no offset up to 8,192 is accepted, when the lowest offset is
already accepted, when a frame is off its planned cycle, when a status read is
wrong and when the poll times out.

Failures on the way
===================

1. The first version of the case set failed the scenes run on release 1.2
   (``register 10 read 00000108, expected 0000010a``): a one-sample line after
   a full line lost its end in the scorer. That is fault F6, and the scorer's
   count of waiting line ends went into the patch.
2. The sign-off bench failed the encoder run (``fill probe at 4608 saw 3
   write and 2 read frames, not 2 and 2``), while the project's simulator
   passed it. A frame logger on the chip select counted the frame just ahead
   of the search when the chip select rose in the time step of a clock edge,
   which the two simulators order differently. Each write frame is now
   recorded by the task that drives it.
3. The generator's cycle estimate runs up to 9,000 cycles over the measured
   counts, so its limit was set to 200,000 cycles on the estimate.

Coverage and mutants
====================

On release 1.2 the coverage is 98.2% of the lines and 97.3% of the branches,
and the mutant bars are met: 28 of 30 in the all-module draw (3 proved equal,
1 set aside) and 18 of 20 in the control draw (3 proved equal), run
``r12_bench5``. The draw differs from that of release 1.1, because the RTL
changed, and the mutant that survived release 1.1 in the prefetch logic
(``ct0_we`` inverted there) has no counterpart in the new logic; its effect
on release 1.1 is caught, as given above. Four mutants survive, all of the
kinds that survive on release 1.0, listed below.

======  =======  ====================================================================
Number  Draw     Change and reason it survives
======  =======  ====================================================================
14      all      object table 0's pin register loaded after a write; that word is
                 never read in the cycle after a write (as in release 1.0)
15      all      scan output mux 0's chain input stuck at 0; the RTL chain is
                 not stitched (as in release 1.0)
97      control  ``sample_valid`` of projection without reset; it is loaded from its
                 input in every cycle (as in release 1.0)
101     control  a late reject kept busy writes no slot (as in release 1.0)
======  =======  ====================================================================

An earlier run of the same draw (``r12_try_func``) left a fifth survivor,
number 93, which the last case of the bist run now catches.

Mutant 93 wraps the count of waiting line ends from 7 to 0. It survived the
burst of 24 one-sample lines, because 13 ends wait there and both versions
send the two that ``quiet_ends`` lets through. It changes the label stream
where exactly 9 ends wait (more generally 8k + 1) and no later end comes
before the next labelled line: it then sends one end, not two, and the
second, which closes the full line's objects, is lost. A BIST start cannot
be timed into the drain, because the receiver must be on for its line ends
and a CONTROL write to turn it off takes a frame. The bist run now holds a
full line with 4 runs and 8 one-sample lines, which fails on the mutant
(``valve 0000, expected 1022`` and ``register 10 read 00000027, expected
0000002b``) and passes on release 1.2. The case depends on the scorer's
latency: the 8th end arrives 19 cycles before the drain starts, and with a
latency shorter by that much it would pass on both.
