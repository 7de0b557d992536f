Views 4: hand-off views of both pass-7 outlines
===============================================

``make THREADS=1 views`` and ``make OUTLINE=narrow THREADS=1 views`` on the
final databases of pass 7 in runs/pass-07-slow-nets.rst (routes of commit
320bf01, repair of commit fd15f05), made in the same way as in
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
     - 6.771 ns
     - 3.718 ns
     - 2.449 ns
   * - reduced outline
     - 6.918 ns
     - 3.796 ns
     - 2.500 ns

The full outline's clock-to-output is 11 ps shorter at ss than in pass 6,
and the reduced outline's is unchanged to within 1 ps, since pass 7 left
the clock trees alone. The hold figures of the sessions that write the
models were not read, and no chip-level timing was run with these views.
