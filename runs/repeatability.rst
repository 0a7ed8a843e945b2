Repeatable builds
=================

Two builds of the same commit must give the same stage outputs. Each stage is pinned to its level's thread count (8 on hsc_asap7, 4 on hsc_sg13g2), so any difference comes from the scripts or the tools.

Two builds of 3fcb080
---------------------

We compared the two builds of 3fcb080 that were made in two folders (the assembled release run and the release run from an empty build folder). Each stage's stamp holds the hash of the stage's input database, so the first stamp that differs names the first output that differs.

.. list-table::
   :header-rows: 1

   * - Output
     - hsc_asap7
     - hsc_sg13g2
   * - ``synth.v``, ``floorplan.odb``, ``scan.odb``, ``pdn.odb``
     - equal
     - equal
   * - ``place.odb``
     - differs, 73 DEF lines
     - differs, 61 DEF lines
   * - later stages
     - differ
     - differ

All the differing DEF lines are band registers of the pass-through (``pt_out_data``, ``u_pass_through.stage_data``), which trade places inside their fence, and a few cells beside them that ``optimize_mirroring`` then flipped. The ``GROUPS`` section lists the band members in a different order in each build::

    - pass_through_north u_pass_through.stage_data\[91\]$_DFF_P_ u_pass_through.stage_data\[62\]$_DFF_P_ ...
    - pass_through_north u_pass_through.stage_data\[11\]$_DFF_P_ u_pass_through.stage_data\[91\]$_DFF_P_ ...

(hsc_asap7, ``place.def`` of the assembled run and of the run from an empty folder.)

Cause and fix
-------------

``flow/bands.tcl`` collected each band's registers as database handles and sorted them with ``lsort -unique``. A handle's text holds its memory address, so the order followed the memory layout of each session, and detailed placement legalizes a fence's cells in group order. The list is now sorted by instance name (c378289). The same differences explain what the earlier records call a tree stage that does not repeat on ASAP7 (266 to 271 clock inverters): the tree stage's input already differed.

The other sorts in the flow scripts sort names or coordinates with a stable sort over database order, and the dictionaries are filled in database order, so none of them depends on memory layout.

Two builds of 77d04f3
---------------------

We built 77d04f3 to the global route twice, in ``/work/main`` (run A) and in a second clone, one after the other on the same machine.

.. list-table::
   :header-rows: 1

   * - Output
     - hsc_asap7
     - hsc_sg13g2
   * - ``synth.v``
     - equal
     - equal
   * - ``floorplan.odb``, ``scan.odb``, ``pdn.odb``
     - equal
     - equal
   * - ``place.odb`` and ``place.def``
     - equal
     - equal
   * - ``cts.odb``
     - equal
     - equal
   * - ``grt.odb``
     - equal
     - equal

Equal means byte for byte (``cmp``).

A difference inside the tool
----------------------------

Two builds of 75b3e1b (a release attempt that was stopped for the next fix, and a second build beside it) gave equal ``synth.v``, ``floorplan.odb``, ``scan.odb``, ``pdn.odb`` and ``place.odb`` on hsc_sg13g2, but different ``cts.odb``. The two tree-stage logs differ in one line, the wire length that ``optimize_mirroring`` reports after its pass::

    [INFO DPL-0022] HPWL after           2297008.6 u
    [INFO DPL-0022] HPWL after           2297008.5 u

and the two databases, written out as DEF, differ in the orientation of two cells only::

    - _62812_ sg13g2_nor2_1 + PLACED ( 1216320 642600 ) S ;     (first build)
    - _62812_ sg13g2_nor2_1 + PLACED ( 1216320 642600 ) FS ;    (second build)
    - _62814_ sg13g2_nor2_1 + PLACED ( 1215840 657720 ) FS ;    (first build)
    - _62814_ sg13g2_nor2_1 + PLACED ( 1215840 657720 ) S ;     (second build)

The two cells are neighbours, and the pass flipped one or the other, which gives the same wire length to within 0.1 um. Everything else in the two databases is equal, so the choice between the two lies inside OpenROAD's mirroring pass, not in our scripts. No setting of ``optimize_mirroring`` fixes its order. Leaving the pass out would avoid the difference, at the cost of the wire length that it saves (1.7% on hsc_asap7 and 1.1% on hsc_sg13g2 at the tree stage, ``DPL-0021`` against ``DPL-0022``), so the flow keeps it, and the spread that it causes is measured on the release commit below.

The same pair flipped again in the two builds of 70e2e67 (the release run and a second build of hsc_sg13g2 beside it), this time at placement: ``place.def`` differs in the orientation of ``_62812_`` and ``_62814_`` only, and the logs in ``DPL-0022`` only (2135956.5 against 2135956.4 um). The stage's inputs were equal in both builds (``pdn.odb`` and the scripts).

Two builds of release 1.0
-------------------------

Release 1.0 (70e2e67) was built by ``make signoff`` in a clean clone from an empty build folder. A second clone at the same commit built ``hsc_sg13g2`` to the GDS (``make gds``) beside it, in its own empty build folder. For ``hsc_asap7`` the second build to the ECO is run A (77d04f3 with the ECO of 7c78026), whose ASAP7 stages ran the same commands, since the later commits change only IHP settings and the IHP closing rounds. The leakage stage and the GDS of ``hsc_asap7`` were run a second time in the second clone at 70e2e67, on a copy of the release's ECO outputs.

.. list-table::
   :header-rows: 1

   * - Output
     - hsc_asap7 (release against run A)
     - hsc_sg13g2 (release against second build)
   * - ``synth.v`` to ``pdn.odb``
     - equal
     - equal
   * - ``place.odb``, ``cts.odb``
     - equal
     - differ in the orientation of ``_62812_`` and ``_62814_``
   * - ``grt.odb``, ``route.odb``, ``eco.odb``
     - equal
     - differ as binary files
   * - ``eco.def``, ``final.def``
     - equal (``eco.def``)
     - equal
   * - SPEF of each corner
     - equal apart from the date line
     - equal apart from the date line
   * - ``final.odb`` (leakage stage)
     - equal
     - differ as binary files
   * - ``final.gds``
     - equal in content (KLayout ``LayoutDiff``); 592 bytes differ, all in the date fields of the library and structure headers
     - equal in content; 134 bytes differ, all in the date fields
   * - slack after the ECO
     - +73.272 ps, +7.207 ps in both
     - +0.078 ns, +0.039 ns in both

On ``hsc_sg13g2`` the mirroring pass chose differently for the same two cells at placement and again at the tree stage, and a later legalization gave both cells the same orientation in both builds, so the layouts from the ECO on are equal. The spread that the tool's choice caused is therefore nil on this commit. The databases stay different as files, and ``eco.def`` and ``final.def``, the SPEF bodies and the GDS content are the comparison that counts.

Release 1.1 against release 1.0
-------------------------------

Release 1.1 (40a40f4) was built by ``make signoff`` in a clean clone from an empty build folder, as release 1.0 (70e2e67) was. Between the two commits the stages up to the ECO changed in one log line of the ECO (the slacks of the chain-removal guard, now printed in the library's unit), and the leakage stage changed in how it times swaps back (runs, Routing hsc_asap7, section The leakage stage's stale timing). A third build, at dc5db10, was stopped during routing when the leakage fix was committed; its outputs up to placement are in the table too.

.. list-table::
   :header-rows: 1

   * - Output
     - hsc_asap7
     - hsc_sg13g2
   * - ``synth.v``
     - equal in all three builds
     - equal in all three builds
   * - ``place.def``
     - equal in all three builds
     - 70e2e67 and dc5db10 equal; 40a40f4 differs in the orientation of ``_62812_`` and ``_62814_``
   * - SPEF after routing, body
     - equal
     - equal
   * - ``eco.def``, SPEF after the ECO, body
     - equal
     - equal
   * - ``final.def``, ``final.gds``
     - differ, as the leakage stage differs
     - equal; the GDS equal in content (KLayout ``LayoutDiff``), its bytes differing in 402 places, all in the date fields
   * - slack after the ECO
     - +73.272 ps, +7.207 ps in both
     - +0.078 ns, +0.039 ns in both

The leakage stage of release 1.1 gave the same report, swap for swap, as its trial on a copy of release 1.0's ``eco.odb`` at 4 threads (8,246 swaps, 99.918 uW), apart from its run times. On ``hsc_sg13g2`` the mirroring pass chose the other orientation for the same two cells once more, and again a later legalization evened it out by the ECO.

A second build of release 1.1
-----------------------------

On 2026-12-27 release 1.1 (40a40f4) was built once more, by ``make signoff SIGNOFF_ARGS=--record`` in a clone from an empty build folder, after the earlier build folders were lost with the machine that held them, to run the release bars on it. Without the earlier builds' outputs, the stage outputs could not be compared file for file. What was compared:

- ``runs/signoff.csv``, which the run renewed, equals the committed record of release 1.1 in all 30 rows of both levels (setup and hold slack, power, cell, core and die area, wire length, cell count and the rest);
- both levels ended ``SIGNOFF PASS`` (27 and 28 checks passed), the own checks passed 39 of 39 and 41 of 41, and make exited 0, in 6,943 s against 9,560 s for the first build of release 1.1;
- on ``hsc_sg13g2``, ``place.def`` has ``_62812_`` at ``S`` and ``_62814_`` at ``FS``, the first build's pattern in the record above, and after the ECO both stand at ``FS``.

The release bars (``signoff run --release``) ran on this build (runs/excerpts, ``*_release_bars_summary.txt``).
