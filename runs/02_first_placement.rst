.. =============================================================================
.. 02_first_placement.rst
.. First placement of chem on the L outline at 1.0 GHz
.. =============================================================================

=====================================
Run 02: First Placement at 1.0 GHz
=====================================

1 Purpose
=========

The synthesized netlist of run 01 was placed on the designed floorplan at
the mission clocks, to find long paths while an RTL change is still cheap.
The target was setup slack no worse than -50 ps on clk_core and -102 ps on
clk_cnv at SS with scan flip-flops, clock gates, 5% OCV and the setup
uncertainties, with ideal clocks.

2 Setup
=======

The outline is computed from the netlist: 5,737.5 um2 of cells, 616.7 um2
more for the scan swap, a growth of 1.12 for the tree and repair, and
3,578.7 um2 of macros, at 52%. That gives a 154.66 x 154.71 um box with a
54.11 x 61.83 um notch, 20,581 um2 of core, 7% smaller than the plan's first
estimate. 8,450 flip-flops were swapped for SDFH after the floorplan and
stitched into 16 chains after global placement.

3 Results
=========

The placed timing at stage 3 (SS, ideal clocks) is listed per clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ps)
     - Endpoints
   * - clk_core
     - +6.4
     - 0
     - 17,183
   * - clk_cnv
     - +563.5
     - 0
     - 1,389
   * - clk_ring
     - +568.0
     - 0
     - 1,271
   * - clk_test
     - +511.9
     - 0
     - 27,105

Both targets are met. Utilization over the L was 49.6% after detailed
placement (42,526 cells) and 51.2% after a first clock tree (46,387 cells).
SLVT cells were 4.9%. Chains held 575 flip-flops (twelve chains), 566, 393
(ring), 296 and 295 (converter), the longest 1.089 times the mean.

The worst clk_core path runs from the lane products of an engine into its
four-lane sum, 29 stages. Synthesis built the sum as a 24-bit ripple of full
adders because it met the clock with no room to spare. The clock tree and
routing will take more than the 6 ps left, so synthesis is given a setup
margin on clk_core for the next run rather than the RTL being split.
