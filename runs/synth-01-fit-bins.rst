Synthesis 1: cell count and FIT_BINS
====================================

The first synthesis of the whole design ran at the planned ``FIT_BINS`` of
2. Yosys's default ABC script with a 10 ns delay target took 17.5 minutes
in ABC alone and gave 27,851 cells. It was replaced by one delay-mapping
pass with buffering and sizing against the same target (flow/synth.tcl),
which takes under a minute and maps for delay, for 13% more cell area. That
script is the project's synthesis, so the count below comes from it.

``FIT_BINS`` is set to come nearest the planned 38,000 cells. Each setting
was synthesized from the same RTL with only the top parameter changed.

.. list-table::
   :header-rows: 1

   * - ``FIT_BINS``
     - Cells
     - Buffers
     - Cell area (um2)
     - Distance from 38,000
   * - 1
     - 34,153
     - 1,424
     - 285,133
     - 3,847
   * - 2
     - 45,408
     - 2,207
     - 340,995
     - 7,408
   * - 3
     - 53,899
     - 2,839
     - 390,343
     - 15,899

The counts include buffers and ties and leave out the nine macros.
``FIT_BINS`` = 1 comes nearest, so it is chosen. One channel's fit then
takes at most 1,064 cycles against the 1,200 allowed (1,037 in the fit
engine's own bench under the densest legal edges), and a refit of 32
channels stays under half an epoch.

Unit counts at ``FIT_BINS`` = 2 from a flat synthesis of each unit alone:
the fit engine about 19,700 cells (of which 4,266 flops), the eight bank
pipelines about 750 each, the scheduler 448 and the result stream 70.
