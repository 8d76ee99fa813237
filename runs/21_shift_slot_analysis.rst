=====================================
Run 21: shift slots of release 1.2
=====================================

Before any change for release 2.0, the layout of release 1.2 was rebuilt from
commit 7feaad3 (``make r12`` in a clean clone) and its shift switching was
taken apart. The scan shift simulation of that layout switches 69.17, 45.82,
48.71 and 102.10 pF of net capacitance in slots 0 to 3 (265.81 pF a round),
so slot 3 carries 1.54 times the mean slot, although every group holds a
quarter of the flops (specification, section 14.2).

Runs
====

``make activity`` ran in the clone with the typical SPEF of run
``r12_slot0`` (run ``r12-activity-2``, 16 minutes 25 seconds). Its tables equal
those of run ``r12-activity`` of the specification to the last digit, so the
rebuilt layout is that of release 1.2. ``make activity-split``, run from this tree on the clone's results, then split
every slot of the fill rounds (324 rounds of the first load in which every
chain holds random bits) by the unit of each net's driver and by the
register banks of the slot's group in each net's fan-in cone (run
``r12-split``, 55 seconds). The split adds up to the activity figures in
every slot.

Four partial sign-off runs of the power and drop checks (runs ``r12_slot0``
to ``r12_slot3``, ``signoff run signoff/hre_chip_r12.toml -j 4 -D
variant=slotN --only power,ir`` in the clone, with the variants that ``make
slot-power`` now uses, tabulated by ``scripts/slot_power.py``) each counted
one 10 ns slot of round 590 of the shift window, from 2.5 ns before the
slot's ``clk`` edge.

Cause
=====

The part of each slot that the logic behind the flops switches differs by a
factor of 3.4, while the flops' own outputs and the clock trees differ by
less than 1.5, as listed below (pF, mean of the fill rounds).

======  ============  ============  =================
Slot    Flop outputs  Clock trees   Logic launched by
                      (group, clk)  the slot's flops
======  ============  ============  =================
0       16.01         13.81         38.73
1       12.65         12.71         19.92
2       13.26         13.84         21.01
3       18.06         14.59         68.69
======  ============  ============  =================

Group 3 holds the operands of six multipliers: the scorer's pair multiplier
(``operand_a``, ``operand_b``, 5.70 pF), and the five coefficient
multipliers of the class MACs, whose operands ``value`` (20 flops, 21.87 pF)
and the coefficient pin register ``u_coeffs/rdata_q`` (64 flops, 8.16 pF) are
both group 3 flops. The MACs of classes 0 to 3 sit in groups 1 and 2, yet
they switch 20.0 pF in slot 3, twice what they switch in their own slots.
The register block adds 22.76 pF, half of it the 64-bit table write bus
``{data_hi_q, word_lo_q}`` (11.51 pF), which crosses the die to every unit
and macro data input. The BIST address bus (2.92 pF) and three one-flop MAC
enables (5.48 pF) add the rest.

Slot 0 is second because group 0 holds both operands of the four projection
multipliers (``multiply_sample`` 9.42 pF, ``u_weights/rdata_q`` 9.13 pF),
the correction multiply (``dark_value``, ``dark_gain``, 4.09 pF) and the lane
enables (``stage_valid``, 4.06 pF). Groups 1 and 2 hold no multiplier
operand: group 1 is mostly the object merge, wide storage whose capacitance
is its own outputs, and group 2 the object table and run list read registers
and three accumulators.

The power and drop of each slot at the typical corner are listed below (core
is the total less the pads, whose own current the drop leaves out). The pads
switch 23.8 mW in slots 0, 2 and 3 and none in slot 1 of this round, from
the chain outputs and the round phase output into 10 pF.

====  ========  ========  ========  ========  ========  ========
Slot  Total     Pads      Core      Comb.     Drop VDD  Drop VSS
====  ========  ========  ========  ========  ========  ========
0     41.11 mW  23.77 mW  17.34 mW  4.37 mW   0.723 mV  0.875 mV
1     13.00 mW  0.06 mW   12.94 mW  2.27 mW   0.597 mV  0.879 mV
2     39.79 mW  23.80 mW  15.99 mW  3.05 mW   0.597 mV  0.845 mV
3     45.94 mW  23.77 mW  22.17 mW  8.01 mW   0.902 mV  1.220 mV
====  ========  ========  ========  ========  ========  ========

Slot 3 draws 1.30 times the mean core power and 1.40 times the drop of the
other slots. Its combinational power is 1.8 to 3.5 times theirs.

Consequence
===========

Regrouping alone cannot move the multiplier cones, since each multiplier's
operands must share a group with one another only if the cone is to switch
in one slot, and the MACs' operands feed five multipliers at once. The
heavy cones serve nothing in shift, where the macros are disabled and the
results are never captured, so release 2.0 holds the functional fanout of
their operand banks at 0 while the applied scan enable is 1, and then
regroups by the capacitance that remains.

The slack of the paths that each candidate bank launches, in functional mode
at the slow corner on the same layout (``make bank-slack`` with the slow SPEF
of run ``r12_slack``), is positive for all 45 banks. The least is
``u_scorer/value`` at +1.254 ns, the worst setup path of the chip; sign-off
gives +1.255 ns for the same path.

Not checked
===========

The split shares a net among the banks in its static fan-in cone by flop
count, not by which flops toggled, and charges a net's whole wire to its
driver. The simulation has no gate delays, so glitches in the multipliers are
not counted, and slot 3's excess is likely larger than shown. The per-slot
power runs sample one round only.
