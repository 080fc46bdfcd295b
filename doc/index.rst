Nyanza-IM2COL
=============

Nyanza-IM2COL is the im2col and halo-unpacker subsystem of a dataflow
inference accelerator, built in ASAP7 for 1.0 GHz. It turns the activations
held in a cluster's tile into patch vectors for four systolic engines.

.. list-table::
   :header-rows: 1

   * - document
     - contents
   * - `Specification <specification.html>`_
     - the design and its units, loop and row order, read path, credits,
       rates, clocks, resets, modes, test, floorplan, power grid and port
       budgets
   * - `Interface <interface.html>`_
     - ports, registers, tile format, vector order, and the outcome where
       requests meet
   * - `Integration notes <integration.html>`_
     - the committed views and flat SDC, clocks and their insertion delays,
       port budgets and slack, resets and layer start, power and IR drop,
       abutment, spare cells and known limitations
   * - `Production test <production_test.html>`_
     - scan chains and their protocol, the TAP's instructions, the March C-
       procedure in SVF, and the fail-bit map
   * - `Design review <design_review.html>`_
     - faults found in the plan before design work, with their fixes and the
       tests that cover them
   * - `Release notes <release_notes.html>`_
     - the changes since the RTL freeze, with their reasons
