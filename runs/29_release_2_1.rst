==========================
Run 29: release 2.1 record
==========================

Record run
==========

Commit bb0b067 was cloned into an empty folder and built with one ``make
signoff SIGNOFF_FLAGS=--record``: release 2.0 from its RTL to the filled GDS,
then the change of release 2.1 on that final database (patched copy,
synthesis, connections, routing of the new branches, netlists, GDS with
Metal1 to Metal3 filled again), the whole sign-off command of
``signoff/hre_chip_r21.toml`` in the functional power case (run
``hre_chip_r21-func``) and in the shift power case (run
``hre_chip_r21-shift``), one after the other on eight cores, and the own
checks. The CI run below ran beside it. The clone did not stand beside the
folder that holds the locked limits, so the sign-off command's lock check
found nothing to compare and was not applicable; the lock check of the tree
(``signoff run signoff/hre_chip_r21.toml --only lock``, run ``lock_check``)
passed. The two sign-off runs ended::

    SIGNOFF OPEN hre_chip_r21-func (not signed off): 30 passed; open: electrical; not applicable: lock, levels, record
    SIGNOFF OPEN hre_chip_r21-shift (not signed off): 30 passed; open: electrical; not applicable: lock, levels, record

Every check passed but the slew limit, which ``signoff/pending`` lists::

    OPEN  electrical   25 of 28 items passed
          fail slew/func/slow_1p08V_125C: 2 pins over; worst spare_correction_or2_0/A 2.639 ns
               (at most 2.507), u_core/u_registers/_1692_/Y 2.639 ns (at most 2.507)

The frozen table and goals passed with every item at 0 changes::

    base_layers 0 changes, ports 0, pins 0, pin_order 0, outline 0, clock_tree 0
    layer/Metal4, Via3, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes each
    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0); nets_rerouted 64

The figures of the two runs are listed below, with those of release 2.0 (run
record 23) beside them.

===============================  =====================  =====================
Figure                           Release 2.1            Release 2.0
===============================  =====================  =====================
worst setup slack                +0.492 ns (shift)      +0.492 ns (shift)
setup slack, func                +1.259 ns              +1.259 ns
worst hold slack                 +0.076 ns              +0.076 ns
power, functional case           40.43 mW               40.42 mW
drop, functional (VSS, VDD)      0.146%, 0.075%         0.146%, 0.075%
power, shift case                32.56 mW               32.54 mW
drop, shift (VSS, VDD)           0.051%, 0.029%         0.051%, 0.029%
wire length                      2,022,000 um           2,004,400 um
synthesized cells                31,312                 31,321
DRC markers                      0 (591 rules)          0 (591 rules)
LVS                              27 of 27               27 of 27
===============================  =====================  =====================

The own checks then ran in the record build::

    hold  299 hold gates in the netlist, 299 watched, 0 outputs not at 0 in 6459 cycles with the applied scan enable at 1
    PASS scan shift: 12 chains, 1618 rounds
    PASS chain_lengths: mean 309.75, lengths 0:310, 1:310, 2:309, 3:309, 4:309, 5:309, 6:309, 7:309, 8:309, 9:312, 10:311, 11:311
    FIGURE latency_cycles_max 70
    XCHECK PASS
    FIGURE group_skew_ps_max 69.0
    PASS hold area: 2.01 % (under 8 %)
    PASS gds compare: only allowed layers differ
    Verdict: EQUIVALENT (exit 0) ... register by register, assuming inputs held at constants: scan_en=0, test_mode=0
    merge-read-flag: no read in flight where the BIST start is accepted or clear acts

``make signoff`` ended ``signoff: FAIL in activity-targets``, because the
load count of the activity figures stopped on two nets of spare tie cells
whose every load the change took (``spare_correction_low_8`` and one more),
which the extraction leaves out::

    activity_loads: 2 connected nets missing from build/signoff/hre_chip_r21-shift/parasitics/typ_1p20V_25C.spef, first spare_correction_low_8

Commit f1e4000 counts a net with no input pin as no load and still fails a
loaded net that the parasitics lack. ``make activity-targets`` then ran
again in the same build, on the same netlist and parasitics, and passed::

    PASS slot balance: busiest shift slot (slot 3) 1.046 times the mean slot over 326 fill rounds, bound 1.10
    PASS shift round: 191.10 pF switched in a shift round, mean of 326 fill rounds, bound 265.8 pF
    PASS busiest cycle: largest shift or idle cycle 108.54 pF (idle, hold release, slot 0, 26335.00 ns), bound the largest capture cycle 142.19 pF (26375.00 ns)
    PASS flop toggle shares: flop toggles of the shift slots 24.92%, 24.75%, 25.52%, 24.82% of the round, bound 24% to 26%

The layer comparison found differences on Metal1, Via1, Metal2, Via2 and
Metal3 and on the fill of Metal1 to Metal3 alone, as listed below (XOR in
um2); every other layer and datatype, the base layers and their fill, Via3
and everything above with their fill, and the seal ring, was equal.

=========  ===============  =========
Layer      Name             XOR (um2)
=========  ===============  =========
8/0        Metal1.drawing   3.210
8/22       Metal1.filler    8.586
10/0       Metal2.drawing   2,464.086
10/22      Metal2.filler    5,366.072
19/0       Via1.drawing     2.256
29/0       Via2.drawing     35.992
30/0       Metal3.drawing   1,209.789
30/22      Metal3.filler    2,559.065
=========  ===============  =========

Hand-off
========

``make handoff`` stopped first in the timing model of the slow corner, for
the same two tie nets::

    Error: timing_model.tcl, 68 the SPEF leaves 2 driver(s) without parasitics, first spare_correction_tielo_8/L_LO

Commit bc50f52 passes a driver whose net has no input pin and no port.
``make handoff`` then built every view of release 2.1 in the record build,
and its pin table and chain order equal the committed tables in
``doc/release_2_1``.

CI
==

``.ci/run`` ran in a clean clone of commit 21d6945 with an empty home
directory and only the tool paths in its environment (run ``ci21``), beside
the record run. It passed in 539 s. A second run on commit eb41361, which
holds every fix above, passed in 660 s (run ``ci21b``).

Not run
=======

No release run (``SIGNOFF_FLAGS=--release`` from a clean clone of the release
commit) was made of release 2.1, because the slew item is open and the
session's time ran out. ``make fill-timing``, the strict antenna probe and the kit's extra DRC rules
were not run on release 2.1.

Slot and capture windows
========================

``make slot-power SIGNOFF_CONFIG=signoff/hre_chip_r21.toml`` ran the four
slot windows and the capture window on the layout of release 2.1 in the
working tree (run ``r21_slots``, the layout of commit bb0b067, whose
scripts the record commit keeps)::

    window     total      pads      core     clock       seq      comb  drop VDD  drop VSS
    0          38.75     23.78     14.97      1.93      8.70      1.78     0.602     0.784
    1          21.33      7.97     13.36      1.77      8.17      2.49     0.611     0.845
    2          31.77     15.91     15.86      1.94      8.68      2.86     0.495     0.775
    3          37.79     23.77     14.01      1.98      8.74      2.17     0.580     0.856
    capture   126.18     63.29     62.89      6.83     24.87     17.50     1.420     2.500
    core power: mean 14.55 mW, busiest slot 1.09 times the mean

The figures are within 0.2 mW and 0.01 mV of those of release 2.0 (run
record 28).
