Crestone-DPD interface
======================

This note specifies what is seen at the ports and in the registers of
``crestone_dpd``, closely enough to verify the block from it. The size
parameter K (kernel lanes, even, 4 to 10) is 8 in crestone_dpd and 4 in the
derivative crestone_dpd_k4, which has the same ports, registers and
behaviour with the K-dependent figures given here for both parts.
Cycle numbers count rising edges of clk_dsp unless another clock is named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - tx_in_data
     - in
     - 32
     - clk_dsp
     - Sample (I in [31:16], Q in [15:0]) or command word
   * - tx_in_valid
     - in
     - 1
     - clk_dsp
     - The slot holds a word
   * - tx_in_flag
     - in
     - 1
     - clk_dsp
     - With tx_in_valid, the word is a command
   * - tx_out_data
     - out
     - 32
     - clk_dsp
     - Predistorted sample, laid out as on tx_in_data, or answer word
   * - tx_out_valid
     - out
     - 1
     - clk_dsp
     - The slot holds a word
   * - tx_out_flag
     - out
     - 1
     - clk_dsp
     - With tx_out_valid, the word is an answer
   * - orx_data
     - in
     - 96
     - clk_orx
     - Three observed samples, the earliest in [31:0], each laid out as on tx_in_data
   * - orx_valid
     - in
     - 1
     - clk_orx
     - orx_data holds a word
   * - clk_dsp
     - in
     - 1
     -
     - 1474.56 MHz, main clock
   * - clk_orx
     - in
     - 1
     -
     - 491.52 MHz, asynchronous to clk_dsp
   * - scan_clk
     - in
     - 1
     -
     - 200 MHz shift clock, used only with scan_mode high
   * - rst_dsp_n
     - in
     - 1
     - async
     - Active-low reset of the clk_dsp and clk_slv domains
   * - rst_orx_n
     - in
     - 1
     - async
     - Active-low reset of the clk_orx domain
   * - scan_mode
     - in
     - 1
     - static
     - Selects scan_clk at every clock root, holds resets inactive
   * - scan_en
     - in
     - 1
     - scan_clk
     - Shift enable, also the test enable of every clock gate
   * - scan_in
     - in
     - 16
     - scan_clk
     - Chain inputs
   * - scan_out
     - out
     - 16
     - scan_clk
     - Chain outputs (tied low in the RTL, driven by the chains after scan insertion)

In functional use scan_mode and scan_en are low. The scan ports are timed
against scan_clk with an input delay of 1,000 ps and an output delay of
1,000 ps, both against the mean clock arrival. Every input is driven by
BUFx2_ASAP7_75t_R and every output carries 5 fF.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Sample, kernel, target (I and Q each)
     - 16-bit two's complement, 15 fractional bits
   * - Coefficient (I and Q each)
     - 14-bit two's complement, 12 fractional bits (1.0 is 4096)
   * - ORx gain (I and Q each)
     - 16-bit two's complement, 14 fractional bits (1.0 is 16384)
   * - Gram and cross-correlation entry (real and imaginary each)
     - 64-bit two's complement integer, in units of 2^-30
   * - Solver arithmetic
     - IEEE 754 binary32, see Solver below

All right shifts of signed values are arithmetic (toward minus infinity).
sat16(v) clips v to [-32768, 32767].

TX path
-------

Every clk_dsp cycle is a slot. A slot with tx_in_valid high and tx_in_flag
low carries a sample. A slot with both high carries a command. A slot with
tx_in_valid low is empty, whatever tx_in_flag is. Command and empty slots
enter the basis generator as the zero sample, so the tap line advances in
every slot.

The latency is 16 cycles for every word and every configuration: the word
sampled at tx_in on edge n is on tx_out from edge n+15 to edge n+16, so a
register behind the block samples it on edge n+16. In output slot n+16:

.. list-table::
   :header-rows: 1

   * - Input slot n
     - tx_out_valid
     - tx_out_flag
     - tx_out_data
   * - sample
     - 1
     - 0
     - predistorted sample
   * - command
     - 1
     - 1
     - answer word
   * - empty
     - 0
     - 0
     - 0

Basis
~~~~~

For a sample x = (I, Q), with I and Q as integers:

- m2 = (I*I + Q*Q) >> 16, an unsigned value from 0 to 32768 (|x|^2 / 2)
- m4 = (m2*m2) >> 15, from 0 to 32768 (|x|^4 / 4)
- k1 = x
- k3 = ((I*m2) >> 16, (Q*m2) >> 16), which is x|x|^2 / 4
- k5 = ((I*m4) >> 16, (Q*m4) >> 16), which is x|x|^4 / 8

The scaling keeps every component of k3 and k5 within +-16384, so no
kernel overflows. The conjugate of a kernel (I, Q) is (I, sat16(-Q)); only
the conjugate of k1 can clip.

Candidate c (0 to 23) is tap t = c / 6 (integer division) of kernel
(c mod 6): 0 is k1, 1 is conj(k1), 2 is k3, 3 is conj(k3), 4 is k5, 5 is
conj(k5). Tap t is the kernel of the sample t slots earlier. Candidate 0 is
the linear tap-0 kernel.

Apply
~~~~~

Lane k (0 to K-1) takes candidate sel_k, or zero when sel_k is 24 to 31.
With kernels phi_k = (a_k, b_k) and coefficients c_k = (p_k, q_k):

- SI = sum over k of (p_k*a_k - q_k*b_k)
- SQ = sum over k of (p_k*b_k + q_k*a_k)
- y = (sat16((SI + 2048) >> 12), sat16((SQ + 2048) >> 12))

The selection and the coefficients are those of the set whose index the
sample carries (Sets and swap).

Commands and answers
--------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:30]
     - Operation: 01 write, 10 read, 00 and 11 no operation
   * - [29:16]
     - Register address
   * - [15:0]
     - Write data (ignored by a read)

A write is answered with its own command word. A read is answered with
bits [31:16] of the command and the register's value in [15:0]. A no
operation is answered with its own word and changes nothing. A write to a
read-only or unused address changes nothing, and a read of an unused
address returns 0. A command in every slot is allowed.

Each command acts at its decode point, one cycle after the input register,
in slot order. A read returns the value that the register holds before any
update in that cycle, so a read in the cycle in which the hardware updates
the register (the solver, the FIFO or a commit) returns the old value. The
write of one command is seen by the read of the next.

Registers
---------

Fields narrower than 16 bits read with zeros above, except signed fields,
which read sign-extended. Arrays have one register per lane k, from 0 to
K-1; addresses for k of K or more are unused.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0xD7C1
     - Block identifier
   * - 0x0001
     - PARAM
     - RO
     - 0x0108 in 1.1, 0x0208 from 1.2; 0x0204 in crestone_dpd_k4
     - [15:8] version (1 in release 1.1, 2 from release 1.2), [7:0] K
   * - 0x0002
     - CTRL
     - RW
     - 0x0000
     - [0] LEARN_EN. The hardware clears it at every FIFO restart.
   * - 0x0003
     - COMMAND
     - WO
     -
     - Write 1 to act: [0] COMMIT, [1] SYNC, [2] CLEAR. Reads 0. CLEAR acts first, so a refusal by the same write stays set.
   * - 0x0004
     - STATUS
     - RO
     - 0x0000
     - Sticky bits, see below, cleared by COMMAND.CLEAR
   * - 0x0005
     - STATE
     - RO
     -
     - Live bits, see below
   * - 0x0006
     - FIFO_RESTARTS
     - RO
     - 0
     - FIFO restarts, saturating at 65535, cleared by CLEAR
   * - 0x0007
     - CAPTURES
     - RO
     - 0
     - Captures handed to the Gram engine, modulo 2^16, cleared by CLEAR
   * - 0x0008
     - COMMITS
     - RO
     - 0
     - Solver results committed, modulo 2^16, cleared by CLEAR
   * - 0x0009
     - GRAM_CYCLES
     - RO
     - 0
     - clk_slv cycles in which the engine read the history for the last capture whose reads have ended (1,408 at K=8, 896 at K=4)
   * - 0x0010, 0x0011
     - SYM_LEN
     - RW
     - 52608
     - Normal symbol length in slots, 20 bits: [15:0] at 0x0010, [19:16] at 0x0011
   * - 0x0012, 0x0013
     - SYM_LONG
     - RW
     - 53376
     - Long symbol length in slots, 20 bits, laid out as SYM_LEN
   * - 0x0014
     - SYM_PERIOD
     - RW
     - 14
     - [7:0] symbols in a group whose first symbol is long; 0 means no long symbol
   * - 0x0020
     - TARGET_DELAY
     - RW
     - 0
     - [7:0] target delay D in slots
   * - 0x0021
     - GAIN_I
     - RW
     - 0x4000
     - ORx gain, real part
   * - 0x0022
     - GAIN_Q
     - RW
     - 0x0000
     - ORx gain, imaginary part
   * - 0x0023
     - FLOOR_TARGET
     - RW
     - 64
     - [15:0] unsigned, target energy floor
   * - 0x0024
     - FLOOR_ORX
     - RW
     - 64
     - [15:0] unsigned, ORx energy floor
   * - 0x0025, 0x0026
     - DIAG_LOAD
     - RW
     - 0x3A800000
     - Diagonal load, binary32: [15:0] at 0x0025, [31:16] at 0x0026
   * - 0x0027
     - LIN_MIN
     - RW
     - 2048
     - [13:0] signed, lowest accepted real part of a linear tap-0 coefficient
   * - 0x0028
     - LIN_MAX
     - RW
     - 8191
     - [13:0] signed, highest accepted real part
   * - 0x0100 + k
     - HOST_SEL[k]
     - RW
     - identity
     - [4:0] host staging selection
   * - 0x0200 + k
     - HOST_COEF_I[k]
     - RW
     - identity
     - [13:0] host staging coefficient, real part
   * - 0x0300 + k
     - HOST_COEF_Q[k]
     - RW
     - identity
     - [13:0] host staging coefficient, imaginary part
   * - 0x0400 + k
     - ACTIVE_SEL[k]
     - RO
     - identity
     - Active set, selection
   * - 0x0500 + k
     - ACTIVE_COEF_I[k]
     - RO
     - identity
     - Active set, coefficient real part
   * - 0x0600 + k
     - ACTIVE_COEF_Q[k]
     - RO
     - identity
     - Active set, coefficient imaginary part
   * - 0x0700 + k
     - SOLVER_SEL[k]
     - RO
     - identity
     - Solver staging set, selection
   * - 0x0800 + k
     - SOLVER_COEF_I[k]
     - RO
     - identity
     - Solver staging set, coefficient real part
   * - 0x0900 + k
     - SOLVER_COEF_Q[k]
     - RO
     - identity
     - Solver staging set, coefficient imaginary part

The identity set has selection 0 and coefficient (4096, 0) on lane 0 and
selection 24 and coefficient (0, 0) on every other lane, so that after reset
the block passes samples through unchanged. Every set resets to it.

.. list-table:: STATUS bits (sticky)
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - COMMIT_REFUSED
     - A host commit was refused (a set pending, or inside the guard window)
   * - 1
     - RESULT_DROPPED
     - A solver result was not committed: a set pending, learning off, a FIFO restart since its capture started, or its selection no longer active
   * - 2
     - CAPTURE_DISCARDED
     - A capture was below an energy floor
   * - 3
     - SOLVE_ABORTED
     - A pivot was not positive, or an operation gave NaN or infinity
   * - 4
     - RESULT_REJECTED
     - A quantized coefficient saturated, or a linear tap-0 coefficient was out of range
   * - 5
     - FIFO_RESTART
     - The ORx FIFO restarted
   * - 6
     - CAPTURE_ABORTED
     - A FIFO restart fell inside a capture
   * - 7
     - RESULT_COMMITTED
     - A solver result was committed
   * - 8
     - TX_CLIPPED
     - Stage 15 saturated the real or the imaginary part of an output sample (release 1.2; reads 0 in release 1.1)

Every sticky bit is set in the cycle of its event and stays set until a
COMMAND.CLEAR or a clk_dsp reset. CLEAR acts first, so an event in the
decode cycle of a CLEAR leaves its bit set and counts 1 in its counter.

TX_CLIPPED follows one sample slot. A sample is clipped when stage 15
saturates its real or imaginary part, that is when (SI + 2048) >> 12 or
(SQ + 2048) >> 12 lies outside -32768 to 32767 (Apply). The values -32768
and 32767 themselves are not clipped. Command and empty slots never set
the bit, whatever the apply array computes for them. The word sampled at
tx_in on edge m is held by pipeline stage s from edge m+s-1, so a clipped
sample sampled on edge m is in stage 15 from edge m+14, and its clip is
seen in the cycle from edge m+14 to edge m+15:

- The sample is on tx_out_data from edge m+15, and TX_CLIPPED is set by
  the same edge.
- The decode cycle of a command sampled on edge n ends at edge n+1. The
  first read of STATUS that returns the bit is therefore the one sampled
  on edge m+15, and its answer is on tx_out from edge m+30, 15 cycles
  after the clipped sample. Later reads return it until a CLEAR acts. A
  read sampled on edge m+14, whose decode cycle is the cycle in which the
  bit is set, returns the bit's old value.
- A CLEAR sampled on edge n clears the bit at edge n+1 unless a clipped
  sample was sampled on edge m = n-14, whose setting edge n+1 it shares.
  The bit is then set after edge n+1. A CLEAR sampled on edge m+15 or later
  clears it.
- One slot carries one command, so a CLEAR and a read never share a decode
  cycle. With a CLEAR on edge n, a clipped sample on edge n-14 and a read
  of STATUS on edge n+1, the read returns TX_CLIPPED set. With the read on
  edge n instead and the CLEAR on edge n-1, the read returns the value
  after the CLEAR. That is 0 for TX_CLIPPED unless a clipped sample
  sampled on edge n-15 set the bit again at edge n.
- rst_dsp_n clears the bit with the other STATUS bits, and samples in
  flight at the reset never set it. A read of STATUS in the first command
  slot after the release returns 0 in every bit.

.. list-table:: STATE bits (live)
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - PENDING
     - A committed set waits for the next symbol boundary
   * - 1
     - ACTIVE_BANK
     - Index (0 or 1) of the live bank now active
   * - 2
     - FIFO_RUN
     - The ORx FIFO delivers samples
   * - 3
     - CAPTURE_BUSY
     - A capture is writing the history
   * - 4
     - GRAM_BUSY
     - The Gram engine owns the history or is writing a bank
   * - 5
     - SOLVER_BUSY
     - The solver is working

Sets and swap
-------------

A set is K selections and K coefficients. There are four: the host staging
set, the solver staging set, and two live banks, one active and one free.
The host writes only its staging set, and the solver writes only its own.

- A commit copies one whole staging set into the free bank in one cycle and
  marks it pending.
- The symbol timer marks boundary slots. In a boundary slot with a set
  pending, the free bank becomes active and PENDING clears. The sample in
  the boundary slot is the first computed with the new set, in every term.
- Each slot carries the bank index from the input register. The crossbar
  takes its selection and the multiplier its coefficients by that index.
- Guard window: a swap in slot b leaves samples with the old index in the
  pipeline until slot b+11. A commit in slots b to b+11 would overwrite the
  set that they use, so none is made then.

Host commit (COMMAND.COMMIT in slot s): it is accepted if no set is pending
and s is not in a guard window. Otherwise it is refused and COMMIT_REFUSED
is set. An accepted commit copies the host staging set as written by the
commands of slots before s.

Solver commit: when a solve has produced an accepted result (Solver), the
solver staging set is written and a commit request is raised. The request
waits while a guard window is open, and is then decided in one cycle: it is
committed if no set is pending, LEARN_EN is 1, no FIFO restart has happened
since its capture started, and the selection recorded at capture start
equals the active selection. Otherwise it is dropped and RESULT_DROPPED is
set. A host commit and a solver decision in one cycle: the host's goes
first, so the solver's finds a set pending and is dropped.

The swap belongs to the boundary slot and comes ahead of that slot's
command: a read in slot b returns the new active set, ACTIVE_BANK and
PENDING = 0. ACTIVE_BANK is 0 after reset.

A boundary and a commit in one slot: the boundary acts first. If a set was
pending, it swaps, the slot opens a guard window and the commit is refused.
If none was pending, nothing swaps and the commit is accepted, to take
effect at the next boundary.

Symbol timer
~~~~~~~~~~~~

The timer counts slots. COMMAND.SYNC in slot s makes slot s+1 the first
slot of symbol 0. The first slot after reset is also the first of
symbol 0. The first slot of every symbol is a boundary slot. Symbol i of
a group has SYM_LONG slots if i is 0 and SYM_PERIOD is not 0, and SYM_LEN
slots otherwise; after SYM_PERIOD symbols the next group starts. With
SYM_PERIOD = 14, SYM_LONG = 53376 and SYM_LEN = 52608 a group is 0.5 ms at
1474.56 MSps (737,280 slots). Lengths below 32 are not supported. A new
length takes effect at the next boundary. The index of each symbol is set
when the symbol before it starts, from SYM_PERIOD as it stands then, and
whether symbol 0 is long follows SYM_PERIOD at its own start.

ORx path
--------

ORx words are written into an asynchronous FIFO of 8 words on clk_orx and
read on clk_dsp, three samples a word, earliest first, one sample a cycle.

- After every start or restart the reader waits until the FIFO holds four
  words (half full), and then reads without a gap. The average rate is
  exactly one word every three clk_dsp cycles, so the level stays near half.
- A word with orx_valid low is a pause of the ORx stream, which loses no
  sample. Each pause lowers the level for good, so three in all after a
  start are absorbed and the fourth gives an underflow. clk_orx may stop
  and resume at any phase. The words it misses count as words with
  orx_valid low.
- A restart happens on a reset of either domain, on overflow (a word arrives
  while the FIFO is full, and is dropped) and on underflow (the reader needs
  a sample and the FIFO is empty). It sets FIFO_RESTART, counts in
  FIFO_RESTARTS, clears CTRL.LEARN_EN and aborts a capture in progress
  (CAPTURE_ABORTED). A restart by rst_dsp_n is not recorded. While
  FIFO_RUN is low, a further rst_orx_n may count or not. The host trims
  TARGET_DELAY again and sets LEARN_EN.
- A restart clears both pointers by a handshake, so no word written before
  it is ever read. While either domain is in reset the writer accepts
  nothing.
- The aligned sample is sat16(((x*g) + 8192) >> 14) per part, x*g being the
  complex product of the ORx sample and GAIN.

Capture and learning
--------------------

While LEARN_EN is 1 and the FIFO runs, a capture starts as soon as the
history is free. Clearing LEARN_EN stops no capture in progress. The
history has one owner at a time: the capture from its start to its last
row, then the Gram engine until its last pass has read the history. A
capture therefore never overwrites one that the engine has not read.

- At capture start the gain, TARGET_DELAY and active selection are latched.
  The first row is written only when every tap of the ORx crossbar output
  holds samples aligned with the new gain, so no row mixes two gains.
- Row r (0 to 127) holds the K kernels of one aligned ORx sample, by the
  latched selection, and the target for it: the DAC sample (tx_out, zero in
  slots without a sample) that left the block D slots before the slot
  paired with that ORx sample. The pairing offset is fixed by the design,
  and D trims it. Target samples from before the end of a reset read as
  zero.
- A FIFO restart aborts the capture if it comes between capture start and
  the last row. The floors are compared as they stand when the last row has
  been written.
- Energies: E_orx is the sum over the rows of m2 of the tap-0 aligned ORx
  sample, and E_target the sum of m2 of the target. The capture is
  discarded (CAPTURE_DISCARDED) if (E_target >> 7) < FLOOR_TARGET or
  (E_orx >> 7) < FLOOR_ORX. The history is then free again.
- A capture that passes is handed to the Gram engine. The engine takes a
  Gram bank only when the solver has released it; until then the capture
  waits in the history.

Gram engine
~~~~~~~~~~~

With kernels phi_i of row n and target t_n, the entries are
G[i][j] = sum over n of conj(phi_i) * phi_j (for i <= j) and
B[i] = sum over n of conj(phi_i) * t_n, each the exact integer sum of the
products of the 16-bit parts. Entry e (0 to K(K+3)/2 - 1) is G[i][j] in
row-major order of the upper triangle, then B[0] to B[K-1]. In pass p, lane
l (0 to K/2 - 1) computes entry (K/2)p + l. There are K(K+3)/2 entries, so
K+3 passes, and a pass reads the 128 rows once: a capture takes 128(K+3)
clk_slv cycles of history reads (GRAM_CYCLES, 1,408 at K=8, 896 at K=4).
For a capture that finds a free Gram bank, GRAM_BUSY reads 1 in exactly
2 x 128(K+3) + 18 consecutive clk_dsp cycles (2,834 at K=8, 1,810 at K=4):
the history reads and 18 cycles of hand-over, drain and bank write.

GRAM_BUSY rises 3 or 4 cycles after CAPTURE_BUSY falls at the hand-over of
such a capture, depending on the phase of clk_slv. With slots counted from
the first slot after the last reset (slot 0), a hand-over whose first STATE
read with CAPTURE_BUSY low is in slot h has its first read with GRAM_BUSY
high in slot h+3 for even h and h+4 for odd h. The divider restarts in the
same phase after every reset, whatever its length.

Solver
~~~~~~

The solver works in the bank that the engine has finished, and releases it
when done. All arithmetic is binary32 with round to nearest even, in this
exact order, so that results are reproducible bit for bit.

- fma(a, b, c) is a*b + c rounded once. Inputs with a zero exponent field
  count as zero. A result whose magnitude after rounding is below 2^-126
becomes +0. A NaN or an
  infinite result aborts the solve. A product written mul(a, b) is
  fma(a, b, +0).
- conv(v) is the 64-bit entry v times 2^-30, rounded once.
- rsqrt(d): y = bits 0x5F3759DF - (bits(d) >> 1); h = mul(d, 0.5); three
  times: t = mul(y, y), u = fma(-h, t, 1.5), y = mul(y, u).

Factorization, with A = G and lambda = DIAG_LOAD:

::

  for i in 0 .. K-1:
      d = fma(conv(Re G[i][i]), 1.0, lambda)
      for k in 0 .. i-1:
          d = fma(-Re U[k][i], Re U[k][i], d)
          d = fma(-Im U[k][i], Im U[k][i], d)
      abort unless d > 0
      r[i] = rsqrt(d)
      for j in i+1 .. K-1:
          (sr, si) = (conv(Re G[i][j]), conv(Im G[i][j]))
          for k in 0 .. i-1:          # s -= conj(U[k][i]) * U[k][j]
              (a, b) = U[k][i];  (c, e) = U[k][j]
              sr = fma(-a, c, sr);  sr = fma(-b, e, sr)
              si = fma(-a, e, si);  si = fma(b, c, si)
          U[i][j] = (mul(sr, r[i]), mul(si, r[i]))

  for i in 0 .. K-1:                  # forward, U^H z = B
      (sr, si) = (conv(Re B[i]), conv(Im B[i]))
      for k in 0 .. i-1:              # s -= conj(U[k][i]) * z[k]
          (a, b) = U[k][i];  (c, e) = z[k]
          sr = fma(-a, c, sr);  sr = fma(-b, e, sr)
          si = fma(-a, e, si);  si = fma(b, c, si)
      z[i] = (mul(sr, r[i]), mul(si, r[i]))

  for i in K-1 down to 0:             # back, U w = z
      (sr, si) = z[i]
      for j in K-1 down to i+1:       # s -= U[i][j] * w[j]
          (a, b) = U[i][j];  (c, e) = w[j]
          sr = fma(-a, c, sr);  sr = fma(b, e, sr)
          si = fma(-a, e, si);  si = fma(-b, c, si)
      w[i] = (mul(sr, r[i]), mul(si, r[i]))

Quantization: each part of w[k] times 4096, rounded to the nearest integer
(ties to even). A value outside [-8192, 8191] saturates, and the result is
rejected (RESULT_REJECTED). For every lane whose latched selection is 0, the
real part must lie in [LIN_MIN, LIN_MAX], or the result is rejected. A
rejected or aborted result keeps the old sets and leaves the solver staging
set unchanged. An accepted one is written to the solver staging set with the
latched selection and raises the commit request.

LIN_MIN, LIN_MAX and DIAG_LOAD reach the solver through hold registers that
load once per clk_slv cycle, in the clk_dsp cycle that ends with a falling
clk_slv edge. With slots counted from slot 0 after the last reset, a value
written in an odd slot is the one loaded; one written in an even slot is
loaded only if it is still there in the next slot. A solve uses each value
as it stands when it uses it, so a write while SOLVER_BUSY is high takes
effect part way through that solve.

Engine and solver writes
~~~~~~~~~~~~~~~~~~~~~~~~

The engine writes a bank only while it owns it, and the solver works only in
the other. Both write the Gram RAMs through one arbiter: in a cycle where
both write one RAM, the engine's write goes first and the solver's is held
for one cycle, so no write is lost. A held write changes neither the
solve's coefficients and verdict nor the entries that the engine writes for
the next solve. A solve writes K(K+3)/2 values, so a
Gram pass beside it lengthens it by at most K(K+3)/2 clk_slv cycles, and a
solve alone takes the same time for the same verdict.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - rst_dsp_n
     - 24 clk_dsp cycles
     - clk_dsp and clk_slv domains: registers, sets, timer, TX pipeline, FIFO read side, capture, Gram engine, solver
   * - rst_orx_n
     - 4 clk_orx cycles
     - clk_orx domain: FIFO write side

- Both clocks must run for the minimum low time before the release. A
  reset may be asserted while they are stopped. Each reset is asserted
  asynchronously and released by a synchronizer on its own clock.
- While clk_dsp is in reset, tx_in is ignored, zero samples fill the TX
  pipeline and tx_out_valid is low. tx_out_flag and tx_out_data are 0
  whenever tx_out_valid is low, and the slots of the words not taken in
  and just after a reset leave as empty slots. The minimum length flushes
  the 16 pipeline stages and the tap line, so the first samples after reset
  see a zero history.
- rst_dsp_n must rise between X ps after and Y ps before a clk_dsp edge at
  the port for that edge to take it. X is 108 and Y is 356 in
  crestone_dpd, and X is 96 and Y is 382 in crestone_dpd_k4: the window
  of each release layout at SS, TT and FF, timed with the derates and
  clock uncertainty of the constraints (run R61, ``make reset-window``).
  The first word taken from tx_in is then the one sampled on the second
  rising edge after the edge that took the release, which is the third
  rising edge after a release that came before it. A release between two
  such windows is taken by either of the two edges, so the first word
  taken is one of two neighbours. A SYNC fixes slot 0 where it matters.
- The clk_slv divider stops low while clk_dsp is in reset and restarts with
  a known phase. Every clk_slv register sees at least two clk_slv edges in
  reset. The clk_dsp side starts no capture until clk_slv is out of reset.
- rst_orx_n alone: the writer clears its pointer and accepts nothing, and
  the reader restarts (ORx path). orx_valid is ignored while either domain is
  in reset.
- rst_dsp_n alone: the reader clears its pointer and the writer, seeing the
  reader stop, clears its own and accepts nothing until the reader runs
  again.
- In scan mode (scan_mode = 1) both resets are held inactive, and every
  clock root takes the rising edge of scan_clk. If scan mode is entered
  with the clocks stopped while rst_dsp_n is low, the clk_slv domain
  (Gram engine, solver and their event toggles) is not cleared: it goes on
  from where it stopped, and the clk_dsp side may report its last decision
  once more.
