=================================
Run 30: release 2.1 sign-off runs
=================================

Record run
==========

Commit 895ff53, which holds routing attempt 14 (run record 26, section 4.2)
and an empty ``signoff/pending``, was cloned into an empty folder beside the
folder of the locked limits and built with one ``make signoff
SIGNOFF_FLAGS=--record``. The build ran release 2.0 from its RTL to the
filled GDS, the change of release 2.1 on that final database, the whole
sign-off command of ``signoff/hre_chip_r21.toml`` in the functional and the
shift power case one after the other on eight cores, and the own checks. It
took 135 minutes and ended ``signoff: every step passed``::

    SIGNOFF PASS hre_chip_r21-func: 32 passed; not applicable: levels, record
    SIGNOFF PASS hre_chip_r21-shift: 32 passed; not applicable: levels, record

The lock check ran this time, since the clone stood beside the lock, and
passed. The record check wrote 22 figures of each case to
``runs/signoff.csv``, which commit dbcd843 took over. Its message names
commit 0e1076e as that of the record run in error; the run was made on
895ff53, and 0e1076e adds only documents to it.

The frozen table and goals passed with every item at 0::

    base_layers 0 changes, ports 0, pins 0, pin_order 0, outline 0, clock_tree 0
    layer/Metal4, Via3, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes each
    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)

The electrical check passed all 28 items, the slew of every pin in the three
modes at the three corners among them. The figures are listed below beside
those of the first record run of release 2.1 (run record 29, attempt 11).

===============================  =====================  =====================
Figure                           Attempt 14 (895ff53)   Attempt 11 (bb0b067)
===============================  =====================  =====================
verdict, both cases              SIGNOFF PASS           SIGNOFF OPEN (slew)
worst setup slack                +0.492 ns (shift)      +0.492 ns (shift)
setup slack, func, capture       +1.259 ns, +1.925 ns   +1.259 ns, +1.925 ns
worst hold slack                 +0.076 ns (fast)       +0.076 ns (fast)
slew over the limit              none                   2.639 ns (2.507)
power, functional case           40.43 mW               40.43 mW
drop, functional (VSS, VDD)      0.146%, 0.075%         0.146%, 0.075%
power, shift case                32.56 mW               32.56 mW
drop, shift (VSS, VDD)           0.051%, 0.029%         0.051%, 0.029%
wire length                      2,021,000 um           2,022,000 um
synthesized cells                31,312                 31,312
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
    PASS slot balance: busiest shift slot (slot 3) 1.046 times the mean slot over 326 fill rounds, bound 1.10
    PASS shift round: 191.09 pF switched in a shift round, mean of 326 fill rounds, bound 265.8 pF
    PASS busiest cycle: largest shift or idle cycle 108.52 pF (idle, hold release, slot 0, 26335.00 ns), bound the largest capture cycle 142.21 pF (26375.00 ns)
    PASS flop toggle shares: flop toggles of the shift slots 24.92%, 24.75%, 25.52%, 24.82% of the round, bound 24% to 26%
    PASS gds compare: only allowed layers differ
    Verdict: EQUIVALENT (exit 0) ... register by register, assuming inputs held at constants: scan_en=0, test_mode=0
    merge-read-flag: no read in flight where the BIST start is accepted or clear acts

The proof of the read flags includes a task that must fail (``reach``, the
model without its constraints reaching a BIST start just after a read), and
it failed as it must.

The layer comparison found differences on Metal1, Via1, Metal2, Via2 and
Metal3 and on the fill of Metal1 to Metal3 alone, as listed below (XOR in
um2). Every other layer and datatype was equal.

=========  ===============  =========
Layer      Name             XOR (um2)
=========  ===============  =========
8/0        Metal1.drawing   4.388
8/22       Metal1.filler    11.186
10/0       Metal2.drawing   2,324.311
10/22      Metal2.filler    5,410.413
19/0       Via1.drawing     2.403
29/0       Via2.drawing     31.971
30/0       Metal3.drawing   1,156.301
30/22      Metal3.filler    2,251.213
=========  ===============  =========

Release run
===========

Release 2.1 is commit dbcd843. Against commit 895ff53 of the record run it
adds run record 26's section on attempt 14, the renewed spare table and the
record run's ``runs/signoff.csv``. It was cloned into an empty folder beside
the folder of the locked limits and built with one ``make signoff
SIGNOFF_FLAGS=--release`` and then ``make handoff``, which took 132 minutes
together::

    SIGNOFF PASS hre_chip_r21-func: 33 passed; not applicable: levels
    SIGNOFF PASS hre_chip_r21-shift: 33 passed; not applicable: levels
    PASS scan shift: 12 chains, 1618 rounds
    FIGURE latency_cycles_max 70
    XCHECK PASS
    FIGURE group_skew_ps_max 69.0
    PASS hold area: 2.01 % (under 8 %)
    PASS slot balance: busiest shift slot (slot 3) 1.046 times the mean slot over 326 fill rounds, bound 1.10
    PASS gds compare: only allowed layers differ
    signoff: every step passed
    handoff: views in build/r21/handoff

The record check passed all 24 items of each case against the rows of the
record run, and every ``FIGURE`` line of the own checks equals the record
run's. The synthesized netlists of both releases, the final DEF and netlists
of release 2.0, and the patched DEF, pin list, final DEF, both final
netlists and chain list of release 2.1 are byte-identical to the record
build's. So is every hand-off view (GDS apart), the Liberty models, SPEF,
LEF, pin table, chain order and drop results among them. Only the scripts
of the drop runs, which name the build folder, differ. The two GDS files of
release 2.1 differ in their header dates, and a layer-by-layer comparison
of them (``scripts/gds_compare.py`` with no layer allowed) found no
difference. The pin table and chain order of the release build equal the
committed tables in ``doc/release_2_1``.

Fill coupling
=============

``make fill-timing FLOW_DIR=build/r21/flow FILL_GDS=build/r21/flow/hre_chip.gds
FILL_TIMING_DIR=build/fill_timing_r21`` ran on the layout of attempt 14 in
the working tree (commit 895ff53). It extracts the final DEF once bare and
once with the fill shapes of the GDS as grounded metal, and times each mode
at both corners from each. The fill adds 12.1% to the capacitance of all
nets and 6.0% to that of the clock nets. The worst slacks (ns) are listed
below.

=======  ===============  ==========  ======  =======  =========  ======  =======
Mode     Corner           Setup bare  Filled  Change   Hold bare  Filled  Change
=======  ===============  ==========  ======  =======  =========  ======  =======
func     slow_1p08V_125C  1.259       1.180   -0.079   0.231      0.263   +0.032
func     fast_1p32V_m40C  6.306       6.282   -0.024   0.076      0.079   +0.003
shift    slow_1p08V_125C  0.491       0.427   -0.064   0.231      0.263   +0.032
shift    fast_1p32V_m40C  3.094       3.081   -0.014   0.076      0.079   +0.003
capture  slow_1p08V_125C  1.871       1.683   -0.189   0.231      0.263   +0.032
capture  fast_1p32V_m40C  3.094       3.081   -0.014   0.076      0.079   +0.003
=======  ===============  ==========  ======  =======  =========  ======  =======

The fill costs at most 189 ps of setup slack (capture, slow corner, against
150 ps on release 2.0), and the worst slack with fill is +0.427 ns (shift,
slow). Hold gains. The sign-off extraction still reads the DEF without fill.

CI
==

``.ci/run`` ran in a clean clone of commit 0e1076e with an empty home
directory, beside the record run (run ``ci22``), and passed in 593 s. A first
start of it with an emptied environment stopped in the floorplan, because
the flow's home folder comes from the environment; the run that passed kept
the machine's environment and emptied only the home directory.

Slot and capture windows
========================

``make slot-power SIGNOFF_CONFIG=signoff/hre_chip_r21.toml`` ran the four
slot windows and the capture window in the record build, after ``make
signoff`` (30 minutes)::

    window     total      pads      core     clock       seq      comb  drop VDD  drop VSS
    0          38.75     23.78     14.97      1.93      8.70      1.78     0.602     0.784
    1          21.34      7.97     13.36      1.77      8.17      2.49     0.611     0.845
    2          31.77     15.91     15.86      1.94      8.68      2.86     0.495     0.776
    3          37.78     23.77     14.01      1.98      8.73      2.17     0.579     0.856
    capture   126.17     63.29     62.89      6.83     24.87     17.50     1.420     2.500
    core power: mean 14.55 mW, busiest slot 1.09 times the mean

The figures are within 0.01 mW and 0.001 mV of those of attempt 11 in the
working tree (run ``r21_slots``, run record 29).

Hand-off
========

``make handoff`` built every view of release 2.1 in the record build. The
Liberty models are written one corner a session, and the fast model's
clock-to-output of ``valve[5]`` is 2.32 to 4.48 ns against 5.59 to 9.22 ns
in the slow one, so the fast view does not carry the slow delays.

A run of ``.ci/run`` on commit a7072f3, the tree after the release run
whose later commits change documents only, passed in 673 s with an empty
home directory (run ``ci22c``).
