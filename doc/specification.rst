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
elements of each beam. Each element joins the sum of each beam at its own turn-on sample, so the
receive F-number stays constant with depth (`Dynamic Receive Aperture`_). The framer adds a header
and a CRC and sends one 90-bit frame per sample slot. The datapath runs at 80 MHz and serves one
beam per cycle, so four cycles make one slot.

This specification describes release 2, which adds the dynamic receive aperture to release 1.0.
The pins, clocks, link format, host protocol and coefficient record format are those of release
1.0, and the changes are listed in `Changes from release 1.0`_.

The units, their clocks and their block resources are listed below. The EBR and multiplier
counts are those of the RTL. They are checked per unit against a synthesis of the whole design
by make resources, which fails on a difference.

============================================== ===== ================== ===== =====
Unit                                           Count Clock              EBR   MULT
============================================== ===== ================== ===== =====
LVDS ADC receiver, one per side                2     adc_l, adc_r       0     0
Element front end, four elements               16    dp                 8     1
Delay generator group, 4 elements x 4 beams    16    dp                 0     0
Interpolator and tap read, four elements       16    dp                 0     4
Partial-sum tree                               1     dp                 0     0
Coefficient sequencer, double buffer, ECC      1     mem, dp            10    0
SDR SDRAM controller and fetch                 1     mem                0     0
Link framer, ring and serializer               1     dp, link           3     0
Host port, registers, table FIFO, trigger      1     sck, dp, mem       2     0
Total                                                                   143   80
============================================== ===== ================== ===== =====

The totals are 69% of the 208 EBR and 51% of the 156 multipliers. The plan placed two EBR in the
SDRAM controller and four in the link. The table FIFO moved to the host port, and the ring fits
three EBR. The logic estimate is about 51,500 LUTs (62% of 83,640).

The synthesis figures of each unit are listed below per instance, beside the LUT estimate of the
requirements. In this synthesis every unit keeps its hierarchy, so no logic is shared or removed
across unit ports and the sum is somewhat above the flat synthesis. The LUT sites count two for
each CCU2C carry cell and six for each TRELLIS_DPR16X4, which fills two slices with RAM and a third
with its write port, as nextpnr counts them. The logic of the top level (TRIG sampling, frame trust
and the link slot tag) is counted with the host port.

.. include:: unit_resources.inc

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

============ ========= ==================================================== ===========================
Domain       MHz       Source                                               Logic
============ ========= ==================================================== ===========================
dp           80        PLL_SYS CLKOP, VCO 800 MHz, edges aligned to REFCLK  datapath, registers, TRIG
mem          100       PLL_SYS CLKOS                                        SDRAM, fetch, buffer write,
                                                                            table FIFO read
mem_shift    100       PLL_SYS CLKOS2, 180 degrees after mem                SD_CLK output cell only
adc_l, adc_r 120       CLKDIVF /2 of the 240 MHz bit clock of the side      receiver word logic
eclk_adc     240       bit clock pin, ECLKBRIDGECS, ECLKSYNCB               IDDRX2F only
link         150       CLKDIVF /2 of eclk_link                              link serializer
eclk_link    300       PLL_LINK CLKOP, VCO 600 MHz, ECLKSYNCB               ODDRX2F only
refclk_sys   20        refclk_sys pin, also the PLL_SYS reference           PLL_SYS lock-loss timer
refclk_link  20        refclk_link pin                                      link divider start sequence
sck          50        host quad-SPI SCK pin, runs only while CS_N is low   host shift logic
host_cs_n    -         host quad-SPI CS_N pin, falling edge                 access gate flop
============ ========= ==================================================== ===========================

The 80 MHz and 300 MHz clocks cannot share one PLL, because their least common multiple of
1,200 MHz is above the 800 MHz VCO limit. Each PLL therefore has its own REFCLK pin. After
PLL_LINK locks, the link edge clock is started with the ECLKSYNCB stop and CLKDIVF reset
sequence, timed on refclk_link, so that the divider starts on a known edge. The sequence starts
only once rst_link is seen, so the divider keeps running through a lock loss until the frame on
the wire has finished (see `Output Link`_).

Sample slot and trigger
-----------------------

A sample slot is four dp cycles, and the slot phase 0 to 3 is the beam index. The 16-bit slot
counter runs freely and steps when the phase wraps from 3 to 0. TRIG is launched by the system on
a REFCLK rising edge and held high for at least one REFCLK period. It is registered in fabric by
two flops on dp. The first flop samples TRIG on the dp edge 12.5 ns after the launching REFCLK
edge, and phase 0 of the trigger slot t starts two dp cycles (25 ns) after that REFCLK edge.

A trigger that falls on any other free-running phase moves the phase and sets the sticky
trig_phase_error, except the first trigger after a dp reset, which sets the phase silently. The
slot timer runs whether enable is set or not, so a trigger with enable low can still move the
phase.

A trigger seen on free-running phase s - 1 (s from 1 to 3) cuts the slot in progress to s dp
cycles. The slot timer takes it as a move back by s cycles when that leaves the slot grid at most
one cycle after the grid of the first trigger after the dp reset, and as a move forward by
4 - s cycles when that leaves it at most one cycle before, so TRIG is counted on its nearest
REFCLK edge. A move that puts the grid two cycles off lies halfway between two edges. It is taken
as back exactly when the left ADC side renumbers its samples at that move (see `Sample handover at
a phase move`_), and the grid then counts as two cycles late, otherwise as two cycles early. The
move off that grid follows from the side taken, so the slot timer and the handover of the left
side agree on the direction of every move. With the frames of the left side on tick e + 2 of the
grid of the first trigger, a TRIG halfway is counted on the earlier edge, and with them on tick
e + 1 on the later one. The slot counter steps at every trigger. A second count, the
line slot count (line_slot), steps with it except at a move back, where it holds, because the
trigger slot of a move back opens on the REFCLK edge of the cut slot. The line slot count thus
numbers REFCLK edges across every move, and the slot counter runs ahead of it by the number of
moves back since the dp reset (index_offset). Both counts are equal until the first move back.
Lines wait, start and count their frames in line slots, and the framer and the link run on line
slots. The sample index and the delay-line address follow the slot counter.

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
on its PCLK pin and passes one ECLKBRIDGECS and one ECLKSYNCB, and nextpnr promotes the resulting
edge clock into both banks of the side. One CLKDIVF per side makes the word clock for the
IDDRX2F cells of both banks (bf_top sets SECOND_BANK_LEFT and SECOND_BANK_RIGHT of adc_top to 0).
Whether one divider can clock both banks on the device is shown only by the routed run of the
whole design (open). The edge clocks are assigned as listed below.

=================== ================ ===================================
Edge clock          Banks            Cells
=================== ================ ===================================
ECLK1, left         7 and 6          bridged BCLK_L, 18 lanes and FCLK_L
ECLK0, right        2 and 3          bridged BCLK_R, 14 lanes and FCLK_R
ECLK1, bank 2       2                eclk_link, LINK_D[2:0] and LINK_CLK
=================== ================ ===================================

A stub with every port and these clock buffers on the committed pins was placed, routed with
dedicated edge clock routing and packed (make target pinplan-route). The nextpnr 0.11.1
restrictions below were found, and the RTL respects them:

* Two ECLKSYNCB cells fed from one ECLKBRIDGECS are placed on one site and fail, so each side
  uses exactly one ECLKSYNCB after its bridge.
* nextpnr gives a bridged clock ECLK0 on the right side and ECLK1 on the left, so the right bit
  clock must have edge clock 0 of bank 2. nextpnr promotes edge clocks in the reverse of the
  order in which it builds IOLOGIC cells, and it builds cells with a DELAYF first. Without a
  DELAYF on the link, the link ODDRX2F cells took ECLK0 of bank 2 and packing aborted
  (std::out_of_range). Every link output therefore passes a DELAYF fixed at zero taps, which
  adds no delay step and puts the link on ECLK1.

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
MHz DDR, so one bit lasts 2.083 ns. The AFE sends the sample taken at REFCLK edge i in the lane
frame that starts AFE_PIPE REFCLK periods plus 5 ns (assumed) after edge i.

Training pattern
----------------

During training every data lane sends A = 0xE2B and B = 0x5A1, the 24-bit word 0xE2B5A1. Its 24
rotations are all distinct and it has 14 transitions, so both the eye edges and the word boundary
are found from the one pattern. AFE register 0x02 bit 0 switches the pattern on.

Capture and word alignment
--------------------------

A DELAYF per lane sets the sampling point and the IDDRX2F delivers four bits per word clock. One
frame takes six word clocks. Each lane is scanned over its delay taps, set to the centre of its
eye and rotated to the frame boundary of its side's frame clock. A lane whose skew to the frame
clock of its side is within +/-9 bit periods (18.7 ns) is placed in the correct frame.

The tap sequencer loads tap 0 by holding LOADN low for three word clocks and then adds one tap for
each MOVE pulse, which is high for one word clock and low for the next, with DIRECTION held low.
LOADN is released at least one word clock before the first MOVE after it. The ECP5 documents
available to the project give no timing from the release of LOADN to MOVE, so the two never change
on the same word clock edge.

Only the logic that acts on every word is built once per lane. The training logic is shared by
the lanes of a side (19 on the left and 15 on the right, frame clock included), as listed below.

=============== ============================================ =============================================
Function        Per lane                                     Per side
=============== ============================================ =============================================
Sampling point  DELAYF, centre tap and its stop compare      tap sequencer
Word path       bit slip, word delay in a 16-word            RAM write address, frame counter and latch
                distributed RAM, framing registers
Eye scan        activity, compare with the word one frame    run records in distributed RAM, eye centre
                earlier
Word alignment  compare with the expected word               frame clock rotation, expected word, sweep
=============== ============================================ =============================================

The lanes of a side are scanned over the taps together, with a word delay of four words, so that
the delay RAM returns the word of one frame earlier for the repeat compare. When a tap has been
observed, the result of every lane is taken at once. The side's record engine then updates the
longest run of good taps of one lane per word clock from its distributed RAM, and after the last
tap it passes each lane on to the eye centre. A tap lasts 40 word clocks, and the 19 lanes of the
left side are done in 21. The RTL stops at elaboration if a side has more lanes than a tap has
word clocks less two.

Once the taps are set, the rotation of the frame clock is found by turning a snapshot of its last
24 bits one bit per word clock. The data lanes are then compared at once with one rotation of the
training pattern per frame, 24 frames in all, and a lane that matches for a whole frame takes the
word delay of that rotation. The sweep ends early when every data lane has matched. Verification
uses the same compare for eight frames, with the expected word set to the pattern at each frame
latch, and checks the frame clock lane's frames against its own pattern.

Eye choice
----------

A tap is good when the lane is active and each word of the 24 observed word clocks equals the
word one frame earlier. The scan steps four taps at a time (TAP_STEP), and each lane keeps its
longest run of good steps and is set to the centre of that run. The passes alternate between two
grids half a step apart. The first pass after a reset of the word domain scans taps 0, 4, ... 124,
the next one taps 2, 6, ... 126, and so on, the rescan after a failed verification included. After
the load, a shifted pass waits one word clock and moves every lane two taps, which adds five word
clocks to it.

A run that starts at the first tap of its pass or ends at its last tap is cut by the range. The
data changes in the middle of the gap of bad taps beside such a run, so its centre is placed half a
bit from the middle of that gap: half of the end of the run and the start of the next, less 84
taps, for a run from the first tap, and half of the end of the run before and the start of the run,
plus 84 taps, for a run to the last tap. The ends of a gap are taps of one grid, so taking half a
bit as 42 taps (41.7 exactly) halves exactly, where 83 taps would leave half a tap to round. For
that, each lane's record also holds the end of the run before the present one and the start of the
first run after the first tap. A cut run with no gap beside it is centred half a bit (41 taps) from
its last good tap. A lane whose longest run is shorter than the smallest eye of `ADC capture`_
shows no eye.

The run that holds the lane's centre of the previous pass counts RUN_MARGIN steps longer than it
is, and of two runs that count the same, the one found first in tap order is kept. A run holds the
centre when it contains the first tap of the pass at or past the centre, or the last tap of the
pass when the centre lies beyond it. Each lane keeps that tap for both grids, so the margin applies
on whichever grid the next pass or a rescan runs. A lane is settled when its new centre lies within
TOLERANCE of its centre in either of the two passes before, or within TOLERANCE of one bit period
(83 taps) from it, because the word alignment takes up a whole bit. A lane whose new centre lies
within TOLERANCE of its centre in the pass before is set to the mean of the two, rounded up, which
halves the scatter that jitter gives the ends of a run. The two centres come from the two grids, so
the mean has a resolution of two taps where either centre alone has four. A lane that shows no eye
in two passes in a row is settled as well and fails in verification, as does a lane whose last pass
showed no eye. Lanes that are not settled are scanned again, up to four passes in a round
(MAX_PASSES). The lanes that fail verification are scanned again in a round of one pass and set to
the centre of that pass. The settings and their basis are listed below.

=============== ================== ===============================================================
Setting         Value              Basis
=============== ================== ===============================================================
RUN_MARGIN      2 steps (8 taps)   Jitter moves each run edge by up to one step between passes,
                                   so two runs on either side of one transition change their
                                   difference in length by up to two steps.
TOLERANCE       8 taps (200 ps,    The drift between training and the next wake in `ADC
                2 steps)           capture`_, which a set lane must carry in any case
Passes compared 2                  A lane that still alternates between two runs settles on its
                                   third pass, inside the realignment budget.
=============== ================== ===============================================================

Without the margin, a lane whose two longest runs differ by less than the jitter takes them in
turn, and its centre never repeats. With it, the lane keeps the run of its first pass as long as
the difference changes by no more than two steps. A fourth pass follows only when the third
centre of a lane lies more than TOLERANCE from both centres before it, or when its eye is found
in one pass and not in the next. After the fourth pass the lane is set to its last centre, and
the verification judges it. Both the fourth pass and one rescan are inside the realignment
budget.

RUN_MARGIN costs nothing in the eye of `ADC capture`_. There, two runs of about the same length
can only be the two parts of one eye cut by the ends of the tap range, and their centres lie one
bit apart, so both give the same sample after the bit slip. Where a disturbance inside the eye
splits it, the kept run can be up to two steps shorter than the longest, and its centre up to four
taps (100 ps) nearer an edge. Such a split is not part of the capture budget.

Sample indexing
---------------

Each side hands its aligned frames to dp as held data with a toggle. In simulation a frame
reaches dp about 132 ns after it starts on the pins. dp measures the arrival of each side's
frames within the sample slot in 12.5 ns ticks, as the slot phase (0 to 3) on which the toggle
is seen, and reports it in CAPTURE_PHASE.

The register-set decision edge e (DECISION_EDGE) closes an arrival window on tick e, and a frame
seen on tick e already belongs to the next window. A window must hold exactly one frame per side.
The window that closes on tick e of slot s is written to the delay lines in slot s + 1, with
sample_valid on phase 1, and gets the sample index s + 1 - 4 - AFE_PIPE (INDEX_OFFSET 4 in the
RTL), plus one for DECISION_EDGE 1 to 3. Two decision edges that share a quiet tick therefore
give a frame on it the same index, except tick 2, which edge 1 numbers one higher than edge 0.
With DECISION_EDGE 0 and the simulated arrival, the sample taken at REFCLK edge i gets index i
and is written in slot i + AFE_PIPE + 4.

Each side holds its own copy of the slot phase, registered from the value the slot timer takes
at the next edge, so it equals the slot phase in every cycle. The window enables, the sample
enables, the sample index and the test pattern choice of a side come from that side's copies, so
none of their nets crosses the die. The test pattern choice of a side follows CONTROL adc_test one
dp cycle later, which moves the first slot of a new pattern by at most one slot, and the index
offset follows DECISION_EDGE and AFE_PIPE one dp cycle later in the same way.

Ticks e - 1 and e, next to the decision edge, raise the side's alarm, as does a window with two
frames or a window with no frame, because there the index could differ between modules. An empty
window raises the alarm only when a later window holds a frame. The frames also stop when an AFE
enters standby, and the wake controller sees the clock go only LOSS_CYCLES (16 dp cycles) after
the last heartbeat, so a standby raises no alarm. The other two ticks
are quiet and span 25 ns. They must hold the spread of arrival between modules and the shift of
one bit-clock period (4.17 ns) that a restart of the clock divider can cause at each wake, which
leaves 20.8 ns for the spread between modules. With this rule the index of every sample is a
function of REFCLK alone, so the latency does not depend on lane skew, reset or retraining.

A TRIG phase move cuts the slot in progress and steps the slot counter, and the index follows the
new trigger. The sample taken at REFCLK edge i then gets index i - R + t, where t is the trigger
slot and R the REFCLK edge that launched TRIG. For a TRIG that reaches the module off its edge,
R is the REFCLK edge nearest to 25 ns before the trigger slot opens. A TRIG two dp cycles off
lies halfway between two edges, and either is correct. The first four strobes from the opening
of the trigger slot may still carry the index of the trigger before, and every later strobe must
carry the new one. At a move each side may write at most two zero samples, for windows without a
frame or with two, and only with its alarm raised or with the trigger slot's strobe marked stale
(see below). Outside these, a sample whose index is one off
its REFCLK edge is allowed only while the alarm of its side is raised. A line thus finds the
sample of its own REFCLK edge at every index from its trigger slot on.

Sample handover at a phase move
-------------------------------

A trigger on another free-running phase cuts the slot in progress to s dp cycles (1 to 3), and
the slot counter steps at the trigger (see `Sample slot and trigger`_). The frames keep arriving
once per REFCLK period, so after the move they arrive on another tick, and the take of the
trigger slot follows the take before it by s cycles instead of four. From the trigger slot on,
every sample must carry the index that a module running on the new phase from the start would
give it, so that the latency stays the same across modules.

For a frame that arrives on tick a of the new phase, let d = e - a (mod 4), with 0 taken as 4.
d is the number of ticks to the window close that takes the frame, and the quiet ticks give
d = 3 and d = 2. When d is larger than s, the new phase numbers every sample one higher than the
old phase did, and the take of the trigger slot must repeat the sample before it under the next
index. Otherwise the numbering is kept, and that take must carry the next frame. The cut slot
closes a window only when e < s. Each side hands over from its own arrival tick as listed below.

============== ======== =======================================================================
Cut slot       d        Take of the trigger slot
============== ======== =======================================================================
closes, e < s  d <= s   the window that the cut slot closed, which holds the next frame
closes, e < s  d > s    the sample before it, kept in the sample registers, and the first close
                        after the move is skipped, so that its frame goes to the next take
no close       d > s    the window of the slot before again, and the first window after the
                        move spans s + 4 cycles with one frame
no close       d <= s   no frame: the sample is cleared to 0, and the window closes in that
                        cycle, so that the next take gets the next frame
============== ======== =======================================================================

Every window then holds one frame, so a move raises the capture alarm only through an arrival
on tick e - 1 or e before or after it. The outcome for every decision edge and cut is listed
below for the two quiet ticks of the new phase, tick e + 1 (d = 3) first and tick e + 2 (d = 2)
second. Kept means that the numbering is kept and every sample is exact, renumbered that every
sample is exact under the new numbering, and cleared that the numbering is kept and the sample
of the trigger slot is 0.

============= ======================= ======================= =======================
DECISION_EDGE s = 1                   s = 2                   s = 3
============= ======================= ======================= =======================
0             renumbered, renumbered  renumbered, kept        kept, kept
1             renumbered, renumbered  renumbered, kept        kept, kept
2             renumbered, renumbered  renumbered, cleared     kept, kept
3             renumbered, renumbered  renumbered, cleared     cleared, cleared
============= ======================= ======================= =======================

After a renumbered move, the words written before the strobe of the trigger slot hold at index n
the sample that now has index n + 1. After a cleared take, the word of that strobe's index holds
0. The strobe of trigger slot t has index n = t - 4 - AFE_PIPE + k, with k = 1 for DECISION_EDGE
1 to 3 and 0 for DECISION_EDGE 0, and a tap of a line triggered in slot t reads x0 = t + floor(d)
and x1 = x0 + 1. A line triggered at or after the move therefore reads an older word after a
renumbered move wherever floor(d) <= k - 5 - AFE_PIPE, and the cleared word wherever floor(d) is
k - 5 - AFE_PIPE or k - 4 - AFE_PIPE. This happens only in the first samples of a line whose
floor(d) - m goes below zero, at floor(d) of -11 or less for AFE_PIPE 8 and DECISION_EDGE 1 to 3.
A line triggered before the move reads older words too. With the arrival on a quiet tick before and
after the move, the slot counter then also runs one slot further ahead of REFCLK than before, so
the later frames of such a line leave one REFCLK period earlier than its trigger implies, even
when it reads no older word.

In both cases a side whose lanes are aligned marks the strobe of the trigger slot stale
(sample_stale) and gives the kind of the mark (sample_renumbered or sample_cleared). Two guards
take the mark (see `Element Front End and Delay Lines`_):

* drop_guard treats it as a dropped strobe of the cut slot's number, which is the index of the
  strobe plus 3 + AFE_PIPE - k. Every frame of a line triggered before the move is invalid from
  the mark on, including a line triggered so shortly before it that it reads no older word.
* read_guard marks a frame of any line invalid when one of its taps reads a word that it counts
  as suspect. The suspect words include every word written before the mark that does not hold the
  sample of its index. Every other frame of a line triggered at or after the move is exact.

A line triggered before a kept move stays exact.

The left side gives the slot timer its verdict for every cut (move_renumber, bit s), registered
from the arrival tick of the next cycle, so that in the trigger cycle it equals the decision of the
handover. It follows the last arrival tick whether the lanes of the side are aligned or not,
because the handover takes that tick in both cases, and a reset of the side's dp logic sets the
tick to 0. The toggle of a side is reset only with its word clock, so it can stand at either level
through a dp reset. The toggle synchronizer therefore runs through the reset and the last level
seen follows it, so that the release is never taken as an arrival, and a toggle that changes after
the release is seen with the usual delay. A DECISION_EDGE write reaches the verdict one dp cycle
later than the handover. The right side hands over from its own tick. When the two sides arrive on
different quiet ticks of the grid of the first trigger, their ticks on the grid two cycles off are
e - 1 and e, and the right side keeps its own numbering there, one index off the slot count and
with its alarm raised, until the move off that grid brings it back.

Wake and training
-----------------

The AFEs stop their clocks in standby. Each receiver reports loss and return of its bit clock to
dp, and one wake controller in dp trains all 32 lanes together. The sequence after a wake is:

1. Wait until both bit clocks are back and settled. The time is counted from the first return.
2. Reset both word domains and run the edge clock and divider synchronization on each side.
3. Replay the AFE command words (AFE_CMD, AFE_CMD_COUNT of them) and send AFE_PATTERN_ON to all
   four AFEs at once.
4. Wait for steady training activity on every lane, because the AFEs without routed clocks wake
   at their own time. AFE1 and AFE2 must be active within 25 us of the later bit clock return.
5. Scan the delay taps of every lane, repeat the scan on lanes whose eye centre does not repeat,
   then align the words and verify the pattern. Lanes that fail verification are scanned once
   more and verified again.
6. Send AFE_PATTERN_OFF once both sides report aligned, or after WAKE_TIMEOUT.
7. Report aligned, the time taken (WAKE_TIME) and the failed lanes (FAILED_LANES).

The same sequence runs after power-up, but only once the host has set afe_cmd_valid. During
training sample_valid keeps its strobe and the samples are written as zero. The wake controller
is in dp, so a dp reset alone forces a full retraining (41.3 us in the ADC unit testbench with
three command words).

Each side clears its aligned flag on its own word clock, which the wake controller stops at step
2 and the AFE stops in standby. The wake controller therefore ignores the flag of a side from the
cycle it stops that side, or sees its bit clock go, until training starts at step 5. A wake, a
retrain and an adc reset raise no capture alarm.

A wake times out when WAKE_TIMEOUT has passed since its first bit clock return (or its retrain or
adc reset command), whether it is still waiting for the other clock or training. It then sends the
pattern off, sets align_failed and reports the failed lanes in FAILED_LANES, with every lane of a
side whose bit clock was missing at the time-out. The next bit clock return starts a new wake,
which is timed from that return even while the pattern off word is still being sent, and a retrain
or adc reset command starts one at once. A clock that returns before the time-out belongs to the
wake that timed out, so it starts no new wake. The new wake runs the sequence above under the same
realignment budget. A WAKE_TIMEOUT below the 196 us of the worst case in `Realignment budget`_ can
end a wake that the budget allows.

WAKE_TIME is counted from the first bit clock return to aligned and rounded up to whole
microseconds. Its timer starts when dp sees the clock and is read one cycle before aligned
rises, so the count would fall up to 149.2 ns short of the time at the pins. The timer is
preloaded with 16 dp cycles (200 ns) to cover this, as derived in `Realignment budget`_.
WAKE_TIME therefore never reads below the time at the pins, rounded up, so a wake that ends
200.1 us after the first return at the pins reads 201. It reads one more than that only when the
wake ends within 0.2 us before a whole microsecond. WAKE_TIMEOUT runs on the same timer. The
testbenches judge the 200 us limit on the time they measure at the pins.

Frames are marked invalid until the lanes have been aligned for LATENCY + 64 slots, because a
tap reads samples up to that old, and the delay lines hold pattern or zero data until then. The
count restarts at a dp reset and whenever aligned falls. The flag is attached to the taps of
each sample, so a line that runs across the end of this time carries invalid frames first and
valid frames after it. The realignment time budget is derived in `Realignment budget`_.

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

The first TRIG after a dp reset and every phase move shorten one slot, so sample_valid may come
1 to 3 dp cycles after the previous one. The front end then holds the second sample and writes it
after the first. Its multiplier never idles, so the wait lasts until a dp reset, and a later
phase move adds to it. A strobe that comes while a sample already waits and the multiplier is busy
is dropped, which keeps the wait within one slot (WAIT_EDGES, 4 dp cycles). Only the strobe taken
in the first cycle of a trigger slot can be dropped, so the first trigger after a dp reset never
loses a sample. The words of the dropped index keep the samples 2,048 indices older, and every
front end reports the drop. The ADC side marks the strobe of a trigger slot stale after a phase
move that renumbers the samples or clears that strobe's sample (see `Sample handover at a phase
move`_). Two guards act on these marks, and the frames that they mark carry the invalid flag with
beam data 0.

drop_guard covers the lines triggered before a mark. It takes a stale mark as a drop of the cut
slot's number and marks every tap that leaves the generators after a drop invalid, up to the
first tap of a line whose trigger slot lies after the dropped index, and for at most 32,768 dp
cycles (8,192 slots) after the last drop. A line triggered at or before the drop has left the
generators by then, because it ends within LATENCY + 2,048 slots (at most 6,143), and the limit
keeps the 16-bit compare of trigger slot and dropped index from wrapping when the next trigger
comes 32,768 slots or more after the drop.

read_guard covers every line tap by tap, because a line triggered after a mark still reads the
words before it wherever floor(d) - m is far enough below zero. It keeps the index b of the last
suspect word and the kind of the mark, as listed below.

======================== ================================ ========================================
Mark                     b                                Suspect words
======================== ================================ ========================================
Renumbering (range)      index of the stale strobe less 1 every word up to b that has not been
                                                          written again since the mark
Cleared take (single)    index of the stale strobe        the word of b
Dropped strobe (single)  dropped index                    the word of b
======================== ================================ ========================================

A strobe marked renumbered on one side and cleared on the other, or dropped as well as marked
renumbered, gives a range up to the index of the strobe. A mark that comes while another is still
live gives a range up to the later index, so a tap that reads a good word between the two marks
is also invalid. One mark serves both sides, so a renumbering of one side also marks the words of
the other side, which the other side may have kept. A tap is marked when x0 or x1 is a suspect
word and its element is inside the aperture, because an element outside it adds 0 whatever its
words hold. A frame is invalid when any of its four beams has a marked tap, because the framer
takes the flag of beam 3. The mark ends when the written index has passed b by 2,048 samples. The
compare is derived in `Latency window`_.

The last write of a sample ends at most 11 dp edges after its sample_valid, and a read of a
delay-line word lags its write by at least MIN_AGE = 10 dp cycles, which is 3 samples when
rounded up. The tap read takes TAP_LATENCY = 17 dp cycles from the tap
address to the interpolated value.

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
hold the 256 generators. The 74-bit state of the four beams (d, s and a) is kept in a 4-word
distributed RAM per element, 19 TRELLIS_DPR16X4 cells addressed by the ring beam. In every cycle
the word of the ring beam is read, stepped by the 34-bit and 24-bit additions and written back,
so each beam is stepped once per slot. The loop from the RAM read through the additions to the
RAM write is one dp cycle and has no multicycle path. The 256 state words take 1,216 RAM cells,
where registers would take 18,944 flip-flops. The shadow second differences stay in
registers, because a segment word loads all four beams of an element in one cycle and a RAM
has one write port. Taps of output sample m leave the generators in line slot
t + m + LATENCY - GEN_LEAD, with GEN_LEAD = 16 slots, which is the time the datapath, the framer
and the link ring have to bring the frame to the link. A line therefore starts in the
generators LATENCY - 16 slots after its trigger.

Coefficient broadcast
---------------------

The sequencer reads one 72-bit word per dp cycle from the active half of the double buffer,
corrects it and sends it through a registered fan-out tree of two levels to the 16 generator
groups. The read and decode take 4 dp cycles and the tree 2. A group takes the words addressed to
its elements.

The initial load reads blocks 0, 1, 2, 4 and 3 of each element in turn, which is 320 broadcast
cycles. Block 4 goes out as a segment message into the shadow registers. When block 3 is
decoded, the four initial messages of the element are formed from blocks 0 to 2 and the
turn-on samples of block 3, and they leave in the next four cycles. The next element's reads of
blocks 0 to 2 carry no message, so one message leaves in every cycle. With its start and the
pipeline the load takes at most 333 dp cycles (83.3 slots). It is written directly into the
accumulators while the generators are idle, and the event is then armed. In the cycle of each
initial message the sequencer drives the ring beam of the bus with the beam of the message, so
every message lands in the state word of its own beam whatever the number of words per element.

The second differences of segment 0 are swapped in from the shadow registers at sample 0, as at
every later boundary, so the initial message has no room for them and carries the turn-on
sample instead. Each generator holds one shadow second difference, so the 64 words of a segment
boundary take 64 cycles (16 slots) and are broadcast during the segment before. All generators
switch at the boundary.

The bus fields are listed below. The root register, the four quadrant copies and the copy in
every group hold all of them.

============ ===== =============================================================================
Field        Bits  Content
============ ===== =============================================================================
load         1     a message for one element
segment      1     the message is a segment word, written to the shadow registers
element      6     element of the message
beam         2     beam of an initial message
data         64    segment word: beam b second difference in [16b+15:16b]. Initial message:
                   d0 in [23:0], s0 in [47:24], turn-on sample in [59:48], [63:60] zero
hold         1     hold cycle of a phase move, nothing is written
step         1     the ring beam is stepped
swap         1     the ring beam takes its shadow second difference
ring_beam    2     beam served in this cycle, the message beam during a load
line_base    11    trigger slot of the running line plus index_offset, mod 2048
sample       11    line sample count m of the ring beam
============ ===== =============================================================================

The turn-on field is 12 bits. Bits 10:0 are bits 10:0 of the stored 16-bit turn-on sample, and
bit 11 is set when any of its bits 15:11 is set, so every stored value of 2,048 or more stays a
turn-on that no sample of a line reaches. With APERTURE_ENABLE clear at the arm, the field is
sent as 0. In release 1.0 bits [63:48] of the initial message held the second difference of
segment 0, and the sample field did not exist.

The minimum segment length is specified as 32 samples, twice the broadcast time. The shortest
segment measured to work in the generator testbench is 19 samples. A segment whose words have
not all been loaded by its boundary marks the line invalid from that boundary on.

Phase moves and hold cycles
---------------------------

A trigger taken where the free-running phase would be s (1 to 3) instead of 0 cuts the slot in
progress to s cycles, as described in `Sample slot and trigger`_, and the sequencer holds the
generator rings for s cycles. In these hold cycles no beam is stepped or swapped and no tap is
valid. Beams 0 to s - 1 of the sample in progress were stepped before the move and beams s to 3
follow the hold cycles on their own phases, so every beam is stepped once per sample and keeps its
slot phase. The cut slot also brings the next sample strobe early, and the element front end holds
or drops that sample (see `Element Front End and Delay Lines`_).

The rest of a running line leaves the generators s dp cycles later against REFCLK than without
the move. At a move back the cut slot and the trigger slot carry the same line slot, so the sample
in progress finishes in its own line slot. At a forward move the line slot count steps at the cut,
and the rest of the line leaves one line slot later. The tag of every tap holds its link slot
t + m + LATENCY in line slots, and the ring and the link count in line slots too, so the frames of
a running or waiting line keep their link slots in both directions, the frames already formed at
the move included. The delay takes at most one slot of GEN_LEAD.

The sequencer sends the trigger slot of a line plus index_offset as line_base, so every line
addresses the delay lines in the numbering of the slot counter. A move back steps the sample index
one ahead of the REFCLK count (`Sample indexing`_). A line triggered before such a move therefore
finds every sample written after it at its own REFCLK edge, and each sample written before it one
index lower, so its taps that read those take the sample of the next REFCLK edge. With AFE_PIPE 8
these are the taps that leave within LATENCY - 28 - (floor(d) - m) slots after the move. Where the
handover renumbers the samples, the strobe of the trigger slot is marked stale (`Sample handover at
a phase move`_), and drop_guard marks every later tap of such a line invalid. The slot timer counts
a move back exactly where the handover of the left side renumbers, so no such tap is left unmarked
on that side. Every frame must be exact or carry the invalid flag. A move makes a frame of a line
triggered at or after it invalid only when one of its taps reads a word written before the move
that read_guard counts as suspect (`Element Front End and Delay Lines`_), and every other frame
of such a line reads the samples of its own REFCLK edge. This holds for moves of one to three dp
cycles in either direction and for either quiet arrival tick of the grid of the first trigger,
shared by both sides, and the alarm raised on a moved grid does not excuse a valid frame with
another edge's sample. The drop guard compares the dropped index, or the number of the cut slot
for a stale strobe, less index_offset with the trigger slot of each line.

The slot timer counts a move by the nearest REFCLK edge of TRIG, and the handover renumbers when
d on the new phase is larger than the cut. With the arrival on a quiet tick of the first grid the
two give the same direction for every move that neither lands on nor leaves the grid two cycles
off. On that grid the arrival lies on tick e - 1 or e, and the nearest edge is not defined, so the
slot timer takes the direction of the left side's handover and keeps it for the move off (see
`Sample slot and trigger`_). Every sample written there then carries the index that the line slot
count expects, and a line triggered there reads the samples of its own REFCLK edges. The
exception is the right side when its tick differs from that of the left side, as given in `Sample
handover at a phase move`_. A line triggered on that grid then reads the right side's samples of
the neighbouring REFCLK edge with its frames valid, while both capture alarms are raised.

An armed event and a running line survive a phase move, and so does an initial load in flight.
If the move makes the front end drop a strobe, or the ADC side marks the strobe of the trigger
slot stale, the frames of the running line from there to its end are invalid, and so is every
frame of a later line that reads a suspect word (see `Element Front End and Delay Lines`_ and
`Sample handover at a phase move`_).
Its messages are written in the hold cycles as in any other cycle, each into the word of its own
beam, and the event is armed in the same dp cycle as without the move. Segment words are written
into the shadow registers in the hold cycles as well.

Line starts are counted in line slots. A forward move during an arm therefore brings the start of
the waiting line 4 - s dp cycles closer to the end of the arm, and a forward move during the line
before it delays the end of that line by one slot. A move back lengthens one line slot by s cycles
and takes nothing from either margin. The margin left for these moves at the minimum trigger
spacing is given in `Event and line rules`_.

Generator group size
--------------------

A group must grow by less than a tenth of its release 1.0 figures in LUT sites and in
flip-flops. The release 1.0 group has 505 LUT4, 140 CCU2C, 76 TRELLIS_DPR16X4 and 417 flip-flops,
which is 1,241 LUT sites, so at most 124 sites and 41 flip-flops can be added.

Element e takes part in beam b at output sample m when m is at least its turn-on sample T. The
line sample count steps by exactly one per sample from 0, so m >= T holds exactly when m equals T
now or did at an earlier sample of the line. Each element and beam therefore keeps one off bit,
which the initial message sets and which is cleared at the sample whose count equals T. The tap
of sample m is off while the kept bit is set and the equality is not, and the same value is
written back as the new kept bit. An equality of 12 bits takes 6 LUT4 of two bit pairs each and
one or two LUT4 to join their results with the kept bit. A 12-bit magnitude compare would need a
6-cell carry chain (12 sites) in each of the four elements, and 16-bit fields would widen both
the compare and the storage.

The turn-on samples are kept in a 4-word distributed RAM per element beside the state RAM,
written by the initial messages and read at the ring beam in every cycle. Twelve bits take
three 4-bit cells per element. The kept bit is bit 74 of the state word, which the 19 cells of
the state RAM already hold (76 bits, 74 used), so it is stepped and written back with d, s and a
and costs no cell. Flip-flops for the 16 turn-on samples would take 192, and their read
multiplexers about 96 LUT4.

The compare reads the turn-on RAM in the same cycle as the state RAM and runs beside the delay
step, not after it. Its result goes into the state word and into the off register of the tap,
so it adds no pipeline stage and its path, a RAM read and two LUT levels, is shorter than the
34-bit carry chain of the step. The line sample count comes from the sequencer on the bus, where
each group copy adds 11 flip-flops. A counter in the group would take the same flip-flops plus
its adder.

The items and the bound are listed below, per group.

================================================= ================ ========== ===========
Item                                              Cells            LUT sites  Flip-flops
================================================= ================ ========== ===========
Turn-on RAM, 4 words x 12 bits per element        12 DPR16X4       72         0
Equality compare and kept bit, per element        4 x 8 LUT4       32         0
Turn-on write enable, per element                 4 LUT4           4          0
Kept bit set by the initial message               4 LUT4           4          0
Kept off bit, bit 74 of the state word            none             0          0
Line sample count, group copy of the bus          11 FF            0          11
Off output register, one per element              4 FF             0          4
Total                                                              112        15
Bound (a tenth of release 1.0)                                     124        41
================================================= ================ ========== ===========

Synthesized alone (make ooc-gen), the group has 545 LUT4, 140 CCU2C, 88 TRELLIS_DPR16X4 and 432
flip-flops. That is 1,353 LUT sites, 112 sites and 15 flip-flops above release 1.0, as derived.
The six pair results of each compare are kept as nets of their own. Without that, synthesis
spread each compare over about 12 LUT4, and the group came to 127 sites above release 1.0.

The sequencer drives the sample field from its root register and four quadrant copies, which
adds 55 flip-flops there. The off bit travels with the tap address and fraction to the
interpolator of its element, six flip-flops per element, and clears that element's output
register through its synchronous reset, so the tree does not change. It travels as off rather
than as enable because the reset of the ECP5 flip-flop is active high. With an enable, synthesis
put an inverter LUT4 in front of each output register.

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
r = (sum + (SHIFT ? 1 << (SHIFT - 1) : 0)) >>> SHIFT, and saturated to 16 bits. SHIFT is loaded
at beam 0, so a write applies from the next frame and never splits one. The interpolator takes 7
dp cycles and the tree with scaling 10.

A clipped beam sets the frame's saturation bit. The framer gathers a frame by beam index, from a
valid beam 0 to a valid beam 3, and takes the invalid flag of beam 3. The hold cycles of a phase
move can fall between two beams of a frame and do not split it. SATURATIONS counts once, at beam
3, every frame so gathered whose invalid flag is clear and which has at least one clipped beam.
A frame that never reaches beam 3, because a dp reset or a cleared enable cuts it, is not
counted.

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
3             192 to 255 Turn-on word, beam b turn-on sample T in [16b+15:16b], unsigned. Read
                         at every initial load, see `Dynamic Receive Aperture`_.
4 + k         256 to     Second differences of segment k (0 to 11), beam b a in [16b+15:16b].
              1023
============= ========== ==========================================================================

A record is 73,728 bits. With these field widths the bit-exact model lands within 1/8 sample of
the exact delay law for 100% of the 468,713,472 element-beam samples beyond the 10 mm minimum
focal depth over the full 1,024-event table of the corner tile of a 32x32 probe, with a largest
error of 0.0155 sample. The edge and centre tiles give the same result. The table uses SEG_START
128, 200, 260, 316, 388, 483, 606, 765, 972, 1242 and 1592.

ECC
---

Each word is protected by a (72,64) SECDED code. Data bit i sits at Hamming position pos(i), the
(i+1)-th integer from 3 to 71 that is not a power of two. Check bit c_j (stored[64+j], j = 0 to 6)
is the XOR of the data bits whose position has bit j set, and stored[71] is the XOR of
stored[70:0]. On decode, a zero syndrome with even parity is clean. Odd parity is a single error
and is corrected (syndrome 0 is the overall bit, a power of two is a check bit, otherwise the data
bit at that position). A nonzero syndrome with even parity, or odd parity with a syndrome above
71, is uncorrectable. Corrected and uncorrectable words are counted.

SDRAM layout
------------

The SDRAM is 256 Mbit x16 at 100 MHz, with CAS latency 3, full-page reads and single-word
writes. A 16-bit word address A (24 bits) splits into column A[8:0], bank A[10:9] and row
A[23:11]. Record r (0 to 3,071) starts at A = 4608 r and fills 9 pages. Word pair i, the 144-bit
value P = {word 2i+1, word 2i}, is stored at A = 4608 r + 9 i + k as P[16k+15:16k] for k = 0 to
8. The SDRAM holds three 1,024-event tables, and a pair can straddle a page boundary.

Records 3,072 to 4,095 can be addressed but do not fit. Table words addressed to them are
refused by the host port. A fetch of one completes with normal timing, and every word it
delivers decodes as uncorrectable, so its line is invalid and its words are counted.

SDRAM controller
----------------

The controller serves, in order of priority, refresh, fetch page reads and table pair writes. A
table pair write starts only while no fetch is in progress, and it waits for the whole fetch,
not only for the page being read, because a write between two page reads of one fetch could tear
a pair that straddles the page boundary. A pair write that is in progress when a fetch is
requested finishes first. A pair is written as nine single-word writes with its check bits.

Refresh is bounded by construction. The controller counts the mem cycles since its last REFRESH
and decides in IDLE. It refreshes at REFRESH_INTERVAL = 780 cycles when it has nothing to do,
and a page read or pair write starts only if the count is at most START_LIMIT = 780 - 517 = 263,
because the longest operation, a page read, takes 517 cycles from its decision to the next one
(tRCD + 512 + 1 + tRP). A waiting request above START_LIMIT gets a refresh first. Two
refreshes are therefore never more than 780 cycles (7.80 us) apart outside a reset, which is
below the 7.8125 us average of 8,192 refreshes in 64 ms, so no refresh debt builds up. A pair
write takes at most 20 cycles, also across a page boundary. During a fetch every page read
follows its own refresh.

The command timings of the controller, in mem cycles, are listed below. They are chosen for a
-7 speed grade part, which is assumed until the part is chosen.

=================================== ======= ============================================
Parameter                           Cycles  Note
=================================== ======= ============================================
tRCD, tRP                           2       activate to read or write, precharge
tRAS, tRC                           5, 7
tWR, tMRD                           2, 2
tRFC                                7       auto refresh
Longest refresh gap                 780     REFRESH_INTERVAL, 7.80 us
Full-page read                      517     activate, CAS latency, 512 words, precharge
Latest operation start              263     START_LIMIT, cycles after the last refresh
Refreshes after a mem reset         8       CATCH_UP, issued before any request
=================================== ======= ============================================

A fetch takes 47.2 us on an otherwise idle SDRAM, nine page reads each after a refresh of 7
cycles. With a pair write ahead of it, the slowest fetch is about 64 us (63.2 us in the
event-timing model). The refresh count runs on through a mem reset. After the reset the
controller needs 60 cycles before its 8th catch-up refresh (RECOVER_CYCLES 8, the burst
terminate, T_RP 2 and seven T_RFC gaps of 7). A reset that ends at most
CATCH_UP x REFRESH_INTERVAL - 60 = 6,180 cycles (61.8 us) after the last refresh keeps the
contents, because the 8 refresh intervals across it then take no longer than 8 normal ones and
none of the 102 us of slack in the 64 ms row period (8,192 x 7.80 us = 63.90 ms) is used. The
count restarts one cycle after a refresh is issued, when the command passes the pin register,
because a reset in that cycle turns the refresh into a NOP. A catch-up refresh restarts the count
only when it is the last one owed. A reset that cuts the catch-up short is therefore judged from
the refresh before the earlier reset, and the debt of resets in quick succession adds up. Three
61.0 us resets 0.3 us apart, with 3 of the 8 catch-up refreshes between them, would otherwise
leave 37.9 us of extra debt per reset, and three of them exceed the slack. After a longer reset the controller takes the contents as lost,
starts the SDRAM again with the power-up sequence and toggles table_lost_toggle, which clears
CONTROL table_loaded and sets STATUS table_lost in dp. RESET_N always repeats the power-up
sequence, whose 100 us wait has no refresh. What a lost table does to the lines is given in the
Interface Specification, section Stored table.

A PLL_SYS lock loss is a mem reset whose length the mem clock cannot measure, because clk_mem can
slow or stop while the PLL is unlocked. The controller holds the refresh age for as long as it
sees the lock-loss hold of `Resets`_ and sets it once when the hold arrives. An age of at most
LOCK_AGE_LIMIT (786 cycles) is set to LOCK_LOSS_AGE (6,179 cycles), which is the age that the
longest loss judged short leaves when it starts at that limit. A higher age is set to the top of
the count (8,191), and so is any age when the timer judges the loss long, which takes the
contents as lost. After a loss judged short the age is 6,179 whatever clk_mem did, and it steps
at most once before the reset ends, so the catch-up then follows the rule of a mem reset, and a
further reset or loss before the 8th catch-up refresh is taken as lost.

The limit on the loss follows from the 6,240 cycles (CATCH_UP x REFRESH_INTERVAL, 62.4 us) that
are allowed from the last refresh that left none owed to the 8th catch-up refresh. The other
items of that span are listed below.

======================================================================= ==========
Item                                                                    mem cycles
======================================================================= ==========
Largest refresh age outside a reset (REFRESH_INTERVAL + 1)              781
Counted before the hold reaches the controller, at most                 3
Release of the hold after the lock returns, 4 REFCLK_SYS periods        20
Hold synchronizer into mem, at most                                     3
Age step between the end of the hold and the end of the reset           1
End of the reset to the 8th catch-up refresh                            60
Left for the loss (53.72 us)                                            5,372
======================================================================= ==========

The timer counts the REFCLK_SYS periods of the loss to within one period either way, from the
quantization to its edges and one synchronizer edge at each end. It judges a loss long at a
count of SYS_LOSS_LIMIT = 1,073, so every loss of 1,074 periods (53.70 us) or more is judged
long, which is within the 53.72 us above, and every loss of 1,071 periods (53.55 us) or less is
judged short. A loss judged short leaves at most 5 x (1,073 + 1 + 4) + 3 = 5,393 mem cycles
uncounted (SYS_LOSS_CYCLES), so LOCK_AGE_LIMIT = 6,179 - 5,393 = 786 cycles, 2 above the 784 of
normal operation. The RTL stops at elaboration if LOCK_AGE_LIMIT falls below REFRESH_INTERVAL + 4.

Table writes
------------

The host writes 64-bit payload words and the module adds the check bits. Words are committed in
pairs of an even and the following odd word address, so a table of 67.1 Mbit loads in 0.34 s at
200 Mb/s. The host port passes the words through a dual-clock FIFO of 512 entries of 65 bits
(2 DP16KD) from dp to mem. An entry is a payload word or the start address of an access.

Every 72-bit word that a fetch delivers is wholly old or wholly new. A pair taken from the FIFO,
and an even word held for its partner, survive a mem reset (only RESET_N clears them). A pair
whose write a mem reset cut is written again whole before any fetch starts.

The FIFO must hold the words that arrive while the SDRAM is held by fetches. One fetch holds writes
for nine refreshes and page reads, 9 x (7 + 517) = 4,716 mem cycles, during which 147 words arrive
at one word per 32 mem cycles. At scan enable two fetches run back to back, which gives 294 words,
plus the address entry and the pair in flight, so the bound is 300 entries. The host port testbench
measured a peak of 288 entries with fetches paced at 4.9 kHz after the first two, and the
event-timing model gives 150 words for one fetch.

Fetch window
------------

The fetch of event k+1 starts when the buffer of event k-1 is released at the end of line k-1 in
the generators, and the event must be armed before line k+1 starts. The arm takes at most 83.3
slots and needs line k to have ended. For a trigger spacing P and line length n the fetch window
is 2P - n - 83.3 samples. At the minimum spacing P = n + 96 it is n + 108.7 samples, which is
2,156 samples (107.8 us) for n = 2,048 against the slowest fetch of 64 us. At 4.9 kHz
(P = 4,081) it is at least 6,030 samples (301.5 us). A fetch of 64 us needs 1,280 samples, so
lines shorter than 1,172 samples can underrun at the minimum spacing. The arm figure is rounded
up and the window down. make event-timing derives these figures.

Event table
-----------

The event table in dp has 1,024 entries of 36 bits: [11:0] record index, [22:12] line length
minus one, [35:23] zero. The trigger counter j runs 0, 1, up to EVENT_COUNT - 1 and wraps, and
trigger j uses entry j. The record index of an event is read when the event is given a free
buffer half, and its line length when its trigger comes.

Event and line rules
--------------------

Every trigger that comes while enable is set consumes exactly one event number, whether it is
accepted, underruns or is rejected, and the number travels in the line marker of every frame of
its line.

* At the rising edge of enable the fetches of events 0 and 1 are requested. dp requests fetches
  in event order, and the fetch of event k+1 starts when the buffer of event k-1 is released at
  the end of line k-1 in the generators.
* An event is given a buffer half when a half is free and every earlier event has one. A trigger
  whose event has no half when it comes, because both halves are still held by the two events
  before it, uses up its event without a fetch, and its line underruns. Line k of n samples holds
  its half until it ends in the generators, in the last dp cycle of line slot t + LATENCY + n - 18
  for trigger slot t (RTL). The half is given to the next event in the first dp cycle of the next
  slot, also when the trigger of that event is taken in that cycle, so the line of trigger k+2
  underruns unless that trigger comes at least one slot later. A forward phase move while line k
  runs, that of trigger k+2 included, ends line k one slot later. The largest LATENCY that this
  allows is given in `Derived Limits`_.
* When the generators are idle and the buffer of the next event is ready, the sequencer loads
  the initial state and the turn-on samples (at most 83.3 slots), and the event is armed.
* Trigger j is rejected if it comes less than the length of the previous accepted line plus
  T_INIT = 96 samples after the previous accepted trigger, whatever aperture_enable holds. It
  then forms no line and is counted. A trigger exactly at that spacing is accepted. At that
  spacing the event of the second line is armed 51 dp cycles (12.75 slots) before the line
  starts, because T_INIT grew from release 1.0 by the 16 slots that the load grew. A phase move
  during the arm takes 4 - s dp cycles of this margin and a move during the line before takes 4
  (see `Phase moves and hold cycles`_), so a line at the minimum spacing starts armed after up
  to 12 phase moves. The 51, 48 to 50 and 47 cycles of no move, one move in the arm and one move
  in the line before were measured in the generator testbench of release 1.0.
* An accepted line waits in a queue of 64 entries and starts in the generators LATENCY - 16 slots
  after its trigger. The queue holds every line that a 12-bit LATENCY can keep waiting at the
  minimum spacing, so any LATENCY is sequenced, although only two of the waiting and running
  lines can hold a buffer half.
* The line underruns if its event is not armed when the line starts. The decision is taken at
  the line start, not at the trigger. An underrun line runs its full length with every frame
  flagged invalid and its beam data 0.
* The buffer of a line is released at the end of the line in the generators. The buffer of an
  event that is used up without a line is released at once, or when its fetch completes if it is
  still being fetched. An event used up before its fetch begins is never fetched.
* Output sample m (0 to length - 1) of the line with trigger slot t leaves in link slot
  t + m + LATENCY.
* An uncorrectable initial word (blocks 0 to 2) makes the whole line invalid, and so does an
  uncorrectable turn-on word (block 3) when the line runs with aperture_enable set. An
  uncorrectable segment-k word, or a segment not loaded by its boundary, makes the line invalid
  from SEG_START[k] on, and the frames carry the flag.
* With enable low, triggers are ignored and use up no event number. Clearing enable stops the
  running line, empties the queue, frees both buffers and sets the event number to 0. The
  counters are kept.

Dynamic Receive Aperture
========================

Each element joins the sum of each beam at its own turn-on sample, so the active aperture grows
with depth and the receive F-number stays constant. The turn-on samples are computed by the scan
generator, stored in block 3 of every record and applied by the generators of a line whose event
was loaded with CONTROL aperture_enable set.

Turn-on law
-----------

Output sample n of a line focuses on the beam axis at the focal range r(n) = n c / (2 f_s) from
the array centre, the range that the delay law of the model's table uses. Element e takes part in
beam b from the first sample at which its distance from the beam axis is at most r(n) / (2F), so
the active aperture at range r has a diameter of r / F. F is one F-number for the whole table.
The distance is taken from the element to its nearest point on the axis. With lengths in units
of c / f_s, so that r(n) = n / 2::

   rho(e, b) = sqrt(|p_e|^2 - (p_e . u_b)^2)
   T(e, b)   = min(2048, max(0, ceil(4 F rho(e, b))))

where p_e is the position of the element with the array centre at the origin and u_b the unit
direction of the beam. The clip at 0 only matters for an element on the axis, and 2,048 means
never within the line. The scan generator writes T of beam b into bits [16b+15:16b] of the
element's block 3 word, for every element, beam and event.

The probe geometry of the model's table and the turn-on samples it gives are listed below.

=============================== ===================================================================
Parameter                       Value
=============================== ===================================================================
Array                           32 x 32 elements at a pitch of 0.1925 mm (half a wavelength at
                                4 MHz and 1,540 m/s), 2.5 units of c / f_s
Tile                            corner tile (0, 0), element e = 8 row + column, at
                                x = (column - 15.5) pitch and y = (row - 15.5) pitch
Sector                          64 angles evenly spaced over +/-35 degrees in azimuth and in
                                elevation. Event 32 y + x has beam b at azimuth angle 2 x + (b mod
                                2) and elevation angle 2 y + (b div 2), and
                                u = (cos el sin az, sin el, cos el cos az).
Sample rate f_s                 20 MHz, so one unit of c / f_s is 77.0 um
F-number                        2.0 for the whole table
Distance from the axis          20.29 to 54.80 units (1.562 to 4.220 mm) over the corner tile
Turn-on samples                 163 to 439 over the corner tile, none clipped
=============================== ===================================================================

An element and beam contribute to output sample m of their line from m = T on. Before that its
interpolated value is replaced by 0 ahead of the tree, and from T on it is the value of
`Interpolator and Partial-Sum Tree`_ unchanged. The tree, the scaling and the saturation flag
work on the sum as before. Every field value of 2,048 or more turns its element off for the whole
line, as does a value at or above the line length. A field of 0 gives the element from sample 0,
so a table whose turn-on words are all zero gives the same frames in either mode.

Aperture enable
---------------

CONTROL aperture_enable selects the mode (Interface Specification, Registers). The sequencer
takes the bit in the dp cycle in which the initial load of an event starts, and the line of that
event keeps it from its arm to its last sample, so a write never changes a line that is running,
waiting or being armed. With the bit set, the generators receive the T of block 3. With it clear
they receive 0 for every element and beam, whatever block 3 holds.

Block 3 is read, decoded and counted at every initial load in both modes, so the load time,
T_INIT and the ECC counters do not depend on the bit. A corrected block 3 word is used with its
correction. With the bit set, an uncorrectable block 3 word makes the whole line invalid and
updates LAST_BAD_EVENT, as an uncorrectable initial word does. With the bit clear it is counted
in ECC_UNCORRECTABLE and sets STATUS ecc_uncorrectable, but the line stays valid and
LAST_BAD_EVENT does not change.

A dp reset does not clear the generators' state memory, which holds the enable bits; no line
runs between the reset and the next initial load, and that load writes the off bit of every
element and beam before the line's first sample, so no enable outlives a dp reset. CONTROL is
cleared by RESET_N only, so the first line after a dp reset runs in the mode that the register
holds when its load starts.

Compatibility
-------------

With aperture_enable clear, the frames of release 2 are bit for bit those of release 1.0 for the
same table, registers, samples and triggers, provided that every trigger comes at least the
previous accepted line's length plus 96 samples after that line's trigger. Two differences
remain. A trigger between length + 80 and length + 95 samples is accepted by release 1.0 and
rejected by release 2. A line whose fetch ends less than 83.3 slots but at least 67.3 slots
before its line start is armed in time by release 1.0 and underruns in release 2, which at the
minimum spacing can only happen to lines shorter than 1,172 samples (`Fetch window`_). The
ECC counters also count block 3 words, which release 1.0 never reads.

Changes from release 1.0
------------------------

The items that differ from release 1.0 are listed below.

================================= =============================== ===============================
Item                              Release 1.0                     Release 2
================================= =============================== ===============================
Block 3 (turn-on word)            stored, never read              read and counted at every load
Initial load                      blocks 0, 1, 2 and 4, 256       blocks 0 to 4, 320 broadcast
                                  broadcast cycles, at most 269   cycles, at most 333 dp cycles
                                  dp cycles (67.3 slots)          (83.3 slots)
T_INIT                            80 samples                      96 samples in both modes
Minimum trigger spacing           length + 80, 2,128 samples      length + 96, 2,144 samples
                                  (9.40 kHz) for 2,048-sample     (9.33 kHz) for 2,048-sample
                                  lines                           lines
Fetch window, minimum spacing     n + 92.7 samples                n + 108.7 samples
Shortest line, minimum spacing    1,188 samples without underrun  1,172 samples without underrun
Largest LATENCY, minimum spacing  n + 177 with every line armed,  n + 209 with every line armed,
                                  and 2,035 for lines of 1,858    and 2,035 for lines of 1,826
                                  samples or more                 samples or more
CONTROL bit 6                     ignored                         aperture_enable
Uncorrectable block 3 word        not read                        line invalid with
                                                                  aperture_enable set, counted
                                                                  only with it clear
Generators and interpolators      every element in every sample   turn-on sample and enable bit
                                                                  per element and beam, output
                                                                  cleared before turn-on
================================= =============================== ===============================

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
73      invalid      underrun, uncorrectable coefficients or lanes not yet aligned, beam data
                     then 0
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
edge-aligned with the data. Every link output passes a DELAYF fixed at zero taps, for the reason
given in `Edge clocks`_.

Ring and slot grid
------------------

The framer builds frame s in dp and writes it into entry s mod 128 of a dual-clock ring of 128
entries in 3 DP16KD. An entry holds the 90-bit frame and slot[15:7]. Every slot gets an idle or
test frame ahead of time, which a line frame arriving later overwrites. The last beam of slot s
must reach the framer between dp slot s - 120 and phase 0 of slot s - 2. The serializer reads
entry s when slot s - 1 starts on its side, and an entry whose stored slot bits do not match is
sent as an idle frame and counted as a stale slot. The first bit of ring entry s leaves the pins
45.0 ns (6.75 link cycles) after the dp edge that opens slot s, in simulation. The top level
writes the frame of link slot s into ring entry s - 1, so that it starts inside its own link slot
(see `Latency`_).

The serializer takes its slot grid from dp. It measures the grid once every 16 line slots (an
epoch) from a Gray count of {line_slot[3:0], phase}, sampled on the link clock with the decision
at half link cycle DECISION (a build parameter, default 2). A measurement is taken from the eight count steps
into counts 48 to 55, which are slots 12 and 13 of the epoch, and is valid only if every step is
+1 and the steps are 1 or 2 link cycles apart. The epoch number is sampled as the window opens. A
measurement within one 2-bit step of the running grid agrees with it, because such a step is
edge-clock jitter at the decision edge, while a TRIG phase move shifts the grid by at least one
dp cycle (3.75 steps). The grid phase, in eighths of a link cycle, and an alarm for a phase next
to a decision edge are reported in LINK_STATUS.

The serializer drops its grid on any of the following:

* a grid break, which is a count step other than +1 (a TRIG phase move, or the start of a dp
  reset) or a count that stands still for four link samples (dp in reset or clk_dp stopped),
* a valid measurement that does not agree with the running grid,
* 255 link cycles (about two epochs) without a valid measurement.

Without a grid the serializer puts zeros at every frame boundary, so the frame already on the
wire is finished and LINK_D stays low after it. A break also blanks the frame chosen in its own
link cycle. For a TRIG phase move the framer also registers a move flag (grid_move, from
phase_next) in the dp cycle of the move, one dp cycle before the count jumps, and the flag
reaches the serializer as a break one or two link cycles ahead of the jump. The last link cycle
that could start a frame on the old grid therefore comes at least one link cycle after the
break, so a synchronizer that resolves one link cycle late still blanks that frame. The first valid
measurement after the drop is loaded. A window that a break falls into fails its step check, so
the grid loaded is always the new one. The ring entry of the first frame is read just after the
load, and frames start again at the first frame boundary that the read is in time for. That
frame is the idle, test or line frame of its slot and starts on the new grid. A grid change
therefore never cuts a frame, and no frame leaves on the old grid after the break.

A reset of either side flushes the ring, and the grid is measured again, so a link reset never
changes the latency. After a dp reset the link sends idle frames once the grid is found, until
128 slots (6.4 us) after the release, while the ring refills.

A link reset from COMMAND[2] or a PLL_LINK lock loss lets the frame on the wire finish first.
The request is synchronized into link, the serializer puts zeros at the next frame boundary,
and rst_link is asserted 8 link cycles after that boundary. The last bits of the frame leave the
ODDRX2F model 3 link cycles after the boundary, so 5 link cycles are left for the cell latency of
the silicon. rst_link follows the request by at most 19 link cycles (126.7 ns). The link is
source-synchronous, so a frame whose clock keeps running is received whole, even with PLL_LINK
unlocked and its clock off frequency. The PLL model keeps its outputs at frequency while LOCK is
low.

RESET_N resets the link at once, and so does a lock loss after which rst_link has not been
reached within 16 REFCLK_LINK periods (800 ns), which happens only if clk_link stops or runs
below a fifth of its rate while PLL_LINK is unlocked. Such a reset clears the ODDRX2F cells and
can cut the frame on the wire. If LINK_CLK stops with it, the receiver sees the clock stop.

After the release the serializer sends zeros until it has found the grid, and the first frame
starts on the grid. A receiver that drops frame lock at the first frame position without the
sync field, and then searches for the sync field with a good CRC, therefore sees no CRC error at
a grid change or at a link reset, because every gap lasts more than 4 bits.

Grid search
-----------

A measurement window opens once per epoch, so the search is bounded by the epoch length. The
worst case is a TRIG phase move onto slot 12 of an epoch, because the jump into count 48 is not a
+1 step and the next window opens 16 slots later. The steps of that case are listed below, counted
from the dp edge of the move.

=========================================== =========================================== ===========
Step                                        Basis (RTL)                                 Time
=========================================== =========================================== ===========
Next window opens (count 48)                one epoch                                   800.0 ns
Last step of the window (count 55) seen     7 steps, 1 dp cycle of count register,      906.7 ns
                                            first link edge
Grid loaded                                 9 link cycles: synchronizer, count and      966.7 ns
                                            stamp registers, measurement and compare
Ring entry read                             6 link cycles, in time for the frame        1,006.7 ns
                                            boundary of slot 16 of the window's epoch
First bit of that frame at the pins         slot 20 after the move, plus 45.0 to        1,048.3 ns
                                            48.3 ns (sim)
Same, from the TRIG edge at the pin         move 25 ns after the REFCLK edge of TRIG    1,073.3 ns
=========================================== =========================================== ===========

The first frame on the new grid therefore leaves at most 21 slots (1.05 us) after the move. A host
sees it at most 1,073.3 ns after the TRIG edge, as the frame of link slot t + 21. A move
onto slot k of an epoch gives slot 16 - k (k up to 11) or 32 - k (k from 12). The epoch and k are
counted in line slots, so after a move back k is the slot of the cut slot. After a dp reset the
count restarts at 0, so the first frame is that of slot 16 after the release, at most 848.3 ns
after it. After a link reset the synchronizer needs one link cycle before a window can open, and
the first frame leaves at most 16 slots, 7 dp cycles, one link cycle and 148.3 ns after the
release, which is 1,042.5 ns. The frame that a link reset lets finish ends before rst_link is
asserted, so it adds nothing to this bound. The unit sweep of these three cases at eight
edge-clock offsets, including the offsets at which dp edges meet link clock edges, gave at most
1,047.5 ns, 847.5 ns and 1,036.7 ns. The top-level run phase_move_slot12 moves the phase onto
slot 12 of an epoch. Its first frame on the new grid started 1,066.2 ns after the TRIG edge at
the pin, which the testbench drives 22 ns before the move, so 1,044.2 ns after the move, in link
slot t + 21.

Latency
=======

The latency L is the register LATENCY, in samples. The frame that carries output sample m of the
line with trigger slot t starts at the link output in link slot t + m + L. For a zero delay law
(d = m) that frame holds the element samples of index t + m, so L is the latency from the AFE
sampling edge to the frame. A link slot is the 50 ns that follows its REFCLK edge. The dp slot
t + m + L opens 25 ns after REFCLK edge t + m + L, and the frame is written into the ring entry
one slot earlier, whose first bit leaves the pins 45.0 ns after dp slot t + m + L - 1 opens. The
frame therefore starts 20 ns after REFCLK edge t + m + L in simulation, before pad and board
delays, and the top-level testbench holds every frame of every scenario to that offset.

Because the sample index, the tap read and the frame release are all counted from TRIG on the
REFCLK grid, L is the same on every module and across resets, link resets and retraining. The
limits on L are derived in `Derived Limits`_.

REFCLK_LINK must carry the same 20 MHz reference as REFCLK_SYS, at any phase. A delay of
REFCLK_LINK moves the frame start by that delay less a whole number of link bit periods, and in
simulation the start stays within two bit periods (3.33 ns) of the 20 ns, so every frame keeps its
link slot and L does not change.

Host Port and Registers
=======================

The host port is a quad-SPI slave, SPI mode 0, with every phase on IO[3:0] (4-4-4), MSB first and
high nibble first. SCK runs only while CS_N is low, so the shift logic is cleared asynchronously
while CS_N is high and the first SCK rising edge is bit 0. Input data are sampled on the SCK
rising edge, and read data are launched just after an SCK rising edge and taken by the host on
the next rising edge. The domain resets and the busy decision stay in dp.

An access is taken only if RESET_N was released when its CS_N fell. CS_N falling sets a gate flop
that rst_cfg clears, so an access that began inside RESET_N is ignored whole and host_io is not
driven. An access whose CS_N falls 50 ns or more after the later of the RESET_N rise and the
PLL_SYS lock is taken, which the Interface Specification derives from this release chain. The
opcodes, the register map and the answers during resets are given in the Interface
Specification.

Resets
======

RESET_N is the power-on reset. Each PLL lock resets only the domains it clocks. Host-loaded
configuration (rst_cfg) is reset by RESET_N alone. Each domain has its own synchronous reset with
synchronized release, and the adc domains are also reset at each wake. Every port refuses
transfers while the logic behind it is in reset and reports busy. A reset from COMMAND is
stretched to 16 dp cycles, and rst_dp lasts at least 3 dp cycles from any source.

The reset signals, their sources and their synchronizers are listed below. A reset_sync has three
flops. It asserts its output as soon as a source is asserted and releases it on the third edge of
its clock after the last source is released.

The rst_dp synchronizer (reset_sync_fanout) builds its last flop once for each unit: the ADC wake
and sample logic, the left side and the right side dp logic, the generators, the datapath, the
link core and the host port each take their own copy, and a further copy drives the logic of the
top level and the dp to mem synchronizer. Every copy is set by the same sources and takes the same
second flop, so all copies are equal in every cycle (checked at every dp edge and every change in
test-probe-clock-reset), and no single flop drives the synchronous resets of the whole die.

============== ============ =========================================== ================================
Reset          Clock        Sources                                     Synchronizer
============== ============ =========================================== ================================
rst_cfg        dp           RESET_N                                     reset_sync
rst_dp         dp           RESET_N, PLL_SYS lock, COMMAND[0]           reset_sync
rst_mem        mem          RESET_N, PLL_SYS lock-loss hold, COMMAND[1] reset_sync
rst_power      mem          RESET_N                                     reset_sync
rst_link       link         RESET_N, PLL_LINK lock, COMMAND[2]          reset_sync once the frame on
                                                                        the wire ends (link_reset)
rst_mem_in_dp  dp           rst_mem, for the fetch handshake            reset_sync
rst_dp_in_mem  mem          rst_dp, for the fetch handshake             reset_sync
side reset     adc_l, adc_r wake controller, from rst_dp and at every   reset_sync in each side
                            training start
side divider   eclk_adc     wake controller, stop and divider reset     ECLKSYNCB STOP and CLKDIVF RST,
                                                                        steps of 9 dp cycles
link divider   refclk_link  PLL_LINK lock, once rst_link is seen        start sequence of `Clocks`_
sck logic      sck          rst_cfg, CS_N high                          asynchronous clear
table FIFO     dp, mem      rst_dp, rst_cfg, rst_mem                    2-flop synchronizer of the reset
                                                                        of the other end
============== ============ =========================================== ================================

A loss of PLL lock sets its STATUS flag asynchronously, so a drop shorter than a dp cycle, or one
that stops clk_dp, is still recorded. A flag counts only after its PLL has held lock for 8 dp
cycles after RESET_N, so the first lock after power-up is not reported as a loss. The flag stays
set until it is cleared by writing 1.

clk_mem can slow or stop while PLL_SYS is unlocked, so a PLL_SYS lock loss is timed on
REFCLK_SYS, which feeds the PLL and does not come from it. The lock drop sets a hold flop at once,
which asserts rst_mem. The hold is released on the first REFCLK_SYS edge at which the lock,
through a 2-flop synchronizer, reads high again, that is 100 to 200 ns after the lock returns,
and rst_mem ends 3 or 4 mem cycles later. Over the hold a counter counts the REFCLK_SYS periods in
which the synchronized lock reads low, and at SYS_LOSS_LIMIT (1,073) it judges the loss long. The
hold and the verdict reach mem through a 2-flop synchronizer, and the verdict is set at least one
REFCLK_SYS period before the hold ends, so mem sees it while still in reset. How the SDRAM
controller uses them is given in `SDRAM controller`_. The rst_dp release after a lock loss is not
delayed by the hold.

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
       release sets the slot phase, and the ADC sides take it as a phase move, so a frame of its
       line that reads a word written before it is invalid. The wake controller is in dp, so the
       lanes are trained again after the release. The table FIFO is flushed and the stream
       access in progress ends.
     - Host port busy: reads return 0, writes and stream words are dropped and the dropped flag
       is set. TRIG is ignored and uses up no event number. The link finishes the frame on the
       wire and holds LINK_D low until it has found the new grid, at most 16 slots and 48.3 ns
       after the release, and then sends idle frames until 128 slots after the release, while
       its flushed ring refills. STATUS_ALIGNED is low, and an AFE SPI word in progress is cut
       short with CS_N high.
   * - mem (COMMAND[1], PLL_SYS)
     - The SDRAM controller ends any open burst, precharges, issues 8 refreshes and then serves
       requests. SDRAM contents survive a reset that ends at most 61.8 us after the last
       refresh that left none owed, and a PLL_SYS lock loss of at most 53.55 us that starts
       at most 7.86 us after that refresh. After a longer reset, a lock loss of 53.70 us or
       more, or a lock loss that starts later, the SDRAM is started again as at
       power-up, which takes 100 us, table_loaded is cleared and table_lost is set. A fetch in
       progress is dropped and dp requests it again. The table FIFO is flushed and the stream
       access in progress ends. A pair already taken from the FIFO and a held even word are kept, and a pair cut
       during its write is written again whole before any fetch.
     - Register access works and mem ready is low. Stream words are dropped and the dropped flag
       is set. The SDRAM sees NOP commands with CKE high and DQ released. The coefficient buffer
       is not written.
   * - link (COMMAND[2], PLL_LINK)
     - The serializer and its side of the ring restart. The ring keeps its entries, which dp goes
       on writing. The grid is measured again, so the latency does not change. The stale slot
       count restarts at 0.
     - The frame on LINK_D finishes, and LINK_D is low from the next frame boundary. LINK_CLK
       runs through a COMMAND[2] reset. Through a lock loss it runs on the unlocked PLL, and
       after lock returns it stops for 8 REFCLK_LINK periods (400 ns) while the divider
       restarts. rst_link is released at most 16 REFCLK_LINK periods and 6 link cycles after
       lock returns. After the release LINK_D stays low until the grid is found, and the first
       frame starts on the slot grid at most 21 slots (1.05 us) after the release. The frames
       of the slots from the request to the first frame are lost. No other port is
       affected.
   * - adc (COMMAND[3] or [4], wake)
     - Word logic and training of both sides restart, and the wake sequence runs. A command is
       taken only once a training has ended, with the lanes aligned or failed. dp ignores the
       aligned flag of each side from the cycle the side is stopped, so no capture alarm is set.
       WAKES steps by one, and WAKE_TIME is counted from the command.
     - The AFE SPI replays the command words. Samples are zero until each side has aligned, frames
       are invalid until LATENCY + 64 slots after STATUS_ALIGNED rises, and STATUS_ALIGNED is
       low.
   * - cfg (RESET_N)
     - Configuration, WAKE_TIME, WAKES, the PLL flags and the table path of mem return to their
       reset values, and every domain is reset. The SDRAM is initialized again after a 100 us
       wait without refresh, so the stored table is taken as lost. table_loaded is 0 and
       table_lost is 1, and every line is invalid until the host has cleared table_lost, loaded
       the table and enabled a scan with table_loaded set.
     - As for dp. An access whose CS_N fell during RESET_N is ignored and host_io is released.
       The AFE SPI is idle with CS_N high.

Clock Crossings
===============

Every crossing is listed below with its method and the bound on its routed delay. The bound
limits the skew between the bits of a held or Gray word and the time a held word is given to
settle. The release flow checks each bound in the cross-domain paths of the nextpnr report of
every routed seed of the whole design.

============== ============= =================================== ================================== ========
From           To            Signals                             Method                             Bound
============== ============= =================================== ================================== ========
adc_l, adc_r   dp            frames, training status, heartbeat  held data with toggle, 2-flop      10 ns
                                                                 synchronizer, taken 2 to 3 dp
                                                                 cycles after the toggle
dp             adc_l,        training request, side reset,       2-flop synchronizer, reset_sync,   8 ns
               adc_r         divider and gearbox reset           wake steps of 9 dp cycles
dp             eclk_adc      edge clock stop                     ECLKSYNCB STOP, wake steps of 9    12.5 ns
                                                                 dp cycles
mem            dp            coefficient words                   dual-clock EBR, half owned by      none
                                                                 handshake
mem            dp            fetch done, rst_mem, mem ready      toggle, reset_sync, 2-flop         10 ns
                                                                 synchronizer
mem            dp            FIFO release pointer                Gray pointer, 2-flop synchronizer  10 ns
mem            dp            table lost                          toggle, 2-flop synchronizer        10 ns
refclk_sys     mem           PLL_SYS lock-loss hold and long     2-flop synchronizer, reset_sync    10 ns
                             verdict
dp             mem           fetch request, rst_dp, COMMAND[1],  toggle, reset_sync, 2-flop         10 ns
                             FIFO reset                          synchronizer
dp             mem           fetch half and record               held data, taken 6 mem cycles      15 ns
                                                                 after the toggle is sampled
dp             mem           table stream                        dual-clock FIFO, Gray write        10 ns
                                                                 pointer
sck            dp            register write, read request,       held data with toggle, taken 2 to  20 ns
                             stream word, status byte taken      3 dp cycles after the toggle
                                                                 (a write's address and data 3
                                                                 to 4)
dp             sck           read data, status byte              held data, loaded at the last      39 ns
                                                                 dummy edge, 8 SCK after the
                                                                 request
dp             sck,          rst_cfg                             asynchronous reset of the held     none
               host_cs_n pin                                     requests and the access gate
host_cs_n pin  sck           access end, access gate             asynchronous clear of the shift    8 ns
                                                                 logic, gate flop set on CS_N
                                                                 falling
dp             link          frames                              slot-addressed dual-clock ring,    50 ns
                                                                 read 2 slots after the write
dp             link          slot grid count and epoch           Gray count and held epoch          6 ns
dp             link          ring ready, grid move, COMMAND[2]   2-flop synchronizer                6.6 ns
link           dp            grid valid                          2-flop synchronizer                12.5 ns
link           dp            grid phase, alarm, stale slots      2-flop synchronizer, Gray or       20 ns
                                                                 quasi-static, taken after two
                                                                 equal samples
refclk_link    link,         divider start sequence, link reset  ECLKSYNCB STOP and CLKDIVF RST,    50 ns
               eclk_link     request                             steps of 4 REFCLK periods, 2-flop
                                                                 synchronizer
link           refclk_link   rst_link into the start sequence    2-flop synchronizer                50 ns
PLL locks      dp            lock loss                           asynchronous set of the flag,      12 ns
                                                                 2-flop synchronizer
PLL locks      dp, mem,      lock and RESET_N into the domain    reset_sync                         none
               link          resets
PLL locks      refclk_sys    PLL_SYS lock into the lock-loss     2-flop synchronizer                50 ns
                             timer
PLL locks      refclk_sys    lock drop into the hold, RESET_N    asynchronous set of the hold,      none
                             into the loss count                 asynchronous clear of the count
PLL locks      refclk_link   PLL_LINK lock into the start        asynchronous clear, the first      none
                             sequence, RESET_N into the stall    step keeps the cleared values
                             count
PLL locks      refclk_link   RESET_N into the rst_link           synchronous reset of the 2-flop    50 ns
                             synchronizer                        synchronizer
trig pin       dp            TRIG                                two fabric flops, TRIG budget      pad
host_io pins   sck           opcode, address, write data and     sampled on SCK rising, launched    8 ns
                             stream words                        by the host on SCK falling
============== ============= =================================== ================================== ========

The From and To columns hold the domains of `Clocks`_ or an unclocked source (trig pin,
host_cs_n pin, host_io pins, PLL locks). RESET_N enters the same reset_sync cells as the PLL locks
and is listed with them. The release flow reads this table, so its five columns and the domain
names are kept as they are. A pair of domains with several rows is checked against the smallest
of their numeric bounds.

nextpnr gives every unclocked start point one <async> domain, so the release flow traces each
end point of an unclocked path back through the routed netlist to its pins and PLL lock outputs
and charges the path to each of them. A bound of none is accepted from an unclocked source only
at an asynchronous set or clear (a flip-flop LSR in asynchronous mode, as in every reset_sync).
Any other end point of such a pair, a synchronous reset included, fails unless a row of the pair
gives a numeric bound. A bound of pad marks a pin whose paths are judged against the limits of
its interface in `Pad limits`_. An unclocked source without a row, such as an SDRAM DQ pin whose
capture register is placed in the fabric, fails the check. nextpnr 0.11.1 has no timing arc from
the LOCK output of a PLL, so a script run by nextpnr after routing writes the route delay of each
lock net to every one of its inputs. A lock may reach a data input only on its own net, and that
route delay is held to the numeric bound of the row. Behind logic it may reach only an
asynchronous set or clear.

The bounds follow from the synchronizers as listed below. Several rows carry a bound tighter
than their rule, and none is looser.

====================================== ==================================================================
Synchronizer                           Bound
====================================== ==================================================================
level through a 2-flop synchronizer,   one destination period
or reset_sync from a clocked source
toggle with held data                  below the 2 destination periods from the first sample of the
                                       toggle to the capture of the data, with at least 5 ns of margin
Gray pointer or count                  one period of its step (one source period for a FIFO pointer),
                                       with the slot grid count held to 6 ns
held data read long after a change     half the time from the change to the read
control sequence                       one period of the clock that steps the sequence
access gate                            the CS_N lead of 10 ns less 2 ns (A) for the difference between
                                       the CS_N and SCK input paths
host data pin sampled on SCK           half an SCK period (10 ns) less 2 ns (A) for the difference
                                       between the data and SCK input paths
asynchronous set or clear from a pin   none, because the release passes through flops of the
or a lock, reset_sync included         destination clock
pin of an interface budget             pad, the limits of its interface in `Pad limits`_
dual-clock EBR                         none, because the handshake keeps the two ports apart in time
====================================== ==================================================================

The long verdict of the lock-loss timer is set at least one REFCLK_SYS period (50 ns) before its
hold ends, so the 10 ns bound keeps the two in order in mem. The crossing from mem_shift to mem is
not used, because SDRAM read data are captured in mem with the SDRAM budget of `Interface Timing
Budgets`_. Synchronizer flops carry the async_reg attribute.
The CS_N falling edge clocks the gate flop of the sck logic, and its path to the first SCK edge
was 3.12 ns in a routed run of the host unit. Its figure in the whole design is open.

Derived Limits
==============

The limits below are the ones verification uses. Figures taken from RTL parameters are marked
RTL, and figures measured in simulation are marked sim.

=========================== ================ =====================================================
Limit                       Value            Derivation
=========================== ================ =====================================================
Minimum latency             86 samples       GEN_LEAD 16 + AFE_PIPE 8 + INDEX_OFFSET 4 (RTL) +
                                             write to read 3 (MIN_AGE 10 dp cycles, RTL) + 1
                                             for x1 + the largest floor(d) - m, 54 samples for
                                             the corner tile table, at DECISION_EDGE 0 (the
                                             worst case), see `Latency window`_
Maximum latency             2,035 samples    GEN_LEAD 16 + AFE_PIPE 8 + INDEX_OFFSET 4 (RTL) +
                                             2,048 - 1 for DECISION_EDGE 1 to 3 + the
                                             smallest floor(d) - m, -40 samples for the corner
                                             tile table, see `Latency window`_
Largest LATENCY register    2,074 samples    maximum of the zero delay law (d = m), beam 3 and
value                                        DECISION_EDGE 1 to 3, larger writes are stored as
                                             2,074 (RTL)
LATENCY after a phase move  21 samples       sample 0 is in ring entry t + L - 1, and the
                                             first entry sent on the new grid is t + 20 at
                                             the latest, see `Grid search`_ (RTL)
Grid search                 21 slots         first frame on the new grid after a link reset,
                            (1.05 us)        dp reset or TRIG phase move, see `Grid search`_
                                             (RTL), counted from the move, and 1,073.3 ns
                                             from the TRIG edge
Minimum segment length      32 samples       64 segment words take 16 slots, margin 2 (19
                                             samples measured, sim)
Minimum trigger spacing     length + 96      T_INIT 96, arm at most 83.3 slots (derived from
                            samples          the 67.3 slots of the release 1.0 RTL), 2,144
                                             samples (107.2 us, 9.33 kHz) for 2,048-sample
                                             lines, margin 51 dp cycles less at most 4 per
                                             phase move (release 1.0 sim, where length + 68
                                             was needed)
Largest LATENCY with        2P - n + 17      trigger k+2 at least a slot after line k releases
every line armed            samples          its buffer, LATENCY + n - 18 slots after trigger
                                             k (RTL), for two spacings P and length n. This
                                             is n + 209 at the minimum spacing, and lines of
                                             1,826 samples or more allow the maximum latency.
                                             In the generator testbench, where a fetch takes
                                             no time, lines of 400 samples are all armed at
                                             n + 209 and every third underruns at n + 210
                                             (sim).
Shortest line without       1,172 samples    fetch window n + 108.7 samples at the minimum
underrun at the minimum                      spacing against a 64 us fetch (1,280 samples)
spacing
Host FIFO depth             512 entries      bound 300 for two back-to-back fetches, 288
                            (RTL)            measured (sim)
SPI read dummy cycles       8 SCK            round trip of 6 dp cycles (RTL) and 6.7 ns routed
                                             is 82 ns, needs 5 at 50 MHz, about 78 ns of margin
Realignment time            200 us           worst sequence 96.0 us after the second clock
                                             returns, see below
Side return skew            100 us           200 us - 96.0 us, margin 4.0 us
AFE lag behind the later    25 us            hidden behind the command words up to 24.9 us
bit clock (AFE1, AFE2)                       (RTL), 0.1 us in the worst sequence
Lane skew tolerance         +/-9 bits        word alignment range against the side's FCLK
                            (18.7 ns)        (RTL), 18 ns run in the top-level testbench
Module capture spread       20.8 ns          quiet window 25 ns - 4.17 ns divider shift
Invalid frames after        LATENCY + 64     oldest sample a tap can read
alignment                   slots
SDRAM contents across a     61.8 us after    6,180 mem cycles, CATCH_UP 8 x REFRESH_INTERVAL 780
mem reset                   the last refresh less 60 cycles to the last catch-up refresh (RTL)
                            with none owed
Refresh gap                 7.80 us          REFRESH_INTERVAL 780 mem cycles, START_LIMIT 263 +
                                             page read 517 (RTL)
PLL_SYS lock loss that      53.55 us, and    SYS_LOSS_LIMIT 1,073 REFCLK_SYS periods (RTL),
keeps the SDRAM contents    lost from        counted to within one period, against 62.4 us
                            53.70 us         less the 7.84 us age at the drop, 0.23 us hold
                                             release, 0.01 us age step and 0.60 us catch-up
                                             (53.72 us), see `SDRAM controller`_
First access after RESET_N  50 ns after the  three dp periods and routed items, see the
                            later of RESET_N Interface Specification
                            and PLL_SYS lock
=========================== ================ =====================================================

Latency window
--------------

A tap reads x0 = t + floor(d) and x1 = x0 + 1 from the banks of its element. LATENCY must put
that read after the last write of x1 and before the first write of the sample 2,048 indices after
x0, which takes the word of x0. A read on the edge that writes its word returns undefined data, so
both bounds are strict. With phase p of slot s counted as dp cycle 4s + p, and E(c) the dp edge
that ends cycle c, the RTL gives the times listed below for trigger slot t, output sample m, beam b
and e = 1 for DECISION_EDGE 1 to 3 (0 for DECISION_EDGE 0).

======================================== ============================== ===========================
Event                                    Time                           Source (RTL)
======================================== ============================== ===========================
sample_valid of index n                  cycle 4(n + 4 + AFE_PIPE - e)  INDEX_OFFSET 4,
                                         + 1                            `Sample indexing`_
First write of index n (column 0, no     E(sample_valid cycle + 4)      WRITE_EDGES 4
wait)
Last write of index n (column 3 after a  E(sample_valid cycle + 11)     WRITE_EDGES 4 + WAIT_EDGES
wait of one slot)                                                       4 + 3
Tap address of sample m, beam b          cycle 4(t + m + L - 16) + b    GEN_LEAD 16
Bank read of that tap                    E(tap cycle + 2)               READ_EDGES 2
======================================== ============================== ===========================

Let A = L - 16 - 4 - AFE_PIPE + e - (floor(d) - m) be the slots from the sample_valid of x0 to
the tap. The tap cycle then lies 4A + b - 1 cycles after the sample_valid of x0, the last write
of x1 needs 4A + b - 5 >= 10 (MIN_AGE), and the first write of x0 + 2,048 needs
4A + b - 1 <= 8,193. Both hold for 4 <= A <= 2,048 on beams 0 to 2, and for 3 <= A <= 2,047 on
beam 3, whose tap comes last in the slot. At AFE_PIPE 8 the window of a table is therefore::

   L >= 32 - e + max(floor(d) - m)      (31 - e on beam 3)
   L <= 2,076 - e + min(floor(d) - m)   (2,075 - e on beam 3)

The least margin is one dp edge at each end. At A = 3, beam 3 reads x1 one edge after column 3
writes it after a full wait. At A = 2,048, beam 2 reads x0 one edge before column 0 writes
x0 + 2,048, and beam 3 would read on that edge. The window of each delay law is given below,
with the corner tile figures from make accuracy on the model of this release.

===================================== =================== =================== ===================
Delay law                             DECISION_EDGE 0     DECISION_EDGE 1 to  Every decision edge
                                                          3
===================================== =================== =================== ===================
Zero law, d = m                       32 to 2,075         31 to 2,074         32 to 2,074
Corner tile table, floor(d) - m from  86 to 2,036         85 to 2,035         86 to 2,035
-40 to 54 (-39 to 54 on beam 3)
===================================== =================== =================== ===================

Because d is taken modulo 2,048, the generators can give any floor(d) - m, and no window holds for
every table. LATENCY is defined on the zero law, so the register stores a write above 2,074 as
2,074. A table whose floor(d) - m goes below 0 needs less, and the module does not check
it against LATENCY. The window moves by one sample with each sample of AFE_PIPE. Of the
TAP_LATENCY of 17 dp cycles only the two up to the bank read enter the window, and the rest
lies inside GEN_LEAD.

Every phase move while a line runs puts the rest of its taps up to three dp cycles later against
REFCLK (`Phase moves and hold cycles`_), which adds one to A, so that line needs a LATENCY one
below the maximum for each such move. The clamp also keeps LATENCY + 64 below 4,096 slots,
where the aligned-slot count of bf_top stops. Without it, a LATENCY of 4,033 or more would keep
every frame invalid.

read_guard compares 11-bit tap addresses, so it must know which pass of the delay line x0 belongs
to. Inside the window the tap of cycle T reads x1 only once its sample_valid has come by cycle
T - 10 (4A + b - 5 >= 10), and x0 only while the sample_valid of x0 + 2,048 has not come before
cycle T - 1 (4A + b - 1 <= 8,193). The index w of the last sample_valid by cycle T - 6 therefore
satisfies x1 <= w < x0 + 2,048, and x0 is a suspect word of a range mark at b exactly when
(b - x0) mod 2,048 <= 2,047 - (w - b). A single mark uses the bound 1, which takes x0 = b and
x1 = b. Any cycle from T - 10 to T - 2 gives the same result, and T - 6 leaves a slot of margin on
each side. A tap outside the window reads other samples anyway, and the compare does not cover
it.

Realignment budget
------------------

The sequence of `Wake and training`_ takes the times listed below after the later of the two bit
clocks returns. The skew between the two returns is added to them, because the 200 us count
starts at the first return. The nominal column is a wake with two scan passes, and the worst
column has AFE1 and AFE2 at their largest lag, four scan passes, a failed verification and its
rescan together. Both columns assume 16 command words.

======================================== ======================== ========= =========
Step                                     Basis                    Nominal   Worst
======================================== ======================== ========= =========
Detection of the later return            112 ns, see below        0.1 us    0.1 us
Clock settle, both sides                 160 dp cycles (RTL)      2.0 us    2.0 us
Divider synchronization and relock       4 x 9 + 34 dp cycles     0.9 us    0.9 us
                                         (RTL)
16 command words and pattern on          17 x 1.29 us (RTL)       21.9 us   21.9 us
AFE1 and AFE2 lag beyond the above       25 us - 24.9 us          0         0.1 us
Activity on every lane                   101 frames (RTL)         5.1 us    5.1 us
Tap scan, 10.9 us per pass               2 passes, 4 passes       21.8 us   43.5 us
                                         (RTL)
Eye set, word alignment, verification    564 word clocks (RTL)    4.7 us    4.7 us
Rescan of the failed lanes               one pass (RTL)           0         10.9 us
Second eye set, alignment, verification  564 word clocks (RTL)    0         4.7 us
Pattern off and drain                    1.29 us + 65 dp cycles   2.1 us    2.1 us
                                         (RTL)
Total after the second return                                     58.5 us   96.0 us
======================================== ======================== ========= =========

A scan pass takes 1,303 word clocks (8.33 ns each): 32 taps of 8 word clocks to settle and 24 to
observe, 31 moves of 8 word clocks, and 31 to load the taps (3), evaluate the last lane (27) and
decide (1). A shifted pass of `Eye choice`_ takes five word clocks more (1,308), one with LOADN
released before the first MOVE and four for the two moves. The word domains are reset at every
wake, so its passes start unshifted, and the four passes of the worst column hold two shifted ones
while the rescan after them is unshifted. The eye set and word alignment take 293 word clocks to
move the taps to their centres (4 to load, the last with LOADN released, 256 to step and 33 to
settle), up to 33 to find the frame clock rotation, up to 150 for the sweep of 24 rotations, up to
31 to refill the word path and up to 57 to verify eight frames and report, 564 in all. Measured
alone in the eye testbench (make test-adc, test align), the longest round takes 553 word
clocks, because the full sweep takes 146 and the refill 26, so the budget holds 11 word clocks
(92 ns) more per round than the RTL takes.

Each row is rounded to 0.1 us and the totals add the rounded rows. Unrounded, the worst column is
95.93 us: 25.00 us to the end of the AFE lag, 5.05 us of activity, 43.52 us for four passes (2 x
1,303 + 2 x 1,308 word clocks), 4.70 us for each eye set, 10.86 us for the rescan and 2.10 us for
pattern off and drain. The skew margin (4.0 us) and the lag limit (29.0 us) are taken from the
rounded 96.0 us, which leaves each of them 0.07 us on the safe side.

With the largest allowed skew of 100 us the worst case ends at 196.0 us, inside the 200 us of the
requirement. AFE1 and AFE2 must be active within 25 us of the later bit clock. Up to 24.9 us of
that lag passes while the later return is detected and the command words are sent, and each
further microsecond adds one to the wake. With every other item at its worst, a lag above
29.0 us or a second failed verification takes the wake past 200 us. The 150 us design target
holds up to a skew of about 54 us in the worst case.

The delay from a bit clock return at the pins to the clock monitor in dp, and on to the count
behind WAKE_TIME, is listed below. Every figure is an upper bound.

================================================ ================================= ========
Item                                             Basis                             ns
================================================ ================================= ========
First word clock edge                            CLKDIVF /2, second bit clock edge 4.2
First heartbeat edge                             beat[2], fourth word clock edge   25.0
                                                 (RTL)
Word clock insertion                             (A)                               10.0
Heartbeat route into dp                          adc to dp crossing bound          10.0
First sample in dp                               two dp periods, one lost to       25.0
                                                 metastability
Synchronizer, heartbeat compare, clock present   3 dp cycles (RTL)                 37.5
Detection of a return                                                              111.7
Timer start and clear                            2 dp cycles (RTL)                 25.0
WAKE_TIME taken one cycle before aligned rises   1 dp cycle (RTL)                  12.5
Count behind WAKE_TIME short of the pins                                           149.2
================================================ ================================= ========

The detection of the later return is the first row of the budget. In the worst column it is
hidden behind the lag of AFE1 and AFE2, so the worst case and the lag limit do not change. The
timer is preloaded with 16 dp cycles (200 ns), which leaves 50.8 ns beyond the assumed insertion
delay. In simulation, where the insertion and routing delays are zero, the bound is 129.2 ns.
Before the preload, the count taken for WAKE_TIME fell short of the time at the pins by 87.5 to
112.5 ns in every wake of the ADC unit testbench that began with a clock return.

The ADC unit testbench (make test-adc on the receiver that releases LOADN a word clock before the
first MOVE) gave the wake times below, with three command words except in the worst case. The wake
time is measured from the first clock return at the pins to the rise of aligned, and the scan
passes are counted on the left and the right side. On every wake the testbench fails a wake above
200 us at the pins or in WAKE_TIME, a WAKE_TIME below the measured time rounded up or more than one above it, and a count
behind WAKE_TIME below the measured time. It also fails a wake inside the budget in which a side
takes more than five passes or fails verification more than once.

================================================ ========== ========= ============
Case                                             Wake time  WAKE_TIME Scan passes
================================================ ========== ========= ============
Power-up (test wake)                             39.6 us    40 us     2, 2
Both sides together                              41.6 us    42 us     2, 2
Side skew 25 us                                  66.7 us    67 us     2, 2
Side skew 100 us                                 141.7 us   142 us    2, 2
AFE2 40 us late, side skew 5 us                  73.6 us    74 us     2, 2
AFE2 90 us late, after the activity limit        112.1 us   113 us    3, 3
After afe_cmd_valid (test nocmd)                 39.6 us    40 us     2, 2
After a dp reset                                 41.3 us    42 us     2, 2
After an adc reset command                       39.6 us    40 us     2, 2
Retrain after a dead lane returned               39.6 us    40 us     2, 2
Second side back after a time-out (test stopped) 41.7 us    42 us     2, 2
Stopped again, then skew 30 us, lag 25 us        88.5 us    89 us     2, 2
Training time-out, then skew 40 us, lag 25 us    98.1 us    99 us     2, 2
After a dp reset in standby (test standby)       41.2 us    42 us     2, 2
Worst case (test worst)                          195.8 us   196 us    5, 2
================================================ ========== ========= ============

The worst case has a side skew of 100 us, AFE1 and AFE2 active 25 us after the later clock and
16 command words. Left lane 11 is moved by 0.7 ns after each of its first three passes, so that
its centre never repeats, and left lane 2 is held low through the first verification. The left
side then takes four passes, fails verification on lane 2 and rescans it in one pass. The left
lanes are spread from 7 bits early to 8 bits late and every frame arrives 6.25 ns late, so that
the left side's two rounds of eye set, alignment and verification take 553 and 551 word clocks.
The wake ends at 195.84 us, and with both rounds at the 553 of the longest round it would end
0.02 us later, 0.07 us inside the unrounded bound of 195.93 us. With the two AFEs
10 us later than allowed (planted fault lag) the same wake takes 205.8 us and fails, and bounds
of 195.5 us and 195.9 us (planted faults bound and whole) fail on the time at the pins and on
WAKE_TIME.

In test stopped one side's clocks return and the other's stay stopped past WAKE_TIMEOUT (40 to 100
us), and the wake started by the second side's return is measured from that return. The row gives
the longest of three such wakes. A fourth is restarted by an adc reset command before the second
side returns and takes 60.5 us from the command (WAKE_TIME 61). In the last, the side that came
back stops again before the other returns, and both then wake 30 us apart with AFE1 and AFE2 25 us
behind the later clock. In test timeout a stuck lane makes a training time out (WAKE_TIMEOUT 60 to
140 us), and the AFEs then go to standby, the lane is repaired and they wake without the host. The
row gives the longest of its three wakes. In test standby a dp reset is taken 3 us into standby,
with both frame toggles stopped at 1 and then at 0, and CAPTURE_PHASE must read 0 until the wake.
In every test each change of a frame toggle outside a dp reset must give one arrival in dp within
2.5 dp cycles, and no arrival may come without one.

The wake with AFE2 90 us late is outside the budget. Each side failed verification once, because
the lanes of AFE2 woke after the scan, and rescanned them in one pass.

In the phase sweep, whose build observes each tap for 12 word clocks, each of the 32 wakes took two
passes on each side.

Interface Timing Budgets
========================

Each budget below gives the window and what consumes it. Figures marked (A) are assumed until a
datasheet or routed report replaces them. The routed figures come from seed 1 of commit 1bfceed
(make io-timing), which met every clock, and are given in `Routed I/O delays`_.

ADC capture
-----------

The bit period is 2.083 ns and training centres each lane, so static skew does not count. The
allowance for the trained point is 0.05 ns from the eye centre (2 taps). The item below is the
worst figure measured on a data lane, which exceeds the allowance at the largest jitter (see
below).

========================================= ==========
Item                                      ns
========================================= ==========
Bit period at 480 Mb/s                    2.083
AFE output jitter and duty-cycle error    0.40 (A)
IDDRX2F setup and hold window             0.30 (A)
Trained point from the eye centre         0.058
Drift between training and next wake      0.20 (A)
Remaining eye margin                      1.07
========================================= ==========

The receiver accepts an eye of at least 24 taps (about 0.6 ns at 25 ps per tap (A)). The repeat
tolerance of `Eye choice`_ is the drift item of this budget, and its run margin takes no item.

The trained point is measured on the receiver of one side (18 data lanes and the frame clock
lane) with its DELAYF, IDDRX2F, ECLKSYNCB and CLKDIVF models. Each round gives the lanes
clock-to-data offsets spread evenly over one bit, and eight rounds step the offsets through the
bit in 29 ps steps. A lane's error is its tap delay against the nearest delay that puts the
centre of its bit on a bit clock edge. The IDDRX2F model returns a random bit when D changes
within 0.15 ns of the edge, the 0.30 ns window above, and the data edges carry uniform jitter.
make capture-sweep trains each jitter with 50 seeds (outside CI, about 6 minutes), with the results
on a clean checkout of the release 2.1 commit a1b640c listed below. make test-capture (CI) runs
seed 1 with no jitter and with 0.06 ns, seed 43 with 0.20 ns, seed 1 with 0.20 ns as a known miss,
and a lane that is 0.1 ns later than the checker is told, which must fail. Every run also checks at
each observed tap that the DELAYF of every scanned lane holds the receiver's tap on the grid of its
pass.

=============== ============ =========== =========== ============ =================
Data jitter     Data lanes   Worst (ns)  Mean (ns)   Over 0.05 ns Frame clock lane,
                trained                                           worst (ns)
=============== ============ =========== =========== ============ =================
none            7,200        0.031       0.009       0            0.082 (1 of 400
                                                                  over 0.05)
+/-0.06 ns      7,200        0.043       0.008       0            0.061 (2 of 400
                                                                  over 0.05)
+/-0.20 ns      7,200        0.058       0.012       8            0.101 (38 of 400
                                                                  over 0.05)
=============== ============ =========== =========== ============ =================

Each end of a run is known to one scan step of four taps, so the centre of one pass can lie up to
two taps (0.05 ns) from the eye centre before jitter is counted. The two grids of `Eye choice`_
place the ends of the second pass half a step from those of the first, and their mean is within one
tap. At +/-0.20 ns, jitter moves the ends that each pass sees, the two grids cancel less, and eight
of the 7,200 data lane trainings ended more than 0.05 ns, up to 0.058 ns, from their centres, so
the allowance is missed by 8 ps. Observing each tap for 48 word clocks instead of 24 keeps every
data lane within 0.048 ns, but it adds 6.4 us to each of the five passes of the worst realignment
sequence, which then takes 227.8 us against the 200 us limit. The frame clock lane changes twice a
frame, against fourteen times on a data lane, so jitter hides more of the ends of its gaps and its
point scatters further. Without jitter, its worst point came from a pass whose run ended on the
last tap, and whose centre was therefore taken from a gap of one bad tap. That lane is read only
during training, where eight frames of it are verified, so its point does not enter the margin
above.

The receiver of release 1.0 and 2 (clean checkout of commit 51cf8d8) gave the same figures without
jitter. With jitter it gave 0.053 ns and 0.078 ns on the frame clock lane (2 and 32 of 400 over
0.05 ns) and five data lane trainings over 0.05 ns at +/-0.20 ns, with the same worst data lanes.
The receiver of commit 68992fe, which differs from it only in the crossing taps of `Eye choice`_,
repeated those figures exactly at +/-0.20 ns. The word clock after LOADN moves every scan against
the jitter of the data edges, so the differences are those of another draw of the jitter.

SDRAM
-----

Commands, address and write data leave from I/O registers on mem, and SD_CLK leaves through an
ODDRX1F on mem_shift (CLKOS2 at 180 degrees), so both have the same output path and SD_CLK rises
half a period after the commands change. Each DQ pad has its own release register, which drives
the tristate input of the pad directly. Read data are captured in the input register of the pad
on the 4th clk_mem edge after the READ leaves its register (READ_LATENCY 4, RTL), which covers
CAS latency 3 and the round trip of clock and data. nextpnr places each of these registers in the
I/O cell of its pad (syn_useioff), and the pad check of every routed seed fails when one of them
is not there (`Pad limits`_). CS_N is low in every command and leaves as a constant, CKE is
tied high, and DQM comes from a LUT that changes once, at the end of the initialization, so none
of the three has a register. The slacks are listed below.

============================================== =========== =========== ===========
Path                                           Setup (ns)  Hold (ns)   Window (ns)
============================================== =========== =========== ===========
Command, address and data at the SDRAM         2.4         3.1         -
Read data at the capture register              0.6         1.6         3.0
============================================== =========== =========== ===========

These slacks rest on assumed figures: SDRAM tAC 5.4 ns and tOH 2.7 ns (A), the setup and hold
of a -7 part (A), and the output pad, input pad and board delays (A). The read capture has the
smaller margin. Its window is derived below. The round-trip spread and the register setup and
hold are the figures that the slacks above imply.

============================================== ==========
Item                                           ns
============================================== ==========
Period at 100 MHz                              10.0
SDRAM tAC                                      -5.4 (A)
SDRAM tOH                                      2.7 (A)
Data valid at the SDRAM pins                   7.3
Round-trip spread, pads and board both ways    -4.3 (A)
Window at the capture register                 3.0
Capture register setup and hold                -0.8 (A)
Setup and hold slack together (0.6 + 1.6)      2.2
============================================== ==========

With the capture register in the I/O cell, the only routed delay between pad and register is
the fixed wire of the cell, 0.05 ns on every DQ pad in nextpnr's model. It moves the window by
0.05 ns and does not narrow it, so the setup slack becomes 0.55 ns and the hold slack 1.65 ns
(`Routed I/O delays`_). The clock insertion delay to the I/O cells, which nextpnr does not
report, and every figure marked (A) above remain assumed.

Host port
---------

Read data are launched just after an SCK rising edge and taken by the host on the next rising
edge, a window of one SCK period (20 ns). A launch on the falling edge would leave half a period
for the SCK input path and the output path, and fails at 50 MHz by 2.5 to 4.5 ns.

========================================= =========== ===========
Item                                      Min (ns)    Max (ns)
========================================= =========== ===========
Data at the host pin after the SCK edge   5.9         11.5
at the host, with pads 3.0 to 5.5 (A)
and board 0.2 to 0.5 each way (A)
Host input setup                          -           2.0 (A)
Host input hold                           1.0 (A)     -
Setup slack, 20 - 11.5 - 2.0              -           6.5
Hold slack, 5.9 - 1.0                     4.9         -
========================================= =========== ===========

Host input data are sampled on the SCK rising edge, and the host launches them on the falling
edge, so input setup and hold each have half a period less the host clock-to-out. CS_N must
fall ahead of the first SCK rising edge by more than the CS_N to gate path of
`Clock Crossings`_, and the required lead is open until the whole design is routed.

TRIG
----

TRIG is launched on REFCLK edge k, which coincides with dp edge 4k, and must be taken by the
first fabric flop at dp edge 4k + 1 on every module.

========================================= =========== ===========
Item                                      Setup (ns)  Hold (ns)
========================================= =========== ===========
Window to dp edge 4k + 1, from edge 4k    12.5        0
System clock-to-out, max and min          -6.0 (A)    1.0 (A)
REFCLK to TRIG board skew                 -1.0 (A)    -1.0 (A)
Pad to fabric flop against clock tree     -3.0 (A)    1.0 (A)
PLL phase error                           -0.5 (A)    -0.5 (A)
Register setup and hold                   -0.5 (A)    -0.3 (A)
Margin                                    1.5         0.2
========================================= =========== ===========

A module that misses this window takes the trigger one dp cycle later than the others, which
moves its slot grid by a quarter slot. The pad to fabric flop delay is routed, not fixed as an
I/O register would be, so its figure from the whole design decides the margin (open).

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

The receiver centres its sampling clock in this window. The zero-tap DELAYF is in every lane and
in the clock, so it adds no skew between them.

Pad limits
----------

The routed pad figures of the whole design are judged against the limits below on every routed
seed and by make io-timing. A limit is the budget item that the routed figure replaces plus the
margin of its budget, so a figure at the limit leaves no margin. A dash sets no limit, either
because a longer path only adds to the hold slack or because the pins have no budget. A timed pin
of an interface and direction without a row fails the check.

=========================== ========== =========== =========== =============================================
Interface                   Direction  Slowest ns  Fastest ns  Derivation
=========================== ========== =========== =========== =============================================
SDRAM                       output     2.40        -           setup slack of the commands at the SDRAM
SDRAM                       enable     2.40        -           as the output, through the release register
SDRAM                       input      0.60        -           setup slack of the read data at the capture
                                                               register
SDRAM DQM                   output     -           -           not part of the budget, changes once after
                                                               the initialization
Host quad-SPI               output     6.50        -           setup slack of the read data at the host
Host quad-SPI               enable     6.50        -           as the output, because a pad drives its
                                                               first bit only once the enable has arrived
Host quad-SPI               input      10.00       -           CS_N lead of 10 ns, and half an SCK period
                                                               for the data
TRIG                        input      4.50        0.80        pad to fabric flop items 3.0 and 1.0 (A)
                                                               plus the margins 1.5 and 0.2
AFE control SPI             output     -           -           no budget item at 20 MHz SCLK
Reference clocks and reset  input      -           -           no budget, RESET_N is bounded in `Clock
                                                               Crossings`_
Status outputs              output     -           -           no budget
=========================== ========== =========== =========== =============================================

With the SDRAM pin registers in their I/O cells, nextpnr reports no SDRAM figure, and the check
requires instead that every command, address and DQ pin of the routed design has its output
register, and every DQ pin its release and capture registers, in the I/O cell, with no path
from or to the fabric. A register left in the fabric fails the check whatever its delay.

Top-Level Tests
===============

The top-level testbench drives the module through its ports, with bit-level models of the four
AFEs, the SDRAM, the quad-SPI host and the link receiver. It compares every frame bit for bit with
the frames that the bit-exact model gives for the test case, in the link slot that LATENCY gives,
and holds every frame to the slot offset of `Latency`_. Each scenario is one run of make
test-top, which CI runs. A run that fails for a known cause is kept as a known miss, which passes
only while every failure it reports is that cause.

The link receiver model also judges the wire itself in every run, apart from its frame lock. The
wire is idle (all lanes low) or carries frames, and every frame that starts must be whole, with
its sync and CRC, and must start on the slot grid. The grid is 20 ns after the REFCLK edges,
within two link bit periods, and moves by 12.5 ns for each dp cycle that the last trigger came
off its edge, earlier for an early trigger and later for a late one. For 40 slots after a trigger, and from a dp reset until 40 slots after its release,
a frame may also start on the grid that the link sent before. Outside these reloads every frame
keeps the grid of the frame before it. Only a link reset or a stopped LINK_CLK may end a frame
early. Wherever UNDERRUNS is checked, SATURATIONS must equal the number of valid frames of the
model with the saturation bit set.

Reset runs
----------

Each reset of `Resets`_ is asserted alone while lines run, and the port behind it is accessed as
early as the host can after the reset ends. The runs and the outcomes they check are listed below.
In simulation a host access that follows a COMMAND write reaches dp 10 dp cycles after a dp
reset ends at the earliest, so the access in the first cycle after a release is made at the end of
a PLL_SYS lock loss, whose length the testbench sets.

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 44

   * - Reset
     - Run
     - Access after the release
     - Checked outcome
   * - dp (COMMAND[0])
     - dp_reset
     - One stream word in the access that follows the COMMAND write
     - The word is taken without a drop and its pair is written. Lines after the reset start at
       event 0 in their own link slots.
   * - mem (COMMAND[1])
     - mem_reset
     - Reset after 3 of the 9 page reads of a fetch. A status and a register read during the
       reset, then 16 stream words as soon as status bit 1 returns.
     - Status reads 01 and the register answers during the reset. The stream words are written,
       the fetch is repeated, every frame is bit exact and the SDRAM records are unchanged.
   * - link (COMMAND[2])
     - link_reset
     - The line frames that follow the reset, in the middle of a 256-sample line
     - At most the slots from the reset request to the release of rst_link, plus 21 for the
       grid search and 3 on which the receiver model locks, lose their line frames. The stale
       slot count reads 0, and every later frame is bit exact in its slot.
   * - adc (COMMAND[3])
     - adc_reset
     - A register write and read right after the command
     - The access is served. STATUS_ALIGNED falls and returns, WAKES steps by 1, every AFE gets
       the command words and the pattern on and off again, and CAPTURE_PHASE is unchanged. Frames
       whose taps leave from the fall of aligned until it has been back for LATENCY + 64 slots are
       invalid with beam data 0, and the others are bit exact. No capture alarm is set.
   * - RESET_N
     - reset_n
     - A read whose CS_N falls 30 ns after the pin rises 0.1 ns after a dp edge, where rst_cfg
       is released 37.4 ns after the pin. A read in the first dp cycle after rst_cfg is
       released. Reads whose CS_N falls 50 ns after the pin, for eight phases of the pin
       against clk_dp. A read begun inside RESET_N. A write 50 ns after the pin with PLL_SYS
       locking 20 us later, then status reads until bit 0 reads 1, then a write.
     - The 30 ns read and the one begun inside are ignored whole and host_io is not driven. The
       other reads return the reset value of AFE_PIPE. The write before the lock is dropped with
       bit 3 set, bit 0 reads 1 only after the lock, and the write after it lands. The SDRAM
       model sees one power-up sequence and takes its contents as lost (read as the pattern
       A5A5, which decodes as uncorrectable). After the port is set up again, a CONTROL write
       with table_loaded leaves it 0 because table_lost is set, and the scan it enables gives
       only invalid frames and STATUS table_valid 0. Its first trigger comes 20 us after
       enable, so that line underruns, and the next line reads the lost contents, yet
       UNDERRUNS, the ECC counters, LAST_BAD_EVENT and their STATUS bits stay 0. The table is loaded again, enable is set
       with table_loaded, and its lines are valid. Lines start at event 0 in their own link
       slots, and the SDRAM model reports no error.
   * - Table lost during a load
     - table_lost_during_load
     - The scan is stopped and the table loaded again. After 512 of its 1,024 words PLL_SYS
       drops lock for 80 us between two stream accesses, with the FIFO empty. The load is
       finished and enable is written with table_loaded, as at the end of every load.
     - No word is dropped, the SDRAM is restarted, table_loaded stays 0, table_lost is set and
       the lines of that scan are invalid with ECC_UNCORRECTABLE at 0. After table_lost is
       cleared and the table loaded once more, table_valid is 1 and the lines are valid.
   * - PLL_SYS lock loss
     - sys_lock
     - A register write whose request reaches dp in the first cycle after rst_dp is released,
       then 16 stream words once status bit 1 returns
     - The write lands without a drop, pll_sys_lost is set, the stream words are written, and
       lines restart at event 0 in their own link slots.
   * - PLL_LINK lock loss
     - link_lock
     - The frames that follow the return of lock
     - pll_link_lost is set, no bad frame and no frame off the slot grid comes before the first
       good one, and every later frame is bit exact in its slot.
   * - CS_N high inside an access
     - cs_cut
     - A whole access after CS_N has been high for half an SCK period
     - A write cut before its 14th edge is not taken, a cut read releases host_io with CS_N, and
       a stream cut inside a word keeps its whole words, so the next access completes the held
       pair. No drop is flagged.
   * - PLL_SYS lock loss beyond the refresh limit
     - lock_loss_long
     - PLL_SYS drops lock for 150 us in mid-line with its outputs stopped. Status byte reads
       until the port is ready, a STATUS and a CONTROL read, then 16 stream words.
     - table_lost is set, table_loaded and table_valid are 0, pll_sys_lost is set, the stream
       words are written, and the SDRAM model sees one power-up sequence and no refresh error.
       Every line until the table is loaded again is invalid and leaves UNDERRUNS,
       ECC_UNCORRECTABLE and LAST_BAD_EVENT at 0. The table is loaded again (by the SDRAM
       backdoor) once the lines already triggered have ended, and enable is written with
       table_loaded. The lines then start at event 0 in their own link slots, those triggered
       after STATUS armed reads 1 are valid, and the records in SDRAM are those of the case.
   * - PLL_SYS lock loss inside the refresh limit
     - lock_loss_short
     - As lock_loss_long, with a loss of 20 us and the PLL outputs eight times slower
     - As sys_lock. table_lost stays 0 and table_valid 1, the SDRAM model sees no power-up
       sequence and no refresh error, the records in SDRAM are unchanged, and the lines
       triggered 150 us or more after lock returns are valid.

The run first_access also sweeps the last SCK edge of a register write and of a stream access
across the end of 40 PLL_SYS lock losses each, and every access must land whole or be flagged.

The two lock losses stop or slow clk_mem, so the mem domain cannot count their length. They lie
on either side of the limit on SDRAM contents across a mem reset in `Derived Limits`_. The loss
of 150 us is well beyond 61.8 us, and the loss of 20 us stays below it even when the last
refresh came a whole refresh gap before the loss. The SDRAM model takes the contents as lost
when some row can no longer be refreshed again within 64 ms, even with every later refresh
7.80 us after the one before. A single gap reaches this 102.4 us after the last refresh. A loss
of contents that is not followed by the power-up sequence is a model error.

Clock, stall and error runs
---------------------------

The runs below drift or offset the clocks and load the ports beyond normal traffic.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Run
     - Condition
     - Checked outcome
   * - drift_within
     - The bit and frame clocks of AFE0 and AFE3 drift against REFCLK and against the data lanes
       during the lines, the left side late and the right side early, up to the drift that the ADC
       capture budget allows between training and the next wake
     - No capture alarm, CAPTURE_PHASE as before the drift, every frame bit exact
   * - drift_alarm
     - The same drift continued at 100 ps per us toward the alarm tick next to the arrival
     - No alarm while CAPTURE_PHASE shows a quiet tick, and the alarm once it shows tick e or
       e - 1
   * - host_during_fetch, host_irregular, host_slow
     - Table records rewritten during the lines, at 50 MHz, at 50 MHz with random CS_N gaps of up
       to 200 ns, SCK pauses and records split into accesses of one to five words, and at 27 MHz
       with longer gaps
     - No drop, stream words arrive during fetches and refreshes, no SDRAM write falls inside a
       fetch, refreshes come at most 780 cycles apart, and records and frames are bit exact
   * - link_phase, link_phase_late
     - REFCLK_LINK 2.5 ns and 37.1 ns after REFCLK_SYS
     - Frames bit exact, frame start within the rule of `Latency`_, and each REFCLK_LINK rise
       the set delay after a REFCLK rise, modulo one REFCLK period
   * - fifo_full
     - The FIFO reader held by the testbench, because fetches at the specified rates use at most
       300 entries, while the host streams without reading status bit 2
     - Bit 2 falls, a word is refused with bit 3 set, TABLE_ADDR stops at it, bit 3 clears on the
       read that reports it, and every pair below TABLE_ADDR is written and none above it
   * - early
     - TRIG inside line 0, and TRIG one sample before line 0's length plus T_INIT
     - Both rejected, REJECTS 2 and LAST_BAD_EVENT 2, and the next lines use events 3 and 0 and
       are bit exact
   * - lane_error
     - One serial bit of one sample inverted on its data lane, and one bit of the AFE3 frame
       clock in a later frame
     - The frames are the model's frames for the corrupted sample, and no alarm or retrain
       follows
   * - load
     - Two records streamed at 50 MHz, with a status read before every 16 words, while lines run
       at 4.9 kHz
     - No drop, every word in SDRAM, at least one fetch for every line but the last, and a
       sustained rate that loads 1,024 events in under a second
   * - phase_move
     - From trigger 2 on, TRIG reaches the module one dp cycle early, and trigger 2 comes at the
       minimum spacing plus one sample while line 1 is on the link
     - trig_phase_error set, the capture alarm set as the arrival tick moves from 0 to 1, frames
       bit exact and 12.5 ns earlier in their link slots after the grid reload, none cut. Line
       frames of link slots t + 1 to t + 23 of the move may be missing, the 21 slots of the
       grid search and the 3 on which the receiver model locks
   * - phase_move_back
     - As phase_move, but trigger 3 is on its REFCLK edge and moves the phase back
     - As phase_move, with the frames of line 3 back at 20 ns and the capture alarm still set
   * - arm_phase_move
     - LATENCY 600, 400-sample lines at the minimum spacing, and an early TRIG that moves the
       phase 25 slots into the arm of the queued line
     - The queued line is valid and bit exact, and UNDERRUNS counts only the next line, whose
       event cannot be fetched in time
   * - phase_move_back_line
     - Trigger 1 one dp cycle early and a 400-sample line. The TRIG that moves the phase back, on
       its REFCLK edge, is rejected at sample 22 of that line on the link, and its cut slot of one
       dp cycle holds no window close at DECISION_EDGE 2. The case starts late enough that the
       move back lands on line slot 10 of an epoch (11 on the slot counter), so that the grid
       search is short and the frames of line 1 formed before the move reach the checker. A line
       follows the move.
     - Every frame of the running line is in its own link slot. It is bit exact from link slot
       t + 24 of the move, or, once the element front end has dropped a strobe or the ADC side has
       marked one stale at a move after the line's trigger, invalid with beam data 0 from its first
       frame whose taps leave the generators after the drop. The line after the move is bit
       exact, and every one of its frames differs from those of samples one REFCLK index off in
       either direction.
   * - phase_move_early2_line, phase_move_early3_line
     - As phase_move_back_line, but TRIG 1 comes 25 ns or 37.5 ns before its REFCLK edge, which
       the slot timer counts as a move back by two cycles or one cycle on the edge before. The
       TRIG of the rejected trigger, on its REFCLK edge, moves the phase forward by two cycles or
       one cycle while the line runs.
     - As phase_move_back_line, with every frame in the link slot of the edge on which the slot
       timer counts its trigger
   * - phase_move_back2_line, phase_move_back3_line, phase_move_forward3_line
     - As phase_move_back_line, but the rejected trigger moves the phase back by two cycles (25 ns
       late after a line on its edge), back by three cycles (25 ns late after a line 12.5 ns
       early) or forward by three cycles (12.5 ns early after a line 25 ns late), and the line
       after the move comes on the moved phase
     - As phase_move_back_line
   * - phase_move_early2_line_edge3, phase_move_back2_line_edge3, phase_move_back3_line_edge3
     - The TRIG of the phase_move_early2_line, phase_move_back2_line and phase_move_back3_line
       cases at DECISION_EDGE 3, which puts the arrival on tick e + 1 of the first grid and on
       tick e - 1 of the grid two cycles off. The slot timer counts a TRIG halfway between two
       edges on the later one, as a move forward, and the case gives it there, 25 ns early.
     - As phase_move_early2_line
   * - phase_move_slot12
     - The phase_move case, started late enough that the move lands on slot 12 of an epoch of the
       link grid, the longest grid search
     - As phase_move. The first frame on the new grid starts in link slot t + 21, at most 1,073.3
       ns after the TRIG edge at the pin, measured on LINK_D
   * - saturation_hold
     - Every element at +2047 with SHIFT 0, and an early TRIG rejected in the middle of a line
     - SATURATIONS equals the number of valid frames, each counted once across the hold cycles

The load run reports the sustained rate and the load time of a 1,024-event table derived from it.
The whole table is streamed by make test-top-load, outside CI, in two runs. load_full takes the
lines of the load case with aperture_enable clear, and load_aperture_full those of the load_aperture
case with the bit set, whose block 3 puts the turn-on of nearly every element and beam inside its
64-sample lines. Each makes the same checks on all 1,024 records, and the refresh gap and SDRAM
write checks of the host runs. Once the lines of the case are over, its AFEs go into standby, as
between bursts, and stop their clocks, because their bit-level model is the largest part of the
simulation time. The lines continue at 4.9 kHz with their fetches. When the last record has been
streamed the AFEs wake, and the lanes must realign within 200 us with no failed lane. The lines run
during the standby carry zero samples and are invalid, so their frames are checked on sync, kind and
event only, and an invalid frame must carry zero data. Their beam data and valid flag are not
checked. make coverage runs both with 16 records.

Latency runs
------------

The runs below hold LATENCY at the ends of its range for the corner tile table of `Derived
Limits`_ and at the clamp of the register. Their cases take events of the full table of the corner
tile. The frames of a case do not depend on LATENCY, only their link slots do, so make test-top
runs the deepest taps at LATENCY_MAX, which is 2,035 unless it is given. The clamp run takes its
value from LATENCY_CLAMP (2,074), and its case holds no tap before the zero law, because the
deepest taps of the corner tile table read replaced delay-line words at 2,074.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Run
     - Condition
     - Checked outcome
   * - latency_max
     - LATENCY_MAX, a 2,048-sample line of event 0, whose element 0 reaches floor(d) - m = -40,
       and a 512-sample line of event 1023
     - Frames bit exact
   * - latency_min
     - LATENCY_MIN (86), lines of events 1023 and 528, whose first samples read floor(d) + 1 - m = 55
       and 54
     - Frames bit exact
   * - latency_clamp
     - LATENCY written as 4095 and then as 2,075 before the scan, 2,048-sample lines of events 466
       and 747, whose floor(d) - m is at least 0 and reaches 0 on beams 0 to 2
     - Both writes read back 2,074, and the frames are bit exact and leave in the link slots of
       2,074

Aperture runs
-------------

The runs below check the dynamic receive aperture against the model. Every run of the two
tables above runs with aperture_enable clear and, with its triggers placed by T_INIT 96, keeps
its release 1.0 frames. Block 3 of the aperture cases holds the turn-on law at a low F-number,
so that most elements turn on inside lines of 128 to 256 samples, and the scan generator
overrides single element-beams. It refuses a case in which a listed turn-on sample, moved by one
sample either way, leaves the frames unchanged, or in which a line gives the same frames in both
modes. Each case's README names the trigger, element and beam of every condition.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Run
     - Condition
     - Checked outcome
   * - aperture_lines
     - Turn-on fields of 0, 1, a SEG_START and one sample either side of it, the line length less
       one, the line length, 2,048, 0x1005, 0x8000 and 0xFFFF. Elements 12 and 13 of beam 3 on
       and off over 180 samples, elements 14 and 15 of beam 2 over the whole line. Two pairs of
       lines at length + 96 with the bit set, and a trigger at length + 95.
     - Frames bit exact, and every initial message lands in the state word of its own beam. The
       trigger at length + 95 is rejected.
   * - aperture_phase_move
     - An early TRIG, rejected in line 0, moves the phase while twelve element-beams turn on
       within three samples of the hold cycles. Two lines follow on the moved phase.
     - Frames bit exact from link slot t + 24 of the move on, which differ when any of these
       elements stays off
   * - aperture_dp_reset
     - A dp reset at sample 128 of an aperture line, with some elements on and others off, then
       two lines with the bit still set
     - Lines after the reset start at event 0 and are bit exact, with no enable bit kept
   * - aperture_block3
     - A single-bit error in a turn-on field and a double-bit error in a block 3 word, both with
       the bit set, then a double-bit error with the bit clear
     - The corrected field is used. The line with the set bit is invalid with beam data 0 and
       LAST_BAD_EVENT holds its event. The line with the clear bit is valid, steps
       ECC_UNCORRECTABLE and sets STATUS ecc_uncorrectable, and LAST_BAD_EVENT is unchanged.
       The counters are read during every line.
   * - aperture_enable_switch
     - aperture_enable written inside lines 0, 1 and 2 in the generators, between the loads of
       their own and the next event, with lines 1 and 3 at length + 96
     - The lines run without, with, without and with the aperture, each armed, valid and bit
       exact

Phase-setting trigger runs
--------------------------

The runs below hold lines whose first taps read delay-line words written before their trigger
slot. The tables of their cases give every element-beam a floor(d) - m near a constant from -20 to
40, so the first ten frames of each line read up to 21 samples before the trigger slot, and the
case gives the lowest index that each frame reads. Every line is judged against the triggers that
set the slot phase since the last dp reset, up to its own: trigger 0, the first trigger after a
dp reset and every TRIG off the grid of the trigger before. The strobe of such a trigger's slot
carries index t - 4 - AFE_PIPE, one more for DECISION_EDGE 1 to 3 (`Sample indexing`_), and every
later strobe is written on the new phase. A frame must be bit exact, or invalid with beam data 0
where its lowest index lies at or below the bound of one of these moves. The bound is the
strobe's index less 1 when the ADC side marks the move renumbered only, and the strobe's index
when it marks the take cleared on either side or when the element front end must drop a strobe
there. A move with neither has no bound. The testbench takes the drops from the wait of `Element
Front End and Delay Lines`_, which it keeps from the cut that it measures at every trigger: 0
after a dp reset, 4 - s dp cycles more for a slot cut to s cycles, and one slot less at a drop,
which comes where the wait would exceed one slot. The front end's own drops must match that count.
A cleared or dropped word is taken as a range, so a frame that reads below it without reading it
may be invalid as well.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Run
     - Condition
     - Checked outcome
   * - reach_move
     - DECISION_EDGE 2. TRIG 1 12.5 ns after its REFCLK edge (move back, renumbered), TRIG 2 on its
       edge (move forward, kept) and TRIG 3 12.5 ns late again, each a line after the one before
     - Every frame as above. The arrival stays on the quiet ticks 0 and 3.
   * - reach_cleared
     - DECISION_EDGE 3. TRIG 1 37.5 ns after the REFCLK edge before its own (move forward, cleared
       take), TRIG 2 on its edge (move back, renumbered)
     - As reach_move, with the arrival on ticks 0 and 1
   * - reach_dp_reset, reach_dp_reset_edge3
     - A dp reset at sample 128 of line 0 in the generators, then the first trigger on its REFCLK
       edge with ENABLE set, 3,160 samples later. The COMMAND write is placed so that this trigger
       cuts the slot to one cycle at DECISION_EDGE 2 and to three at DECISION_EDGE 3. Both sides
       arrive on tick 2 at DECISION_EDGE 2 and on tick 3 at DECISION_EDGE 3 of the free-running
       phase before it, and the ADC side marks the take cleared in both runs.
     - As reach_move. The run fails if the trigger meets another cut.
   * - reach_dp_reset_wait
     - As reach_dp_reset at DECISION_EDGE 2, with the COMMAND write placed so that the dp reset
       begins in a cycle in which the element front end holds a sample back after the cut of
       trigger 0. The first trigger after the reset cuts the slot to three cycles (kept), and
       TRIG 2 comes 12.5 ns after its REFCLK edge (move back, renumbered).
     - As reach_move, with no front-end drop. The run fails if the reset begins with no sample
       held back or the first trigger meets another cut. A front end that keeps its wait
       through the reset drops the strobe of trigger 2's slot, and the frame whose lowest index
       is that strobe's leaves invalid (planted fault M011).
   * - standby_capture, standby_capture_low
     - After the case lines the AFE clocks stop with the frame toggles of both sides at 1 (at 0 in
       the second run), and COMMAND resets dp 3 us later
     - CAPTURE_PHASE reads 0 once status bit 0 reads 1, and 2 us later. After the wake, with ENABLE
       clear, a TRIG on its REFCLK edge gives the ticks read before the standby, and a TRIG
       12.5 ns late one tick less on each side.

Four-state run
--------------

make test-top-icarus runs the short scenario and aperture_lines in Icarus Verilog, where every flop
and memory word starts unknown. From one dp cycle (12.5 ns) after RESET_N rises, the control outputs
of bf_top listed below are sampled 1 ps after each change, and a single unknown bit fails the run.
The PLLs run while RESET_N is low and every domain reset is asserted from the pin, so each output
register has been reset when RESET_N rises. No output is allowed to stay unknown longer.

============================================== ==================================================
Outputs                                        Judged
============================================== ==================================================
SD_CLK, SD_CKE, SD_CS_N                        always
SD_RAS_N, SD_CAS_N, SD_WE_N                    always
SD_BA, SD_A, SD_DQM                            always
SD_DQ output enable, HOST_IO output enable     always
SD_DQ                                          while the module drives it
HOST_IO                                        while the module drives it
LINK_CLK, LINK_D                               always
AFE_SCLK, AFE_SDATA, AFE_CS_N                  always
STATUS_ALIGNED, STATUS_IRQ                     always
============================================== ==================================================

SD_DQ and HOST_IO are judged only while their output enables are asserted, because the SDRAM or
the host drives them otherwise. The run also fails on any failed RTL assertion. The unknown
check runs only in a four-state simulator, so the Verilator runs do not make it.

Routed I/O delays
-----------------

The routed delays below run from the fabric side of the pad to the first register for inputs and
from the last register to the pad for outputs, as nextpnr reports them for seed 1 of commit
1bfceed (make io-timing), except the SDRAM rows, which are explained below the table. Pad buffer
delays and the clock insertion delay at the register are not part of these figures, because
nextpnr does not report them per I/O path. Each margin is the budget's margin with the routed figure in place of
the item named, and stays assumed where that item is marked (A).

========================= ========== ============= ===================================== ===========
Interface                 Direction  Routed ns     Budget item replaced                  Margin ns
========================= ========== ============= ===================================== ===========
ADC capture, 34 lanes     input      no figure     none, DELAYF and IDDRX2F paths are    1.07 (A)
                                                   not timed by nextpnr
SDRAM commands, address,  output     0.10          launch from I/O registers, small      setup 2.30,
write data                                         design                                hold 3.20
SDRAM DQ enable           output     0.05          as above                              setup 2.35
SD_CLK                    output     0.10          wire only, ODDRX1F not timed          open
SDRAM read data           input      0.05          capture in I/O registers, small       setup 0.55,
                                                   design                                hold 1.65
Host quad-SPI data        output     2.59 to 3.08  none, added to the pad figures (A)    3.42 (A)
Host quad-SPI inputs      input      1.63 to 5.96  CS_N lead of 10 ns                    4.04
TRIG                      input      2.83 to 3.06  pad to fabric flop, 3.0 (A)           1.44
AFE control SPI           output     5.67 to 6.18  no budget item, at 20 MHz SCLK        none
Link, 4 outputs           output     no figure     ODDRX2F and DELAYF paths not timed    1.22 (A)
========================= ========== ============= ===================================== ===========

The SDRAM rows come from a small design, not from the whole design's routed run. It places and
routes mem alone on the committed SDRAM balls with REFCLK_SYS as clk_mem at 100 MHz (make
test-sdram-route, seed 1), and every SDRAM pin register lands in its I/O cell. nextpnr's report
leaves out the wire between an I/O cell and its pad, so the figures are the pip delays that
nextpnr gives that wire in the routed net, which are the same on every pad of a kind: 0.10 ns
from the output and SD_CLK registers, 0.05 ns from the release register to the tristate input,
and 0.05 ns from the pad to the capture register. SD_CLK reaches its pad over the same 0.10 ns
wire as the commands, so against SD_CLK the wire cancels. With the registers in the fabric, seed
1 of commit 559c540 gave 1.21 to 2.46 ns for commands, 2.61 to 4.40 ns for the DQ enable and 0.84
to 1.41 ns for read data, and setup margins of -0.06, -2.00 and -0.81 ns. DQM is not part of the
budget and leaves its LUT over 3.09 to 3.23 ns of routing in the small design. In the whole
design the pad check of every routed seed requires each SDRAM pin register to be in its I/O cell,
where nextpnr reports its path as untimed, so the small design's wire figures stand for it.

Open Items
==========

The items below are not yet settled.

* The load of 333 dp cycles and the 51-cycle arm margin at T_INIT 96 are derived from the RTL
  and not measured alone.
* The model decides whether a line is armed in time from the buffer release and a fetch time
  bound, without the wait of a fetch for the fetch before it, which the single SDRAM port
  imposes. The aperture cases are generated with the fetches in series (serial_fetch). The
  older cases keep the default, and their outcomes hold because a fetch in the RTL takes about
  945 samples against the 1,400 of the bound.
* nextpnr reports no delay for the ADC capture, link and SD_CLK paths, and none for the clock
  insertion at the I/O registers, and there is no hardware evidence that one CLKDIVF per side
  clocks both banks (the routed runs accept it).
* Synthesis of the whole design gives 143 DP16KD and 80 MULT18X18D; the design figures of the
  unit table are the counts it must match.
* The SDRAM part is not chosen, so its timing figures remain assumed.
* The capture arrival of about 132 ns and the first-bit offset of 45.0 ns are simulation
  figures, without pad and board delays.
* The frame of output sample m of a line with trigger slot t starts 20 ns after REFCLK edge
  t + m + LATENCY in simulation (the link writes each frame one ring slot early to achieve
  this); pad and board delays add to it.
* The 50 ns first access after RESET_N rests on the routed items marked (A) in the Interface
  Specification (pad and route to the synchronizer, its setup window, the route to the access
  gate and the gate recovery), which the whole-design routed run has not yet given.
* A PLL_SYS lock loss is timed on REFCLK_SYS, and its rule assumes that clk_mem keeps its rate
  until LOCK falls, which is not documented. A stop of REFCLK_SYS itself also stops the timer, so
  such a loss is counted only from the return of REFCLK_SYS, and a long one can be judged short.
* The centre of a run cut by the tap range is placed 42 taps from the middle of its gap, half a
  bit at the assumed 25 ps tap. A tap of another size moves those centres by the difference
  between 42 taps and half a bit, and no tap calibration is made.
* At +/-0.20 ns of data jitter a data lane was trained up to 0.058 ns and the frame clock lane
  up to 0.101 ns from the eye centre, against the 0.05 ns allowance of `ADC capture`_. Without
  jitter the frame clock lane was trained up to 0.082 ns from its centre.
* No ECP5 document available to the project gives the DELAYF timing from the release of LOADN
  to MOVE. The receiver keeps a word clock between them, which no device figure confirms.
