Read-back of the timing models
==============================

Release 1.0 (70e2e67) ended ``make signoff`` with an error on one item of the project's own checks on ``hsc_sg13g2``, in the read-back of the views (``scripts/read_views.sh``, run by ``scripts/signoff_checks.sh``). This record gives the cause and the fix.

The miss
--------

The read-back compares each corner's Liberty model with the block timed in OpenROAD from ``final.odb``, the corner's SPEF and the ``func`` SDC. Release 1.0 read (``runs/excerpts/hsc_sg13g2_release_1_0_own_checks.txt``)::

    FAIL slow input setup: 206 ports, largest difference -0.1642 ns at s_axis_tvalid (model -0.06729, block 0.09693), tolerance 0.15 ns
    pass slow clock to output: 181 ports, largest difference -0.05814 ns at pt_out_data[31] (model 3.221, block 3.279), tolerance 0.15 ns

Every input read optimistic in the model, at every corner and on both levels, and the gap was largest at the ports with the longest paths.

Diagnosis
---------

A probe session on release 1.0's ``final.odb``, the slow SPEF view and the ``func`` SDC, with ``set_driving_cell`` disabled as in the model's session, timed ``s_axis_tvalid`` twice: first with the SDC as read, then after ``unset_timing_derate``.

.. list-table::
   :header-rows: 1

   * - Timing of ``s_axis_tvalid`` to ``hop_ready``, slow corner
     - Data delay from the port
     - Clock latency at the register
     - Setup of the port (data - latency + setup)
   * - with the SDC's derates (0.95 early, 1.05 late)
     - 1.511 ns
     - 1.753 ns
     - +0.09693 ns
   * - without derates
     - 1.439 ns
     - 1.845 ns
     - -0.06729 ns
   * - the model
     - -
     - -
     - -0.06729 ns

Without derates the block reads the model's value to the fifth digit. The gap is the derates' share, 5% of the data delay plus 5% of the clock latency: 0.05 x (1.439 + 1.845) = 0.164 ns. OpenSTA's ``write_timing_model`` moves the SDC's derating factors aside while it writes the model and puts them back afterwards (``MakeTimingModel::saveSdc``, which calls ``Sdc::moveDeratingFactors``), so the models carry no on-chip variation. The read-back compared them with the derated block. ``s_axis_tvalid`` has both a long path from its port and one of the latest gated clocks, so it had the largest share.

The read-back's former note, that the derates "reach the model's arcs only in part", was wrong. They reach no arc. The clock-to-output arcs read close to the derated block only because the model's output tables are pessimistic by up to 0.105 ns of their own at the slow IHP corner, which offset most of the derates' share.

Fix
---

Commit dc5db10:

- The block session times the block three ways: with the SDC's derates (the figures sign-off judges), without them (the conditions that the model was written in), and without them with the SDC's port drivers.
- Each model is judged against the block without derates, at the same tolerance as before (2.5% of the sample clock period: 25 ps and 0.15 ns).
- The derates' share is printed as a figure for each corner, the largest amount by which the derated block reads later than the model, and the integration notes give it to the chip as the margin to add where it times the model.
- A new planted defect, ``liberty_setup``, moves the setup values of ``s_axis_tvalid`` in a copy of the slow model by three times the tolerance. ``scripts/planted_faults.sh`` expects ``FAIL slow input setup`` from it.

The item thus judges the model as the tool defines it. The derates' share is not judged against a bar, since no Liberty model from this tool can carry it. It is reported with the views, at every corner.

Before and after
----------------

The same views of release 1.0, read back with the scripts of 70e2e67 (before) and dc5db10 (after). Differences are model less block, at the port with the largest difference.

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Input setup, before
     - Input setup, after
     - Clock to output, before
     - Clock to output, after
     - Derates' share, input setup
     - Derates' share, clock to output
   * - hsc_asap7, slow
     - -18.4 ps
     - -0.0005 ps
     - -13.2 ps
     - +15.3 ps
     - 18.4 ps
     - 13.2 ps
   * - hsc_asap7, typical
     - -13.6 ps
     - -0.0005 ps
     - -9.1 ps
     - +9.5 ps
     - 13.6 ps
     - 9.1 ps
   * - hsc_asap7, fast
     - -10.4 ps
     - -0.0009 ps
     - -6.9 ps
     - +6.6 ps
     - 10.4 ps
     - 6.9 ps
   * - hsc_sg13g2, slow
     - -0.164 ns (fails)
     - -0.009 ns
     - -0.058 ns
     - +0.105 ns
     - 0.164 ns
     - 0.058 ns
   * - hsc_sg13g2, typical
     - -0.102 ns
     - -0.009 ns
     - -0.033 ns
     - +0.067 ns
     - 0.102 ns
     - 0.033 ns
   * - hsc_sg13g2, fast
     - -0.068 ns
     - -0.008 ns
     - -0.021 ns
     - +0.042 ns
     - 0.068 ns
     - 0.021 ns

The read-back with dc5db10's scripts passed 20 of 20 items on ``hsc_asap7`` and 21 of 21 on ``hsc_sg13g2``.

The planted defect was run once on each level on the same views (``scripts/read_views.sh LEVEL --fault liberty_setup``). Both failed on the expected item and on no other model item::

    FAIL slow input setup: 206 ports, largest difference +75 ps at s_axis_tvalid (model 48.61, block -26.39), tolerance 25 ps
    read_views hsc_asap7 with planted defect liberty_setup: 19 passed, 2 failed
    FAIL slow input setup: 206 ports, largest difference +0.45 ns at s_axis_tvalid (model 0.3827, block -0.06729), tolerance 0.15 ns
    read_views hsc_sg13g2 with planted defect liberty_setup: 20 passed, 2 failed

The second failed item on each level is the comparison step's exit status, which the script counts as an item of its own.

The derates' share at hold
--------------------------

The read-back gives the derates' share for input setup and clock to output. For hold it was not measured until ``scripts/probes/derate_hold_share.tcl``, which times the block from ``final.odb`` with each corner's SPEF view and the ``func`` SDC (port drivers off, as the model was written), once with the SDC's derates and once after ``unset_timing_derate``. It gives two figures a corner:

- the hold requirement of each input port against its registers, (clock latency to the register) + (hold time) - (shortest data delay from the port), which the derates lengthen;
- the shortest clock to output of each output port, which the derates shorten.

Each figure is the largest move over the ports, positive where the derates make the port harder to meet at the chip. The probe fails where no port is timed both ways; with an empty SDC it printed ``FAIL fast input hold requirement: no port timed with and without the derates`` and exited 1.

It was run on the rebuild of release 1.1 (40a40f4) made for its release bars on 2026-12-27, one session a corner, with two threads. Every port was timed both ways (206 inputs, 181 outputs).

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Input hold requirement, without and with derates
     - Share, at
     - Shortest clock to output, without and with derates
     - Share, at
   * - hsc_asap7, slow
     - 102.3 ps, 121.3 ps
     - 19.0 ps, ``pt_in_valid``
     - 475.3 ps, 451.6 ps
     - 23.8 ps, ``scan_out[3]``
   * - hsc_asap7, typical
     - 94.0 ps, 107.7 ps
     - 13.7 ps, ``pt_in_valid``
     - 334.2 ps, 317.5 ps
     - 16.7 ps, ``scan_out[3]``
   * - hsc_asap7, fast
     - 85.5 ps, 96.2 ps
     - 10.7 ps, ``pt_in_valid``
     - 256.4 ps, 243.5 ps
     - 12.8 ps, ``scan_out[0]``
   * - hsc_sg13g2, slow
     - 0.657 ns, 0.796 ns
     - 0.139 ns, ``s_axis_tdata[31]``
     - 3.039 ns, 2.887 ns
     - 0.152 ns, ``pt_out_data[100]``
   * - hsc_sg13g2, typical
     - 0.453 ns, 0.540 ns
     - 0.087 ns, ``s_axis_tdata[31]``
     - 1.839 ns, 1.747 ns
     - 0.092 ns, ``pt_out_data[100]``
   * - hsc_sg13g2, fast
     - 0.362 ns, 0.421 ns
     - 0.059 ns, ``s_axis_tvalid``
     - 1.191 ns, 1.131 ns
     - 0.060 ns, ``m_axis_tvalid``

Each share is close to 5% of the path's clock latency and data delay together, the SDC's derate on each side. The probe is not part of ``scripts/read_views.sh`` and is not run by ``make signoff``; it is a measurement for the integration notes.

The probe and the read-back's block session share one procedure, ``read_block_session`` in ``scripts/read_views_common.tcl``, which reads the block at one corner and its SDC as the models were written. After that change, ``scripts/read_views.sh`` was run again on both levels of the same rebuild: it printed the same items and figures, line for line, as the run inside that ``make signoff`` (20 of 20 on ``hsc_asap7``, 21 of 21 on ``hsc_sg13g2``), and the planted defect ``liberty_setup`` still failed on ``hsc_asap7`` (``FAIL slow input setup: 206 ports, largest difference +75 ps at s_axis_tvalid``). The probe's figures were also the same before and after the change.

The output arcs: the SDC's load counted twice
---------------------------------------------

Every read-back until release 1.1 found the models' clock-to-output arcs later than the block, on every level and corner, and most at the slow IHP corner (``pass slow clock to output: 181 ports, largest difference +0.1051 ns at m_axis_tvalid (model 3.184, block 3.079)``). Being on the safe side, the cause had not been examined.

Diagnosis
~~~~~~~~~

``m_axis_tvalid`` leaves the block through an ``sg13g2_buf_1`` whose net has 0.0012 pF of wire, and the ``func`` SDC puts 0.020 pF on every output. The slow model's table for the port's rising arc, on release 1.1's second build, reads::

    index_1("0.00100,  0.02340,  0.03900,  0.06480,  0.10800,  0.18000,  0.30000");
    values("3.07750,3.19520,3.26278,3.37328,3.56090,3.87328,4.39378");

At no load the model gives 3.0775 ns, which is the block's own arrival with the SDC's 0.020 pF on the port (3.0785 ns). OpenSTA's ``write_timing_model`` sets the ports' loads aside while it writes (``MakeTimingModel::saveSdc``, which calls ``Sdc::movePortExtCaps``), and then builds each output table as the arrival at the port plus the driver's delay at each load of the axis less its delay at the port's own load (``makeGateModelTable``). The arrival that it takes still carried the SDC's load: a probe session that set the port's load from 0.020 to 0 pF on the same database and SPEF read the same arrival, 3.0785 ns, with the same 0.0212 pF on the driver. The load thus entered the table twice, once in the arrival and once on the axis.

A probe session that wrote the slow model as ``flow/views.tcl`` does, on the same database and SPEF view, gave a file equal byte for byte to the release's view. With ``set_load`` disabled while the SDC was read, the same table fell by 0.105 ns::

    values("2.97222,3.08992,3.15751,3.26801,3.45562,3.76801,4.28850");

Fix
~~~

Commit 6d906e9: ``flow/views.tcl`` reads the ``func`` SDC for the timing models with ``set_load`` disabled, as it already did with ``set_driving_cell``. Nothing else in the views changes, and no stage before the views reads the file.

Before and after
~~~~~~~~~~~~~~~~

The views of 6d906e9 were written on release 1.1's layout: a copy of the second build's folder, in a clone at 6d906e9, where ``make signoff`` found every stage up to the leakage recovery unchanged by content and wrote the GDS, its picture and the views again. The GDS and picture rules went by file dates at that commit, so the clone's newer scripts remade them; the GDS equals the second build's in content (KLayout ``LayoutDiff``), its bytes differing in 870 places on ``hsc_asap7`` and 402 on ``hsc_sg13g2``. The same make then ran ``signoff run`` on both levels, which ended ``SIGNOFF PASS`` (27 and 28 checks passed) and left ``runs/signoff.csv`` unchanged, and the project's own checks, which passed 39 of 39 and 41 of 41; make exited 0. Its ``scripts/read_views.sh`` passed 20 of 20 items on ``hsc_asap7`` and 21 of 21 on ``hsc_sg13g2`` (``excerpts/*_corrected_models_readback.txt``). Only the output lines changed; every input figure was the same. Differences are model less block.

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Clock to output, before
     - Clock to output, after
     - Shortest path under the model, before and after
     - Derates' share, clock to output, before and after
     - Clock to output with the port driver, before and after
   * - hsc_asap7, slow
     - +15.3 ps (``scan_out[5]``)
     - -0.47 ps (``pt_out_data[3]``)
     - 50.5 ps, 38.0 ps
     - 13.2 ps, 25.7 ps
     - +6.8 ps, -10.5 ps
   * - hsc_asap7, typical
     - +9.5 ps
     - -0.47 ps
     - 27.1 ps, 18.7 ps
     - 9.1 ps, 17.7 ps
     - +5.2 ps, -5.3 ps
   * - hsc_asap7, fast
     - +6.6 ps
     - -0.46 ps
     - 19.5 ps, 12.5 ps
     - 7.2 ps, 13.8 ps
     - +4.8 ps, -2.8 ps
   * - hsc_sg13g2, slow
     - +0.105 ns (``m_axis_tvalid``)
     - -0.0013 ns (``pt_out_data[56]``)
     - 0.222 ns, 0.120 ns
     - 0.058 ns, 0.159 ns
     - +0.049 ns, -0.084 ns
   * - hsc_sg13g2, typical
     - +0.067 ns
     - -0.0011 ns
     - 0.151 ns, 0.085 ns
     - 0.033 ns, 0.097 ns
     - +0.040 ns, -0.044 ns
   * - hsc_sg13g2, fast
     - +0.042 ns
     - -0.0011 ns
     - 0.085 ns, 0.042 ns
     - 0.021 ns, 0.063 ns
     - +0.034 ns, -0.017 ns

The models now read the block's clock to output within 1.3 ps at every corner. Two figures that the double count had hidden come out:

- The derates' share at the outputs is as large as at the inputs, 25.7 ps and 0.159 ns at the slow corner, about 5% of the path.
- With the SDC's port driver on the clock port, the block reads later than the model, by up to 10.5 ps (``hsc_asap7``) and 0.084 ns (``hsc_sg13g2``) at the slow corner. The driver slows the clock's edge into the block's tree, and a model's arc has no axis for the clock pin's slew. The chip must allow for it where it times a model with a clock slower than an ideal edge at the block's pin.
