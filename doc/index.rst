Loiblpass-BWM
=============

Loiblpass-BWM is the bandwidth monitor bank of one memory-fabric quadrant,
built in ASAP7 at 1.06 GHz. It counts the requests of eight snoop taps
against 16 monitor filters and drives an over-limit bit per monitor to the
quadrant's QoS regulators.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Contents
   * - `Specification <specification.rst>`_
     - the design, its units, pipeline, memories, clocks and resets,
       floorplan, clock tree, power grid, scan, budgets and verification
   * - `Interface <interface.rst>`_
     - ports, cycle numbering, registers and the outcome of colliding
       requests
   * - `Design review <design_review.rst>`_
     - the review findings, their fixes and the runs that cover them
   * - `Integration notes <integration.rst>`_
     - clocks, resets, port budgets, scan, power and hand-off views for the
       chip integrator
   * - `Release notes <release_notes.rst>`_
     - what each release is, its sign-off run and figures, and what it left
       open
