Runs
====

Each row is one run of the flow that decided something. WNS, TNS and hold are
at the slow corner (hold at the fast corner) in the flow's own timing, with the
flow SDC (``scan_en`` and ``test_mode`` free), 5% derates and 0.26 ns setup
uncertainty. They are not sign-off figures: no whole ``signoff run`` has been
made. Records are in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial-8
     - 188959d
     - 8
     - clock tree
     - +0.106
     - 0
     - +0.051
     - 0 (trial global route at placement)
     - not routed
     - 879,388 after synthesis
   * - trial-4
     - 87bfe51
     - 4
     - global route
     - -0.104
     - -0.95
     - -0.082
     - 0
     - not routed
     - 715,029 after synthesis

   * - route-4
     - 87bfe51
     - 4
     - final and GDS
     - -1.085 (extracted)
     - -51.91
     - -0.059
     - 0
     - 0 router markers, 16 antenna nets
     - 884,966 placed

Records: ``trial.rst`` (rows trial-8 and trial-4), ``route.rst`` (route-4).
