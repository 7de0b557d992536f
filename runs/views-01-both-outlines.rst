Views 1: hand-off views of both outlines
========================================

``make views`` and ``make OUTLINE=narrow views`` on the final databases of
runs/pass-03-both-outlines.rst (flow of commit 320bf01), with 3 threads
each. Each corner's Liberty model and SPEF were written in a session of
their own with that corner's libraries only, from the functional SDC
without ``set_driving_cell``, and check_views.py read every view back.

Both builds wrote the eleven views (GDS, LEF abstract, netlist, three
Liberty models, three SPEFs and the two mode SDCs) and check_views.py
passed on each (0 failed). No port is timed through an SRAM at any corner,
so no arc of the models rests on the SRAM's typical view. The clock tree
latency in each model does, through the SRAM clock pins.

::

  check_views: PASS res_data[0] rise from clk: fast under slow at 7 of 7 loads, at 0.0005 pF ss_100C_1v60 7.126, tt_025C_1v80 3.878, ff_n40C_1v95 2.530 ns
  check_views: 0 failed

.. list-table::
   :header-rows: 1

   * - ``res_data[0]`` rise from ``clk``, 0.5 fF
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - full outline
     - 7.126 ns
     - 3.878 ns
     - 2.530 ns
   * - reduced outline
     - 7.387 ns
     - 4.026 ns
     - 2.629 ns

The sessions that write the models time the block without the ports'
driving cell, so their own hold figures differ from sign-off's: the full
outline read -0.072, -0.006 and -0.057 ns of hold at ff, ss and tt, the
reduced one +0.008, +0.098 and +0.057 ns, on input paths whose ports now
switch in zero time. Sign-off, with the buf_4 driver, passes hold on both.
These paths were not traced further.

Each corner took about 47 s. The models carry neither the SDC's derates nor
the 10% SRAM derate, which the parent must apply. No chip-level timing was
run with these views.
