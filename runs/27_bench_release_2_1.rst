================================
Run 27: testbench of release 2.1
================================

The model, cases and testbench of release 2.1 were written from the interface
specification (sections 3, 3.1, 4, 9, 10 and 11 as renewed for release 2.1)
apart from the RTL, and form ``eco/release_2_1/bench.patch``. The copy in
``build/r21`` was made by hand with the commands of ``make r21-copy``: the RTL
patch, then the bench patch, then ``gen_cases.py``. Every run went through the
simulator on the copy and, for the checks that must fail, on the RTL of
release 2.0. The sign-off command then ran the design and bench checks in its
own simulator with a configuration that names the copy, kept in the build
folder and not committed (run ``r21_bench``).

Cycle budgets
=============

Every run must stay under 200,000 core cycles, with the testbench's watchdog
at 210,000. The budget of each run was taken from its cycle count on release
2.0 (run ``hre_chip-func`` of run record 23) before any case was written. The
runs with room were capture (85,085 cycles), encoder (68,764), shift (39,304),
spi (30,026) and scenes (28,511). The new cases went where they cost least:

* the reset cases to spi, which already reads every register back and whose
  last part can take two more ``rst_n`` pulses;
* the counting cases of ENC_REVERSE to encoder, which needs no tables;
* the valve cases and the three clears with their interrupt to capture, which
  holds the probe tables that give a one-pixel object for a 32-sample line,
  and which ends with the BIST run, since BIST clears the tables.

The case generator's estimate of the encoder run with 4,096-cycle fills, which
it also holds under 200,000, rose from 169,902 to 191,322 cycles. The counts of
the runs are listed below.

===========  ===========  ===========  ==============================================================
Run          2.0 cycles   2.1 cycles   Added
===========  ===========  ===========  ==============================================================
workload     191,655      191,655      ID; INIT_DONE in the last STATUS read
shift        160,696      160,696      ID; INIT_DONE in a STATUS read
spi          169,974      177,026      ENC_REVERSE and IRQ_ENABLE bit 14 in the read-back patterns;
                                       INIT_DONE 0 during the clear after ``rst_n``, ``spi_irq`` at
                                       cycle 1,028; ``rst_n`` clears INIT_DONE, IRQ_ENABLE bit 14
                                       and ENC_REVERSE, and the belt then counts forward; INIT_DONE
                                       cleared by writing 1
resets       188,599      188,599      ID
bist         187,963      187,963      ID; INIT_DONE in the sticky-bit clear and read
correction   185,118      185,118      ID; INIT_DONE in a STATUS read
recipe       180,515      180,515      ID
objects      192,593      192,593      ID
encoder      131,236      152,749      counting up and down with ENC_REVERSE set, below 0 at a pitch
                                       of 2; five writes of ENC_REVERSE at a pitch of 1 (a and b
                                       differ: 1 to 0, unchanged, 0 to 1; a and b equal: 1 to 0,
                                       0 to 1), each with ENC_ERROR and SLOT before and after
valve_phase  188,797      188,797      ID
scenes       171,489      171,489      ID; INIT_DONE in a STATUS read
capture      114,915      150,851      a probe object that fires valve 0 with the belt backing up
                                       on the way, with ENC_REVERSE and without; ``spi_irq`` at
                                       P + 1,027 after PIPE_RESET, and no rise with every other
                                       enable set; writes of 1 to INIT_DONE taken in cycle F and
                                       F + 1; ``spi_irq`` 1,024 cycles after its rise for BIST_DONE
===========  ===========  ===========  ==============================================================

The generator's estimates run up to 10,000 cycles under the measured counts
of the new cases, because the BIST run and the interrupt waits are estimated
from their bounds.

Bench changes
=============

The testbench reads its cases from ``build/r21/tests/cases`` and gains one
operation, an interrupt watch. It starts at the last release of ``rst_n``, at
the take of a write whose 40th rising ``spi_sclk`` edge is placed 3 ns after a
``clk`` edge, or at the next rise of ``spi_irq``, after which it makes its
write. It then requires exactly one rise of ``spi_irq`` on the planned cycle,
sampled at the falling ``clk`` edge, or none within the watch. Timed windows
now also check that their writes are taken on their planned cycles against
each other, which the race of a write of 1 against the INIT_DONE event needs.
A ``+max_errors`` plus-argument raises the error limit of 20 so that a run on
another release reaches its last check. The sign-off runs do not set it.

Results on release 2.1
======================

All twelve runs passed in the simulator and in the sign-off command's own
simulator::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 38 s

The sign-off bench check took 38 s with two jobs, its build included. Run one
by one from that build, the twelve runs took 27.2 s together, each between
1.6 s (capture) and 3.0 s (workload). In the simulator each run took 2 to 4 s
with its compile. The last summary lines of the spi, encoder and capture runs
of ``r21_bench``, in that order::

    checked: 0 timed windows, 1 interrupt watches
    checked: 13 timed windows, 0 interrupt watches
    checked: 36 timed windows, 3 interrupt watches

The encoder run still measured the idle fill time of 2,049 cycles
(``FIGURE fill_time_idle 2049``).

Results on release 2.0
======================

``make r21-bench-test`` runs the spi, encoder and capture runs of release 2.1
on the RTL of release 2.0, with an error limit of 400. Each fails the identity
read (``register 00 read 48524533, expected 48524534``). A run of the other
nine on release 2.0, outside the target, failed the identity read and, in
workload, shift, correction and scenes, one STATUS read that expects INIT_DONE,
and nothing else. The failures of the new checks are listed below.

==================================  ==================================================================
Check                               Failure on release 2.0
==================================  ==================================================================
CONTROL and IRQ_ENABLE read-back    ``register 01 read 0000000f, expected 0000004f`` and
(spi)                               ``register 03 read 00000ffe, expected 00004ffe``: bits 6 and 14
                                    are not held
INIT_DONE after ``rst_n`` (spi)     ``spi_irq did not rise, expected 1028 cycles after the start``
                                    and ``register 02 read 00000000, expected 00004000``
mirrored counting (encoder)         ``register 01 read 00000002, expected 00000042``, then SLOT
                                    stays at 4 (``register 0d read 00000004, expected 00000006``),
                                    since the belt counts backward
ENC_REVERSE written with a and      ``register 02 read 00000000, expected 00000100``, under the
b different (encoder)               mask of ENC_ERROR: no flag
mirrored belt with valves           ``register 0d read 00000048, expected 0000004a`` and
(capture)                           ``valve 0000, expected 0001``: the firing is lost
INIT_DONE after PIPE_RESET          ``spi_irq did not rise, expected 1027 cycles after the start``
(capture)
event against a write of 1          ``register 02 read 00000000, expected 00004000`` after the
(capture)                           write taken in cycle F
INIT_DONE after BIST (capture)      ``spi_irq did not rise, expected 1024 cycles after the start``
==================================  ==================================================================

The watch without IRQ_ENABLE bit 14 and the write of 1 taken in cycle F + 1
pass on release 2.0, as they must, since it has no INIT_DONE. The encoder
failures after the first are one fault seen again: without the swap every
later SLOT read differs.

Bad inputs
==========

The same target runs the capture run on two changes of the patched RTL, each
made by a text edit of a copy of ``hre_registers.sv``:

=====================================  =================================================================
Change                                 Failure
=====================================  =================================================================
a write of 1 wins over the INIT_DONE   ``register 02 read 00000000, expected 00004000`` after the
event of its cycle                     write taken in cycle F, and nothing else
``spi_irq`` takes the INIT_DONE event  a rise 1,026 cycles after the take of the PIPE_RESET
one cycle early                        write, expected at 1,027, and 1,023 cycles after the rise
                                       for BIST_DONE, expected at 1,024
=====================================  =================================================================

Two scratch copies of the testbench, not kept, showed the new timing guards
failing: a second timed write delayed by one ``clk`` period gave ``timed write
1 taken 1026 cycles after the first, planned 1025``, and an interrupt watch
whose write lands 0.5 ns after a ``clk`` edge gave ``40th spi_sclk edge 0.50
ns after a clk edge``.

Survivor 102
============

Survivor 102 of run record 23 keeps the object merge's second read flag
through ``clear`` (``ot_read2_q <= ot_read1_q`` in place of ``ot_read1_q &
~clear``). It differs only in a cycle with ``ot_read1_q`` at 1 while
``bist_busy`` is 1. No pin sequence reaches such a cycle, so no case was
added:

* A BIST start is taken in the cycle T of the BIST write only if every unit
  reports idle in T. The merge is then in its idle state with an empty label
  FIFO, and the scorer drives neither ``lb_valid`` nor ``lb_last``, so nothing
  is pushed in T and the merge takes no label in T + 1. It is still idle in
  T + 1 and T + 2.
* ``ot_read1_q`` is loaded by ``ot_load`` or ``ot_merge``, which both need the
  state ``S_SCAN_EVAL``. It is therefore 0 in T + 1 (the merge was idle in T)
  and in T + 2 (idle in T + 1). A flag that is 1 in T would need
  ``S_SCAN_EVAL`` in T - 1, after which the state in T is not idle.
* ``bist_start_q`` is 1 in T + 1 and the sequencer leaves its idle state at
  the end of T + 1, so ``clear`` is 1 from T + 2 to the end of the run. While
  it is 1, ``ot_load | ot_merge`` is gated to 0, so ``ot_read1_q`` stays 0.
  After the run ``clear`` is 0 and both versions are equal.
* In test mode the RTL has no stitched chains, so no flop can be loaded from
  the pins, ``cam_clk`` is held low, and the one frame after ``rst_n`` comes
  while INIT_BUSY refuses a start.

The case would have to start BIST with a read in flight, which the start's
idle condition excludes. In the mutant check of the copy (run ``r21_cov``,
below) the same change, now number 104, was proved equivalent by the sign-off
command's own proof, from its start of zeros with the macros cut out, where it
had stayed undecided on release 2.0::

    104,control,equivalent,,"rtl/object_merge.sv:552: '~clear' stuck at 1, in the logic of u_core.u_merge.ot_read2_q"

Coverage and mutants
====================

Run ``r21_cov`` ran the design, bench, coverage and mutant checks of the copy
with two jobs, in 22 minutes::

    PASS  coverage     3 of 3 items passed, 152 s
    PASS  bench        17 of 17 items passed, 155 s
    PASS  mutants      2 of 2 items passed, 1032 s

Lines are covered at 98.2% (1,420 of 1,446) and branches at 97.3% (614 of
631), and no point of the changed RTL is among the uncovered ones. The bars
are met in both draws: 27 of 30 caught over all code (1 proved equal, 1 set
aside) and 18 of 20 in the control logic (3 proved equal). Three mutants fell
in the new logic, and the capture run caught all three: ``enc_sync[0]`` stuck
at 0 in the swap, ``!init_busy`` stuck at 1 in the INIT_DONE event, and the
enable flop of INIT_DONE inverted. Five survive,
all of the kinds listed for release 2.0 in run record 23::

    survivor 7 (all): rtl/shift_hold.sv:16: u_core.u_correction.u_hold_operands.hold_n stuck at 1 at pin B of u_core.u_mbist.u_hold_address.g_bit[9].u_cell
    survivor 15 (all): rtl/sram_256x64.sv:65: '~we' stuck at 1, in the logic of u_core.u_ot0.read_issued
    survivor 16 (all): rtl/scan_out_mux.sv:19: u_scan_mux_0.scan_tail stuck at 0 at pin A1 of u_scan_mux_0.u_mux
    survivor 98 (control): rtl/projection.sv:113: u_core.u_projection.sample_valid is never reset
    survivor 103 (control): rtl/valve_scheduler.sv:205: '~head_late' stuck at 1, in the logic of u_core.u_scheduler.engine_busy_q

The paths in these lines are shortened to the copy's ``rtl/`` folder.

Not checked
===========

The cycle of the ENC_ERROR that a write of ENC_REVERSE gives is not checked,
only that the flag is set once and the count does not move. A PIPE_RESET set
during a running clear, which restarts it, has no case. ``spi_irq`` is timed
for one release phase of ``rst_n`` (3 ns after a ``clk`` edge) and one phase
of ``clk`` to the SPI clock for each write. The interrupt watch after BIST
measures from the rise for BIST_DONE, so the length of a BIST run itself
stays untimed. The lock check was not run, because the copy is not locked.
