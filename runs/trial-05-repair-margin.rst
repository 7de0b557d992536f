Trial 5: wider repair margins and SRAM output buffers, both outlines
===================================================================

A trial after runs/pass-04-routed-repair.rst, to choose the next change to
the repair on the routed database. It ran from a scratch copy of the flow
of commit 04ccb40 with three changes, on the detailed routes of commit
320bf01, in build folders of its own (full outline at 8 threads, reduced
at 5), and was judged by ``signoff run --only slack,electrical,clocks,antenna``
on each. It is not the flow of any commit, and its databases are not the
ones delivered.

The three changes:

- ``eco_slew_margin`` and ``eco_cap_margin`` at 40 instead of 20;
- a sky130_fd_sc_hd__buf_4 at every SRAM output that the flow's own check
  finds over its capacitance limit, since ``repair_design`` leaves macro
  outputs alone (6 outputs on the full outline, 4 on the reduced one);
- the SRAM clock pins' lead over their bank's earliest register taken at
  both corners, the fast corner's lead scaled by 2.6 to the slow corner's
  delay cells.

The first pass changed 5,088 and 5,115 nets (against 1,707 and 1,873 in
pass 4), and each pass took 25 to 40 minutes with its antenna rounds::

  eco: 6 SRAM outputs buffered at their pins
  eco: eco1 repair, 675 cells added, 712 moved, 905 resized, 5088 nets changed
  eco: eco repair, 163 cells added, 114 moved, 155 resized, 985 nets changed
  eco: 0 router violations

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, ``--only``)
     - Pass 4, full
     - Trial 5, full
     - Pass 4, reduced
     - Trial 5, reduced
   * - setup WNS func ss / hold WNS func ff
     - +0.339 / +0.034 ns
     - +0.089 / +0.044 ns
     - +0.108 / +0.096 ns
     - +0.216 / +0.081 ns
   * - slew items at ss (worst)
     - 68 (1.388 ns)
     - 11 (2.627 ns at ``input9727/A``)
     - 59 (1.200 ns)
     - 4 (1.259 ns)
   * - capacitance items at ss
     - 1 (SRAM output)
     - 1 (hold buffer ``hold11731``, 175 fF)
     - 1 (SRAM output)
     - 0
   * - port registers from the mean at ss
     - 0.826 ns
     - 0.760 ns
     - passes
     - passes
   * - clock-pin slew at tt over 150 ps
     - 203 pins
     - 203 pins
     - 210 pins
     - 210 pins
   * - antenna nets
     - 0
     - 0
     - 0
     - 0
   * - check_clocks.py
     - spread 1.387 ns at ss; SRAM pins ahead at ff
     - spread 1.352 ns at ss; SRAM pins pass
     - SRAM pins ahead at ff
     - spread 1.024 ns at ss (limit 1.0); SRAM pins pass

The wider margins and the SRAM output buffers take most of the electrical
items away in both outlines, and the SRAM clock pins then pass at both
corners. What they leave is a hold buffer that drives the input buffer of
a port (``hold11731`` to ``input9727``, 175 fF, 2.6 ns) on the full
outline, and four pins of one wire buffer on the reduced one. The reduced
outline's spread rose from 1.00 to 1.02 ns. The clock classes are
unchanged, as expected.

Decision: take the three changes into the flow in the next pass, with a
limit on the load of hold buffers, and sign both outlines off whole.

Not run
-------

Every other sign-off check (drc, lvs, routing, power, ir and the rest) and
the own checks other than check_clocks.py were not run on these databases.
