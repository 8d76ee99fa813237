==================================
Run 10: coupling of the metal fill
==================================

The own fill of run record 09 places Metal1 to Metal5 fill at 0.42 um from
drawn metal and as cut pieces in the gaps between routes. The sign-off
extraction reads ``final.def``, which holds no fill, so the fill's coupling
was not in the timing. With 27 ps of hold slack at the fast corner in shift,
fill that loads a capture clock more than its data could not be taken as
harmless.

The layout of commit e482e69 was extracted twice with OpenRCX, the kit's
rules (``IHP_rcx_patterns.rules``) and the kit's via resistances, as in the
sign-off timing: once as drawn, and once with every metal fill shape of the
GDS (datatype 22) added as a box of a separate ground net. Grounded fill is
the pessimistic bound for the floating fill that is drawn, because it
couples every wire to a fixed potential instead of through a second
capacitance to the next wire. The slow and fast corners scale the
capacitance by 1.12 and 0.88 through the SPEF's unit, as at sign-off. Each
mode was then timed at both corners from both extractions, with the
platform's cell Liberty, the mode's constraints, propagated clocks and
on-chip variation, as a sign-off timing session does (``make fill-timing``).

The extraction ran in OpenROAD, because the place-and-route tool's own
extractor is not OpenRCX and gave 3.0% more total net capacitance than the
sign-off extraction on this layout. The no-fill SPEF from OpenROAD is the
same, line for line below its header, as that of the partial sign-off run
``snap4`` on this layout. The timing ran in the place-and-route tool. Its
no-fill slacks are within 1 ps of run ``snap4`` in every mode and corner,
except setup at the fast corner in shift and capture (3.100 ns against
3.120 ns), where its clock reconvergence credit on the half-cycle path into
``u_core/u_spi/miso_q`` is 21 ps smaller.

Result with the fill of run 09
==============================

Grounded fill raised the net capacitance by 14.6% over all nets and by
23.7% over the 753 clock nets. The trunks of the group clock trees grew
most, ``clknet_0_u_core__1494_`` from 166.8 to 223.7 fF and
``clknet_0_u_core__1495_`` from 143.5 to 196.3 fF. The clock trees became
slower than the paths they capture, and the worst hold in shift and capture
fell from 27 ps to 3 ps at the fast corner (endpoint
``u_core/u_registers/u_sync_select/stage1_q`` from ``spi_cs_n``) and by
62 ps at the slow corner. Setup in capture at the slow corner lost 664 ps on
the valve outputs, whose long nets to the pads collect fill along their
length.

Fix
===

``flow/fill.py`` now keeps metal fill 1.5 um from clock wires on their own
layer and 0.5 um clear of clock wires on the layers directly above and
below. The clock wires are read from ``final.def`` (nets marked USE CLOCK),
because the GDS holds no net names. Other wires keep the spacing of 0.42 um.

Larger keep-backs were tried and dropped, because each broke the density
rules by the estimate of a scratch script that reproduces the deck's
figures for the fill of run 09. A spacing of 1.0 um from every wire left
Metal2 at 34.9% globally, 2.0 um left it at 31.5%, and keeping fill off the
layers above and below every long net (400 um or more of half perimeter)
as well as the clocks left the centre 800 um window at 22% on Metal4 and
Metal5 (MFil.h asks 25%). None of them brought the setup loss in capture at
the slow corner under 95 ps.

The table below gives the worst slack in ns of each mode at the slow and
fast corners, without fill and with the fill as grounded metal, for the
fill of run 09 and the new fill (runs ``rcx`` and ``final_timing`` in
``build/fillcap``).

=======  ======  =======  =======  =======  =======  =======  =======
mode     corner  setup    run 09   new      hold     run 09   new
                 no fill  fill     fill     no fill  fill     fill
=======  ======  =======  =======  =======  =======  =======  =======
func     slow      1.251    1.116    1.148    0.226    0.238    0.229
func     fast      6.275    6.247    6.258    0.064    0.067    0.065
shift    slow      0.980    0.940    0.940    0.148    0.086    0.176
shift    fast      3.100    3.047    3.061    0.027    0.003    0.037
capture  slow      1.688    1.025    1.118    0.148    0.086    0.176
capture  fast      3.100    3.047    3.061    0.027    0.003    0.037
=======  ======  =======  =======  =======  =======  =======  =======

The kit's density deck (``run_drc.py --density_only``, run ``density`` in
``build/fillcap``) passed on the GDS with the new fill with no marker, the
window rules included. The table below gives its global densities against
those of run record 09.

=========  ======  ======  =========
layer      run 09  new     limit
=========  ======  ======  =========
Activ      43.40%  43.40%  35 to 55%
GatPoly    20.17%  20.17%  15% min
Metal1     40.12%  40.11%  35 to 60%
Metal2     38.72%  38.11%  35 to 60%
Metal3     47.71%  47.33%  35 to 60%
Metal4     51.23%  50.55%  35 to 60%
Metal5     49.76%  49.56%  35 to 60%
=========  ======  ======  =========

``make fill-timing`` on the GDS of the closing build (commit 3587071, run
record 11) gave the same slack figures to the picosecond and the same growth
of the net capacitance (12.95% over all nets, 6.01% over the clock nets).

By the scratch estimate, the worst 800 um window is 30.1% on Metal1, 33.6%
on Metal2 and over 36% on Metal3 to Metal5.

With the new fill, hold is no longer lost in any mode: it gains up to 28 ps,
because the data nets take more of the fill than the clocks. The clock nets
take 6.0% more capacitance under grounded fill, against 23.7% before, and
all nets 13.0%. Setup still loses 570 ps in capture at the slow corner
(valve outputs, 1.118 ns left), 102 ps in func at the slow corner and 16 to
40 ps elsewhere.

Not checked
===========

The figures bound floating fill from above and were not made with floating
fill, which OpenRCX does not model. Setup in capture at the slow corner
still moves by far more than a few ps under that bound, on the valve output
paths, and stays at more than 1 ns of slack. Only the slow and fast corners
were timed. The sign-off run itself still extracts without fill, so these
figures stand beside it and are not part of it. DRC other than the density
deck, and LVS, were not run on the new fill in this run. The closing run
``close-func`` (run record 11) later passed the whole DRC deck and LVS on the
GDS with this fill. A scratch run with the same keep-backs but fewer
fill threads drew about 200,000 um2 less Metal4 and Metal5 fill in the
centre of the die than the run in the table. The cause was not found. Both
keep every fill shape outside the clock keep-backs.
