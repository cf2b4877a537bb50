abutilon-hiz
============

abutilon-hiz is the early depth-plane culling unit of a GPU raster back end, built in ASAP7 for
1.06 GHz as a top level with eight hardened tester tiles. These notes describe it.

- The `specification <specification.rst>`_ gives the function, the pipeline and its replay rules,
  the resets and the clocks.
- The `interface note <interface.rst>`_ gives what is seen at the ports and registers.
- The `floorplan note <floorplan.rst>`_ derives the sizes, outlines, pins, power grid, clock tree
  and scan chains of both levels.
- The `integration notes <integration.rst>`_ say what chip integration needs to place, clock, reset
  and program the block, and the limits of its figures.
- The `design review <design_review.rst>`_ lists the faults found in the plan and what covers each.
- The `verification plan <verification.rst>`_ describes the testbench and its runs.
