Design review
=============

The plan was reviewed against the requirements before the RTL was written, by readers who had no part in
it. Each row gives a failing case that they showed, its severity, the fix taken into the specification,
and the test or run that covers it. The bench runs are named as in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ``out_ready`` only entering a port register, egress learns of a transfer a cycle late and
       either repeats or drops a subcarrier, or sends one every two cycles; eight beams then need
       160,192 of 137,500 cycles.
     - high
     - ``out_ready`` drives the egress output register's load enable and the FIFO read directly, the
       one exception to the port-register rule.
     - bench ``backpressure`` (toggling and random ``out_ready``, no loss or repeat); figure
       ``slot_cycles`` of ``workload``; the ``out_ready`` paths in placed timing
   * - R2
     - The kit's model of ``fakeram_256x128`` ORs each write into the old word, so a second beam
       through the pilot store reads the OR of both beams.
     - high
     - The project's own macro model overwrites and returns an unknown word after a cycle with the
       enable low; it is named as the macro's model for every simulation.
     - ``workload``: eight beams with different data through the same addresses, on RTL and netlists
   * - R3
     - 30 of the 39 xp33 and xp67 masters that the kit update bans have no legal twin of the same
       footprint, so a freeze that uses them cannot reach zero banned instances within the ECO's 5%.
     - high
     - The frozen dont-use list keeps out every master that the update bans (all 39, and the SLVT
       AND-OR and OR-AND gates of five or more inputs), and hold is repaired with plain buffers.
     - the banned-cell count on the frozen netlist and on the ECO database
   * - R4
     - Configuration hand-off: a write after a commit waits for a beam start that never comes; a core
       reset clears a pending commit; a core reset copies a half-written working set.
     - high
     - Working, committed, pending and active sets; writes acknowledged at once; a commit offers the
       committed set by a four-phase handshake; after a reset of either side the committed set is offered
       again; ``reg_ack`` never waits on ``clk_core``.
     - bench ``config``: commit with no traffic, commit during a beam, core reset alone with no later
       commit, core reset with a half-written working set
   * - R5
     - Subcarrier 791 (comb offset 0) and subcarrier 0 (offset 1) have a neighbour outside the pilots,
       which maps to a spare grid word.
     - high
     - The neighbour index is clamped to pilots 0 and 395, so the edge subcarrier takes the edge anchor
       alone.
     - bench ``shapes``: subcarriers 0, 1, 790 and 791 for both comb offsets
   * - R6
     - After one cycle of ``out_ready`` low the FIFO keeps one entry for the rest of the beam, so every
       later beat leaves after 18 cycles.
     - medium
     - Admission counts the subcarriers in the FIFO and in flight, so every beat leaves after exactly 17
       cycles unless ``out_ready`` falls during its own flight.
     - bench ``backpressure``: single-cycle and long stalls, the latency rule on every beat; figure
       ``eq_latency_cycles``
   * - R7
     - At three lanes a beat's products straddle cycles and its last subcarrier leaves after 18 cycles;
       two lanes need 160,192 cycles a slot.
     - medium
     - ``LANES`` is 4, one lane per port.
     - synthesis cell count in the run table; ``eq_latency_cycles`` and ``slot_cycles``
   * - R8
     - The residual needs 16 squared magnitudes a pilot; in the four shared multipliers the fit would
       take 3,960 cycles before fill.
     - medium
     - Four dedicated squarers take the pilot power in the derotation pass, and the residual is that
       power less N times the anchor power, which the grid build computes.
     - figure ``fit_latency_cycles`` at N = 4 and the smallest group size; the grid words compared bit
       for bit with the model
   * - S1
     - A commit deferred behind a copy in progress loads the working registers as they stand later, so
       a half-written next set mixes into the committed one.
     - high
     - A commit during an offer is refused and reported in STATUS[1]; there is no deferred load.
     - bench ``config``: a refused commit, a write during the offer, and the repeated commit
   * - S2
     - After a core reset in mid-beam the slot buffer continues its stream, and the counters take beat
       1,001 for pilot 0, so every later beam is shifted.
     - high
     - A start-of-beam flag, ``in_sob``; after a core reset ingress discards beats until it.
     - bench ``resets``: a core reset in mid-beam with the stream continuing; bench ``sideband``
   * - S3
     - Holding ingress until the FIFO is empty after any stall costs a pipeline drain (about 17 cycles)
       per stalled cycle; with ``out_ready`` low one cycle in eight a slot needs about 160,000 cycles.
     - high
     - The admission rule of R6 pauses one cycle per subcarrier that the stall left in the FIFO.
     - bench ``backpressure``: data phase within its data cycles plus the stall cycles and a small
       constant
   * - S4
     - The tracker output budget counted from the mean clock arrival leaves out the insertion delay,
       which the requirement counts in: from the ``clk_core`` pin only about 42 ps remain at SS.
     - high
     - ``clk_core`` enters on the north edge beside the tracker pins, the registers of the tracker
       outputs hang on a branch at the clock port, and both SDCs refer the tracker outputs to the
       clock pin.
     - the sign-off timing and SDC check of run signoff-7, in which the specification's limits count
       the tracker outputs from the clock pin and the tracker inputs from the mean arrival
   * - S5
     - With one DMRS symbol the residual is always zero and there is no phase to fit.
     - medium
     - A one-symbol beam takes the tracker prior as its slope and the noise_one register as its noise;
       every other beam's noise is at least noise_min.
     - bench ``shapes``: N = 1 beams

Release 1.1 plan review
-----------------------

The plan for release 1.1 (area recovery with the function unchanged) was reviewed against the
requirements, the plan and the release 1.0 specification by a reader who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - One folded CORDIC shared by vectoring and rotation must finish seven 15-step operations a group
       in 42 cycles. At two micro-rotations a cycle a group takes 56 to 63 cycles, and the fit at N = 4,
       g = 1 takes about 3,838 cycles, over the 3,600 bound.
     - high
     - Two iterating CORDICs, one for vectoring and one for rotation, at two micro-rotations a cycle
       (eight cycles an operation). Unwrap and line fit count as latency, and the phase pass runs
       ahead of the derotation pass.
     - figure ``fit_latency_cycles`` at most 3,600 over the locked runs (the N = 4, g = 1 beams of the
       ``shapes_a`` and ``shapes_b`` runs); the specification's fit schedule tables for N = 4 at g = 1 and g = 2
   * - A2
     - One hand-off SDC with the reference arrivals written as numbers is read at SS and FF, which
       differ by about 100 ps: with SS numbers the tracker inputs' hold at FF is about 100 ps
       optimistic, with FF numbers their setup at SS is 118 ps optimistic.
     - medium
     - One hand-off SDC for each mode and corner, with that corner's arrivals, and the views check
       reads each with the timing view of the same corner.
     - ``make views-check`` at SS and FF in both modes; ``make views-check-corner-bad`` pairs each
       corner's SDC with the other corner's view and must fail (117.8 ps and 98.5 ps of difference
       on the layout of run signoff-10)
   * - A3
     - Asking for release 1.0's spare slot cycles would fail a fit that is slower but well inside its
       bound, since the workload keeps only 149 cycles above that figure.
     - medium
     - The workload's eight beams stay within 137,500 cycles and grow by at most eight times the
       cycles that the fit adds to a beam.
     - figure ``slot_cycles`` of ``workload`` against release 1.0's 99,351, with the fit's figure
       beside it, in the release 1.1 run record
   * - A4
     - The smallest outline that keeps the SRAM row was computed with a 1.45:1 core, while the
       floorplan makes the die 1.45:1 with 4.32 um margins, so the stated cell area was 5% high.
     - low
     - The smallest outline for the present row is a die of about 244.6 x 168.7 um (a core of about
       37,800 um^2 and 5,600 um^2 of cells at 52%).
     - ``make check-floorplan``, whose row_ends item prints the core width and the room at both ends
       of the row (``make check-floorplan-bad`` moves the row to the west edge)
   * - A5
     - The plan counted three configuration copies where the design has four (working, committed,
       pending and active). Removing the pending set would keep STATUS[0] busy until a beam boundary.
     - low
     - The four copies stay.
     - bench ``config`` and ``resets``

Release 1.1 design review
-------------------------

The changed specification of release 1.1 was reviewed against the requirements by a reader who had no
part in the change. The reader worked the fit's schedule at every N and both group sizes, the
equalizer's phasor prefetch, the exactness of each three-multiplier form and the resets of the new
state through the specification, and checked them in simulation on the merged RTL; every locked run
passed. The faults below were in the specification's text.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The specification gave one rule for starting a phase pass, which at N = 2 never holds a pass
       back: at g = 1 the passes would start at cycles 0, 6 and 12, and group 2's pass would restart
       the accumulator before the vectoring CORDIC took group 1's sum. The RTL held the pass by a rule
       that the text did not state.
     - medium
     - The fit's last change made one rule serve every N: a phase pass starts only once the vectoring
       has started the last sum of the group before, and the specification states it.
     - locked runs ``shapes_b`` (N = 2, g = 1) and ``shapes_a`` (N = 2, g = 2); in the review,
       ``shapes_b`` failed on its N = 2 beam with the RTL's rule removed, on the RTL before the fit's
       last change (that experiment was not repeated on the frozen RTL)
   * - B2
     - The specification gave its fit latencies, slot cycles and placed slacks from designs that held
       only one unit's change, so the merged block's figures and its margin for the kit update were
       not shown.
     - medium
     - The budgets give the merged RTL's figures (fit latency 2,905 at N = 4, g = 1 and 2,923 at
       g = 2, slot 99,423), and the release 1.1 run record gives the placed and routed slacks of the
       merged block.
     - ``signoff run --only design,bench`` on the merged RTL; the release 1.1 run
   * - B3
     - Several budgets still read as in release 1.0: the beam's cycle sum, the fill of about 100
       cycles, the latency sum of the old pipeline, N = 4, g = 1 named as the slowest case although
       g = 2 is slower, and the multipliers said to wait only at the start.
     - low
     - Recomputed from the merged figures: 12,427 cycles a beam, 133 and 151 cycles of fill, the
       latency sum of the present pipeline, N = 4, g = 2 as the slowest case of the locked runs.
     - ``workload`` and ``shapes_b``
   * - B4
     - The prefetch lead of 10 + (12g - 8) k cycles holds only while the queue fills; once it is full
       (group 6 at g = 1, group 4 at g = 2) the lead is 48g - 14 cycles, and the table left out groups
       4 and 5 of the first symbol, whose margins (26 and 74 cycles) are below the figures given for
       later groups.
     - low
     - The lead is the smaller of the two, and the table lists the minima after group 3. No assertion
       was added to the queue, since the RTL keeps no state for a check alone; a stale phasor changes
       the output, which every run compares with the reference model.
     - the nine locked runs (``workload`` for g = 2, ``shapes_a`` and ``shapes_b`` for g = 1,
       ``backpressure``), and ``make assertions``, which runs them in the simulator with the
       equalizer's and the grid build's assertions checked
   * - B5
     - The fit latency includes waits for the grid build, which the specification did not state, and
       it set no budget for a change to the grid build.
     - low
     - The specification states that a derotation pass waits for ``grid_ready`` and the grid build's
       count of the group before, and gives the budget that the 3,600-cycle bound leaves: about 20
       cycles a group at g = 2 and 10 at g = 1.
     - figure ``fit_latency_cycles`` of ``workload`` and ``shapes_b`` after the grid build's change
       (2,923 and 2,905)

Release 1.2 plan review
-----------------------

The plan for release 1.2, spare cells in the base and the clear of the status counters taken as a
metal-only ECO, was reviewed against the requirements by a reader who had no part in it. The reader
traced the spares through every flow stage that touches flip-flops or buffers, worked the clear's
toggle through each reset and clock phase, and checked what the ECO's own sign-off would and would not
see.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Spare flip-flops placed before global placement with their clock pins tied low stop the scan
       stitch, which traces each scan flip-flop's clock to ``clk_core`` or ``clk_reg``. With the stitch
       told to skip them, the chain reorder after the tree still removes every buffer that drives
       nothing, which takes every spare buffer without an error, and the floorplan check counts the
       spare flip-flops as unstitched. The kit has no two-input multiplexer for the cell mix.
     - high
     - Every spare carries the prefix ``spare_``, which the scan swap, the stitch, the reorder and its
       buffer clean-up, and the floorplan check's chain count skip. Spares are placed fixed and marked
       so that no repair uses them, and each stage ends with a census that stops the flow on a spare
       lost, moved or connected. AO22 and AOI22 stand in for the multiplexer.
     - the census at the end of each stage and ``make spare-census``, with ``make spare-census-bad``
       (one spare removed); the spares item of ``make check-floorplan``; ``make scan-shift``,
       ``scan-shift-eco`` and ``scan-shift-meco`` through all 16 chains
   * - C2
     - After one clear the register block's toggle holds 1. A register reset alone returns it to 0,
       and two ``clk_core`` edges later the core's edge detector sees a change and clears the
       counters, although a register reset must not touch the core's status. A detector reset to 0 by
       either reset clears them sooner still. No planned run resets the register port after a clear.
     - high
     - The core drops a clear while it sees either reset, and the detector loads the synchronizer's
       output in every cycle, resets included, so it never sees a change that a reset made.
     - the tenth run, ``counter_clear``: a lone register reset after one clear and after two clears,
       the counters unchanged
   * - C3
     - The status word crosses by its own free-running handshake, so a word loaded before the clear
       can reach the register block after the clear's acknowledge: a read right after it returns the
       old counts in some clock phases and zero in others. Bounding the window by the next status
       transfer does not bound it in cycles.
     - medium
     - The specification bounds the window at nine ``clk_reg`` cycles after the acknowledge, and the
       test accepts either value inside it and only the cleared counts after it.
     - the tenth run's reads at every ``clk_reg`` offset from 4 to 12 cycles after the acknowledge; a
       four-phase handshake cannot acknowledge a second access sooner, so offsets 0 to 3 are not
       tested
   * - C4
     - An incremental detailed route of the touched nets can also move neighbouring nets, the clock's
       leaf and trunk wires among them, which a metal-only change could then mend only with spares. A
       goal on the changed cells alone would not show it.
     - medium
     - The touched nets are routed with every other net held as fixed wiring, and the metal-only ECO's
       configuration bounds ``nets_rerouted`` at the count of nets that the change touches.
     - the goal of ``signoff/ondatra_chest_meco.toml``, with the touched nets listed in the run
       record; the routing step's own comparison of every held net, seen failing by ``make meco-bad``
   * - C5
     - ``make signoff`` rebuilds the base from source, and the frozen check compares the ECO with that
       same rebuild, so a base placed differently from the one taped out (another router version,
       thread count or kit) would pass unseen; two runs of release 1.1 that differed only in register
       names placed 67,914 and 68,162 cells.
     - medium
     - The tape-out base's digest (each cell's name, master, orientation and origin, fill included)
       is committed with the router's and kit's versions and the thread count, and the metal-only ECO
       stops before it connects a spare if the rebuilt base differs.
     - the digest check at the start of ``make meco``, seen failing by ``make meco-bad`` on a base
       with one cell moved

Release 1.3 plan review
-----------------------

The plan for release 1.3, power recovery at the same function and outline with release 1.2's counter
clear taken into the base, was reviewed by a reader who had no part in it. The reader worked the SRAM
and clock gate wrappers, the fit's clock gating and the SRAM's timing and power view through the plan
against the release 1.2 specification and interface description. The reader found no fault in the
macro input hold at FF with the gate in the branch, the gate enable's hold, the macro clock pin's energy
of 1.345 pJ an edge, the grid build's read and write-back under one gate, the pilot banks' enables
straight after reset, the change from scan shift to capture, and the clear's reset rules and read
window.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The design's gate cell, ICGx2, driving a macro clock pin (25 fF) gives about 148 ps of slew at
       SS against the 60 ps clock slew limit, at all ten macros. The kit update ECO keeps the tree, so
       it could not mend them.
     - high
     - The macro gate is the strongest gate cell, ICGx8DC, which gives about 48 ps into the pin at SS
       by the kit's tables, placed beside the pin. A simulation model of the cell serves the project's
       netlist runs. Run signoff-15 measured at most 33.0 ps at the macro pins at SS.
     - the own clock report at every clock pin, corner and mode (``make clock-report``, ``make
       clock-report-eco``); the sign-off clock and electrical checks; the macro input hold at FF in the
       sign-off timing
   * - D2
     - Gates named by pass stop the clock while a group's results still drain through the registers
       that both passes share. At N = 4, g = 2 the last anchor is never loaded and ``in_ready`` stays
       low past the 3,600-cycle bound, so every run fails on its first beam.
     - high
     - Gates by register stage, each enabled by the OR of the valid bits of every pipeline slot whose
       registers it clocks. The shared multiplier registers are spread over at least three gates with
       one enable, and an RTL assertion for each gate fails when its clock is off while one of its
       slots is valid.
     - ``make assertions`` over all ten runs, and ``make assertions-fit-bad``; the bench figure
       ``bench_max_fit_latency_cycles`` at most 3,600
   * - D3
     - With the clear toggle's crossing listed in the metal-only configuration alone, the kit update
       ECO, whose database is the tape-out, would find the crossing unlisted and fail its crossings
       check.
     - medium
     - The crossing is listed in ``signoff/ondatra_chest.common.toml``, which both configurations
       include.
     - the crossings check of both sign-off runs
   * - D4
     - Every data beat reads both grid banks, so each is busy about 40% of the cycles and its gate
       saves little. A 78 mW goal would pass with the gates of both grid banks dead (about 75.4 mW) or
       those of the two reference pilot banks (about 77.3 mW).
     - medium
     - The goal is 75 mW, which fails either case, and each macro's gated clock edges on the workload
       are compared with its accesses.
     - ``make macro-clock-check``, seen failing by ``make macro-clock-check-bad``; the power goal of both
       sign-off runs. With the fit's and LS gates the block draws 69.2 mW (run signoff-15), so the goal
       alone would pass either dead gate pair (about 72.8 and 74.6 mW), and the edge check is the one
       that finds it

Release 1.4 plan review
-----------------------

The plan for release 1.4, a 1.25 GHz speed grade of the same layout, was reviewed against the
requirements, the release 1.3 specification, integration notes, constraints and run records, and the
locked limits with the ``fast`` mode, by one reader who had no part in it. The reader found no fault in
the ``fast`` mode's port shares (360, 400 and 520 ps) and their limits entries, the budgets inside the
block, the SRAM read's room of about 610 ps, the fit's room of about 20 and 10 cycles a group, the
equalizer's seven arithmetic and four held stages, the phasor CORDIC's 8 cycles against 12g, the slot
bounds, the kit update's loss of about 6 ps against the 25 ps margin, hold being the same in all three
modes, and the 800 ps reset bound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A vectoring CORDIC slowed to one micro-rotation a cycle takes 16 cycles a start. At N = 4 and
       g = 1 the phase pass's three sums land 6 cycles apart in its single operand register, so the
       third overwrites the second, and one phase of the group is wrong.
     - high
     - Each CORDIC keeps one start every 8 cycles. One that does not fit 800 ps is unrolled into more
       stages at the same rate. Both fit as they are: before placement's repair at 800 ps their worst
       paths were 17.9 ps (equalizer) and 1.4 ps (fit) short of the margin, inside the period.
     - the locked runs at g = 1 and N = 4 (``shapes_b``) against the model, and
       ``bench_max_fit_latency_cycles`` at most 3,600, in the design and bench checks (2,923 cycles,
       unchanged)
   * - E2
     - The budget table counted the uncertainty twice. Every path group loses 109 ps of slack at
       800 ps, so the SRAM clock gates' enables fall from at least +116 ps to about +7 ps and the macro
       inputs from about 650 to 541 ps.
     - medium
     - The table gives each group as its release 1.3 slack less 109 ps. The layout repairs setup in the
       ``fast`` mode, so gate enables and macro inputs are timed at 800 ps from synthesis on.
     - the ``fast`` mode's setup and clock gating checks at SS in both sign-off runs, and the
       placement's slack in run fast-1
   * - E3
     - With power judged in ``func``, the 1.25 GHz grade's power and IR drop are never measured.
     - medium
     - The limits judge power and IR drop in the ``fast`` mode, on the workload run at 800 ps, which the
       settings both configurations include name. The 1.1 GHz power comes from a power run in ``func``.
     - the power and IR checks of both sign-off runs
   * - E4
     - One point of fill (417 um^2) holds about a thousand scan flip-flops but not their logic, while
       registering every split product is about 808 bits before side operands and adders.
     - medium
     - The cuts are derived from the paths over 800 ps before repair in run fast-1: 49 flip-flops
       (about 18 um^2), well within the point, so no area recovery was needed.
     - the floorplan check's fill of the fixed core at the new freeze
   * - E5
     - The tracker outputs keep about 10 ps of the 25 ps margin at 800 ps, and a branch of their own
       for the tracker inputs put their port registers outside the port-register window (run
       tracker-input-1).
     - medium
     - The tracker input registers stay on the common level. The tracker outputs' pins stand on a
       24 um stretch of the north edge centred on the ``clk_core`` pin, and their registers are moved
       into the rows under them after global placement.
     - the ``fast`` mode's port budgets and the port-register skew check of both sign-off runs
