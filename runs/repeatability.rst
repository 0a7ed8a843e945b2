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
