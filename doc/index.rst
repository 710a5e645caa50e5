Mealworm-TMT documentation
==========================

Mealworm-TMT is the tensor memory tile column: eight INT8 matrix tiles, the top level that
streams operands and results between them and the fabric, and a PLL, on ASAP7 at 1.0 GHz.
Read the specification first, the interface specification when you drive or verify the
column, and the integration notes when you place it on the device.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Contents
   * - `Mealworm-TMT specification <spec.rst>`_
     - The design: tile data flow, data layout, set ownership, throughput, column units,
       clocks, resets, floorplan of both levels, power and test
   * - `Mealworm-TMT interface <interface.rst>`_
     - Ports, packet formats, register maps, bus protocols, and the outcome wherever requests
       meet, resets included
   * - `Design review <design_review.rst>`_
     - The faults found in review, their fixes and the tests that cover them
   * - `Protocol models <models.rst>`_
     - The Murphi models of set ownership and of the bank pipeline, and what they found
   * - `PLL views <pll.rst>`_
     - The LEF, Liberty and Verilog views of the PLL and the datasheet figures they encode
   * - `Tile budgets <budgets.rst>`_
     - The tile's port and clock budgets, derived from the column floorplan
   * - `Integration notes <integration.rst>`_
     - Outline, pins, orientation, the PLL ring, power and bumps, clocks, resets, scan, the views
       handed over, and what in them is estimated
