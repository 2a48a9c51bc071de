First synthesis and the window width
====================================

The RTL was synthesized at the slow corner (SS, LVT, 1.0 GHz) with the project's
synthesis script at each accepted window width, to count cells before the outline
is fixed. The counts include the 24 SRAMs and the PLL.

.. list-table::
   :header-rows: 1

   * - ``WINDOW_COLS``
     - horizontal range
     - cells
     - area (um2)
     - worst setup slack at synthesis (ps)
   * - 10
     - ±1 pixel
     - 40,117
     - 23,326
     - -88.9
   * - 12
     - ±2 pixels
     - 44,509
     - 23,913
     - -112.9
   * - 14
     - ±3 pixels
     - 48,507
     - 24,457
     - -59.4

The count at 14 columns lies nearest 50,000, so ``WINDOW_COLS`` is 14 and the
gather select is 35-way. The slack figures are the synthesizer's own estimate
before placement. The worst path at every width runs through the carry chains of
the displacement pipeline (``u_disp.q2`` into ``K2*q2``).

The model's range and the vectors were regenerated for a range of 48/16 pixel,
and the workload coefficients were raised so that the corners reach the clamp.
