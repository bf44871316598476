Sindoro-TCE
===========

Sindoro-TCE is the tile context save and restore engine beside a core's matrix
unit. It snapshots the outgoing context of 8 KB into on-chip staging, restores
the incoming one from staging or L2, and drains staged contexts to L2 in the
background. A hazard scoreboard lets the core run while a restore is in
flight. The block is closed flat in ASAP7 on a seven-layer stack at 1.4 GHz,
with 36 staging macros and 8 reorder-buffer macros.

The documentation has these pages:

* `Specification <specification.html>`_ gives the units, memories, pipelines,
  clocks, resets, floorplan and power grid, with the main sizes and margins
  derived.
* `Interface <interface.html>`_ specifies the ports and registers. The
  testbench and the driver are written from it.
* `Integration <integration.html>`_ lists what the chip and software must
  provide, the pin order and the hand-off views.
* `Design review <design_review.html>`_ keeps the review findings with their
  fixes and covering tests.
* `Testbench <testbench.html>`_ describes the testbench runs and their figures.
* `Models <models.html>`_ describes the protocol models and their results.
* `ECO 1 <eco.html>`_ describes the change of release 1.1 to the fetch and
  how it was made on the released layout.
* `ECO 2 <eco2.html>`_ describes the change of release 1.2 to the format bits
  at an engine reset and how it was made on the layout of release 1.1.
  Release 1.3 carries both changes in its RTL and is a new layout.

The pages are plain reStructuredText. You can build each of them with docutils,
for example ``python3 -m docutils doc/specification.rst specification.html``.
