=======================
Run 23: release 2.0
=======================

Fold of release 1.2
===================

Commit f8e9eea made the RTL, model, testbenches and cases of the tree those
of release 1.2, with the valve mask and table fill patches applied in place,
and took the ECO copies, scripts and configurations of releases 1.1 and 1.2
out of the build. A run of the lock, design and bench checks on the folded
tree (run ``fold_bench``, ``signoff run signoff/hre_chip.toml --only
lock,design,bench``) passed 17 of 17 bench items, with ``bench_lines_per_s``
12,204 and ``bench_fill_time_idle`` 2,049, as release 1.2. Its log was not
kept; the figures are those written down with the commit.

Record run
==========

Commit 33e3e0b was cloned into an empty folder beside the folder that holds
the locked limits, so the lock check ran, and built with one ``make signoff
SIGNOFF_FLAGS=--record``: synthesis, the layout to the filled GDS, the whole
sign-off command of ``signoff/hre_chip.toml`` in the functional power case
(run ``hre_chip-func``) and in the shift power case (run ``hre_chip-shift``),
one after the other on eight cores, and the own checks. It took 129 minutes
from the empty folder, with the CI run and the equivalence runs below beside
it, and ``make signoff`` printed ``signoff: every step passed``::

    SIGNOFF PASS hre_chip-func: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS hre_chip-shift: 31 passed; not applicable: frozen, levels, record
    PASS chain_lengths: mean 309.75, lengths 0:310, 1:310, 2:309, 3:309, 4:309, 5:309, 6:309, 7:309, 8:309, 9:312, 10:311, 11:311
    FIGURE latency_cycles_max 70
    XCHECK PASS
    FIGURE group_skew_ps_max 69.0
    PASS hold area: 2.01 % (under 8 %)
    PASS slot balance: busiest shift slot (slot 2) 1.041 times the mean slot over 326 fill rounds, bound 1.10
    PASS shift round: 189.84 pF switched in a shift round, mean of 326 fill rounds, bound 265.8 pF
    PASS busiest cycle: largest shift or idle cycle 108.40 pF (idle, hold release, slot 0, 26335.00 ns), bound the largest capture cycle 141.71 pF (26375.00 ns)
    PASS flop toggle shares: flop toggles of the shift slots 24.92%, 24.75%, 25.52%, 24.82% of the round, bound 24% to 26%

The make activity of this build is run ``r23-activity``. The record check
wrote 22 figures of each run to ``runs/signoff.csv``. The final DEF has the
same content as that of the development build of commit 7b7e5f0, since the
commits between change only the hand-off's timing model script. The main
figures are listed below beside those of release 1.2 (run record 19).

==============================  ===============  ===============
Figure                          Release 1.2      Release 2.0
==============================  ===============  ===============
cells in synthesis              30,515           31,321
standard cell area              540,229 um2      543,269 um2
worst setup slack               +0.976 ns        +0.492 ns
worst hold slack                +0.026 ns        +0.076 ns
functional power, line 5        39.62 mW         40.42 mW
functional drop, VSS            0.137%           0.146%
shift power, window             35.02 mW         32.54 mW
shift drop, VSS                 0.061%           0.051%
hold buffers, share of area     2.29%            2.01%
group tree skew, fast           61 ps            69 ps
chain lengths                   306 to 310       309 to 312
switched capacitance a round    265.81 pF        189.84 pF
busiest slot over mean          1.536            1.041
==============================  ===============  ===============

The worst setup slack of release 2.0 is in shift, from the class 1 score into
``best_q`` at the slow corner. In functional mode it is +1.259 ns and in
capture +1.928 ns.

Mutants
=======

The mutant check met both bars in both runs: 27 of 30 caught over all code
and 17 of 20 in the control logic. Six survive::

    survivor 7 (all): rtl/shift_hold.sv:16: u_core.u_correction.u_hold_operands.hold_n stuck at 1 at pin B of u_core.u_mbist.u_hold_address.g_bit[9].u_cell
    survivor 15 (all): rtl/sram_256x64.sv:65: '~we' stuck at 1, in the logic of u_core.u_ot0.read_issued
    survivor 16 (all): rtl/scan_out_mux.sv:19: u_scan_mux_0.scan_tail stuck at 0 at pin A1 of u_scan_mux_0.u_mux
    survivor 97 (control): rtl/projection.sv:113: u_core.u_projection.sample_valid is never reset
    survivor 101 (control): rtl/valve_scheduler.sv:205: '~head_late' stuck at 1, in the logic of u_core.u_scheduler.engine_busy_q
    survivor 102 (control): rtl/object_merge.sv:552: '~clear' stuck at 1, in the logic of u_core.u_merge.ot_read2_q

Survivors 15, 16, 97 and 101 are of the kinds that survived on release 1.2.
Survivor 7 holds one hold gate of the BIST address open, which changes only
what switches in shift, and no pin shows it. Survivor 102 keeps the object
merge's second read flag through ``clear``, which differs only when BIST
starts with a read in flight; that the BIST start's idle condition rules this
out is reasoned, not proved. The bench is locked for this release, so no case
was added, and both stay listed in the README.

CI
==

``.ci/run`` ran in a clean clone of commit 33e3e0b with an empty environment
but for the tool paths and an empty home directory (run ``ci20``), beside the
record run. It passed in 513 s.

Equivalence with release 1.2
============================

``make equiv-1.2`` compares the synthesized netlist of the final RTL with the
RTL of commit f8e9eea (release 1.2 with both patches folded in), with
``scan_en`` and ``test_mode`` at 0, from reset::

    equivalence: exit 2 after 1012 s
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1009 s; no-ticks the designs differ if the clocks do not tick in step at first

The report lists 256 points that differ and no other open point: the clock
pins of the ``u_ot0`` and ``u_timeline`` macros and of the registers that
they clock, in power-up states where the latch of group gate 0 is closed and
that of group gate 2 is open. These registers moved from gate 2 to gate 0.
With ``test_mode`` at 0 both gates' enables are 1, so both latches hold 1
after the first low phase of ``clk``, but the search did not find that
relation. Further runs of the equivalence tool on copies of the same inputs,
each with a budget of 1,800 to 2,400 s, gave no answer either:

======================================================  ==============================================
Job changed                                             Result
======================================================  ==============================================
ticks of every clock counted in reset                   exit 2, no relation found; the 8 low bits of
                                                        ``u_scorer.partial_low``, which synthesis
                                                        drops as unread, have no partner
clock gates read as enables                             exit 2, the clocks' first ticks as above
every clock counted, synthesis stages as hints          exit 2, no relation found
the same, clock gates read as enables                   exit 2, no relation found
settled mode, no reset                                  exit 2, differs from some power-up
eight reset cycles, every clock counted, hints          exit 2, no relation found
both designs compared after reset, hints                exit 2, the clocks' first ticks as above
======================================================  ==============================================

As a stand-in for the step at which the equivalence tool gave no answer, the
two RTLs were compared with the open synthesis suite's structural
equivalence commands (both flattened, macros cut out at their pins, the kit's
clock gate read as an AND of clock and enable, ``test_mode`` and ``scan_en``
tied to 0). The simple pass left 3,486 of 7,492 compare points unproven, and
the induction pass was stopped after 62 minutes without an answer. No script
of this attempt is kept, since it decided nothing.

The proof stays open in ``signoff/pending``. The sign-off command's equiv
check proves the final netlist equal to the final RTL, and the locked bench
of release 1.2 passes on the final RTL and on the final netlist.

Runs after the record run
=========================

In the same clone, after the record run:

* ``make slot-power`` (runs ``slot0`` to ``slot3``, 27 minutes) gave the
  table below, the same figures as the development build of commit 7b7e5f0
  that the specification's section 14.2 quotes::

      slot       total      pads      core     clock       seq      comb  drop VDD  drop VSS
      0          38.75     23.78     14.97      1.93      8.70      1.78     0.602     0.783
      1          21.33      7.97     13.36      1.77      8.17      2.49     0.611     0.845
      2          31.75     15.91     15.84      1.94      8.67      2.85     0.494     0.775
      3          37.74     23.77     13.97      1.97      8.72      2.15     0.577     0.854
      core power: mean 14.53 mW, busiest slot 1.09 times the mean

* ``make bank-slack`` on the SPEF of run ``hre_chip-func`` gave every held
  bank positive setup slack, the least +1.259 ns for the projection's
  ``multiply_sample`` and +1.455 ns for the scorer's ``value``, as in the
  specification's section 18.2.
* ``make handoff`` built every view. It had stopped at the Liberty views on
  the first try, because the check of the hand-off SPEF counted the spare
  gates' open outputs as drivers without parasitics; commit 33e3e0b passes
  only outputs without a net, and the check still failed on a copy of the
  fast SPEF with one net taken out. Each corner's view is written in a
  session of its own::

      timing model slow_1p08V_125C written     worst slack max 0.81  min 0.22
      timing model typ_1p20V_25C written       worst slack max 4.15  min 0.15
      timing model fast_1p32V_m40C written     worst slack max 6.07  min 0.07
      ir summary func: 40.42 mW, VDD 0.898 mV, VSS 1.757 mV
      ir summary shift: 32.54 mW, VDD 0.344 mV, VSS 0.610 mV
      handoff: views in build/handoff

* ``make fill-timing`` (run ``r23-fill``, 92 s) extracted the layout with and
  without the fill of the GDS as grounded metal. The fill adds 12.3% to the
  capacitance of all nets and 6.1% to the clock nets, and costs at most
  150 ps of worst setup slack, in capture, where 1.725 ns is left; in shift
  0.427 ns is left and in functional mode 1.180 ns. Hold slack does not
  fall::

      mode     corner           setup bare   filled  change  hold bare   filled  change
      func     slow_1p08V_125C       1.259    1.180  -0.079      0.231    0.262  +0.032
      shift    slow_1p08V_125C       0.492    0.427  -0.065      0.231    0.262  +0.032
      capture  slow_1p08V_125C       1.875    1.725  -0.150      0.231    0.262  +0.032
      capture  fast_1p32V_m40C       3.095    3.080  -0.015      0.076    0.079  +0.003

Release run
===========

Release 2.0 is commit 4f8ce73. Against commit 33e3e0b of the record run it
adds the record run's ``runs/signoff.csv`` and the open row of
``signoff/pending``. It was cloned into an empty folder beside the folder of
the locked limits and built with one ``make signoff SIGNOFF_FLAGS=--release``
and then ``make handoff``, which took 129 minutes together::

    SIGNOFF PASS hre_chip-func: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS hre_chip-shift: 32 passed; not applicable: frozen, levels
    PASS scan shift: 12 chains, 1618 rounds
    FIGURE latency_cycles_max 70
    XCHECK PASS
    FIGURE group_skew_ps_max 69.0
    PASS hold area: 2.01 % (under 8 %)
    signoff: every step passed
    handoff: views in build/handoff

The record check passed all 24 items against the rows of the record run in
each case, and every figure that the own checks print equals the record
run's. The synthesized netlist, final DEF, final netlist, chain list and
every hand-off view that was compared (netlists, LEF, slow SPEF, slow and fast
Liberty, pin table, drop summary) are byte-identical to the record build's.
The GDS differs only in the dates of its library and cell headers. The pin
table and chain order that the release build wrote equal the committed
``doc/pins.rst``, ``doc/scan_chains.rst`` and ``doc/scan_chains.txt``. The
open row of ``signoff/pending`` names an own check, not one of the sign-off
command, so the command's release bars passed with it listed.

Not checked
===========

Only seed 1 of the scan shift simulation was run. The metal fill is still
outside the sign-off extraction; its cost comes from the own extraction of
``make fill-timing`` alone. The longer power stretches of the specification's
section 14.1 were not measured again.
