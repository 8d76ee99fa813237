=======================
Run 16: release 1.1
=======================

Release 1.1 is commit 3cb20d4. It was cloned into an empty folder beside the
folder that holds the locked limits, so the lock check ran, and built with one
``make signoff SIGNOFF_FLAGS=--release``: release 1.0 to GDS, the ECO to the
GDS of release 1.1, then the whole sign-off command of the ECO configuration
at the release bars in the functional power case (run ``rel11-func``) and in
the shift power case (run ``rel11-shift``), one after the other on eight
cores, and then the own checks. ``make handoff`` followed in the same folder.
Against commit f30b87e of the closing runs ``eco-func`` and ``eco-shift`` (run
record 14), the release commit changes only documents, the run records, the
recorded figures, a make target for the fill report and configuration
variants of the power table.

Verdicts
========

Both runs ended in SIGNOFF PASS, and ``make signoff`` printed ``signoff:
every step passed`` after 52 minutes from the empty folder. ``make handoff``
then built every view::

    SIGNOFF PASS hre_chip_eco-func: 33 passed; not applicable: levels
    SIGNOFF PASS hre_chip_eco-shift: 33 passed; not applicable: levels
    PASS scan shift: 12 chains, 1598 rounds
    PASS chain_lengths: mean 307.08, lengths 0:308, 1:307, 2:306, 3:306, 4:307, 5:308, 6:307, 7:308, 8:306, 9:308, 10:307, 11:307
    FIGURE latency_cycles_max 70
    XCHECK PASS
    FIGURE group_skew_ps_max 59.0
    PASS hold area: 2.30 % (under 8 %)
    handoff: views in build/eco/handoff

Every figure of both runs (145 each) equals that of ``eco-func`` and
``eco-shift`` except the time of the RTL simulation, and the final DEF, the
final netlist and the chain list of release 1.1 equal those of the closing
build byte for byte. The size check read::

    pass cells: 28738 cells (at most 46500), buffers and ties aside; 31000 planned

A release run does not record, so the record check compared the main figures
of each run with ``runs/signoff.csv`` and passed. The frozen, goals and faults
checks passed at the release bars, and DRC ran the kit's main rules and
density, since a release of over 10,000 cells leaves out the extra rules
(those ran once on the same layout, run record 15).

Not checked
===========

DRC and LVS read the SRAM macros and the kit's pad cells as black boxes, and
805 DRC markers inside them, where a bond pad meets its I/O cell, are not
counted. The fill's coupling is not in the sign-off extraction (its bound is
given in the README). Power is from zero-delay activity, so glitch power is
left out, and the drop analysis leaves out the pads' own current and the I/O
rails. No dynamic drop was analysed.
