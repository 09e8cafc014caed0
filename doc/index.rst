Sonora-EMR documents
====================

Sonora-EMR is the pen scanner engine of a large-format display digitizer. It
cleans the coil front end's samples with four LMS canceller lanes, measures
the pen's ring-down on every coil and reports the pen position to the MCU.

- `Specification <spec.html>`_: what the block does, unit by unit.
- `Interface <interface.html>`_: ports, ring registers and tables.
- `Floorplan and clocking <floorplan.html>`_: outline, macros, pins, clock
  trees, power grid and timing budgets.
- `Integration notes <integration.html>`_: what the chip needs to place and
  connect the block.
- `Clock controller programming <controller_programming.html>`_: shift and
  at-speed capture for the chip's test team.
- `Design review <design_review.html>`_: the review findings, their fixes and
  the runs that cover them.
