014: core tree split 4, 16 and 8 (trial to global route)
========================================================

A trial of the construction that run 013's record planned for the core
insertion margin: the core tree split 4, 16 and 8 instead of 4, 8 and 16,
so that each level-2 buffer drives 8 leaf buffers over a smaller area in
place of 16. It changes one input, the ``core_tree_levels`` list in
``flow/ulsg/clock_prepare.tcl``:

.. code-block:: tcl

   set core_tree_levels {
     4 BUFx24_ASAP7_75t_SL
     16 BUFx24_ASAP7_75t_SL
     8 BUFx16f_ASAP7_75t_SL
   }

The leaf count (512) and every cell are as before. The trial ran on
2026-12-23 from 04:28 to 04:57 UTC on a branch of 8af0b63, beside the
release run of run 013, with a copy of run 013's third build up to
placement (its stamps agreed, so only the tree stage and global route
ran), at ``NUM_CORES=8``. It was not committed to the flow.

The tree stage's repair took setup from -33.8 to +1.7 ps at SS (run 013:
-29.6 to +0.4 ps) and put in 571 hold buffers (564), and global route ended
with no overflow after the same 7 extra iterations, with 1,774,354 um of
wire (1,772,622 um).

Core insertion in fr2 at the slow corner with the 5% derates, from the
project's clock-tree check (``tests/clock_tree``) on each database.
At placement the check estimates from placement as it is committed. At
global route it ran from a run-time copy outside the repository, whose
only change is ``estimate_parasitics -global_routing`` in place of
``-placement``; the committed check has no global-route mode. Both
builds were read the same way, in ps:

.. list-table::
   :header-rows: 1

   * - Database
     - 4, 8 and 16 (run 013 third build)
     - 4, 16 and 8 (this trial)
   * - Tree built (``4_1_cts.odb``), placement estimate: core insertion, skew
     - 331.4, 39.4
     - 332.1, 40.1
   * - Global route (``5_1_0_grt.odb``), global-route estimate: core insertion, skew
     - 364.1, 55.1
     - 376.2, 66.0
   * - Routed and extracted, for comparison (run 013 third build, finished)
     - 349.7, 56.5
     - not built

The latest core path at global route, stage by stage (the check's
breakdown; input and output arrival, cell delay, wire delay to the next
stage):

.. code-block:: text

   4, 8 and 16            in     out  delay   wire     4, 16 and 8            in     out  delay   wire
   core_trunk_0         71.4    98.0   26.5   32.3     core_trunk_0         71.4    98.0   26.6   35.8
   core_trunk_1        130.3   172.0   41.7   18.2     core_trunk_1        133.8   176.5   42.7   18.3
   core_tree_0_1       190.2   230.8   40.5   19.3     core_tree_0_1       194.7   237.9   43.2   31.5
   core_tree_0_1_3     250.1   294.3   44.2   29.0     core_tree_0_1_6     269.5   312.7   43.2   24.0
   leaf 0_1_3_7        323.3   357.1   33.8    6.9     leaf 0_1_6_7        336.7   369.4   32.7    6.8

The split moves the wire from level 2 to level 1, but not as intended: a
level-2 group of 8 leaves spans nearly as far as one of 16 (its wire falls
only from 29.0 to 24.0 ps), while each level-1 buffer now drives 16
level-2 buffers spread over a quarter of the band (its wire rises from
19.3 to 31.5 ps), and the heavier trunk load adds 3.5 ps on the first
trunk wire. The split is 12.1 ps slower at global route and 0.7 ps slower
at placement, and its skew 10.9 ps larger, so it is rejected and was not
routed.

Decided: the core tree stays 4, 8 and 16. The largest wires of the
latest path remain the first trunk wire (32.3 ps) and the level-2 nets
into the leaves (29.0 ps), both already on M6 and M7 under the trunk
rule. Fewer level-2 loads trade against more level-1 loads, as this trial
shows, so no next construction has been chosen from it.

.. image:: pictures/run014-tree-split-global-route.png
   :alt: placement of the trial at global route, the SRAM rows above and below the logic band
