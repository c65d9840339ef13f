.. =============================================================================
.. README.rst
.. Table of the layout and sign-off runs
.. =============================================================================

=====================
Llanes-CHEM Runs
=====================

Each run that decided something has a record in this folder. The table below
lists every run with the stage it reached. Slack is at SS for setup and at FF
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
