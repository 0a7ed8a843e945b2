Braintree-HSC integration
=========================

Braintree-HSC is delivered as two flat, logic-only hard blocks with the top module ``braintree_hsc``: ``hsc_asap7`` on ASAP7 with a 1.0 GHz sample clock, and ``hsc_sg13g2`` on IHP SG13G2 with a 166 MHz sample clock. Each block has two asynchronous clocks, ``clk`` and ``ring_clk``, and sign-off times it in two modes, ``func`` and ``shift``. Release 1.2 of hsc_sg13g2 is signed off. Release 1.2 of hsc_asap7 is not signed off, because its sign-off ended ``SIGNOFF OPEN`` on the drop check (Limits and open items). The ports and their behaviour are given in the interface note (Braintree-HSC interface). This note gives what the chip needs to place, connect, time and test each block.

Three runs give the figures, and each figure names its run:

- **release 1.2 (875b252, with 4dd16b7 on hsc_asap7)**: ``make gds`` and ``make views`` for each level in a clean clone from an empty build folder, then ``make signoff-level SIGNOFF_ARGS=--record`` and the project's own checks (``scripts/signoff_checks.sh``) on the same build. Release 1.2 adds two fixes of the ring interface to the RTL, so its netlists and layouts are new. Its sign-off reports give the figures marked release 1.2 sign-off, its flow reports those marked release 1.2 flow, and its own checks give the scan shift and four-state simulations.

  - hsc_sg13g2 was built at 875b252. Sign-off ended ``SIGNOFF PASS``, and the own checks passed 41 of 41.
  - hsc_asap7 was built at 875b252 up to the ECO and at 4dd16b7 from the markers stage on. Sign-off ended ``SIGNOFF OPEN`` with 26 checks passed. The only failed check, ``ir`` (drop on ``VDD`` 2.1564% against 2%), is listed in ``signoff/pending`` as a ``tool:`` row, because sign-off's drop solver leaves out the M9 resistance between two node rows of every ``VDD`` strap. Only ``SIGNOFF PASS`` signs a block off, so hsc_asap7 of release 1.2 is not signed off. The own checks passed 43 of 45 items and failed the drop at a chip's bumps on each net, which is over the block's share of 1%. The drop figures of hsc_asap7 come from the project's own solver (``scripts/grid_drop.py``, run by ``scripts/ir_share.sh``) on the routed block, which stands in for sign-off's (runs, Ring faults and the ASAP7 grid at a chip's bumps, section The drop solver's gap).

- **read-back of release 1.2**: ``scripts/read_views.sh LEVEL`` on the views that release 1.2 wrote into ``build/LEVEL/views``, a standalone SDC for each mode among them, run by the own checks. Every figure marked read-back is printed by that script on a ``figure`` line, and the pin tables are written by it to ``build/checks/LEVEL/read_views/pin_table.rst``. They are refreshed from its output after each release.
- **release 1.1 (40a40f4)**: one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone from an empty build folder. Both levels ended ``SIGNOFF PASS``, the project's own checks passed on both, and make exited 0. Release 1.2 replaces its figures, apart from the late output arcs of its own timing models, read back from its views, and the derates' share at hold, probed on a rebuild of it (Limits and open items).

Release 1.1 gives the same layout as release 1.0 (70e2e67) on ``hsc_sg13g2``, and on ``hsc_asap7`` up to the leakage recovery, which swapped more cells to RVT in release 1.1 (runs, Repeatable builds).

hsc_asap7
---------

Outline and pins
~~~~~~~~~~~~~~~~

The block is a rectangle of 106.056 x 89.100 um (read-back of release 1.2, LEF and GDS agree) around a core of 101.736 x 84.780 um. Signal pins are on M4 (west and east edges) and M5 (north and south edges). Positions are pin centres along the edge, x from the west edge for north and south pins and y from the south edge for west and east pins (read-back of release 1.2).

.. list-table::
   :header-rows: 1

   * - Pin
     - Bits
     - Edge
     - Layer
     - Position (um)
   * - ``s_axis_tdata``
     - 32
     - west
     - M4
     - 11.052 to 38.508
   * - ``clk``
     - 1
     - west
     - M4
     - 44.556
   * - ``rst_n``
     - 1
     - west
     - M4
     - 58.092
   * - ``s_axis_tready``
     - 1
     - west
     - M4
     - 64.908
   * - ``s_axis_tvalid``
     - 1
     - west
     - M4
     - 65.580
   * - ``m_axis_tdata``
     - 32
     - east
     - M4
     - 41.004 to 64.524
   * - ``m_axis_tvalid``
     - 1
     - east
     - M4
     - 59.724
   * - ``hop_start``
     - 24
     - north
     - M5
     - 2.796 to 25.644
   * - ``hop_ready``
     - 1
     - north
     - M5
     - 19.596
   * - ``hop_valid``
     - 1
     - north
     - M5
     - 19.692
   * - ``hop_band``
     - 2
     - north
     - M5
     - 20.556 to 25.548
   * - ``pt_in_data``
     - 128
     - north
     - M5
     - 32.940 to 70.284
   * - ``pt_in_valid``
     - 1
     - north
     - M5
     - 60.588
   * - ``ring_in_data``
     - 8
     - north
     - M5
     - 79.596 to 80.268
   * - ``ring_in_valid``
     - 1
     - north
     - M5
     - 80.364
   * - ``ring_out_data``
     - 8
     - north
     - M5
     - 80.460 to 81.132
   * - ``ring_out_valid``
     - 1
     - north
     - M5
     - 81.228
   * - ``ring_rst_n``
     - 1
     - north
     - M5
     - 81.324
   * - ``ring_clk``
     - 1
     - north
     - M5
     - 81.420
   * - ``scan_en``
     - 1
     - south
     - M5
     - 2.892
   * - ``scan_in``
     - 8
     - south
     - M5
     - 6.156 to 26.508
   * - ``test_mode``
     - 1
     - south
     - M5
     - 12.108
   * - ``pt_out_data``
     - 128
     - south
     - M5
     - 35.244 to 72.300
   * - ``pt_out_valid``
     - 1
     - south
     - M5
     - 62.124
   * - ``scan_out``
     - 8
     - south
     - M5
     - 79.596 to 98.796
   * - ``VDD``, ``VSS``
     - 1, 1
     - over the block
     - M9
     - 20 straps each

Pass-through
~~~~~~~~~~~~

The chip's capture-to-DMA route crosses the block on the pass-through bus: ``pt_in_data`` (128 bits) and ``pt_in_valid`` enter on the north edge and leave as ``pt_out_data`` and ``pt_out_valid`` on the south edge, each bit 1.2 to 3.2 um further east (abstract of release 1.2). The bus has two register stages on ``clk`` and no logic on the data. A beat sampled at edge ``k`` leaves right after edge ``k + 1``. The stages have no reset and keep running through either reset. Stage 1 sits in a fenced band just inside the north edge and stage 2 inside the south edge, and the route between them runs north to south on M5 and M7 through the middle half of the block.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Source
     - Period in ``func``
     - Period in ``shift``
     - Uncertainty, hold and setup
   * - ``clk``
     - west edge, middle
     - the chip's sample clock
     - 1.000 ns
     - 10 ns
     - 10 ps and 30 ps
   * - ``ring_clk``
     - north edge, east part
     - the chip's ring clock
     - 10 ns
     - 10 ns
     - 10 ps and 30 ps

The two clocks are asynchronous, and every crossing is inside the block. A port budget is the share of its clock's period that the chip may use outside the block, on the way to an input or after an output. It is counted from the clock's mean arrival at the block's port registers, not from the clock pin, so the chip's tree should reach the block's clock pins early by the latency below. The minimum external delay is 0 on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Chip's share
     - Chip's time
   * - ``s_axis_tdata``, ``s_axis_tvalid`` in, ``s_axis_tready`` out
     - ``clk``
     - 40%
     - 0.40 ns
   * - ``m_axis_tdata``, ``m_axis_tvalid`` out
     - ``clk``
     - 40%
     - 0.40 ns
   * - ``hop_valid``, ``hop_band``, ``hop_start`` in, ``hop_ready`` out
     - ``clk``
     - 55%
     - 0.55 ns
   * - ``pt_in_*`` in, ``pt_out_*`` out
     - ``clk``
     - 45%
     - 0.45 ns
   * - ``ring_in_*`` in, ``ring_out_*`` out
     - ``ring_clk``
     - 50%
     - 5.0 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 50%
     - 5.0 ns in ``shift``
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 50%
     - 5.0 ns in ``shift``

The budgets assume a ``BUFx4_ASAP7_75t_R`` driving each input and 4 fF on each output.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean latency at the port registers, slow, typical, fast
     - Spread of the port registers around it
     - Run
   * - ``clk``
     - 0.254, 0.185, 0.147 ns
     - 14.0 ps at most (limit 50 ps)
     - release 1.2 sign-off, ``clocks``
   * - ``ring_clk``
     - 0.128, 0.093, 0.074 ns
     - 2.9 ps at most
     - release 1.2 sign-off, ``clocks``

Resets
~~~~~~

Each domain has its own active-low reset pin. Both edges of each pin are synchronized by two flip-flops into every domain that uses it, and one more flip-flop drives the logic, so the logic is reset synchronously and both clocks must run during reset. Each pin must be held low for at least four ``ring_clk`` periods (40 ns on hsc_asap7, 160 ns on hsc_sg13g2). What each reset clears and keeps, and the edges at which the ready outputs and the ring respond, are in the interface note, section Resets.

At power-up the flip-flops start unknown, and no flip-flop has an asynchronous reset. We bring the block up as follows:

1. Hold ``scan_en`` and ``test_mode`` at 0.
2. Start ``clk`` and ``ring_clk``.
3. Hold ``rst_n`` and ``ring_rst_n`` low together for at least four ``ring_clk`` periods, then release them.
4. Start transfers once ``s_axis_tready`` and ``hop_ready`` are high. A transfer in the first clock with ready high is accepted.
5. Expect ``pt_out_valid`` to be defined two ``clk`` edges after ``pt_in_valid`` is, and ``pt_out_data`` only after the first beat has passed.

The four-state simulation of release 1.2 followed this order, releasing both resets at once after four ``ring_clk`` periods, and found every control output known at each ``clk`` sample after the release. The specification does not order the release of the two resets.

Scan
~~~~

Every flip-flop is scanned, 3,694 in eight chains. No chain crosses a clock, so no lockup latch is needed.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Note
   * - 0, 1, 3 and 5
     - ``clk``
     - 484 each
     -
   * - 2, 4 and 6
     - ``clk``
     - 485 each
     - ``scan_out`` is the inverse of the bit shifted in
   * - 7
     - ``ring_clk``
     - 303
     - ``scan_out`` is the inverse of the bit shifted in

The chain lengths come from the scan shift simulation of release 1.2, which shifted 728 bits through each chain. The protocol is:

- ``test_mode`` is 1 for the whole test session. It bypasses the reset synchronizers, so the reset pins act at the next clock edge.
- ``scan_en`` is 1 while shifting. It opens every clock gate, and the flip-flops shift from ``scan_in[i]`` to ``scan_out[i]``.
- Both clocks run at the shift period of 10 ns while shifting, and the tester holds both resets high.
- The flow times ``scan_en`` and ``test_mode`` into every flip-flop over one shift period, so they must change only between shift clock edges.

Power
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Supply
     - 0.7 V, pins ``VDD`` and ``VSS`` on M9
   * - Rails
     - M1 and M2 followpins
   * - Straps
     - M9 1.56 um wide at 5.13 um pitch per net (``VDD`` and ``VSS`` 2.565 um apart), M8 0.12 um wide in every gap between two rails, the nets alternating (0.54 um pitch)
   * - Power on the workload
     - 7.648 mW (release 1.2 sign-off)
   * - Leakage at the slow corner
     - 102.8 uW after leakage recovery, 166.8 uW before (release 1.2 flow)
   * - Static drop, worst rail
     - 0.351% (2.455 mV on ``VDD``, 2.349 mV on ``VSS``), own solver on the routed block of release 1.2 at the workload's power, with every M9 strap fed

The static drop limit of 2% per rail is shared between the levels, since their drops add, and the specification gives the block half. Fed at one M9 point a net in each 50 um cell, at the worst phase, the routed block of release 1.2 drops 1.434% on ``VDD`` (10.041 mV) and 1.507% on ``VSS`` (10.547 mV) at the workload's 7.648 mW on the project's own solver. That is within the 2% limit but over the block's share of 1%, and a chip with bumps 50 um apart has 0.49% left for its own grid. Sign-off's ``ir`` check reads 2.156% on ``VDD`` at the same feed. That figure is the solver's gap, not the grid's, because sign-off's solver leaves out the M9 resistance between two node rows of every ``VDD`` strap. With every strap fed it reads 0.298% on ``VDD`` (runs, Ring faults and the ASAP7 grid at a chip's bumps, section The drop solver's gap).

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

Signals inside the block route on M2 to M7, and M8 and M9 carry only the grid. The abstract LEF obstructs M1 to M9 over the whole outline, so the chip routes nothing across the block, and M8 holds a strap in every gap between rails. Chip signals go around the block, and the pass-through bus is the route from north to south.

Views
~~~~~

Every view is written into ``build/hsc_asap7/views`` by ``make views LEVEL=hsc_asap7``, which ``make signoff`` runs for both levels. Within it, one session for each corner writes that corner's SPEF and timing model, one session for each mode writes that mode's SDC, and a last session writes the abstract, both netlists and the Vt mix, copies the GDS that ``make gds`` wrote, and checks that every view is present and that every port has its pin. ``scripts/read_views.sh hsc_asap7`` reads them back.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Read-back of release 1.2
   * - Layout
     - ``braintree_hsc.gds``
     - one top cell ``braintree_hsc`` over 154 cells, outline 106.056 x 89.100 um, database unit 0.25 nm
   * - Abstract
     - ``braintree_hsc.lef``
     - class BLOCK, 393 signal pins (324 on M5, 69 on M4), one for each netlist port, every one on the outline, ``VDD`` and ``VSS`` 20 shapes each on M9
   * - Netlist, and with supplies
     - ``braintree_hsc.v``, ``braintree_hsc_power.v``
     - 77,515 instances in both, each with ``VDD`` and ``VSS`` in the second
   * - SDC of each mode
     - ``braintree_hsc_func.sdc``, ``braintree_hsc_shift.sdc``
     - each sources nothing and reads alone against the netlist with no warning. With the slow SPEF, OpenSTA reads a worst setup slack of +20.007 ps in ``func`` (release 1.2 sign-off +20.0 ps) and +4,256.0 ps in ``shift`` (release 1.2 sign-off +4,254.8 ps)
   * - Timing model of each corner
     - ``braintree_hsc_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - one pin for each netlist port, arcs on the block's own clocks, within tolerance of the block (below)
   * - Parasitics of each corner
     - ``braintree_hsc_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - 35,136 nets each, read in the block's timing
   * - Vt mix
     - ``braintree_hsc_vt_mix.txt``
     - 88.1% RVT, 11.6% LVT, 0.3% SLVT of 35,218 cells, counted after the leakage recovery

The SDC values are in ps and fF, which each file states with ``set_units``. Fill, decap and tap cells are in both netlists, and the 22 such masters have no Liberty, so OpenSTA reads them as black boxes.

Each model was compared with the block timed in OpenROAD from ``final.odb`` with the corner's SPEF and the ``func`` SDC, under the conditions that the model was written in: ideal input edges, 4 fF on the outputs, and no derates. OpenSTA's ``write_timing_model`` sets the SDC's derates aside while it writes (``MakeTimingModel::saveSdc``), so each model is the block at its corner without on-chip variation (runs, Read-back of the timing models). The input figure is the setup of a port against its registers (data delay from the port, less the clock latency, plus setup), and the output figure is the clock-to-output delay, each at the worst register of the port. The tolerance is 2.5% of the sample clock period, 25 ps.

The last two columns give the derates' share: how much later the block reads with the SDC's derates (0.95 early, 1.05 late) than the model, which the chip must allow for where it times the model (Limits and open items).

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup, largest difference
     - Clock to output, largest difference
     - Shortest clock to output under the model
     - Derates' share, input setup
     - Derates' share, clock to output
     - Run
   * - slow
     - -0.0007 ps (``ring_in_valid``)
     - -0.57 ps (``pt_out_data[41]``)
     - 34.3 ps
     - 18.7 ps (``pt_in_data[46]``)
     - 25.8 ps (``pt_out_data[64]``)
     - read-back of release 1.2
   * - typical
     - +0.0008 ps (``scan_in[7]``)
     - -0.56 ps (``pt_out_data[41]``)
     - 17.7 ps
     - 13.4 ps (``s_axis_tvalid``)
     - 17.6 ps (``pt_out_data[64]``)
     - read-back of release 1.2
   * - fast
     - -0.0009 ps (``scan_in[7]``)
     - -0.56 ps (``pt_out_data[41]``)
     - 12.3 ps
     - 10.3 ps (``scan_in[5]``)
     - 13.5 ps (``scan_out[1]``)
     - read-back of release 1.2

Release 1.1's own models read the outputs up to 15.3 ps late at the slow corner, because ``write_timing_model`` counted the SDC's output load twice. Commit 6d906e9 and later write the models with the port loads set aside (runs, Read-back of the timing models, section The output arcs: the SDC's load counted twice).

With the ``BUFx4_ASAP7_75t_R`` driver on every input, the clock ports included, the largest differences at the slow corner are +3.9 ps on inputs and -10.6 ps on outputs (``pt_out_valid``, read-back of release 1.2). On the outputs the model is the earlier: the driver slows the clock's edge into the block's tree, and a model's arc has no axis for the clock pin's slew.

hsc_sg13g2
----------

Outline and pins
~~~~~~~~~~~~~~~~

The block is a rectangle of 1,253.280 x 1,050.840 um (read-back of release 1.2, LEF and GDS agree) around a core of 1,233.12 x 1,028.16 um. The cells take 695,280 um2, 54.8% of the core (release 1.2 sign-off), within the 58% that the specification allows. Signal pins are on Metal3 (west and east edges) and Metal2 (north and south edges). Positions are measured as on hsc_asap7 (read-back of release 1.2).

.. list-table::
   :header-rows: 1

   * - Pin
     - Bits
     - Edge
     - Layer
     - Position (um)
   * - ``s_axis_tdata``
     - 32
     - west
     - Metal3
     - 322.980 to 574.980
   * - ``clk``
     - 1
     - west
     - Metal3
     - 525.420
   * - ``rst_n``
     - 1
     - west
     - Metal3
     - 780.780
   * - ``s_axis_tready``
     - 1
     - west
     - Metal3
     - 800.940
   * - ``s_axis_tvalid``
     - 1
     - west
     - Metal3
     - 804.300
   * - ``m_axis_tdata``
     - 32
     - east
     - Metal3
     - 538.860 to 683.340
   * - ``m_axis_tvalid``
     - 1
     - east
     - Metal3
     - 688.380
   * - ``hop_start``
     - 24
     - north
     - Metal2
     - 11.040 to 312.480
   * - ``hop_band``
     - 2
     - north
     - Metal2
     - 16.800 to 49.440
   * - ``hop_valid``
     - 1
     - north
     - Metal2
     - 175.200
   * - ``hop_ready``
     - 1
     - north
     - Metal2
     - 182.880
   * - ``pt_in_data``
     - 128
     - north
     - Metal2
     - 356.640 to 864.480
   * - ``pt_in_valid``
     - 1
     - north
     - Metal2
     - 630.240
   * - ``ring_in_data``
     - 8
     - north
     - Metal2
     - 940.320 to 947.040
   * - ``ring_in_valid``
     - 1
     - north
     - Metal2
     - 948.000
   * - ``ring_out_data``
     - 8
     - north
     - Metal2
     - 948.960 to 955.680
   * - ``ring_out_valid``
     - 1
     - north
     - Metal2
     - 956.640
   * - ``ring_rst_n``
     - 1
     - north
     - Metal2
     - 957.600
   * - ``ring_clk``
     - 1
     - north
     - Metal2
     - 958.560
   * - ``scan_en``
     - 1
     - south
     - Metal2
     - 11.040
   * - ``scan_in``
     - 8
     - south
     - Metal2
     - 51.360 to 312.480
   * - ``test_mode``
     - 1
     - south
     - Metal2
     - 264.480
   * - ``pt_out_data``
     - 128
     - south
     - Metal2
     - 356.640 to 895.200
   * - ``pt_out_valid``
     - 1
     - south
     - Metal2
     - 645.600
   * - ``scan_out``
     - 8
     - south
     - Metal2
     - 940.320 to 1,153.440
   * - ``VDD``, ``VSS``
     - 1, 1
     - over the block
     - TopMetal1
     - 32 and 33 straps

Pass-through
~~~~~~~~~~~~

The pass-through bus behaves as on hsc_asap7. It enters on the north edge (356.640 to 864.480 um) and leaves on the south edge (356.640 to 895.200 um, read-back of release 1.2), so the bits are spread wider on the south edge than on the north. The route between the two stages runs north to south on Metal4.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Source
     - Period in ``func``
     - Period in ``shift``
     - Uncertainty, hold and setup
   * - ``clk``
     - west edge, middle
     - the chip's sample clock
     - 6.024 ns
     - 40 ns
     - 50 ps and 180 ps
   * - ``ring_clk``
     - north edge, east part
     - the chip's ring clock
     - 40 ns
     - 40 ns
     - 50 ps and 180 ps

The budgets have the same shares and the same reference as on hsc_asap7. They assume an ``sg13g2_buf_4`` driving each input and 20 fF on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Chip's share
     - Chip's time
   * - ``s_axis_*`` in and out, ``m_axis_*`` out
     - ``clk``
     - 40%
     - 2.410 ns
   * - ``hop_*`` in and out
     - ``clk``
     - 55%
     - 3.313 ns
   * - ``pt_in_*`` in, ``pt_out_*`` out
     - ``clk``
     - 45%
     - 2.711 ns
   * - ``ring_in_*`` in, ``ring_out_*`` out
     - ``ring_clk``
     - 50%
     - 20 ns
   * - ``scan_in``, ``scan_out``
     - ``clk`` (bits 6:0), ``ring_clk`` (bit 7)
     - 50%
     - 20 ns in ``shift``

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean latency at the port registers, slow, typical, fast
     - Spread of the port registers around it
     - Run
   * - ``clk``
     - 2.002, 1.254, 0.835 ns
     - 0.098 ns at most (limit 0.3 ns)
     - release 1.2 sign-off, ``clocks``
   * - ``ring_clk``
     - 0.883, 0.551, 0.361 ns
     - 0.046 ns at most
     - release 1.2 sign-off, ``clocks``

Resets
~~~~~~

Resets, the power-up order and the reset of one domain alone are as on hsc_asap7. The minimum low time of each reset is four ``ring_clk`` periods, 160 ns, which is 26 ``clk`` periods. The four-state simulation of release 1.2 found every control output known after the release, as on hsc_asap7.

Scan
~~~~

The protocol is as on hsc_asap7, with the shift period of 40 ns on both clocks. Every flip-flop is scanned, 3,694 in eight chains, and no chain crosses a clock. Chains 0, 1, 3 and 5 have 484 flip-flops, chains 2, 4 and 6 have 485 each and chain 7 on ``ring_clk`` has 303. No chain inverts (scan shift simulation, release 1.2).

Power
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Supply
     - 1.2 V, pins ``VDD`` and ``VSS`` on TopMetal1
   * - Rails
     - Metal1 followpins 0.44 um wide
   * - Straps
     - TopMetal1 and Metal5, 2.2 um wide at 37.8 um pitch
   * - Power on the workload
     - 34.7 mW (release 1.2 sign-off)
   * - Static drop, worst rail
     - 0.078% (0.934 mV on ``VSS``, 0.714 mV on ``VDD``), release 1.2 sign-off, with every TopMetal1 pin shape ideally fed

The block uses 0.078% of the 3% limit per rail, which leaves 2.92% for the chip's grid.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

Signals inside the block route on Metal2 to Metal5, and TopMetal1 carries the block's straps and supply pins. The abstract LEF obstructs Metal1 to TopMetal1 over the whole outline. TopMetal2 belongs to the chip: the block draws nothing on it (read-back of release 1.2, and the project's own TopMetal2 check in the same run), and the abstract leaves it free over the whole block. The chip's TopMetal2 over the block, its straps and rings included, must keep the kit's rules:

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - TM2.a, minimum width
     - 2.0 um
   * - TM2.b, minimum space
     - 2.0 um
   * - TM2.bR, minimum space where at least one line is wider than 5.0 um and the two run side by side for more than 50.0 um
     - 5.0 um
   * - TM2.c and TM2.d, global density
     - 25% to 70%

The values are from the kit's main design rules, section 5.25 TopMetal2, as listed with its KLayout deck. A chip strap wider than 5 um that crosses the block's full height of 1,050.84 um meets the condition of TM2.bR, so it must keep 5.0 um from every TopMetal2 line beside it. The chip reaches the block's TopMetal1 supply straps through TopVia2.

Views
~~~~~

The views are those of hsc_asap7, built by ``make views LEVEL=hsc_sg13g2`` into ``build/hsc_sg13g2/views``, without the Vt mix, since the library has one Vt.

.. list-table::
   :header-rows: 1

   * - View
     - Read-back of release 1.2
   * - Layout
     - one top cell ``braintree_hsc`` over 63 cells, outline 1,253.280 x 1,050.840 um, database unit 1 nm, nothing on TopMetal2 (layer 134)
   * - Abstract
     - class BLOCK, 393 signal pins (324 on Metal2, 69 on Metal3), one for each netlist port, every one on the outline, ``VDD`` 32 and ``VSS`` 33 shapes on TopMetal1
   * - Netlists
     - 110,970 instances in both, each with ``VDD`` and ``VSS`` in the second
   * - SDC of each mode
     - each sources nothing and reads alone against the netlist with no warning. With the slow SPEF, OpenSTA reads a worst setup slack of +0.1339 ns in ``func`` (release 1.2 sign-off +0.134 ns) and +16.383 ns in ``shift`` (release 1.2 sign-off +16.384 ns)
   * - Timing models
     - one pin for each netlist port, arcs on the block's own clocks, within tolerance of the block (below)
   * - Parasitics
     - 46,879 nets each, read in the block's timing

The SDC values are in ns and pF. The models were compared as on hsc_asap7, and the tolerance is 2.5% of the sample clock period, 0.15 ns.

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup, largest difference
     - Clock to output, largest difference
     - Shortest clock to output under the model
     - Derates' share, input setup
     - Derates' share, clock to output
     - Run
   * - slow
     - -0.008 ns (``ring_in_data[4]``)
     - -0.0014 ns (``pt_out_data[62]``)
     - 0.138 ns
     - 0.140 ns (``scan_in[3]``)
     - 0.164 ns (``scan_out[1]``)
     - read-back of release 1.2
   * - typical
     - -0.010 ns (``ring_in_data[7]``)
     - -0.0011 ns (``pt_out_data[15]``)
     - 0.100 ns
     - 0.094 ns (``scan_in[4]``)
     - 0.101 ns (``scan_out[1]``)
     - read-back of release 1.2
   * - fast
     - -0.009 ns (``pt_in_data[3]``)
     - -0.0012 ns (``pt_out_data[62]``)
     - 0.047 ns
     - 0.063 ns (``pt_in_data[3]``)
     - 0.064 ns (``scan_out[1]``)
     - read-back of release 1.2

Release 1.1's own models read the outputs up to 0.105 ns late at the slow corner, because ``write_timing_model`` counted the SDC's output load twice (runs, Read-back of the timing models).

With the ``sg13g2_buf_4`` driver on every input, the clock ports included, the largest differences at the slow corner are +0.069 ns on inputs and -0.084 ns on outputs (``m_axis_tdata[30]``, read-back of release 1.2), the model the earlier for the reason given on hsc_asap7.

Limits and open items
---------------------

- **Timing models carry no on-chip variation and one delay per arc.** ``write_timing_model`` sets the SDC's derates aside, so the models are the block at each corner without them. The chip's own ``set_timing_derate -cell_delay`` reaches the models' clock-to-output arcs as it reaches any cell, but not their setup and hold constraints. Where the chip times a model, it must add the derates' share to the block's input setup and clock to output: up to 18.7 ps and 25.8 ps (hsc_asap7, read-back of release 1.2) and 0.140 ns and 0.164 ns (hsc_sg13g2, read-back of release 1.2) at the slow corner (tables above), for example by meeting the port budgets of the mode's SDC, under which sign-off timed the block with its derates. Each output arc holds the longest path, so a hold check at the chip sees no shorter one. At the fast corner the shortest clock-to-output path is 12.3 ps (hsc_asap7, read-back of release 1.2) and 0.047 ns (hsc_sg13g2, read-back of release 1.2) under the model, and the derates have a share at hold too. At the fast corner they lengthen an input's hold requirement by up to 10.7 ps (hsc_asap7) and 0.059 ns (hsc_sg13g2), and shorten the shortest clock to output by up to 12.8 ps and 0.060 ns; the chip adds these where it times hold against a model (probe on the rebuild of release 1.1, not repeated on release 1.2; runs, Read-back of the timing models, section The derates' share at hold, which gives every corner). The models' arcs assume an ideal clock edge at the block's clock pins; with the SDC's port driver on them the block's outputs come up to 10.6 ps (hsc_asap7, read-back of release 1.2) and 0.084 ns (hsc_sg13g2, read-back of release 1.2) later than the model at the slow corner. Release 1.1's own views (40a40f4) have output arcs late by up to 15.3 ps and 0.105 ns, which covered part of these shares; the views of 6d906e9 and later do not. Hold at the block's ports and any path with less margin than these figures should be timed at the chip with the netlist, the SPEF and the mode's SDC, which reproduce the sign-off setup slack in OpenSTA.
- **ASAP7 hold margin** inside the block is +5.3 ps at the fast corner (release 1.2 sign-off). A chip that times the block flat, with its own clock tree and the neighbours' coupling, may read hold inside the block a few picoseconds worse than the block alone; that was not measured here, so a flat chip run should check hold inside the block as well as at its ports.
- **IHP setup margin** is +0.134 ns at the slow corner (release 1.2 sign-off, and the same after the ECO in the release 1.2 flow). A change to the netlist or the flow gives a new layout and a new figure, so each release brings its own.
- **IHP closing rounds resize only**, because every IHP round that buffered stopped with signal 11 in OpenROAD's resizer (the trace of OpenROAD issue 8188). A resize-only round took a trial layout from -0.109 to +0.124 ns. Releases 1.0 and 1.1 needed no closing round on either level, and release 1.2 needed none on hsc_sg13g2 (release 1.2 flow).
- **The ASAP7 leakage recovery** swapped 8,530 LVT cells to RVT (release 1.2 flow). The timer's incremental update after a swap back read false misses, which stopped release 1.0's recovery at 4,386 swaps; every swap back is now followed by a full update (runs, Routing hsc_asap7, section The leakage stage's stale timing).
- **OpenROAD's mirroring pass** flips the same two IHP cells either way from build to build. On releases 1.0 and 1.1 a later legalization evens them out, so two builds give the same layout from the ECO on, but a different netlist may keep the difference (runs, Repeatable builds). The ASAP7 build of release 1.1 repeated. No second build of hsc_asap7 at release 1.2 was compared, and its clock latency and port-register spread are those of the one build.
- **Sign-off times only ``func`` and ``shift``.** Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not timed as a mode of its own.
- **The ASAP7 abstract** obstructs M1 to M9 over the whole block, so it offers the chip none of the M8 and M9 tracks that the block's straps leave free.
- **hsc_asap7 of release 1.2 is not signed off.** Its sign-off ended ``SIGNOFF OPEN``, and only ``SIGNOFF PASS`` signs a block off. The ``ir`` check failed on ``VDD`` (2.1564% against 2%) and is listed in ``signoff/pending`` as a ``tool:`` row, because sign-off's drop solver leaves out the M9 resistance between two node rows of every ``VDD`` strap. The project's own solver stands in for it (hsc_asap7, section Power).
- **The drop of hsc_asap7 at a chip's bumps** is 1.434% on ``VDD`` and 1.507% on ``VSS`` at one feed point a net per 50 um cell (own solver, release 1.2), within the 2% limit but over the block's half of it (design review, GR-1).
