================================
Run 14: valve mask ECO
================================

Release 1.1 adds VALVE_MASK and the new identity by a script,
``eco/valve_mask/eco.tcl``, on the routed database of release 1.0, the one
that its GDS is written from (specification, section 16). The script was
developed on the database that ``make gds`` rebuilt from commit 76187c3, which
is that of release 1.0, and each attempt was judged at once on the ECO
database with the sign-off command's frozen, equiv, slack and clocks checks
and the group tree report.

What changed
============

The script adds 94 cells of its own and repair adds 30 buffers, 124 cells in
all, against an estimate of 128 (goal at most 192). No cell of release 1.0 is
moved, removed or resized, and the sign-off frozen check counts 430 rerouted
nets. The cells are listed below.

=========================  =====  ====================================================
Cell                       Count  Use
=========================  =====  ====================================================
``sg13g2_sdfrbpq_1``       16     VALVE_MASK flops
``sg13g2_a22oi_1``         17     next state of each flop, read-back of bit 0
``sg13g2_inv_1``           20     mask outputs, decode, write and read strobes
``sg13g2_and2_1``          20     valve gates, write and read strobes, address 0
``sg13g2_a21o_1``          15     read-back of bits 1 to 15
``sg13g2_or2_1``           1      identity term into bit 1
``sg13g2_nor4_1``,         3      address decode
``sg13g2_nor3_1``,
``sg13g2_and4_1``
``sg13g2_buf_4``,          2      new clock leaves of groups 0 and 1
``sg13g2_buf_8``
``sg13g2_buf_1``,          30     repair: fanout of the write, keep and read strobes,
``sg13g2_buf_2``                  long nets towards the valve register, hold
=========================  =====  ====================================================

The flops of group 0 stand near the register file, those of group 1 in the
object merge area and those of group 2 at the valve register. Bits 0 to 4 and
6, 7, 12, 14 and 15 share leaves of release 1.0, two new sinks at most on any
leaf. Bit 5 and bits 8 to 11 and 13 hang on the two new leaf buffers. The chains
hold 306 to 308 flops (mean 307.08, limit 304.0 to 310.2).

Failures on the way
===================

Each attempt below stopped or failed a check, and the fix went into the
next one.

1. The flops were first placed at the valve register. No leaf of group 0
   lies within 200 um of it, so the script stopped. Each flop now stands at the
   flop of its group's tree that lies nearest the way from the host data
   register to the valve register.
2. Bit 0 joined its chain after ``u_core/u_core_reset/stage1_q``, a
   synchronizer's first stage, whose output may feed only its second stage.
   Links after a first stage are now left out.
3. Bit 15 found no core reset net within 200 um. Its chain had to be chain 8,
   the only one of group 2 that was then shortest, and chain 8 runs through the
   scorer, whose flops have no reset. A chain may now take a bit while it holds
   at most one flop more than its group's shortest, and reset nets are traced
   through hold delay cells as well as buffers.
4. The structure and frozen checks stopped on the netlist, because a new leaf
   buffer and its output net had the same name. The net now takes the suffix
   ``_out``.
5. Six flops of group 1 hung on one leaf of release 1.0 that drove two sinks
   150 um away. Its sinks arrived 60 ps later, and the skew of group 1's tree
   in shift at the fast corner rose from 46 to 97 ps, against a bound of
   100 ps. With at most two new sinks on a leaf it was 73 ps. Each flop now
   stands beside the nearest sink of its leaf, which brought it to 59 ps.
6. ``global_connect`` left every new cell's supply pins open, because the
   supply nets were still marked do-not-touch. The marks are now cleared
   first.

Timing before and after
=======================

The worst slack of each mode over the three corners, from the sign-off slack
check on release 1.0 (run ``base_slack``) and on the ECO (run ``try_partial``),
is listed below.

=========  =======  =============  =============
Mode       Check    Release 1.0    Release 1.1
=========  =======  =============  =============
func       setup    +1.251 ns      +1.254 ns
func       hold     +0.064 ns      +0.066 ns
shift      setup    +0.980 ns      +0.976 ns
shift      hold     +0.028 ns      +0.026 ns
capture    setup    +1.689 ns      +1.678 ns
capture    hold     +0.028 ns      +0.026 ns
=========  =======  =============  =============

The worst hold path is that of release 1.0 in both, ``spi_cs_n`` into its
synchronizer at the fast corner in shift and capture. It lost 2 ps to the
rerouted wires near it. The skew of the group trees in shift at the fast
corner is 58, 59, 45 and 59 ps for groups 0 to 3 (release 1.0: 58, 46, 46 and
59 ps).

Bench of the patched design
===========================

The patched testbench, model and cases (specification, section 16.4) were run
by the sign-off command on the patched copy (run ``ci_eco_bench``)::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        17 of 17 items passed, 14 s
    PASS  coverage     3 of 3 items passed (lines 98.2%, branches 97.2%)
    PASS  mutants      2 of 2 items passed (27 of 30, 17 of 20)

With the mask gate removed from the patched RTL, the workload, resets and bist
runs fail, the first with ``valve 3133 with mask 5a5a: a masked valve fires``.
The timed writes fail when the new mask is used one edge early (the two writes
on a load edge) or one edge late (the two writes before one). The latency and
four-state benches of release 1.1 fail on the RTL of release 1.0 (``ID
48524531``), and the four-state bench fails on a copy whose mask flops have no
reset.

Six mutants survive. Five of them (numbers 10, 13, 14, 96 and 100) also
survive on release 1.0 with the same draw (run record 04). Number 112 is new
to the draw: ``ct0_we`` inverted in the prefetch logic of the correction
unit. Its only effect found is the time that an idle fill holds
WRITE_PENDING: a simulation of release 1.0 outside the project measured 4,090
core cycles for the design and 2,043 for the mutant, while the interface
specification (section 5.5) gives 2,048. A check of the fill time as
specified would fail on the design, so none was added. Which of the two is to
change is not decided, and release 1.1 leaves both as in release 1.0.

The same reading found that the 20- and 30-edge cut frames of the resets run,
inherited from release 1.0, send the low bits of their word, so their command
is a write to ID and not to THRESHOLD. They still test that a cut frame
changes nothing, but on a read-only address. The new cut write to VALVE_MASK
aligns its bits.

Whole sign-off runs
===================

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
f30b87e, with an empty build folder beside the folder of the locked limits,
rebuilt release 1.0, applied the ECO, ran the sign-off command on release 1.1
in the functional power case (run ``eco-func``) and the shift power case (run
``eco-shift``) one after the other on eight cores, and then the own checks. It
took 52 minutes. The ECO's final DEF equals the one that the development
runs were judged on (sha256 adc54320...)::

    SIGNOFF PASS hre_chip_eco-func: 32 passed; not applicable: levels, record
    SIGNOFF PASS hre_chip_eco-shift: 32 passed; not applicable: levels, record
    PASS scan shift: 12 chains, 1598 rounds
    PASS chain_lengths: mean 307.08, lengths 0:308, 1:307, 2:306, 3:306, 4:307, 5:308, 6:307, 7:308, 8:306, 9:308, 10:307, 11:307
    FIGURE latency_cycles_max 70
    XCHECK PASS
    FIGURE group_skew_ps_max 59.0
    PASS hold area: 2.30 % (under 8 %)
    signoff: every step passed

The frozen, goals and faults checks of the ECO configuration report::

    pass cells_moved 0 (at most 0)
    pass cells_added 124 (at most 192)
    pass mask_gate_removed caught by bench:run/test=workload: ... valve 3133 with mask 5a5a: a masked valve fires

The record check had nothing to compare, since the runs recorded their
figures, now in ``runs/signoff.csv``. The main figures are listed below.

==============================  ==============  ==============
Figure                          eco-func        eco-shift
==============================  ==============  ==============
worst setup slack               +0.976 ns       +0.976 ns
worst hold slack                +0.026 ns       +0.026 ns
logic cells (size check)        28,738          28,738
cells in synthesis              30,469          30,469
cell area                       539,142 um2     539,142 um2
die area                        6,100,900 um2   6,100,900 um2
power (window)                  39.55 mW        34.97 mW
worst drop VDD                  0.847 mV        0.419 mV
worst drop VSS                  1.64 mV         0.727 mV
drop against 1.6%               0.137%          0.061%
DRC markers (591 rules)         0               0
==============================  ==============  ==============

Not checked
===========

The new cells were placed and routed in one pass of the script; no other
placement of the mask flops was tried. DRC and LVS read the macros and pad
cells as black boxes. The activity tables of specification section 14 were
not made again on release 1.1.
