=======================
Run 19: release 1.2
=======================

Closing runs
============

Commit 17afadb was cloned into an empty folder beside the folder that holds
the locked limits, so the lock check ran, and built with one ``make signoff
SIGNOFF_FLAGS=--record``: release 1.0 to GDS, the valve mask ECO to the GDS of
release 1.1, the table fill ECO to the GDS of release 1.2, then the whole
sign-off command of ``signoff/hre_chip_r12.toml`` in the functional power case
(run ``hre_chip_r12-func``) and in the shift power case (run
``hre_chip_r12-shift``), one after the other on eight cores, and the own
checks. It took 64 minutes from the empty folder, and ``make signoff`` printed
``signoff: every step passed``::

    SIGNOFF PASS hre_chip_r12-func: 32 passed; not applicable: levels, record
    SIGNOFF PASS hre_chip_r12-shift: 32 passed; not applicable: levels, record
    PASS scan shift: 12 chains, 1608 rounds
    PASS chain_lengths: mean 307.75, lengths 0:308, 1:308, 2:307, 3:306, 4:307, 5:308, 6:307, 7:308, 8:306, 9:310, 10:310, 11:308
    FIGURE latency_cycles_max 70
    XCHECK PASS
    FIGURE group_skew_ps_max 61.0
    PASS hold area: 2.29 % (under 8 %)

The record check wrote 22 figures of each run to ``runs/signoff.csv``. The
main figures are listed below beside those of release 1.1 (runs ``eco-func``
and ``eco-shift`` of run record 14).

==============================  ===============  ===============
Figure                          Release 1.1      Release 1.2
==============================  ===============  ===============
cells in synthesis              30,469           30,515
logic cells                     28,738           28,907
standard cell area              539,142 um2      540,229 um2
worst setup slack               +0.976 ns        +0.976 ns
worst hold slack                +0.026 ns        +0.026 ns
functional power, line 5        39.55 mW         39.62 mW
functional drop, VSS            0.137%           0.137%
shift power, window             34.97 mW         35.02 mW
shift drop, VSS                 0.061%           0.061%
idle fill time (bench)          not measured     2,049 cycles
cells added by the ECO          124              64
==============================  ===============  ===============

The power window of the functional case starts 24.5 us earlier than in
release 1.1 (at 1,447,880 ns), because the fills of the workload's table load
are shorter; it is still line 5 of the stream, 8,194 cycles long.

The bench of commit 17afadb lacked the two last cases of the bist run and the
judgement of the measured fill time (commit 8e5c377), so the control draw of
the mutant check caught 17 of 20 there, with mutant 93 alive (run record 18).
The later commits change the bench's cases, documents and records, and add
the make targets ``r12-bench-test`` and ``r12-fill-timing``; the layout, the
RTL and the sign-off configuration are the same.

Release runs
============

Release 1.2 is commit 7feaad3, tagged ``v1.2``. Against commit 17afadb of the
closing runs it changes the bench's cases (the last two of the bist run, the
judgement of the measured fill time, and the valve check after test mode),
documents, records and two make targets outside ``make signoff``. It was
cloned into an empty folder beside the folder of the locked limits and built
with one ``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff``,
which took 59 minutes together::

    SIGNOFF PASS hre_chip_r12-func: 33 passed; not applicable: levels
    SIGNOFF PASS hre_chip_r12-shift: 33 passed; not applicable: levels
    PASS scan shift: 12 chains, 1608 rounds
    FIGURE latency_cycles_max 70
    XCHECK PASS
    FIGURE group_skew_ps_max 61.0
    PASS hold area: 2.29 % (under 8 %)
    signoff: every step passed
    handoff: views in build/r12/handoff

The record check passed against the rows of the closing runs. Of the 148
figures of each run, only the RTL simulation time and the share of the
control mutant draw differ from the closing runs: 18 of 20 (90%) against 17
of 20, since the release's bench catches mutant 93. The final DEF, the final
netlist and the chain list of release 1.2 equal those of the closing build
byte for byte.

A first release run on commit a10655a was stopped during its functional run,
because ``make activity`` on the closing build had shown the shift run of the
bench failing on the final netlist in the project's simulator (``valve 22e4
with mask 0000: a masked valve fires`` at the end of the shift): the
masked-valve check judged the valves between the end of test mode and
``rst_n``, while the valve register still held scan bits. The check now rests
there, and the interface specification (section 8) says what the valves show
then. Commit 7feaad3 holds that fix.

CI, with ``.ci/run``, an empty HOME and its parts one after the other, passed
on commit 7feaad3 in 16 minutes 53 seconds beside the release run.

Not checked
===========

DRC with the kit's extra rules was not run on release 1.2. The inside of the
SRAM macros and pad cells, the metal fill's coupling in the sign-off
extraction (its bound is in the README), dynamic drop, the I/O rails and
glitch power were not checked.
