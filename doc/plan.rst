ondatra_chest specification, release 1.0
========================================

ondatra_chest is the uplink channel estimator and combiner of the NTN payload's baseband die. It serves
one group of beams of a regenerative LEO payload that runs a Ka-band NR uplink (100 MHz carrier, 120 kHz
subcarrier spacing, 66 PRBs, four receive beam ports). For each beam it takes the DMRS symbols, computes
per-pilot least-squares estimates, fits the intra-slot Doppler drift of every fit group against the beam
tracker's prior, builds a channel grid, and then equalizes the beam's data symbols into one stream of
subcarriers with a SINR figure. The die carries four instances, and each instance serves eight beams per
125 us slot at 1.1 GHz on ASAP7.

The block is hardened as one flat level, ``ondatra_chest``. The ports, registers and the rules at every
shared resource are given in the interface description. This document gives the
function, the arithmetic to the bit, the pipeline and the physical plan.

Configuration and terms
-----------------------

.. list-table::
   :header-rows: 1

   * - term
     - meaning
   * - N
     - number of DMRS symbols of a beam, 1 to 4
   * - pos[k]
     - slot symbol index (0 to 13) of DMRS symbol k, k < N
   * - ref
     - index of the reference DMRS symbol, ref < N
   * - c
     - comb offset, 0 or 1: the pilot of subcarrier pair (2m, 2m+1) is subcarrier 2m + c
   * - g
     - fit group size in PRBs, 1 or 2
   * - P
     - pilots per fit group, 6g
   * - G
     - fit groups per beam, 66 / g (66 or 33)
   * - d(l)
     - symbol distance l - pos[ref], signed

A beam always spans the 14 symbols of a slot. The first N symbols that arrive are the DMRS symbols in the
order k = 0 to N-1. The data symbols follow: every slot symbol l from 0 to 13 that is not a DMRS position,
in increasing order. A beam is therefore 14 x 396 = 5,544 beats long whatever N is. Each beat carries the
subcarrier pair (2m, 2m+1) of one symbol for the four ports, m = 0 to 395.

The 396 pilots of a DMRS symbol are numbered n = 0 to 395 (pilot n is subcarrier 2n + c). Pilot n belongs
to fit group j = n / P (integer division).

All arithmetic below is on two's complement integers. ``>>>`` is an arithmetic right shift, which rounds
towards minus infinity. ``sat_w(x)`` clamps x to the w-bit signed range, ``wrap16(x)`` keeps the 16 low bits
of x as a signed number, and phases are 16-bit numbers in units of 2 pi / 65,536.

Least squares and the pilot store
---------------------------------

Only the pilot subcarrier of a DMRS beat is used; the other subcarrier and its phase index are ignored.
The DMRS symbol value is exp(j m pi/4), where m is the pilot's 3-bit phase index. For each port p, with
the received value y = (yI, yQ) (12 bits each), the LS estimate X is y multiplied by the conjugate symbol
and by 8:

1. Rotate by -(m >>> 1) quarter turns: z = (yI, yQ), (yQ, -yI), (-yI, -yQ) or (-yQ, yI) for
   m >>> 1 = 0, 1, 2, 3. z is 13 bits wide.
2. For even m: X = (8 zI, 8 zQ).
3. For odd m: X = ((181 (zI + zQ) + 16) >>> 5, (181 (zQ - zI) + 16) >>> 5).

X is 16 bits wide (|X| stays below 23,200). The pilot store word of pilot n of DMRS symbol k holds the four
ports, port p in bits [32p+15:32p] (I) and [32p+31:32p+16] (Q). It is written to pilot bank 2k + (n mod 2)
at address n >>> 1.

Drift fit
---------

The fit runs per group j, over the group's pilots n and the ports p. X_k denotes the LS estimate of DMRS
symbol k.

Phase pass (only when N > 1). For each symbol k other than ref:

- per pilot, the four-port correlation u = sum over p of conj(X_ref,p) X_k,p, computed exactly
  (each part 35 bits), then shifted: u' = u >>> 10 for each part;
- C_k = sum over the group's pilots of u' (29 bits signed, exact);
- normalization: s is the smallest value from 0 to 12 for which both parts of C_k >>> s lie in
  [-65,536, 65,535]; (x0, y0) = C_k >>> s;
- theta_k = VEC(x0, y0), the CORDIC phase defined below. theta_ref = 0.

Unwrap against the prior. With the prior slope s_p of the beam (16-bit signed, phase units per symbol,
taken when the beam's fit starts), the expected phase is e_k = s_p x d(pos[k]) and the unwrapped phase is
theta'_k = e_k + wrap16(theta_k - e_k) (kept exactly, at least 22 bits).

Line fit. With the slope weights ws_k and intercept weights wi_k (16-bit signed, 14 fraction bits, from
the registers), summed over k < N:

- slope = sat16((sum ws_k theta'_k + 8,192) >>> 14)
- icpt = wrap16((sum wi_k theta'_k + 8,192) >>> 14)

For N = 1 there is no phase to fit: slope = s_p and icpt = 0.

Phasors. For every k < N, phi_k = wrap16(icpt + slope x d(pos[k])) and R_k = ROT(phi_k), which is
exp(-j phi_k) scaled by 2^14.

Derotation pass. For each pilot n and port p:

- S = sum over k < N of X_k,p R_k, computed exactly;
- T = S >>> 14 for each part;
- A_p = sat14((T x M_N + 32,768) >>> 16) for each part, with M_N = 16,384, 8,192, 5,461, 4,096 for
  N = 1 to 4. A_p is the anchor: the average derotated pilot, divided by 4, 14 bits wide;
- the pilot power W_n = (sum over k < N and p of XI^2 + XQ^2) >>> 4.

CORDIC phase VEC(x0, y0), on 20-bit x, y and an 18-bit z, with a_i = 8,192, 4,836, 2,555, 1,297, 651,
326, 163, 81, 41, 20, 10, 5, 3, 1, 1 for i = 0 to 14:

1. If x0 < 0: (x, y, z) = (-x0, -y0, 32,768), else (x, y, z) = (x0, y0, 0).
2. For i = 0 to 14: if y >= 0, (x, y, z) = (x + (y >>> i), y - (x >>> i), z + a_i), else
   (x, y, z) = (x - (y >>> i), y + (x >>> i), z - a_i). All three use the values before the step.
3. The phase is wrap16(z).

CORDIC phasor ROT(phi), on 18-bit x, y and z, with the same a_i:

1. z = -phi (as an 18-bit signed number) and (x, y) = (9,949, 0).
2. If z > 16,384: x = -9,949 and z = z - 32,768. If z < -16,384: x = -9,949 and z = z + 32,768.
3. For i = 0 to 14: if z >= 0, (x, y, z) = (x - (y >>> i), y + (x >>> i), z - a_i), else
   (x, y, z) = (x + (y >>> i), y - (x >>> i), z + a_i).
4. The phasor is (sat16(x), sat16(y)).

Grid build
----------

The grid build takes the anchors and powers of each group in pilot order, and the group's slope and
intercept:

- E_n = sum over p of AI^2 + AQ^2 (30 bits unsigned).
- The group residual Res_j = sum over the group's pilots of (W_n - N x E_n), signed and exact.
- For N = 1 the group noise is noise_j = max(noise_one, 1). Otherwise
  noise_j = max(min((Res_c x Q) >> 20, 65,535), max(noise_min, 1)), where Res_c is Res_j clamped to
  [0, 2^32 - 1] and Q = round(2^20 / (4 P (N - 1))): 43,691, 21,845 and 14,564 for g = 1 and N = 2, 3, 4;
  21,845, 10,923 and 7,282 for g = 2. noise_one and noise_min are registers.
- Per pilot, D_n = E_n + noise_j (30 bits). sh is the number of leading zeros of D_n in a 30-bit field,
  t = bits [29:19] of (D_n << sh), q = min(floor(2^22 / t), 4,095), and the reciprocal code is
  r = {sh[4:0], (q - 2,048)[10:0]}. The code grows with 1/D_n.
- The grid word of pilot n holds A_p in bits [28p+13:28p] (I) and [28p+27:28p+14] (Q), and r in
  [127:112]. It is written to grid bank n mod 2 at address n >>> 1.
- The line word of group j holds slope in [15:0], icpt in [31:16] and noise_j in [47:32], zeros above. It
  is written to grid bank j mod 2 at address 198 + (j >>> 1).

When the beam's last grid word is written, the tracker report is sent: the beam index, the mean slope
sat16((sum_j slope_j x M_G) >>> 16) and the mean noise min((sum_j noise_j x M_G) >> 16, 65,535), with
M_G = 993 for 66 groups and 1,986 for 33.

Grid build schedule
~~~~~~~~~~~~~~~~~~~

The grid build keeps no anchor of its own. Each anchor is written to its grid word in the cycle it
arrives, with a reciprocal code of zero, and the word is read back and written again with its code once
the group's noise is known. The channel grid is free for this during the fit, because the equalizer
reads it only after ``grid_done``.

The unit works on two groups at once, the one that arrives and the one whose words are written back. Two
slots hold each group's slope, intercept, noise and last-of-beam flag, and ``grid_ready`` tells the fit
whether the slot of the next group is free.

- Arrival. The anchor is written to its word, and four squarers take its lower four parts in that cycle
  and its upper four parts, held in a register, in the next. Both sums and the pilot power go into the
  residual. This needs anchors at least two cycles apart at N >= 2, which the derotation pass gives, at
  N cycles a pilot, and an assertion checks it. At N = 1 no residual is needed, and the squarers are left
  to the write-back.
- Noise. A radix-4 Booth multiplier forms (Res_c x Q) >> 20 in nine cycles. It clamps the residual to
  2^24 - 1 rather than 2^32 - 1, which gives the same noise, because every Q is at least 7,282, so a
  residual of 2^24 already gives 65,535.
- Write-back. Each word of the group is read, and its halves are squared in two cycles that the arrivals
  leave free. The noise is added, the sum is normalized, and the reciprocal takes four cycles at three
  quotient bits a cycle. The word is then read again and written back in the next cycle with its code,
  straight from the bank's read data. The group's line word follows its last word.
- Report. The slopes and noises of the beam are summed as each noise is taken. After the beam's last
  noise the multiplier forms both means, eight digits each, while the last group's words are still being
  written, so ``report_valid`` rises two cycles after ``grid_done`` as in release 1.0.

An arriving anchor always gets its bank and the write data lines. The write-back reads only a bank that
no anchor is written to in that cycle, and writes only in a cycle without an arrival. When an arrival
takes the cycle after a read, the word is read again.

.. list-table:: Grid build operations and their rates
   :header-rows: 1

   * - operation
     - needed
     - takes
   * - anchor write
     - once per anchor, at most every cycle (N = 1)
     - the anchor's own cycle
   * - energy of an arriving anchor
     - once per anchor at N >= 2, at most every second cycle (N = 2)
     - two cycles of the four squarers
   * - noise
     - once per group, and groups end at least 12 cycles apart
     - a load and nine digit cycles
   * - word write-back
     - once per anchor; at N = 4 the fit delivers 6 anchors in 42 cycles (g = 1) or 12 in 84 (g = 2)
     - four cycles a word in the reciprocal, and about 12 from the noise to the first write
   * - means
     - once per beam, after its last noise
     - two loads and 16 digit cycles, while the last group's 6 or 12 words take at least 24 cycles

At N = 4 the write-back of a group of six words takes about 36 cycles from its noise, within the fit's
42, so the fit still sets the pace. At N = 1 to 3 the write-back sets it, because the arrivals take the
squarers for two cycles in every N and the words wait for them. Every beam stays within the bound of
3,600 cycles.

.. list-table:: Fit latency in cycles, from the runs of ``signoff run --only design,bench``
   :header-rows: 1

   * - beam
     - release 1.0
     - release 1.1
   * - N = 4, g = 2 (workload)
     - 2,914
     - 2,912
   * - N = 4, g = 1 (shapes_b)
     - 2,874
     - 2,911
   * - N = 3, g = 1 (shapes_a)
     - 2,106
     - 2,923
   * - N = 3, g = 2 (shapes_b)
     - 2,561
     - 2,385
   * - N = 2, g = 2 (shapes_a)
     - 2,052
     - 2,468
   * - N = 2, g = 1 (shapes_a)
     - 1,741
     - 2,776
   * - N = 1, g = 1 (shapes_a)
     - 1,087
     - 2,042

The eight beams of the workload take 99,335 cycles, against 99,351 in release 1.0.

After ``make place`` the unit's worst setup slack at SS is +46.7 ps, on the reciprocal's remainder, read
from the placed database with the setup paths through the unit's registers. The write-back path from a
bank's read data to the write data inputs has +260.2 ps there, because the macro gives its data 239.8 ps
after its clock and both banks' pins face the same channel.

.. list-table:: Grid build cells, ``make unit-census``
   :header-rows: 1

   * - design
     - cells
     - flip-flops
   * - release 1.0
     - 11,071
     - 3,031
   * - release 1.1
     - 4,702
     - 706
   * - estimate of the requirements
     - 4,000
     -

The unit stays 702 cells above the estimate. The four squarers and their sum are 1,025 of its cells (the
census gives 3,677 with each square replaced by its input). Fewer squarers cannot keep up, because at
N = 2 an anchor arrives every second cycle and its energy must be in the residual before the group's
noise, and at N = 4 the write-back needs two more squarer cycles per word within the fit's seven cycles
per pilot. The noise multiplier and the reciprocal are already iterative at the rates above. The unit
census at each of the three steps:

.. list-table:: Steps on the grid build, ``make unit-census``
   :header-rows: 1

   * - step
     - cells
   * - anchors in the grid banks instead of twelve 112-bit entries, four shared squarers instead of
       eight, the reciprocal in one stage at three quotient bits a cycle instead of six pipelined
       stages, the noise on a Booth multiplier
     - 5,961
   * - write-back straight from the bank's read data instead of a 128-bit write register, one write
       bus for both banks, clock gates instead of load enables, a 24-bit noise multiplicand
     - 4,828
   * - the means on the noise multiplier instead of two constant multipliers, one read data selection
       for both reads
     - 4,702

Equalizer
---------

For a data subcarrier k = 2m + s of the data symbol at slot position l, of group j = m / P:

Interpolation. For c = 0, the pilots used are a = m and b = min(m + 1, 395) for s = 1, and a = b = m for
s = 0. For c = 1, they are a = max(m - 1, 0) and b = m for s = 0, and a = b = m for s = 1. The channel
is H_p = (A_a,p + A_b,p) >>> 1 for each part (14 bits), and the reciprocal code is the larger of r_a and
r_b as unsigned numbers, with its fields sh and mant.

Combining and rotation. With the port values y_p (12 bits):

- v = sum over p of conj(H_p) y_p, exact (29 bits, since all four products can reach 2^25 together);
- the group's phasor R = ROT(wrap16(icpt_j + slope_j x d(l))), with the line word of group j;
- w = (v R) >>> 14 for each part (30 bits).

Scaling. With q = 2,048 + mant: out = sat16((w x q) >>> (26 - sh)) when sh <= 26, and
sat16((w x q) << (sh - 26)) otherwise, for each part. The result is about 2^14 times the transmitted
symbol.

SINR. out_sinr = min(max(8 (29 - sh) + 7 - mant[10:8] - LOG8(noise_j), 0), 255), where LOG8(x) for
x >= 1 is 8 h + f, h the position of the leading one of x and f the three bits below it (zeros below bit
0). out_sinr is log2(1 + SINR) in steps of 1/8.

Data flow and rates
-------------------

.. list-table:: Cycles of one beam at N = 4, g = 2
   :header-rows: 1

   * - phase
     - work
     - cycles
   * - DMRS load
     - 4 x 396 beats, one pilot word written per beat
     - 1,584
   * - fit and grid
     - 396 pilots x (N - 1 + N) cycles on four complex multipliers, plus fill
     - about 2,850 (bound 3,600)
   * - data
     - 10 x 396 beats at one beat every two cycles
     - 7,920
   * - beam
     -
     - about 12,350

Eight beams take about 99,000 of the slot's 137,500 cycles, which leaves 38,000 for backpressure. The
phases of one beam run in sequence, because the pilot store and the grid each hold one beam. The only
overlap is the equalizer draining beam b while beam b+1 loads, which is safe because a DMRS load takes at
least 396 cycles and the equalizer drains in 17.

The fit bound is met at its worst case, N = 4 and g = 1: the phase pass takes 3 cycles and the derotation
pass 4 cycles for each of the 396 pilots (2,772 cycles), and the CORDIC latency of the first groups, the
grid build's last group and the hand-over to ingress add about 100 cycles. The phase pass of later groups
runs while the CORDIC works on earlier ones, so the multipliers wait only at the start.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - ingress and LS
     - ``ondatra_ingress``, ``ondatra_ls``
     - input registers, beat and symbol counting, sideband checks, LS, pilot store writes, data transport
       east, admission of data beats
   * - drift fit
     - ``ondatra_fit``, ``ondatra_cordic_vector``, ``ondatra_cordic_rotate``
     - phase pass, unwrap, line fit, phasors, derotation pass, anchors, pilot power, tracker ports
   * - grid build
     - ``ondatra_grid``
     - anchor power, residual and noise, reciprocal, grid and line word writes, report values
   * - equalizer lanes
     - ``ondatra_equalizer``, ``ondatra_lane``
     - grid reads, interpolation, conj(H) y per port, port sum, group phasors, rotation, scaling, SINR
   * - egress and control
     - ``ondatra_egress``, ``ondatra_control``, ``ondatra_regs``
     - output FIFO and credit count, active configuration, status, register port, crossings
   * - wrappers
     - ``ondatra_sram``, ``ondatra_clock_gate``, ``ondatra_sync``, ``ondatra_reset_sync``
     - every technology cell that the RTL names

``LANES`` is 4: one lane per port, so one subcarrier is equalized per cycle. Three lanes would need a
beat every three cycles and a shorter pipeline, and two lanes cannot serve eight beams in a slot
(160,192 cycles).

Egress and control
~~~~~~~~~~~~~~~~~~

Most of this unit is storage that the behaviour needs: the egress FIFO of 24 subcarriers, the four
configuration copies of 187 bits (working, committed, pending and active), and the two status words that
cross between the clocks. Each held register of the unit loads through a clock gate
(``ondatra_clock_gate``) instead of a load enable: the pending and active sets, the core's status word and
its copy on the register port, each register word of the working set, the committed set and the read
data. A gate whose register has a reset also opens in the reset. Every register loads in the same cycle
as before, so no cycle count changes, and each gated crossing keeps its scheme, because the gate's enable
follows the same synchronized bits as the load enable did.

The FIFO word is 42 bits instead of 45. A beam has at least 7,920 subcarriers, so the FIFO never holds
words of more than two beams. Each word keeps one bit that changes with the beam index, and the index of
each bit value is kept once beside the FIFO and joins the word at the output register.

After ``make place`` the unit's worst setup slack at SS is +135.3 ps, from ``out_ready`` to the FIFO fill,
read from the placed database with the setup paths through the unit's registers. The crossings check of
the sign-off command, run on the placed netlist, finds every crossing with its listed scheme.

.. list-table:: Egress and control cells, ``make unit-census``
   :header-rows: 1

   * - design
     - egress
     - control
     - register block
     - unit
     - flip-flops
   * - release 1.0
     - 2,201
     - 1,379
     - 1,452
     - 5,032
     - 2,083
   * - release 1.1
     - 2,125
     - 990
     - 1,215
     - 4,330
     - 2,024
   * - estimate of the requirements
     -
     -
     -
     - 4,000
     -

The unit stays 330 cells above the estimate. Its 2,024 flip-flops alone are half of the estimate, and
1,800 of them are the FIFO, its output register and the four configuration copies. The kit's flip-flops
give only an inverted output, so each flip-flop whose value leaves its module, or feeds another
flip-flop straight, needs an inverter, about 750 cells here. The FIFO's read selection, 24 ways for each
of the 42 bits, takes about 650 more. The unit census at each step:

.. list-table:: Steps on egress and control, ``make unit-census``
   :header-rows: 1

   * - step
     - cells
   * - clock gates on the pending and active sets and the core's status word
     - 4,631
   * - clock gates on the register words, the committed set, the status copy and the read data
     - 4,390
   * - one beam bit per FIFO word
     - 4,330
   * - one-hot FIFO pointers instead of five-bit pointers and their comparisons, not kept
     - 4,384

Memories
--------

All ten memories are ``fakeram_256x128``: 16.72 x 84.0 um, one read or write port, one cycle of read
latency, no write mask, signal pins on the west edge on M4, and a typical timing view only (218 ps clock to
output, 50 ps setup and hold), derated by 10%. Every figure that rests on that view is an estimate. Read
data is undefined in the cycle after a cycle with chip enable low, so it is always used in the cycle
after its read, captured into a register or, in the grid build, written straight back, and never read from
the macro twice.

.. list-table::
   :header-rows: 1

   * - memory
     - instances
     - word
     - addressing
   * - pilot store
     - ``u_pilot_bank_0`` to ``_7``
     - four ports of one pilot, 16-bit I/Q
     - bank 2k + (n mod 2), address n >>> 1; 198 of 256 words used
   * - channel grid
     - ``u_grid_bank_0``, ``_1``
     - four 14-bit I/Q anchors and the reciprocal code
     - bank n mod 2, address n >>> 1; line words of group j at 198 + (j >>> 1) in bank j mod 2

The kit's simulation model ORs each write into the old word. The project's own model
(``model/fakeram_256x128.sv``) overwrites and returns an unknown word after a cycle with chip enable low,
and every simulation names it as the macro's model.

Equalizer pipeline
------------------

The grid address follows the beat counter, so grid reads are issued ahead of the data. Grid read data is
registered beside the macro pins, interpolated, and registered again beside each lane. A beat accepted at
clock edge e moves through these registers:

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - edges
   * - input register
     - 1
     - e
   * - transport east
     - 2
     - e+1, e+2
   * - interpolation
     - 1
     - e+3
   * - complex product
     - 3
     - e+4 to e+6
   * - port sum
     - 2
     - e+7, e+8
   * - drift rotation
     - 3
     - e+9 to e+11
   * - scaling and SINR
     - 3
     - e+12 to e+14
   * - output register
     - 1
     - e+15
   * - second subcarrier
     - 1
     -

The first subcarrier of the beat is transferred at edge e+16 and the second at e+17, so the latency is
17 cycles. The line words of the coming groups are read in the cycles that carry no anchor read (a data
beat needs one anchor read per bank every two cycles), and their phasors are computed ahead of the group.

The pipeline never stalls. The egress FIFO holds 24 subcarriers. Ingress admits a data beat only if the
subcarriers in the FIFO and in flight, together with the beat, will have left the FIFO by the time the beat
arrives while ``out_ready`` stays high. So the FIFO cannot overflow, every beat leaves exactly 17 cycles
after it was accepted unless ``out_ready`` falls during its flight, and a stall of s cycles delays
admission by s cycles rather than by a whole pipeline drain. ``out_ready`` reaches neither the lanes nor
ingress except through that count.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
   * - ``clk_core``
     - 909 ps
     - 10 ns
   * - ``clk_reg``
     - 10 ns, asynchronous to ``clk_core``
     - 10 ns

The modes are ``func`` and ``shift``, each with its own SDC. Uncertainty is 27 ps for setup and 8 ps for
hold in both modes, and derates are 5% early and late, with 10% more on the macros.

Each domain has its own reset, ``rst_core_n`` and ``rst_reg_n``, active low. Each is synchronized into its
own domain and used synchronously there. Each is also synchronized into the other domain, where it clears
that side of every crossing, so either reset alone leaves both sides of each crossing idle. The resets'
minimum length and their effects are given in the interface description.

Configuration has four copies: the working set (``clk_reg``), written by software; the committed set,
loaded from the working set by a commit in one ``clk_reg`` cycle; the pending set (``clk_core``), copied
from the committed set by a four-phase handshake; and the active set, loaded from the pending set at a
beam boundary. A commit is refused while a copy is in progress, so the committed set never changes while
the core copies it, and no half-written working set is ever copied. After a reset of either domain the
committed set is offered to the core again, so traffic resumes without a new commit.

Design sizes and margins
------------------------

Cycle budget. A beam takes 1,584 + 2,850 + 7,920 = about 12,350 cycles at N = 4. Eight beams take about
99,000 of 137,500 cycles, so the slot has 28% spare for backpressure and bubbles.

Fit bound. 396 x (2N - 1) = 2,772 cycles at N = 4, plus about 100 cycles of CORDIC and grid fill, against
3,600.

Egress latency. 1 + 2 + 1 + 3 + 2 + 3 + 3 + 1 + 1 = 17 cycles, as the table above gives.

Port budgets inside the block, at 909 ps with 27 ps of uncertainty and 5% derates:

.. list-table::
   :header-rows: 1

   * - interface
     - outside
     - inside
   * - ingress, inputs and ``in_ready``
     - 410 ps
     - about 450 ps
   * - egress, outputs
     - 455 ps
     - about 405 ps
   * - ``out_ready`` to about 45 enables
     - 455 ps
     - about 400 ps
   * - tracker inputs, from the mean register arrival
     - 590 ps
     - about 290 ps
   * - tracker outputs, from the ``clk_core`` pin
     - 590 ps
     - about 290 ps, of which about 90 ps are clock insertion

The tracker's registers sit within 20 um of their pins on the north edge and reach the fit through a
second register. The tracker outputs' budget counts from the ``clk_core`` pin, so that the tracker's
share of about 320 ps inside the block includes the clock insertion. That share has to hold the
insertion, clock to output and the wire, so the registers of the tracker outputs are clocked from a
short branch under the buffer at the ``clk_core`` pin, at about 90 ps of insertion at SS, and both
SDCs refer the tracker outputs to the clock pin. From the pin an output then has
909 - 590 - 27 - 90 = 202 ps for clock to output and the wire. The second register stage absorbs the
skew of about 190 ps between that branch and the common level.

The tracker inputs' budget counts from the mean register arrival, as for the other ports. Their
registers stay on the common level, and an input captured there has 909 - 590 - 27 = 292 ps for the
wire, the input buffer and the setup time.

Macro clock offset. The macros' clock pins are driven from a branch that arrives about 100 ps ahead of
the mean register arrival at SS (about 60 ps at FF). The macros need 50 ps of input hold plus 10% derate;
with registers launching 60 ps after the macro's clock at FF and a clock-to-output of at least 15 ps,
hold has about 20 ps to spare without a buffer on each of the 1,380 macro inputs, and the read path gains
the same 100 ps at SS.

Outline. The die is 1.45 wide to 1 high, sized from the synthesized area at 52% utilization (cells and
macros over the core), and is fixed at RTL freeze. The ten macros cover 10 x 1,404 = 14,045 um^2.

RTL freeze. The RTL is frozen at commit 9a3931b, the last change to rtl/. Its synthesis gives 90,397
cells (90,387 standard cells and the ten macros) and 25,780 um^2 by the libraries' areas, in every run
since signoff-4. The floorplan sizes the core from the cells' footprints in the layout views,
12,020 um^2, and the macros' 14,045 um^2.
At 52% utilization and a 1.45:1 die that fixes the core at 271.40 x 184.68 um and the die at
280.04 x 193.32 um, with a 4.32 um margin. A later RTL change needs a reason from a report, a review
finding or a failing test, and goes through the kit update's ECO rules once the block is closed.

Floorplan
---------

The ten macros stand in one row along the south edge of the core, flush with it, in pin-facing pairs. In
each pair the west macro is mirrored (MY), so that its pins face east, and the east macro is not, so that
the two pin edges face one channel of about 10 um. From west to east the order follows the data: pilot
banks 0 to 7, then grid banks 0 and 1. Signals leave the channels on M4 and cross the macros on M5 to
M7.

Global placement keeps logic out of the channels and out of the stretches beside the row's ends, up to
the top of the row. Left free, it filled the bottom of the middle channels with the logic that combines
the banks' read data, whose wires from the other banks then crossed under and over the row there, and
global routing ended 136 tracks over its capacity at the pin edges of pilot banks 3 and 4 (run
signoff-4). With the channels free that logic sits just above the row, and the repair of the later
steps may still put buffers into the channels. A placement density of 0.55 spreads the logic above the
row, and global routing holds back 0.45 of the M2 tracks and 0.2 of the M4 tracks, which detailed
routing showed to be enough, so that neither global route has overflow.

Ingress and LS take the west end of the band above the row. The fit sits above the pilot banks, with its
tracker registers at the north edge. The grid build sits above the grid banks, and the equalizer and
egress fill the east end. The register block, ``clk_reg``, the resets and the scan ports use the south
pins in the channels and at the row's ends, and ``clk_core`` enters in the middle of the north edge.

Clock tree and power
--------------------

``clk_core`` enters in the middle of the north edge, beside the tracker pins. A buffer at the pin drives
the branch of the tracker outputs' registers and the root buffer, which stands halfway from the pin to
the trunk, so that neither the port's driver nor the root drives the whole way at the 60 ps slew
limit. The clock is distributed by a balanced trunk on M5 to M7 with double spacing, then by clock gates
placed after the trunk. ASAP7 allows
no double width there (the legal widths jump from 0.024 to 0.12 um on M5 and from 0.032 to 0.16 um on
M6 and M7), so the trunk is 0.12 um wide on M5, 0.16 um on M7 and of minimum width on M6. The targets at
SS are about 250 ps of insertion (the routed tree of run signoff-7 reaches 281.5 ps, since the fit's
datapath gate alone drives about 5,000 flip-flops), 30 ps of skew at the port registers, and 60 ps of slew at every
sink at TT. The port registers stay on the tree's common level, except the tracker's, which hang on
their own branch at the clock port as the budgets above require.

Signals route on M1 to M7. The grid has the cells' rails on M1 and M2, straps on M8 and M9, and via stacks
to the rails and to the macros' M4 supply stripes. The block's supply pins are its M9 straps. Static IR
drop is at most 3% on each rail, with 5 mW assumed for each macro.

Flip-flops and clock buffers are LVT, and logic is LVT and RVT, with SLVT at most 22% of cells at
freeze against the limit of 28%. The frozen design keeps 25 ps of setup margin at SS for the kit update.

Scan and the kit update
-----------------------

Full scan is inserted after the floorplan by swapping every flip-flop for its scan twin, and stitched by
location after the first global placement into 16 chains. Chain 15 holds the ``clk_reg`` flip-flops, so no
chain mixes clocks. Every clock gate is opened by ``scan_en``. No chain ends on a synchronizer's first
stage.

Once the clock tree is built, the chains are ordered again by clock leaf. The ``clk_core`` flip-flops
are sorted by the centre of their leaf from west to east and cut into 15 chains of equal length, and
each chain passes through its leaves one after another. A scan link has only a clock-to-output delay,
so a link between two leaves needs hold buffers for the skew between them, while a link within one leaf
needs none. In run route-3, ordering by leaf left 1,034 such links in place of 11,333 with the order by
location, and the scan links' hold buffers fell from 8,496 to 892.

Hold is repaired after the tree with a 5 ps margin, on estimated wires whose clock insertion matches
the extraction (281.0 against 281.5 ps at SS in run route-3), and again on the extracted wires of the
routed layout with the 5 ps margin of the kit update ECO. It is not repaired on the global routes,
which put the clock's insertion about a quarter above the extraction (218.6 against 174.3 ps at FF in
route-3), so that a repair there pads every input port. The kit update ECO, too, repairs on the
extracted wires.

The kit update bans every xp33 and xp67 cell in all Vts, and the SLVT AND-OR and OR-AND gates of five or
more inputs, and raises wire capacitance by 10% on M1 to M3 and 6% on M4 to M7. The frozen design's
dont-use list already keeps out every banned cell, so the update's ECO only repairs the extra capacitance,
within 5% of the standard-cell instances, with macros, pins and outline unchanged.
