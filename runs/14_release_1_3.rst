.. =============================================================================
.. 14_release_1_3.rst
.. Release 1.3: the derivative's release layout and build
.. =============================================================================

=============================================
Run 14: Release 1.3
=============================================

1 Layout changes after the first pass
=====================================

The derivative's RTL, outline, macro places, pins and grid stay as frozen in
run 13. Three findings on the first pass changed the flow and the checks.

Clock path transition. The constraints set no clock path transition limit, so
the own clock check judged no tree slew. The derivative's constraints now add
80 ps on every clock path (h512/constraints, Llanes-CHEM Specification,
section 13.8). On the first-pass layout the check then failed at SS on the
buffers in front of the two north tap macros' write clocks, whose feeds ran
101 and 115 um from the ring tree::

    FAIL  clk_ring slew 90.1 ps at macro_clock_buffer_7/A over 60.0 ps   (TT)
    clk_ring     408     144.3     194.9     204.6      50.6      97.4   (SS)

An SRAM clock feed over 90 um now gets a repeater halfway. A BUFx4 repeater
brought the slew to 75.5 ps but took clk_test's insertion in shift to 347.3
ps with the derate, 2.7 ps under its target, so the repeater is a BUFx12f,
with 332.3 ps.

Scan order. The chains were stitched in vertical stripes, so an eastern
chain started and ended at its stripe's foot, far from the scan ports in the
south-west corner. They now run out and back along sectors that fan out from
the ports (section 13.12). The figures are listed below, from the routed DEFs
(signoff/scan_links.py) and sign-off's slack.

==========================================  ==============  ==============
Figure                                      Stripes         Sectors
                                            (run 13)        (run 14)
==========================================  ==============  ==============
scan links, pin to pin                      24,570 um       17,584 um
wire on nets that serve a link alone        34,393 um       21,304 um
longest link                                206.0 um        140.7 um
hold buffers on scan links                  1,987           1,837
other repair buffers on scan links          47              4
hold buffers in the block                   3,512           3,512
worst hold in shift (FF)                    +10.6 ps        +12.2 ps
==========================================  ==============  ==============

With the sector order alone (no repeaters or limit), the layout gave 17,757
um of links, +18.0 ps of setup and +8.7 ps of hold, the hold on a history
write data path; the layout with all three changes gave the figures above.

DRC windows. ``make h512-drc-windows`` failed on two ACTIVE.LUP.1 markers
that covered whole clips (windows 152 and 299). The check added the tap
nearest to a window only when no tap's bounding box touched the clip, and in
both windows a tap's box reached a few tens of nm into the clip, bringing only
its substrate half. The rule reads the n-well contacts (active, nselect and
nwell) for the p-channel devices, and the clip held none, so every p-channel
device of the clip was flagged. Sign-off's clips hold the tap whose origin is
nearest the clip's centre, whole, in every clip; with that rule the check's
clips now equal all 65 of sign-off's drawn clips on the derivative (62 before)
and all 52 on the grade. Each clip also gets every tap within 30 um on the
layers the latch-up rule reads, and M8 and M9 within 1 um for M8.S.8 and
M9.S.8, the judged rules that look past the clip's margin. The fault case
(``make h512-drc-windows-fault``) removes the five tap columns within 31.6 um
of window 299 (409 taps), since the rows carry a tap every 50 um, offset by
25 um on alternate rows, and one column alone leaves another within 3 um::

    judged  window 299  ACTIVE.LUP.1  at (106.0480, 154.8720; 117.4040, 165.8880)
    FAIL  windows 299: a judged marker, or a deck run that did not finish
    drc-windows-latchup-fault: the check failed on ACTIVE.LUP.1 in window 299

On the first-pass layout the fixed check found no judged marker in windows
152 and 299 (1,608 markers, 47 s).

2 Views and whole run
=====================

``make h512-views`` wrote the derivative's GDS, LEF, timing models per mode
at SS and FF, netlists, SPEF, standalone SDC and pin table; the LEF and the
models are committed in views/ and held by sign-off's rebuilt check. The views
check (``make h512-views-checks``) compared 2,176 port arcs and found six more
than 1% from the routed timing: the four ring_in_frame setup arcs on clk_test
at SS that Release 1.1 and the grade show, and cnv_rx_valid hold on clk_cnv in
capture::

    FAIL lib shift SS: setup ring_in_frame clk_test fall is -60.92 ps in the model, -60.01 ps on the layout
    FAIL lib capture SS: hold cnv_rx_valid clk_cnv fall is 50.98 ps in the model, 51.76 ps on the layout
    FAIL lib capture FF: hold cnv_rx_valid clk_cnv fall is 41.06 ps in the model, 41.56 ps on the layout

Its fault run found every fault. The models are optimistic by at most 0.91
ps, so the integration notes add 1 ps to these arcs (signoff/pending).

The whole run with ``--record`` on the working build passed in 32 minutes::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... die_area_um2=30611 ... power_mw=98.053 period_ns=1 setup_slack_ns=0.036474 hold_slack_ns=0.012248
    SIGNOFF PASS chem_h512: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks passed on the same layout, with their fault runs failing as
intended: SLVT 9.88%, utilization 51.9%, the clock check in every mode and at
every corner with the 80 ps limit, scan flush through 16 chains (1,806
shifts), reset X on RTL and netlist, link reset, and the OCC at both periods.
The routed netlist is equivalent to the derivative's RTL.

3 Release build
===============

``make signoff`` ran in a clean checkout of commit c1864c0, with the lock
copied in and the build folder empty, from 10:03 to 12:12 (129
minutes). The layouts came first and were rebuilt exactly: the DEFs without
their header lines give the sha256 prefixes below.

==============================  ==================  ==================
Layout                          DEF sha256 prefix   Against
==============================  ==================  ==================
Release 1.0 base                ca8b6cdeeae4b196    Release 1.0
Release 1.1 ECO (chem)          3cb92b90b0c65b92    Release 1.1
1.1 GHz grade (chem_1100)       0f7c20540bb1f425    Release 1.2
derivative (chem_h512)          90b3b06d59751cde    the working build
==============================  ==================  ==================

The layouts and their views took 32 minutes. The whole runs then ran with the
release bars, one after another at eight cores, beside the own checks and the
DRC window checks::

    SIGNOFF PASS chem_h512: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS chem_1100: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS chem: 31 passed; not applicable: antenna, levels, faults

Each report gives ``release`` true, and each compared its recorded figures
(the derivative's 16 of 16, among them the die area goal of at most 30,615
um2 against 30,611). The figures are listed below.

====================================  ===========  ===========  ===========
Figure                                chem         chem_1100    chem_h512
====================================  ===========  ===========  ===========
setup slack at SS, every mode         +23.4 ps     +23.5 ps     +36.5 ps
hold slack at FF, every mode          +13.0 ps     +12.6 ps     +12.2 ps
power at the workload (TT)            70.66 mW     76.78 mW     98.05 mW
static IR drop                        1.74%        1.90%        1.69%
cells, synthesized and placed         38,947 and   39,367 and   38,917 and
                                      44,295       45,202       45,245
====================================  ===========  ===========  ===========

The own checks passed on all three layouts and failed on each of their kept
faults: SLVT share (6.19%, 6.47%, 9.88%), utilization (52.0%, 52.1%, 51.9%),
the clock check in every mode at SS, TT and FF, scan flush through 16
chains, reset X, link reset and OCC. The OCC pulse count, the mutant proof,
the LANES = 2 runs of Release 1.1 and the derivative, the base check's and
the ECO equivalence's fault cases (the wrong reset tap now refuted outright),
and the routed equivalence of the grade and the derivative passed. The DRC
window checks found no judged marker::

    66 windows of build/flow/results/asap7/chem/eco/6_final.gds in 186 s ...; 15630 markers kept, 0 of them judged
    259 windows of .../chem_h512/6_final.gds in 1904 s ...; 170227 markers kept, 0 of them judged
    204 windows of .../chem_1100/6_final.gds in 1917 s ...; 126071 markers kept, 0 of them judged
    drc-windows-fault: the check failed on M2.S.1 in window 112
    drc-windows-latchup-fault: the check failed on ACTIVE.LUP.1 in window 299

``make signoff`` ends with a failure, from the views check of each of the
three parts, on the arcs listed in signoff/pending; each views check's fault
run found every fault.

4 Not done or unchecked
=======================

- The views checks fail on six arcs of each part (signoff/pending), so by the
  project's own bar the timing models are not fully signed off, and
  ``make signoff`` ends with a failure.
- Sign-off's drc drew 52, 52 and 65 windows of the three layouts; the other
  windows were checked only by the project's window check.
- The grade exceeds the derivative's clock path transition limit at two feed
  buffers (99.5 ps at SS); no ECO was made, since its own constraints set no
  such limit.
- The window check's latch-up fault case was run on the derivative only, not
  on Release 1.1's window 112.
- The deck's latch-up rule passes a merged group of devices if any tap touches
  it, so the window check shows that a tap lies within 30 um of the clip's
  devices, not of each device.
- The mutant draw with seed 7 was not run again on the release layout (it
  reads the RTL and bench, which are unchanged since run 13).
