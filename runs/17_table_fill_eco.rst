================================
Run 17: table fill ECO
================================

Release 1.2 makes the idle fill of the correction table commit a word in
every cycle, mends three faults of releases 1.0 and 1.1, and reads ID
0x48524533 (specification, section 17). It is made by a script,
``eco/table_fill/eco.tcl``, on the routed database of release 1.1, with the
steps that it shares with the valve mask ECO in ``eco/eco_common.tcl``. The
script was developed on the database that ``make eco`` rebuilt, and each
attempt was judged on the ECO database with the sign-off command's size,
equiv, rtl, structure, frozen, slack, clocks and electrical checks (runs
``r12_partial`` and ``r12_partial2``) and the own layout checks.

Shared steps
============

The opening of the database, the record of the base release, the choice of
clock leaf, chain link, reset and scan enable for a new flop, legalization,
repair, incremental routing, fill, the final checks and the chain table moved
from the valve mask script into the common file. Run on the routed database of
release 1.0, the reworked valve mask script writes the same final DEF (MD5
daaf0c0f653c4c535a61cf3d5beeb8d2) and chain table as before.

What changed
============

The script adds 49 cells of its own (20 in correction and the register file,
28 in the scorer, one clock leaf buffer) and repair adds 15 buffers, 64 cells
in all, against an estimate of 66 (goal at most 99). No cell of release 1.1 is
moved, removed or resized, and 234 nets are routed again. The cells are listed
below.

=========================  =====  ====================================================
Cell                       Count  Use
=========================  =====  ====================================================
``sg13g2_sdfrbpq_1``       8      running, word0_stale, last_extra[3:0],
                                  quiet_ends[1:0]
``sg13g2_tiehi``           1      D of running
``sg13g2_and2_1``,         11     valid AND running, write request, pending read,
``sg13g2_and3_1``,                word0_stale next state, scorer up, down and carries
``sg13g2_and4_1``
``sg13g2_nor4_1``,         8      commit to word 0, prefetch_pending next state
``sg13g2_nor3_1``,
``sg13g2_nor2_1``,
``sg13g2_nand3_1``,
``sg13g2_mux2_1``
``sg13g2_nand2b_1``,       7      stale read waiting, prefetch kept, quiet count
``sg13g2_nor2b_1``,
``sg13g2_a21oi_1``
``sg13g2_or2_1``,          7      line end with RX_RESET, identity bit 0, word0_stale,
``sg13g2_or4_1``,                 count not zero, flag held, step
``sg13g2_a21o_1``
``sg13g2_xor2_1``,         9      toggles of the two counters
``sg13g2_xnor2_1``
``sg13g2_buf_4``           1      new group 3 clock leaf for quiet_ends[1]
``sg13g2_buf_1``,          15     repair: the RX_RESET net across the core, hold and
``sg13g2_buf_4``                  fanout of the new nets
=========================  =====  ====================================================

``running`` and ``word0_stale`` hang on a group 0 leaf beside
``prefetch_pending`` and join chains 1 and 2. The scorer flops join chains 9
to 11 of group 3, and one of them needs the new leaf, because the leaves near
``last_pending`` had taken two new sinks each. The chains hold 306 to 310
flops (mean 307.75, limit 304.67 to 310.83). The group trees in shift at the
fast corner have a skew of 56, 59, 46 and 61 ps (release 1.1: 58, 59, 45 and
59 ps).

Table port slack
================

The new logic sits on the write request, the read start and so on the
address and enable pins of the two correction macros. The script reports the
worst slack into each group of pins over both corners and the modes of the
flow's constraints, before and after the edit, on extracted wires.

=======  ========  ===============  ===============  ==============  ==============
Macro    Pins      Setup, 1.1       Setup, 1.2       Hold, 1.1       Hold, 1.2
=======  ========  ===============  ===============  ==============  ==============
u_ct0    address   +5.470 ns        +3.340 ns        +0.159 ns       +0.205 ns
u_ct0    enable    +3.998 ns        +2.049 ns        +0.134 ns       +0.135 ns
u_ct0    data      +6.547 ns        +6.547 ns        +0.128 ns       +0.128 ns
u_ct1    address   +5.388 ns        +3.443 ns        +0.116 ns       +0.114 ns
u_ct1    enable    +4.643 ns        +2.698 ns        +0.116 ns       +0.116 ns
u_ct1    data      +5.892 ns        +5.861 ns        +0.120 ns       +0.120 ns
=======  ========  ===============  ===============  ==============  ==============

The worst enable path runs in capture from ``word_fill_q`` of the register file
(group 3) through the table select term, the new write request, the stale read
gate, the pending read gate and the write logic of release 1.1 into
``A_MEN`` of ``u_ct0`` (group 0), with 10 ns between the two group edges. The
edit puts three gates on it (the request, stale read and pending read gates,
0.61 ns at the slow corner in an early attempt), and the rest of the loss was
not broken down. The path keeps 2 ns of slack, and the chip's worst setup
slack is still that of release 1.1.

Failures on the way
===================

Each attempt below stopped or failed a check, and the fix went into the
next one.

1. The first run stopped because the pattern for the macro pins in the slack
   report matched nothing (the flat names hold the hierarchy).
2. Two cells of release 1.1, the address buffer ``rebuffer3543`` and a tie cell
   beside ``u_ct0``, moved by about 1 um. Repair moves placed neighbours aside
   for the buffers that it adds, even on cells that it must not touch. The
   base cells are now locked during repair as well, by a switch of the common
   file that the valve mask script leaves off, because its DEF would change.
3. The frozen check listed a leaf-buffer exception that matched no change,
   since no new leaf was needed then. The exception was taken out, and came
   back with the scorer's flops, one of which needs a new leaf.
4. The testbench of release 1.2 failed in the scenes run on a one-sample line
   after a full line (design review, F6). The scorer's count of waiting line
   ends went into the patch and the script. Its review then found that a
   burst of line ends could fill object merge's FIFO (F7), and the drop of a
   third empty line end followed.

Equivalence and timing
======================

The equiv check proves the ECO netlist equal to the synthesized RTL with both
patches, and the rtl check matches it to the RTL (257 of 13,151 compare points
rest on random cycles, all in the gain multiplier of correction, as in
release 1.1). Setup and hold per mode are those of release 1.1: the worst
paths lie elsewhere.

Fill coupling
=============

``make r12-fill-timing`` extracted the routed layout of release 1.2 once
without and once with its metal fill, modelled as grounded metal, and timed
both. The worst slacks are listed below.

=======  ===============  ===========  ===========  =======  ==========  ============  =======
Mode     Corner           Setup bare   Setup fill   Change   Hold bare   Hold fill     Change
=======  ===============  ===========  ===========  =======  ==========  ============  =======
func     slow_1p08V_125C  1.254        1.151        -0.103   0.233       0.236         +0.003
func     fast_1p32V_m40C  6.277        6.260        -0.017   0.066       0.067         +0.001
shift    slow_1p08V_125C  0.975        0.507        -0.469   0.142       0.171         +0.029
shift    fast_1p32V_m40C  3.098        3.059        -0.038   0.026       0.035         +0.009
capture  slow_1p08V_125C  1.676        1.103        -0.572   0.142       0.171         +0.029
capture  fast_1p32V_m40C  3.098        3.059        -0.038   0.026       0.035         +0.009
=======  ===============  ===========  ===========  =======  ==========  ============  =======

Release 1.1 gave the same figures but in shift at the slow corner, where its
worst path kept 0.936 ns with fill. In release 1.2 the new path from
``word_fill_q`` through the write logic, the address pins of ``u_ct0`` and the
word-0 decode into ``word0_stale`` crosses the core twice on long wires: it
keeps 1.005 ns without fill and 0.507 ns with it, the least of any mode.
