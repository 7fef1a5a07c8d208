Runs
====

One row per run that reached a stage worth recording. Figures are from the run's own reports;
a record (``runs/NAME.rst``) gives the cause and fix for each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS full (ps)
     - TNS full (ns)
     - WNS reduced (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
