=========================================
Run 26: metal-only routing of release 2.1
=========================================

Release 2.1 joins spare cells of release 2.0 to the logic by connections
alone. The connection script writes a patched database and DEF whose wiring
is still that of 2.0, with a list of every pin that joined or left a net.
This record covers the step after it, which routes the new connections on
Metal1 to Metal3 and leaves every other wire, every upper mask and every
clock wire of release 2.0 in place. The stage is ``make eco-route`` and its
scripts are ``scripts/def_splice.py``, ``eco/release_2_1/route.tcl``,
``eco/release_2_1/readback.tcl`` and ``scripts/def_compare.py``.

The stage was first developed on a small patch of the same kinds (two
inputs of a spare NAND2 of the registers cluster on two register nets, its
output into a spare OR2 whose output takes one load of another register net,
and one spare flop's D and RESET_B moved off their tie nets), and then run on
the connection script of release 2.1 (4 flops and 17 gates of the registers
cluster, 71 pins joined and 54 pins left, 52 nets changed).

1. Method
=========

The routing step of the earlier ECOs destroys the whole wire of every
touched net, and the router then moves neighbours and clock trunks as well.
This stage instead routes in a scratch session read from the DEF, as
follows.

1. ``def_splice.py cut`` removes from each net that lost a pin the branch
   that led only to that pin, back to the point where the branch joins the
   rest of the net. The search stops at Via3, so no shape on Metal4 or above
   is taken away. A wire that overlaps a departed pin on Metal1 (a tie net's
   wire running across a spare gate's inputs) is cut as well, and so is a
   tie wire whose Metal2 leaves no room for a Via1 on a joined pin. A via
   left hanging by such a cut goes with it. The pieces of such a net are
   joined again by the router.
2. ``route.tcl`` reads the cut DEF, turns the wire of every net outside the
   change into special wiring shape for shape (segments with their
   extensions, vias at their origins), and routes on Metal1 to Metal3 only.
   A new net is routed whole. A net that gains pins keeps its old wire as
   special wiring of its own and is routed from the new pins to a box of its
   own Metal2 or Metal3 wire nearest to them, which stands as a pin of the
   net for the route. Its old pins stand aside meanwhile on a net without
   wiring, or the router would join them again.
3. ``def_splice.py splice`` adds the routed wires to the cut DEF as new
   segments, and ``readback.tcl`` reads the result back, writes
   ``6_eco.odb`` and ``final.def``, runs the router's rule check over the
   changed region, the antenna check and the timing at both corners.
4. ``def_compare.py`` compares the result with release 2.0 net by net.

2. Attempts
===========

The table below lists each attempt with its figures. Nets are those routed
in the scratch session, and markers are those of the router's rule check
over the region of the changed nets after read-back (the scratch session's
own count also holds false markers between a net and its held wire). The
slacks are the worst setup slack at the slow corner and the worst hold
slack at the fast corner, from the flow's constraints on extracted wires.

=======  ===========  ===================================  ====  =====  =======  =======  ================
Attempt  Input        Branch method                        Nets  Route  Markers  Antenna  Worst slack (ns)
=======  ===========  ===================================  ====  =====  =======  =======  ================
1        small        nearest old pin, old wire on a       6     180 s  7 [1]_   no DEF   not run
                      second special net
2        small        nearest old pin, old wire on the     6     105 s  4        0        not run
                      net itself
3        release 2.1  as 2, tie wires over departed pins   43    483 s  40       0        +0.350 / +0.078
                      cut and joined again
4        release 2.1  as 3, tie wires that block joined    45    372 s  39       0        +0.354 / +0.078
                      pins cut as well
5        release 2.1  as 4, branches end on a box of the   45    254 s  18       0        +0.348 / +0.078
                      net's own Metal2 or Metal3 wire
6        release 2.1  as 5, Metal3 under a kept Via3 kept  45    281 s  16       0        +0.348 / +0.078
7        release 2.1  as 6, other nets' Metal2 also cut    60    269 s  14       0        +0.353 / +0.078
                      clear of blocked pins (probe)
8        release 2.1  as 6, spares chosen by pin access     51    78 s   10       0        +0.342 / +0.078
                      (20 gates in three clusters)
9        release 2.1  as 8, spares that split a tie net    46    55 s   2        0        +0.338 / +0.078
                      or share a track taken last
10       release 2.1  as 9, stubs kept for the minimum     46    71 s   1        0        +0.350 / +0.078
                      area, via pads on pins dropped
11       release 2.1  as 10, repeated vias left out of     45    53 s   0        0        +0.340 / +0.078
                      the splice, flops with whole tie
                      nets first
=======  ===========  ===================================  ====  =====  =======  =======  ================

.. [1] Count of the scratch session. Its DEF was not written, because held
   patches of odd width cannot be written as special wiring. The held
   wiring is now taken off before the scratch DEF is written.

Release 2.0 gave +0.372 ns and +0.078 ns in the same report of the flow.
Every attempt left Metal4 and above exactly as in release 2.0. The
comparison passed in attempts 3 to 6: 37,045 held nets equal in pins and
wiring, and 52 changed nets whose gained and lost wiring lies on Metal1 to
Metal3 and whose wires join all their pins.

The wire that attempts 3 to 6 added and removed is listed below, in
microns. Most of it belongs to a few long nets, such as the reset net
``net6967`` and ``u_core/u_encoder/_001_``, whose new pins lie far from
their old wire.

=======  ==============  =================  =================
Attempt  Metal1          Metal2             Metal3
=======  ==============  =================  =================
3        +19.29, -7.75   +3300.37, -145.89  +2631.95, -189.56
4        +16.97, -7.75   +3383.48, -161.43  +2721.79, -189.56
5        +18.02, -7.75   +3295.92, -161.43  +2641.93, -189.56
6        +18.02, -7.75   +3295.92, -161.43  +2641.93, -177.56
=======  ==============  =================  =================

3. What the attempts decided
============================

Attempt 1 held the old wire of a net that gains pins on a separate special
net. The branch then had to keep the spacing of another net from its own
via on the old pin, which it could not do at four of six nets. Attempt 2
held the old wire on the net itself, which removed those markers. Its four
markers were real: a tie net's Metal2 running over the RESET_B pin of the
spare flop, a short at the old pin that the branch had to reach, and a
crossing of a held wire.

On release 2.1 the cut first stopped on ``spare_registers_low_7``, whose
Metal1 wire from the tie cell runs across the inputs of
``spare_registers_and2_2``. Left in place, that wire would short the inputs
to the tie net, so such wires are cut and the tie net is joined again
(attempt 3). The markers of attempt 3 fall into two groups. Eight cut
shorts lie where a branch put its own Via1 beside the old via on the old
pin. The rest lie on joined pins that are covered by held Metal2.

``def_splice.py cut`` now reports each joined pin on which no Via1 fits,
on a 10 nm grid with both Via1 shapes of the kit, clear of the Metal2 of
other nets. Of the 71 joined pins, 14 had no such place. Attempt 4 cut the
tie wires among those blockers clear of the pins, which freed three pins
(``spare_registers_flop_2/RESET_B``, ``spare_registers_and2_2/B`` and
``spare_registers_and2_1/B``). The tie wire of ``spare_registers_low_3``
could not be cut, because it would leave a Metal4 piece without a pin. The
11 pins that stay blocked are listed below with the nets in the way.

======================================  ==============================================
Blocked pin (net that joins it)         Held Metal2 in the way
======================================  ==============================================
``spare_registers_mux2_0/X``            ``clknet_leaf_73_u_core__1441_``, ``_0512_``
``spare_registers_inv_0/Y``             ``net2348``, ``net6866``
``spare_registers_o21ai_0/A2``          ``_0679_``
``spare_registers_nand2_2/B``           ``spare_registers_low_3``, ``_1006_``
``spare_registers_and2_0/B``            ``net1885``, ``net2130``, ``net8540``
``spare_registers_and2_0/X``            ``net8540``, ``u_core/_0457_``, ``u_core/_0907_``
``spare_registers_and2_1/X``            ``u_core/u_coeffs/_100_``, ``_0225_``
``spare_registers_or2_2/X``             ``net3755``, ``_1004_``
``spare_registers_and2_2/X``            ``u_core/u_coeffs/_100_``, ``_0225_``
``spare_registers_a21oi_0/A1``          ``_0492_``
``spare_registers_nand2_2/A``           ``spare_registers_low_3``
======================================  ==============================================

Names without a prefix are those of ``u_core/u_registers``. Such a pin can
be reached only if a held net moves on Metal2 (one of them is a clock leaf),
or if the connection script takes another spare of the same kind whose pins
are free. Neither was done here.

Attempt 5 ends each branch on a box of its net's own Metal2 or Metal3 wire
nearest to the new pins, in place of the nearest old pin. The eight cut
shorts at old pins went, and the markers fell to 18. Two of them were Metal3
below the minimum area, where the cut had taken the Metal3 wire under a
Via3 that it keeps, so attempt 6 keeps that wire as well. The 16 markers of
attempt 6 are listed below.

=========================  =====  ============================================================
Marker                     Count  Place
=========================  =====  ============================================================
short on Metal2            7      blocked joined pins ``and2_1/X``, ``and2_2/X``, ``or2_2/X``,
                                  ``o21ai_0/A2``, ``nand2_2/B``, ``and2_0/X``, ``a21oi_0/A1``
short on Metal2 or Metal3  4      changed nets against each other: ``spare_registers_flop_0_q``
                                  with ``_0175_``, ``r21_irq_term_14_n`` with ``_1177_``,
                                  ``spare_registers_flop_3_q`` with ``_0517_`` (two)
spacing on Metal2          3      ``r21_irq_term_14_n`` beside ``net1885`` and ``net2130``
                                  (blocked pin ``and2_0/B``)
spacing on Metal1          2      new wire beside ``spare_registers_or2_2`` and beside
                                  ``u_core/_2358_``
=========================  =====  ============================================================

A route with up to 64 rounds (attempt 6) gave the same wires as one with
40 (attempt 5): the router stopped once the count fell too slowly, and
named fixed shapes at the pins as the cause.

Attempt 7 is a probe of what the rule on held nets costs. It also cut the
Metal2 of the logic nets in the way of blocked pins (not the clock leaf)
and joined them again, so 16 nets outside the change lost and gained wire.
The markers fell only to 14 (5 shorts, 4 spacing, 4 Metal2 below the
minimum area where the cut left short pieces, 1 cut short), and the
comparison refused the result, as it must, with 16 held nets that differ.
Attempt 6 therefore stays the result of this record.

Attempt 8 changes the connection script instead of the route. ``def_splice.py
reach`` reports every input and output pin of every spare of the four
clusters on the final DEF of release 2.0 as reachable or blocked. A Via1 is
tried on the pin as in the cut, and must also keep the Metal1 spacing to the
cell's other pins and to other nets' Metal1 wire. The spare's own tie
branches are taken as cut, and so is a tie wire in the way that can be cut
clear of the pin, unless the tie net climbs to Metal4. The report names all
11 pins listed above as blocked, and 130 of the 504 pins in all. The
connection script then takes, for each function, the nearest spare of its
kind with every needed pin reachable, first in the registers cluster, then
in the correction cluster, then in the others by distance. No reachable
AOI21 or AND2 was left near the register block for the read term of bit 14,
so that term is now built as NOR2(NOT value, NAND2(NAND2(INIT_DONE, address
2), NAND2(IRQ_ENABLE[14], address 3))). The edit takes 4 flops and 20
gates, 14 of them in the registers cluster, 7 in the correction cluster and
2 in the scorer cluster. The cut reports no blocked joined pin.

Of the 10 markers of attempt 8, none lies on a joined pin.

=========================  =====  ============================================================
Marker                     Count  Place
=========================  =====  ============================================================
tie net joined again       6      ``spare_correction_low_1`` (short on Metal2 with
                                  ``u_core/u_correction/_0871_``, Metal1 spacing to ``_1177_``),
                                  ``spare_correction_low_2`` (Metal1 spacing to ``_0662_``, 2),
                                  ``spare_scorer_low_0`` (cut short, Metal1 spacing),
                                  ``spare_registers_low_0`` (Metal2 below the minimum area)
short on Metal2            2      changed nets ``_0451_`` and ``_0475_`` against each other
spacing on Metal1          1      new wire of ``access_data_q[14]`` beside
                                  ``spare_correction_mux2_0``
=========================  =====  ============================================================

The timing report of the read-back gave +0.342 ns setup at the slow corner
and +0.078 ns hold at the fast corner, the worst of the whole chip; the
worst new path by placement estimate is the swap mux in the scorer cluster
(+2.752 ns setup, +1.306 ns hold at the slow corner). The comparison passed
with 37,042 held nets equal and 58 changed nets. The route adds about 9,800
um of Metal2 and 5,900 um of Metal3, because seven gates stand about 380 um
away in the correction cluster and two in the scorer cluster.

Attempts 9 to 11 took each marker of attempt 8 back to the shapes named by
the router's report in the DEF. The two Metal2 shorts lie on
``spare_registers_or2_0``, whose inputs A and B took ``_0475_`` and
``_0451_``. Both nets were routed in the scratch session, so neither was a
held obstacle of the other, and the anchor of ``_0451_`` lies on its own
Metal3 wire about 26 um away. Between the held Metal2 of ``spare_registers_low_3``,
``spare_registers_low_7``, ``_0472_`` and ``_0515_``, the track at x =
1253.76 um was the only one free over both pins, and the router brought both
nets down it. The Metal1 spacing between ``_0662_`` and
``spare_correction_low_2`` lies on the pin ``spare_correction_inv_1/A``
itself, which left the tie net and stands 0.11 um from a Via1 of that net
which stays for the next spare. On one net this was no fault in release
2.0, and no via on the pin can clear it. The marker of ``access_data_q[14]``
is the Via1 on ``spare_correction_mux2_0/A1`` against the cell's own Metal1
obstruction, which the pin access report did not read. The other markers lie
on tie nets joined again. At ``spare_correction_low_1`` the tie pin lies
under the held Metal2 of ``u_core/u_correction/_0871_``, so the new via on
it shorts that net, and the old Metal1 of the tie ends 0.025 um from
``spare_correction_and2_0/A``, which now belongs to ``_1177_``.

The pin access report also took the spare's own tie branches as cut with
the spare's pins still on the tie net. The cut could then remove little
more than a wire over a pin, so the report was too strict (130 pins
blocked) and could not see a tie net that the cut splits. From attempt 9 it
takes the pins off the tie net first, as the connection script does, and it
reads the cells' Metal1 obstructions. A pin that leaves a tie net must also
keep the Metal1 spacing to other nets' wire with its own shape. Each
reachable pin lists the Metal2 tracks (480 nm pitch) on which a Via1 fits,
and it is marked for a rejoin where the cut of the spare's tie pins splits a
tie net, or where a tie wire in the way can only be cut clear in pieces. The
report now gives 408 pins reachable, 34 reachable with a rejoin and 62
blocked of 504. The connection script ranks a spare first by a penalty, one
for a rejoin and one where its needed pins cannot each take a track of their
own, then by cluster and distance as before.

The two markers of attempt 9 were Metal2 below the minimum area on
``spare_correction_low_1`` and ``spare_correction_low_2``. Each is a stack
of Via1 and Via2 on the pin of a spare that stays tied
(``spare_correction_mux2_0/A1`` on ``_low_2``), whose Metal2 wire down to a
departed spare the cut had taken, which leaves 0.061 um2 of Metal2 against
the minimum of 0.144 um2. From attempt 10 the cut keeps a cut wire on
Metal1 to Metal3 that touches a piece left below the minimum area (1.26 um
of Metal2 on ``_low_2`` and 6.72 um on ``_low_1``, wire of release 2.0), and
drops a via that the cut leaves on a pin with nothing above it. With those
stubs kept, the report blocks ``spare_registers_flop_1/D``, so the flops
became 0, 2, 3 and 4, and the O21AI moved to the valves cluster. The
register table of the equivalence proof follows the flops in each attempt.

The one marker of attempt 10 was a cut short on Via2 of
``spare_registers_high_0``, still the only tie net joined again, because
``spare_registers_flop_2/RESET_B`` is reachable only with a tie wire cut
clear of it. The router put its own Via2 exactly on the held Via2 under the
net's anchor at (1223.04, 1190.28) um, and the splice added the same via a
second time. From attempt 11 the splice leaves out a routed statement that
the net holds already, and the flops are taken first among those not
marked for a rejoin (0, 3, 4 and 5). No tie net is then cut apart or joined
again, and every tie net of the change only loses wire.

The markers of the last four attempts by kind are listed below.

=================================  =========  =========  ==========  ==========
Marker                             Attempt 8  Attempt 9  Attempt 10  Attempt 11
=================================  =========  =========  ==========  ==========
short on Metal2                    3          0          0           0
cut short                          1          0          1           0
spacing on Metal1                  5          0          0           0
Metal2 below the minimum area      1          2          0           0
total                              10         2          1           0
tie nets joined again              6          1          1           0
=================================  =========  =========  ==========  ==========

The spares that attempt 11 takes are listed below by cluster and kind, with
the number left unused in parentheses. The scorer cluster is not used.

==========  ===========================================================================
Cluster     Spares used (left)
==========  ===========================================================================
registers   flop 4 (2), inv 2 (2), mux2 2 (1), nand2 3 (1), or2 2 (1)
correction  a21oi 1 (1), and2 1 (2), inv 2 (2), mux2 1 (2), nand2 1 (3), nor2 1 (3),
            or2 1 (2)
valves      nand2 2 (2), o21ai 1 (1)
==========  ===========================================================================

Every other kind of each cluster is left whole (each cluster holds 2 A21OI,
3 AND2, 3 BUF, 6 flops, 4 INV, 3 MUX2, 4 NAND2, 4 NOR2, 2 O21AI, 3 OR2 and
2 XOR2). The three OR2 gates and the O21AI of the valves cluster, carry the
penalty of a shared track, because no OR2 or O21AI without one was left.
Every OR2 of the four clusters has a single Metal2 track over both inputs,
so ``spare_registers_or2_0`` again takes ``_0475_`` and ``_0451_`` on the
one track at x = 1253.76 um. In attempts 9 to 11 the router joined both
pins there without a marker (in attempt 11 one leaves upward and the other
downward). Which change of the neighbourhood let it do so was not
isolated. Attempt 11 gave +0.340 ns
setup at the slow corner and +0.078 ns hold at the fast corner. The
comparison passed with 37,036 held nets equal and 64 changed nets, and the
route adds 12,134 um of Metal2 and 5,821 um of Metal3 (216 um and 160 um
lost).

4. Checks
=========

``make eco-route-compare-test`` feeds the comparison two faulty copies of
the final DEF of attempt 3 and passes only if both are refused for the
expected reason::

    eco-route-compare-test: held refused: def_compare: held net _001_ differs
    eco-route-compare-test: upper refused: def_compare: net3595 gains a statement on Metal4: Metal4 ( 1244640 1181460 ) ( * 1185660 )

The partial sign-off of attempt 6, ``signoff run`` with a scratch
configuration that names the 2.0 DEF as the frozen start, keeps placement,
pins and outline, and freezes Metal4, Via3, Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2, gave the results below (``--only
frozen,routing,antenna``, run ``hre_chip_r21_route``, SIGNOFF FAIL). It
counts 27 rule markers where the router's check over the changed region
counted 16, on the same nets.

=======  ======  ==============================================================
Check    Result  Items
=======  ======  ==============================================================
frozen   pass    placement, pins, outline and the eight upper layers (11 of 11)
antenna  pass    nets (1 of 1)
routing  fail    inside, opens (0 of 37,138 signal nets open), top layer and top
                 supply layer pass, but 27 rule markers (Metal1 spacing 2, Metal2
                 spacing 4, Metal2 short 15, Metal3 short 6) and 10 shorts fail
=======  ======  ==============================================================

``make r21`` ran attempt 11 end to end, from the patched copy to the GDS
and its picture. The checks below were run on its result.

=====================  ======  ==========================================================
Check                  Result  Items
=====================  ======  ==========================================================
region rule check      pass    0 markers over the changed region
antenna (router)       pass    0 net and 0 pin violations
``def_compare``        pass    37,036 held nets equal, 64 changed nets
``r21-equiv``          pass    equivalent register by register, exit 0, 4 flops renamed
``r21-gds-compare``    pass    only Metal1, Via1, Metal2, Via2 and Metal3 differ
``r21-eco-test``       pass    refused: spare_registers_flop_4/D is not on a logic net
=====================  ======  ==========================================================

The paths through the changed nets in the read-back have +1.73 ns of setup
slack and +0.21 ns of hold slack at worst, none violated.

The partial sign-off of attempt 11, ``signoff run signoff/hre_chip_r21.toml
--only frozen,routing,antenna`` (run ``route_9``), passed the three checks
it ran and gave SIGNOFF PARTIAL, because every other check was left out by
that choice.

=======  ======  ==============================================================
Check    Result  Items
=======  ======  ==============================================================
frozen   pass    14 of 14, 153 s
antenna  pass    1 of 1, 77 s (pad inputs without a gate area not checked)
routing  pass    6 of 6, 596 s (some enclosure rules of the LEF not checked
                 by the router's checker)
=======  ======  ==============================================================

The full sign-off, the kit's decks on the GDS and the sign-off timing were
not run on attempt 11.

``make eco-route-gds`` ran the flow's finish stage and GDS step on the
result of attempt 6. The finish stage wrote both netlists (37,019 cells and
82,924 fill cells, as in release 2.0), and the GDS step wrote the filled
GDS in 124 s. That GDS was not judged by the kit's decks, because its
routing is not clean.

The Metal4 and upper masks of the filled GDS of attempt 6 were compared
with those of release 2.0 by a KLayout XOR of every datatype of Via3,
Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, fill
included. All eight layers were equal (no shape in the XOR), while the
same probe found 43 shapes (8.22 um2) of difference on Metal1. It was run
from the build folder and is not part of the stage; Metal2 and Metal3 were
not compared.

4.1 Slew of the far read term (attempts 12 and 13)
--------------------------------------------------

A partial sign-off of attempt 11 rebuilt on the tree (``--only
frozen,routing,antenna,electrical,slack,equiv,rebuilt``, run ``probe3``)
passed frozen, antenna, equiv and slack, and failed the slew limit on one
net in every mode at the slow corner::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst spare_correction_or2_0/A 2.639 ns
         (at most 2.507), u_core/u_registers/_1692_/Y 2.639 ns (at most 2.507)

``_1692_`` is a NAND4 of drive 1 in the register block, which drives the half
value of read bit 2 (``_0517_``). The choice by pin access gives that term
the OR2 of the correction cluster, about 480 um away, so the NAND4 drives
the whole new Metal2 and Metal3 wire. The same pin was 2.592 ns in attempt
8. Two attempts were made on the script of attempt 11.

=======  ==========================================  =====  ======  =======  ========================
Attempt  Change                                      Gates  Pins    Markers  Slew of the read term
=======  ==========================================  =====  ======  =======  ========================
11       as in section 2                             20     77      0        2.639 ns (limit 2.507)
12       the input of a weak stacked gate farther    21     79      1        not run
         than 250 um taken through the spare
         buffer nearest its driver
13       bit 2 takes its OR2 first, so the           20     77      2        not run
         registers cluster's serves it
=======  ==========================================  =====  ======  =======  ========================

Attempt 12 took ``spare_registers_buf_1`` and left a Metal3 spacing marker
between ``_0517_`` and ``u_core/_0448_`` at (1251.51, 1201.94) um, where the
buffer's branch climbs to the old wire of ``_0517_`` beside the NAND4.
Attempt 13 left Metal3 and Metal2 spacing markers between ``_0517_`` and
``_0511_`` and ``write_strobe_q`` at (1253.4, 1203.6) um, at the same place.
The new branch of ``_0517_`` has to join it in the crowded corner of the
register block next to its driver, and neither run found room there. Both
scripts were given up.

4.2 Read bit 2 at its other half (attempt 14)
---------------------------------------------

The o21ai ahead of ``read_hold_q[2]`` ORs two halves of the read value (A1
and A2) before the read strobe, so the address-0 term may join either of
them. Attempts 11 to 13 took the half at A2, ``_0517_``, which ``_1692_``
drives from about (1250, 1202) um, 260 um north of the o21ai at (1248,
941) um, in the crowded corner beside the registers cluster. The half at
A1, ``_0508_``, comes from the NAND4 ``_1683_`` at (1258, 930) um, beside
the o21ai. Attempt 14 moves the term there and takes the nearest OR2 of any
cluster for it, ``spare_valves_or2_2`` at (1297, 798) um, about 170 um away.
Every other spare is chosen as in attempt 11. The OR2 has one Metal2 track
over both inputs, as every OR2 spare has. ``_0517_`` keeps its wiring of
release 2.0 and is no longer a changed net.

The router's rounds went from 60 markers to 0, and its check over the
changed region found none. ``make r21`` ran the attempt end to end in
2 min 47 s. The table below compares it with attempt 11.

=====================  ==============  ==============================================
Figure                 Attempt 11      Attempt 14
=====================  ==============  ==============================================
gates, pins joined     20, 77          20, 77
markers                0               0
changed nets           64              64 (``_0508_`` and ``spare_valves_low_7`` in
                                       place of ``_0517_`` and
                                       ``spare_correction_low_1``)
new Metal2, Metal3     12,134, 5,821   11,434, 5,549 um
setup, slow (router)   +0.340 ns       +0.332 ns
hold, fast (router)    +0.078 ns       +0.078 ns
slew, slow             2.639 ns, over  no pin over the limit (sign-off command)
=====================  ==============  ==============================================

``make r21-equiv`` passed (exit 0) and ``make r21-gds-compare`` found only
Metal1, Via1, Metal2, Via2 and Metal3 and their fill changed. A partial
sign-off, ``signoff run signoff/hre_chip_r21.toml -D variant=func --only
frozen,routing,antenna,electrical,slack,equiv,rebuilt --out
build/signoff/a14`` (run ``a14``), passed frozen (14 of 14), routing (6 of
6), antenna, equiv, rebuilt and slack (57 of 57, setup +0.492 ns, hold
+0.076 ns). Every slew, capacitance and fanout item of the electrical check
passed in the three modes at the three corners, and the check failed only on
the pending row, under which nothing failed any more::

    fail pending/slew/*: nothing fails under the pending row hre_chip_r21:electrical:slew/*: remove the row

The row was removed. The slews below were read on the slow extraction of
that run with the place-and-route tool's timer on the flow's database.

==============================  ==========  ==========
Pin                             Rise (ns)   Fall (ns)
==============================  ==========  ==========
``_1683_/Y`` (NAND4, A1 half)   0.347       0.822
``spare_valves_or2_2/X``        0.298       0.254
``_1692_/Y`` (NAND4, A2 half)   0.455       1.202
==============================  ==========  ==========

The committed script is that of attempt 14.

5. Open
=======

* Attempts 3 to 10, 12 and 13 are not clean. Attempts 11 and 14 have no
  marker in the router's check over the changed region. The whole sign-off
  of attempt 11 is run record 29, and that of attempt 14 run record 30.
* In attempts 3 to 10, tie nets that lost pins were cut beyond the
  departed branch where their wire overlapped a departed pin or blocked a
  joined one, and were joined again by new wire on Metal1 to Metal3. The
  plan allows such a net only to lose the branch to the departed pin. In
  attempt 11 no tie net is joined again, but the cut still does so where
  the connection script has to take a spare marked for a rejoin.
* Where a departed branch climbs to Metal4, the cut stops below Via3 and
  leaves the upper part as a stub hanging from the net (in attempt 11
  ``spare_correction_low_3``, ``spare_correction_low_7`` and
  ``u_core/u_registers/_0517_``, in attempt 14 the first two), because
  Metal4 must not change. From
  attempt 10 the cut also keeps a Metal2 stub of release 2.0 where a via
  stack would be left below the minimum area.
* Cutting the held nets in the way (attempt 7) did not close the route
  either, and breaks the rule on held nets.
* No attempt routed the new branches with Metal4 allowed. The blocked pins
  are blocked on Metal2, at the Via1 onto the pin, which a higher layer
  does not free.
* The comparison traces each changed net by its own shapes and pins; a
  short to another net is left to the rule check. The pin access report
  judges each spare alone, while the cut takes the pins of every used
  spare of a tie net at once. It lists only Via1 places centred on a
  Metal2 track, and a pin with none is left out of the shared-track
  penalty.
* Every OR2 spare has one Metal2 track over both inputs. The router joined
  the two nets of ``spare_registers_or2_0`` on it in attempts 9 to 11 and
  14, and of ``spare_registers_or2_1`` and ``spare_valves_or2_2`` in
  attempt 14, but not in attempt 8, and nothing in the connection script
  keeps it from a short there in another run.
* In attempts 3 to 13 the timing was read with the flow's constraints in
  the place-and-route tool on its own extraction, at the slow and fast
  corners, and the sign-off timing checks ran only in ``probe3`` (attempt
  11) and ``a14`` (attempt 14).

6. Commands
===========

The stage runs on a folder that holds the patched DEF and the pin list of
the connection script, against the final DEF of release 2.0::

    make eco-route ROUTE_ECO_DIR=build/r21/flow ROUTE_BASE_DEF=build/flow/final.def
    make eco-route-compare-test ROUTE_ECO_DIR=build/r21/flow ROUTE_BASE_DEF=build/flow/final.def
    make eco-route-finish ROUTE_ECO_DIR=build/r21/flow
    make eco-route-gds ROUTE_ECO_DIR=build/r21/flow

It reads ``patched.def`` and ``eco_pins.txt`` and writes ``6_eco.odb``,
``final.def`` and ``route/`` (the cut DEF, the plan, the scratch DEF, the
spliced DEF, the reports and ``compare.txt``). ``ROUTE_CUT_FLAGS`` chooses
the cut (``--clear-ties --anchor wire`` by default, attempt 6), and
``ROUTE_ITERATIONS`` bounds the router's rounds (64).

7. Specification and run table
==============================

The paragraph below describes the routing of the change for the
specification's section on release 2.1.

    The change is routed on Metal1 to Metal3 in a scratch session read from
    the patched DEF. Every net outside the change is held there as special
    wiring, shape for shape, so that the router treats it as fixed. The
    branch of each departed pin is first cut back to where it joins the rest
    of its net, never above Via3. A new net is routed whole, and a net that
    gains pins is routed from its new pins to the nearest piece of its own
    Metal2 or Metal3 wire. Spares are taken first among those whose pins
    the cut of their own tie branches frees without splitting the tie net,
    so that a tie net only loses the branches of its departed pins. A tie
    wire that lies on a departed pin, or leaves no room for a via on a
    joined pin, is cut as well, and its net is then joined again. Where the
    cut would leave a via stack below the minimum area, the wire of release
    2.0 under it is kept. The new wires are added to the patched DEF as new
    segments, except a via that the net holds already. The result must
    equal release 2.0 on every held net, change nothing on Metal4 and
    above, and join every pin of each changed net.

The rows below are those of the run table for the attempts of this record.

::

    65,26_metal_only_routing,routing,7be1fd3,,,,,7,,"route1, small patch, branch to the nearest old pin with the old wire on a second special net: 7 markers in the scratch session, no DEF written (working tree on 7be1fd3)"
    66,26_metal_only_routing,routing,7be1fd3,,,,,4,,"route2, small patch, old wire held on the net itself: 4 markers in the region, antenna 0 (working tree on 7be1fd3)"
    67,26_metal_only_routing,routing,7be1fd3,0.350,0.00,0.078,,40,543269,"route3, release 2.1 (43 nets), tie wires over departed pins cut and joined again: 40 markers, antenna 0, comparison pass (working tree on 7be1fd3)"
    68,26_metal_only_routing,routing,cd00aa2,0.354,0.00,0.078,,39,543269,"route4, tie wires that block joined pins cut as well: 39 markers, 11 joined pins still blocked, antenna 0, comparison pass (working tree on cd00aa2)"
    69,26_metal_only_routing,routing,cd00aa2,0.348,0.00,0.078,,18,543269,"route5, branches end on the net's own wire: 18 markers, antenna 0, comparison pass (working tree on cd00aa2)"
    70,26_metal_only_routing,GDS,5e6b853,0.348,0.00,0.078,,16,543269,"route6, make eco-route: 16 markers, antenna 0, comparison pass; hre_chip_r21_route --only frozen,routing,antenna: frozen and antenna pass, routing fails on 27 markers and 10 shorts; upper masks of the GDS equal to 2.0"
    71,26_metal_only_routing,routing,77d4918,0.353,0.00,0.078,,14,543269,"route7, probe with the Metal2 of 16 held nets also cut clear of blocked pins: 14 markers, comparison fails on the 16 held nets"
    72,26_metal_only_routing,routing,042124d,0.342,0.00,0.078,,10,,"route8, spares chosen by pin access (4 flops, 20 gates in three clusters): no blocked joined pin, 10 markers on rejoined tie nets and two changed nets, antenna 0, comparison pass"
    73,26_metal_only_routing,routing,fdd6ca5,0.338,0.00,0.078,,2,,"route9, pin access report with the pins off the tie net and the cells' obstructions, spares that split a tie net or share a track taken last: 2 markers (Metal2 below the minimum area on two tie nets), antenna 0, comparison pass; GDS step not finished"
    74,26_metal_only_routing,GDS,e277f6e,0.350,0.00,0.078,,1,,"route10, stubs kept for the minimum area: 1 marker (repeated Via2 on the rejoined spare_registers_high_0), antenna 0, comparison pass, flops 0, 2, 3 and 4; equivalence not run"
    75,26_metal_only_routing,GDS,eeadb6c,0.340,0.00,0.078,,0,,"route11, make r21: 0 markers, no tie net joined again, antenna 0, comparison pass, r21-equiv pass, r21-gds-compare pass; hre_chip_r21 --only frozen,routing,antenna: frozen 14 of 14, routing 6 of 6, antenna 1 of 1, SIGNOFF PARTIAL"
    76,26_metal_only_routing,routing,bb0b067,,,,,1,,"route12, the input of a weak stacked gate farther than 250 um taken through the spare buffer nearest its driver: 1 Metal3 spacing marker beside the NAND4 _1692_ (working tree on bb0b067)"
    77,26_metal_only_routing,routing,bb0b067,,,,,2,,"route13, read bit 2 takes its OR2 first: 2 spacing markers at the same place (working tree on bb0b067); probe3 on attempt 11: slew of spare_correction_or2_0/A 2.639 ns against 2.507 ns"
    82,26_metal_only_routing,GDS,895ff53,0.332,0.00,0.078,,0,,"route14, make r21: read bit 2's term joins the half at A1 beside the o21ai through the nearest OR2 (valves cluster): 0 markers, antenna 0, comparison pass, r21-equiv pass, r21-gds-compare pass"
    83,26_metal_only_routing,GDS,895ff53,0.492,0.00,0.076,,,,"a14, hre_chip_r21-func --only frozen,routing,antenna,electrical,slack,equiv,rebuilt on attempt 14: all pass, no slew over the limit; the electrical check failed only on the pending row, which was removed"
