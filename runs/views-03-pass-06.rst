Views 3: hand-off views of both pass-6 outlines
===============================================

``make THREADS=1 views`` and ``make OUTLINE=narrow THREADS=1 views`` on the
final databases of pass 6 in runs/pass-05-clock-slew.rst (routes of commit
320bf01, repair of commit 3d02497), made in the same way as in
runs/views-01-both-outlines.rst: one session a corner with that corner's
libraries only, from the functional SDC without ``set_driving_cell``, and
check_views.py reading every view back.

Both builds wrote the eleven views and check_views.py passed on each
(0 failed). No port is timed through an SRAM at any corner::

  views: ff_n40C_1v95, ports timed through an SRAM: 0
  check_views: 0 failed

.. list-table::
   :header-rows: 1

   * - ``res_data[0]`` rise from ``clk``, 0.5 fF
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - full outline
     - 6.782 ns
     - 3.726 ns
     - 2.454 ns
   * - reduced outline
     - 6.918 ns
     - 3.797 ns
     - 2.501 ns

The clock-to-output is 0.26 and 0.40 ns shorter at ss than in pass 4,
because the mean ``clk`` arrival moved earlier with the clock-net repair.
The hold figures of the sessions that write the models were not read this
time, and no chip-level timing was run with these views.
