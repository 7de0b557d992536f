Views 2: hand-off views of both pass-4 outlines
===============================================

``make THREADS=1 views`` and ``make OUTLINE=narrow THREADS=1 views`` on the
final databases of runs/pass-04-routed-repair.rst (routes of commit
320bf01, repair of commit 04ccb40), made in the same way as in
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
     - 7.043 ns
     - 3.830 ns
     - 2.500 ns
   * - reduced outline
     - 7.322 ns
     - 3.991 ns
     - 2.608 ns

As before, the sessions that write the models time the block without the
ports' driving cell, so their hold figures differ from sign-off's: the
full outline read +0.018, -0.046 and -0.065 ns of hold at ss, tt and ff,
the reduced one +0.084, +0.050 and +0.004 ns. Sign-off, with the buf_4
driver, passes hold on both. These paths were not traced further, and no
chip-level timing was run with these views.
