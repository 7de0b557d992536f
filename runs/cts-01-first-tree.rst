Clock tree 1: scan chains and the first tree
============================================

The placed database of placement 2 (RTL of commit 0e76e58) taken through
the new stages: scan stitching (flow/scan.tcl), clock tree and repair
(flow/cts.tcl), and global route with antenna repair (flow/route.tcl).
Detailed route, fill and GDS (flow/finish.tcl, flow/gds.py) were not run.
Timing rests on the SRAM's typical-only Liberty and is an estimate.

Scan
----

Eight chains, each of one clock domain, stitched by location in 89 s::

  scan: 7430 flops on clk
  scan: 151 flops on aclk
  scan: chain 0 1061 flops ... chain 6 1062 flops
  scan: chain 7 151 flops, u_axi.write_data_q[23] to u_axi_reset.stage2_n

Each reset synchronizer's two stages are stitched in order, and no chain
ends on a first stage. scripts/check_floorplan.py now traces the chains
(one domain each, balance within a domain, ports, end stage, scan enable)
and was seen to fail on five damaged DEFs, one for each rule.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 2 (ideal clocks)
     - Clock tree 1
   * - setup WNS / TNS at ss_100C_1v60
     - +1.668 / 0 ns (placement wires)
     - -0.406 / -1.22 ns
   * - hold WNS / TNS at ff_n40C_1v95
     - +0.135 / 0 ns
     - -0.391 / -17.1 ns
   * - clk insertion at ss, min to max
     -
     - 3.87 to 7.60 ns (skew 3.73 ns)
   * - aclk insertion at ss, min to max
     -
     - 5.46 to 6.71 ns (skew 1.25 ns)
   * - mean insertion at ss, clk and aclk
     -
     - 5.839 and 5.815 ns

Cause
~~~~~

The tree builder split ``clk`` into a tree for the 217 clock gates and a
separate one for the 287 ungated registers, then balanced the two with 109
to 320 delay buffers, among them an 11-buffer chain of about 3 ns ahead of
the register tree. The SRAM clock pins hang on the nearest leaf that clocks
registers of their own bank, but with so few ungated registers those leaves
lie 136 to 961 um away. The mean ``aclk`` insertion meets the plan's 300 ps
rule only because 17 buffers were added at the ``aclk`` pin. Hold repair
added 823 buffers and reported success, yet the report after it still
shows -0.391 ns, inside ``u_bank[1]`` with 1.1 ns of skew at ff. That
disagreement was not explained.

Next
~~~~

The tree is not worth routing. The next round builds the gate-level trunk
from a written plan (clock gates placed beside their registers, the gates'
own tree balanced without the builder's latency padding, SRAM clock pins
on the leaves of their bank's gated tree) and judges it at global route.

Global route
------------

Global route reached zero overflow. Antenna repair with a ratio margin of
30 was still running after 38 minutes (violations 1,287, 885, 473, 363,
186, 163 over its rounds, 7,562 diodes), and was stopped there. Routed
wire length in the first pass was 3.92 m against 2.73 m estimated at
placement, from scan, the tree, about 4,000 buffers and the long SRAM
clock hangs.
