=========================================
Run 24: equivalence with release 1.2
=========================================

The single equivalence job of run record 23 compared the synthesized netlist
of release 2.0 with the RTL of release 1.2 (commit f8e9eea) and ended
without an answer, as did seven further jobs. The only points it reported
were the clock pins of ``u_ot0``, ``u_timeline`` and their read registers,
in power-up states where the latches of group gates 0 and 2 differ. The
search has to find, across the whole chip at once, that both latches hold 1
after the first low phase of ``clk``, and that the one edge which they may
treat differently falls inside the reset.

The proof is now split into three parts, each small enough to decide:

==============  =========================  ======================================================
Part            Jobs                       Claim
==============  =========================  ======================================================
clock roots     ``clock_root.sby``         each release's clock root, from any power-up, in
                                           functional mode
joined designs  ``equiv_joined_*.yaml``    both releases with every group clock tied to ``clk``
                                           and the hold input at 1, after the reset, from any
                                           power-up of each
reset window    ``reset_window.sby``       the units that changed group, with and without the
                                           first ``clk`` edge, and the ports of every memory
                                           wrapper while ``rst_n`` is low
==============  =========================  ======================================================

``make equiv-1.2`` runs all three and ``make equiv-1.2-test`` runs each on a
faulty input. The former single job is kept as ``make equiv-1.2-flat``.

Clock roots
===========

Each release's ``hre_clock_root`` is read with ``sync_2ff`` and
``clock_gate``, and the kit cells that it instantiates are read as models
written from their Liberty functions. The latch of each group gate is open
while ``clk`` is low and powers up free, as do all registers. With
``test_mode`` held at 0 and ``rst_n`` and ``scan_en`` free, the job proves
by induction that:

* once ``clk`` has been low for one solver step, every bit of ``clk_g``
  equals ``clk`` at every later step;
* ``shift_hold_n`` is 1 at every step, from power-up on, so also from the
  first cycle after the core reset (release 2.0; release 1.2 has no hold
  input);
* the applied scan enable is 0 at every step.

A cover task finds a power-up state in which a group clock is low while
``clk`` is high, so the first claim is not empty. In this model every rising
edge of ``clk`` follows a low phase and therefore passes every gate. The
edge that a gate can block is one that comes before its latch holds a valid
value, as at power-up, which is the case that the equivalence tool took up
and that the reset window part covers.

Joined designs
==============

``scripts/join_group_clocks.py`` copies a release's RTL and replaces the four
group gates of the clock root with ``assign clk_g[g] = clk`` and the hold
cell with ``assign shift_hold_n = 1'b1``. It refuses a clock root that does
not hold exactly four gates. The joined copy of release 2.0 is synthesized
with the project's synthesis script and proved twice, with the memories
compared at their pins:

* against its own joined RTL, guided by the synthesis stages;
* against the joined RTL of release 1.2.

Both jobs compare the two designs after the reset from any power-up of each,
with ``scan_en`` and ``test_mode`` held at 0, the memories compared at their
pins and the 18 supply pads left out, and both ended equivalent (exit 0)::

    equivalence: exit 0 after 13 s, 0 expected
    equivalence: exit 0 after 8 s, 0 expected

Before this setting was chosen, the same pair also passed in the setting of
the single job, where only the golden design's power-up is chosen to fit
(exit 0 after 6 s and 13 s), and a job that pairs the registers one to one
ended without an answer (exit 2 after 18 s), because the 8 low bits of
``u_scorer.partial_low``, which synthesis drops as unread, have no partner.
The setting from any power-up of each was kept, since its claim holds for
whatever register state the first ``clk`` edge leaves.

Reset window
============

The lemma for the first edge is stated as follows. In functional mode, with
``rst_n`` low from power-up over at least the first two rising edges of
``clk``, let one copy of each of ``u_ot0``, ``u_timeline`` and projection
lane 1 take every rising edge of ``clk`` and a second copy miss the first
one. If both copies power up in the same state, they hold the same state
again once ``clk`` has risen twice: every register, the output register of
each memory and every memory word.

It rests on the values at the ports of these units while ``rst_n`` is low,
which are proved on each release's whole core (memories as black boxes,
``rst_n`` tied to 0) by induction:

* every memory wrapper and lane 1 is in reset, with its test port and BIST
  off;
* ``u_ot0`` and the other memory wrappers have no request, but for
  correction table 0, which reads word 0, and ``u_timeline``, which is
  written with 0 at word 0, since ``init_busy_q`` is 1 and the clear sweep
  waits at address 0;
* ``valve``, ``spi_miso`` and ``spi_irq`` are 0.

The two-copy job then drives the units with these values, the lane with free
inputs, and the memories with the kit's behavioural models (read with
``FUNCTIONAL``). A free word, fixed for the run, stands for all words of each
memory. The job counts the model's 66 flip-flops and 4 memories, so that
every one of them is compared. The bounded check over 16 solver steps (up to
eight rising edges of ``clk``) passed, and a cover task shows that the first
edge does leave the two timeline copies apart until the second. The unit
files are the same in both releases, which the make target checks.

Faulty inputs
=============

``make equiv-1.2-test`` passes only when each part refuses its faulty input,
as listed below.

==================================================  ===============================================
Faulty input                                        Result
==================================================  ===============================================
clock root of release 2.0 with the latch enable     FAIL, ``group_clocks_follow_clk`` at step 1
of gate 2 tied to 0
joined release 1.2 with ``valve_q`` reset to        exit 1, ``valve[0]`` differs
16'd1 in the scheduler
reset window with the clear sweep running in        FAIL, ``state_equal_after_second_edge`` at
reset                                               step 4
core of release 2.0 with ``init_busy_q`` cleared    FAIL, ``timeline_word_0_cleared``
to 0 in reset
==================================================  ===============================================

The first faulty joined copy tried had the reset value of ``load_phase_q``
changed instead. Its difference reaches the valves only after the clear
sweep of 1,024 cycles, and the job ended without an answer (exit 2 after
847 s), so the reset value of ``valve_q``, which shows at once, was taken.

Jobs
====

A clean clone of commit 4e6bc20 ran ``make equiv-1.2`` (run ``r24_parts``,
59 s) and then ``make equiv-1.2-test`` (run ``r24_test``, 32 s), one job at a
time, the equivalence jobs on two threads and the formal jobs on one. Both
exited 0. Each job is listed below with the command that the make target
runs, its exit and its time. The equivalence jobs run in their own folders
under ``build/equiv/release_1_2/joined/``.

===============================  ============================================  ====  ====
Job                              Command                                       Exit  Time
===============================  ============================================  ====  ====
clock root, release 2.0          ``sby -f clock_root.sby release_2_0``         0     1 s
clock root, release 1.2          ``sby -f clock_root.sby release_1_2``         0     0 s
clock root, cover                ``sby -f clock_root.sby reach``               0     1 s
joined copy, synthesis           ``make equiv-1.2-joined-copies``              0     8 s
joined copy against its own RTL  ``make equiv-1.2-joined``, first job          0     13 s
joined copy against release 1.2  ``make equiv-1.2-joined``, second job         0     8 s
first edge, two copies           ``sby -f reset_window.sby first_edge``        0     19 s
first edge, cover                ``sby -f reset_window.sby first_edge_reach``  0     1 s
ports in reset, release 2.0      ``sby -f reset_window.sby drivers_2_0``       0     3 s
ports in reset, release 1.2      ``sby -f reset_window.sby drivers_1_2``       0     3 s
faulty clock root                ``sby -f clock_root.sby fault``               0     1 s
faulty joined copy               ``make equiv-1.2-joined-test``                1     14 s
faulty sweep                     ``sby -f reset_window.sby first_edge_fault``  0     2 s
faulty scheduler reset           ``sby -f reset_window.sby drivers_fault``     0     5 s
===============================  ============================================  ====  ====

The faulty formal tasks are marked as expected to fail, so their exit 0
means that they failed, and the faulty joined copy passes the make target
only on exit 1. ``make equiv-rtl`` proved the release netlist, which is
byte-identical to that of the release build, equal to the RTL of release 2.0
(exit 0 after 11 s).

How the parts combine
=====================

The parts are joined by the argument below, which is reasoned and not run by
a tool. Take release 2.0 from any power-up state, and release 1.2 from the
same state: the same register values, the same latch values in the group
gates and the same memory contents. The reset must hold ``rst_n`` low over
the first two rising edges of ``clk``; the specified minimum of 200 ns with
``clk`` running (interface specification, section 10) gives 20.

1. By the clock root part, from the second rising edge on every group clock
   equals ``clk`` in both releases, and ``shift_hold_n`` is 1 throughout, so
   from then on each release acts as its joined copy.
2. Outside the clock root, the RTL of the two releases differs only in the
   hold gates and in the groups of ``u_ot0``, ``u_timeline`` and lane 1. Every
   other memory therefore takes the first edge in both releases or in
   neither, and by the ports in reset it sees the same port values in both.
   By the lemma, the moved units reach the same state by the second edge
   whichever release's gate passed the first. So once ``clk`` has risen
   twice, every memory holds the same contents in both releases.
3. From there, with ``rst_n`` still low, the joined designs are in some
   register state each, which may differ, and the same memory state. The
   joined part proves that they give the same outputs after the reset from
   any power-up of each, with the memories compared at their pins.
4. During the reset the outputs of both releases are 0.

Together with ``make equiv-rtl``, which proves the synthesized netlist equal
to the RTL of release 2.0, this gives the claim of the single job: each
power-up of the netlist of release 2.0 acts as a power-up of the RTL of
release 1.2, with ``scan_en`` and ``test_mode`` at 0, for any reset that
holds ``rst_n`` low over two rising edges of ``clk``. The single job had
asked for the same with its own count of reset ticks.

The row ``equiv_release_1_2`` is taken off ``signoff/pending``.

=============================  =========================  ==========================
Item                           Run record 23              This run
=============================  =========================  ==========================
job                            one, netlist against RTL   three parts, 9 jobs
longest job                    1,012 s, exit 2            19 s, exit 0
all jobs                       8, each exit 2             9, each exit 0
faulty inputs shown refused    none                       4
equivalence with release 1.2   open                       proved in parts
=============================  =========================  ==========================

Not checked
===========

* The combination of the parts above rests on reasoning, as does the reading
  of the RTL difference in step 2.
* The memories are represented by the kit's behavioural models in the reset
  window part and by their pins in the joined part. The kit cells of the
  clock root are models written from their Liberty functions. A runt pulse on
  a group clock at power-up, which neither model has, is not covered.
* The meaning of the joined jobs' setting (after the reset, from any
  power-up of each) is taken from the equivalence tool's verdict and option
  list, since its manual pages are not installed on this machine.
* The first edge part is bounded at 16 solver steps; the lemma needs the
  first two edges only.
* The single job (``make equiv-1.2-flat``) was not run again and would still
  end without an answer on the flat netlist; it is kept for a later tool and
  is not part of ``make equiv-1.2``.
