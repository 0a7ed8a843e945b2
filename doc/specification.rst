Braintree-HSC specification
===========================

Braintree-HSC corrects the amplitude and phase settling of a frequency synthesizer after each hop. Calibration models the settling of each band as a sum of complex damped exponentials, and the block multiplies every baseband sample by one plus that sum. One RTL is hardened as two flat, logic-only blocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Kit
     - Sample clock ``clk``
     - Ring and shift clock
     - Planned placed cells
   * - hsc_asap7
     - ASAP7
     - 1.000 ns at SS, 0.63 V, 100 C
     - 10 ns
     - about 33,000
   * - hsc_sg13g2
     - IHP SG13G2
     - 6.024 ns at slow, 1.08 V, 125 C
     - 40 ns
     - about 48,000

On ASAP7 the block serves a two-channel vector signal generator at 1 GS/s, one instance per channel. On IHP it serves a one-channel frequency-hopping transmitter at 166 MS/s. The top module is ``braintree_hsc``, with the parameter ``TERMS`` (terms per band, 2 to 4), which is 2. There are no macros or memories. The ports, the ring frames, the registers and the outcome of every pair of requests that meet are given in the interface note (Braintree-HSC interface). This document gives the function, the arithmetic and the implementation plan.

Data flow
---------

Samples enter on the west edge and leave on the east edge, one complex sample per clock. The correction for the sample transferred at clock edge ``t`` is ``c(t) = 1 + sum_k z_k(t)``, and the output is ``x * c(t)``, rounded and saturated.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Sample path
     - input register, delay to meet the correction, complex multiply, round, saturate, output register
   * - Sum tree
     - rounds each term to 18 bits, adds unity and the terms, saturates
   * - Generator bank
     - one four-clock recurrence per term, with its staging register and active step factor
   * - Parameter table
     - 4 bands x ``TERMS`` entries of 120 bits in flip-flops, plus one shadow entry per term, one slice per term
   * - Hop controller
     - sample index, three-entry descriptor buffer, lead and spacing checks, staging copy, reload
   * - Ring interface
     - frame decode and forwarding, entry assembly, four-phase handshake to the sample domain, status
   * - Pass-through
     - 128-bit bus and valid, two register stages, no reset

Arithmetic
----------

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Input and output samples ``x``, ``y``
     - 16-bit signed I and Q, full scale 2^15
   * - Correction ``c`` and each rounded term
     - 18-bit signed I and Q, unity 2^16
   * - Generator state ``z``
     - 26-bit signed I and Q, unity 2^24
   * - Step factor ``R``
     - 16-bit signed I and Q, unity 2^15, so the value lies in [-1, 1)
   * - Starting amplitudes ``A0`` to ``A3``
     - 11-bit signed I and Q, unity 2^11, so each lies in [-0.5, 0.5)

Two operations fix every narrowing. ``rnd(v, s)`` divides the integer ``v`` by 2^s and rounds to nearest with ties away from zero: ``floor((v + 2^(s-1)) / 2^s)`` for ``v >= 0`` and ``-floor((-v + 2^(s-1)) / 2^s)`` for ``v < 0``. ``sat(v, w)`` clamps ``v`` to [-2^(w-1), 2^(w-1) - 1].

Generator recurrence
~~~~~~~~~~~~~~~~~~~~

For a state ``z = (zi, zq)`` and a step factor ``R = (ri, rq)``::

    step(z).i = sat(rnd(zi*ri - zq*rq, 15), 26)
    step(z).q = sat(rnd(zi*rq + zq*ri, 15), 26)

A hop whose start sample is transferred at edge ``t0`` loads the term with the band's entry::

    z(t0 + j) = (A_j.i * 2^13, A_j.q * 2^13)        for j = 0, 1, 2, 3
    z(t)      = step(z(t - 4)) with the band's R     for t >= t0 + 4, until the next hop

``t`` counts every rising edge of ``clk``, whether or not a sample is transferred. Before the first hop after a sample reset every term is zero.

Correction and output
~~~~~~~~~~~~~~~~~~~~~

::

    term_k.i = sat(rnd(z_k.i, 8), 18)          term_k.q likewise
    c.i      = sat(2^16 + sum_k term_k.i, 18)
    c.q      = sat(sum_k term_k.q, 18)
    y.i      = sat(rnd(x.i*c.i - x.q*c.q, 16), 16)
    y.q      = sat(rnd(x.i*c.q + x.q*c.i, 16), 16)

With every term zero, ``y = x`` exactly. The reference model (``model/``) is bit-exact to these equations.

Why the state is wide
~~~~~~~~~~~~~~~~~~~~~

A settling term with a time constant of 2 us at 1 GS/s has ``R = 0.998`` per four samples (exp(-4/2000)), about 32,703/32,768. With an 18-bit state, rounding to nearest stops the decay where one step changes the state by less than half an LSB: 252 LSB, a residue of 0.4% (-48 dBc) for the whole dwell. The 8 guard bits of the 26-bit state move that dead zone to 252 LSB of the state, which is below one LSB of the 18-bit term. The testbench checks that a term starting at 0.25 with a time constant of 2 us or 10 us decays below 8 LSB of the term.

Hop timing
----------

Descriptors, the sample index, the lead and spacing rules, the staging copy at ``n0 - 16`` and the reload at ``n0`` are defined in the interface note. The three-entry buffer lets ``hop_ready`` stay registered and high while one hop is pending, so the sequencer can offer the next hop as early as it likes.

The table read fans out to every term, so it is taken well ahead of the start: at ``n0 - 16`` each term copies its entry of the new band into its staging register. At the start only a one-bit strobe is broadcast. Each term multiplies by an active step factor of its own, which takes the staged ``R`` at the reload, so the old band keeps its factor until its last sample.

The terms advance on every clock after their hop starts. The synthesizer settles in real time and the DAC path cannot stall, so a gap in the input stream is elapsed time at the output. Advancing the terms only on transferred samples would leave them too large after a gap (with ``R = 0.998`` per four samples, 28% too large after a gap of 500 clocks).

Parameter table and ring
------------------------

The table lives in the sample domain, one slice per term beside its generator. Each slice holds the four band entries of its term and one shadow entry. A WRITE fills a shadow entry, and a COMMIT copies every term's shadow entry into one band at a single ``clk`` edge. A hop therefore always uses a complete set of a band's terms, either the old set or the new one, even while software rewrites the band.

The ring side assembles a whole frame, then hands the request (command, address and 120 bits of data) to the sample domain by a four-phase level handshake. The request and the acknowledge each pass a two-flip-flop synchronizer. The ring side holds the command, address and data from the rise of the request until the acknowledge has returned, and the sample side samples them only on the rising edge of its synchronized request, so they are stable for at least two ``clk`` periods before use. The sample side holds read data the same way until the ring side has seen the acknowledge. Each side is cleared by its own reset alone, and the held address and data are not reset. The request also carries a tag bit, the tag of the last status word that a FETCH carried out of the node, and a status READ returns the tag of the word served, unlike the tag that came with it. Only a sample reset clears the ring side's tag, so it survives a ring reset, and the sample side returns the flags and counts that its last status word cleared unless the tags show that the word was fetched (interface note, Status word).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (hsc_asap7, hsc_sg13g2)
     - Uncertainty, hold and setup
   * - sample clock
     - ``clk``
     - 1.000 ns, 6.024 ns
     - 10 and 30 ps, 50 and 180 ps
   * - ring clock
     - ``ring_clk``
     - 10 ns, 40 ns
     - as above

The clocks are asynchronous. The only crossings are the ring handshake (request, acknowledge and the data that they qualify), the ring side's view of the sample reset, and the sample side's copy of the ring reset. Each crossing into a synchronizer is bounded to one period of the receiving clock in the constraints, and the qualified data to two.

Resets
------

Each reset pin feeds a synchronizer of two flip-flops in each domain that uses it: ``rst_n`` in the ``clk`` domain (sample reset) and in the ``ring_clk`` domain (the ring side's view of it), ``ring_rst_n`` in the ``ring_clk`` domain (ring reset) and in the ``clk`` domain (table and shadow clear). One more flip-flop after each synchronizer drives the logic, so the ready outputs, driven straight from the synchronizer, fall one clock before the logic enters reset. With ``test_mode`` at 1 the synchronizers are bypassed.

Minimum length. The ring side must see a sample reset to return frames as not taken, and the sample side must see a ring reset long enough to clear the table. A level that lasts ``n`` periods of the receiving clock is sampled at least ``n - 1`` times, and a two-flip-flop synchronizer needs two samples of the new level, plus one for a level that changes near an edge. Three samples are needed, so four ``ring_clk`` periods are the least that the ring side always sees, with no margin. Both resets must therefore be held low for at least four ``ring_clk`` periods (40 ns on hsc_asap7, 160 ns on hsc_sg13g2), which is 40 and 26 ``clk`` periods, far more than the four that the sample side needs. Every pipeline and handshake is cleared by a single edge of its synchronized reset.

Every clock gate in front of registers that a reset must clear has that reset in its enable, so those registers see clock edges during reset.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` and ``ring_clk`` at their periods
   * - ``shift``
     - 1
     - 1
     - both at the shift period, 10 ns (hsc_asap7) and 40 ns (hsc_sg13g2)

``scan_en`` drives the test enable of every clock gate, so shift opens them all. Test mode bypasses the reset synchronizers. The constraints that the flow repairs with leave both pins free, so that shift paths between gated groups get hold repair (OpenSTA passes no edge through a gate whose test enable is held at 1). Only the sign-off mode files hold the pins by case analysis.

Every flip-flop is scanned, in eight chains: seven in the ``clk`` domain and one in the ``ring_clk`` domain, so no chain crosses a clock and no lockup latch is needed. Chains are stitched by location after placement and never end on a synchronizer's first stage.

Latency
-------

The latency from a transferred input to its output is six clocks, within the limit of eight. The sample is registered at the transfer edge ``k``. Its reload strobe, if it is a start sample, comes from that register and a registered index match, so the reloaded state leaves the loop at edge ``k + 1``. The sum tree rounds the terms at ``k + 2`` and registers ``c`` at ``k + 3``. The sample waits in three delay registers and meets its correction there. The complex multiplier reduces its partial products to carry-save form at ``k + 4`` and adds and rounds at ``k + 5``, and the output register saturates at ``k + 6``.

Floorplan
---------

The outline is a rectangle 1.2 times as wide as it is high, at 58% final cell utilization, and is fixed at RTL freeze from the routed cell area. The sizing area below is the cell area that the core is drawn for at 58%. On hsc_asap7 it is the first placement's estimate (4,580 um2 of placed cells at ``TERMS = 2``, taps included, plus about 10% for the tree and hold repair), which the routed block undershoots. On hsc_sg13g2 it is the routed cell area of the second routed run (718,392 um2, which filled 58.7% of a core sized for 710,000 um2) plus 2.3% for repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Sizing area
     - Core
     - Die
   * - hsc_asap7
     - 5,000 um2
     - 101.736 x 84.780 um
     - 106.056 x 89.100 um
   * - hsc_sg13g2
     - 735,000 um2
     - 1,233.12 x 1,028.16 um
     - 1,253.28 x 1,050.84 um

The pass-through bands are fences of seven rows (ASAP7) and eight rows (IHP) across the middle half of the die's width, sized for their 130 cells at 50% fill.

- The sample path runs along the horizontal centre line, input registers at the west edge, the sum tree left of centre, the correction multiplier right of centre and the output registers at the east edge.
- Generators sit above and below the sample path, each with its table slice on its outer side, so the table read is local.
- The hop controller and ring interface sit in the north band, under their pins.
- Pass-through stage 1 is placed just inside the north edge and stage 2 just inside the south edge, in the x range of ``pt_in`` and ``pt_out``. The route between them crosses the sample path in a whole period on vertical layers (ASAP7 M5 and M7, IHP Metal4).

Pins by edge: west ``clk``, ``rst_n`` and the input stream; east the output stream; north the descriptor port, ``ring_clk``, ``ring_rst_n``, the ring and the pass-through input; south the pass-through output and the scan ports.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Rails
     - Straps and block pins
     - Signal layers
     - Static drop limit
   * - hsc_asap7
     - M1 and M2 followpins
     - M8 and M9, pins on M9
     - M1 to M7
     - 2% per rail
   * - hsc_sg13g2
     - Metal1 followpins
     - Metal5 and TopMetal1, pins on TopMetal1
     - Metal1 to Metal5
     - 3% per rail

TopMetal2 belongs to the chip, and the IHP block draws nothing on it.

The straps are sized from the drop budget. A chip's bumps stand 50 um apart, so each net is fed at about one point in each 50 um cell, which lands on one M9 strap of the net in ten. The other straps are fed sideways over M8 and M9. The block takes half of the 2% limit, and the chip's own grid the other half. On ASAP7 the chip's budget of 1.6 W/mm2 at 0.7 V is 2.29 uA per um2. A rail serves two rows of 0.27 um, so it carries 1.24 uA per um, and the M1 and M2 followpins in parallel have 27.9 ohm per um. Each net has M9 straps 1.56 um wide at a 5.13 um pitch (``VDD`` and ``VSS`` 2.565 um apart), the widest that the 1.0 um spacing of wide M9 allows. M8 straps 0.12 um wide fill every gap between two rails, the nets alternating (0.54 um pitch), since the stacks' M8 pads on every rail leave no room for wider ones. These give the following drops:

.. list-table::
   :header-rows: 1

   * - Part
     - Drop (mV)
     - Share of 0.7 V
   * - rail between straps, 1.6 W/mm2
     - 0.11
     - 0.02%
   * - rail overhang at the core edge, 5.13 um at most, 1.6 W/mm2
     - 0.45
     - 0.07%
   * - via stack from M2 to M9 at each crossing, two cuts a layer, 1.6 W/mm2
     - 0.35
     - 0.05%
   * - the whole grid, fed at one M9 point a net in each 50 um cell at the worst phase, on the workload
     - 10.5
     - 1.51%

The first three rows are worked by hand. The last row is the worst net (``VSS``; ``VDD`` 1.43%) on the routed block of release 1.2 at the workload's 7.65 mW, solved by the project's own network of the grid's shapes (``scripts/grid_drop.py``), since sign-off's solver leaves out the M9 resistance across one node row of every strap (runs, Ring faults and the ASAP7 grid at a chip's bumps). It is within the 2% limit but over the block's share of 1%, so the block leaves the chip less than half of the limit. No grid that keeps the M2 to M9 stacks, and with them the signal layers, meets the share, and the miss is listed as pending. The M8 straps stand 0.055 um from the stacks' M8 pads and 0.15 um from each other, which breaks the kit's M8.S.6 and M8.S.8 along the whole field, classes that stock ASAP7 blocks break as well. The grid of release 1.1 (M9 0.4 um, M8 0.12 um at a 10.26 um pitch) dropped 5.1% at the same feed on the placed block with the power spread by area. The via stacks from M2 to M9 are held to two cut columns, so that their pads on M3 to M7 are 0.14 um wide. At the full width of the first plan's 0.8 um straps each stack laid a 0.7 um pad on M3 every 0.54 um, which closed 14% of the M3 tracks in columns and left the router with shorts there (runs, Routing hsc_asap7). Narrow stacks have more resistance, so the M9 straps stand at half the first plan's pitch to feed the rails from twice as many stacks. On IHP, TopMetal1 and Metal5 straps are 2.2 um wide at a 37.8 um pitch, over Metal1 followpins 0.44 um wide. A rail at the placed block's activity (0.24 W/mm2 at 1.2 V) carries about 1.5 uA per um over 3.1 ohm per um and drops 0.8 mV between straps. The drop analysis of the placed block reads 2.3% at its worst point, under the 3% limit.


Clock tree
----------

``clk`` enters at the middle of the west edge. A trunk runs to the block centre before the tree branches to the four quadrants. The port registers sit on all four edges and must arrive within the sign-off window around the mean, so the tree is balanced to them first. Clock gates are instances of a wrapper that synthesis maps to ICGx1 (ASAP7) or sg13g2_slgcp_1 (IHP). They gate each table entry's write, each shadow entry, each staging register, each generator loop and each pass-through data stage. ``ring_clk`` has a small tree of its own in the north band.

Timing budget
-------------

At SS a stage on ASAP7 has about 800 ps of logic after clock-to-output, setup, 30 ps of uncertainty, 5% derate and the scan mux. On IHP at slow it has about 4.7 ns. Gate delays at IHP slow are 5.4 to 6 times those at ASAP7 SS in LVT, so a stage that closes on ASAP7 closes on IHP with room. RVT is 1.24 to 1.37 times slower than LVT at SS, and most cells are in the multipliers, so the 35% RVT floor must come largely from multiplier stages. Both multipliers are therefore cut so that a stage holds about 600 ps of LVT logic.

The generator loop spans four clocks: the partial products and their reduction, the final additions of the two products of each component, rounding, and saturation with the reload select.

Threshold voltages and leakage
------------------------------

On hsc_asap7, synthesis maps the logic to RVT and LVT cells and the flip-flops to RVT, the clock tree is built from LVT buffers (``BUFx12_ASAP7_75t_L``), and the timing repairs may also use SLVT. The requirements bound the mix after leakage recovery: SLVT at most 25% of the cells and RVT at least 35%. These bounds stand for the block's leakage budget, so the flow recovers leakage after the ECO whatever the mix. The leakage stage swaps a cell to a slower Vt of the same footprint (SLVT to LVT or RVT, LVT to RVT) wherever the slow and fast corners keep 20 ps of setup slack and the ECO's own hold slack, then times the ``func`` and ``shift`` constraints at both corners and undoes any swap that leaves a negative slack. It changes no placement and no wire.

A swap keeps the layout only if the two cells share their footprint. The stage compares every pair of Vt variants of the library in the database built from the kit's LEF files (636 pairs of 212 cells): width, height, site, pin names, directions and uses, every pin rectangle on every layer, and the obstructions. Each variant draws its Vt implant as obstructions on its own layers (RVTN and RVTP, LVTN and LVTP, SLVTN and SLVTP), which are compared by shape. No pair differs, and the stage stops if one does. The extraction after recovery equals the ECO's apart from the cell names on the pins.

In release 1.1 (40a40f4) the stage swapped 8,246 LVT cells to RVT on hsc_asap7. Leakage fell from 161.9 to 99.9 uW at the slow corner (SS, 100 C) and from 15.67 to 8.92 uW at the typical corner. The mix went from 65.4% RVT, 34.3% LVT and 0.3% SLVT of the cells to 89.0%, 10.6% and 0.3% (89.2%, 10.7% and 0.1% of the area). In the generator loops (their registers and the logic in their fan-in cones) RVT rose from 55.6% to 85.9%, and in the correction multiplier from 72.8% to 95.6%, with no SLVT in either. After every swap back the stage times the block in full, since the timer's incremental update read false misses after a batch had gone back, and release 1.0's stage had stopped on such a reading at 4,386 swaps and 128.4 uW (runs, Routing hsc_asap7, section The leakage stage's stale timing).

IHP SG13G2 has one threshold voltage, so the stage swaps nothing there.

Size
----

``TERMS`` is a parameter of the top with its default in the RTL. It was set once, after the first synthesis of both levels, to the value whose larger relative miss against the planned placed cells (45,000 on ASAP7 and 30,000 on IHP) is smallest. That value is 2 (runs, First synthesis and the choice of TERMS). It still misses both estimates, so the planned sizes above are the first placement's counts: 32,467 cells on hsc_asap7 (33,727 instances with 1,260 taps) and 47,759 on hsc_sg13g2. The design was neither padded nor cut to meet the old figures.

RTL freeze
----------

The RTL was frozen at commit 035ebc9, with ``TERMS = 2``. Later RTL changes need a reason from a report, a review or a failing test. One change followed, at commit 38318ff, for two ring faults that the bench runs ``read_buffer`` and ``status_keep`` show: the read buffer after a bad READ, and the sample-domain flags and counts of a status word that is never fetched. The outlines in the floorplan follow from the routed cell areas at 58% and 1.2:1, and are fixed.

.. list-table::
   :header-rows: 1

   * - Level
     - Routed cell area
     - Core area
     - Utilization
     - Run
   * - hsc_asap7
     - 4,816 um2
     - 8,625 um2
     - 55.8%
     - release 1.0 at 70e2e67 and release 1.1 at 40a40f4, equal up to the leakage stage, which changes no cell's size (runs, Routing hsc_asap7, section Release 1.0)
   * - hsc_sg13g2
     - 694,986 um2
     - 1,267,845 um2
     - 54.8%
     - release 1.0 at 70e2e67 and release 1.1 at 40a40f4, the same layout (runs, Closure of hsc_sg13g2, section Seventh run)

The fixed IHP outline was sized from the second routed run (718,392 um2 in the core of 1,223,223 um2 then used). On that outline the third run filled 60.7%. Tie cells shared by up to eight loads and clock branches of ``sg13g2_buf_8`` brought the fourth run to 57.6% without changing the outline (runs, Closure of hsc_sg13g2, section Fourth run: area and margin at global route), and the fifth to 57.7%. The sixth run spread the cells at a global placement density of 0.56, which met setup, and filled 59.1%. Releases 1.0 and 1.1 fill 54.8%: synthesis takes ABC's buffers out, and timing-driven placement no longer keeps its repairs, which had added 10,184 buffers (91,800 um2) to the sixth run.

The ASAP7 outline was drawn for a first estimate that the routed block undershoots. Its 4,816 um2 of cells would fill a core of 8,303 um2 at 58%, so the fixed core of 8,625 um2 is 322 um2 (3.9%) larger than the cells need, and the block takes that much more of the chip than a 58% outline would. The free rows carry fill and decap. The outline stays as fixed at RTL freeze.
