Releases
========

Each release was built from a clean clone of the commit named below, with ``build/`` a link
to an empty folder, and signed off at every grade that it names. The record gives the
commands, the verdicts, the figures and what was not run. A release is rebuilt by checking
out its commit and running the commands of its record.

.. list-table::
   :header-rows: 1
   :widths: 10 14 50 26

   * - Release
     - Commit
     - Content
     - Record
   * - 1.0
     - b09144b
     - First release, 800 MHz.
     - ``runs/release-1.0.rst``
   * - 1.0.1
     - 215ebeb
     - Interface text, testbench and hand-off views; layout as 1.0.
     - ``runs/release-1.0.1.rst``
   * - 1.1
     - 84b0257
     - The 900 MHz grade beside the 800 MHz one, on one RTL and outline.
     - ``runs/release-1.1.rst``
   * - 1.1.1
     - 0738c3e
     - View check on the timed model, planned size, five surviving mutants caught.
     - ``runs/release-1.1.1.rst``
   * - 1.2
     - 5372c20
     - 60 clusters of spare cells in the base layers of both grades.
     - ``runs/release-1.2.rst``
   * - 1.2.1
     - 3a8cf05
     - ``CTRL.late_hold`` as a metal-only change of release 1.2 (``make eco-signoff GRADE=N``
       at that commit rebuilds release 1.2 of the grade and makes the change).
     - ``runs/release-1.2.1.rst``
   * - 1.3
     - 8a88f35
     - ``CTRL.late_hold`` in the base layers, SRAM clock gates, register tree with two
       roots; power 43.96 and 45.77 mW against 81.98 and 88.32 mW.
     - ``runs/release-1.3.rst``
   * - 1.4
     - a10eff3
     - Repairs of the age sweep, the budget return and the victim after an idle free, with
       their bench tests; macro clock gates from ``ICGx2``; starting utilization held to
       53% and listed as open.
     - ``runs/release-1.4.rst``
   * - 1.5
     - 2977105
     - Set-age table of the index in place of the age sweep, so that one trigger every two
       cycles holds on every pattern, with its bench tests; partial blockage over the stream
       band for global placement; starting utilization 68%, listed as open.
     - ``runs/release-1.5.rst``
