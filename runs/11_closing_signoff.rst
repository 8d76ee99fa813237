=====================================
Run 11: closing sign-off, both cases
=====================================

Commit 3587071 was cloned into an empty folder and built with one
``make signoff SIGNOFF_FLAGS=--record``: synthesis, layout, fill and GDS, then
the whole sign-off command in the functional power case (run ``close-func``)
and in the shift power case (run ``close-shift``), one after the other on
eight cores, and then the own checks. Both runs recorded their figures in
``runs/signoff.csv``. The layout is that of commit e482e69, rebuilt, with the
metal fill kept back from clock wires (run record 10). Against the earlier
whole runs (record 08) the power windows are new (specification, section
14.1), and the pending list was empty.

Verdicts
========

Both runs ended in SIGNOFF PASS, and ``make signoff`` printed ``signoff:
every step passed`` after 6,762 s (about 113 minutes) from the empty folder::

    SIGNOFF PASS hre_chip-func: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS hre_chip-shift: 29 passed; not applicable: lock, frozen, levels, faults, record
    PASS scan shift: 12 chains, 1598 rounds
    PASS chain_lengths: mean 305.75, lengths 0:305, 1:305, 2:305, 3:305, 4:304, 5:304, 6:307, 7:306, 8:306, 9:308, 10:307, 11:307
    FIGURE latency_cycles_max 70
    XCHECK PASS
    FIGURE group_skew_ps_max 59.0
    PASS hold area: 2.31 % (under 8 %)

The record check was not applicable, since both runs wrote their figures
(21 each) to ``runs/signoff.csv`` with ``--record`` instead of comparing them.
DRC ran 591 rules of the kit's deck and its density rules with no marker, and
LVS, routing, antenna and grid passed on the same GDS.

The lock check was not applicable in the clone, because it sat apart from the
folder that holds the locked limits; the working checkout passes it. The
frozen, levels and faults checks have nothing to judge in this configuration.
The kit's extra DRC rules were not run (over 10,000 cells, as at a release),
and the DRC deck noted 805 markers inside the kit's pad cells where a bond pad
meets its I/O cell, which it does not count.

Figures
=======

The main figures of both runs are listed below.

==============================  ==============  ==============  ==============
Figure                          full2 (08)      close-func      close-shift
==============================  ==============  ==============  ==============
layout commit                   d7e0a72         3587071         3587071
worst setup slack               +0.763 ns       +0.980 ns       +0.980 ns
worst hold slack                +0.061 ns       +0.028 ns       +0.028 ns
cell area                       535,419 um2     537,159 um2     537,159 um2
wire length                     1.903 m         1.939 m         1.939 m
power (window)                  37.91 mW        39.45 mW        34.32 mW
  of which pads                 0.04 mW         0.04 mW         17.64 mW
worst drop VDD                  0.803 mV        0.845 mV        0.421 mV
worst drop VSS                  1.604 mV        1.636 mV        0.715 mV
drop against 1.6%               0.134%          0.136%          0.060%
DRC markers                     28              0               0
excepted endpoints              9,639           9,639           9,639
==============================  ==============  ==============  ==============

The functional window is line 5 of the workload (81.94 us) and the shift
window 1,180 whole shift rounds (47.2 us), against the whole stretch after the
table load and the whole shift run in record 08. The functional drop lies at
``clkbuf_0_u_core__1495_`` (1,182.48, 1,069.35) on VSS and at ``fanout9622``
(911.97, 1,428.67) on VDD; the shift drop lies at two leaf buffers of one clock
tree near (1,390, 950) (``clkbuf_leaf_5__036_`` on VDD, ``clkbuf_leaf_9__036_``
on VSS). The worst hold fell from 61 to 28 ps because the layout
changed between d7e0a72 and e482e69 (corner halos), and it is the test-mode
chip select input, not a register path.

Worst paths
===========

The worst setup and hold path of each mode at the slow and fast corners of
run ``close-func`` are listed below (the shift run times the same layout with
the same constraints and gives the same paths).

=======  ======  ======  =========  ==================================================================================
Mode     Corner  Check   Slack      Path
=======  ======  ======  =========  ==================================================================================
func     slow    setup   +1.251 ns  ``u_core/u_scorer/value[14]`` to ``u_core/u_scorer/g_class[3].u_mac/product[30]``
func     slow    hold    +0.226 ns  ``u_core/u_clock_root/u_scan_en_sync/stage1_q`` to ``u_core/u_clock_root/u_scan_en_sync/stage2_q``
func     fast    setup   +6.275 ns  ``u_core/u_scorer/product_first`` to ``u_core/u_scorer/g_class[2].u_mac/score[39]``
func     fast    hold    +0.064 ns  ``u_core/u_clock_root/u_scan_en_sync/stage1_q`` to ``u_core/u_clock_root/u_scan_en_sync/stage2_q``
shift    slow    setup   +0.980 ns  ``u_core/u_scorer/g_class[3].u_mac/score[2]`` to ``u_core/u_scorer/best_q[1]``
shift    slow    hold    +0.147 ns  ``spi_cs_n`` (port) to ``u_core/u_registers/u_sync_select/stage1_q``
shift    fast    setup   +3.120 ns  ``u_core/u_spi/bit_count_q[3]`` to ``u_core/u_spi/miso_q``
shift    fast    hold    +0.028 ns  ``spi_cs_n`` (port) to ``u_core/u_registers/u_sync_select/stage1_q``
capture  slow    setup   +1.689 ns  ``u_core/u_clock_root/round_phase_q`` to ``valve[12]`` (port)
capture  slow    hold    +0.147 ns  ``spi_cs_n`` (port) to ``u_core/u_registers/u_sync_select/stage1_q``
capture  fast    setup   +3.120 ns  ``u_core/u_spi/bit_count_q[3]`` to ``u_core/u_spi/miso_q``
capture  fast    hold    +0.028 ns  ``spi_cs_n`` (port) to ``u_core/u_registers/u_sync_select/stage1_q``
=======  ======  ======  =========  ==================================================================================

At the slow corner the worst functional setup path is a class multiplier of
the scorer, from the pair product ``value`` to a class MAC's ``product``
(1.251 ns). In shift it is the class compare, from a class score to
``best_q``, a comparison of the 40-bit class scores and the best-class select
in one cycle (0.980 ns). In shift that path runs from a group 2 register to a
group 3 register, which the stagger gives one 10 ns slot, and the test clocks
carry 1.2 ns of setup uncertainty against 0.3 ns for ``clk``. If margin were needed, the compare
would be split over two cycles, which costs one cycle of latency (70 of the 77
allowed), and the multiplier's product register would be moved into the
partial-product tree, before any cell sizing.

In capture the worst setup is the round phase to ``valve[12]`` at 1.689 ns, a two-cycle path through the output pad into the
board's 10 pF, which only a stronger pad would shorten. With the fill
modelled as grounded metal this path loses 570 ps (run record 10), the
largest change that the fill makes, and keeps 1.118 ns.

The worst hold in shift and capture, 27.6 ps at the fast corner, is the chip
select port into the first stage of its synchronizer, launched by the tester
at an input delay of 0 ns against ``test_clk3``. The clock reaches that flop
through the group 3 tree while the data come straight from the pad. With more
margin wanted, a hold delay cell would go on that input by ECO, or the
repair's hold margin for test inputs would be raised. The functional worst
hold, 63.9 ps, is the scan enable synchronizer's second stage, which has no
logic between the stages. With the fill modelled as grounded metal (run record
10) the shift and capture hold rises by 10 ps and the functional one by 1 ps,
since the fill now loads the clock wires less than the data wires.

Not checked
===========

The fill's coupling is not in the sign-off extraction, which reads the DEF;
its effect was bounded separately in run record 10 on the same layout. The
kit's extra DRC rules and the inside of the kit's macros and pad cells were
not checked. Power is from zero-delay activity, so glitch power is left out.
The drop analysis leaves out the pads' own current and the I/O rails.
