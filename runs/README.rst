Runs
====

One row per run that decided something. Slack is at SS for setup and at FF for hold, in the
functional mode, with 5% OCV and 10% on the SRAM views. Overflow is the global router's
count of tracks over capacity after its last pass. Each record beside this file gives the
reports and the diagnosis.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (cells / core)
   * - t1, trial placement
     - 917e80d
     - placement
     - +27.4 ps
     - 0
     - -7.2 ps (before the tree)
     - not routed
     - not routed
     - 19,000 um2 incl. macros / 68% placed
   * - r1, first sign-off (``r1-first-signoff.rst``)
     - 917e80d
     - GDS and whole sign-off
     - +20.4 ps
     - 0
     - +9.3 ps
     - about 270 tracks at the parking channel
     - 0 router, 0 KLayout
     - 12,143 um2 / 28,012 um2
   * - r2, second sign-off (``r2-second-signoff.rst``)
     - c0e8de9
     - GDS and whole sign-off
     - +29.7 ps
     - 0
     - +9.0 ps
     - 284 tracks at the parking channel, free tracks on every edge
     - 0 router, 0 KLayout
     - 12,304 um2 / 28,120 um2
