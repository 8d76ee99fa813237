=====================================================================
Run 20: extra DRC rules, strict antenna deck and power of release 1.2
=====================================================================

Three partial checks ran on the layout of the release build of commit 7feaad3
(run record 19), whose final DEF is byte for byte that of the record build of
commit 17afadb (sha256 d2e95ec1...; GDS sha256 0f92f0f4..., which differs from
the record build's GDS only in its time stamps). They ran side by side, the
DRC on four threads, the antenna deck and the power runs on one to four.

DRC with the kit's extra rules
==============================

Run ``r12_extra_drc`` ran the sign-off DRC check once with the kit's extra
rules, which a sign-off run at the release bars leaves out above 10,000
cells::

    signoff run signoff/hre_chip_r12.toml -j 4 -D rules=extra --only drc \
        --out build/signoff/r12_extra_drc

It took 35.4 minutes of wall time and 84 minutes of processor time::

    PASS  drc          3 of 3 items passed, 2122 s
        pass gds/wires: 0 shapes of the database are missing from the GDS
        pass gds/cells: 0 cells differ between the GDS and the database
        pass deck: ran 863 KLayout rules, density
        note: not counted: 805 markers inside black boxes, where a bond pad
              meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5,
              Pad.fR_TM1, Pad.fR_TM2)

As on release 1.1 (run record 15), the 272 extra rules found no marker in the
design. The 805 markers inside the kit's pad cells are those of every run. The
inside of the SRAM macros and of the pad cells was not checked.

Strict antenna deck
===================

The sign-off antenna check reads the routed wires of the database. The kit's
antenna deck, which reads the GDS, counts a diode on a net at every metal
level as soon as any level joins it, so a gate whose diode is joined only
through a higher metal passes at the lower one. ``make strict-antenna``
derives a stricter deck from the kit's at run time, in the build folder: a
diode counts only from the metal that joins it to the gate, and the limit
without a diode (200) holds everywhere. The kit's deck is not copied into the
project; the make rule checks that its edit changed exactly four lines.

``make strict-antenna-test`` draws two gates of 0.065 um2 with 200 um2 of
Metal1 each (``scripts/antenna_bad_gds.py``): gate A without a diode, gate B
with a diode that joins only through Metal2. The strict deck reported both
gates at every level from Metal1 up (14 markers), the kit's deck only gate A
(7 markers), and the marker count (``scripts/antenna_markers.py``) failed on
both reports and on a report cut short; a first try, whose report path KLayout
could not open, failed too. The test runs in CI.

On the GDS of release 1.2 (``make strict-antenna
ANTENNA_GDS=<release build>/r12/flow/hre_chip.gds``), the deck ran all 31
antenna rules in 12.5 minutes and found no marker::

    PASS antenna: 31 rules, no marker

The deck covers the wiring of the GDS outside the kit's cells as drawn; the
antenna rules inside the SRAM macros and pad cells are the kit's and were not
judged.

Power of the longer stretches
=============================

The comparison windows of the specification, section 14.1, ran on release 1.2
as partial runs of the power and drop checks, one after the other::

    signoff run signoff/hre_chip_r12.toml -j 4 -D variant=NAME --only power,ir \
        --out build/signoff/r12_power_NAME

===========================  =========  ========  ========  ========  ========  ===========
Run                          Power      Pads      Clock     Drop VDD  Drop VSS  Time
===========================  =========  ========  ========  ========  ========  ===========
``r12_power_func_whole``     37.85 mW   0.04 mW   6.43 mW   0.813 mV  1.58 mV   492 s
``r12_power_shift_whole``    29.08 mW   0.61 mW   6.26 mW   0.630 mV  1.16 mV   388 s
``r12_power_shift_before``   24.21 mW   0.11 mW   6.46 mW   0.625 mV  1.07 mV   349 s
===========================  =========  ========  ========  ========  ========  ===========

Each gave PASS for power (5 items) and drop (2 items). The functional stretch
and the stretch before test mode draw 0.06 and 0.05 mW more than in release
1.1. The whole shift run of release 1.2 is 1,606.96 us long, against 99.87 us
in release 1.1, because the functional cases of the change follow the shift,
so its figures are those of a mostly functional run and are not comparable
with release 1.1's. The activity comes from a run without cell delays, so
glitch power is left out, as in every power figure of the project.
