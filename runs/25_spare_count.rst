=============================
Run 25: spare count of 2.1
=============================

Release 2.1 adds CONTROL[6] ENC_REVERSE, STATUS[14] INIT_DONE with its
INIT_BUSY register, IRQ_ENABLE[14] and the ID 0x48524534, as a change of the
metal layers alone on the final database of release 2.0. The RTL of the change
is ``eco/release_2_1/rtl.patch``. The edit was first designed on the final
netlist of release 2.0 and counted against the spare cells, and then written
as ``eco/release_2_1/eco.tcl``, which changes connections only. The edit fits
in the registers cluster alone, and the other three clusters stay whole.

RTL
===

The patch widens ``control_q`` to bits 6:0, adds ``irq_enable_init_done_q``,
``init_busy_q`` and ``init_done_q`` to ``hre_registers`` on its clock ``clk``
(group clock 3) with the core reset, ORs the new term into ``irq_q``, and
swaps the synchronized a and b ahead of the decoder's position when
``enc_reverse`` is 1. The synthesis of the patched copy with the project's
recipe (``make r21-synth``) has 31,338 cells and 3,710 flops, four more flops
than release 2.0.

The testbench of release 2.0 was run on the patched RTL in the simulator for
all twelve of its runs (seed 1). Each failed only where release 2.1 is meant
to differ, which is the ID read at address 0 in every run and, in five runs,
STATUS reading 0x00004000, because INIT_DONE is set at the end of each
timeline clear.

=============  ====================================================================
Run            Errors
=============  ====================================================================
workload       ID read once, STATUS 0x00004000 once
shift          ID read twice, STATUS 0x00004000 once
spi            ID read twice, STATUS 0x00004000 once
resets         ID read once
bist           ID read once
correction     ID read once, STATUS 0x00004000 once
recipe         ID read once
objects        ID read once
encoder        ID read once
valve_phase    ID read once
scenes         ID read once, STATUS 0x00004000 once
capture        ID read once in a register frame and 12 slots of ``spi_miso`` in
               the test-mode read of the ID (bits 2 to 0, four slots each)
=============  ====================================================================

The edit
========

The final netlist of release 2.0 already holds every decode that the change
needs. The seven address and strobe nets below were found by simulating each
net of the register block against the seven address bits and the two strobes,
and each is a full decode. The script takes each one at its least loaded copy,
through a path of named pins from a named register.

=================  ==========================  ============  =====  =====
Signal             Net of release 2.0          Driver        Loads  After
=================  ==========================  ============  =====  =====
address 0          ``u_registers/_0451_``      and3          3      6
address 1          ``u_registers/_0174_``      nor2          6      7
address 2          ``u_registers/_0472_``      inv           7      8
address 3          ``u_registers/_0488_``      and2          2      3
NOT write_control  ``u_registers/_0175_``      nand2         6      7
write_irq_enable   ``u_registers/_0513_``      nor2b         4      5
write_status       ``u_registers/_0755_``      inv           4      5
NOT INIT_BUSY      ``net5519``                 buf           2      3
=================  ==========================  ============  =====  =====

The read strobe is folded into the last gates ahead of ``read_hold_q``, so
every read term joins at the net where the value is still free of it, which
has one load in each case: bit 0 at the inverted value (``_0475_``), bit 1 at
NAND(value, strobe) (``_0496_``), bit 2 at one half of the value
(``_0517_``), bit 6 at the value (``_0573_``) and bit 14 at the inverted value
of every address but TABLE_DATA_HI (``_0662_``). The interrupt term joins at
the bit 11 term of the ``irq_q`` cone (``_1177_``).

The decoder is placed beside the register block, about 245 um from the
registers cluster and about 590 um from the valves cluster, so the swap takes
the registers cluster's third mux. Synthesis built position bit 0 as one XNOR
of a and b, which is symmetric, so only the two loads of b that stand for
position bit 1 (``position_q[1]/D`` and the XNOR with ``position_q[1]``) move
behind the mux. The synchronizer's second stages keep their scan loads.

Every cell of the edit is a spare of the registers cluster. The flops keep
their clock (group 3), scan input, scan enable and place in the chain; D
leaves its tie net for the logic, and RESET_B leaves the tie-high net for the
nearest core reset net of the register block that has room under 8 loads.

=========  ========  ===============================================================
Spare      Master    Use
=========  ========  ===============================================================
flop_0     sdfrbpq   CONTROL[6] ENC_REVERSE
flop_1     sdfrbpq   IRQ_ENABLE[14]
flop_2     sdfrbpq   INIT_BUSY one cycle later
flop_3     sdfrbpq   STATUS[14] INIT_DONE
mux2_0     mux2_1    next ENC_REVERSE (``access_data_q[6]``, own Q, NOT write_control)
mux2_1     mux2_1    next IRQ_ENABLE[14] (own Q, ``access_data_q[14]``, write_irq_enable)
inv_3      inv_1     INIT_BUSY from its complement
nand2_0    nand2_1   NOT clear, NAND(write_status, ``access_data_q[14]``)
nand2_2    nand2_1   NOT hold, NAND(INIT_DONE, NOT clear)
inv_0      inv_1     NOT of the INIT_BUSY register
o21ai_0    o21ai_1   next INIT_DONE = hold OR (INIT_BUSY register AND NOT INIT_BUSY)
nand2_3    nand2_1   NOT(INIT_DONE AND IRQ_ENABLE[14])
and2_0     and2_1    joined with the bit 11 term into the ``irq_q`` NAND3
or2_0      or2_1     bit 0 drops at address 0
or2_1      or2_1     bit 1 drops at address 0
or2_2      or2_1     bit 2 rises at address 0
a21oi_0    a21oi_1   bit 6, NOT(ENC_REVERSE AND address 1 OR value)
inv_2      inv_1     bit 6 value
and2_1     and2_1    IRQ_ENABLE[14] AND address 3
a21oi_1    a21oi_1   NOT(INIT_DONE AND address 2 OR that)
and2_2     and2_1    bit 14, inverted value AND NOT the two terms
mux2_2     mux2_1    position bit 1: b, or a while ENC_REVERSE is 1
=========  ========  ===============================================================

Count
=====

The edit takes 4 flops and 18 gates, all of the registers cluster, and no
buffer. The correction cluster, about 380 um away, would have taken any
overflow, and none was left. The table below gives the spares used and left
for each cluster and kind, and is the text proposed for the specification's
section on spare cells.

==========  ==========  ==========  ==========  ==========
Kind        registers   correction  scorer      valves
            used, left  used, left  used, left  used, left
==========  ==========  ==========  ==========  ==========
scan flop   4, 2        0, 6        0, 6        0, 6
NAND2       3, 1        0, 4        0, 4        0, 4
NOR2        0, 4        0, 4        0, 4        0, 4
AND2        3, 0        0, 3        0, 3        0, 3
OR2         3, 0        0, 3        0, 3        0, 3
XOR2        0, 2        0, 2        0, 2        0, 2
inverter    3, 1        0, 4        0, 4        0, 4
2:1 mux     3, 0        0, 3        0, 3        0, 3
AOI21       2, 0        0, 2        0, 2        0, 2
OAI21       1, 1        0, 2        0, 2        0, 2
buffer      0, 3        0, 3        0, 3        0, 3
gates       18, 12      0, 30       0, 30       0, 30
==========  ==========  ==========  ==========  ==========

The NAND2 and inverter left in the registers cluster are the ones of drive
strength 2 (``spare_registers_nand2_1``, ``spare_registers_inv_1``).

Script and checks
=================

``make r21-eco R21_BASE=<flow folder of release 2.0>`` runs the script on
``6_eco.odb`` and wrote ``6_patched.odb``, ``patched.def``, the netlist and
``eco_pins.txt`` (73 pins joined a net and 55 left one, 128 lines)::

    release 2.1 edit: 4 flops, 18 gates, 73 pins joined, 55 pins left a net
    release 2.1 checks: 119943 cells unchanged in master and place, every used spare input on a logic net, no new open input

A comparison of ``patched.def`` with the final DEF of release 2.0 found the
components and pins sections byte for byte equal and the wiring of every one
of the 37,125 nets of release 2.0 unchanged. The 18 new nets carry no wiring,
and 35 nets changed their connections.

The script's checks were seen to fail once. ``make r21-eco-test`` runs a copy
that leaves out the line that joins the INIT_BUSY flop's D, and passes only
because the copy stops::

    eco fault test: refused: eco fault: spare_registers_flop_2/D is not on a logic net

Equivalence
===========

The first equivalence run of the ECO netlist against the synthesis of the
patched RTL ended NOT-EQUIVALENT (exit 1) at ``init_busy_q`` and
``init_done_q``. The scheduler's INIT_BUSY flop resets to 1, so it holds the
complement, and the buffered copy at the register block is NOT INIT_BUSY. The
script now checks that polarity and inverts the copy in a spare inverter.

Two further runs of the corrected netlist, with the registers free to pair
by behaviour, ended with no answer (exit 2, no relation found after 1,052 s,
and after 674 s with the unreset registers coupled). The proof that stands
compares register by register. ``scripts/eco_proof_copy.py`` writes a copy of
the ECO netlist in which the four used spare flops carry the names that
synthesis of the patched RTL gives them (``eco/release_2_1/registers.txt``)
and every scan input is held at 0, which leaves the five lockup latches and
the twenty unused spare flops unread. ``make r21-equiv`` then proves the copy
equal to the synthesis of the patched RTL with ``scan_en`` and ``test_mode``
at 0::

    eco_proof_copy: 4 flops renamed, 3717 scan inputs held at 0
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming inputs held at constants: scan_en=0, test_mode=0; control_rule: off (glitches on clocks and resets are not looked for); ...; boxes, compared at their pins alone: 8

All 13,232 compare points were compared. The same job on a copy whose
INIT_BUSY flop takes the uninverted net, the fault of the first run, ended
NOT-EQUIVALENT (exit 1) at ``init_busy_q``.

The map is needed by this proof only. The sign-off command's equiv check is
described as pairing renamed registers itself, and was not run, because the
sign-off configuration of release 2.1 is not written yet.

Timing of the new paths
=======================

The slack below is the worst path through each new gate output and new flop
input, with wires estimated from placement in the database (the new branches
are not routed), at the slow and fast corners (``reports/new_paths.rpt``).

==========  =====================  ======================  ====================
Corner      Worst setup            Worst hold              Where
==========  =====================  ======================  ====================
slow        +3.274 ns              +0.698 ns               swap mux; INIT_DONE
fast        +7.041 ns              +0.256 ns               swap mux; INIT_DONE
==========  =====================  ======================  ====================

The worst hold path runs from the INIT_BUSY register through ``inv_0`` and
``o21ai_0`` into INIT_DONE. The routed slack is for the routing stage to
measure.

Not done or open
================

* The new branches are not routed, and the wires to the pins that left a net
  are not cut. The routing stage does both from ``eco_pins.txt``.
* ``spare_registers_tielo_8`` drives no pin after the edit, because both of
  its loads joined logic nets. It is left in place, as metal alone cannot
  take it out.
* No testbench of release 2.1 was run, since it is written from the
  specification separately, and no gate-level simulation of the ECO netlist
  was made.
* No sign-off run was made.
* The address 2 decode (``_0472_``) now has 8 loads, the fanout limit.

Run table row::

    58,25_spare_count,ECO connections,a6d91f8,3.274,0.00,0.256,,,,"release 2.1 on the 2.0 spares: 4 flops and 18 gates, all of the registers cluster; slack of the new paths by placement estimate; r21-equiv: EQUIVALENT, register by register"
