============================================
Run 22: hold gates and groups of release 2.0
============================================

Release 2.0 spreads the switched capacitance of scan shift over the four
stagger slots (specification, section 18). Run record 21 found slot 3 heavy
because group 3 held the operands of six multipliers and the table write bus,
and slots 1 and 2 light because groups 1 and 2 held no multiplier operand. The
change was made in two steps, each judged on a full layout of the tree
(``make gds``, then a partial sign-off run of the power and drop checks in
the shift case for the typical SPEF, then the scan shift part of ``make
activity`` and ``make activity-split``).

Step 1: hold gates
==================

AND gates after the operand banks of every multiplier, the MAC and lane
enables, the table write bus and the BIST address bus hold their functional
fanout at 0 while the applied scan enable is 1 (specification, section 11.4).
The first layout (run ``hold1``) failed the activity loads: four AND gates of
the unused coefficient bits 60 to 63 drove nothing, so their nets had no
parasitics. The gates now cover only the 60 bits that five classes use. The
second (run ``hold2``) failed the same way on one inverter that repair had
left driving nothing; the ECO stage now removes such a cell
(``flow/eco.tcl``, one removed on this layout).

With the groups of release 1.2 the hold gates take 75 pF off a shift round,
but slot 2 becomes the busiest, at 1.10 times the mean slot, as listed below
(fill rounds, pF).

==================  ========  ========  ========  ========  =========  =========
Layout              Slot 0    Slot 1    Slot 2    Slot 3    Round      Busiest /
                                                                       mean slot
==================  ========  ========  ========  ========  =========  =========
release 1.2         69.17     45.82     48.71     102.10    265.81     1.536
hold gates          44.94     45.23     52.62     48.04     190.83     1.103
hold gates, groups  46.05     45.34     49.39     49.07     189.84     1.041
==================  ========  ========  ========  ========  =========  =========

Step 2: groups
==============

The split of run ``hold2`` gave the capacitance that each movable bank
launches in its own slot, and each group's tree about 0.0143 pF a flop. A
search over moves of up to three of them (class MACs, projection lanes and
control, the label buffer and free list of the object merge, the scorer's
shared registers and the memory wrappers), with every group kept at 924 to
939 flops so that its chains stay within 1% of the mean, gave the table below
for the best moves.

=====================================================  =========  ============
Moves                                                  Busiest /  Flops by
                                                       mean slot  group
=====================================================  =========  ============
lane 1 to group 2, ``u_ot0`` and ``u_timeline`` to 0   1.039      931, 927,
                                                                  927, 937
class 2 MAC to 0, free list to 2, ``u_ct0`` to 1       1.040      split of the
                                                                  merge needed
class 2 MAC to 1, free list to 2                       1.045      split of the
                                                                  merge needed
=====================================================  =========  ============

The first was taken: it moves 126 flops each way, so no chain changes
length, and needs no split of the object merge. Its layout (run ``group1``)
gave 1.041, as listed in the first table. The merge was not split, since
the balance was met without it.

The power of the shift case over its whole window at the typical corner fell
as listed below (partial sign-off runs of the power and drop checks).

==================  ==========  =========
Layout              Power       Run
==================  ==========  =========
release 1.2         35.02 mW    ``hre_chip_r12-shift``
hold gates          32.60 mW    ``hold2_shift``
hold gates, groups  32.54 mW    ``group1_shift``
==================  ==========  =========

Checks on the way
=================

The bench passed 17 of 17 items on the RTL with the hold gates, and the
coverage and mutant bars were met (run ``hold_mutants``). A new survivor is a
hold gate of the BIST address held open (``hold_n`` stuck at 1 on bit 9): it
changes only what switches in shift, which no pin shows, and the activity
targets measure the hold as a whole. ``make hold-assert-test`` ran the bench's
shift run on a copy of the clock root that applies the scan enable at the end
of slot 1; the assertion ``applied_at_idle_round`` failed there three times
and not on the design. The synthesized netlist with the hold gates was proved
equal to the RTL of release 1.2 at commit f8e9eea with ``scan_en`` and
``test_mode`` at 0 (``make equiv-1.2``, exit 0); the proof is repeated on the
final RTL in run record 23.

Not checked
===========

The search took each bank's launched capacitance as fixed when it moves, and
placement changes with every layout, so the figures of the chosen move are
those of its own layout, not of the search. Only seed 1 of the scan shift
simulation was run.
