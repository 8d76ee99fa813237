=================================
Run 32: release 2.2 sign-off runs
=================================

Record run
==========

Commit 9b4aaee, which holds the final edit of release 2.2 (run record 31),
was cloned into an empty folder beside the folder of the locked limits and
built with one ``make signoff SIGNOFF_FLAGS=--record``. The build ran
release 2.0 from its RTL to the filled GDS, the change of release 2.1 on that
final database, the change of release 2.2 on the final database of release
2.1, the whole sign-off command of ``signoff/hre_chip_r22.toml`` in the
functional and the shift power case one after the other on eight cores, and
the own checks. It took 88 minutes and ended ``signoff: every step
passed``::

    SIGNOFF PASS hre_chip_r22-func: 32 passed; not applicable: levels, record
    SIGNOFF PASS hre_chip_r22-shift: 32 passed; not applicable: levels, record

The lock check ran, since the clone stood beside the lock, and passed. The
record check wrote 22 figures of each case to ``runs/signoff.csv``, which the
release commit takes over. The crossings check passed 21 of 21 items in both
cases without the functional waiver on the camera data. The frozen check and
the goals passed with every item at 0 (base layers, ports, pins, pin order,
outline and clock tree against the final DEF of release 2.1; cells added,
removed, moved and resized). The bench passed all twelve runs (17 items) and
the gate-level bench on both netlists (24 items).

The figures are listed below beside those of the record run of release 2.1
(run record 30).

===============================  =====================  =====================
Figure                           Release 2.2 (9b4aaee)  Release 2.1 (895ff53)
===============================  =====================  =====================
verdict, both cases              SIGNOFF PASS           SIGNOFF PASS
worst setup slack                +0.491 ns (shift)      +0.492 ns (shift)
setup slack, func, capture       +1.259 ns, +1.925 ns   +1.259 ns, +1.925 ns
worst hold slack                 +0.076 ns (fast)       +0.076 ns (fast)
power, functional case           40.44 mW               40.43 mW
drop, functional (VSS, VDD)      0.147%, 0.075%         0.146%, 0.075%
power, shift case                32.57 mW               32.56 mW
drop, shift (VSS, VDD)           0.051%, 0.029%         0.051%, 0.029%
wire length                      2,025,786 um           2,021,000 um
synthesized cells                31,389                 31,312
mutants caught                   27 of 30, 17 of 20     27 of 30, 18 of 20
DRC markers                      0 (591 rules)          0 (591 rules)
LVS                              27 of 27               27 of 27
===============================  =====================  =====================

The own checks of that build printed::

    hold  299 hold gates in the netlist, 299 watched, 0 outputs not at 0 in 6459 cycles with the applied scan enable at 1
    PASS scan shift: 12 chains, 1618 rounds
    PASS chain_lengths: mean 309.75, lengths 0:310, 1:310, 2:309, 3:309, 4:309, 5:309, 6:309, 7:309, 8:309, 9:312, 10:311, 11:311
    FIGURE latency_cycles_max 70
    XCHECK PASS
    FIGURE group_skew_ps_max 69.0
    PASS hold area: 2.01 % (under 8 %)
    PASS slot balance: busiest shift slot (slot 3) 1.048 times the mean slot over 326 fill rounds, bound 1.10
    PASS shift round: 191.37 pF switched in a shift round, mean of 326 fill rounds, bound 265.8 pF
    PASS busiest cycle: largest shift or idle cycle 108.55 pF (idle, hold release, slot 0, 26335.00 ns), bound the largest capture cycle 142.51 pF (26375.00 ns)
    PASS flop toggle shares: flop toggles of the shift slots 24.92%, 24.75%, 25.52%, 24.82% of the round, bound 24% to 26%
    PASS gds compare: only allowed layers differ
    [eqcheck] Verdict: EQUIVALENT (exit 0)
    merge-read-flag: no read in flight where the BIST start is accepted or clear acts

``make handoff`` then ran in the same build and collected the views of
release 2.2 in ``build/r22/handoff/``. Its pin table and chain order equal
``doc/release_2_2/``.

Release run
===========

The release commit 140a963 adds the record figures of the run above to
``runs/signoff.csv`` and documents only. It was cloned into an empty folder
beside the lock and built with ``make signoff SIGNOFF_FLAGS=--release``,
followed by ``make handoff``::

    SIGNOFF PASS hre_chip_r22-func: 33 passed; not applicable: levels
    SIGNOFF PASS hre_chip_r22-shift: 33 passed; not applicable: levels

The record check passed 24 of 24 items in each case, and every own check of
``make signoff`` passed. Its final DEF, both netlists, chain list,
LEF, SPEF, Liberty models and pin tables are byte-identical to those of the
record build. The GDS differs only in its header dates, and the layer
comparison finds no difference.

CI (``.ci/run`` from a clean clone of 140a963, with an empty home directory)
passed in 586 s (run ``ci22e``).

Not run
=======

``make slot-power`` was not run on release 2.2, so the per-slot power and
drop of the specification, section 14.2, are those of releases 2.0 and 2.1.
The change touches 48 nets of the functional logic, and the slot balance
above moved from 1.046 to 1.048.
