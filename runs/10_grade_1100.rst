.. =============================================================================
.. 10_grade_1100.rst
.. The 1.1 GHz grade chem_1100 from synthesis to sign-off
.. =============================================================================

======================================
Run 10: The 1.1 GHz Grade chem_1100
======================================

1 Starting point
================

The routed Release 1.1 layout, timed with sign-off's SS extraction at a core
period of 0.909 ns, misses setup by 64.9 ps on 245 clk_core endpoints, all in
adders and multiplier sum trees of the engines, port_correct and cal_update
(Llanes-CHEM Specification, section 11.8.1). Wire, macros, clock gate enables
and the crossings, whose bounds of one core period follow the period, keep
their margins. The grade was therefore built anew from synthesis, with the
floorplan of Release 1.1.

The constraints take the core period from one setting (``core_period``, 1000
ps unless a grade's file sets it), and every bound of one core period and the
3% setup uncertainty follow it. The grade's files chem_1100_MODE.sdc set 909 ps
and source the mode files. Synthesis, the flow, the views and the own checks
take the grade's settings as variables (``make grade-TARGET``), with the 1.0
GHz part's as defaults. A clean clone of commit d84a277 rebuilt Release 1.0
and the 1.1 ECO with the changed constraints and scripts in 8 minutes 43
seconds::

    base-check: ... gives ca8b6cdeeae4b196, Release 1.0 ca8b6cdeeae4b196
    ECO DEF: 3cb92b90b0c65b92 (want 3cb92b90b0c65b92)

2 Synthesis
===========

The 1.1 RTL was synthesized at 0.909 ns with 100 ps of margin over the
27.3 ps uncertainty, as the 1.0 GHz part was. Four settings were tried; each
run takes about 7 seconds. The estimate counts ideal clocks and fan-out
wires.

=================================  ======  ===============  ===========
SLVT price, effort                 Cells   Worst estimate   SLVT cells
=================================  ======  ===============  ===========
40%, default (the 1.0 GHz price)   39,961  -125.8 ps        2,745
10%, default                       39,374  -103.1 ps        4,592
2%, default                        39,410  -89.7 ps         7,664
10%, high                          39,332  -187.3 ps        4,588
=================================  ======  ===============  ===========

The grade takes 10%, which left room under the 25% SLVT limit for the layout's
repair. The 1.0 GHz part's synthesis estimated -140.6 ps at 1.0 ns and closed
at +23.4 ps after layout, so an estimate near -100 ps was judged enough to try
at placement.

3 Layout
========

The flow placed the grade at 44,508 cells and 50.5% of the L, with 8.2% SLVT
and +37.0 ps on clk_core with ideal clocks (the 1.0 GHz part placed at +6.4
ps). The spare groups of Release 1.1 are placed by the flow after global
placement (``SPARE_CELLS``), 33 groups and 462 cells, tied and held out of
repair. The whole flow to GDS took 65 seconds.

The first layout met timing in sign-off's slack check. Its whole sign-off run
failed only the record check, which had no figures yet. The views check then
failed five arcs of scan_out[12] besides the six ring_in_frame arcs that
Release 1.1 has::

    FAIL lib shift SS: late scan_out[12] clk_test rise is 464.33 ps in the
         model, 478.86 ps on the layout

Its port buffer stood 27 um from the pin. The global placement had put it
beside the pin, and the timing repair behind the clock tree had moved it
(RSZ-9496, cells moved off the supply rails that sag most), so the model and
OpenSTA timed a long wire differently. The grade holds the port buffers FIRM
from that repair on (``HOLD_PORT_BUFFERS``), and the second layout keeps the
buffer at the pin. The views check then failed the six ring_in_frame arcs
alone, the listed miss of Release 1.1.

======================================  ==============  ==============
Figure                                  First layout    Final layout
======================================  ==============  ==============
flow report, clk_core setup at SS       +15.1 ps        +14.6 ps
flow report, clk_core hold at FF        +13.3 ps        +13.0 ps
sign-off setup, every mode              +23.4 ps        +23.5 ps
sign-off hold, every mode               +12.4 ps        +12.6 ps
views check, arcs off                   11              6
======================================  ==============  ==============

No repair stage on the routed database was needed.

4 Sign-off and own checks
=========================

``signoff run signoff/chem_1100.toml --record`` on the final layout gave::

    SIGNOFF PASS chem_1100: 30 passed; not applicable: antenna, levels,
    faults, record

and wrote its 14 figures to runs/signoff.csv. The frozen check held the
outline, pins, pin order and ports equal to the Release 1.1 DEF. The own
checks passed on the same layout with sign-off's parasitics: SLVT 6.47%,
utilization 52.1% of the L, clk_core 255.5 ps (268.3 ps derated) and clk_cnv
144.5 ps (151.8 ps) at SS in func, clk_test 321.6 ps (337.7 ps) in shift,
skew 38.5 ps and 6.6 ps, 16 chains (longest 585) flushed, no unknown control
output after reset, the link reset's order, and both OCC pulse counts on the
netlist with clk_core at 909 ps. The grade's routed and placed netlists,
spare cells left out, were proved equal to the 1.1 RTL
(``make grade-equiv-layout``).

5 DRC windows
=============

``make drc-windows`` replaces the whole-die deck, which never finished. It
clips each window that no sign-off draw reached as sign-off clips it (its
clips equal all 52 of a sign-off drc run), runs the kit's deck on each, and
judges every marker that reaches into the window against the stock rules. On
the Release 1.1 layout its 66 windows (36 in the L, 30 in the notch) took
146 s and kept 15,630 markers, all of stock rules, none judged. With two M2
bars 12 nm apart drawn into window 112 it failed on M2.S.1.

``make grade-drc-windows`` checks every window that the grade's own whole run
did not draw. It matched each of the run's 52 clips exactly to a window of
the grade's layout, and ran the other 204 (174 in the L, 30 in the notch)::

    204 windows of .../chem_1100/6_final.gds in 1466 s (clips 178 s, 4 deck
    runs at a time); 126071 markers kept, 0 of them judged; 1089 markers of
    the macros' LEF pins alone left out
    PASS  every marker in the 204 windows is of a rule that sign-off counts
    as stock

Run against the clips of a whole run of the grade's first layout, it failed,
as it must, since none of the 52 clips matched a window of the final layout
exactly. Every window of both layouts has thus been checked by sign-off's
draws or the stand-in, and no judged marker was found.

6 Other items
=============

The ECO equivalence fault case now moves the base inverter of the transmit
reset onto the patch's inverted copy, and the check refutes it with a trace
(NOT-EQUIVALENT, cnv_tx_iq differs ten frames after a converter reset) in
about a minute. A wrong gate inside the patch stays inconclusive, since the
patch reaches the ports only through a register read over the ring.

A reading of the RTL corrected the documents on two points, without a logic
change: a COEF write loads at the third to the sixth clk_core edge after the
bridge registers it, and the log word holds the computed c_p' even when a
ring write wins the swap edge (design review cases 28 and 29).
