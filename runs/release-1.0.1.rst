=======================
Release 1.0.1 sign-off
=======================

Release 1.0.1 is the route-4 database of release 1.0 with the hand-off views of run views-2. The views were built with ``make views`` and ``make views-check`` from commit c3e38dc on the existing build of route-4, without running any stage before the views, and ``signoff run signoff/hampi_cpd.toml --release`` ran on that build. The committed views in ``views/`` are listed as ``[[rebuilt]]`` rows.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   figures: ... power_mw=87.322 period_ns=1.0172 setup_slack_ns=0.056412 hold_slack_ns=0.01022 timed_endpoints=37232 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS hampi_cpd: 30 passed; not applicable: frozen, antenna, levels, faults

Every check that release 1.0 passed passed again, with the same figures (the ``record`` check compares them with ``runs/signoff.csv``), and ``rebuilt`` passed on the four Liberty views, the LEF and the four constraint files. ``make views-check`` passed all 36 read-back items and the four bounds of the Liberty views against flat timing, and both fault runs failed their damaged views as required (run views-2).

Build products
==============

The GDS, SPEF and netlist stay in the build. They are the files of route-4:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - MD5
   * - ``final.gds``
     - 96,129,940
     - 7ba48f00ba9f7a6a6ccd16e708403fc5
   * - ``final.v``
     - 15,301,996
     - 359b2b651adb92c17c8c760ad17cd653
   * - ``final_SS.spef``
     - 89,522,608
     - 98dec2dd0a84da525a2b48a0de5510f7
   * - ``final_FF.spef``
     - 89,522,608
     - 66565d38374bc8f4445f82b58a67ae8c

Not run
=======

No clean ``make signoff`` ran for release 1.0.1, since nothing before the views changed. The clean run of release 1.1 runs the new order of ``make signoff`` (views and read-back before the sign-off command). ``outline_aspect`` stays open as in release 1.0.
