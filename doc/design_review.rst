Design review
=============

The plan was reviewed twice against the requirements before design work, and once more when the ASAP7 grid and the pass-through placement changed after the first route, by working concrete cases through it. Each row below is a case that broke the plan as it then stood, with the fix that the specification now carries and the test or run that covers it. Bench runs are named as in the testbench (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A real term with a 2 us time constant at 1 GS/s (R = 32703/32768 per four samples) starting at 0.25 stops decaying at 252 LSB with an 18-bit state, leaving a 0.4% residue for the whole dwell.
     - high
     - 26-bit states with unity at 2^24, rounded to the 18-bit term only at the sum tree.
     - model tests of the 2 us and 10 us decays (and of the 18-bit state sticking); bench run ``decay``
   * - DR-2
     - A descriptor sent in the clock after another one transfers because the registered ``hop_ready`` cannot fall in time, and is lost with a single pending slot.
     - high
     - A descriptor buffer (now three entries, see SR-4) with a registered ready, and a spacing check that rejects and counts a start less than 32 samples after the one before.
     - bench run ``hops`` (consecutive descriptors, spacing 31 and 32)
   * - DR-3
     - With the sample reset held and no input, the generator loops' clock gates stay shut, so the loop registers keep their state and the first sample after reset is corrected by a stale term. Table slices likewise miss a ring reset.
     - high
     - Every clock gate in front of registers that a reset clears has that reset in its enable.
     - bench run ``resets`` (reset held mid-dwell with no input, then unity correction and a table that reads zero after a ring reset)
   * - DR-4
     - A toggle handshake loses its parity when one side alone is reset, which drops a table write or invents two.
     - high
     - A four-phase level handshake, each side cleared by its own reset alone, held data not reset, idempotent transfers, frames returned as not taken while the sample domain is in reset, and a minimum reset length of four ring clock periods.
     - bench run ``resets`` (each reset alone and both, at the minimum length, in every cycle of a write transfer)
   * - DR-5
     - A sample reset clears the pass-through valid bits and drops beats of an unrelated capture stream that cannot be refused.
     - medium
     - The pass-through has no reset.
     - bench run ``passthrough`` (every beat in order through a sample reset)
   * - DR-6
     - An asynchronously forced ready output changes just before the neighbour's sampling edge.
     - medium
     - Both reset edges are synchronized; ready falls at the first edge of the synchronized reset and the logic enters reset one clock later.
     - bench run ``resets`` (ready changes only at clock edges; no transfer accepted while in reset)
   * - DR-7
     - In shift mode at the fast corner, hold between flip-flops of two gated groups is never repaired, because the flow's constraints hold the test enables at 1 and OpenSTA then passes no edge through the gates.
     - medium
     - The constraints that the flow repairs with leave ``scan_en`` and ``test_mode`` free; only the sign-off mode files hold them.
     - sign-off timing in mode ``shift`` at the fast corner

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - In sign-off mode ``shift``, holding ``scan_en`` at 1 by case analysis also holds every clock gate's test enable, so about 3,000 of 4,300 flip-flops have no clock and their shift paths are never timed on the final parasitics.
     - high
     - Every flip-flop behind a gate must have a clock and a timed scan-input check in mode ``shift``, at every corner. The sign-off timer passes the clock through a gate whose test enable is held, and its ``constrained`` check fails any register without a clock, so the shift mode file holds ``scan_en`` at the port as before. The flow's constraints leave the pin free, so shift hold between gated groups is repaired.
     - sign-off ``constrained`` and ``slack`` in mode ``shift`` at all three corners: passed on the routed hsc_sg13g2 (runs, First full sign-off of hsc_sg13g2); hsc_asap7 not yet routed
   * - SR-2
     - The terms advanced only on transferred samples, but the synthesizer settles in real time and the DAC path cannot stall. After a 500-clock gap with R = 0.998 per four samples, the applied term was 28% too large.
     - high
     - Once a hop starts, its terms advance on every clock, and each sample takes the terms of the clock that transferred it. The sample index still counts transferred samples to find the start.
     - model and bench run ``bubbles``
   * - SR-3
     - A ring reset that ends in mid-frame makes the node take a payload byte as a header and write garbage into its table, and leaves the next node misaligned.
     - high
     - A frame is an unbroken run of valid bytes. After a reset a node ignores bytes until valid has been low, and a frame of the wrong length or with a bad address is discarded and flagged.
     - bench run ``ring`` (reset ending mid-frame, short and long frames)
   * - SR-4
     - With two descriptor entries the registered ready must fall while one hop is held, so a legal next hop offered early is accepted only after the first starts, by which time its lead is under 32 and it is rejected.
     - high
     - Three entries, with ready high while at most one descriptor is held, and the spacing checked against the last accepted descriptor.
     - bench run ``hops`` (three and four descriptors in a row with one held)
   * - SR-5
     - A hop that reaches its staging copy while software is rewriting the band's terms one entry at a time loads a mixture of old and new terms.
     - high
     - WRITE fills a shadow entry per term, and COMMIT copies all of them into the band in one sample clock. A staging copy at the same edge gets the old set.
     - bench run ``ring`` (hop during a rewrite of its band)

Grid and pass-through review
----------------------------

The ASAP7 grid changed after the first detailed route (narrow via stacks, M9 straps 0.4 um at 5.13 um), and the pass-through stages were fenced into bands at the north and south edges. Both changes were reviewed against the requirements and the specification alone. The band sizing, the pin pitch, the stage-to-stage route (9 ps on ASAP7 M5, 41 ps on IHP Metal4), the port budgets, the clock-gate enables and the rail, overhang and stack rows of the drop table held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR-1
     - The drop table's row for M9 between bumps assumes a bump on every M9 strap. With one bump every 51.3 um in each direction, most straps are fed sideways through the 0.12 um M8 straps, and a mesh model drops 10 to 42 mV (1.5 to 6%) by bump size.
     - high
     - Closed as a miss. M9 is widened to 1.56 um and M8 fills every gap between rails, the widest that the stacks' M8 pads allow (specification, Power grid). Fed at one M9 point a net in each 50 um cell at the worst phase, the routed block of release 1.2 drops 1.51% at the workload's power (5.1% with the old grid on the placed block), within the 2% limit but over its share of 1%. Sign-off feeds the block at those points, and the miss is listed as pending. Sign-off's solver leaves out part of every M9 strap at this feed, so the project's own solver gives the figure.
     - ``scripts/ir_share.sh`` (own solver), and sign-off ``ir`` at the 50 um feed points
   * - GR-2
     - The flow's drop estimate (6.2%) is far above the table's block rows (0.12% at 1.6 W/mm2), more than the tool's default activity explains.
     - high
     - The estimate runs at the tool's default activity and at the slow corner, and its hot spots follow the local power density. On IHP the same estimate read 2.3% where sign-off, on the workload, read 0.14%. Sign-off's figure on the workload decides: 0.33% at 7.7 mW on the routed block.
     - sign-off ``ir`` on hsc_asap7 (runs, Routing hsc_asap7)
   * - GR-3
     - The grid table gives the block the whole 2% per rail, although the drops of the block and the chip add.
     - medium
     - The 2% is the specification's limit for the block at its pins. The block's own rows come to about 0.2% of it, and the rest is the chip's.
     - sign-off ``ir``
   * - GR-4
     - Stack pads of 0.14 um are not among the widths of the kit's width tables on M3, M5 and M7, and single cuts in wide pads meet the deck's via-enclosure rules.
     - medium
     - The full-width stacks of the first grid had the same class, as do the stacks of the platform's own grid. The router's check and the kit's DRC in sign-off decide.
     - sign-off ``routing`` and ``drc`` on hsc_asap7
   * - GR-5
     - Halving the strap pitch doubles the stack columns. M3 loses 8.4% of its tracks, M5 11.2% and M7 10%, and on M4 and M6 every rail's pad cuts two tracks at each column.
     - low
     - Accepted. Global route with this grid has no overflow and uses 33% of M3, 19% of M4 and 16% of M5.
     - global route and detailed route of hsc_asap7 (runs, Routing hsc_asap7)
