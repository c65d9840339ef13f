.. =============================================================================
.. README.rst
.. Table of the layout and sign-off runs
.. =============================================================================

=====================
Llanes-CHEM Runs
=====================

Each run that decided something has a record in this folder. The table below
lists every run with the stage it reached and the commit whose
scripts built it. Slack is at SS for setup and at FF
for hold, in ps, on the worst clock. Area is the standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
     - Record
   * - 01
     - 8102f8f
     - synthesis
     - -177
     - n/a
     - n/a
     - n/a
     - n/a
     - 36,841
     - 9,163
     - 01_trial_synthesis.rst
   * - 02
     - 8102f8f
     - placement
     - +6.4
     - 0
     - not run
     - not run
     - not run
     - 42,526
     - 6,354
     - 02_first_placement.rst
   * - 03
     - scripts before de4d8da
     - whole sign-off
     - +27.9
     - 0
     - +8.5
     - 0
     - 0
     - 42,473
     - 6,865
     - 03_first_route_and_signoff.rst
   * - 04
     - de4d8da
     - whole sign-off
     - +25.2
     - 0
     - +7.0
     - 0
     - 0
     - 42,501
     - 6,900
     - 04_grid_and_shift_hold.rst
   * - 05
     - 67756d0
     - whole sign-off, pass
     - +22.2
     - 0
     - +12.8
     - 0
     - 0
     - 42,807
     - 6,931
     - 05_signoff_pass_and_freeze.rst
   * - 06
     - 287f226
     - whole sign-off, pass
     - +23.5
     - 0
     - +13.0
     - 0
     - 0
     - 43,698
     - 7,071
     - 06_reset_cadence_reclosure.rst
   * - 07
     - 0f58527
     - release 1.0, clean checkout
     - +23.5
     - 0
     - +13.0
     - 0
     - 0
     - 43,698
     - 7,071
     - 07_release_1_0.rst
   * - 08
     - 2cc0ea2
     - release 1.1 ECO, clean checkout
     - +23.4
     - 0
     - +13.0
     - 0
     - 0
     - 44,295
     - 7,153
     - 08_release_1_1_eco.rst
   * - 09
     - 8e486fd
     - release 1.1
     - +23.4
     - 0
     - +13.0
     - 0
     - 0
     - 44,295
     - 7,153
     - 09_release_1_1.rst
   * - 10
     - 45ac307
     - grade chem_1100, whole sign-off
     - +23.5
     - 0
     - +12.6
     - 0
     - 0
     - 45,202
     - 7,170
     - 10_grade_1100.rst
   * - 11
     - f2566c8
     - release 1.2, both grades
     - +23.4, +23.5
     - 0
     - +13.0, +12.6
     - 0
     - 0
     - 44,295, 45,202
     - 7,153, 7,170
     - 11_release_1_2.rst
   * - 12
     - 4ef9e1e
     - grade chem_1100, power at 0.909 ns
     - +23.5
     - 0
     - +12.6
     - not run
     - 0
     - 45,202
     - 7,170
     - 12_grade_period.rst
   * - 13
     - 35d5716
     - derivative chem_h512, whole sign-off
     - +39.2
     - 0
     - +10.6
     - 1 track at global route
     - 0
     - 45,046
     - 7,224
     - 13_h512_first_pass.rst
   * - 14
     - c1864c0
     - Release 1.3: derivative's release layout, make signoff of four layouts
     - +36.5
     - 0
     - +12.2
     - 8 tracks at global route
     - 0
     - 45,245
     - 7,238
     - 14_release_1_3.rst
   * - 15
     - 09b205b
     - Release 1.4: timing models rewritten, derivative at 78 ps, make signoff of four layouts
     - +16.5
     - 0
     - +11.6
     - 1 track at global route
     - 0
     - 45,017
     - 7,222
     - 15_release_1_4.rst
   * - 16
     - ad795ff
     - capture enable window on the Release 1.4 layouts, make signoff of four layouts
     - +16.5
     - 0
     - +11.6
     - 1 track at global route
     - 0
     - 45,017
     - 7,222
     - 16_capture_enable.rst
