ondatra_chest interface
=======================

This is what you see at the ports and registers of ``ondatra_chest``. The arithmetic behind the output
values is given in the specification. All ports are registered on the block side, with
one exception, ``out_ready`` (see Egress).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.1 GHz or 1.25 GHz (the two speed grades)
   * - ``clk_reg``
     - in
     - 1
     -
     - register port clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``in_valid``
     - in
     - 1
     - core
     - a beat is offered
   * - ``in_ready``
     - out
     - 1
     - core
     - the beat is accepted when ``in_valid`` and ``in_ready`` are high at a rising edge
   * - ``in_data``
     - in
     - 192
     - core
     - eight REs: RE e = 4s + p (subcarrier s of the pair, port p) has I in [24e+11:24e] and Q in
       [24e+23:24e+12], 12-bit signed
   * - ``in_phase``
     - in
     - 6
     - core
     - DMRS phase index of subcarrier s in [3s+2:3s]; read on DMRS beats only
   * - ``in_sob``
     - in
     - 1
     - core
     - first beat of a beam
   * - ``in_dmrs``
     - in
     - 1
     - core
     - the beat belongs to a DMRS symbol
   * - ``in_beam``
     - in
     - 4
     - core
     - beam index, 0 to beam count - 1
   * - ``out_valid``
     - out
     - 1
     - core
     - a subcarrier is offered
   * - ``out_ready``
     - in
     - 1
     - core
     - the subcarrier is taken when ``out_valid`` and ``out_ready`` are high at a rising edge
   * - ``out_i``, ``out_q``
     - out
     - 16 each
     - core
     - equalized subcarrier, signed
   * - ``out_sinr``
     - out
     - 8
     - core
     - log2(1 + SINR) in steps of 1/8
   * - ``out_beam``
     - out
     - 4
     - core
     - beam index of the subcarrier
   * - ``out_sos``
     - out
     - 1
     - core
     - first subcarrier (subcarrier 0) of a data symbol
   * - ``trk_prior_valid``
     - in
     - 1
     - core
     - a Doppler prior is delivered
   * - ``trk_prior_beam``
     - in
     - 4
     - core
     - beam of the prior
   * - ``trk_prior_slope``
     - in
     - 16
     - core
     - prior slope, signed, phase units (2 pi / 65,536) per symbol
   * - ``trk_report_valid``
     - out
     - 1
     - core
     - one-cycle pulse: a beam's drift report
   * - ``trk_report_beam``
     - out
     - 4
     - core
     - beam of the report
   * - ``trk_report_slope``
     - out
     - 16
     - core
     - mean fitted slope, signed, as the prior
   * - ``trk_report_noise``
     - out
     - 16
     - core
     - mean noise variance, unsigned, in anchor units squared
   * - ``reg_req``
     - in
     - 1
     - reg
     - request, held until ``reg_ack`` is high
   * - ``reg_write``
     - in
     - 1
     - reg
     - 1 for a write, 0 for a read; stable while ``reg_req`` is high
   * - ``reg_addr``
     - in
     - 8
     - reg
     - word address; stable while ``reg_req`` is high
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - write data; stable while ``reg_req`` is high
   * - ``reg_ack``
     - out
     - 1
     - reg
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - both
     - scan chain outputs; chain 15 holds the ``clk_reg`` flip-flops

Ingress
-------

Beams arrive one after the other, each as 5,544 beats: first the N DMRS symbols in order, then the
14 - N data symbols in slot order, each symbol as beats m = 0 to 395. The first beat of a beam has
``in_sob`` high. ``in_dmrs`` is high on the DMRS beats, and ``in_beam`` holds the beam index on every beat.

The block counts the beats itself from the active configuration. ``in_ready`` follows these rules:

- During the DMRS symbols, every beat is accepted at once. ``in_ready`` stays high from the beam's first
  beat until the last DMRS beat is accepted, also in cycles with ``in_valid`` low, and is low from the
  next edge.
- After the last DMRS beat, ``in_ready`` stays low until the beam's grid is ready, at most 3,600 cycles
  after that beat was accepted.
- During the data symbols, a beat is accepted at most every second cycle, and only when the egress
  admission rule allows it. While ``out_ready`` stays high, data beats are accepted every second cycle.
- At a beam boundary (after the last data beat, and after a core reset), ``in_ready`` stays low while a
  new configuration waits to be applied, then every beat is accepted. A beat with ``in_sob`` low is
  discarded and counted; the first beat with ``in_sob`` high starts the next beam.

Sideband errors. Inside a beam, a beat with ``in_sob`` high at any position but the first, a beat whose
``in_dmrs`` disagrees with the counted symbol, or a beat whose ``in_beam`` differs from the first beat's
counts one sideband error. The beat is processed as the count says. A beam whose index is not below the
beam count counts one sideband error at its first beat, is processed with a prior of 0, and is reported
and output with its index as given. A beat counts at most one sideband error, however many of these
rules it breaks.

Egress
------

Each data subcarrier leaves as one transfer, in subcarrier order, 792 per data symbol. ``out_valid``
stays high until the transfer. ``out_ready`` may change in any cycle. It drives the load enable of the
output register and the FIFO read directly, so that a subcarrier is offered in every cycle while
``out_ready`` is high.

Latency. A data beat accepted at edge e has its two subcarriers transferred at edges e + 16 and e + 17
whenever ``out_ready`` is high at every edge from e - 1 to e + 17. The window starts before the
acceptance because ``in_ready`` is a register: admission is decided one edge ahead, so a stall at edge
e - 1 or e is not yet seen when the beat is accepted. ``out_ready`` low delays the
subcarriers behind the stall by the stall's length. The block counts the subcarriers that are admitted
and not yet transferred, taking each data beat at the edge that accepts it, and admits the next beat
while at most 17 are outstanding after its acceptance, its own two included. Admission therefore pauses
for about one cycle per subcarrier that the stall left in the FIFO, so the next beat admitted again
leaves with the fixed latency, and each stall costs at most one cycle more than its length (a stall of
s cycles delays the next data beat by s cycles when ``out_ready`` is high on either side of it). No
subcarrier is lost or repeated, whatever ``out_ready`` does.

Tracker
-------

The prior table holds one slope per beam index 0 to 9, reset to 0. A prior with ``trk_prior_valid`` high
writes the table entry of ``trk_prior_beam``; an index above 9 is ignored. The fit of a beam takes the
prior of its beam index when it starts. A prior that reaches the pins at or before the edge that accepts
the beam's last DMRS beat is used by that beam's fit. One that arrives four or more cycles after that edge
is used from the beam's next fit; within the three cycles between, the order is free. Priors are ignored
while the core is in reset.

When a beam's grid is complete, ``trk_report_valid`` pulses for one cycle with the beam index, the mean
slope and the mean noise of the beam. Reports come in beam order and are never held back.

Register port
-------------

A transfer is a four-phase handshake on ``clk_reg``. The requester raises ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata`` stable. The block answers with ``reg_ack`` high two or three cycles later,
with ``reg_rdata`` valid for a read, and holds ``reg_ack`` high until ``reg_req`` falls. The access takes
effect once, in the cycle that raises ``reg_ack``, and a read returns the values of that cycle.
``reg_ack`` never waits on ``clk_core``. A request that is high while the register port is in reset is
answered after the reset ends.

.. list-table:: Registers (word addresses)
   :header-rows: 1

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x00
     - ID
     - R
     - [31:0] 0x4F43_0001
     - 0x4F43_0001
   * - 0x01
     - CONTROL
     - W
     - [0] commit: writing 1 requests a commit; [1] clear: writing 1 clears the three counters of
       CORE_STATUS; both read 0
     - 0
   * - 0x02
     - STATUS
     - R, W1C
     - [0] copy busy; [1] commit refused (sticky, write 1 to clear; also cleared by an accepted commit);
       [2] core configured (the core holds an active set). During a core reset, STATUS[0] is 1 and
       STATUS[2] is 0 after the third ``clk_reg`` edge that follows the fall of ``rst_core_n``. After
       ``rst_core_n`` rises, STATUS[0] falls within seven ``clk_reg`` cycles, and STATUS[2] follows the
       core's state within three.
     - 0
   * - 0x03
     - CORE_STATUS
     - R
     - [15:0] beams accepted, counted when a beam's last data beat is accepted (wraps); [23:16] sideband
       errors (saturates at 255); [31:24] discarded beats
       (saturates at 255); all cleared by a core reset and by a clear (CONTROL[1])
     - 0
   * - 0x04
     - DMRS
     - RW
     - [1:0] N - 1; [5:4] ref; [8] comb offset c; [19:16] pos[0]; [23:20] pos[1]; [27:24] pos[2];
       [31:28] pos[3]. The N positions must be distinct and below 14, and ref must be below N. Other
       settings are forbidden.
     - 0xB852_0003 (N = 4, ref 0, c = 0, positions 2, 5, 8, 11)
   * - 0x05
     - FRAME
     - RW
     - [0] group size: 0 for one PRB, 1 for two; [11:8] beam count, 1 to 10 (0 counts as 1, above 10
       as 10)
     - 0x0000_0801
   * - 0x06
     - SLOPE_W01
     - RW
     - [15:0] ws_0, [31:16] ws_1
     - 0xFDDE_F99A (-1,638, -546)
   * - 0x07
     - SLOPE_W23
     - RW
     - [15:0] ws_2, [31:16] ws_3
     - 0x0666_0222 (546, 1,638)
   * - 0x08
     - ICPT_W01
     - RW
     - [15:0] wi_0, [31:16] wi_1
     - 0x199A_2CCD (11,469, 6,554)
   * - 0x09
     - ICPT_W23
     - RW
     - [15:0] wi_2, [31:16] wi_3
     - 0xF333_0666 (1,638, -3,277)
   * - 0x0A
     - NOISE
     - RW
     - [15:0] noise_one, the noise of one-symbol beams; [31:16] noise_min, the least noise of other
       beams
     - 0x0001_0040

Other addresses read 0 and ignore writes, and are acknowledged. Bits without a field read 0. FRAME[11:8]
reads back as written. The reset weights are the least-squares line over the reset positions, with the
distances 0, 3, 6 and 9 from the reference.

Configuration hand-off
----------------------

Writes go to the working set and are acknowledged at once. A commit (CONTROL[0]) copies the working set
into the committed set in one ``clk_reg`` cycle, and the committed set is then offered to the core. While
an offer is in progress (STATUS[0] high) a commit is refused: nothing is copied and STATUS[1] is set.
Software repeats a refused commit. Once the core is out of reset, STATUS[0] falls within seven
``clk_reg`` cycles after the commit's ``reg_ack`` rises. The core keeps the offered set as its pending
set and applies it at the next beam boundary once the equalizer has drained, so a commit during a beam
takes effect at the next beam. Until the core holds an active set it accepts no beat.

Counter clear
-------------

A write of 1 to CONTROL[1] clears the three counters of CORE_STATUS, and a write of 0 to that bit does
nothing. The write is acknowledged like any other.

Let e1 be the ``clk_reg`` edge that raises the clear's ``reg_ack``. The core clears the counters together
at one ``clk_core`` edge, the third or fourth after e1, and events after that edge count from 0 with the
usual wrap and saturation. An event (a beam accepted, a sideband error or a discarded beat) is counted
two ``clk_core`` edges after the edge that accepts its beat, which for a beam is its last data beat.
So the event of a beat accepted at or before the first ``clk_core`` edge after e1 is cleared, that of a
beat accepted at the second edge may or may not be counted, and that of a beat accepted at the third
edge or later is counted.

The register port reads a copy of CORE_STATUS that the core refreshes through a crossing of its own,
so a read soon after the clear can still return the counts from before it. A read whose ``reg_ack``
rises k ``clk_reg`` cycles after e1 may return the counts from before the clear or those after it for k
up to 8, and returns only counts taken after the clear for k of 9 or more.

Resets
------

Each reset is active low and asynchronous at the pin. Its minimum length is four ``clk_reg`` cycles
(40 ns) plus four ``clk_core`` cycles, which covers both two-stage synchronizers and the cycle that clears
each pipeline. ``clk_core`` must run at least four times as fast as ``clk_reg`` in functional operation.
At power-up, assert both resets together, each for at least its minimum length. They may be released
in either order.

``rst_core_n`` alone clears every core pipeline, the egress FIFO, the prior table, the pending and active
configurations and CORE_STATUS. A read of CORE_STATUS acknowledged within four ``clk_reg`` cycles after
``rst_core_n`` falls may return the counts from before the reset. ``in_ready``, ``out_valid`` and
``trk_report_valid`` are low while it is asserted; subcarriers in flight are lost. The register port
keeps its working and committed sets, refuses commits while it sees the core reset, and offers the
committed set again. After the reset the core takes that set and then waits for a beat with ``in_sob``
high, discarding the beats before it, so an upstream that carries on mid-beam resynchronizes at its next
beam. A clear that reaches the core while it is in reset is dropped, which leaves no trace, because the
reset clears the counters anyway.

``rst_reg_n`` alone returns every register to its reset value, with ``reg_ack`` low, and offers the reset
set to the core. The core keeps running on its active set and applies the reset set at its next beam
boundary. Beats, subcarriers and reports in flight are not affected. The counters keep their values
and go on counting, whether or not clears were written before the reset, so a register reset never
clears them. CORE_STATUS reads 0 until the first status transfer after the reset, which reaches the
copy by the fifth ``clk_reg`` edge after ``rst_reg_n`` rises. A clear whose ``reg_ack`` rises after
``rst_reg_n`` falls, or less than two ``clk_core`` cycles before, may be lost. An earlier clear is
always taken.

Both together do both. No port accepts a transfer while the logic behind it is in reset. A transfer
can still complete at the first three edges of its clock after the pin falls, or at the first four
when the synchronizer resolves late. Beats accepted at those edges are lost, while subcarriers and
reports transferred there are correct. After those edges and until the reset ends, ``in_ready``,
``out_valid``, ``trk_report_valid`` and ``reg_ack`` are low, and ``trk_prior_valid`` and ``reg_req`` are
ignored. The reset ends when the pin rises. Priors at the first three ``clk_core`` edges after
``rst_core_n`` rises may be ignored. A request that is high when ``rst_reg_n`` rises, or is raised in
the cycle after, is answered at the third or fourth ``clk_reg`` edge after the rise.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a commit while an offer is in progress
     - refused; STATUS[1] set; the committed and pending sets keep the earlier set
   * - a commit acknowledged just before a beam's first beat
     - a beam whose first beat is accepted at one of the first five ``clk_core`` edges after the commit's
       ``reg_ack`` rises runs the earlier set, and a later beam runs the new set
   * - a write to a working register in the cycle of a commit
     - register accesses are sequential: a commit copies the working set as all earlier writes left it
   * - a tracker prior for a beam whose fit is running
     - the running fit keeps the prior it took; the new one is used from that beam's next fit
   * - a DMRS beat while the fit reads the pilot store
     - cannot occur: ``in_ready`` is low from the last DMRS beat until the grid is ready
   * - a grid write for beam b+1 while the equalizer reads beam b
     - cannot occur: the fit of b+1 starts only after its 396 or more DMRS beats, and the equalizer
       drains beam b in 17 cycles
   * - ``out_ready`` low with subcarriers in flight
     - they wait in the 24-entry FIFO, which cannot overflow; admission pauses as Egress says
   * - a prior and a report of the same beam in one cycle
     - independent ports; the report is of the fit that has ended
   * - a commit and a clear in one write to CONTROL (0x3)
     - both act: the commit follows its own rules and may be refused (STATUS[1]), and the counters are
       cleared either way
   * - an event at the ``clk_core`` edge that clears the counters
     - the clear wins: the event is not counted, and the counter is 0 after that edge
   * - a read of CORE_STATUS soon after a clear
     - the copy may still hold the counts from before the clear, within the bound that Counter clear
       gives
