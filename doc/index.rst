==================
Berberis-SGU
==================

1. Documents
============

The sparse-index gather unit is described in five documents. The table lists
them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Document
     - Contents
   * - `Berberis-SGU specification <spec.html>`_
     - design, operation, memories, clocks and resets, scan, floorplan,
       power, timing and verification plan
   * - `Berberis-SGU interface specification <interface.html>`_
     - ports, registers, transfer rules, ordering and rates, as seen by the
       testbench
   * - `Berberis-SGU rebank note <rebank.html>`_
     - withdrawn SRAM shapes, their replacements, bank selects and the
       measured slot-read latency
   * - `Berberis-SGU integration notes <integration.html>`_
     - clocks, resets, memory far ends, pins, power, scan, hand-off views and
       limitations
   * - `Berberis-SGU design review <design_review.html>`_
     - failing cases found in review, their fixes and the runs that cover
       them
