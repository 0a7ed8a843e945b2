First synthesis and the choice of TERMS
=======================================

We synthesized the full RTL on both levels with the flow's synthesis script (``flow/synth.tcl``, ABC with a delay target at the level's period) at commit fc3193a, once for each value of ``TERMS``. ``TERMS = 3`` is the committed default and ran through ``make synth``. For 2 and 4 the same script ran with ``read_slang -G TERMS=N`` in a scratch folder. Cell counts are Yosys's ``stat`` of the mapped netlist. ABC's buffers are counted apart, because placement removes them and repair adds its own.

.. list-table::
   :header-rows: 1

   * - Level
     - TERMS
     - Cells
     - Of which buffers
     - Cells less buffers
     - Cell area (um2)
   * - hsc_asap7
     - 2
     - 30,521
     - 1,823
     - 28,698
     - 4,020
   * - hsc_asap7
     - 3
     - 40,904
     - 2,453
     - 38,451
     - 5,419
   * - hsc_asap7
     - 4
     - 51,849
     - 3,167
     - 48,682
     - 6,797
   * - hsc_sg13g2
     - 2
     - 41,871
     - 7,830
     - 34,041
     - 543,258
   * - hsc_sg13g2
     - 3
     - 95,080
     - 48,866
     - 46,214
     - 1,305,345
   * - hsc_sg13g2
     - 4
     - 118,769
     - 61,040
     - 57,729
     - 1,641,719

Each term costs about 10,100 cells on ASAP7 and 11,800 on IHP (the generator loop with its staging register and active step factor, and the table slice). The planned placed sizes are 45,000 and 30,000 cells. Placement removes ABC's buffers and adds repair buffers. Their number was not known before the first placement, so a growth of 0 to 20% of the logic cells was assumed here. Over that assumed range the relative misses are:

.. list-table::
   :header-rows: 1

   * - TERMS
     - hsc_asap7 miss
     - hsc_sg13g2 miss
     - Larger miss
   * - 2
     - -36% to -24%
     - +13% to +36%
     - 36% at most
   * - 3
     - -15% to +3%
     - +54% to +85%
     - 54% at least
   * - 4
     - +8% to +30%
     - +92% to +131%
     - 92% at least

``TERMS = 2`` gives the smallest larger miss whatever the repair growth, so it is the value set in the RTL. It still misses both estimates, so the specification's planned sizes are corrected to the measured placed counts once both levels have placed. The function is neither padded nor cut.

The IHP run at ``TERMS = 3`` shows how unevenly ABC buffers a netlist on that kit (48,866 buffers against 7,830 at ``TERMS = 2``). Sizes are therefore compared without buffers.

The growth was later measured on the release run at 3fcb080 (``scripts/area_growth.py``). From the logic cells of synthesis to the cells after the ECO, leaving out taps, fill and ABC's buffers, hsc_asap7 grew from 31,194 to 35,327 cells (+13%) and hsc_sg13g2 from 39,538 to 53,360 cells (+35%). On IHP, 10,184 of the added cells were repairs that timing-driven placement had kept. Runs, Closure of hsc_sg13g2, gives the growth of later runs.

The first placement at ``TERMS = 2`` (First placement) gave 32,467 placed cells on hsc_asap7 (33,727 instances less 1,260 taps) and 47,759 on hsc_sg13g2, misses of -28% and +59% against the old estimates. The specification's planned sizes are now these counts.
