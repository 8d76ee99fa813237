=====================================
Run 12: activity figures rebuilt
=====================================

The activity figures of the specification, section 14 (toggles per stretch of
the workload and shift runs, flop toggles and switched capacitance per shift
slot, and the split of all nets by slot) had been read from simulation dumps
by scripts outside the repository, on the netlist of commit e482e69. ``make
activity`` now rebuilds them into ``build/activity/``. Run ``close-activity``
made them on the layout built from commit 3587071, whose final netlist, DEF and
chain list are byte for byte those of e482e69, with the typical SPEF of run
``close-shift``.

The run took 17 minutes 32 seconds on four simulator threads: 903 s for the
workload run, 21 s for the shift run, 30 s for the scan shift simulation and
about 2 minutes to read the two net dumps. Its report begins::

    most flop toggles: line 5; most net toggles: line 3, +0.1% on line 5
    busiest 100 rounds in the window: from 48920 ns, 466.0 flop toggles per cycle, +1.3% on the window
    worst single slot of any shift round: 494 toggles; flops outside the chains: 13
    scan shift, fill (322): busiest slot 1.53 times the mean slot

The toggle tables of both runs and the flop slot table came out equal to the
earlier ones, and the stretch boundary of the shift run now reads 15.42 us,
the ``clk`` edge at 15,420 ns. The all-net figures moved a little, as listed
below, because the loads now count every bit of the memories' address, data
and mask inputs (1,216 nets, 1.7 pF a round) and leave out the port nets that
the tester drives (1.8 pF a round). The split over the slots did not change.

===========================  ============  ==============
Figure                       scratch       close-activity
===========================  ============  ==============
shift slots 0 to 3, pF       67.0, 45.6,   66.9, 45.4,
                             48.9, 99.3    48.9, 99.4
shift round                  260.7 pF      260.6 pF
capture, slot 0              131.4 pF      131.8 pF
shift run window, round      267.6 pF      266.6 pF
split of a shift round       26/17/19/38%  26/17/19/38%
===========================  ============  ==============

``make activity-test`` feeds the figures script a cycle line cut short and a
missing net dump in a copy of the results, and passes only when the script
fails on each with the expected message.

Not checked
===========

The power and drop figures per window in section 14.1 come from partial
sign-off runs on the layout of commit e482e69 and were not repeated. Only
seed 1 was run. Nothing fails when another line than line 5 becomes the
busiest; the report only names it. The shift run's slot split assumes that
its window starts on the slot of group 0, and unlike the scan shift
simulation it is not cross-checked against the testbench's own counts.
