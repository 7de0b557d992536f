Views 6: hand-off views of both pass-10 outlines
================================================

``make THREADS=1 views`` and ``make OUTLINE=narrow THREADS=1 views`` on the
final databases of pass 10 in runs/pass-10-clock-spread.rst, made in the
same way as in runs/views-01-both-outlines.rst: one session a corner with
that corner's libraries only, from the functional SDC without
``set_driving_cell``, and check_views.py reading every view back.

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
     - 7.240 ns
     - 3.978 ns
     - 2.620 ns
   * - reduced outline
     - 7.482 ns
     - 4.113 ns
     - 2.703 ns

The hold figures of the sessions that write the models were not read, and
no chip-level timing was run with these views.
