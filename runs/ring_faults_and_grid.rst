Ring faults and the ASAP7 grid at a chip's bumps
================================================

Two faults of the ring interface and one drop figure that held only for a feed that a chip cannot give were mended in one new layout of both levels, release 1.2.

The two ring faults
-------------------

Both faults were shown first by two new bench runs, written from the interface note against the RTL at e2c1a07 (7da57d7).

- ``read_buffer`` puts a known entry in the read buffer, then sends each of 18 kinds of bad READ (header alone, 3 and 17 bytes, space 3, a nonzero reserved bit in each space, term ``TERMS`` or more). The bad READ must be taken, the next FETCH must return not taken, ``bad_frame`` must show, and a good READ and FETCH must work again.
- ``status_keep`` holds the sample-domain flags and counts of the status word to an exact account. Five rejects whose word a ring reset drops before it is fetched, a FETCH that a ring reset cuts, a sample reset before or while the READ waits, a second status READ before any FETCH, and saturation at 255 each must come back in the next fetched word, and a fetched word must not be reported twice. A sweep puts the ring reset at 76 offsets from the end of the READ frame to past its FETCH and requires the fetched counts to add up to the rejects offered.

On the RTL at e2c1a07 both failed at both clock ratios and the nine runs before passed (``signoff run --only bench``)::

    fail run/test=read_buffer,seed=5,ring_period_ns=10: BENCH FAIL FETCH after a READ of space 3: header returned 40,
      expected f0 (not taken); it carried e91e533f78a4d2e816dcf7a90eaebe, the data from before the bad READ
    fail run/test=status_keep,seed=6,ring_period_ns=10: BENCH FAIL five rejects, their word dropped unfetched by a ring
      reset: status rejected 0 rejected_count 0 sample_reset 0, expected 1 5 0

Cause and fix
~~~~~~~~~~~~~

- The read buffer was emptied only when a READ started its transfer, which needs a good frame. A bad READ is still taken, so the buffer kept the older data, and the next FETCH returned it as the answer. Every taken READ now empties the buffer at its end (``rtl/hsc_ring_node.sv``).
- A status READ clears the sample side's ``rejected``, ``rejected_count`` and ``sample_reset`` at the edge that serves it. The only copy of those values was then the ring side's read buffer, which a ring reset empties and which a ring reset during the handshake never fills. The sample side now keeps what its last status READ cleared and returns it in the next status word unless the ring side shows that the word was fetched (``rtl/hsc_ring_target.sv``). The proof is one tag bit. Each status word takes a tag unlike the one that its request carried, and the ring side takes a word's tag once a FETCH has carried its last byte out. Only a sample reset clears the ring side's tag, so it outlives a ring reset. The request and response each carry the bit, beside the qualified fields of the handshake, and the constraints and the sign-off configuration's crossings name it.

After the fix (38318ff) both runs pass at both clock ratios with seeds 1, 2, 3, 7 and 11 (a Verilator build of the bench). ``signoff run --only lock,design,bench,coverage,mutants`` passed on both levels at 875b252, with 15 of 15 bench items, coverage passed, and 100% of the mutants caught. Before the two new runs were added, the same run on the fixed RTL had kept one survivor, ``u_sample_reset_sync.logic_n`` stuck at 0 in the reset of ``u_ring_target.response_tag``, which the new runs catch.

The ASAP7 grid at a chip's bumps
--------------------------------

The specification's drop table gave "M9 between bumps 50 um apart" 0.5%, which holds only if a bump feeds every M9 strap. With bumps 50 um apart a net is fed on about one M9 strap in ten, and the rest are fed sideways over M8 and M9. Sign-off fed every M9 pin, so its 0.33% of release 1.1 could not show this.

The grid was studied on the placed block of e2c1a07 at sign-off's resistances (the kit's ``setRC.tcl``; M8 and M9 take M7's 0.401 ohm a square, as sign-off's own table does), with 7.62 mW spread over the cells by area. The phase of a 50 um array of feed points was swept in 5 um steps, and the worst phase of each net is the figure. The study first ran on OpenROAD's ``psm`` (``scripts/bump_feed.tcl``), the solver that sign-off uses, and was run again on the project's own solver once ``psm`` was found to leave out part of every M9 strap (section The drop solver's gap below). The own solver's figures decide.

.. list-table::
   :header-rows: 1

   * - Grid (M9 width; M8 width at pitch), um
     - ``psm``, VDD and VSS
     - own solver, VDD and VSS
   * - 0.4; 0.12 at 10.26 (release 1.1)
     - 4.67%, 4.77%
     - 5.11%, 5.23%
   * - 1.56; 0.12 at 10.26
     - 3.13%, 3.24%
     - 3.10%, 3.12%
   * - 0.4; 0.12 at 1.62
     - 2.88%, 2.92%
     - 2.94%, 3.01%
   * - 1.56; 0.12 at 1.62
     - 1.39%, 1.37%
     - 1.56%, 1.61%
   * - 1.56; 0.12 at 0.54 (release 1.2)
     - 1.51%, 1.09%
     - 0.94%, 0.96%

Every strap fed, each grid reads 0.06% on either solver. The M9 width is bound by the 1.0 um spacing of wide M9 at 2.565 um between the nets' centres, and M8 by the stacks' M8 pads on every rail, which leave 0.15 um between two rails. M8 straps centred on their own net's rails were refused by ``pdngen`` (PDN-0179). The widest grid was taken. With the power spread by area it meets the block's share of 1% on the own solver, but the workload's power gathers in the clock tree, and on the routed block at the workload the same grid reads 1.43% and 1.51% (section Release 1.2). No grid that keeps the M2 to M9 stacks and the M9 positions, and so the signal layers as they are, has more metal to give.

On the placed block, sign-off's ``drc`` and ``grid`` checks found the same rule classes with both grids, all among the classes of a stock ASAP7 block, and nothing on M9, V8 or V9. The denser M8 breaks two of those classes far more often. Each M8 strap passes 0.055 um from the stacks' 0.188 um pads, and neighbouring straps run 0.15 um apart over the whole core. The kit's deck over the whole die of the placed block:

.. list-table::
   :header-rows: 1

   * - Rule
     - release 1.1 grid
     - release 1.2 grid
   * - M8.S.6 (spacing beside a pad's edge)
     - 663
     - 12,090
   * - M8.S.8 (spacing over a long parallel run)
     - 1,326
     - 61, merged into polygons that cover the M8 field
   * - M8.W.2 (the stacks' M8 pads)
     - 12,600
     - 12,600

The sign-off configuration now feeds each net at one M9 point in each 50 um cell, at the phase that ``scripts/bump_feed.tcl`` found worst on the placed block, and ``scripts/ir_share.sh`` sweeps the phase again on the routed block at the workload's power.

Release 1.2
-----------

Both levels were built at 875b252 in a clean clone from an empty build folder, by ``make gds`` and ``make views`` for each level, the two side by side.

- ``hsc_sg13g2``: placement -0.151 ns, the tree -0.813 ns and global route -0.352 ns, the worst path through a chain of 35 rebuffer cells; the route stage -0.337 ns on that one endpoint. The ECO removed 77 chained rebuffer cells (setup +0.095 ns before, +0.039 ns after) and ended at +0.134 ns and hold +0.041 ns, so neither closing round ran. ``make signoff-level SIGNOFF_ARGS=--record`` ended ``SIGNOFF PASS``, 28 checks passed and 6 not applicable, with setup +0.134 ns, hold +0.045 ns, 54.8% utilization, 34.7 mW on the workload and 0.078% drop.
- ``hsc_asap7``: placement +119.6 ps, global route +49.0 ps. The ECO rerouted the whole block from its guides and ended at +84.5 ps setup and +5.8 ps hold, but kept one marker through its three repair rounds::

      violation type: Short
          srcs: net:_06786_ net:VDD
          bbox = (31.5000, 60.7330) - (31.5180, 60.7670) on Layer M3

  The M3 pad of the ``VDD`` stack at x 31.378 to 31.532 um sits over the output of ``_35407_`` (NOR2x1) and an input of ``_35408_`` (AO21x1), both on ``_06786_``. Each round routed only ``_06786_`` again, into the same short. The stack stands where it stood with release 1.1's grid. The markers stage (4dd16b7) now removes the wires of every signal net with a pin within a micron of a marker as well, and routes them again before the leakage recovery. On this build it removed the wires of 53 nets::

      markers: 1 left by the ECO
      markers: wires of 53 signal nets removed: _06786_ _01242_ net1761 _05199_ _01234_ _05280_ _01107_ _06452_ _01115_ _06453_

  Its router read 704, 193, 177 and 0 markers after iterations 0 to 3, at 10 to 18 minutes an iteration, and the stage ended with no marker after 3,550 s, at +84.6 ps setup and +5.3 ps hold in the flow's extraction (``markers_summary.txt``). The leakage recovery then swapped 8,530 LVT cells to RVT, with slow-corner leakage from 166.8 to 102.8 uW, and left +20.0 ps setup and +5.3 ps hold (``runs/excerpts/hsc_asap7_release_1_2_leakage.txt``). The GDS and views followed. Sign-off of ``hsc_asap7`` (``make signoff-level SIGNOFF_ARGS=--record``) failed only ``ir``, on ``VDD`` at the bump feed (next section). At 4af4c73, with that item listed as a ``tool:`` row and the ``VSS`` points moved to the worst phase, it ended ``SIGNOFF OPEN``, 26 checks passed and 7 not applicable (``excerpts/hsc_asap7_release_1_2_signoff_summary.txt``): setup +20.0 ps at SS, hold +5.3 ps at FF, shift +4.25 ns, port registers within 14.0 ps of the clock's mean, clock-pin slew 18.3 ps, power 7.648 mW on the workload, DRC clean apart from 25,280 markers in 15 rule classes that stock blocks break too (the kit's deck on 36 of the die's 99 windows), and LVS, routing and equivalence clean. The own checks (``scripts/signoff_checks.sh`` at 2602a8d) passed 43 of 45 items and failed the block's share of the drop on both nets (``excerpts/hsc_asap7_release_1_2_own_checks.txt``). ``signoff run --release`` on the same build passed 27 checks, ``record`` among them, and failed ``ir`` only, since it counts an open item as failed (``excerpts/hsc_asap7_release_1_2_bars_summary.txt``).

The drop solver's gap
---------------------

Sign-off's ``ir`` on the release 1.2 ``hsc_asap7`` failed on ``VDD`` at the bump feed and passed on ``VSS`` (1.246%)::

    FAIL  ir           1 of 2 items passed, 2246 s
            fail drop/VDD: 2.1564 % (at most 2), 15.1 mV at clkbuf_leaf_51_clk_regs (101.412, 11.07)

Its map of the cells' voltages steps across one row of the die. In the cells between x 60 and 65 um the drop is 11.8 mV at y 44.01 um and 2.5 mV at y 44.55 um, with the feed points at y 45.0 (``excerpts/hsc_asap7_release_1_2_ir_gap.txt``). The solver's resistor list (``ir/VDD.current.csv``) shows why. On every ``VDD`` strap the M9 resistors come up to the node row at y 44.145 from below and start again at the row at 44.55, and the one M9 resistor that spans that row runs from (6.318, 86.805) to (6.432, 44.145), 42.7 um long. The database holds each strap as one box from y 2.151 to 86.949 um. The cells below the row are therefore fed around it, through the stacks, the rails and the M8 straps. ``VSS`` has the same gap between its rows at 44.955 and 45.495. With the feed points 0.1 um lower, the feed square covers both rows and ``psm`` reads 1.100% instead of 2.156%, which also explains the 0.60% at a feed 0.1 um off that the grid study had found on the placed block.

The project's own solver stands in for sign-off's here. ``scripts/grid_dump.tcl`` writes the net's wires, its vias with their numbers of cuts, and every cell's supply pin. ``scripts/grid_drop.py`` makes each wire a line along its long side, with a node wherever a via, a pin or a feed point meets it, takes each M1 followpin and the M2 followpin over it as one line with both conductances, gives each via the cut resistance over its cuts, and solves the network with SciPy's sparse LU at sign-off's layer and cut resistances. ``scripts/ir_share.sh`` now sweeps the phases with it. On the routed block at the workload's 7.648 mW (``power/instances.tsv`` of sign-off):

.. list-table::
   :header-rows: 1

   * - Feed
     - ``psm``
     - own solver
   * - every M9 strap, VDD
     - 0.298%
     - 0.351%
   * - sign-off's points at y 45.0, VDD
     - 2.156%
     - 1.434%
   * - the same 0.1 um lower, VDD
     - 1.100%
     - 1.434%
   * - four points at y 20 and 70, VDD
     - 1.10%
     - 0.978%
   * - points at y 45.0, VSS
     - 1.18%
     - 1.507%

Where ``psm``'s network is whole, with every strap fed or with the feed across the gap, the own solver reads 18% to 30% more drop than ``psm``, and it reads the same drop on both sides of the row. On the placed block with every strap fed and 1.6 W/mm2 spread by area, it reads 0.70 mV on ``VDD``, against 0.46 mV in the core and 0.91 mV at its edge from the hand-worked rows of the specification's drop table. A probe on a scratch copy of ``grid_drop.py``, not committed, cut every ``VDD`` strap between y 44.2 and 44.5 um and joined the row below to the strap's top end by one resistor, as ``psm`` does. At sign-off's points it read 3.11%, 2.2 times the whole grid's 1.434%, where ``psm``'s 2.156% is 2.0 times its 1.100% across the gap. The own solver's worst phase is (10, 45) for both nets, 1.434% on ``VDD`` and 1.507% on ``VSS``, within the 2% limit and over the block's share of 1%. The ``VSS`` points of the sign-off configuration moved from y 40 to y 45 to match (4af4c73). With the planted fault ``power_x4`` the own check read 5.738% and 6.027% and failed both drop items on both nets.

Sign-off's ``drop/VDD`` item stays failed. ``signoff/pending`` lists it with a reason that starts with ``tool:``, and the own solver's figure stands in for it.

Not run
-------

- The M8 marker counts of the grid study come from the placed block. Sign-off's ``drc`` passed on the routed GDS, on 36 of the die's 99 windows, and the kit's deck was not run over the whole routed die.
- No third solver was run against the own solver. It was compared with ``psm`` only where ``psm``'s network is whole, and it models each wire as a line, so the spread of current across a strap's width near a feed point is left out.
