=====================================
Run 31: release 2.2 on the spares
=====================================

Faults
======

Directed tests at the chip's ports, whose inputs the documents allow, showed
five faults of release 2.1 against the specification and the interface
specification. Reading the RTL gave one cause for each:

* ``projection`` and ``class_scorer`` took a table write in any cycle in
  which they read no word, and a unit held by PIPE_RESET reads none, so
  weight and coefficient posts committed during the reset. Correction already
  qualified its writes with ``running``.
* ``cam_receiver`` reported idle only in its idle state with an empty FIFO,
  so a line being discarded held off a BIST start.
* A line stopped by RX_RESET sends no ``rx_last``. Correction closed its
  line at once, but projection kept ``in_line`` until a later ``cr_last``,
  so the stopped line's end never reached object merge where that line or
  the next yielded no label, a weight post waited for the next whole line,
  and object merge counted the stopped line's open run as work in flight.
* ``init_busy_q`` takes PIPE_RESET and BIST_BUSY one cycle late, and every
  user of INIT_BUSY read that register.
* ``valve_stable_two_cycles`` fires in test mode after ``rst_n``, because the
  group clock gives no edge during the reset and ``$past`` still holds
  values from before it.

Mends
=====

The RTL patch ``eco/release_2_2/rtl.patch`` applies to the copy of release
2.1. Correction exports ``running`` and ``cr_open`` (in a line, or a stage
holds a sample or a line end). Projection qualifies its table write with
``running`` and waits for ``in_line`` only while ``cr_open`` is 1, and ends
an open line when a first sample arrives. The scorer qualifies its table
write with ``running``. The receiver counts as idle unless its state is
LINE. Object merge leaves ``run_active_q`` out of its idle output. The
scheduler's INIT_BUSY output is ``init_busy_q | hold_sweep``, and the valve
enable takes it. The two-cycle assertion holds while the clear after a reset
has counted fewer than two edges. The clock root's two ``$past`` assertions
sample the ungated ``clk``, which runs through the reset, and were left as
they are.

The netlist edit (``eco/release_2_2/eco.tcl``) found every gate to change
from the registers around it on the final database of release 2.1, and took
15 free spares, the nearest of each kind, between 17 and 297 um from the
point that each serves. The BIST start condition is one AND tree of NOR4 and
AND4 gates in the register block, so the receiver's state bits and FIFO
count and the merge run were changed at their pins on that tree. The log
lists each connection::

    spare spare_registers_nand2_2    post_n             120.8 um from the point it serves
    pin u_core/_3506_                            C      from u_core/_2253_                to r22_post_n
    pin u_core/_3534_                            C      from u_core/_2253_                to r22_post_n
    spare spare_correction_nor2_1    open_a             141.4 um from the point it serves
    ...
    pin u_core/u_registers/_1972_                B      from u_core/_2574_                to spare_registers_low_7
    pin u_core/u_registers/_1970_                A      from u_core/_1334_                to u_core/_0503_
    spare spare_registers_nor2_1     clear_idle          36.2 um from the point it serves
    spare spare_registers_and2_0     init_idle           17.3 um from the point it serves
    pin rebuffer5519                             A      from u_core/_1384_                to r22_init_idle
    spare spare_registers_nor2_0     valve_clear_idle    76.3 um from the point it serves
    pin u_core/u_scheduler/_1058_                B      from u_core/_1384_                to r22_valve_clear_idle
    release 2.2 logic: 15 spares
    release 2.2 logic: 48 nets to route
    release 2.2: 0 cells added (0 of the edit, 0 by repair), 0 removed, 0 changed or moved, 48 nets routed

The global router followed the edit incrementally, and the detailed router
routed the 48 nets on every layer, with its markers going from 27 to 0; the
check pass found none. Timing on the flow constraints
after extraction, before and after the edit:

=======================  ================  ================
Figure                   Release 2.1       Release 2.2
=======================  ================  ================
setup, slow              +0.332 ns         +0.328 ns
hold, slow               +0.168 ns         +0.168 ns
setup, fast              +3.319 ns         +3.318 ns
hold, fast               +0.078 ns         +0.078 ns
hold buffers             822, 2.01%        822, 2.01%
=======================  ================  ================

Checks of the edit
==================

``make r22-equiv`` proved the final netlist equal to the synthesis of the
patched RTL, register by register (EQUIVALENT, exit 0). The same job on the
final netlist of release 2.1 ended NOT-EQUIVALENT (exit 1), as
``make r22-equiv-test`` requires. ``make r22-gds-compare`` found only
Metal1 to Metal5 and Via1 to Via4 different from the GDS of release 2.1,
fill included, and every base layer equal::

    49/0    Via3.drawing                    7.581       0  differs, allowed
    50/0    Metal4.drawing               1244.564       0  differs, allowed
    67/0    Metal5.drawing                745.876       0  differs, allowed
    PASS gds compare: only allowed layers differ

Fill coupling
=============

The fill is not in the sign-off extraction, so ``make fill-timing`` was run
on the first layout of release 2.2, which passed the partial sign-off runs
below. It found the BIST idle term's path into the receiver at -0.392 ns in
shift at the slow corner with fill, and +0.199 ns without::

    u_core/u_mbist/state_q[0] (test_clk3) -> u_core/u_receiver/rx_sample[5] (test_clk0)
      0.7688   34.2603 ^ rebuffer1823/X (sg13g2_buf_2)
      1.3318   35.5921 v spare_valves_nand2_3/Y (sg13g2_nand2_1)
      0.4966   36.0887 ^ spare_registers_nor2_1/Y (sg13g2_nor2_2)
      1.0031   37.0919 ^ rebuffer5519/X (sg13g2_buf_1)
     -0.3924   slack (VIOLATED)

In shift this is a path of one slot, 10 ns, from group 3 to group 0. The
first edit built NOT INIT_BUSY once, at the midpoint of its two groups of
loads, and the nearest free NAND2 there stood in the valves cluster, 486 um
away, so the term ran out to it and back. The edit now builds the term
twice: a NOR2 and an AND2 beside the buffer that feeds the register block
and the receiver, and a NOR2 beside the valve load gate, which takes NOT
BIST_BUSY at its own input already.

=============================  ===============  ===============
Worst setup slack, slow        First layout     Final layout
=============================  ===============  ===============
shift, without fill            +0.199 ns        +0.491 ns
shift, with fill               -0.392 ns        +0.428 ns
func, with fill                +0.508 ns        +1.181 ns
capture, with fill             +1.685 ns        +1.682 ns
=============================  ===============  ===============

The worst paths with fill are now those of release 2.1 (the scan enable
synchronizer and the macro collars), the fill costs at most 189 ps of setup
(capture), and the worst slack with fill is +0.428 ns, against +0.427 ns on
release 2.1 (run record 30). The partial runs below and the negative proof were made on
the first layout; equivalence and the GDS comparison were run again on the
final one and passed.

A first version of the negative proof ran the release 2.2 rules with the
layout folder of release 2.1 given on make's command line, which made the
ECO write its results into that folder and compare release 2.2 with itself.
The folder was built again from scratch, and ``r22-equiv-test`` now passes
the other netlist through variables of its own.

Partial sign-off runs of ``signoff/hre_chip_r22.toml`` in the functional
case, before the bench patch:

======================  ===================================================
Run                     Result
======================  ===================================================
``r22_partial1``        crossings 21 of 21 (without the functional waiver
                        on ``cam_data``), equiv 6 of 6, frozen 6 of 6
``r22_partial2``        size, structure, antenna, electrical 28 of 28,
                        slack 57 of 57, clocks, routing, rtl
======================  ===================================================

The own checks on the copy and layout of release 2.2 passed:
``r22-check-layout`` (chains 309 to 312), ``r22-trees`` (69 ps),
``r22-hold-area`` (2.01%), ``r22-latency`` (70 cycles), ``r22-xcheck``,
``r22-scan-shift`` (12 chains, 1,618 rounds, 299 hold gates at 0) and
``merge-read-flag`` on the patched RTL (k-induction and PDR).

Bench
=====

The new cases were written from the specification and the interface
specification, first as three runs of their own. The sign-off command's
design check then refused the bench, since it allows twelve runs::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/runs: 15 runs (at most 12)

The cases moved into existing runs: the stopped lines to the end of resets,
the BIST starts to the end of scenes, and the test-mode resets to the start
of capture, which now powers up with ``rst_n`` high. The bist run was tried
first for the BIST starts, but its camera phase of 9.9 ns leaves no room for
a timed window::

    ERROR at 2548150.0 ns: op 312: cam_clk edges 9.90 ns from clk edges, too close for a timed window

The resets run then held 110,593 samples, beyond the bench's sample memory
of 98,304, which the simulator reported as a ``$readmem`` address beyond
bounds. The memory became 131,072 samples, the watchdog 450,000 cycles and
the generator's limit 420,000.

``make r22-bench-test`` runs resets, scenes and capture on the RTL of
release 2.1, and capture again from a random two-state power-up (seed 11).
Every case fails there with its own message, for example::

    ERROR at 2497190.0 ns: op 290: register 10 read 00000002, expected 00000004 (mask ffffffff)
    ERROR at 2107395.0 ns: write taken on clk edge 210739, 39229 after rst_n release: valve ffff on edge 210740, expected 0000
    ERROR at 2873930.0 ns: op 183: register 02 read 00004800, expected 00002000 (mask 00002800)
    ERROR: build/r21/rtl/valve_scheduler.sv:299: [ProcAssertFail] concurrent assertion failed
    r22-bench-test: every new case fails on release 2.1 with its own message: table posts in PIPE_RESET, BIST starts, stopped lines, INIT_BUSY and the valve assertion in test mode

In the three-run form, each part of the mend was taken out of a copy of
release 2.2 on its own (the projection line end, the projection write, the
``running`` term in projection and in the scorer, the receiver and merge
idle terms, INIT_BUSY, the valve enable and the assertion), and each was
caught by its case. That was not repeated after the cases moved.

The first form of the assertion's exemption also held while PIPE_RESET or
BIST kept the clear at its start, since the sweep address stays at 0 then,
so the assertion checked nothing in those periods. It now excludes
``hold_sweep``.

The bench checks of the sign-off command on the copy of release 2.2 (run
``ci_r22_bench``)::

    PASS  design       14 of 14 items passed, 1 s
    PASS  coverage     3 of 3 items passed, 50 s
    PASS  bench        17 of 17 items passed, 50 s
    PASS  mutants      2 of 2 items passed, 436 s

Six mutants survive. Survivors 7, 15, 16, 98 and 103 are those of release
2.1. Survivor 112 is new: ``~head_break`` stuck at 1 in ``take &
~head_break`` of object merge, which pops a first label that finds a line
open instead of leaving it for the next pass. With release 2.2 projection
ends a stopped line when the next first sample arrives, and that line end
reaches object merge ahead of the next line's first label, because the next
line cannot start until RX_RESET has been written back to 0 by a second SPI
frame, long after the stopped line's last pixel has left the scorer. By
this reasoning no legal pin sequence opens the break, so no test can kill
the mutant. No proof of that was run, and the survivor is listed.
