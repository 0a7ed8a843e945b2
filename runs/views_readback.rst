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
