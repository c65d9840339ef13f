.. =============================================================================
.. 01_trial_synthesis.rst
.. First synthesis of the whole design and the LANES choice
.. =============================================================================

=====================================
Run 01: Trial Synthesis and LANES
=====================================

1 Purpose
=========

The first synthesis of the complete RTL sets the default of ``LANES``. The
plan asks for the value whose cell count comes nearest 48,000 cells. Both
values were synthesized from the RTL of commit 8102f8f at the slow corner
(SS, 0.63 V, 100 C) against the flow constraints, with clock gates inferred
from load enables and register names kept.

2 Cell counts
=============

The table below gives the cells of each top-level instance. Logic shared by
several instances is divided equally between them, so the columns add up to
the totals.

.. list-table::
   :header-rows: 1

   * - Unit
     - LANES = 4
     - LANES = 2
   * - u_engine0, u_engine1
     - 7,856 and 7,841
     - 4,937 and 4,928
   * - u_cal_update
     - 5,514
     - 5,544
   * - u_port_correct
     - 3,269
     - 3,202
   * - u_pilot_corr
     - 2,640
     - 2,541
   * - u_egress_fifo, u_ingress_fifo
     - 2,373 and 1,751
     - 2,359 and 1,750
   * - u_ring_node
     - 1,255
     - 1,232
   * - u_slot_sched
     - 958
     - 944
   * - u_egress
     - 725
     - 728
   * - u_core_regs, u_cal_mem, u_reg_bridge
     - 655, 618, 570
     - 635, 570, 576
   * - all others (wrappers, OCCs, synchronizers, converter edge)
     - 816
     - 814
   * - total
     - 36,841
     - 30,761
   * - registers
     - 8,474
     - 7,523
   * - cell area (um2)
     - 9,163
     - 8,236

3 Decision
==========

``LANES`` stays at 4. Its count of 36,841 lies 11,159 cells below 48,000,
and the count for 2 lies 17,239 below. The engines come out at about 7,850
cells each against 12,000 in the plan's estimate, and the update unit at
5,514 against 2,500, since its 16 x 16 multiplier is built as eight 16 x 8
products for speed. Scan, the clock tree and the repair then take the placed
design to 46,387 cells after the clock tree (run 02), close to the plan's
figure.

4 Timing at synthesis
=====================

The worst clk_core endpoint after synthesis was u_pilot_corr's dump valid
register, at -177 ps, driven through one AO32 gate into 124 unbuffered loads.
Placement buffers that net, and it does not appear among the placed paths of
run 02. The other clocks had more than 240 ps of slack. With ``LANES`` = 2 the
same endpoint read -497 ps, because synthesis had more room to save area.
