ictcp_tmo specification
=======================

ictcp_tmo maps BT.2100 PQ video to SDR in the ICtCp colour space. It takes one 10-bit R'G'B' pixel per
clk_pix cycle, linearizes it, converts it to LMS and re-encodes it to PQ, forms ICtCp, maps the intensity
through a programmable cubic spline, rescales the chroma by the intensity ratio, and compresses the chroma
of colours that lie outside the BT.709 gamut with a soft knee. A 12-bit ICtCp pixel leaves after exactly 42
cycles. The block also carries the chip's 144-bit frame-store write bus through two register stages, and has
an APB3 register port on its own clock. It is one flat hardened block in the sky130 hd library with six
512 x 32 dual-port SRAMs, clocked at 74.25 to 78.75 MHz.

The ports, registers, table formats and reset outcomes are specified in the interface description
(ictcp_tmo interface). This page specifies the arithmetic, the pipeline, the memories, the clocking and the
floorplan.

Data path
---------

A pixel moves through these units. Cycle n means the pixel's value is in a register after the n-th rising
edge of clk_pix counted from the edge that captures it in the input register (cycle 1).

.. list-table::
   :header-rows: 1
   :widths: 22 20 8 8 42

   * - Unit
     - Module
     - Cycles
     - Done at
     - Work
   * - Input register
     - tmo_video_in
     - 1
     - 1
     - tdata and sideband; commit decision
   * - PQ linearization
     - tmo_pq_eotf
     - 3
     - 4
     - three table reads, alignment to the largest exponent
   * - RGB to LMS
     - tmo_lms_matrix
     - 3
     - 7
     - nine 16 x 12 products, three sums, clamp at zero
   * - PQ re-encode
     - tmo_pq_oetf
     - 5
     - 12
     - normalization, three reads of value and slope, interpolation
   * - ICtCp matrix
     - tmo_ictcp_matrix
     - 2
     - 14
     - fixed BT.2100 coefficients
   * - Hue and chroma
     - tmo_cordic
     - 8
     - 22
     - vectoring CORDIC on Ct and Cp in parallel with the spline, 14 iterations at two a cycle, then the
       gain multiply
   * - Intensity spline
     - tmo_spline
     - 8
     - 22
     - segment search, cubic by Horner's rule, clamp to 0..4095
   * - Intensity ratio
     - tmo_divider
     - 8
     - 30
     - I_out / I_in, two quotient bits per cycle
   * - Chroma rescale
     - tmo_chroma_scale
     - 1
     - 31
     - Ct, Cp and chroma times the ratio
   * - Boundary search
     - tmo_gamut_search
     - 9
     - 31
     - hue node pair, three-level search of both nodes' breakpoints at I_out, two vertex reads, B interpolated
       over I at each node and blended across hue
   * - Chroma over boundary
     - tmo_divider
     - 6
     - 37
     - r = C / B, two quotient bits per cycle
   * - Soft knee
     - tmo_soft_knee
     - 4
     - 41
     - gain g(r) from the knee table, Ct and Cp times g
   * - Output
     - tmo_video_out
     - 1
     - 42
     - tdata and sideband

The latency is 42 cycles against the limit of 48, which leaves 6 cycles spare.
The spline and the CORDIC both start from the ICtCp result at cycle 14. The CORDIC's 14 iterations take 7
cycles, two a cycle, so z is final at cycle 21 and is registered once more. The eighth cycle multiplies x by
the gain constant and rounds it to C. The chroma rescale reads C only at cycle 30, so the multiply can be
split over two cycles if it misses timing, with one delay register fewer after it. The boundary search starts
at cycle 22 with I_out and the hue angle. Plain register delays carry each value from the cycle where it is
made to the cycle where it is used.

The sideband (tvalid, tuser, tlast) and the commit switch bit travel in a delay line beside the data.
Memories are read only for valid pixels, and data registers carry no reset. The output register forces
tdata, tuser and tlast to zero when tvalid is low.

Arithmetic
~~~~~~~~~~

All operations below are on integers. ``>>`` on a signed value is an arithmetic shift, which rounds towards
minus infinity. sat_s(n, x) clamps x to the n-bit two's complement range and sat_u(n, x) to 0..2^n - 1.
The reference model (model/tmo_model.py) implements exactly these steps, and the RTL matches it bit for bit.

**Linearization.** Each code c of R', G' and B' reads a 16-bit entry (e, m) from the linearization table.
The largest of the three exponents is emax. Each mantissa is aligned to it with one guard bit::

    a_c = (2 * m_c) >> (emax - e_c)            12 bits

The linear value of component c is then a_c x 2^(emax - 43) of full scale. A 16-bit fixed-point value would
map the darkest 49 narrow-range codes to zero, which is why the entry carries an exponent.

**RGB to LMS.** With the nine coefficients k (signed 16 bits, 14 fraction bits, row-major)::

    S_L = k0 a_R + k1 a_G + k2 a_B             signed, up to 30 bits
    W_L = max(0, S_L)                          29 bits, and likewise W_M, W_S

The linear value of W is W x 2^(emax - 57).

**Re-encode index.** The re-encode table has 16 segments per octave over 32 octaves. Octave o, for o of 1 to
31, covers linear values from 2^(o-32) to 2^(o-31). Octave 0 covers 0 to 2^-31 with segments as wide as
those of octave 1, like a denormal range. For each W with the pixel's emax, with t the position of the
leading one of W::

    o = t + emax - 25
    o >= 32:      i = 511, f = 255             (value at or above full scale)
    1 <= o <= 31: y = W << (12 - t)  (or >> (t - 12) when t > 12)
                  i = 16 o + y[11:8], f = y[7:0]
    o <= 0:       y = W << (emax - 14)  (or >> (14 - emax))
                  i = y[11:8], f = y[7:0]
    W = 0 takes the last line, with i = 0 and f = 0

**Re-encode.** With V and S the value and slope of entry i::

    P = sat_u(16, V + ((S * f) >> 8))

P is the PQ-encoded value times 65536, for each of L', M' and S'.

**ICtCp.** From P_L, P_M and P_S, with the BT.2100 coefficients in units of 1/4096::

    I_in = sat_u(12, (P_L + P_M + 16) >> 5)
    Ct   = sat_s(12, ( 6610 P_L - 13613 P_M +  7003 P_S + 32768) >> 16)
    Cp   = sat_s(12, (17933 P_L - 17390 P_M -   543 P_S + 32768) >> 16)

I is in units of 1/4096 and so are Ct and Cp, whose range of -0.5 to 0.5 fills 12 signed bits.

**Spline.** Knot k has the position X_k, the reciprocal width R_k and the coefficients A_k to D_k (signed, 20
bits, in I codes with 4 fraction bits). The segment is the number of knots above the first whose position
is at or below I_in::

    k  = count of j in 1..KNOTS-1 with X_j <= I_in
    dt = I_in - X_k if I_in >= X_k, else 0
    u  = sat_u(16, (dt * R_k) >> 4)            u / 65536 runs 0 to 1 over the segment
    p  = D_k
    p  = C_k + ((p * u) >> 16)
    p  = B_k + ((p * u) >> 16)
    p  = A_k + ((p * u) >> 16)
    I_out = min(4095, max(0, (p + 8) >> 4))

R_k is 2^20 over the segment width, so a segment must be at least 16 codes wide. The intermediate values
stay within 22 signed bits for any 20-bit coefficients. The clamp keeps I_out within 0..4095 where legal
knots overshoot, because a negative I_out would turn the hue by 180 degrees through the ratio.

**Hue and chroma.** The CORDIC starts from x = Ct << 6 and y = Cp << 6, with six fraction bits.
If x is negative, x and y are negated and the angle z starts at 0x8000, else at 0. Then for i = 0 to 13::

    y >= 0:  x' = x + (y >> i),  y' = y - (x >> i),  z' = z + A_i
    y <  0:  x' = x - (y >> i),  y' = y + (x >> i),  z' = z - A_i

with z a 16-bit binary angle that wraps, and A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5,
3, 1, which is atan(2^-i) in units of 2 pi / 65536, rounded. After the sign change x is never negative and
stays below 2^19 (305,249 at most). y needs 19 signed bits before iteration 0, 18 after iterations 0 and 1,
17 after 2, 16 after 3 and 4, and one bit fewer after each later iteration, down to 7 after iteration 13.
These ranges hold for every 12-bit Ct and Cp, so no sum wraps. The results are::

    z                                          hue angle, 16 bits, 2 pi / 65536 a unit
    h = z[15:11]                               hue sector, 32 sectors of 11.25 degrees
    C = min(4095, (x * 19898 + 2^20) >> 21)    chroma, with the CORDIC gain removed

The constant 19898 is 2^15 over the gain of the 14 iterations (1.64676), rounded. The product has 34 bits,
and C never exceeds 2896, so the clamp does not act. C lies within one code of sqrt(Ct^2 + Cp^2) for every
12-bit Ct and Cp.

Sector 0 starts on the positive Ct axis and the sectors advance towards positive Cp.

**Intensity ratio.** ::

    ratio = 8192                               if I_in < 16
    ratio = min(65535, floor(I_out * 8192 / I_in))   otherwise

The ratio has 13 fraction bits and saturates just under 8. Below 16 codes the divider does not resolve the
ratio well enough, so the chroma is left as it is.

**Chroma rescale.** With Ct, Cp and C of the same pixel::

    Ct_s = sat_s(14, (Ct * ratio + 4096) >> 13)
    Cp_s = sat_s(14, (Cp * ratio + 4096) >> 13)
    C_s  = sat_u(14, (C * ratio + 4096) >> 13)

Scaling Ct and Cp by the same positive ratio keeps the hue, so the hue from the unscaled values is used.

**Boundary search.** The boundary is tabulated at 64 hue nodes, each a piecewise linear function of I, and
is blended linearly across hue between the two nodes on either side of the pixel's hue. Each hue sector h
is split into 2^SPLIT(h) equal parts, with a node at the start of each part, and the parts of all sectors
add up to exactly 64. Node BASE(h) is the first node of sector h, and nodes are numbered in order of hue
from node 0 at hue 0. The hue map (SPLIT and BASE of every sector) gives the node n on the lower side of
the pixel's hue, the next node n', and the hue fraction t between them::

    f  = z[10:0]
    n  = (BASE(h) + (f >> (11 - SPLIT(h)))) mod 64
    n' = (n + 1) mod 64
    t  = (f << SPLIT(h)) mod 2048              t / 2048 runs 0 to 1 from node n to node n'

The same two formulas hold for every SPLIT value from 0 to 7. The generator writes 0 to 5. SPLIT 6 and 7
divide a sector into 64 and 128 parts, and with SPLIT 7 the node index wraps, so such a map cannot add up
to 64 nodes. The shift f >> (11 - SPLIT) therefore runs over 4 to 11 places.

The hue map and the level-1 breakpoints are registers without reset, like the table contents, and the data
path uses the map as written, with no check. Software must load a consistent set (hue map, level-1
breakpoints, node and vertex words) before the first frame. With any other map, for example one that was
never loaded and reads as zero, every sector blends nodes 0 and 1, B steps at the sector edges, and the
mapped colours can lie outside BT.709.

Each node n has breakpoints Q(n, 1) to Q(n, 7) in I codes, ascending, with Q(n, 0) = 0, which split I into
8 segments. Both nodes are searched at once, each with three compares. The first reads a register, and
the other two are resolved together from one node word, which holds the three breakpoints of the half
found by the first compare as offsets q1 < q2 < q3 from the half's lower end::

    b2 = I_out >= Q(n, 4)                      level 1, registers
    o  = I_out - Q(n, 4) if b2, else I_out
    (q1, q2, q3) of node word 2n + b2          levels 2 and 3, one gamut_node read
    b1 = o >= q2
    b0 = o >= q3 if b1, else o >= q1
    s  = {b2, b1, b0}
    d  = o - (0, q1, q2 or q3 for {b1, b0} = 00, 01, 10 or 11)

so d is the offset of I_out above the lower end of segment s. The vertex word of (n, s) gives the node's
boundary chroma B0 at that lower end and its slope G over I::

    B(n) = sat_u(16, B0 + ((G * d) >> 4))

and likewise B(n') from node n' with its own segment and offset. The two are blended across hue::

    B = max(1, B(n) + (((B(n') - B(n)) * t) >> 11))

B has 4 fraction bits. Interpolating over I keeps B continuous in I at each node, also where the boundary
closes to zero at black and white, which an interpolated reciprocal of B cannot follow. For that, B0 of
each segment must equal the end value of the segment below it, and the generator rounds each slope down
so that a segment stays under its chord. Blending across hue makes B continuous in hue too, because a node
is shared by the parts on both sides of it. Near white the last segment of a node runs on with a negative
slope, so B(n) clamps to zero above SDR white (I about 2081) and B takes its floor of 1/16 code. Every
nonzero chroma then saturates r at 4095, so the output chroma is C_s g(4095) / 32768 rather
than zero. With the tone knee of the test cases (START 819, SHIFT 0) g(4095) is 0.249 and j never passes
12, and with SHIFT 1 g(4095) is G_16 = 0.357. The knee's last gain G_16 applies only where
(r - START) << SHIFT reaches 4096, which with r at most 4095 takes SHIFT 1 or more.

The requirements describe a four-level binary search of the hue's boundary. The built lookup departs from
that: it searches three levels (one in registers, two resolved from one node word) over 8 segments at each
of 64 hue nodes. The 512-word vertex macro holds 64 nodes of 8 segments, and four levels of 16 segments
would leave 32 nodes. On the grid of the model study in run 07, the blend of 32 nodes at free hues over 16
segments fell up to 31.4% inside BT.709 (0.73% of the samples beyond 15%), and the built design 19.67%
(0.013%). The model test of the built design, with the CORDIC's hue error allowed for, gives 19.14% (0.201% of
the test pixels beyond 15%). Neither design meets the 15% limit, which stays open.

The exact boundary is convex in hue along a face of the gamut, so a straight blend between two nodes on
one face would pass outside it. The generator therefore lowers the node boundaries, before fitting the
segments, until the blend stays under its target at every sampled hue between them. It places the parts
where a straight blend errs most, which is near the cusps that the cyan and blue-magenta edges of BT.709
form close to white and black.

The target is not the exact boundary at the sampled hue but its minimum over the hues that the CORDIC can
report as that hue. Over every 12-bit Ct and Cp, z differs from the true hue by at most the amounts below,
which the generator measures with the model's CORDIC. For each sampled hue and I it takes the smallest
window that covers the error at the chroma of the window's own minimum, on a hue grid of 4 units.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Chroma of the pixel, codes
     - Largest hue error, units of 2 pi / 65536
   * - 16 and more
     - 25.3 (0.14 degrees)
   * - 64 and more
     - 9.2
   * - 256 and more
     - 4.3 (0.023 degrees)
   * - 1024 and more
     - 4.0

The window is set by the pixel's chroma before the chroma rescale, while the pixel meets the boundary
with C_s. Where the spline raises I (ratio above 1), a pixel at the boundary has a smaller unscaled chroma
and a larger hue error than the window allows for, so the guarantee below holds for ratios up to 1.

**Chroma over boundary.** ::

    r = min(4095, floor(C_s * 16384 / B))      10 fraction bits, so r saturates just under 4

**Soft knee.** With the knee registers of the active bank::

    r <= START:  g = 32768
    otherwise:   q = (r - START) << SHIFT,  j = q >> 8
                 j >= 16:  g = G_16
                 j <  16:  g = G_j + (((G_(j+1) - G_j) * q[7:0]) >> 8)
    Ct_o = sat_s(12, (Ct_s * g + 16384) >> 15)
    Cp_o = sat_s(12, (Cp_s * g + 16384) >> 15)

g has 15 fraction bits. START is in units of r, and each of the 16 gain segments is 256 >> SHIFT units of r
wide. G_0 should be 32768 for a continuous gain.

The gain is interpolated linearly, so g(r) r bulges between two knots even where it stays at or under 1 at
the knots. With the gains rounded to nearest from a compression curve, the tone knee's output chroma
reached 1.0069 B (r 1469). The generator therefore lowers each far knot gain until g(r) (r + 1) <= 2^25
holds at every r of the segment, and the output chroma then stays at or under B, apart from rounding to
half a code, wherever r is below 4095 and below the last knot. Above the last knot the gain is held at
G_16, so the output chroma rises with C_s and passes B for r above 2^25 / G_16 (2868 for the knee with
SHIFT 1 in the test cases, and 1.43 B at r 4095).

**Output.** vid_out_tdata = {Cp_o, Ct_o, I_out}.

Parameters
~~~~~~~~~~

The parameter sets are double-buffered: shadow registers in the APB domain and active banks in the pixel
domain. rst_pix_n sets every active bank to the identity mapping, under which the block outputs the plain
BT.2100 ICtCp of its input:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bank
     - Reset value
   * - coefficients
     - 6752, 8584, 1048, 2732, 11804, 1848, 396, 1236, 14752 (the BT.2100 RGB-to-LMS matrix)
   * - knots
     - X_k = floor(4096 k / KNOTS), w_k = X_(k+1) - X_k with X_KNOTS = 4096, R_k = min(65535,
       floor(2^20 / w_k)), A_k = 16 X_k, B_k = 16 w_k, C_k = D_k = 0
   * - knee
     - START = 4095, SHIFT = 0, every G_j = 32768

The reset spline gives I_out = I_in exactly for every KNOTS from 8 to 32, which the model's test checks.

A commit is decided once, at the input register. If a commit is pending when a start-of-frame pixel enters,
a switch bit travels with that pixel. The matrix, the spline and the knee each copy their shadow registers
into their active bank when the bit reaches them, and the acknowledge is sent when the bit leaves the knee.
The shadow registers are refused to software until then, so every stage copies the same values.

KNOTS is the RTL parameter of the spline. The requirements plan 16 knots and accept 8 to 32; the block is built
at 14, the count whose placement came nearest the planned size of about 38,000 cells (38,074 placed cells at
14 and 39,321 at 16, run 02). Software written for 16 knots gets apb_pslverr on the addresses of knots 14 and
15, which are not in the map (ictcp_tmo interface, Register map). Each knot has a shadow bank of
100 bits, an active bank of 112 bits and a comparator of the segment search, so it moves the size of the block
most. The active bank holds the knot position twice, because the comparators and the segment's own position
are read two stages apart, and each copy must switch with the start-of-frame pixel.

Precision
~~~~~~~~~

The arithmetic above is compared with a double-precision reference of the same mapping (BT.2100 PQ
linearization, RGB-to-LMS, PQ re-encoding and ICtCp, identity spline and knee) by the model's own test, on
every input code 0 to 1023 on grey and on each primary, with the tables that the generators write.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Limit
   * - I, every code on grey and on each primary
     - 2 codes of 12 bits
   * - Ct and Cp, the same inputs
     - 3 codes of 12 bits
   * - boundary B(n) of a node, across each breakpoint
     - continuous: equal within 1/16 code on both sides
   * - blended boundary B, onto each node's hue from the hue angle below it
     - continuous: the blend's own step, rounded up, plus at most 1/16 code
   * - tabulated boundary against the exact BT.709 boundary
     - never outside it; at most 15% of the exact chroma inside it where the chroma is at least 16 codes
       and both nodes are past their segment 0

The generator samples the exact boundary at 128 hues per sector and at every I code, and keeps the blended
boundary under its minimum over the CORDIC's hue error at every sample. The accuracy test places integer Ct
and Cp at and one code beyond the exact boundary of 64 hues per sector, at every third I code and at every
breakpoint, runs them through the CORDIC, and compares B at the CORDIC's hue with the exact boundary at the
pixel's own hue. None of the 2,274,329 test pixels whose chroma is at least that exact boundary is given a B
outside it. The test pixels of lower chroma are not given a B above the exact boundary at their own hue
either. Such a B would be harmless, because with gains of at most 32768 the knee does not raise chroma. The
boundary falls at most 19.1% inside, at 171.3 degrees and I 2039 (exact 947.0, table 765.8 codes), and 8,607
of 4,279,852 pixels (0.20%) are more than 15% inside, so the last limit is not met. These pixels lie on the
cyan ridge (sectors 13 to 17) and the blue-magenta ridge (sectors 29 and 30), and nearly three quarters of
them have a chroma of 256 codes or more. There the hue window is a few units wide, and the error comes from the
ridges themselves. They are less than a degree wide near white, and a straight blend between two nodes, with
the lowering that keeps it inside and 8 segments over I, cannot follow them. Where the chroma is under 16
codes, or a node is in its segment 0, the boundary stays within 7.8 chroma codes of the exact boundary.

Memories
--------

The six macros are sky130_sram_2kbyte_1rw1r_32x512_8, each behind the wrapper tmo_sram_512x32 and clocked by
clk_pix on both ports. Every read is registered at once: the address and chip select are set up before a
rising edge, the data appears after the following falling edge, and a flip-flop captures it at the next
rising edge with no logic in between. The macro views are for typical silicon only, so every timing figure
that rests on them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Instance
     - Contents
     - Read ports
     - Read at cycle
   * - eotf_a
     - linearization, R'
     - port 0
     - 2
   * - eotf_b
     - linearization, G' and B'
     - ports 0 and 1
     - 2
   * - oetf_a
     - re-encode, L' and M'
     - ports 0 and 1
     - 9
   * - oetf_b
     - re-encode, S'
     - port 0
     - 9
   * - gamut_node
     - search levels 2 and 3, words 0 to 127 (node n, half b2 at word 2n + b2)
     - port 0 (node n), port 1 (node n')
     - 25
   * - gamut_vertex
     - vertices, words 0 to 511 (node n, segment s at word 8n + s)
     - port 0 (node n), port 1 (node n')
     - 27

A table access is applied through port 0, with web0 low for a write, in a cycle in which no read port of the
memory is enabled. Both replicas of a replicated table are written in the same cycle. Read ports are
disabled (csb high) in cycles that carry no valid pixel, and while scan_mode is 1.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 46

   * - Clock
     - Frequency
     - Edge
     - Domain
   * - clk_pix
     - 74.25 to 78.75 MHz, timed at 12.698 ns
     - west
     - pipeline, memories, active banks, table port
   * - clk_fs
     - 100 MHz, 10.0 ns
     - north
     - frame-store bus and credit stages
   * - clk_apb
     - 50 MHz, 20.0 ns
     - south
     - APB registers and shadow banks

The three clocks are mutually asynchronous. A clock may stop while no transfer of its domain and no handshake
between the APB and pixel domains is in flight, but never while a reset is asserted. The frame-store domain
shares no signal with the others.
Between the APB and pixel domains there are two handshakes, the frame commit and the table access. Each is
a request toggle with held data, and an acknowledge toggle back. Release 1.4 adds a third in the other
direction, the out-of-gamut count's transfer (below).

Each handshake end is reset asynchronously by its own domain's synchronized reset. The other domain's reset
reaches it through a two-stage synchronizer, on assertion as well as release, and clears the end's
request, acknowledge, synchronizer and seen-copy registers synchronously. The toggles cross through
three-stage synchronizers, one stage more than the reset, so a reset always clears an end before the
toggle change that the reset itself causes can reach it, even when each synchronizer's first stage takes
an extra cycle to resolve. An end never acts on a request while the other domain's synchronized reset is
asserted. No register of a handshake is cleared asynchronously by the other domain's reset, so reset skew
can never make an idle end read as requesting.

The minimum reset length of 1.0 us covers the 42-cycle pipeline (533 ns) with the synchronizers of both
domains. A commit bit that was in flight when rst_apb_n fell has therefore left the pipeline before the APB
domain leaves reset, and its acknowledge is suppressed because the pixel end is held clear until then.

The out-of-gamut count (release 1.4, tmo_gamut_count) takes tvalid, tuser and r of cycle 37 into two
registers of its own, counts the valid pixels with r above 1024 from one start-of-frame pixel to the next
into a saturating 21-bit count, and keeps each finished frame's count in done_q. When no transfer is in
flight, held_q takes done_q and the request toggles; the APB end copies held_q into GAMUT_COUNT when its
three-stage synchronizer shows the toggle, and toggles the acknowledge back. held_q changes only while the
transfer is idle, so a copy is never torn. The count's pixel end is reset on clk_pix edges, from a two-stage
copy of the synchronized pixel reset, so that no asynchronous reset lands on the edge at which held_q loads.
While it sees the APB domain in reset it clears its request and acknowledge synchronizer and marks done_q as
new, so the count that done_q holds is sent again once the APB domain is back. The interface
description (Gamut count) gives the bounds, and the plan of the ECO (Functional ECO 1) derives them.

There are two modes. In func every clock runs at its own rate. In shift, scan_en and scan_mode are 1, all
three clock ports run at 25 MHz (40 ns), the reset synchronizers are bypassed by scan_mode, and clock gates
are transparent. Scan chains never mix clock domains, so shift needs no lockup latch.

Rarely changing register banks (shadow and active parameter banks, the search level 1 and hue map
registers, the table request registers) are clock-gated by sky130_fd_sc_hd__sdlclkp cells behind the wrapper tmo_clock_gate, with
scan_en on the test enable.

Floorplan
---------

The die is a rectangle of 1983.98 x 1525.92 um (1.3:1), with the core of 1860.70 x 1471.52 um at (61.64, 27.20).
It was sized in the placement-closure run (run 02) at 46% utilization, where utilization is the standard-cell
area (scan flip-flops in) over the core area outside the macros, and that netlist gave 46.01%. Since RTL freeze
the die and core are fixed figures of the floorplan settings, so utilization follows the netlist, and the
floorplan check holds the layout to that outline and reports the utilization. The six macros take 1.707 mm2.

The requirements plan the block at about 38,000 cells, and it had 38,125 placed cells at RTL freeze (run 05).
As built, at KNOTS 14, it has 41,164 placed cells (run 10), about 3,000 more. The boundary lookup by hue nodes
and its longer CORDIC (run 07) took synthesis from 35,130 to 38,285 cells, and the register changes that the
equivalence proof needed (run 09) brought it to 37,930. The buffers at the macro outputs (run 10) took the
placed count from 41,448 to 41,164, because the load repair's buffer chains on those outputs went. The drive
rule of release 1.3 (run 11) resizes about 5,400 weak drivers on the global routes and adds no cell: the final
layout holds 44,233 standard cells (44,263 in release 1.2) with 578,856 um2 of cell area (568,303). The sign-off size check judges the synthesized netlist against a ceiling of 76,000 cells, twice the
plan, because synthesis settings alone can move the count by half.

.. code-block:: text

                      north: fs_wr_in, fs_credit_out, clk_fs
     +-----------+-----------------------------+------------+
     |  eotf_a   |                             |  oetf_b    |
     +-----------+        central band         +------------+
   vid_in   W1   |                             |    E1    vid_out
     +-----------+                             +------------+
     |  eotf_b   |    frame-store corridor     | gamut_node |
     +-----------+    on the centre line       +------------+
     |    W2     |                             |    E2      |
     +-----------+                             +------------+
     |  oetf_a   |                             |gamut_vertex|
     +-----------+-----------------------------+------------+
     |   south channel                                      |
     +------------------------------------------------------+
            south: APB, scan, fs_wr_out, fs_credit_in, clk_apb

Each macro column stands flush with the north core edge and 10 um off the west or east core edge, with a
hard placement blockage in that gap, so that the pins on the outer macro edges stay reachable. The macros
are turned so that the port-0 data and control edges face the channel or band that reads them: the west
column is mirrored (MY) so that its control edges face the band. Both gamut macros read on both ports, so they
take the two east slots with a channel on each side: gamut_node stands as drawn, with port 0 facing E2 and the
port-1 data facing E1, and gamut_vertex is flipped (MX), with port 0 and the port-1 address facing E2 and the
port-1 data facing the south channel. oetf_b reads port 0 only, so it takes the top slot under the core's north
edge, as drawn, with port 0 facing E1. In the first floorplan gamut_vertex stood in the top slot and read port 0
only; its port-1 data would face the core edge, where no cell can stand (design review G-2).

The outline was derived from the placement-closure netlist at the chosen KNOTS (14):

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Quantity
     - Value
   * - standard-cell area, scan flip-flops in
     - 411,994 um2 + 62,291 um2 = 474,285 um2
   * - core area at 46%
     - 474,285 / 0.46 + 1,707,231 (macros) = 2,738,285 um2
   * - core height
     - 1471.52 um (541 rows), the row count nearest to 1.3:1 that puts every macro top 0.8 to 1.5 um
       above a 6.9 um router grid line, where SRAM columns are known to route
   * - channels W1, W2, E1, E2
     - the macro pitch is 73 router cells (503.70 um), so 503.70 - 416.54 = 87.16 um
   * - south channel
     - 1471.52 - 3 x 416.54 - 2 x 87.16 = 47.58 um
   * - core width
     - 2,738,285 / 1471.52 = 1860.70 um
   * - die
     - 1983.98 x 1525.92 um (1.300:1), with the core centred
   * - central band
     - 474.3 um wide, 690,847 um2

If the core came out shorter than about 1410 um, the channels would fall under 60 um, and the flow stops
there because the floorplan must then be reconsidered.

The plan put the RGB-to-LMS matrix and the search levels into the channels, so that the band would start near
50%. The trial placements showed that the channel mouths then overflow: arithmetic in a channel talks to the
band through its mouth on many nets, and the table read-back multiplexer reads every port-0 output of the
macros, so a capture register in a channel doubles the nets at its mouth. The channels therefore hold only the
logic that talks to their own macro edges (the input register and the linearization addresses in W1, the
re-encode lanes in W2, E1 and the south channel west of the corridor, the node port-1 capture and the output
register in E1, and the registers that address both vertex ports in E2), and the band starts at 67.4% at the
floorplan with the boundary lookup by hue nodes (64.6% before it) and routes. The south channel under the east
column is a region of its own for the vertex port-1 capture: band logic placed there stands at a dead end,
with the macros and the core-edge keep-out between it and the east channels. The frame-store corridor, 120 um wide on the
centre line, holds the bus stages: the first bus stage and the second credit stage fenced at the north edge,
the second bus stage and the first credit stage at the south edge.

The channels are exclusive regions, so a cell that a later step adds stands in one only if it joins it. The
buffers of the ports on a channel's end join that channel at the port; clock-tree leaves whose registers all
stand in one channel move to the middle of them and join it; hold, antenna and tie cells join the channel
they stand in when one of their nets has a pin there; and repeaters do so too, except in the 60 um of a
channel next to the band, which stays for the nets through the mouth. The port-1 inputs on the outer macro
edges face only the keep-out to the core edge: each gets a buffer, or a tie of its own for a constant, at the
nearest point of a channel. Without these, the legalizer had moved such cells to the mouths, up to 760 um
from their pins.

A register that only delays another register's value stands at its loads, so that a channel crossing is a
net between two registers: the entry selects of the linearization (odd_q2) stand in the band beside their
multiplexers, while odd_q1 stays in W1. Every macro output whose farthest load lies over 100 um from its
pin gets a buf_8 just outside the macro edge, in the channel or band that the pin faces; the buffer and its
short net are kept from the repairs, and the buffer is held where it was legalized. A macro output's delay
grows by about 11 ps a femtofarad at the slow corner, so the buffer takes the long wire off the weakest
driver of the block, and with it the largest errors of the estimate before routing (run record 10). The
scan_en buffer tree, which the repairs before routing cannot time because scan_en is held at 0 in the
functional mode, is kept from them from scan stitching on, and the ECO repairs its slew and load with scan_en
free.

Power
-----

The supplies are VPWR and VGND, with the macros' vccd1 and vssd1 joined to them. Standard-cell rails run on
met1. met4 straps 1.6 um wide run north to south over the band and the channels, clear of the macros, with
VPWR and VGND alternating at a pitch of 108.8 um per net. The pitch is twice the first choice, because the
straps and their via stacks to the rails take met2 tracks, and the band runs short of vertical tracks. met5
carries east-west straps 3.2 um wide on the chip's 180 um pitch, which are the block's supply pins. A macro
grid joins the met4 supply pins of each SRAM to met5.

The static IR-drop limit is 3% per rail with 6 mW for each SRAM, 36 mW for the six beside the logic's own
power from the workload.

Layout estimates and stage margins
----------------------------------

The requirements' RC correlation compares the estimate of the layout before routing with the extraction of
the routed layout. The estimate that counts is the global-route estimate after the route stage's repairs,
because that is the last one that the flow repairs timing on before detailed routing; the placement estimate,
which takes its wire values from the same table, is reported beside it. Both limits apply to the closing
layout: total wire capacitance within 5%, and the 100 worst setup slacks within 3% of the period. The per-layer
values were fitted on this block (the technology set-up note gives them with their derivation).

The stage margins on clk_pix are 0.8 ns after placement, 0.5 ns after the clock tree and 0.25 ns after global
route, each the setup margin of that stage's repair and a limit of its report. The repairs before routing
also keep slew and load 20% under their limits, because single nets scatter around the fitted estimate.

Because the estimate misses single wires by up to a fifth, the route stage keeps weak drivers off wired nets
near the worst slack (run record 11): on every output within 1.5 ns above the slack of the 100th worst
endpoint, a driver under size 2 drives at most 3 fF of estimated wire and one under size 4 at most 40 fF, and
larger sizes of the same cells take the others. Before the first global route, the nets within 0.4 ns above
that slack get a length bound of 1.25 times their estimated length and two routing cells.

The estimate scatters by where a net runs: on the layout of release 1.1, signal nets of 100 um and more that
run mostly in a channel read 7% more capacitance in the estimate than in the extraction at the median, those
inside the band 6% less, since the band's wires have more neighbours. Guide and routed lengths agree within a
few percent, and the per-layer values carry the global router's layer mix. ``make rc-diagnosis`` writes these
figures for a routed build.
