ictcp_tmo interface
===================

This page gives everything that can be seen at the ports of ictcp_tmo: the signals, the register map, the
table formats and what happens when two requests meet. The arithmetic that turns an input pixel into an
output pixel is in the specification (Data path). Times in clk_pix cycles refer to the rising edges of clk_pix.

Ports
-----

All outputs are driven straight from flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - clk_pix
     - in
     - 1
     -
     - pixel clock, 74.25 to 78.75 MHz, west edge
   * - rst_pix_n
     - in
     - 1
     - async
     - pixel-domain reset, active low, west edge
   * - clk_apb
     - in
     - 1
     -
     - register clock, 50 MHz, south edge
   * - rst_apb_n
     - in
     - 1
     - async
     - register-domain reset, active low, south edge
   * - clk_fs
     - in
     - 1
     -
     - frame-store bus clock, 100 MHz, north edge
   * - vid_in_tdata
     - in
     - 30
     - clk_pix
     - R' [29:20], G' [19:10], B' [9:0], 10-bit PQ codes
   * - vid_in_tvalid
     - in
     - 1
     - clk_pix
     - pixel valid; there is no tready
   * - vid_in_tuser
     - in
     - 1
     - clk_pix
     - start of frame, on the first pixel of a frame
   * - vid_in_tlast
     - in
     - 1
     - clk_pix
     - end of line, on the last pixel of a line
   * - vid_out_tdata
     - out
     - 36
     - clk_pix
     - Cp [35:24] and Ct [23:12] in two's complement, I [11:0] unsigned; zero while vid_out_tvalid is low
   * - vid_out_tvalid, vid_out_tuser, vid_out_tlast
     - out
     - 1 each
     - clk_pix
     - the input sideband delayed by exactly the latency
   * - fs_wr_in
     - in
     - 144
     - clk_fs
     - frame-store write bus from the north
   * - fs_wr_out
     - out
     - 144
     - clk_fs
     - fs_wr_in two clk_fs cycles later, to the south
   * - fs_credit_in
     - in
     - 8
     - clk_fs
     - credit return from the south
   * - fs_credit_out
     - out
     - 8
     - clk_fs
     - fs_credit_in two clk_fs cycles later, to the north
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - clk_apb
     - APB3 controls
   * - apb_paddr
     - in
     - 12
     - clk_apb
     - byte address
   * - apb_pwdata
     - in
     - 32
     - clk_apb
     - write data
   * - apb_prdata
     - out
     - 32
     - clk_apb
     - read data
   * - apb_pready
     - out
     - 1
     - clk_apb
     - transfer ready
   * - apb_pslverr
     - out
     - 1
     - clk_apb
     - transfer refused or address unmapped
   * - scan_en
     - in
     - 1
     - static
     - scan shift enable; 0 in functional mode
   * - scan_mode
     - in
     - 1
     - static
     - test mode: bypasses the reset synchronizers; 0 in functional mode
   * - scan_in
     - in
     - 8
     - per chain
     - scan chain inputs: bits 0 to 5 on clk_pix, 6 on clk_apb, 7 on clk_fs
   * - scan_out
     - out
     - 8
     - per chain
     - scan chain outputs, same order; 0 in the RTL until the chains are stitched

Video
-----

One pixel is accepted in every clk_pix cycle in which vid_in_tvalid is high. The block has no back-pressure
and never drops a pixel. Each accepted pixel leaves on vid_out after exactly LATENCY clk_pix cycles, with
its tuser and tlast. LATENCY is 42 and is readable in the CONFIG register. While vid_out_tvalid is low,
vid_out_tdata, vid_out_tuser and vid_out_tlast are zero. After rst_pix_n rises, the first pixel accepted is
the one sampled on the third clk_pix edge, or on the fourth where the synchronizer's first stage resolves late.

The value of vid_in_tdata, vid_in_tuser and vid_in_tlast in a cycle where vid_in_tvalid is low is ignored.
The block does not check frame or line structure. Only tuser matters to it, because a commit is taken at
a start-of-frame pixel.

Frame-store bus
---------------

fs_wr_out is fs_wr_in delayed by exactly two clk_fs cycles, and fs_credit_out is fs_credit_in delayed by
exactly two clk_fs cycles. These four registers have no reset and take no part in any other function. The
chip must hold fs_wr_in and fs_credit_in idle (zero) for at least two clk_fs cycles with the clock running
after power-up, so that the outputs are defined from then on. No reset of the block disturbs them.

APB
---

The APB port is APB3 with zero wait states. apb_pready is low while rst_apb_n is asserted and in the first
clk_apb cycle after its synchronized release. From then on it is high, so every transfer completes in its
first access cycle. apb_prdata and apb_pslverr are registered at the end of the setup phase and hold until
the next setup phase. An access phase that waits through the release of rst_apb_n, while apb_pready is still
low, registers them again in each of its cycles, so it completes with the values of its last cycle. A write takes effect at the end of its access phase, and only if apb_pslverr is low.

apb_paddr[1:0] must be zero and apb_paddr[11:2] selects a 32-bit register. An address that is not in the
map, or has apb_paddr[1:0] nonzero, ends with apb_pslverr high: a write then has no effect and a read returns
zero. A read of a write-only register returns zero with apb_pslverr low, and a write to a read-only register
is ignored with apb_pslverr low.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x544D_4F02 from release 1.4, 0x544D_4F01 up to release 1.3
   * - 0x004
     - CONFIG
     - RO
     - [5:0] KNOTS, [15:8] LATENCY
   * - 0x008
     - STATUS
     - RO, W1C
     - [0] COMMIT_PENDING, [1] TABLE_BUSY, [2] TABLE_ERROR (W1C), [3] PIX_RESET (W1C), [4] PIX_IN_RESET
   * - 0x00C
     - COMMIT
     - WO
     - [0] write 1 to request a frame commit
   * - 0x010
     - TABLE_ADDR
     - RW
     - [8:0] word address, [18:16] table select
   * - 0x014
     - TABLE_WDATA
     - WO
     - a write posts a table write of apb_pwdata to TABLE_ADDR
   * - 0x018
     - TABLE_READ
     - WO
     - a write of any value posts a table read of TABLE_ADDR
   * - 0x01C
     - TABLE_RDATA
     - RO
     - data of the last table read that completed
   * - 0x020
     - GAMUT_COUNT
     - RO
     - [20:0] valid pixels of the last complete frame whose chroma lay outside the gamut boundary, from
       release 1.4 (unmapped up to release 1.3)
   * - 0x100 + 4n
     - COEF[n], n = 0..8
     - RW, shadow
     - [15:0] RGB-to-LMS coefficient, signed, 14 fraction bits
   * - 0x180
     - KNEE_START
     - RW, shadow
     - [11:0] knee threshold on r, 10 fraction bits
   * - 0x184
     - KNEE_SHIFT
     - RW, shadow
     - [2:0] gain table resolution
   * - 0x1C0 + 4j
     - KNEE_GAIN[j], j = 0..16
     - RW, shadow
     - [15:0] chroma gain, unsigned, 15 fraction bits
   * - 0x400 + 32k
     - KNOT_X[k], k < KNOTS
     - RW, shadow
     - [11:0] knot position in I codes
   * - 0x404 + 32k
     - KNOT_R[k]
     - RW, shadow
     - [15:0] reciprocal segment width
   * - 0x408 + 32k
     - KNOT_A[k]
     - RW, shadow
     - [19:0] cubic coefficient, signed
   * - 0x40C + 32k
     - KNOT_B[k]
     - RW, shadow
     - [19:0] cubic coefficient, signed
   * - 0x410 + 32k
     - KNOT_C[k]
     - RW, shadow
     - [19:0] cubic coefficient, signed
   * - 0x414 + 32k
     - KNOT_D[k]
     - RW, shadow
     - [19:0] cubic coefficient, signed

Unused bits read as zero and are ignored on write. Signed fields read back sign-extended to 32 bits.
Knot addresses for k of KNOTS or more are not in the map.

STATUS fields:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Meaning
   * - COMMIT_PENDING
     - a commit was accepted and its acknowledge has not returned
   * - TABLE_BUSY
     - a table access was posted and has not completed
   * - TABLE_ERROR
     - the last table access was abandoned by a pixel-domain reset; the word may or may not have been
       written, and TABLE_RDATA is not valid. Cleared by writing 1, and by rst_apb_n
   * - PIX_RESET
     - the pixel domain has been in reset since this bit was last cleared. Set one clk_apb cycle after
       PIX_IN_RESET rises, on the edge on which a pixel reset also clears COMMIT_PENDING and TABLE_BUSY and
       sets TABLE_ERROR. Cleared by writing 1 while PIX_IN_RESET is low
   * - PIX_IN_RESET
     - the synchronized rst_pix_n is asserted

Gamut count
~~~~~~~~~~~

From release 1.4 GAMUT_COUNT gives the number of valid pixels of the last complete frame whose chroma lay
outside the gamut boundary before the soft knee, so that monitoring software can raise a gamut alarm from one
read a frame. A pixel counts when it is valid and its ratio r of chroma over boundary (10 fraction bits,
specification, Data path) is above 1024. The divider saturates r at 4095, which counts. A frame runs from one
start-of-frame pixel (vid_in_tvalid and vid_in_tuser high) to the next, and the start-of-frame pixel belongs to
the frame that it starts. Pixels with vid_in_tvalid low never count. The count stops at 2,097,151 rather than
wrapping, which a 1080-line frame of 1920 pixels (2,073,600 pixels) never reaches.

A frame is complete when the next start-of-frame pixel is accepted, so the last frame of a stream is reported
only once a further start-of-frame pixel arrives. After rst_pix_n the first start-of-frame pixel opens a frame
and the second completes it; pixels before the first one are never reported.

The count crosses to the APB domain by a handshake. When each start-of-frame pixel comes at least 14 clk_pix
cycles after the one before, and rst_apb_n is high from the one that completes a frame until then, GAMUT_COUNT
gives the frame's count no later than 40 clk_pix cycles plus five clk_apb cycles after that pixel is accepted.
A transfer takes
8 to 14 clk_pix cycles from one count to the next (8 to 10 in a simulation without delays). Every frame is
reported, in order, when each start-of-frame pixel comes at least 14 clk_pix cycles after the one before.
Shorter frames may skip counts: from 250 ns after rst_apb_n last rose GAMUT_COUNT then holds the count of the
latest frame whose completing start-of-frame pixel was accepted at least 62 clk_pix cycles earlier, or of a
later frame, apart from a frame that a pixel reset loses (Resets). A count is always that of one whole frame.

A read of GAMUT_COUNT whose setup phase ends on the clk_apb edge that loads a new count returns the earlier
count. A write to GAMUT_COUNT is ignored and ends with apb_pslverr low, as for every read-only register.

Shadow and active banks
~~~~~~~~~~~~~~~~~~~~~~~

The COEF, KNEE and KNOT registers are shadow registers in the APB domain. They have no reset, so they hold
unknown values until written. The data path uses active copies in the pixel domain, which rst_pix_n sets
to the identity mapping given in the specification (Parameters). A commit copies every shadow register into
its active copy at the start of the next frame. A frame never mixes two parameter sets.

A write to a shadow register while COMMIT_PENDING is 1 ends with apb_pslverr high and changes nothing.
Reads of shadow registers are always allowed.

Commit
~~~~~~

A write of 1 to COMMIT[0] is accepted when COMMIT_PENDING is 0 and PIX_IN_RESET is 0, and sets
COMMIT_PENDING. Otherwise it ends with apb_pslverr high and has no effect. A write of 0 does nothing and ends
with apb_pslverr low.

The request crosses to the pixel domain. The first start-of-frame pixel (vid_in_tvalid and vid_in_tuser
high) that enters the input register after the request has arrived takes the commit: that pixel and every
later one are processed with the new set. The stages load their active banks as that pixel reaches them,
and COMMIT_PENDING falls once the last stage has loaded, between 41 clk_pix cycles plus two clk_apb cycles
and 42 clk_pix cycles plus four clk_apb cycles after the start-of-frame pixel is accepted. While no start of frame arrives, COMMIT_PENDING stays 1.

Table access
~~~~~~~~~~~~

The tables are loaded and read back through an indirect, posted access. Software writes TABLE_ADDR, then
writes TABLE_WDATA (a write access) or TABLE_READ (a read access). The access is accepted when TABLE_BUSY is
0 and PIX_IN_RESET is 0. On acceptance the block copies the select, address and data into held registers,
sets TABLE_BUSY and increments TABLE_ADDR[8:0] by one (wrapping from 511 to 0), so a table can be loaded by
consecutive TABLE_WDATA writes. A write to TABLE_WDATA or TABLE_READ that is not accepted ends with
apb_pslverr high and changes nothing. TABLE_ADDR can be written at any time, because the access in flight
uses the held copy. A TABLE_ADDR write with select 7 ends with apb_pslverr high and changes nothing.

The access is applied in the pixel domain in the first cycle in which no valid pixel is reading the
selected memory. The level-1 and hue-map registers (select 6) are never read by a memory port, so an access
to them is applied as soon as it arrives. Horizontal blanking gives such cycles on every line. While valid pixels arrive in every
cycle the access waits, and TABLE_BUSY stays 1. TABLE_BUSY falls within five clk_apb cycles after the
access has been applied, and for a read TABLE_RDATA then holds the word.

.. list-table:: Table select
   :header-rows: 1
   :widths: 10 20 35 35

   * - Select
     - Table
     - Write
     - Read
   * - 0
     - PQ linearization
     - eotf_a and eotf_b, same cycle
     - eotf_a
   * - 1
     - PQ linearization
     - eotf_a and eotf_b, same cycle
     - eotf_b
   * - 2
     - PQ re-encode
     - oetf_a and oetf_b, same cycle
     - oetf_a
   * - 3
     - PQ re-encode
     - oetf_a and oetf_b, same cycle
     - oetf_b
   * - 4
     - boundary node words
     - gamut_node
     - gamut_node
   * - 5
     - boundary vertices
     - gamut_vertex
     - gamut_vertex
   * - 6
     - boundary level 1 and hue map
     - registers, address [6:0]; TABLE_ADDR[8:7] are ignored
     - registers
   * - 7
     - none
     - refused
     - refused

Table words
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Table
     - Address
     - Word
   * - linearization
     - code >> 1
     - [15:0] entry of the even code, [31:16] entry of the odd code. Entry: [15:11] exponent e,
       [10:0] mantissa m; linear light m x 2^(e-42) of 10,000 cd/m2
   * - re-encode
     - segment index i
     - [15:0] value V of the segment start, PQ value x 65536; [31:16] slope S, the rise in V across the
       segment, unsigned
   * - node words
     - 2n + g, g = 0, 1
     - offsets above Q(n, 4g), unsigned: [10:0] q2 of Q(n, 4g+2), [20:11] q1 of Q(n, 4g+1), [31:21] q3 of
       Q(n, 4g+3). Words 128 to 511 are not read by the data path
   * - vertices
     - 8n + s
     - [15:0] boundary chroma B0 of node n at the lower breakpoint of segment s, unsigned, 4 fraction
       bits; [31:16] slope of B over I, signed, 8 fraction bits
   * - level 1
     - n
     - [11:0] Q(n, 4)
   * - hue map
     - 64 + h
     - [5:0] BASE(h), the first node of sector h; [8:6] SPLIT(h), the sector is split into 2^SPLIT(h)
       parts
   * -
     - 96 to 127
     - read as zero, writes are ignored

n is the hue node (0 to 63), h the hue sector (0 to 31) and Q(n, k) breakpoint k of node n in I codes, with
Q(n, 0) = 0. The specification (Boundary search) gives how the data path uses them. The linearization
generator stores each entry with its mantissa normalized to 1024..2047 where the exponent allows. The
vertex generator makes B0 of each segment equal the end value of the segment below, so that the boundary is
continuous over I at each node.

The hue map is used as written, with no check. Software must load it together with matching node and
vertex tables before the first frame that uses them. For the nodes to follow each other in hue, the sum of
2^SPLIT(h) over all sectors must be exactly 64, and BASE(h) must be the sum of 2^SPLIT over the sectors
below h. SPLIT 6 and 7 are not produced by the generator but are accepted, and follow the same formula as
the other values. The level-1 and hue-map registers have no reset. They hold unknown values until written,
and keep their values through either reset, as the tables in the memories do.

Unused word bits are ignored on write, and on read they return what was last written for the memories and
zero for the registers. The unused addresses of the gamut_node memory can be written and read back but are
never read by the data path.

When requests meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - table write against video reads of the same memory
     - the write waits for a cycle without a read of that memory. A pixel whose read comes after the write
       sees the new word and an earlier one the old word. Which pixel is the first to see it depends on the
       stream and is free. Tables have no second bank, so software loads them in blanking or between streams
       where a frame must not mix two tables
   * - table read against video reads
     - the read waits in the same way and never disturbs a pixel
   * - both replicas
     - a write to the linearization or re-encode table writes both replicas in the same cycle, so a pixel
       never reads different words from the two replicas
   * - commit against start of frame
     - a start-of-frame pixel that enters the input register up to two clk_pix cycles after the COMMIT write
       completes never takes it. One that enters more than six clk_pix cycles after the write always takes
       it, if no earlier one has. In between the order is free, and either outcome applies the new set to a
       whole frame
   * - GAMUT_COUNT read against a new count
     - a read whose setup phase ends on the clk_apb edge that loads the new count returns the earlier one;
       a later read returns the new one
   * - shadow write against commit
     - refused with apb_pslverr while COMMIT_PENDING is 1
   * - second commit against a pending one
     - refused with apb_pslverr
   * - table access against a busy one
     - refused with apb_pslverr; the access in flight keeps its held select, address and data
   * - commit or table access while the pixel domain is in reset
     - refused with apb_pslverr

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer on its own clock. Each
must be held low for at least 1.0 us with clk_pix and clk_apb running. That covers the 42-cycle pipeline,
the synchronizers of both domains and the handshakes, so that a reset of either domain alone always ends
with both handshakes idle and no commit in flight. Both resets may be asserted together or overlap in any
order. A clock may stop while no transfer of its domain and no handshake between the APB and pixel domains is
in flight, but never while a reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Pixel domain
     - APB domain
   * - rst_pix_n alone
     - valid, tuser and tlast of every stage clear, so vid_out_tvalid is low until new pixels pass through.
       Active banks take the identity mapping. A commit in flight is dropped. A table access not yet applied
       is dropped, one already applied stays applied. Tables in the memories keep their contents.
     - PIX_IN_RESET rises and PIX_RESET is set. COMMIT_PENDING falls and the commit is lost. If a table
       access was busy, TABLE_BUSY falls and TABLE_ERROR is set. Commit and table writes are refused until
       PIX_IN_RESET falls. Shadow registers keep their values. APB transfers go on normally. GAMUT_COUNT
       keeps its value from three clk_apb cycles after rst_pix_n falls. The frame in progress is lost, and
       so may be a frame completed less than 62 clk_pix cycles before the reset. The next count is that of
       the first frame completed after the reset
   * - rst_apb_n alone
     - The pipeline runs on with its active banks. A commit whose start-of-frame pixel has entered finishes
       loading every stage, and no acknowledge is sent. A commit not yet taken, and a table access not yet
       applied, are dropped. Video is not disturbed
     - apb_pready is low until one cycle after the synchronized release. STATUS, TABLE_ADDR and TABLE_RDATA
       clear. Shadow registers keep their values. GAMUT_COUNT reads 0, and within 250 ns after rst_apb_n
       rises it gives the count of the last frame completed since the last pixel reset and at least 40
       clk_pix cycles before the release, or of a later frame. If no frame qualifies, it reads 0 until the
       first one is reported. The pixel domain goes on counting
   * - both
     - as for rst_pix_n
     - as for rst_apb_n. GAMUT_COUNT reads 0 until the first frame completed after the pixel reset is
       reported. Where rst_pix_n falls within 250 ns after rst_apb_n rises, GAMUT_COUNT may read 0 until
       the first frame completed after the pixel reset is reported

No transfer completes while the APB domain is in reset, and no commit or table access is accepted while
the pixel domain is known to be in reset. apb_pslverr is decided at the end of the setup phase, so a commit
or table access accepted in the two clk_apb cycles in which a falling rst_pix_n is still being synchronized
is dropped with the pixel reset: a commit then leaves only PIX_RESET set, and a table access sets
TABLE_ERROR. In the same way, a commit or table access posted up to two clk_pix cycles before rst_apb_n
falls can still be taken or applied in the pixel domain. That request was real, so nothing is invented. No reset ever invents, splits or repeats a table access, and no acknowledge
is ever taken for a commit that was not taken. A commit or table access started in the first cycle after a
reset ends is handled normally.

Scan
----

In shift mode scan_mode and scan_en are 1 and all three clocks run at 25 MHz. The eight chains never mix
clock domains: chains 0 to 5 hold clk_pix flip-flops, chain 6 clk_apb and chain 7 clk_fs. Every flip-flop
except the first stage of a synchronizer is on a chain. scan_mode bypasses the reset synchronizers, clock
gates are transparent while scan_en is 1, and the memories' read and write enables are forced off while
scan_mode is 1. scan_en and scan_mode are 0 in functional mode.
