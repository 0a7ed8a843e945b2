First placement
===============

The flow (synthesis, floorplan, scan replacement, power grid, timing-driven global placement, repair and detailed placement, with the eight scan chains stitched by location) first ran at ``TERMS = 3`` with commit 9778a29.

.. code-block:: text

   hsc_asap7   worst slack max -1123.890   tns max -2058600.375   Design area 6094 um^2 57% utilization.
   hsc_sg13g2  worst slack max -1.470      tns max -664.639       Design area 867142 um^2 66% utilization.

The worst ASAP7 paths started at ``scan_en`` and ``test_mode``. The flow's constraints leave both pins free so that shift paths get hold repair, and they had the sample clock's budget, so repair built a chain of about 30 buffers on ``scan_en`` and the gate enables behind it missed by over a nanosecond. Both pins are static outside test, so the flow's constraints give them a multicycle of the shift period, with that reason beside it. The sign-off mode files hold them by case analysis instead. The descriptor judge in the hop controller was the next path (a ripple subtraction of about 640 ps of LVT logic), and it was rebuilt as tree comparators against window bounds kept in registers (about 460 ps).

After ``TERMS`` was set to 2 (First synthesis and the choice of TERMS) and the outline was sized from the placed area, both levels placed with positive slack (commit 6cd6d61):

.. list-table::
   :header-rows: 1

   * - Figure
     - hsc_asap7
     - hsc_sg13g2
   * - WNS and TNS
     - +119.1 ps, 0
     - +0.062 ns, 0
   * - worst hold before the tree
     - +0.26 ps
     - +0.089 ns
   * - core
     - 101.7 x 84.8 um
     - 1,212 x 1,009 um
   * - placed instances
     - 33,727 (1,260 taps, 1,274 repair buffers)
     - 47,759 (4,545 repair buffers)
   * - placed utilization
     - 53%
     - 54%
   * - scan flip-flops, clock gates
     - 3,680 of 3,680, 17
     - 3,680 of 3,680, 17
   * - Vt mix by count
     - 23,075 RVT, 10,652 LVT, no SLVT
     - one Vt

The worst ASAP7 paths are the hop controller's ``held_count`` into the descriptor slots (19 cells, +119 ps) and the generator's first loop stage (``ri_digits`` into ``carry_save_q``, +120 ps). On IHP the generator's first loop stage is worst (22 cells, +0.062 ns). Both levels place well inside the trial target of -50 ps and -0.30 ns.

The placed pictures are ``pictures/hsc_asap7_place.png`` and ``pictures/hsc_sg13g2_place.png``. The placer has not been given regions yet, so the pass-through banks are not pinned to the north and south edges as the floorplan intends. This is open.

The drop analysis of the placed blocks at the tool's default activity read 8.7% (VDD) on ASAP7, at 13.9 W/mm2, which is 8.7 times the chip's budget of 1.6 W/mm2 and scales to about 1.0% at the budget. IHP read 2.3% at 0.24 W/mm2. These are estimates until the workload's activity is used.
