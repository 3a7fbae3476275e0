.. ============================================================================
.. specification.rst : beamformer module specification
.. ============================================================================

==========================================
mweru-bf Beamformer Module Specification
==========================================

.. sectnum::
   :suffix: .

Design
======

The module digitizes an 8x8 tile of a matrix probe with four 16-channel AFEs and returns one
partial sum per receive beam, for four beams at 20 MS/s, on a three-lane LVDS link. The device
is an LFE5U-85F, speed grade 8, in the CABGA554 package.

The two LVDS receivers deserialize the 32 ADC lanes and index every sample against the 20 MHz
sample reference (REFCLK). Each element front end trims the gain and writes the sample into the
element's delay line, which is split into an even and an odd bank. For every element and beam a
second-order difference accumulator steps the delay once per sample, from coefficients fetched
out of SDRAM for each transmit event and broadcast to all 256 generators. The delay addresses
both banks, a linear interpolator weights the two samples, and a registered tree sums the 64
elements of each beam. The framer adds a header and a CRC and sends one 90-bit frame per sample
slot. The datapath runs at 80 MHz and serves one beam per cycle, so four cycles make one slot.

The units, their clocks and their block resources are listed below. The EBR and multiplier
counts are design figures, checked against the synthesis report of the release.

============================================== ===== ================== ===== =====
Unit                                           Count Clock              EBR   MULT
============================================== ===== ================== ===== =====
LVDS ADC receiver, one per side                2     adc_l, adc_r       0     0
Element front end, four elements               16    dp                 8     1
Delay generator group, 4 elements x 4 beams    16    dp                 0     0
Interpolator and tap read, four elements       16    dp                 0     4
Partial-sum tree                               1     dp                 0     0
Coefficient sequencer, double buffer, ECC      1     mem, dp            10    0
SDR SDRAM controller and fetch                 1     mem                2     0
Link framer, ring and serializer               1     dp, link           4     0
Host port, registers, trigger, AFE control     1     sck, dp            2     0
Total                                                                   146   80
============================================== ===== ================== ===== =====

The totals are 70% of the 208 EBR and 51% of the 156 multipliers. The logic estimate is about
51,500 LUTs (62% of 83,640).

Rates
-----

The rates that size the design follow from the sample rate and word widths.

================================ ===================================================== ============
Path                             Derivation                                            Rate
================================ ===================================================== ============
ADC input                        32 lanes x 2 channels x 12 bits x 20 MS/s             15.36 Gb/s
ADC lane                         24 bits per 50 ns frame                               480 Mb/s
Lane gearbox                     IDDRX2F, 4 bits per 120 MHz word clock, 6 per frame   120 MHz
Datapath                         4 beams x 20 MS/s, one beam per cycle                 80 MHz
Link payload                     4 beams x 16 bits x 20 MS/s                           1.28 Gb/s
Link line rate                   3 lanes x 600 Mb/s (90 bits per 50 ns slot)           1.80 Gb/s
Coefficient fetch                73,728 bits per event x 4.9 kHz                       361 Mb/s
SDRAM usable                     16 bits x 100 MHz x 0.70                              1.12 Gb/s
Host port                        4 bits x 50 MHz                                       200 Mb/s
================================ ===================================================== ============

The link load is 71% of its line rate, and the fetch takes 32% of the usable SDRAM bandwidth.

Clocks
======

Every clock of the module is derived from REFCLK or from a clock pin, as listed below.

============ ========= =================================================== ==========================
Domain       MHz       Source                                              Logic
============ ========= =================================================== ==========================
dp           80        PLL_SYS CLKOP, VCO 800 MHz, edges aligned to REFCLK  datapath, registers, TRIG
mem          100       PLL_SYS CLKOS                                       SDRAM, fetch, buffer write
mem_shift    100       PLL_SYS CLKOS2, phase from the SDRAM budget         SDRAM clock output
adc_l, adc_r 120       CLKDIVF /2 of the 240 MHz bit clock of the side     receiver word logic
eclk_adc     240       bit clock pin, ECLKBRIDGECS, ECLKSYNCB              IDDRX2F only
link         150       CLKDIVF /2 of eclk_link                             link serializer
eclk_link    300       PLL_LINK CLKOP, VCO 600 MHz                         ODDRX2F only
sck          50        host quad-SPI SCK pin, runs only while CS_N is low   host shift logic
============ ========= =================================================== ==========================

The 80 MHz and 300 MHz clocks cannot share one PLL, because their least common multiple of
1,200 MHz is above the 800 MHz VCO limit. Each PLL therefore has its own REFCLK pin.

Sample slot and trigger
-----------------------

A sample slot is four dp cycles, and the slot phase 0 to 3 is the beam index. The 16-bit slot
counter runs freely and steps when the phase wraps from 3 to 0. TRIG is launched by the system on
a REFCLK rising edge and held high for at least one REFCLK period. It is registered in the I/O
cell, and the dp cycle in which its rising edge is detected is phase 0 of the trigger slot t. A
trigger detected on any other free-running phase moves the phase and sets the sticky
trig_phase_error, except the first trigger after a dp reset, which sets the phase silently.

The element sample taken by the AFEs at REFCLK edge i has sample index i, counted so that the
REFCLK edge that launched TRIG has index t. Every 20 MS/s interface inside dp carries the slot
phase or the beam index at the unit boundary.

Pins and Banks
==============

Ball assignment
---------------

The ball, bank and I/O standard of every port are given in the Pin and Bank Table, which is
generated with the LPF from one plan. True LVDS outputs exist only on the A/B pairs of banks 2,
3, 6 and 7. These banks bond exactly 40 A/B pairs, 20 per side, and the design uses all of them.

============ ======= ====== =========================================================================
Banks        Side    VCCIO  Contents
============ ======= ====== =========================================================================
7, 6         left    2.5 V  ADC_D[0:17], BCLK_L on PCLKT6_1, FCLK_L, LVDS with 100 ohm termination
2, 3         right   2.5 V  LINK_D[2:0] and LINK_CLK in bank 2, ADC_D[18:31], BCLK_R on PCLKT3_1,
                            FCLK_R
0            top     3.3 V  refclk_sys on ULC_GPLL1T_IN, host quad-SPI (SCK on PCLKT0_0), TRIG,
                            RESET_N, AFE control SPI, status
1            top     3.3 V  SDRAM (39 balls), refclk_link on URC_GPLL1T_IN
4            bottom  3.3 V  spare
============ ======= ====== =========================================================================

The CABGA554 bonds the dedicated inputs of all four PLLs: ULC (A2 in bank 0, C2 in bank 7), URC
(A24 in bank 1, C25 in bank 2), LLC (W2 in bank 6) and LRC (W25 in bank 3), the last two on C pins.
PLL_SYS is the upper left PLL, fed from A2, and PLL_LINK is the upper right PLL, fed from A24, so
the bank plan of the design holds without change. The link sits in bank 2 at the top of the right
side, next to PLL_LINK. Bank 1 holds the 39 SDRAM balls and refclk_link, which fills its 40 balls.
The complement of the refclk_link pair carries SD_CKE, which is static after power-up, to keep
switching activity away from the reference input. Bank 4 is not needed.

The lanes of each AFE are kept together: AFE0 in bank 7, AFE1 and the two left lanes of AFE2 in
bank 6, the six right lanes of AFE2 in banks 2 and 3, and AFE3 in bank 3. The bit clock of
each side takes the PCLK pair at the top of bank 6 or 3, and the frame clock the pair below it.

Edge clocks
-----------

A lane of either bank of a side is clocked from the bit clock of that side. The bit clock enters
on its PCLK pin, passes one ECLKBRIDGECS and one ECLKSYNCB, and nextpnr promotes the resulting
edge clock into both banks of the side. One CLKDIVF per side makes the word clock. The link uses
the second edge clock of bank 2 and the second CLKDIVF of the right side.

A stub with every port and these clock buffers on the committed pins was placed, routed with
dedicated edge clock routing and packed (make target pinplan-route). Two nextpnr 0.11.1
restrictions were found in doing so, and the RTL must respect both:

* Two ECLKSYNCB cells fed from one ECLKBRIDGECS are placed on one site and fail, so each side
  uses exactly one ECLKSYNCB after its bridge.
* The bridged edge clock of the right side must take edge clock 0 of banks 2 and 3. If the link
  ODDRX2F cells are promoted first, they take edge clock 0 of bank 2 and nextpnr aborts
  (std::out_of_range). Promotion follows the order of the cells in the netlist.

ADC Receiver
============

Lane and channel map
--------------------

Element e = 8 row + col, with row and col 0 to 7, lies in quadrant q = 2 (row / 4) + (col / 4).
The AFE of each quadrant and the module lanes of each AFE are listed below.

===== ======== ============================== ================ ===========
AFE   Quadrant ADC_D lanes                    Side             Clocks
===== ======== ============================== ================ ===========
AFE0  q0       0 to 7 (AFE lanes 0 to 7)      left             BCLK_L, FCLK_L
AFE1  q2       8 to 15 (AFE lanes 0 to 7)     left             none
AFE2  q1       16, 17 (AFE lanes 0, 1)        left             none
AFE2  q1       18 to 23 (AFE lanes 2 to 7)    right            none
AFE3  q3       24 to 31 (AFE lanes 0 to 7)    right            BCLK_R, FCLK_R
===== ======== ============================== ================ ===========

AFE channel c (0 to 15) is the element at local row c / 4 and local column c mod 4 of its
quadrant. AFE lane j carries channels 2j and 2j + 1. Front-end unit u = 4 q + r holds the four
elements of local row r of quadrant q, in local column order, so it takes AFE lanes 2r and 2r + 1.

Sample format and frame boundary
--------------------------------

A sample is 12-bit two's complement. A lane frame is 24 bits, channel 2j first (A[11:0]) and then
channel 2j + 1 (B[11:0]), each MSB first. The frame clock lane carries 12 ones and then 12 zeros
per frame, and the first bit of A is the first bit after its rising edge. The bit clock is 240
MHz DDR, so one bit lasts 2.083 ns.

Training pattern
----------------

During training every data lane sends A = 0xE2B and B = 0x5A1, the 24-bit word 0xE2B5A1. Its 24
rotations are all distinct and it has 14 transitions, so both the eye edges and the word boundary
are found from the one pattern. AFE register 0x02 bit 0 switches the pattern on.

Capture and word alignment
--------------------------

A DELAYF per lane sets the sampling point and the IDDRX2F delivers four bits per word clock. One
frame takes six word clocks. Each lane is scanned over its delay taps, set to the centre of its
eye and rotated to the frame boundary of its side's frame clock, independently of the other
lanes. A lane whose skew to the frame clock of its side stays within the lane skew tolerance of
`Derived Limits`_ is placed in the correct frame.

Sample indexing
---------------

Each side hands its aligned frames to dp as held data with a toggle. dp measures the arrival of
each side's frames within the sample slot in 12.5 ns ticks, as the slot phase (0 to 3) on which
the toggle is seen, and reports it in CAPTURE_PHASE. The register-set decision edge e
(DECISION_EDGE) closes an arrival window on tick e, and a frame seen on tick e already belongs to
the next window. A frame in the window that closes in slot s gets the sample index
s - 4 - AFE_PIPE (the offset of 4 slots covers the crossing and retiming in the RTL).

Ticks e - 1 and e, next to the decision edge, raise the side's alarm, because there the index
could differ between modules. The other two ticks are quiet and span 25 ns. They must hold the
spread of arrival between modules and the shift of one bit-clock period (4.17 ns) that a restart
of the clock divider can cause at each wake, which leaves 20.8 ns for the spread between
modules. With
this rule the index of every sample is a function of REFCLK alone, so the latency does not depend
on lane skew, reset or retraining.

Wake and training
-----------------

The AFEs stop their clocks in standby. Each receiver reports loss and return of its bit clock to
dp, and one wake controller in dp trains all 32 lanes together. The sequence after a wake is:

1. Wait until both bit clocks are back and settled. The time is counted from the first return.
2. Reset both word domains and run the edge clock and divider synchronization on each side.
3. Replay the AFE command words (AFE_CMD, AFE_CMD_COUNT of them) and send AFE_PATTERN_ON to all
   four AFEs at once.
4. Wait for steady training activity on every lane, because the AFEs without routed clocks wake
   at their own time.
5. Scan the delay taps of every lane, repeat the scan on lanes whose eye centre does not repeat,
   then align the words and verify the pattern.
6. Send AFE_PATTERN_OFF once both sides report aligned, or after WAKE_TIMEOUT.
7. Report aligned, the time taken (WAKE_TIME) and the failed lanes (FAILED_LANES).

The same sequence runs after power-up, but only once the host has set afe_cmd_valid. A training
that times out sends the pattern off, sets align_failed with the failed lanes, and starts again
at the next clock return or on the retrain command. The realignment time budget is derived in
`Derived Limits`_.

Element Front End and Delay Lines
=================================

The front end trims the gain of four elements with one multiplier at 80 MHz:
y = sat16((x g + 32) >>> 6), with x the 12-bit sample and g the 12-bit unsigned gain in Q2.10
(1024 is unity). At unity gain the sample lands in the upper 12 bits of the 16-bit word, and the
gain can rise to 4.0 before a full-scale sample saturates.

Sample index n is written to bank n[0] (0 even, 1 odd) at word (n >> 1) mod 1024. Each bank is one
DP16KD configured 1024x18, written once per slot and read every cycle, so a delay line holds 2,048
samples (102.4 us). The delay line is also the elastic buffer between capture and interpolation.
Its depth bounds the latency as shown in `Derived Limits`_.

Delay Generators
================

Delay law arithmetic
--------------------

The state of one element and beam is the delay d (34 bits unsigned, 11 integer and 23 fraction
bits, wrapping at 2,048 samples) and the slope s (24 bits unsigned, 1 integer and 23 fraction
bits). The second difference a of segment k is 16 bits signed with its LSB at 2^-23. Output
sample m of a line uses d(m), and then::

   d(m+1) = (d(m) + s(m)) mod 2^34,  s(m+1) = (s(m) + sext(a_k)) mod 2^24

where segment k covers SEG_START[k] <= m < SEG_START[k+1], with SEG_START[0] = 0 and
SEG_START[12] = 2048. The initial state is d(0) = d0 << 10 (d0 is 24 bits, 11.13) and
s(0) = s0 (24 bits, 1.23). The tap read uses n0 = (t + d[33:23]) mod 2048 and the 8-bit fraction
f = d[22:15].

Fold and pipeline
-----------------

Each element has one accumulator pipeline that serves its four beams in turn, so 64 pipelines
hold the 256 generators. A beam's state is updated once per slot, which leaves four dp cycles
for the 34-bit and 24-bit additions and the state ring. The loop is pipelined over the four
cycles without a multicycle path. Taps of output sample m leave the generators in slot
t + m + LATENCY - GEN_LEAD, with GEN_LEAD = 16 slots, which is the time the datapath, the framer
and the link ring have to bring the frame to the link.

Coefficient broadcast
---------------------

The sequencer reads one 72-bit word per dp cycle from the active half of the double buffer,
corrects it and sends it through a registered fan-out tree of two levels to the 16 generator
groups. The read and decode take 4 dp cycles and the tree 2. A group takes the words addressed to
its elements.

The initial load reads blocks 0, 1, 2 and 4 of each element in turn, the initial state and the
second differences of segment 0, which is 256 broadcast cycles or 64 slots. It is written
directly into the accumulators between lines. Each generator holds one shadow second
difference, so the 64 words of a segment boundary take 64 cycles (16 slots) and are broadcast
during the segment before. All generators switch at the boundary. The minimum segment length is set at 32 samples, twice the
broadcast time, and the minimum gap between lines at T_INIT = 80 samples, 16 samples above the
initial load.

Interpolator and Partial-Sum Tree
=================================

The integer part of the delay addresses the even and odd bank, so x0 = line[n0] and
x1 = line[(n0 + 1) mod 2048] are read in one cycle. The interpolator computes
y = x0 + ((f (x1 - x0) + 128) >>> 8), a 16-bit signed result, with one 18x18 multiplier per
element serving its four beams. The tree adds exactly, and every level is registered. Its widths
follow from the 16-bit inputs:

===================================== ======= ==========
Level                                 Inputs  Width
===================================== ======= ==========
Interpolated element value            1       16 bits
Unit sum (4 elements)                 4       18 bits
Subgroup sum (4 units, one quadrant)  16      20 bits
Tile sum                              64      22 bits
===================================== ======= ==========

The tile sum is scaled by SHIFT (0 to 7) with rounding,
r = (sum + (SHIFT ? 1 << (SHIFT - 1) : 0)) >>> SHIFT, and saturated to 16 bits. A clipped beam
sets the frame's saturation bit and is counted. The interpolator takes 7 dp cycles and the tree
with scaling 10 (RTL pipeline depths).

Coefficients and SDRAM
======================

Coefficient record
------------------

The record of one event is 1,024 words of 72 bits (64 data bits and 8 check bits) in broadcast
order, word w = 64 block + e for element e. The blocks and their fields are given below.

============= ========== ==========================================================================
Block         Words      Content
============= ========== ==========================================================================
0 to 2        0 to 191   Initial words. I = {block 2, block 1, block 0} is 192 bits, and beam b
                         holds I[48b+47:48b] = {s0[23:0], d0[23:0]}.
3             192 to 255 Turn-on word, beam b turn-on sample in [16b+15:16b]. Stored, not
                         broadcast in release 1.
4 + k         256 to     Second differences of segment k (0 to 11), beam b a in [16b+15:16b].
              1023
============= ========== ==========================================================================

A record is 73,728 bits. With these field widths the bit-exact model must land within 1/8
sample of the exact delay law for 99.9% of element-beam samples beyond the minimum focal depth,
over a full 1,024-event scan table. That run is open.

ECC
---

Each word is protected by a (72,64) SECDED code. Data bit i sits at Hamming position pos(i), the
(i+1)-th integer from 3 to 71 that is not a power of two. Check bit c_j (stored[64+j], j = 0 to 6)
is the XOR of the data bits whose position has bit j set, and stored[71] is the XOR of
stored[70:0]. On decode, a zero syndrome with even parity is clean. Odd parity is a single error
and is corrected (syndrome 0 is the overall bit, a power of two is a check bit, otherwise the data
bit at that position). A nonzero syndrome with even parity, or odd parity with a syndrome above
71, is uncorrectable. Corrected and uncorrectable words are counted.

SDRAM layout and fetch
----------------------

The SDRAM is 256 Mbit x16 at 100 MHz, with CAS latency 3, full-page reads and single-word
writes. A 16-bit word address A (24 bits) splits into column A[8:0], bank A[10:9] and row
A[23:11]. Record r (0 to 3,071) starts at A = 4608 r and fills 9 pages. Word pair i, the 144-bit
value P = {word 2i+1, word 2i}, is stored at A = 4608 r + 9 i + k as P[16k+15:16k] for k = 0 to
8. The SDRAM holds three 1,024-event tables.

The host writes 64-bit payload words and the module adds the check bits. Table writes begin at an
even word and are committed in pairs, so a table of 67.1 Mbit loads in 0.34 s at 200 Mb/s.

A fetch moves one record, 4,608 words in 9 full-page bursts, into the idle half of the double
buffer. A half is four EBR configured 1024x18 side by side, and the other two EBR of the sequencer
hold the event table. One page takes about 520 cycles with activation, CAS latency and
precharge, so a fetch alone takes 4,680 cycles (46.8 us), and refresh every 7.8 us adds about
1%.

The fetch window follows from the `Event and line rules`_. The fetch of event k+1 starts
when the buffer of event k-1 is released at the end of line k-1, and must end 64 slots (the
initial load) before trigger k+1. At the minimum trigger spacing of 2,128 samples this window is
2 x 2,128 - 2,048 - 64 = 2,144 samples (107.2 us), 2.3 times the fetch. At 4.9 kHz it is 301 us.

Event table
-----------

The event table in dp has 1,024 entries of 36 bits: [11:0] record index, [22:12] line length
minus one, [35:23] zero. The trigger counter j runs 0, 1, up to EVENT_COUNT - 1 and wraps, and
trigger j uses entry j. The record index is read when the fetch of the event starts and the line
length when its trigger is accepted.

Event and line rules
--------------------

Every trigger consumes exactly one event number, whether it is accepted, underruns or is
rejected, and the number travels in the line marker of every frame of its line.

* At the rising edge of enable the fetch of events 0 and 1 is requested. dp requests fetches in
  event order, and the fetch of event k+1 starts when the buffer of event k-1 is released.
* When the generators are idle and the buffer of the next event is ready, the sequencer loads
  the initial state (64 slots), and the event is armed.
* Trigger j is rejected if it comes less than the length of the previous accepted line plus
  T_INIT samples after the previous accepted trigger, or while the previous accepted line has not
  yet started. It then forms no line, is counted, and its buffer is released when ready.
* Otherwise, if event j is armed, the line is valid. If it is not, the line underruns and runs its
  full length with every frame flagged invalid and its beam data 0.
* Output sample m (0 to length - 1) of the line with trigger slot t leaves in link slot
  t + m + LATENCY.
* An uncorrectable initial word makes the whole line invalid. An uncorrectable segment-k word
  makes the line invalid from sample SEG_START[k] on, and the frames carry the flag.

Output Link
===========

Frame format
------------

One 90-bit frame is sent in every sample slot, with idle frames between lines. Its fields are:

======= ============ ===========================================================================
Bits    Field        Content
======= ============ ===========================================================================
89:86   sync         1010
85:84   kind         00 idle, 01 first sample of a line, 10 line body, 11 last sample
83:74   event        event number of the line, 0 in idle frames
73      invalid      underrun or uncorrectable coefficients, beam data then 0
72      saturation   any beam of this frame clipped
71:56   beam 3       16-bit two's complement
55:40   beam 2
39:24   beam 1
23:8    beam 0
7:0     CRC          CRC-8 over bits 89:8
======= ============ ===========================================================================

The CRC has polynomial x^8 + x^2 + x + 1 (0x07), initial value 0, and is computed over bits 89 to
8 MSB first, without reflection or final XOR. A one-sample line has kind 11. An idle frame holds
sync, kind 00, zeros and its CRC. In link test mode every beam field carries a 16-bit counter, with
kind 00, event 0 and a valid CRC.

Lanes and serializer
--------------------

Lane l (0 to 2) carries frame bits [89 - 30l : 60 - 30l], MSB first, so a frame is 30 bits per
lane and 50 ns. The serializer feeds ODDRX2F cells with 4 bits per 150 MHz link cycle per lane
(bit D0 first). A frame is 7.5 link words, so a gearbox of 2-bit steps packs 2 frames into 15
words, and a frame may start on any slot. LINK_CLK is a 300 MHz clock from the same edge clock,
edge-aligned with the data.

Ring and slot grid
------------------

The framer builds frame s in dp and writes it into entry s mod 128 of a dual-clock ring, ahead
of the slot in which it is due. The serializer reads the entry of slot s in link slot s, on a
slot grid that it measures from a Gray-coded quarter-slot count of dp once every 16 slots. A
new grid is loaded when two measurements in a row agree on it, so the grid follows a dp reset or
a TRIG phase change within two measurements, and a reset of the link side starts from the next
measurement. A reset of either side flushes the ring, so a link reset never changes the
latency. A slot whose entry does not carry its slot number is sent as an idle frame and counted
in LINK_STATUS.

Latency
=======

The latency L is the register LATENCY, in samples. The frame that carries output sample m of the
line with trigger slot t starts at the link output in link slot t + m + L. For a zero delay law
(d = m) that frame holds the element samples of index t + m, so L is the latency from the AFE
sampling edge to the frame. Because the sample index, the tap read and the frame release are all
counted from TRIG on the REFCLK grid, L is the same on every module and across resets, link
resets and retraining. The limits on L are derived in `Derived Limits`_.

Host Port and Registers
=======================

The host port is a quad-SPI slave, SPI mode 0, with every phase on IO[3:0] (4-4-4), MSB first and
high nibble first. SCK runs only while CS_N is low, so the shift logic is cleared asynchronously
while CS_N is high and the first SCK rising edge is bit 0. The domain resets and the busy
decision stay in dp. The opcodes, the register map and the answers during resets are given in the
Interface Specification.

Table data reaches SDRAM through a dual-clock FIFO of 512 words of 65 bits. The read round trip
and the FIFO depth are derived in `Derived Limits`_.

Resets
======

RESET_N is the power-on reset. Each PLL lock resets only the domains it clocks, and a loss of
lock is latched in STATUS until it is cleared. Host-loaded configuration (rst_cfg) is reset by
RESET_N alone. Each domain has its own synchronous reset with synchronized release, and the adc
domains are also reset at each wake. Every port refuses transfers while the logic behind it is in
reset and reports busy.

A reset of one domain alone, from its COMMAND bit or its PLL, has the effect listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - Effect
     - Ports during the reset
   * - dp (COMMAND[0], PLL_SYS)
     - Slot timer, event sequencer, generators, datapath, framer and their counters restart. The
       event number restarts at 0, and fetches of events 0 and 1 are requested again if enable
       is set. Both ends of the dp-mem handshake are reinitialized. The first TRIG after the
       release sets the slot phase. The wake controller is in dp, so the lanes are trained again
       after the release.
     - Host port busy: reads return 0, writes and stream words are dropped and the dropped flag
       is set. TRIG is ignored and uses up no event number. The link sends idle frames and its
       ring is flushed. STATUS_ALIGNED is low, and an AFE SPI word in progress is cut short with
       CS_N high.
   * - mem (COMMAND[1], PLL_SYS)
     - The SDRAM controller ends any open burst, precharges, restarts refresh first and then
       serves requests. SDRAM contents survive. A fetch in progress is dropped and dp requests it
       again. The table FIFO is flushed.
     - Register access works and mem ready is low. Stream words are dropped and the dropped flag
       is set. The SDRAM sees NOP commands with CKE high and DQ released. The coefficient buffer
       is not written.
   * - link (COMMAND[2], PLL_LINK)
     - The serializer and its side of the ring restart, and the ring is flushed. The grid is
       measured again, so the latency does not change.
     - LINK_D carries idle frames, or stops with LINK_CLK while PLL_LINK is unlocked. Frames of
       the slots inside the reset are lost. No other port is affected.
   * - adc (COMMAND[3], wake)
     - Word logic and training of both sides restart, and the wake sequence runs.
     - The AFE SPI replays the command words. No samples are written until aligned, and
       STATUS_ALIGNED is low.
   * - cfg (RESET_N)
     - Configuration returns to its defaults and every domain is reset.
     - As for dp, and the AFE SPI is idle with CS_N high.

Clock Crossings
===============

Every crossing is listed below with its method and the bound on its routed delay, which the
release flow checks in the cross-domain paths of the nextpnr report. A bound limits skew
between the bits of a held or Gray word and the time a held word is given to settle.

============== ========= =================================== ================================== ========
From           To        Signals                             Method                             Bound
============== ========= =================================== ================================== ========
adc_l, adc_r   dp        frames, training status, heartbeat  held data with toggle, 2-flop       20 ns
                                                             synchronizer
dp             adc_l,    training control, resets            level synchronizer, reset_sync     8 ns
               adc_r
mem            dp        coefficient words                   dual-clock EBR, half owned by       none
                                                             handshake
mem            dp        fetch done, rst_mem                 toggle, reset_sync                 10 ns
dp             mem       fetch request, half, record,        toggle with held data, reset_sync   15 ns
                         rst_dp
sck            dp        register write, read request,       held data with toggle               20 ns
                         stream word
dp             mem       table stream                        dual-clock FIFO, Gray pointers     10 ns
mem            dp        FIFO read pointer                   Gray pointer, 2-flop synchronizer  10 ns
dp             sck       read data, status byte              held data, loaded 8.5 SCK periods   40 ns
                                                             after the request
dp             link      frames                              slot-addressed dual-clock ring     50 ns
dp             link      slot grid count and epoch           Gray count and held epoch          6 ns
refclk_link    link      divider start sequence              ECLKSYNCB STOP and CLKDIVF RST     none
                                                             from lock, timed on REFCLK
PLL locks      dp        lock level                          2-flop synchronizer                12 ns
trig pin       dp        TRIG                                I/O register, TRIG budget          none
host_cs_n pin  sck       access end                          asynchronous clear of the shift    none
                                                             logic while SCK is stopped
dp             sck       rst_cfg                             asynchronous reset of the held     none
                                                             requests
============== ========= =================================== ================================== ========

The crossing from mem_shift to mem is not used: SDRAM read data are captured in mem with the
SDRAM budget of `Interface Timing Budgets`_. Synchronizer flops carry the async_reg attribute.

Derived Limits
==============

The limits below are the ones verification uses. Figures taken from RTL parameters are marked
RTL, and those that still depend on work in progress are marked open.

=========================== ================ =====================================================
Limit                       Value            Derivation
=========================== ================ =====================================================
Minimum latency             86 samples       GEN_LEAD 16 + AFE_PIPE 8 + index offset 4 (RTL) +
                            (open)           write to read 2 (RTL, 6 dp cycles rounded up) + 1
                                             for x1 + the largest d(m) - m, 55 samples for a
                                             corner tile of the 32x32 probe of the model
Maximum latency             97 + shortest    A trigger is rejected while the previous line has not
                            line length,     started (RTL), and the read may lag the newest write
                            at most 2,000    by at most 2,047 samples with m - d(m) up to 55
Minimum segment length      32 samples       64 segment words take 16 slots, margin 2
Minimum gap between lines   80 samples       initial load 64 slots, margin 16
Minimum trigger spacing     length + 80      rule of `Event and line rules`_, 2,128 samples (106.4 us,
                            samples          9.4 kHz) for 2,048-sample lines
Host FIFO depth             512 words        149 words arrive while one fetch holds the SDRAM
                            (RTL)            (47.4 us at 320 ns per word), margin 3.4
SPI read dummy cycles       8 SCK            request to load is 8.5 SCK (170 ns), the dp round
                                             trip is at most 5 dp cycles (62.5 ns) plus the
                                             40 ns routed bound
Realignment time            200 us           sequence of at most 125 us after the second clock
                                             returns, see below
Side return skew            60 us            largest skew between the two sides' clock returns,
                                             200 us - 125 us worst sequence - 15 us margin
Lane skew tolerance         +/-10 bits       half a frame is 12 bits, 2 bits are kept for drift
                            (20.8 ns)        after training
Module capture spread       20.8 ns          spread of frame arrival between modules, quiet
                                             window 25 ns - 4.17 ns divider shift
=========================== ================ =====================================================

Realignment budget
------------------

The sequence of `Wake and training`_ takes the times listed below after the later of the two bit
clocks returns. The skew between the two returns is added to them, because the 200 us count
starts at the first return.

======================================== =================== ========= =========
Step                                     Basis               Nominal   Worst
======================================== =================== ========= =========
Clock settle, both sides                 160 dp cycles (RTL) 2.0 us    2.0 us
Divider synchronization and relock       69 dp cycles (RTL)  0.9 us    0.9 us
16 command words and pattern on          17 x 24 bits at     22.1 us   22.1 us
                                         20 MHz (RTL)
Activity on every lane                   100 frames after    25.0 us   25.0 us
                                         the last AFE wakes,
                                         wake spread 20 us
                                         (assumed)
Tap scan, 64 positions x 34 word clocks  2 passes, 4 passes  36.3 us   72.5 us
                                         on a repeat miss
                                         (RTL)
Word alignment and 8 verify frames       (RTL)               1.5 us    1.5 us
Pattern off                              24 bits at 20 MHz   1.3 us    1.3 us
Total after the second return                                89.1 us   125.3 us
======================================== =================== ========= =========

With the largest allowed skew of 60 us the worst case ends at 185 us, inside the 200 us of the
requirement, and the nominal case ends at 149 us, inside the 150 us design target. The ADC
unit testbench (test wake) runs the two returns 60 us apart, and its result is recorded with the
runs.

Interface Timing Budgets
========================

Each budget below gives the window and what consumes it. Figures marked (A) are assumed until a
datasheet or routed report replaces them, and the routed figures are open until the release
run.

ADC capture
-----------

The bit period is 2.083 ns and training centres each lane, so static skew does not count.

========================================= ==========
Item                                      ns
========================================= ==========
Bit period at 480 Mb/s                    2.083
AFE output jitter and duty-cycle error    0.40 (A)
IDDRX2F setup and hold window             0.30 (A)
DELAYF quantization, step of 2 taps       0.05 (A)
Drift between training and next wake      0.20 (A)
Remaining eye margin                      1.13
========================================= ==========

The receiver accepts an eye of at least 24 taps (about 0.6 ns at 25 ps per tap (A)).

SDRAM
-----

Commands, address and write data leave from I/O registers on mem, and SD_CLK leaves through an
ODDRX1F on mem_shift, so both have the same output path. With SD_CLK half a period after mem,
the window at the SDRAM is:

========================================= =========== ===========
Item                                      Setup (ns)  Hold (ns)
========================================= =========== ===========
Half period                               5.0         5.0
Clock-to-out spread, data against clock   -1.0 (A)    -1.0 (A)
Board skew                                -0.3 (A)    -0.3 (A)
SDRAM tIS, tIH (-7 part)                  -1.5 (A)    -0.8 (A)
Margin                                    2.2         2.9
========================================= =========== ===========

Read data are captured on mem READ_LATENCY = 4 cycles after the READ leaves its register (RTL).
The data leave the SDRAM tAC = 5.4 ns (A) after the SD_CLK edge and stay tOH = 2.7 ns (A) after
the next one, and the round trip of clock and data adds 2 x (output delay + 0.5 ns board) (A).
The CLKOS2 phase is chosen from these figures and the routed output delays, and the capture
margin is open until the routed report gives them.

Host port
---------

The module launches read data on the SCK falling edge, and the host samples on the next rising
edge, a window of 10 ns.

========================================= ==========
Item                                      ns
========================================= ==========
Half SCK period at 50 MHz                 10.0
SCK pad to IO pad, clock and output path  7.0 (A)
Board, both ways                          1.0 (A)
Host setup                                1.5 (A)
Margin                                    0.5
========================================= ==========

Host input data are sampled on the SCK rising edge in I/O registers and the host launches on the
falling edge, so input setup has 10 ns less the host clock-to-out. The 0.5 ns output margin is
thin, and the routed pad-to-pad figure decides whether it holds (open).

TRIG
----

TRIG is launched on REFCLK edge k, which coincides with dp edge 4k, and must be detected at dp
edge 4k + 1 on every module.

========================================= =========== ===========
Item                                      Setup (ns)  Hold (ns)
========================================= =========== ===========
Window to dp edge 4k + 1, from edge 4k    12.5        0
System clock-to-out, max and min          -6.0 (A)    1.0 (A)
REFCLK to TRIG board skew                 -1.0 (A)    -1.0 (A)
Pad to I/O register against clock tree    -3.0 (A)    1.0 (A)
PLL phase error                           -0.5 (A)    -0.5 (A)
Register setup and hold                   -0.5 (A)    -0.3 (A)
Margin                                    1.5         0.2
========================================= =========== ===========

A module that misses this window detects the trigger one dp cycle later than the others, which
moves its slot grid by a quarter slot.

Link
----

The link runs at 600 Mb/s per lane, a unit interval of 1.667 ns, with the clock edge-aligned.

========================================= ==========
Item                                      ns
========================================= ==========
Unit interval                             1.667
ODDRX2F skew within bank 2                0.15 (A)
PLL_LINK jitter, peak to peak             0.10 (A)
Duty-cycle distortion                     0.10 (A)
Board and connector skew                  0.10 (A)
Data window at the connector              1.22
========================================= ==========

The receiver centres its sampling clock in this window.

Open Items
==========

The items below depend on work still in progress.

* The minimum latency of 86 samples, from the top-level testbench with the largest delay of
  the scan tables.
* Findings 13 and 14 of the Design Review Table (no table write between the page reads of a
  fetch, invalid frames while the receivers train) and the status_irq output, not yet in the
  RTL.
* The wake spread of the AFEs (20 us assumed), and the recorded result of the wake test.
* Routed figures for the SDRAM, host port, TRIG and link budgets, the CLKOS2 phase, and the
  cross-domain bounds of `Clock Crossings`_, from the release run.
* EBR and multiplier counts from synthesis of the whole design.
* The dp to link ring depth of 128 frames fits in 3 EBR at 512x36, one below the plan.
