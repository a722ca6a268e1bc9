Giraffa-RPU specification
=========================

Giraffa-RPU computes, for each visual observation of a landmark, the reprojection
residual and its Jacobians. It is one flat ASAP7 block, ``giraffa_rpu``, closed at
1.0 GHz on the compute clock ``clk`` at SS, 0.63 V, 100 C with 5% OCV. Observation
batches arrive on a 128-bit AXI4-Stream from the tracker back end, and each
observation leaves as a three-beat record on a 128-bit AXI4-Stream to the Hessian
accumulator. A CPU starts batches and reads status over AHB-Lite on the fabric clock
``hclk``. Ports, packets, records and registers are specified in ``interface.rst``,
the floorplan and power grid in ``floorplan.rst`` and the constraints in
``constraints.rst``.

Targets
-------

=============================  ==============================================
Item                           Target
=============================  ==============================================
Compute clock ``clk``          1.0 GHz, setup uncertainty 30 ps
Fabric clock ``hclk``          400 MHz, asynchronous, setup uncertainty 75 ps
Hold uncertainty               8 ps, both clocks
Scan shift                     100 MHz on both clocks
Corners                        SS 0.63 V 100 C (setup, hold), FF (hold), 5% OCV
Stream port budgets            400 ps in and out
AHB-Lite port budgets          1.25 ns in and out
Throughput                     one record per S cycles (S = 6), under 4% slot loss
Latency                        at most 64 cycles, observation read to last beat
SLVT share                     at most 32% of cells
Outline                        5:1 rectangle, 46% starting utilization
Signal layers                  M1 to M7 (M8, M9 power)
Static IR drop                 3% per rail, each SRAM at 3 mW
=============================  ==============================================

Arithmetic
----------

A landmark is stored as a bearing (x_a, y_a) and an inverse depth rho in its anchor
camera frame. We carry the point as h_a = (x_a, y_a, 1), which is the anchor-frame
point scaled by rho, so no division is needed before projection. Poses are
camera-to-world (R, t). For an observation with anchor pose (R_a, t_a) and target
pose (R_t, t_t):

============  ===============================================================  ========
Level         Result                                                           Products
============  ===============================================================  ========
1             h_w = R_a h_a + rho t_a and d = h_w - rho t_t                    12
2             h = R_t^T d = (X, Y, Z)                                          9
3             e = m r0, with m the normalized Z and r0 its seed                1
4             r = r0 (2 - e)                                                   1
5             u = X' r, v = Y' r (X', Y' scaled with m)                        2
6             N = A R_t^T with A = [[1, 0, -u], [0, 1, -v]]                    6
7             N' = r N                                                         6
8             J_t = -rho N', J_r = N' [h_w]x, J_p = N' [R_a e1, R_a e2, dt]    36
============  ===============================================================  ========

Here dt = t_a - t_t and h_w is the world point scaled by rho. The total is 73
products a record, within the 84 slots of 14 multipliers over six cycles. The
residual is (x_m - u, y_m - v). The target-pose Jacobian [J_t, J_r] is taken for a
world-frame perturbation exp(xi) T_wt, with xi = (translation, rotation). The
anchor-pose block is its negation and is not sent. The point Jacobian J_p is taken
with respect to the landmark's own (x_a, y_a, rho).

Level 7 carries the reciprocal's mantissa only. The reciprocal's power of two,
2^(lz-7), multiplies every Jacobian entry alike, so we fold it into the record's
block exponent and never shift a Jacobian term by it.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

Every product P of an A operand (24-bit signed) and a B operand (17-bit signed) is
exact in 41 bits. It is brought to its destination format by an arithmetic right
shift s, rounding to nearest with ties away from zero, and then saturated to the
destination width w:

* rnd(P, 0) = P, and for s > 0, rnd(P, s) = (P + 2^(s-1) - [P < 0]) >>> s
* sat_w(x) = min(max(x, -2^(w-1)), 2^(w-1) - 1)

Sums are formed exactly from the saturated products and constants, and the sum is
saturated to its destination width. Every saturation that changes a value sets the
record's saturation flag. In the formats below, Qm.n is a signed value with m
integer bits, n fraction bits and a sign bit, stored in m + n + 1 bits, except the
inverse depth, which is unsigned Q4.12 in 16 bits.

Formats
~~~~~~~

================== ==========  =====  ================================================
Value              Format      Bits   Derivation
================== ==========  =====  ================================================
R (rotation)       Q1.14       16     input; entries of a rotation lie in [-1, 1]
t (translation)    Q9.14       24     input; +-512 m
x_a, y_a, x_m, y_m Q2.13       16     input; normalized image coordinates, +-4
rho                UQ4.12      16     input; inverse depth below 16 /m
h_w, d, h          Q7.16       24     scaled points; bearings below 4 and rho t below
                                      128 cover depths above 4 m per m of baseline
Z clamp            256 LSB     24     2^-8 in Q7.16; a smaller Z sets the depth flag
m                  Q0.23       24     Z << lz with bit 22 set, m in [0.5, 1)
lz                 integer     4      22 - floor(log2 Z), 0 to 14
r0                 Q1.15       17     seed, 1/m to 8 bits, in (1, 2)
e                  Q1.22       24     m r0, within 2^-7 of 1
w = 2 - e          Q1.22       24     exact
r                  Q1.15       17     1/m to about 14 bits, in (1, 2)
X', Y'             Q2.21       24     X 2^(lz-2), saturated; u = X' r
u, v               Q2.13       16     same format as the measurements
res_x, res_y       Q2.13       16     x_m - u, y_m - v
N                  Q3.20       24     \|N| <= 1 + 4 for unit rotation rows
N'                 Q3.13       17     r N, below 8 in normal use
dt                 Q9.14       24     t_a - t_t, saturated
J (fixed)          Q13.18      32     common format of all 18 Jacobian entries
Mantissa           Q0.15       16     per entry; one 5-bit exponent per record
================== ==========  =====  ================================================

Products
~~~~~~~~

Each product row gives its operands (A x B), the shift s and the destination.
Indices i, j run over 0..2 and k over the rows u (0) and v (1).

======  =====================================  ===  =========================================
Level   Product (A x B)                        s    Destination
======  =====================================  ===  =========================================
1       x_a x R_a[i][0], y_a x R_a[i][1]       11   Q7.16, 24 bits
1       t_a[i] x rho, t_t[i] x rho             10   Q7.16, 24 bits
2       d_i x R_t[i][j]                        14   Q7.16, 24 bits
3       m x r0                                 16   Q1.22, 24 bits
4       w x r0                                 22   Q1.15, 17 bits
5       X' x r, Y' x r                         23   Q2.13, 16 bits
6       u x R_t[i][2], v x R_t[i][2]           7    Q3.20, 24 bits
7       N[k][i] x r                            22   Q3.13, 17 bits
8       N'[k][i] x rho                         7    Q13.18, 32 bits
8       h_w[i] x N'[k][l]                      11   Q13.18, 32 bits
8       R_a[i][j] x N'[k][i] (j = 0, 1)        9    Q13.18, 32 bits
8       dt_i x N'[k][i]                        9    Q13.18, 32 bits
======  =====================================  ===  =========================================

Small operands are sign-extended (rho is zero-extended) into the A or B width. The
sums are:

* s_i = p(x_a, R_a[i][0]) + p(y_a, R_a[i][1]) + (R_a[i][2] << 2) + p(t_a[i], rho), then
  h_w[i] = sat24(s_i) and d_i = sat24(s_i - p(t_t[i], rho))
* X = sat24(sum_i p(d_i, R_t[i][0])), and Y, Z alike with columns 1 and 2
* N[0][i] = sat24((R_t[i][0] << 6) - p(u, R_t[i][2])) and
  N[1][i] = sat24((R_t[i][1] << 6) - p(v, R_t[i][2]))
* J_t[k][i] = -p(N'[k][i], rho)
* J_r[k][0] = sat32(p(h_w[2], N'[k][1]) - p(h_w[1], N'[k][2])),
  J_r[k][1] = sat32(p(h_w[0], N'[k][2]) - p(h_w[2], N'[k][0])),
  J_r[k][2] = sat32(p(h_w[1], N'[k][0]) - p(h_w[0], N'[k][1]))
* J_p[k][j] = sat32(sum_i p(R_a[i][j], N'[k][i])) for j = 0, 1, and
  J_p[k][2] = sat32(sum_i p(dt_i, N'[k][i]))
* dt_i = sat24(t_a[i] - t_t[i])

where p(a, b) is the rounded and saturated product of the table. J_t cannot
overflow, since \|rho N'| < 128 is far inside Q13.18, so its negation is exact.

Reciprocal
~~~~~~~~~~

The reciprocal works on the mantissa of Z:

#. Z below 256 (2^-8) is replaced by 256 and sets the record's depth flag. Points
   behind the camera and at the camera thus give finite, flagged results.
#. lz is the left shift that brings the leading one of Z to bit 22, and m = Z << lz.
#. The seed r0 = T[m[21:16]] comes from a 64-entry table with
   T[k] = floor(2^15 / (0.5 + (2k + 1) / 256) + 0.5), the reciprocal of each
   interval's midpoint. The entries lie between 32,897 and 65,028.
#. e = rnd(m r0, 16), w = 2^23 - e, and r = sat17(rnd(w r0, 22)). One Newton step
   takes the seed's 8 bits to about 14 (13.9 measured over every mantissa),
   and r always errs low.
#. X' = X 2^(lz-2): a left shift by lz - 2 saturated to 24 bits when lz >= 2, and
   rnd(X, 2 - lz) otherwise. Y' alike.

With Z = m 2^(7-lz) in real terms, u = X / Z = X' r, and 1/Z = r 2^(lz-7).

Block exponent
~~~~~~~~~~~~~~

The 18 entries leave as 16-bit mantissas with one 5-bit exponent E per record. The
shift sh is the smallest value from 0 to 16 for which every entry J satisfies
-2^(15+sh) <= J < 2^(15+sh). Each mantissa is sat16(rnd(J, sh)), and E = sh + lz.
An entry's value is mantissa x 2^(E-25). Rounding can carry one mantissa past
32,767 (about one record in 1,400). It is then held at 32,767, which is within one
LSB, and this clamp does not set the saturation flag, so SATURATED counts only real
range faults.

Schedule
--------

The array runs a modulo schedule. A new record enters every S = 6 cycles
(``MULT_COUNT`` = 14), and each (phase, multiplier) slot computes one fixed product
of the record at one fixed level, so several records are in flight at different
levels. A multiplier has M = 3 stages: a radix-4 Booth array with a carry-save tree
into sum and carry registers, then their 41-bit sum, then rounding and saturation
into the product register. The reduction tree adds a level's products in the next
cycle into a term register, so a level's results are ready four cycles after its
operands and the next level can issue one cycle later.

The first synthesis, with 16 multipliers and S = 5, gave 92,764 cells (see
``runs/``), far above the plan's estimate of 50,000. Of the counts that the plan
allows (14, 15, 16, 19 and 20), 14 comes nearest 50,000 cells, so the array has 14
multipliers and a six-cycle schedule. The function is unchanged, and the cell
estimate is corrected to about 75,000 (74,920 cells with 8,232 flops at commit
2ad858b, ``runs/flow/05_placement_committed_rtl.rst``), within the ceiling of
100,000 in the limits.

All products of one sum issue in the same cycle on different multipliers, so the
trees never align products of different cycles. The issue cycle tau counts from the
record's observation read (cycle 0), and its phase is tau mod 6.

=========  ====  =====  ========  ==================================================
Level      tau   Phase  Products  Sums
=========  ====  =====  ========  ==================================================
1          9     3      12        h_w, d
2          14    2      9         X, Y, Z
3          21    3      1         e
4          26    2      1         r
5          31    1      2         u, v
6          37    1      6         N
7          42    0      6         N'
8a         47    5      14        J_p[k][0], J_p[k][1] for k = 0, 1; J_r[0][0]
8b         48    0      8         J_r[0][1], J_r[0][2], J_r[1][0], J_r[1][1]
8c         49    1      6         J_p[0][2], J_p[1][2]
8d         50    2      4         J_r[1][2]; J_t[0][0], J_t[0][1]
8e         51    3      1         J_t[0][2]
8f         52    4      3         J_t[1][0], J_t[1][1], J_t[1][2]
=========  ====  =====  ========  ==================================================

Phases 0, 1, 2, 3 and 5 use all 14 multipliers and phase 4 uses 3, so 11 of 84
slots are idle. The assignment of products to multipliers within a phase is a table
in ``rpu_pkg``. It groups each multiplier's sources so that its phase mux stays
small.

Multiplier array
~~~~~~~~~~~~~~~~

The record needs 73 products, 12.2 a cycle at six cycles a record. Sharing
multipliers over a modulo schedule, rather than giving each product its own, follows
the resource-shared multi-cycle multipliers of the thesis on multi-cycle integer
multipliers (chapter IV, Conclusion, where a fractional rate such as 3.5 products a cycle is met
by sharing). We keep full-rate pipelined multipliers and share them by phase,
because every operand register changes every cycle here. Each multiplier recodes
B in radix 4 (Booth), selects nine partial products of A and compresses them in a
carry-save tree in its first stage, so that only one carry-propagate add remains
for the second. Partial-product generation, selection and compression follow the
stages of the matrix-vector multiplier thesis (sections 2.1.1 to 2.1.3), and the
sign extension of two's-complement partial products its section 2.1.4. The
reduction trees add a level's products as the dot products of its section 2.2,
with one carry-save level per addend beyond two and one carry-propagate add.
The first version split B into a low byte and a signed high part, after the
decomposition into smaller multipliers in the paper on a Karatsuba-based decimal
multiplier (section II, Karatsuba's algorithm). Its second stage also carried the
rounding offset and missed setup by 260 ps after placement, so the Booth array
replaced it (``runs/flow/02_first_placement.rst``).

The 84 slots of 14 multipliers leave 11 idle. Level 8 waits for a free slot up to
cycle 52, one cycle later than the five-cycle schedule of 16 multipliers.

Memory reads
~~~~~~~~~~~~

A read at cycle c presents its address to the macro during c, the macro returns the
word in c + 1, and the word lands in the output register at the macro at c + 2,
where it stays until that macro's next read. From there it reaches an operand
register, or a word register beside the array, in one cycle. Each record reads:

===========  ======  =====  ====================================================
Read         Cycle   Phase  Used for
===========  ======  =====  ====================================================
Observation  0       0      landmark ID, target ID, x_m, y_m
Landmark     3       3      x_a, y_a, rho, anchor ID
Target 1     3       3      t_t for level 1
Anchor 1     6       0      R_a and t_a for level 1
Target 2     11      5      R_t for level 2
Target 3     34      4      R_t for level 6, t_t for dt
Anchor 2     44      2      R_a columns 0, 1 and t_a for level 8
===========  ======  =====  ====================================================

The five pose reads of a record fall on five different phases, so two pose reads
never meet in one bank in one cycle, whatever the pose IDs. No slot is lost to a
bank conflict. Anchor and target in the same bank are counted as a serialized pair
(see the conflict counter in ``interface.rst``), which is a count of pairs and not
of lost slots. When anchor and target are the same pose, both reads return the same
word and the record is not counted.

Values that outlive their register's six-cycle window (rho, x_m, y_m, IDs, h_w, r,
lz, u, v, flags, t_t) move along a record pipeline that advances every six cycles.

Timeline of one record
~~~~~~~~~~~~~~~~~~~~~~

======  ===================================================================
Cycle   Event
======  ===================================================================
0       observation read
3       landmark read, target read 1
5       landmark word and target word 1 in their output registers
6       anchor read 1
9       level 1 issues (12 products)
11      target read 2
13      h_w and d in term registers
14      level 2 issues (9 products)
18      X, Y, Z in term registers
19      m, lz, X', Y' registered
20      seed r0 registered
21      level 3 issues
24      e in the product register
25      w = 2 - e registered
26      level 4 issues
30      r in its term register
31      level 5 issues
34      target read 3
35      u, v in term registers; residual formed
37      level 6 issues
41      N in term registers
42      level 7 issues
44      anchor read 2
46      N' in term registers
47      t_a of anchor word 2 captured; dt formed from it and t_t of target
        read 3 in its own cycle, so no adder rides on the operand hop
48      dt registered
47-52   level 8 issues (14, 8, 6, 4, 1 and 3 products)
51-56   Jacobian entries in term registers
57      block shift sh registered, entries whose term registers are
        overwritten early captured
57-59   each beat's mantissas rounded in the cycle before the beat leaves
59      beat 0 valid on m_axis
60      beat 1
61      beat 2 (last beat)
======  ===================================================================

The latency from the observation read to the last beat is therefore 61 cycles
without back-pressure, against the limit of 64. Back-pressure adds frozen cycles.

Batches and back-pressure
-------------------------

A batch becomes runnable in the cycle after both its start has reached the
``clk`` domain and the tlast beat of its observation packet has been accepted. The
sequencer issues one record every six cycles while a batch is runnable. Its phase
counter runs while any record is in flight and rests at 0 when the pipeline is
empty. A record is in flight up to and including the handshake cycle of its
beat 2. A record issued from an empty pipeline therefore reads its observation in
the cycle after its batch became runnable, which is two cycles after the tlast
handshake when the start came first. The first record of the next runnable batch
issues six cycles after the current batch's last record, so a batch boundary costs
no slot. A batch that becomes runnable after an earlier batch's last issue issues
at the next slot of the phase counter (phase 0) if a record is still in flight in
the following cycle, and in that following cycle otherwise. The latency figure
counts from this issue cycle to the handshake of the record's last beat.

The record path freezes on a registered copy of (m_axis_tvalid and not
m_axis_tready), so it stops only while an output beat is actually waiting. A
receiver may hold tready low until it sees tvalid without stalling the block. The
registered freeze drives the enables of every clock gate in the record path
(sequencer, read pipelines, operand registers, array, reduction, packer). A
two-beat skid buffer at the packer takes the beats produced in the cycle of
registration. During a freeze no SRAM read is issued, every SRAM output register
holds its word and the timeline above counts only cycles that are not frozen.

Memories
--------

All memories are single-port macros behind project wrappers.

============  ========================== ===============  ==========  ========================
Store         Instances                  Macro            Words x b   Row
============  ========================== ===============  ==========  ========================
Pose          u_pose_bank0, u_pose_bank1 fakeram7_64x256  64 x 256    bank ID[0], row ID[6:1]
Landmark      u_lm_bank0, u_lm_bank1     fakeram_256x64   256 x 64    bank ID[0], row ID[8:1]
Observation   u_obs_buf0, u_obs_buf1     fakeram_256x64   256 x 64    buffer by batch, index
============  ========================== ===============  ==========  ========================

Pose word:

==========  ============================================
Bits        Field
==========  ============================================
15:0        R[0][0]
31:16       R[0][1]
47:32       R[0][2]
63:48       R[1][0]
79:64       R[1][1]
95:80       R[1][2]
111:96      R[2][0]
127:112     R[2][1]
143:128     R[2][2]
167:144     t[0]
191:168     t[1]
215:192     t[2]
255:216     written as zero, tied off at the macro
==========  ============================================

Landmark word: x_a (15:0), y_a (31:16), rho (47:32), anchor pose ID (54:48), zero
(63:55). Observation word: landmark ID (8:0), target pose ID (15:9), x_m (31:16),
y_m (47:32), zero (63:48).

The kit's fakeram7_64x256 model is an empty stub and its fakeram models OR each
write into the old word, so the project's behavioural models in ``tb/models/``
replace both for simulation. A write stores the whole word, a read returns the word
in the next cycle, and a cycle without chip enable holds the read data.

Clocks and resets
-----------------

=========  =====  ========  ========  ====================  ================
Clock      Port   func      shift     Setup uncertainty     Hold uncertainty
=========  =====  ========  ========  ====================  ================
``clk``    clk    1.000 ns  10 ns     30 ps                 8 ps
``hclk``   hclk   2.500 ns  10 ns     75 ps                 8 ps
=========  =====  ========  ========  ====================  ================

The two clocks are asynchronous. Every crossing goes through a two-flop
``rpu_sync`` and is bounded by ``set_max_delay -ignore_clock_latency`` of 1.0 ns
with ``set_false_path -hold`` (``constraints.rst``). A start crosses from ``hclk``
to ``clk`` as a four-phase request and acknowledge with its command word held and
never reset, and the ``clk`` side acts only on a rising synchronized request, with
its copy of the previous request reset to 1. Busy crosses as its own level, set one
``clk`` cycle before the acknowledge. The other status bits cross as a held word
that a four-phase handshake refreshes all the time and that holds through a
compute reset, and the counters through a snapshot request and acknowledge. The
snapshot request carries a clear bit that is held with it from the edge at which
it is raised until the next request.

Both resets are synchronous and active low, and each may be asserted alone.

* ``rst_n`` is registered at entry and fanned out by a three-stage tree. The stream
  ports are held low from the entry register until every stage has released, and
  each clock-gate enable is ORed with its group's reset. A compute reset clears
  batches, counters and table control, ignores a start request already high, and
  is shown to software as STATUS.compute_reset while starts are refused.
* ``hresetn`` drives the fabric registers directly, so the first AHB transfer after
  it is taken. A fabric reset clears the pending bits and the snapshot, and the
  compute side finishes its batches while its handshakes return to idle.

What each reset does at the ports is given in ``interface.rst`` (Resets).

Modes and scan
--------------

The block has two modes. In ``func`` the scan enable is 0 by case analysis. In
``shift`` it is 1 and both clocks run at 10 ns, with 3.0 ns of port budget in and out
(30% of the period). Scan is full and muxed-D: the flow swaps every flop for its scan
twin after the floorplan and stitches twelve chains by placement after global
placement, chain 0 for the ``hclk`` domain and chains 1 to 11 for ``clk``, each
under 1,000 flops, and no chain ends on a synchronizer's first stage. Clock gates
are ICG cells behind ``rpu_clock_gate`` with their test enable on ``scan_en``, so
every gated register shifts. The chains and their checks are described in
``dft.rst``.

Floorplan and power grid
------------------------

The outline is a rectangle five times as wide as it is tall, sized from the
synthesized area (cells at their scan-flop area, and macros) for 46% utilization.
The six macros stand in one row along the north edge in the order
``u_obs_buf0``, ``u_lm_bank0``, ``u_pose_bank0``, centre, ``u_pose_bank1``,
``u_lm_bank1``, ``u_obs_buf1``, with their pin edges facing the centre (west group
MY, east group R0). The datapath sits in the centre between the pose banks, the
decoder under the input pins on the north edge and the packer over the output pins
on the south edge, and the fabric side at the west end. The grid has M1 and M2
rails, M5 and M6 straps at 5.4 um, M7 straps under the M9 straps, and main straps on
M8 and M9, whose M9 straps are the supply pins. The sizes are derived in
``floorplan.rst``, which the project's floorplan check holds to these targets.

Margins
-------

The figures after routing come from the record run of release 1.3
(``runs/release_1.3.rst``).

=====================================  ====================================================
Margin                                 Value and reason
=====================================  ====================================================
Latency                                3 cycles (61 of 64), the room for one more stage
Setup after routing, SS                +10.1 ps on extracted parasitics (TT +185.7 ps, FF
                                       +262.7 ps), from a multiplier's product register
                                       to a reduction term register
Hold after routing, FF                 +11.1 ps on the registers (SS +36.1 ps, TT
                                       +20.5 ps), at an SI pin of the landmark store
SRAM hold                              +5.4 ps at FF, +32.5 ps at TT and +62.7 ps at SS
                                       on the macros' input pins, estimates, since the
                                       macros' timing views are typical only
Static drop                            2.28% (14.3 mV) on VDD and 1.12% (7.1 mV) on VSS
                                       at SS (0.63 V) against the 3% limit, an estimate,
                                       since it rests on the abstract SRAM models
SLVT share                             5.4% of 76,454 cells against 32%, the room left
                                       for timing ECOs
Crossing bound                         1.0 ns, with 486.9 ps spare at SS on the worst
                                       crossing (``u_ahb_regs.snap_clear_q`` to
                                       ``records_q[17]``)
=====================================  ====================================================
