=======================
Run 13: release 1.0
=======================

Release 1.0 is commit 87539c0. It was cloned into an empty folder and built
with one ``make signoff SIGNOFF_FLAGS=--release``: synthesis, layout, fill and
GDS, then the whole sign-off command at the release bars in the functional
power case (run ``rel-func``) and in the shift power case (run ``rel-shift``),
one after the other on eight cores, and then the own checks. ``make handoff``
followed in the same folder. The clone sat beside the folder that holds the
locked limits, so the lock check ran.

Against the closing build of commit 3587071 (run record 11), the release
commit adds ``make activity`` (run record 12), a corrected message of the scan
shift testbench and a tighter size bar. The locked ``cells = 62000`` is meant
as twice the planned 31,000 cells, while the size check reads it as the
planned size and allows 1.5 times it. ``size_ratio = 0.75`` in the
configuration holds synthesis to 46,500 cells, 1.5 times the plan.

Verdicts
========

Both runs ended in SIGNOFF PASS, and ``make signoff`` printed ``signoff:
every step passed`` after 5,722 s (about 95 minutes) from the empty folder.
The functional run took 47 minutes and the shift run 43. ``make handoff``
then built every view in 13 s::

    SIGNOFF PASS hre_chip-func: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS hre_chip-shift: 31 passed; not applicable: frozen, levels, faults
    PASS scan shift: 12 chains, 1598 rounds
    PASS chain_lengths: mean 305.75, lengths 0:305, 1:305, 2:305, 3:305, 4:304, 5:304, 6:307, 7:306, 8:306, 9:308, 10:307, 11:307
    FIGURE latency_cycles_max 70
    XCHECK PASS
    FIGURE group_skew_ps_max 59.0
    PASS hold area: 2.31 % (under 8 %)
    handoff: views in build/handoff

The size check read the new bar::

    pass cells: 28764 cells (at most 46500), buffers and ties aside; 62000 planned

DRC ran 591 rules of the kit's deck and its density rules with no marker, and
the lock, rebuilt, LVS, routing, antenna and grid checks passed on the same
GDS.

A release run does not record, so the record check compared the main figures
of each run with ``runs/signoff.csv`` (23 items each) and passed.

Every figure of both runs (140 each) equals that of the closing runs except
the time of the RTL simulation. The final DEF, the synthesized and final
netlists, the routed database, the chain list and the routed picture equal
those of the closing build byte for byte, and the GDS does so once the time
stamps in its library and cell headers are left out. The figures are listed
below.

==============================  ==============  ==============
Figure                          rel-func        rel-shift
==============================  ==============  ==============
worst setup slack               +0.980 ns       +0.980 ns
worst hold slack                +0.028 ns       +0.028 ns
cell area                       537,159 um2     537,159 um2
logic cells (synthesis)         28,764          28,764
die area                        6,100,900 um2   6,100,900 um2
power (window)                  39.45 mW        34.32 mW
worst drop VDD                  0.845 mV        0.421 mV
worst drop VSS                  1.636 mV        0.715 mV
drop against 1.6%               0.136%          0.060%
DRC markers                     0               0
==============================  ==============  ==============

A first release run on commit 8a2b098 (runs ``rel-func-8a2b098`` and
``rel-shift-8a2b098``), before the size bar was tightened, passed in the same
way in 5,308 s, with 31 checks passed in each case and the same figures.

Not checked
===========

A release of over 10,000 cells leaves out the kit's extra DRC rules. DRC and
LVS read the SRAM macros and the kit's pad cells as black boxes, and 805 DRC
markers inside them, where a bond pad meets its I/O cell, are not counted. The
fill's coupling is not in the sign-off extraction (its bound is in run record
10). Power is from zero-delay activity, so glitch power is left out, and the
drop analysis leaves out the pads' own current and the I/O rails. No dynamic
drop was analysed.
