First mutant run
================

The sign-off command's mutant check on the first passing testbench caught 24 of
the 30 mutants drawn over all modules (26 needed), and all of the control draw.

.. list-table::
   :header-rows: 1

   * - mutant
     - behaviour it showed untested
     - better test
   * - bank 1 height bit 11 stuck at 0
     - no frame of 2,048 lines or more in either output bank
     - identity run: a committed pair of 16-wide frames of 6,150 and 6,147 lines
   * - one bit of the slot-to-row steering stuck at 0
     - the output hardly depended on single least significant bits of neighbors
     - fade run replays the new ``steering`` case (four 256x27 frames)
   * - clock gate test enable stuck at 0
     - only visible with the scan enable high
     - set aside, because the scan enable is an inserted port held at 0
   * - clock mux select stuck at 1 on the scan clock leg
     - scan_clk never toggled in functional mode
     - every run drives scan_clk at 100 MHz with test_mode low
   * - ``pll_postdiv[1]`` stuck at 0
     - the PLL straps never varied
     - three strap sets that all give 1.0 GHz, with the forwarded clock periods checked
   * - bit 0 of the row step comparison stuck at 1
     - every width was a multiple of 16 samples
     - sizes run: widths of 18 to 2,046 samples with odd and even beat counts

After these changes the check caught 30 of 30 and 20 of 20, with two mutants
proved equivalent and one set aside. The twelve runs take about 20 s together.
