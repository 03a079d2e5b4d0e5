ondatra_chest specification, release 1.4
========================================

ondatra_chest is the uplink channel estimator and combiner of the NTN payload's baseband die. It serves
one group of beams of a regenerative LEO payload that runs a Ka-band NR uplink (100 MHz carrier, 120 kHz
subcarrier spacing, 66 PRBs, four receive beam ports). For each beam it takes the DMRS symbols, computes
per-pilot least-squares estimates, fits the intra-slot Doppler drift of every fit group against the beam
tracker's prior, builds a channel grid, and then equalizes the beam's data symbols into one stream of
subcarriers with a SINR figure. The die carries four instances, and each instance serves eight beams per
125 us slot on ASAP7. One layout is signed off in two speed grades, with ``clk_core`` at 1.1 GHz and at
1.25 GHz, at the same cycle counts.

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

X is 16 bits wide (the magnitude of each part of X stays below 23,200). The pilot store word of pilot n of DMRS symbol k holds the four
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
     - 2,923 + l0 (bound 3,600)
   * - data
     - 10 x 396 beats at one beat every two cycles
     - 7,920
   * - beam
     -
     - about 12,430

Eight beams take 99,423 of the slot's 137,500 cycles in the testbench's workload run, which leaves about
38,000 for backpressure. The
phases of one beam run in sequence, because the pilot store and the grid each hold one beam. The only
overlap is the equalizer draining beam b while beam b+1 loads, which is safe because a DMRS load takes at
least 396 cycles and the equalizer drains in 17.

The requirement states the fit bound at N = 4 and g = 1. There the phase pass takes 3 cycles and the
derotation pass 4 cycles for each of the 396 pilots (2,772 cycles), and the chain of the first group, the
grid build's last group and the hand-over to ingress add 133 cycles, for 2,905 plus l0 cycles, l0 being
the slot index of the first data symbol (0 to 4), which the phasor prefetch reaches one symbol a cycle
from symbol 0. The slowest case of the locked runs is N = 4 and g = 2, at 2,923 cycles with l0 = 0, since
its first derotation pass starts later. The phase pass of later groups runs while the CORDICs work on
earlier ones, so the multipliers wait mainly at the start and at the end of a beam. The fit pipeline
below gives the cycles of each step.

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

Cell census by unit
~~~~~~~~~~~~~~~~~~~

The requirement estimates about 51,000 instances. ``make unit-census`` synthesizes the block with each
unit kept in place and counts its standard cells, so the units add up to the whole (the flat synthesis
of the same RTL has about 650 cells fewer, since logic is then shared across unit borders). Release 1.0
(commit 5c3772d, census taken at commit 4813a66 with the same RTL) gives:

.. list-table::
   :header-rows: 1

   * - unit
     - estimate
     - release 1.0 cells
     - flip-flops
     - other cells
     - area (um^2)
   * - ingress and LS
     - 4,000
     - 3,954
     - 764
     - 3,190
     - 502.0
   * - drift fit
     - 15,000
     - 44,071
     - 7,171
     - 36,900
     - 5,561.2
   * - grid build
     - 4,000
     - 11,071
     - 3,031
     - 8,040
     - 1,587.7
   * - equalizer lanes
     - 24,000
     - 26,690
     - 4,792
     - 21,898
     - 3,539.2
   * - egress and control
     - 4,000
     - 5,032
     - 2,083
     - 2,949
     - 836.4
   * - top and wrappers
     -
     - 209
     - 8
     - 201
     - 22.2
   * - total
     - 51,000
     - 91,027
     - 17,849
     - 73,178
     - 12,048.7

Release 1.1 recovers area in the order of the overshoot: the fit (29,071 over), the grid build (7,071),
the equalizer (2,690) and egress and control (1,032). Ingress and LS are within their estimate.

The fit's census after each of its release 1.1 changes, from ``make unit-census``:

.. list-table::
   :header-rows: 1

   * - fit
     - cells
     - flip-flops
     - other cells
     - area (um^2)
   * - release 1.0
     - 44,071
     - 7,171
     - 36,900
     - 5,561.2
   * - iterating CORDICs
     - 37,765
     - 5,500
     - 32,265
     - 4,592.1
   * - three real products for each complex product
     - 36,248
     - 5,184
     - 31,064
     - 4,375.6
   * - products in one cycle, operands registered once
     - 33,726
     - 4,851
     - 28,875
     - 4,088.3
   * - pilot power summed over the ports first, shorter tags
     - 32,285
     - 4,424
     - 27,861
     - 3,887.7
   * - one-cycle normalization, single read selects and flags
     - 32,023
     - 4,268
     - 27,755
     - 3,851.4
   * - products added straight into the sums
     - 30,944
     - 3,815
     - 27,129
     - 3,654.0
   * - phasors of two groups
     - 30,765
     - 3,690
     - 27,075
     - 3,619.4
   * - one correlation sum, each other symbol in turn
     - 29,554
     - 3,554
     - 26,000
     - 3,482.0

The fit stays at about twice its estimate of 15,000 cells. Its arithmetic alone comes close to the
estimate, because the bound of 3,600 cycles needs four exact complex products and eight squares in every
cycle of both passes. Three complex multipliers would already take 2,772 x 4 / 3 = 3,696 cycles for the
passes at N = 4, g = 1. ``make unit-census`` on copies of the fit in which one part was replaced by a
trivial function gave these shares (with the equalizer on release 1.0's rotating CORDIC, where the fit
has 29,385 cells):

.. list-table::
   :header-rows: 1

   * - part
     - cells
   * - twelve real products, three for each port
     - 7,351
   * - squares and sums of the pilot power
     - 2,219
   * - vectoring and rotating CORDICs (each synthesized alone)
     - 2,421
   * - selection of the read data from the eight pilot banks
     - 1,152
   * - scaling of the three-symbol anchors
     - 1,136

These parts come to 14,279 cells. The 3,554 flip-flops add about as many cells again, because the
library's flip-flops have only an inverted output and the registers keep their polarity, so nearly every
one has an inverter beside it. They hold the pipeline that 909 ps needs, the correlation and derotated
sums, the anchors, three lines, two groups of phasors and the tracker's prior table.

Three attempts brought the fit from 44,071 to 29,554 cells, with the same results and within the same
cycle budget. The first made the changes of the plan: the iterating CORDICs, three real products for
each complex product, and products formed in one cycle (33,726). The second removed registers that
neither timing nor the schedule needs: the pilot power summed over the ports first, the normalization in
one cycle, single read selects and flags, the products added straight into the sums, and two groups of
phasors (30,765). The third changed the order of the phase pass, so one correlation sum serves every
other symbol (29,554). Two smaller forms were tried and not kept: one rounding adder for each anchor part
gave 178 cells fewer, less than the spread between syntheses, and a leading-sign form of the
normalization was larger.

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
output, 50 ps setup and hold), derated by 10% in its arcs and in its setup and hold times (55 ps
each). Every figure that rests on that view is an estimate. Read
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

Each macro's clock passes through a gate of its own in the SRAM wrapper (``u_clock_gate``,
``ondatra_macro_clock_gate``), enabled by the access's chip enable and opened by ``scan_en``. The chip
enable stays connected, so the macro sees the same accesses. After a cycle without an access the macro
gets no edge and holds its read data, which the design never uses, as before. The gate is ICGx8DC, the
strongest gate cell of the kit, because the macro's clock pin takes about 25 fF and ICGx2 would give
about 150 ps of slew there at SS against the 60 ps limit (ICGx8DC gives about 48 ps by the kit's
tables, and no buffer follows it). Its enable is a full-cycle path from registers, checked at the
gate's clock pin.

The SRAM model charges 1.345 pJ on each clock edge whatever the chip enable, about 2.96 mW a macro at
1.1 GHz, so the gates save that share of each macro's cycles in which it is not accessed. The shares on
the workload (run ``+test=workload +seed=1``, 100,055 ``clk_core`` cycles after the core reset) come from
``make macro-clock-check``, which also finds exactly one gated edge for every access and none without:

.. list-table::
   :header-rows: 1

   * - macros
     - accesses each
     - share of cycles
   * - pilot banks 0 and 1 (DMRS symbol 0)
     - 7,920
     - 7.9%
   * - pilot banks 2 to 7
     - 4,752
     - 4.8%
   * - grid bank 0
     - 39,512
     - 39.5%
   * - grid bank 1
     - 39,424
     - 39.4%

Every data beat reads both grid banks, so they stay busy about 40% of the cycles. The gates therefore
save about 22.4 mW on the pilot banks and about 3.6 mW on the grid banks.

Fit pipeline
------------

The fit has four complex multipliers, one for each port, and two iterating CORDICs, one for the phases
(``ondatra_cordic_vector``) and one for the phasors (``ondatra_cordic_rotate``). A CORDIC takes two
micro-rotations a cycle. An operation started in cycle t gives its result in cycle t + 9, held until the
next result, and the next operation can start in cycle t + 8.

The multipliers work on one group at a time, in two passes. The phase pass of a group reads the reference
symbol and one other symbol of a pilot each cycle. It takes each other symbol over all the group's pilots
before the next, so one accumulator sums the correlations of each other symbol in turn. The derotation
pass reads one symbol of a pilot each cycle, with the symbol's phasor, and takes each pilot over all its
symbols. The phase pass has priority, and runs up to three groups ahead of the derotation pass, because
the fit keeps the lines of three groups. Between the two passes a group goes through these steps:

1. Each sum is complete eight cycles after its last read. It is normalized in that cycle and held until
   the vectoring CORDIC starts on it, at most one sum every eight cycles.
2. Each phase is unwrapped in the cycle in which it arrives, and its slope and intercept products are
   summed in the next four cycles. The line is written five cycles after the group's last phase.
3. The rotating CORDIC takes the N phases of each written line in turn, one every eight cycles. The
   phasors of two groups are kept, so a group's first phasor waits until the derotation pass two groups
   before it has ended. The derotation pass of the group can start in the cycle after its last phasor is
   written.

A sum waits for the vectoring CORDIC in the register of the CORDIC's operands, since the accumulator
restarts with the next symbol's first pilot. At g = 1 a sum is complete every six cycles, so the waits
grow, but within a group by no more than five cycles. A phase pass therefore starts only once the
vectoring has started the last sum of the group before, so that every sum finds the register free. This
holds back only the phase passes at the start of a beam, because later each phase pass follows a
derotation pass.

A beam of one symbol has no phase pass. Each group's line is written with the prior as its slope as soon
as a slot is free, and the rotating CORDIC computes one phasor for it.

.. list-table:: Fit cycles at N = 4
   :header-rows: 1

   * - step
     - g = 1
     - g = 2
   * - phase pass of a group
     - 18
     - 36
   * - vectoring, from the last read of the phase pass to the last phase
     - 22
     - 18
   * - unwrap and line fit, from the last phase to the line
     - 5
     - 5
   * - phasors, from the line to the last phasor
     - 35
     - 35
   * - derotation pass of a group
     - 24
     - 48
   * - one group, once the passes alternate
     - 42
     - 84
   * - start of the first derotation pass
     - 82
     - 128
   * - fit latency, bound 3,600 (release 1.0)
     - 2,905 + l0 (2,874)
     - 2,923 + l0 (2,914)

The step cycles follow from the RTL and were checked against a trace of the testbench's ``shapes_b`` run
(its first beam, N = 4, g = 1) and ``workload`` run (N = 4, g = 2), with the fit alone changed. The fit
latency is the testbench's, from the last DMRS beat until ingress takes data, in the same runs of
``signoff run --only design,bench`` on the release 1.1 RTL, in which the grid build's write-back (see
Grid build schedule) also paces the fit. At g = 2 the first derotation pass waits for the third phase
pass, which the vectoring of the first two groups holds back. The workload's eight beams take 99,423
cycles against release 1.0's 99,351, eight times the 9 cycles that the fit adds to each of its beams.

The derotation pass of a group also waits for the grid build. It starts only while ``grid_ready`` is
high, and not before the grid build has counted the first anchor of the group before, two cycles after
that anchor. The grid build therefore sets part of the fit latency, most at fewer DMRS symbols, whose
passes are shorter. A change to the grid build must keep within what the bound leaves at N = 4 and
l0 = 4: (3,600 - 2,927) / 33 = about 20 cycles a group at g = 2, and (3,600 - 2,909) / 66 = about 10
cycles a group at g = 1.

Each complex multiplier forms the product of the symbol X = a + jb and the other operand Y = c + jd with
three real products, a (c + d), d (a + b) and c (b - a). The real part of X Y is the first less the second,
and the imaginary part the first plus the third. The phase pass takes the conjugate of the reference
symbol, so its first product is a (c - d) and the second is added. The sums and differences are 17 bits
wide, so the products are exact. The pilot power adds the squares of the four ports' parts in two halves,
then the halves, and only then the symbols of the pilot, so one 36-bit sum serves all four ports. A read
issued at clock edge e moves through these registers:

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - edge
   * - read selects and the phasor
     - one set
     - e+1
   * - read data
     - 64 bits for each port
     - e+2
   * - operands and their sums
     - 115 bits for each port
     - e+3
   * - real products, halves of the power
     - three 33-bit products for each port, two 33-bit halves
     - e+4
   * - derotated sums, power of the symbol
     - 34-bit I and Q for each port, 34 bits
     - e+5
   * - port sum of the correlation, power of the pilot, anchor parts
     - two 25-bit parts, 36 bits, eight 18-bit parts
     - e+6
   * - correlation sum, anchors (N other than 3)
     - 29-bit I and Q, the anchor outputs
     - e+7
   * - anchors for N = 3
     - the anchor outputs
     - e+10

Each product is formed in one cycle from a single register for each operand, and its real and imaginary
parts are added straight into the port's derotated sums. Release 1.0 split each product at bit 8 of its
second operand, gave each multiplier its own copy of its operands, and registered the products and the
port pairs once more, so its pipeline was two cycles longer. Placement of the smaller fit keeps more than
the 25 ps of setup margin at SS that the kit update needs without them. ``make place`` gave these worst
setup slacks at SS after its repair, with the equalizer still on release 1.0's rotating CORDIC:

.. list-table::
   :header-rows: 1

   * - fit at
     - whole block
     - fit paths
     - whole block before repair
   * - products in one cycle, operands registered once
     - +41.3 ps
     - +43.0 ps
     - -73.2 ps
   * - one-cycle normalization, single read selects and flags
     - +42.0 ps
     - +42.8 ps
     - -126.7 ps
   * - products added straight into the sums
     - +44.2 ps
     - +44.2 ps
     - -107.6 ps
   * - one correlation sum, each other symbol in turn
     - +45.9 ps
     - +45.9 ps
     - -107.3 ps

At the last of these changes ``signoff run --only mutants,coverage`` caught 27 of 30 mutants (19 of 20 in
control logic) and covered 97.9% of lines and 97.6% of branches. The fit's two survivors change only bit
30 of a derotated sum in its clamp, which no testbench run reaches, and the value that the anchor output
holds between anchors. The fit's uncovered lines are the saturation branches of the anchors, the anchor
parts and the slope. ``make equivalence`` proved the placed netlist equal to the RTL. These runs, like
the placements above, used the equalizer on release 1.0's rotating CORDIC. The clock tree, routing and
the full sign-off of the smaller fit were not run.

Fit clock gates
~~~~~~~~~~~~~~~

The fit's registers are gated by register stage, not by pass, because both passes use the same operand,
product and sum registers and a pass's results move on for up to ten cycles after its last read. Each gate
opens while a pipeline slot that feeds its registers is valid, so the bubbles between passes and the
drain at the end of a beam keep their edges. The read, operand, product and sum stages share one enable,
the OR of ``issue_next`` (the scheduler's block is not idle), ``issue_valid`` and ``tag_valid[1]`` to
``tag_valid[6]``, and are spread over four gates to keep each gate's load small. The flip-flop counts are
those of the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable
     - flip-flops
   * - ``u_clock_gate_read``
     - issue, tags, read selects, phasor operand, read data
     - shared
     - 371
   * - ``u_clock_gate_operand``
     - operands and their sums
     - shared
     - 461
   * - ``u_clock_gate_product``
     - products, halves of the power
     - shared
     - 464
   * - ``u_clock_gate_sum``
     - derotated sums, power, correlation and its group sum
     - shared
     - 450
   * - ``u_clock_gate_anchor``
     - anchor parts, three-symbol lanes and their held power and tag
     - ``anchor_now``, ``third_second``, ``third_third``, ``third_fourth``
     - 463
   * - ``u_clock_gate_output``
     - anchor outputs, group slope and intercept
     - ``out_valid``
     - 177
   * - ``u_clock_gate_line_fit``
     - vectoring operands, unwrapped phase, weighted sums, phasor angle
     - ``landing``, ``vector_done``, ``fit_busy``, ``weighted_valid``, ``rotate_prepare``
     - 202
   * - ``u_clock_gate_configuration``
     - beam configuration and prior
     - ``start_delay[0]``, ``start_delay[1]``
     - 62
   * - ``u_clock_gate_prior``
     - tracker prior table
     - ``prior_stage_valid``, reset
     - 160

Each gate has an assertion that fails when its enable is low, with ``scan_en`` low, while one of the slots
that feed its registers is valid. The assertions name the slot valids, not the enable's expression, so an
enable that loses a slot fails in the assertion runs (``make assertions``). ``make assertions-fit-bad``
removes ``tag_valid[6]`` from the shared enable and shows the workload run failing on the sum stage's
assertion. Because a pass is longer than the six tags, ``tag_valid[2]`` to ``tag_valid[5]`` are never the
only valid slot, and removing one of them alone changes no edge.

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
   * - lane products
     - 2
     - e+4, e+5
   * - port sum
     - 1
     - e+6
   * - drift rotation
     - 2
     - e+7, e+8
   * - scaling
     - 1
     - e+9
   * - shift and saturation
     - 1
     - e+10
   * - hold
     - 4
     - e+11 to e+14
   * - output register
     - 1
     - e+15
   * - second subcarrier
     - 1
     -

The first subcarrier of the beat is transferred at edge e+16 and the second at e+17, so the latency is 17
cycles. The first subcarrier of a beat is taken from the first transport register into the lane at e+3,
since that register holds the beat until the next beat arrives there at e+3 at the earliest. The second
transport register keeps only the second subcarrier (96 bits), which goes into the lane at e+4. The
arithmetic takes seven stages after the interpolation, and the result is held for the other four, because
the demapper aligns to exactly 17 cycles and the 32-bit result is the narrowest point of the pipeline.
The SINR is formed at e+7 from the reciprocal code and the group's noise log, and travels beside the
data.

The pipeline never stalls. The egress FIFO holds 24 subcarriers. Ingress admits a data beat only if the
subcarriers in the FIFO and in flight, together with the beat, will have left the FIFO by the time the beat
arrives while ``out_ready`` stays high. So the FIFO cannot overflow, every beat leaves exactly 17 cycles
after it was accepted unless ``out_ready`` falls during its flight, and a stall of s cycles delays
admission by s cycles rather than by a whole pipeline drain. The egress counts the subcarriers admitted
and not yet transferred, taking each data beat at the edge that accepts it (``in_valid`` and ``in_ready``
in the data symbols), and allows the next beat while at most 17 are outstanding after that edge, the
beat's own two included. Since ``in_ready`` is a register, that decision governs the acceptance two edges
later. The count's next values are formed from its register alone, so that the accepted beat from the
west edge and the transfer from the east edge only select among them. ``out_ready`` reaches neither the
lanes nor ingress except through that count.

Every multiplier of the equalizer is a whole product in one stage. Release 1.0 split each multiplier into
byte parts and copied their operands after its first placement, which failed setup by up to 103 ps
without timing repair (run place-1). The placement has repaired timing to a margin of 25 ps since then,
and after ``make place`` every equalizer path of release 1.1 meets setup at SS with more than that margin
(Equalizer area below gives the worst path of each step).

Phasor prefetch
~~~~~~~~~~~~~~~

Every group of every data symbol needs its phasor R = ROT(wrap16(icpt_j + slope_j x d(l))) when its
first subcarrier reaches the rotation. The phasors are computed ahead of the data. The prefetch reads the
group's line word in a cycle that carries no anchor read (a data beat needs one anchor read per bank
every two cycles), registers it in the next cycle, and forms the phase in the cycle after. The phase then
waits for the phasor CORDIC, which iterates two micro-rotations a cycle: a start in cycle t gives the
phasor in cycle t + 9, and the CORDIC takes its next start in cycle t + 8. The phasor and the group's
noise log go into a queue of four entries. The group's first subcarrier takes them from the queue at
e+6, and forms the phasor sums for the rotation on the way. A line word is read only when all of these
hold:

- the queue has room for the group, counting the groups still on their way to it;
- no anchor read is issued in the same cycle;
- no other line word or phase is on its way to the CORDIC, so a waiting phase is never overwritten.

A group lasts at least 12g cycles (6g beats at one beat every two cycles), and the CORDIC needs 8 cycles
a phasor, so it keeps up with the data at g = 1 with 4 cycles a group to spare. After ``grid_done`` the
data beats are admitted once the first phasor is written, 9 cycles after its start (16 in release 1.0),
and the first group takes it about 10 cycles later. While the queue fills, the phasor of group k of that
symbol is written 8k cycles after the first, and the group arrives 12g x k cycles after the first, so
the phasor leads by about 10 + (12g - 8) x k cycles. Once the queue is full, from group 4 at g = 2 and
group 6 at g = 1, the line word of group k is read as group k - 4 leaves the queue and its phasor is
written about 14 cycles later, so the lead is the smaller of 10 + (12g - 8) x k and 48g - 14 cycles.
The queue has no check of its own: a late phasor would be taken as the stale entry of four groups
before. The nine locked runs compare every output subcarrier with the reference model, which such a
phasor changes unless it equals the fresh one. The runs were also simulated with a monitor on the
queue, which is not kept in the repository, on the merged RTL of release 1.1:

.. list-table::
   :header-rows: 1

   * - group
     - fewest cycles from write to read, g = 1
     - g = 2
     - release 1.0, g = 1
   * - group 0 of the first data symbol
     - 10
     - 10
     - 10
   * - groups 1, 2 and 3 of the first data symbol
     - 14, 18, 22
     - 26, 42, 58
     - 21, 32, 43
   * - groups 4 and later of the first data symbol
     - 26
     - 74
     -
   * - every group of later symbols
     - 34
     - 82
     - 27

The backpressure run (g = 2) leaves at least 82 cycles. Since the first phasor comes 7 cycles sooner
than in release 1.0, the grid is ready for data 7 cycles sooner after the last DMRS beat.

Lane products and port sum
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane forms conj(H_p) y_p of its port from three products instead of four. With the 14-bit channel
(HI, HQ) and the 12-bit sample (yI, yQ) of port p:

- c_p = yI (HI - HQ), from a 15-bit channel difference;
- the real part is c_p + HQ (yI + yQ);
- the imaginary part is c_p + HI (yQ - yI).

The port sum adds the three kinds of product over the ports separately, so v = (vI, vQ) and the
rotation's pre-sum vI + vQ come out of one stage:

- vI = C + SR and vQ = C + SI, with C the sum of the c_p, SR the sum of the HQ (yI + yQ) and SI the sum
  of the HI (yQ - yI);
- vI + vQ = 2C + SR + SI.

Every product is exact in 27 bits, every sum over the ports in 29 bits and vI + vQ in 30 bits, so the
results are the same bits as release 1.0's four products and pair sums.

.. list-table::
   :header-rows: 1

   * - edge
     - registers
   * - e+3
     - beside each lane: HI, HQ, yI, and the sample sums yI + yQ and yQ - yI (13 bits)
   * - e+4
     - in each lane: HI - HQ, yI, HQ (yI + yQ) and HI (yQ - yI)
   * - e+5
     - in each lane: c_p. Beside the lanes: SR and SI
   * - e+6
     - vI, vQ and vI + vQ

The sample sums are formed in the interpolation stage, where the samples only pass a select. The
channel difference takes the first lane stage instead, since the interpolation add before e+3 had only
+53 ps of placed slack in release 1.0.

Drift rotation
~~~~~~~~~~~~~~

The port sum v is rotated by the group's phasor R = (RI, RQ) with three products:

- c = RI (vI + vQ);
- the real part of v R is c - vQ (RI + RQ);
- the imaginary part is c + vI (RQ - RI).

The phasor sums RI + RQ and RQ - RI (17 bits) are formed once a group, as the phasor is taken from the
queue. The rotation keeps bits 43 to 14 of v R, so each product is kept to 44 bits at e+7, and the two
parts of bits 43 to 14 (30 bits) are registered at e+8. The result is the same as with four products.

Scaling
~~~~~~~

Each part of the rotated sum is multiplied by 2,048 + mant into 42 bits at e+9, and shifted and
saturated at e+10. The reciprocal code travels beside the data, and its mantissa is taken for the
product at e+8 and its shift field for the shift at e+9.

Equalizer area
~~~~~~~~~~~~~~

Release 1.1 took the equalizer's area down in the steps below. The cells and flip-flops are from
``make unit-census`` and the slack is the worst setup slack of an equalizer path at SS after ``make
place``, both at the step's commit. The nine locked runs pass at every step, with bench_eq_latency_cycles
17. From the iterating CORDIC on, every figure was taken with release 1.0's fit, as described under
Phasor prefetch.

.. list-table::
   :header-rows: 1

   * - step
     - cells
     - flip-flops
     - worst slack (ps)
   * - release 1.0
     - 26,690
     - 4,792
     - +36.2
   * - lane products with three multipliers
     - 25,042
     - 4,308
     - +42.9
   * - drift rotation with three multipliers
     - 23,682
     - 4,034
     - +41.3
   * - scaling in one product
     - 22,609
     - 3,797
     - +42.6
   * - iterating phasor CORDIC
     - 20,355
     - 3,084
     - +42.8
   * - port sum by kind of product
     - 19,265
     - 2,644
     - +43.7
   * - second transport register for the second subcarrier only
     - 19,057
     - 2,548
     - +43.1

The requirement estimates 24,000 cells for the equalizer at four lanes, and the last step leaves it 4,943
cells below that. The worst equalizer paths after the last step are a lane's product c (+43.1 ps), the
rotation products (+43.8 ps), the scaling product (+49.2 ps), the port sum (+65.6 ps) and the samples
from the transport registers (+104.2 ps).

At the last step, ``signoff run --only mutants,coverage`` catches 27 of 30 mutants (19 of 20 in the
control logic) with 97.9% of lines and 97.5% of branches covered, and ``make equivalence`` proves the
placed netlist equal to the RTL, both with release 1.0's fit. No surviving mutant changes the equalizer's
logic.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``, 1.1 GHz grade
     - ``fast``, 1.25 GHz grade
     - ``shift``, scan shift
   * - ``clk_core``
     - 909 ps
     - 800 ps
     - 10 ns
   * - ``clk_reg``
     - 10 ns, asynchronous to ``clk_core``
     - 10 ns, asynchronous to ``clk_core``
     - 10 ns

The modes are ``func``, ``fast`` and ``shift``, each with its own SDC. The two functional modes differ
only in the core period and the port budgets, which in ``fast`` are the same shares of the period as the
requirement gives for ``func``. Uncertainty is 27 ps for setup and 8 ps for hold in every mode, and
derates are 5% early and late, with 10% more on the macros' arcs and their setup and hold times. Every
crossing and the raw resets are bounded to 800 ps in every mode, one core period of the faster grade.
Synthesis and every setup repair of the layout time the ``fast`` mode, which meets the ``func`` budgets
too, since each of them is at least as long. Hold is the same in all three modes.

The functional modes hold ``scan_en`` at 0. Scan shift leaves it free against ``clk_core`` with its
port budget, since with SE held at 1 the timer passes no rising edge through the kit's clock gates. Its
paths into ``clk_reg`` are left untimed, because there it would be a crossing whose 800 ps bound its 40%
budget alone exceeds: the SE checks of chain 15's 494 flip-flops are disabled, chain 15's scan output
gate is held at 1, and the register port's ten gates' SE at 0, which keeps their clock arc. Case
analysis at 1 on chain 15's scan enables would make the register port a constant shift register in the
crossing check, which takes ``scan_in`` as 0. So every register is clocked and every endpoint
constrained in all three modes.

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

Counter clear
~~~~~~~~~~~~~

A write of 1 to CONTROL[1] inverts ``u_regs.clear_toggle``, a ``clk_reg`` register that the register-port
reset clears. The write decode is the one that the commit uses. The toggle is a crossing of its own, a
single bit into the two-stage synchronizer ``u_control.u_sync_clear``, and the sign-off settings that
the frozen block and the kit update ECO share list it as such. The edge detector ``u_control.clear_last`` loads the synchronizer's
output in every cycle and has no reset. The clear pulse is
``clear_seen != clear_last`` while neither the core reset nor the register reset as the core sees it is
asserted. It shares the core reset's branch of the counters' update, so an event at the clearing edge
is not counted. The change adds exactly four flip-flops (the toggle, the two synchronizer stages and the
detector) and a few gates.

Resets (design review C2). The core drops a clear while it sees either reset, and the detector follows the
synchronizer through both, so the toggle's return to 0 in a lone register reset is never taken as a
clear, whether one clear or two were written before. The minimum reset length is enough for this. With
a register reset of that length, the toggle returns to 0 at the fourth ``clk_reg`` edge after the pin
falls at the latest (two synchronizer edges, one more for a late resolution, and the loading edge). The
core's synchronizer passes the change within three ``clk_core`` cycles and the detector follows in the
fourth, so both have followed it before the pin rises, and the core goes on seeing the register reset
for two more edges after the pin rises.

Window after the acknowledge (design review C3). The register port reads a copy of the status word, which
crosses by its own free-running toggle loop, so a word loaded before the clear can land after the
clear's acknowledge. The interface description bounds that window. Let e1 be the ``clk_reg`` edge that
raises the clear's ``reg_ack`` and flips the toggle, e2, e3 and so on the edges after it, T the ``clk_reg``
period and t the ``clk_core`` period. Each step below allows one late resolution in every synchronizer
and relies on 4t being at most T, which the interface description's rule that ``clk_core`` runs at least
four times as fast as ``clk_reg`` guarantees.

- The core clears the counters at the third or fourth ``clk_core`` edge after e1, less than 4t after it,
  so before e2.
- The last status word loaded at or before the clearing edge was therefore loaded before e2. The
  register block's synchronizer takes it at e2 at the latest, passes it at e4 at the latest, and the copy
  loads it at the next edge, by e5.
- The acknowledge of that transfer crosses back through the core's synchronizer, and the core loads the
  next word, which holds only counts taken after the clear, less than 4t after the acknowledge, before
  e6. By the same steps that word is in the copy by e9.
- A read returns the copy as it stood before the edge that raises its ``reg_ack``, so a read
  acknowledged at e10, nine cycles after e1, or later sees that word or a newer one.

The bound is reached only as t approaches T/4. A late resolution at e2 or e6 needs a status word
loaded just before that edge, but the first word is loaded before e1 + 4t and the next less than 4t
after the copy takes the first. At 909 ps, 4t is 3.64 ns (3.2 ns at 800 ps), so neither late
resolution can occur and the cleared counts reach the copy before the bound.

Design sizes and margins
------------------------

Cycle budget. A beam takes 1,584 + 2,923 + 7,920 = 12,427 cycles at N = 4 and g = 2. Eight beams take
99,423 of 137,500 cycles in the testbench's workload run, so the slot has 28% spare for backpressure and
bubbles.

Fit bound. 396 x (2N - 1) = 2,772 cycles at N = 4, plus 133 cycles at g = 1 and 151 at g = 2 for the
chain of the first group, the grid build's last group and the hand-over, plus l0 cycles for the phasor
prefetch, at most 2,927 against 3,600.

Egress latency. 1 + 2 + 1 + 2 + 1 + 2 + 1 + 1 + 4 + 1 + 1 = 17 cycles, as the equalizer pipeline table
gives.

Release 1.1 as a whole. The unit sections give each step's figures as measured with that unit alone
changed. On the merged RTL of the freeze, run signoff-10 gives: placement at SS +43.6 ps of setup
slack after its repair, the routed frozen block +43.3 ps and the kit update ECO +37.9 ps at sign-off,
so the 25 ps margin for the kit update holds; 28 of 30 mutants caught (20 of 20 in control logic);
98.3% of lines and 98.1% of branches covered.

Port budgets inside the block, with 27 ps of uncertainty and 5% derates:

.. list-table::
   :header-rows: 1

   * - interface
     - outside, ``func``
     - inside, ``func``
     - outside, ``fast``
     - inside, ``fast``
   * - ingress, inputs and ``in_ready``
     - 410 ps
     - about 450 ps
     - 360 ps (45%)
     - about 395 ps
   * - egress, outputs
     - 455 ps
     - about 405 ps
     - 400 ps (50%)
     - about 355 ps
   * - ``out_ready`` to about 45 enables
     - 455 ps
     - about 400 ps
     - 400 ps (50%)
     - about 345 ps
   * - tracker inputs, from the mean register arrival
     - 590 ps
     - about 290 ps
     - 520 ps (65%)
     - about 253 ps
   * - tracker outputs, from the ``clk_core`` pin
     - 590 ps
     - about 290 ps, of which about 90 ps are clock insertion
     - 520 ps (65%)
     - about 253 ps, of which about 80 ps are clock insertion
   * - register port and scan
     - 40%
     - 60% less uncertainty
     - 40%
     - 60% less uncertainty

The tracker outputs' pins stand on a 24 um stretch of the north edge centred on the ``clk_core`` pin, and
their registers are moved into the rows under them after global placement, so that the tracker branch,
which starts at the clock pin's buffer, stays short. The tracker's registers reach the fit through a
second register. The tracker outputs' budget counts from the ``clk_core`` pin, so that the tracker's
share of about 320 ps inside the block includes the clock insertion. That share has to hold the
insertion, clock to output and the wire, so the registers of the tracker outputs are clocked from a
short branch under the buffer at the ``clk_core`` pin, at about 90 ps of insertion at SS, and both
SDCs refer the tracker outputs to the clock pin. From the pin an output then has
909 - 590 - 27 - 90 = 202 ps for clock to output and the wire in ``func``, and 800 - 520 - 27 - 80 =
173 ps in ``fast``. The second register stage absorbs the
skew of about 190 ps between that branch and the common level.

The tracker inputs' budget counts from the mean register arrival, as for the other ports. Their
registers stay on the common level, and an input captured there has 909 - 590 - 27 = 292 ps (``func``)
or 800 - 520 - 27 = 253 ps (``fast``) for the wire, the input buffer and the setup time. A branch of
their own put the port registers outside the port-register window (run tracker-input-1), so they are
judged by their ``fast``-mode setup slack, at least 25 ps at SS.

Macro clock offset. The macros' clock pins are driven from a branch that arrives about 100 ps ahead of
the mean register arrival at SS (about 60 ps at FF). The macros need 55 ps of input hold, 50 ps derated by 10%;
with registers launching 60 ps after the macro's clock at FF and a clock-to-output of at least 15 ps,
hold has about 20 ps to spare without a buffer on each of the 1,380 macro inputs, and the read path gains
the same 100 ps at SS.

Outline. The die is 1.45 wide to 1 high, sized from the synthesized area at 52% utilization (cells and
macros over the core), and is fixed at RTL freeze. The ten macros cover 10 x 1,404 = 14,045 um^2.

RTL freeze. The RTL is frozen at commit b260c6e, the last change to rtl/, which mends the ingress's
``in_ready`` decisions and the egress's admission count against the interface description (each with a
failing directed test). Its synthesis in the ``fast`` mode gives 63,602 cells (63,592 standard cells and
the ten macros) and 21,707 um^2 by the libraries' areas, 15.4% of them SLVT. The floorplan keeps release
1.1's outline, which the netlist fills to 52.7%, within a point of 52%. A later RTL change needs a reason
from a report, a review finding or a failing test.

The RTL of release 1.4 was frozen at commit 420db25, which adds the two cuts of the 1.25 GHz grade (see
The 1.25 GHz grade). Its synthesis gives 64,761 cells and 21,770 um^2, 12.8% of them SLVT, which fill
the fixed core to 52.9%.

The RTL of release 1.3 was frozen at commit f4fce59, which holds the counter clear and the clock gates of
the SRAMs, the fit, the LS stages and the prior table. Its synthesis at 909 ps gives 61,241 cells and
21,417 um^2, which fill the fixed core to 52.0%.

The RTL of release 1.1 was frozen at commit f2adf27, the last change to rtl/ before release 1.3. Its synthesis
gives 61,237 cells (61,227 standard cells and the ten macros) and 21,412 um^2 by the libraries' areas.
The floorplan sizes the core from the cells' footprints in the layout views, 7,653 um^2, and the macros'
14,045 um^2. At 52% utilization and a 1.45:1 die that fixes the core at 248.08 x 168.21 um and the die at
256.72 x 176.85 um (45,401 um^2), with a 4.32 um margin. The SRAM row of 225.84 um then leaves 11.07 and
11.17 um at its ends (``make check-floorplan``). That is above the smallest die that the present row
allows, about 244.6 x 168.7 um, so the floorplan of release 1.0 is kept. The sign-off configuration
holds the die area between 45,360 and 45,440 um^2. A later RTL change needs a reason from a report, a
review finding or a failing test, and goes through the kit update's ECO rules once the block is closed.
The freeze was first declared at commit ce5a073. The sign-off command's RTL check of run signoff-9
then found registers that it could not pair with the netlist, and two commits renamed them (each grid
slot's registers, and the fit's three products), with the same cells. The renamed netlist is placed
differently, which moves the clock insertion (Clock tree and power).

Release 1.0 was frozen at commit 9a3931b, with 90,397 cells after synthesis and a die of
280.04 x 193.32 um.

The census by unit at the freeze, from ``make unit-census`` at commit f2adf27:

.. list-table::
   :header-rows: 1

   * - unit
     - estimate
     - release 1.0
     - release 1.1
     - flip-flops, release 1.1
   * - ingress and LS
     - 4,000
     - 3,954
     - 3,938
     - 764
   * - drift fit
     - 15,000
     - 44,071
     - 29,261
     - 3,554
   * - grid build
     - 4,000
     - 11,071
     - 4,763
     - 706
   * - equalizer lanes
     - 24,000
     - 26,690
     - 18,772
     - 2,548
   * - egress and control
     - 4,000
     - 5,032
     - 4,324
     - 2,024
   * - top and wrappers
     -
     - 209
     - 210
     - 8
   * - total
     - 51,000
     - 91,027
     - 61,268
     - 9,604

Three units stay above their estimates after at least three attempts each. The fit's arithmetic alone
(twelve real products, the squares of the pilot power, two CORDICs, the read selection and the
three-symbol scaling) takes about 14,300 cells before any register, and fewer multipliers would break the
3,600-cycle bound (Cell census by unit gives the steps). The grid build's four squarers, reciprocal and
write-back, and egress and control's FIFO and four configuration copies, are storage and arithmetic that
the function needs. The kit's flip-flops have only an inverted output, so most of the 9,604 flip-flops
come with an inverter.

The 1.25 GHz grade
------------------

The block keeps its function, cycle counts, outline and pins in both grades. Release 1.3's worst
register path took 841.3 ps at SS, 68 ps over the 773 ps that 800 ps leaves after the uncertainty, and
every path group loses 109 ps of slack against 909 ps. The RTL is pipelined only where a path takes more
than the period before placement's repair, at the narrowest cut, since repair at 773 ps otherwise swaps
much of the datapath to SLVT.

Run fast-1 synthesized and placed release 1.3's RTL in the ``fast`` mode. Before repair 94 endpoints
failed at SS (WNS -70.3 ps), and 14 of them took more than 800 ps, in three places:

.. list-table::
   :header-rows: 1

   * - path
     - before repair
     - cut
   * - beam counter ``u_control.beams``, a 16-bit increment mapped as a ripple of 15 gate pairs
     - -57.8 ps
     - The upper byte takes its carry from ``beams_low_full``, a register set while the lower byte is
       all ones. The count is the same in every cycle, and an assertion compares the register with the
       lower byte.
   * - the fit's read selects to its operand registers, one register driving 128 select gates along the
       SRAM row
     - -70.3 ps
     - ``symbol_select`` and ``reference_select`` are decoded in one copy for each port, 48 more
       flip-flops, so that each drives 32.
   * - pilot bank 7's read data to the fit's operand registers
     - -45.5 ps
     - Not cut. The narrowest cut inside the path is the word of each pin-facing pair after its parity
       select, 512 bits, and it would add a cycle to every pass of the fit. The path is 18 ps over with
       the SRAM's 10% derate, on wires that repair buffers.

The cuts add 49 flip-flops, about 18 um^2 against one point of fill (417 um^2), so no area recovery was
needed. No stage was added to the equalizer or the fit, so the fit latency (2,905 cycles at g = 1 and
2,923 at g = 2), the equalizer's 17 cycles and the phasor prefetch's lead are as before. Both CORDICs fit
800 ps at two micro-rotations a cycle (worst slacks before repair -17.9 and -1.4 ps, inside the period),
so each keeps one start every 8 cycles. After routing they hold the worst register paths of the block,
about +27 ps at SS in the kit update ECO.

The fit's read paths are short in cells and long in wire: before repair they pass six to eight weak
gates along the SRAM row, and their cells and the placement decide by how much they miss, from about
-7 to -127 ps in the trial placements, against +40 ps or more after repair in every one of them.

SLVT. At 800 ps synthesis and every setup repair take SLVT wherever a path falls short, and keep it
after later steps have made the path good again. Release 1.3's flow on release 1.3's RTL ended at 32.2%
of the design cells (run fast-1), over the limit of 28%. Synthesis therefore prices SLVT's leakage at a
fifth of the cell's area (12.8% SLVT synthesized, 0.9% more area), and after each setup repair the layout
swaps SLVT cells back to their LVT twins, most slack first, keeping each swap that leaves the cell's paths
a recovery margin: 50 ps at placement, 40 ps after the tree's hold repair and 35 ps on the global routes,
above the repair's 25 ps, for what the tree's skew, the routes and the hold buffers take later.

Tracker outputs. At 800 ps the tracker outputs have 800 - 520 - 27 = 253 ps from the ``clk_core`` pin,
and release 1.3's layout gave them up to 243.4 ps. Their pins now stand on a 24 um stretch of the north
edge centred on the clock pin, and their registers are moved into the rows under the pins after global
placement, so that the tracker branch stays short (about 80 ps of insertion at SS) and so does each
register's wire to its pin. The kit update ECO's clock-to-output is then 186.8 to 212.6 ps at SS, 40.4 ps
inside the budget.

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
SS are about 250 ps of insertion (260 ps as release 1.3's aim), 30 ps of skew at the port registers,
and 60 ps of slew at every clock pin. The port registers stay on the tree's common level, except the
tracker's, which hang on their own branch at the clock port as the budgets above require.

Release 1.2's routed tree reached 288.7 ps at SS by the sign-off command (run signoff-14, 285.2 ps by
the project's clock report), because the fit's datapath gate alone drove most of the fit's 3,554
flip-flops. Release 1.3 took three steps, each judged on the same
placement after the tree:

.. list-table::
   :header-rows: 1

   * - step
     - insertion at SS
   * - the fit's gate split by register stage (see Fit clock gates), no fit gate above 464 flip-flops
     - 271.5 ps after the tree, 275.7 ps routed
   * - larger leaf clusters (40 sinks in 60 um in place of 24 in 40 um)
     - 283.7 ps after the tree, not taken further
   * - the tree builder's skew bound at 40 ps in place of 20
     - 254.4 ps after the tree, 258.6 ps routed

The skew bound of 20 ps made the tree builder pad every branch to the slowest one. At 40 ps it pads
less, the port registers still lie within 7.3 ps of the mean at SS, and the repair after the tree
added fewer hold buffers (966 against 1,018). Larger clusters gave longer leaf wires, which the slew
aim answered with a deeper tree. The figures in the table are the flow's and the project's clock
report's. The routed frozen block of run signoff-15 reaches 258.6 ps at SS, 191.4 ps at TT and 152.8 ps
at FF in the clock report, and 256.7 ps at SS by the sign-off command. The kit update ECO keeps that
tree, and its 10% more wire capacitance on M1 to M3 and 6% on M4 to M7 put it at 262.4 ps at SS in the
clock report (154.9 ps at FF), 2.4 ps above the aim, which an ECO cannot mend without building the tree
again.

Each SRAM clock gate stands in the channel beside its macro's clock pin, and each pair of gates shares
a buffer under the SRAM branch's driver, which hangs on the trunk where its arrival comes nearest to
100 ps ahead of the mean register arrival at SS. The branch is sized for the macros' pins, with the
gates' delay in it. In the routed frozen block of run signoff-15 the gates' clock pins arrive at 118.2
to 129.0 ps at SS (69.2 to 78.7 ps at FF), and the macros' clock pins at 152.9 to 164.1 ps, 98.7 ps
ahead of the mean at SS (59.5 ps at FF), with at most 33.0 ps of slew at SS, 22.1 ps at TT and 16.4 ps
at FF. The gates' enables have at least 116 ps of setup slack at SS at their clock pins in the flow's
timing of that layout (grid bank 0), since they come from registers a full cycle earlier.

Register groups that would load every cycle without need are gated as well. The LS estimate's three
stages (503 flip-flops) take edges only while one of them holds a pilot beat, and the fit's prior table
(160) only on a tracker prior and in reset. In release 1.2's power report these groups were on the
free-running clock at about 1.4 uW a flip-flop, about 0.88 mW together. The ingress input register (192)
stays on its gate opened by ``in_ready``, because it must take every beat that the port accepts, and a
gate on ``in_valid`` would put the port's 410 ps input delay on a gate enable, whose clock arrives ahead
of the registers' clock.

The sign-off command's power on the workload (run ``+test=workload +seed=1``, typical corner, the
functional mode) rests on the SRAM's typical-only view and on the 5 mW that the specification assumes
for each macro, so it is an estimate. Release 1.2's report gave 97.8 mW, of which the macros drew
81.5 mW: the 50 mW assumed, about 1.3 mW of leakage and about 30 mW from the clock pins, which charge
1.345 pJ on every edge whether the macro is accessed or not. The macro clock gates take that last part
down to each macro's share of the cycles (see Memories). The fit's gates by stage and the gates of the
LS stages and the prior table take the clock and the flip-flops' power down further. By group, for the
frozen block:

.. list-table::
   :header-rows: 1

   * - power on the workload
     - release 1.2, run signoff-14
     - release 1.3, run signoff-15
   * - total
     - 97.8 mW
     - 69.2 mW
   * - macros (50 mW of it assumed)
     - 81.5 mW
     - 55.1 mW
   * - clock network
     - 3.6 mW
     - 2.5 mW
   * - flip-flops
     - 6.5 mW
     - 5.6 mW
   * - combinational cells
     - 6.3 mW
     - 6.0 mW
   * - leakage (in the groups above)
     - 1.4 mW
     - 1.4 mW

A macro's clock pin now draws 0.142 mW on pilot banks 2 to 7, 0.237 mW on pilot banks 0 and 1 and about
1.18 mW on each grid bank, against 2.96 mW each before, and each macro gate draws 9 uW at most. A
gate on both grid banks held open would add about 3.6 mW, and one on pilot banks 0 and 1 about 5.4 mW.
With the other gates' savings the total would still stay under the goal of 75 mW (72.8 and 74.6 mW), so
the goal alone no longer finds a dead macro gate. ``make macro-clock-check`` finds it, since it compares
each macro's gated edges on the workload with its accesses.

Note that the insertion depends on the placement and not only on the netlist. Run signoff-9 reached
258.3 ps with the same cells under the register names from before the freeze was moved. That netlist
was placed differently (the registers that kept their names lie a median 13 um apart in the two
layouts, and every signal pin except ``clk_core`` moved), and for it the tree builder gave ``clk_core``
one buffer stage less, 6.7 buffers from the port to a register on average against 7.8 in signoff-10.
Because the tree is balanced, the registers of every unit arrive 16 to 26 ps later in signoff-10. The
step is already in the flow's figure after the tree is built (259.8 against 279.1 ps), and routing
does not change it. A figure that includes the insertion is therefore taken from the release run. The
spare cells of release 1.2 moved the placement in the same way, and the insertion rose by 9.4 ps.

Signals route on M1 to M7. The grid has the cells' rails on M1 and M2, straps on M8 and M9, and via stacks
to the rails and to the macros' M4 supply stripes. The block's supply pins are its M9 straps. Static IR
drop is at most 3% on each rail, with 5 mW assumed for each macro.

Flip-flops and clock buffers are LVT, and logic is LVT and RVT, with SLVT kept well under the limit of
28% by the recovery after each setup repair (see The 1.25 GHz grade): 12.8% of the synthesized cells,
and 7.5% of the routed design cells of the head's working build (21.5% in release 1.3's run
signoff-15), with the LVT and RVT spares aside. The flow repairs setup in the ``fast`` mode with 25 ps
of margin at SS for the kit update, and the routed frozen block of run signoff-17 keeps +34.0 ps at SS
at 800 ps and +75.7 ps at 909 ps (+29.1 and +74.5 ps in its kit update ECO).

Scan and the kit update
-----------------------

Full scan is inserted after the floorplan by swapping every flip-flop for its scan twin, and stitched by
location after the first global placement into 16 chains. Chain 15 holds the ``clk_reg`` flip-flops, so no
chain mixes clocks. Every clock gate is opened by ``scan_en``. No chain ends on a synchronizer's first
stage.

Each scan output is driven through an AND2 of the chain and ``scan_en`` (``scan_out_gate_0`` to ``_15``),
placed at the chain's last flip-flop, behind the port's buffer. That flip-flop has no reset, so an
ungated scan output is unknown after reset while the RTL holds it at 0. With the gate both layouts hold
the scan outputs at 0 outside scan shift, and the four-state reset bench passes on the routed netlists
of the frozen block and the kit update ECO (``make reset-four-state-netlist``, which fails on a netlist
with one gate held open). The reorder after the tree finds each chain's end at its gate again, and the
floorplan check fails a chain whose scan output is not driven through its gate by ``scan_en``.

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

Spare cells
-----------

The base of release 1.2 holds spare cells, so that a logic change after tape-out can be made in metal
alone. They are placed in clusters after the floorplan and before global placement, fixed, so that the
logic settles around them. Thirty clusters stand on a grid of 25 um (10 columns and 3 rows, centred on
the rows above the SRAM row), and two more stand at the centres of the register block and of the
control unit in release 1.1's placement, where changes at the register port land. Each cluster holds
33 cells on the rows nearest its centre:

.. list-table::
   :header-rows: 1

   * - cells
     - count in a cluster
   * - SDFHx1 (LVT), the design's scan flip-flop
     - 2
   * - INVx1, LVT and RVT
     - 3 + 3
   * - BUFx2, NAND2x1, NOR2x1, AO22x1, XOR2x1, LVT and RVT
     - 2 + 2 of each
   * - AOI22x1, OAI22x1, LVT and RVT
     - 1 + 1 of each
   * - TIELOx1 (LVT), whose output holds every input of the cluster
     - 1

The kit has no two-input multiplexer, so AO22 and AOI22 take its place. No spare is a cell that the kit
update bans. Every output is open and every clock pin is tied low, so a spare neither switches nor loads
the clock tree. All spares carry the prefix ``spare_``, which the scan swap, the chain stitch, the
reorder after the tree and its removal of unloaded buffers, and the floorplan check skip. They are
marked so that no repair uses them, and every stage from placement to the kit update ECO ends with a
census against the floorplan's list, which stops the flow on a spare that is missing, moved, not fixed
or connected. In all there are 1,056 spares of 122.7 um2, 1.55% of the kit update ECO's 68,049 design cells in
run signoff-15. The cell counts, SLVT share and utilization in this document count them apart.

The grid generator dropped two straps of release 1.1's row ends: the westmost VDD strap, which was
drawn 0.6 um wide and ended at y = 89.95 um beside the worst IR point, and the VSS strap of the east
end. It removes an M9 strap that stands within about 2 um of another net's strap from another stripe
command (1.6 um was dropped and 2.0 um kept), and it places a strap by its centre line where the grid
script had counted from its edge. Each row end's pair now stands in the widest gap that the channel
straps leave there, 2 um from them, and the floorplan stops if any M9 strap is not 1.2 um wide over the
whole core.

Metal-only changes
------------------

A change after tape-out is made in metal alone on the tape-out database, the kit update ECO's routed
layout, and leaves every cell where it is. The stage that makes it is in release 1.2's commit ad47a14,
which builds it and holds the worked flow for the next metal change after a tape-out. There the RTL,
documents and testbench change by a patch in ``eco/`` that the build applies to a copy of the design, so
that the frozen design still rebuilds the base. The stage first checks the rebuilt base against the
committed digest of the tape-out base (each cell's name, master, orientation and origin, fill included,
with the router's and the kit's versions and the thread count), because a base placed differently would
otherwise pass unnoticed. It then connects spares for the patched logic, found by query from the
register names of the synthesized netlist, and routes the touched nets with every other net held as
fixed wiring. New flip-flops take their clock from the nearest leaf of their clock that drives
registers, and are stitched into a scan chain by metal after a flip-flop of the same leaf. The result is
timed with the kit update's extraction.

Release 1.2 took the clear of the status counters (CONTROL[1]) that way, on 17 spares of the clusters
at the register block and the control unit, and gated each scan output with ``scan_en`` on a spare
AO22 of a grid cluster, since the stitched base drove each scan output from the last flip-flop of its
chain, which has no reset. That ECO connected 33 spares and touched 90 nets.

Release 1.3 is a new tape-out, so its base holds both changes. The counter clear is in the RTL (section
Counter clear), and the scan stitching gates every scan output with ``scan_en``, so that the netlists of
the frozen block and the kit update ECO hold the scan outputs at 0 outside scan shift, as the RTL does.
Every spare of the new base is unused. The spares, their census and the committed digest of the
tape-out base stay, and ``make base-digest-write`` writes the digest of the new tape-out base.
