==============================================
Run 28: capture window and GDS comparison
==============================================

The runs below were made on a copy of the release 2.0 build (the synthesized
netlist, final DEF, filled GDS and its pieces of the release run of run
record 23) from commit 8f44447, with four threads throughout.

GDS of a change in metal alone
==============================

Release 2.1 changes Metal1, Via1, Metal2, Via2 and Metal3 alone. Its GDS must
hold every other layer exactly as release 2.0, fill included, and the fill
of 2.0 cannot simply be drawn again, because a second drawing at another
thread count has given other fill (run record 10). The GDS step of 2.1
therefore merges the final DEF of 2.1 with the kit's cells as before, places
the seal ring cell of the 2.0 ``sealed.gds`` (``flow/gds.py seal``), draws
fill on Metal1, Metal2 and Metal3 alone with the rules and keep-outs of
``flow/fill.py``, and copies the Activ and GatPoly fill cell with its arrays
and the Metal4 and Metal5 fill from the 2.0 ``filled.gds``
(``FILL_LAYERS`` and ``FILL_BASE``). The finish step then flattens the seal
ring and the fill as for 2.0. With neither variable set, ``flow/fill.py``
draws every layer as before.

The 2.1 layout does not exist yet, so the step was developed on a copy of
the 2.0 final DEF with three wires and a via added to net ``_001_``: 60 um
of Metal3 and two pieces of Metal2 of 60 um each, with one Via2
(``r21_dev``). The step took 141 s, of which the fill took 64 s::

    gds sealed: 1 seal ring instances taken from the base release
    fill   58.1 s  Metal1: 46693 shapes, 741026 um2, 0 dropped
    fill   58.2 s  Metal2: 95518 shapes, 1309140 um2, 1118 dropped
    fill   58.3 s  Metal3: 86581 shapes, 774305 um2, 379 dropped
    fill   61.6 s  activ and poly: 43546 units taken from build/flow/gds/filled.gds
    fill   61.7 s  Metal4: 97009 shapes taken from build/flow/gds/filled.gds
    fill   61.7 s  Metal5: 95463 shapes taken from build/flow/gds/filled.gds
    gds final: 117 seal ring and fill instances flattened into hre_chip

Release 2.0 built again
=======================

The GDS step of ``make gds`` was run again with the changed scripts on a
copy of the 2.0 final DEF (``gds20_again``, 142 s). Its fill log gives the
shape counts and areas of the release build on every layer, and its GDS
equals the release GDS byte for byte once the date fields of the library
and cell headers are cleared. The 2.1 step run on the unchanged 2.0 DEF
(``gds21_same``, 102 s) drew the Metal1 to Metal3 fill of the release build
again, with the same shape counts and areas. Its file has the size of the
release GDS but another record order, and the comparison below finds no
difference on any layer.

Layer comparison
================

``scripts/gds_compare.py`` compares two GDS files layer by layer and
datatype by datatype, by the XOR of the merged shapes in tiles of 250 um
and by the set of texts, and fails when a layer outside the allowed list
differs or a file cannot be read. A flat XOR of every layer of the 2.0 GDS
against itself had not finished after 19 minutes, nearly all of it in the
macros' arrays. Top instances whose cells hold the same content at the
same place in both files cover the same shapes on both sides, so they are
taken out of both before the XOR and their shapes are subtracted from its
result, which gives the flat XOR. Each comparison below took under a
minute.

=====================================  ==============  ======  ======================
Comparison                             Allowed         Result  Layers that differ
=====================================  ==============  ======  ======================
2.0 against itself (``cmp_self``)      none            pass    none of 55
2.0 against ``gds20_again``            none            pass    none of 55
2.0 against ``gds21_same``             none            pass    none of 55
2.0 against ``r21_dev``                Metal1 to       pass    4 of 55, all allowed
                                       Metal3, vias
=====================================  ==============  ======  ======================

The layers that differ in ``r21_dev`` are listed below. Metal1 and its fill,
Via1 and every layer outside the allowed list are the same.

=======  ===============  =========  =====
Layer    Name             XOR (um2)  Texts
=======  ===============  =========  =====
10/0     Metal2.drawing   23.579     0
10/22    Metal2.filler    211.913    0
29/0     Via2.drawing     0.036      0
30/0     Metal3.drawing   12.000     0
30/22    Metal3.filler    57.357     0
=======  ===============  =========  =====

``make gds-compare-test`` (66 s) writes a copy of the 2.0 GDS with a 2 by
2 um Metal4 box added at the centre of the die, and a copy cut after half
of its bytes, and passes only when the comparison fails on both with the
2.1 list allowed::

    50/0    Metal4.drawing                  3.320       0  DIFFERS
    FAIL gds compare: 1 outside the allowed list differ: 50/0 Metal4.drawing
    FAIL gds compare: build/verify/gds_compare_test/cut.gds: unreadable: Unexpected end-of-file (position=66818858, ...

The box overlaps a Metal4 wire, so 3.32 of its 4 um2 differ. The guards of
``flow/fill.py`` were run by hand on a layer name that the fill does not
know, a missing base file, a base file given with every layer drawn, and
a source that holds the base's fill already, and stopped the fill each time
with its own message.

Capture window
==============

The capture cycle of the scan shift simulation (141.71 pF at 26,375 ns) has
no run that the sign-off power check can take, since that simulation is not
a run of the testbench. The shift run of the testbench has no capture in
test mode: it takes ``test_mode`` and ``scan_en`` low together at 79,685 ns,
after its last shift round, and every group gate opens. The ``clk`` edge at
79,690 ns then loads every flop from the logic while the chains hold random
bits, as a capture does. Its cycle has the most flop and net toggles of the
run (1,170 and 8,128, against at most 519 and 3,198 in a cycle of the shift
window, by the activity file of run ``r23-activity``). The cycle before it
holds the last shift edge and the hold release at 79,685 ns (480 flop and
7,985 net toggles), and has no window.

``signoff/variant_capture.toml`` counts the 10 ns from 79,687.5 ns in the
capture mode, whose clocks pulse every group on one edge. The partial run
(``capture``, ``signoff run signoff/hre_chip.toml -j 4 -D variant=capture
--only power,ir``, 269 s for the power check and 417 s for the drop check)
passed both::

    PASS  power        5 of 5 items passed, 269 s
    PASS  ir           2 of 2 items passed, 417 s
    drop/VDD  0.11783 % (at most 1.6), 1.41 mV at hold8735 (1365.8, 952.244)
    drop/VSS  0.20733 % (at most 1.6), 2.49 mV at rebuffer5813 (1369.07, 948.532)

The four slot runs of run record 23 were made again in the same build
(``slot0`` to ``slot3``, 348 to 585 s each) and gave its figures to the last
digit. ``scripts/slot_power.py`` with ``--capture`` tabulates them with the
capture run (core is the total less the pads)::

    window     total      pads      core     clock       seq      comb  drop VDD  drop VSS
                  mW        mW        mW        mW        mW        mW        mV        mV
    0          38.75     23.78     14.97      1.93      8.70      1.78     0.602     0.783
    1          21.33      7.97     13.36      1.77      8.17      2.49     0.611     0.845
    2          31.75     15.91     15.84      1.94      8.67      2.85     0.494     0.775
    3          37.74     23.77     13.97      1.97      8.72      2.15     0.577     0.854
    capture   126.01     63.29     62.73      6.82     24.79     17.42     1.410     2.490
    core power: mean 14.53 mW, busiest slot 1.09 times the mean
    capture: core power 4.32 times the mean slot and 3.96 times the busiest; drop VDD 2.31 and VSS 2.92 times the worst slot

A second capture run through the make target that the capture window
needs (``capture-power``, with the slot runs above, about 9 minutes) gave
the same figures to the last digit.

The capture edge draws 62.73 mW in the core, of which 13.69 mW are the
macros, which ``scan_enable`` no longer holds off (specification, section
11.3). Its VSS drop of 2.49 mV (0.207%) is larger than that of the
functional case (1.76 mV) and stays far under the limit of 19.2 mV. The
pads draw 63.29 mW, 15.82 mW in ``spi_irq`` and 7.90 to 7.91 mW in each of
six valve outputs, which change into their 10 pF as the chip leaves test
mode.

Not checked
===========

The 2.1 step has run on a development DEF only. DRC and LVS were not run on
its GDS, and the density of the redrawn layers was taken from the fill log
alone. The fill of 2.1 rests on 2.0's Activ, GatPoly, Metal4 and Metal5 fill
being valid for 2.1, which holds while no cell and no wire above Metal3
changes and no clock wire moves. The step does not check this itself; the
layer comparison does.

The capture window is the shift run's step out of test mode, not the
capture in test mode of the scan shift simulation. At its edge
``test_mode`` is already 0, so the macros and pads see a functional edge,
and ``clk`` keeps every group running after it. The hold release cycle
before it was not given a window.
