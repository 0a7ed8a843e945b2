Closure of hsc_sg13g2 at its fixed outline
==========================================

The second routed run of ``hsc_sg13g2`` passed sign-off apart from its record, but its cells filled 58.7% of the core, over the 58% target (runs, First full sign-off of hsc_sg13g2). For the third run the outline was sized from that run's routed cell area of 718,392 um2 with 2.3% for repair (``cell_area_estimate`` 735,000 um2 at 58%), and the pass-through stages were fenced into their bands at the north and south edges (commit 691c113). Stage 1 had sat near the south edge before.

Placement, tree and routing
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Note
   * - placement
     - -0.075
     - +0.048
     - generator carry-save paths, repaired by the tree stage
   * - clock tree
     - -0.012
     - +0.041
     -
   * - global route
     - -0.166
     - +0.003
     - no overflow, Metal2 61.5%, Metal3 57.1%
   * - detailed route, extracted
     - -0.906
     - +0.011
     - 40 minutes, 14,383 markers to 0 in 7 iterations

Detailed routing lost 0.74 ns against global routing on the nets that ``sample_ready`` fans out to the generators' reload selects. With the flow's slow-corner capacitance scale (1.12), the ECO stage read -1.315 ns over 338 endpoints before repair.

The ECO's reroute
-----------------

Repair on the extracted parasitics took setup to +0.036 ns (256 cells sized up, 78 pin swaps, 17 hold buffers), and 1,731 nets on new, resized or moved cells were rerouted. The extracted result after the reroute and the antenna repair read:

.. code-block:: text

   worst slack max -2.707
   worst slack min -0.091
   tns max -60.795

The worst path ends at the enable of a table entry's clock gate, driven by an ``o21ai_1`` whose net had grown from 0.072 pF after routing to 0.308 pF after the ECO. Its three pins lie within 200 um of each other. Total wire length rose from 2.843 m to 3.052 m in the ECO's first router iteration and stayed near 3.014 m. The ECO session had read the routed database and started an incremental global route without routing the design globally first, so the rerouted nets got guides that did not count the other nets' wires, and the detailed router then detoured them.

A closing round on that result, tried on a copy, recovered setup only to -1.472 ns before its reroute: the resizer could not buffer the detoured net (``RSZ-0075 makeBufferedNet failed for driver _111050_/Y``).

Fix
---

Each ECO round now global-routes the whole routed design with the routing stage's layer adjustments before its incremental global route, so that the rerouted nets get guides around the others' wires. The steps are shared in ``flow/eco_steps.tcl``, and up to two closing rounds (``flow/eco_close.tcl``) follow the first where extracted setup or hold is still negative (commit 6f49816).

Result of the fix
-----------------

The ECO at 6f49816 gave the same result as before: the same repair (256 cells sized up, 78 pin swaps, 17 hold buffers), 1,731 nets rerouted, 18,074 markers in the router's first pass and -2.707 ns after extraction. The full global route before the incremental one changed nothing.

A probe on a copy of that result then compared each net's extracted capacitance with the routing stage's. Sixty nets had grown 2.5 to 6.2 times (``g_term[1].u_table.shadow[119]`` from 0.092 to 0.567 pF). Their wires were removed and routed again on their kept guides (2,968 markers in the first pass, none at the end). They came back within 8% of their lengths (0.93 to 1.08 times the capacitance), and setup read -2.669 ns. The detours therefore lie in the guides that the incremental global route gave these nets, which the detailed router follows.

A second probe on copies of the routed database repeated the ECO's repair and incremental global route twice, with and without the unchanged cells locked during legalization:

.. list-table::
   :header-rows: 1

   * - Legalization
     - Nets rerouted
     - Largest move
     - Clock nets whose rule the global router dropped
     - Incremental global route
   * - all cells free (the flow's ECO)
     - 1,731
     - 41.9 um
     - 37 (``GRT-0273 Disabled NDR (to reduce congestion)``)
     - still running after 20 minutes
   * - unchanged cells locked
     - 518
     - 93.8 um
     - 0
     - under a minute

With the cells free, legalization shifts neighbours of resized cells, cells on clock nets among them, so the incremental route must reroute clock nets and crowded signal nets together. Locking keeps those wires and cuts the rerouted nets to a third, at the price of longer moves for a few resized cells. The probe stopped at the global route, so its timing was not extracted.

Not done in this run: legalizing the resized cells with the unchanged ones locked in the flow itself, so that no unchanged wire is disturbed and fewer nets are rerouted, and reaching the route stage with setup margin so that the ECO has little to resize. No sign-off run was made on this layout.

