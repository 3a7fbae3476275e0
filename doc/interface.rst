.. ============================================================================
.. interface.rst : ports, host protocol, registers and ordering rules
.. ============================================================================

===========================================
mweru-bf Beamformer Interface Specification
===========================================

.. sectnum::
   :suffix: .

Ports
=====

Module ports
------------

The ports of bf_top are listed below. Their balls and I/O options are given in the Pin and Bank
Table, and their timing budgets in the Beamformer Module Specification. A differential port
names its true pin. The value during reset is the value while RESET_N is low.

================ ===== ========= =========== ======================================= =============
Port             Dir   Standard  Clock       Function                                During reset
================ ===== ========= =========== ======================================= =============
refclk_sys       in    LVCMOS33  -           20 MHz REFCLK to PLL_SYS                -
refclk_link      in    LVCMOS33  -           20 MHz REFCLK to PLL_LINK               -
reset_n          in    LVCMOS33  async       power-on reset, active low, pull-up     -
trig             in    LVCMOS33  REFCLK      trigger, launched on a REFCLK rising    ignored
                                             edge, high for at least one period
adc_d[31:0]      in    LVDS      bclk        ADC lanes, 480 Mb/s, 100 ohm            ignored
                                             termination
bclk_l, bclk_r   in    LVDS      -           240 MHz DDR bit clock of AFE0, AFE3     -
fclk_l, fclk_r   in    LVDS      bclk        frame clock of AFE0, AFE3               ignored
link_d[2:0]      out   LVDS      link_clk    link lanes, 600 Mb/s                    see note
link_clk         out   LVDS      -           300 MHz forwarded clock, edge-aligned   see note
sd_clk           out   LVCMOS33  -           100 MHz SDRAM clock                     running
sd_cke           out   LVCMOS33  sd_clk      clock enable, high after power-up       high
sd_cs_n          out   LVCMOS33  sd_clk      SDRAM command, with ras, cas and we     low (NOP)
sd_ras_n         out   LVCMOS33  sd_clk      SDRAM command                           high
sd_cas_n         out   LVCMOS33  sd_clk      SDRAM command                           high
sd_we_n          out   LVCMOS33  sd_clk      SDRAM command                           high
sd_ba[1:0]       out   LVCMOS33  sd_clk      bank address                            0
sd_a[12:0]       out   LVCMOS33  sd_clk      row and column address                  0
sd_dqm[1:0]      out   LVCMOS33  sd_clk      data mask, high until initialized       high
sd_dq[15:0]      inout LVCMOS33  sd_clk      SDRAM data                              released
host_sck         in    LVCMOS33  -           quad-SPI clock, 50 MHz, only while      -
                                             CS_N is low
host_cs_n        in    LVCMOS33  async       quad-SPI select, active low, pull-up    -
host_io[3:0]     inout LVCMOS33  host_sck    quad-SPI data, pulled up on the board   released
afe_sclk         out   LVCMOS33  dp          AFE control clock, 20 MHz, idle low     low
afe_sdata        out   LVCMOS33  afe_sclk    AFE control data                        low
afe_cs_n[3:0]    out   LVCMOS33  afe_sclk    AFE selects, all four low together      high
status_aligned   out   LVCMOS33  dp          all 32 lanes aligned                    low
status_irq       out   LVCMOS33  dp          any sticky STATUS bit set               low
================ ===== ========= =========== ======================================= =============

After the release of rst_link, link_d carries zeros until the serializer has found the slot
grid, and from then on a whole frame in every slot, idle where the slot has no line frame. A
link reset from COMMAND or a PLL_LINK lock loss, a dp reset, a TRIG phase move or a grid
measurement that disagrees lets the frame on link_d finish and holds link_d low from the next
frame boundary until the new grid is found, and idle frames follow a dp reset until 128 slots
after its release. The first frame after any of these starts on the slot grid at most 21 slots
(1.05 us) after the change ends. link_clk keeps running through a link reset, and through a lock
loss it runs on the unlocked PLL until lock returns, then stops for 400 ns while the link divider
restarts. RESET_N, and a lock loss with clk_link stopped, hold link_d low at once, which can cut
the frame on link_d. The status_irq output is
registered on dp and is high while any sticky STATUS bit is set. It has no mask, and it falls in
the dp cycle after the last sticky bit is cleared. host_io is driven only from the last dummy edge
of a read to the rise of CS_N.

Unit boundaries
---------------

The units exchange 20 MS/s data on dp, and each such interface carries the slot phase or the
beam index with the data, as listed below.

================== ================== ================================ ===========================
From               To                 Data                             Slot phase carried by
================== ================== ================================ ===========================
adc_top            datapath_top       sample_data, sample_index        sample_valid strobe, index
gen_top            datapath_top       tap_addr, tap_frac               tap_tag (beam, slot)
datapath_top       link_top           beam_sum, beam_sat               beam_tag (beam, slot)
gen_top            adc_top, link_top  phase, phase_next, slot          phase
mem_top            gen_top            coefficient buffer writes        buffer half, handshake
host_top           all                cfg, command                     static, one-cycle pulses
================== ================== ================================ ===========================

Host Port
=========

Protocol
--------

The host port is a quad-SPI slave in SPI mode 0. Every phase uses IO[3:0] (4-4-4), MSB first,
high nibble first. The module samples IO on the rising SCK edge. It launches read data just after
a rising SCK edge, and the host takes each nibble on the next rising edge. CS_N high ends an
access and clears the shift logic asynchronously, and the first rising SCK edge after CS_N falls
carries the high nibble of the opcode. The accesses are listed below.

======== ================ ===========================================================================
Opcode   Access           Phases (SCK cycles)
======== ================ ===========================================================================
0x02     write register   opcode (2), address 16 bits (4), data 32 bits (8)
0x0B     read register    opcode (2), address 16 bits (4), dummy (8), data 32 bits out (8)
0x05     read status      opcode (2), dummy (8), status byte out (2)
0x32     table stream     opcode (2), then 64-bit payload words (16 each) to consecutive 72-bit
                          word addresses from TABLE_ADDR
======== ================ ===========================================================================

A write is requested at its 14th SCK rising edge, and CS_N may rise after it. A register read
is requested at the 6th rising edge. Its data are loaded at the 14th, the last dummy edge, and the
first nibble is driven just after it, so the host takes the data at rising edges 15 to 22. A
status read is requested at the 2nd edge and loaded at the 10th, and the host takes the byte at
edges 11 and 12. A stream word is requested at the 16th rising edge of its word, and a partial
word at the end of an access is discarded. The edge at which a request is made is its request
edge, and dp takes the request within 4 dp cycles of it, plus the routed delay of the crossing.
Other opcodes are ignored until CS_N rises. The budget of the read data is given in the
Beamformer Module Specification.

CS_N must fall at least 10 ns before the first SCK rising edge, so that the access gate is open.
It must stay high for at least 40 ns between accesses, so that a request reaches dp only after
the previous request of the same kind has been taken, even when CS_N cut that access short right
after its request edge.

An access is taken only if RESET_N was released when its CS_N fell. An access whose CS_N falls
while RESET_N holds the port is ignored whole, even after RESET_N rises within it, and host_io
is not driven.

First access after RESET_N
--------------------------

The port takes an access whose CS_N falls 50 ns or more after the later of two events, the rise
of RESET_N at its pin and the lock of PLL_SYS, for every phase of RESET_N, CS_N and SCK against
clk_dp. An access whose CS_N falls earlier can be ignored whole, as one begun inside RESET_N is.
The items of the 50 ns are listed below for RESET_N. The PLL_SYS lock enters the same reset
synchronizers, so the same items apply from the lock. Figures marked (A) are assumed until the
whole design is routed.

=============================================================== =======
Item                                                            ns
=============================================================== =======
RESET_N pad and route to the rst_cfg synchronizer (A)           5.0
Release of rst_cfg, three dp periods at the latest phase        37.5
Setup window of the first synchronizer flop (A)                 0.5
rst_cfg clock to output and route to the access gate (A)        5.0
Recovery of the gate and held requests before CS_N falls (A)    1.0
Total, rounded up                                               50
=============================================================== =======

The rise is seen by the first flop at the first dp edge after it, or at the second edge when it
falls inside the setup window of the first, so rst_cfg falls 25 to 38 ns after the pin. rst_dp
has its own synchronizer with the same bound. A request is made at the 2nd SCK rising edge at
the earliest, at least 30 ns after CS_N falls, and reaches dp two dp cycles later, so it finds
rst_dp released and is served, not refused as busy. The CS_N input delay would only add margin
and is not counted.

RESET_N is the power-on reset, so PLL_SYS can lock after it rises. Until the lock, rst_dp is
held, so a write or stream word is dropped and sets bit 3 of the status byte, and a register read
returns 0. If the unlocked PLL gives no clk_dp, rst_cfg is not released either, and every access
is ignored whole with host_io not driven. The host cannot see the lock directly, because
pll_sys_lost does not report the first lock after RESET_N. After RESET_N it therefore reads the
status byte until bit 0 reads 1 and bits 7:4 read 0, and makes its first register access after
that. An undriven host_io reads 0xFF through the board pull-ups, so an ignored access never passes
this test.

Port status byte
----------------

The status byte of opcode 0x05 is listed below. Its bits are taken in one dp cycle, at most 4 dp
cycles after the request edge.

===== ====== ===========================================================================
Bit   Access Meaning
===== ====== ===========================================================================
0     R      dp ready, neither rst_dp nor rst_cfg is asserted
1     R      mem ready, the SDRAM is initialized and neither end of the stream FIFO is in
             reset
2     R      the stream FIFO can take 16 payload words and their address entry
3     RC     a write or stream word was dropped, cleared when the host has taken a status
             byte that showed it
7:4   R      0
===== ====== ===========================================================================

While dp is in reset, register reads return 0, writes and stream words are dropped and bit 3 is
set. The status read itself is answered in every reset except RESET_N. Bit 3 is also set when a
reset flushes the stream FIFO while it holds words.

Bit 3 is cleared at edge 12 of a status read, once the host has both nibbles, and only if the
byte showed it set. A read that CS_N ends before edge 12 leaves it set. A drop after dp has taken
the byte also leaves it set, so that drop is reported by the next status read.

Table stream
------------

A stream access writes payload words to consecutive word addresses from TABLE_ADDR, which is a
72-bit word address (record 1024 + word). A write to TABLE_ADDR forces bit 0 to 0, so a stream
always starts on an even word, and a new stream must be started by writing TABLE_ADDR.
TABLE_ADDR then advances by one per accepted word, so it reads odd after an odd number of words.

Words are committed to SDRAM in pairs of an even and the following odd word, each pair with its
check bits. An even word is held in mem until its odd partner arrives. An access that starts
without a TABLE_ADDR write continues at TABLE_ADDR, so its first word completes the held pair.
A held even word is discarded, and never committed, when a stream access starts after a
TABLE_ADDR write. The host must read bit 2 of the status byte as 1 before each access of up to 16
words.

A word is refused, and bit 3 is set, if the FIFO is full, if dp or mem is in reset, or if its
record (TABLE_ADDR[21:10]) is 3,072 or above, where the SDRAM has no room. Every later word of
the same access is refused too, and TABLE_ADDR stays at the first refused word. A reset of dp, mem or RESET_N flushes the FIFO and ends the stream access in progress in
the same way. The words already in the FIFO are lost, so after bit 3 is seen the host writes
TABLE_ADDR again and repeats the stream from an even word at or before the first word it cannot
account for. The FIFO here includes its output word and the two-entry register stage in front of
mem, because these are flushed with it and are counted as held until mem takes them.

Stored table
------------

The scan table survives the resets of dp, link and adc, and a mem reset that ends at most
61.8 us after the last SDRAM refresh that left no refresh owed. After a mem reset the SDRAM
controller issues 8 catch-up refreshes, and only the last of them counts as such a refresh, so
mem resets that follow each other before the catch-up is done add up. RESET_N repeats the SDRAM
power-up sequence, whose 100 us wait has no refresh, so the table can be lost. A longer mem reset,
or several short ones in a row, restarts the SDRAM in the same way, and mem reports the loss to
dp. Either clears CONTROL table_loaded and sets STATUS table_lost. While table_lost is set, a
CONTROL write leaves table_loaded at 0.

A PLL_SYS lock loss resets mem and is timed on REFCLK_SYS, whatever clk_mem does during it. The
outcomes are listed below, with the loss measured from the fall of LOCK to its return.

============================================= ================================================
PLL_SYS lock loss                             Outcome
============================================= ================================================
At most 53.55 us, starting at most 7.86 us    The table is kept. mem leaves reset 100 to 240 ns
after the last refresh that left none owed    after the lock returns, issues its 8 catch-up
(every loss in normal operation, where        refreshes and serves requests, and table_lost
refreshes are at most 7.80 us apart)          stays clear.
53.70 us or longer                            The table is lost, as after a mem reset past its
                                              limit. The SDRAM is restarted after the lock
                                              returns, table_loaded is cleared and table_lost
                                              is set.
Above 53.55 us and below 53.70 us             Either of the two outcomes above.
Starting later than 7.86 us after that        The table is lost, whatever the length. A
refresh, which happens only inside a mem      second loss that starts before the 8 catch-up
reset or before the 8th catch-up refresh      refreshes after a first one have been issued is
after a reset or loss                         such a loss.
============================================= ================================================

pll_sys_lost is set in every case, and dp is reset as for any PLL_SYS loss. The lengths are
derived in the Beamformer Module Specification, section SDRAM controller.

A scan trusts the table only if table_loaded was set when enable rose and has stayed set. A line
of a scan that does not trust the table runs its full length with every frame invalid and beam
data 0, and STATUS table_valid is 0. Such a line steps none of UNDERRUNS, ECC_CORRECTED and
ECC_UNCORRECTABLE and does not change LAST_BAD_EVENT, because a restarted SDRAM holds arbitrary
words. A trigger refused by the spacing rule is still counted in REJECTS.

The host loads the table after RESET_N and whenever it reads table_lost as 1, in this order:

#. Clear enable and write 1 to STATUS table_lost.
#. Stream the whole table.
#. Write enable and table_loaded together.
#. Read STATUS. If table_lost reads 1 or table_valid reads 0, the table was lost during the
   load, and the host starts again from step 1.

A loss at any time after step 1 blocks the trust, whether or not the stream lost words.

Registers
=========

Register map
------------

Registers are 32 bits wide and are addressed by a 16-bit register number. The access codes are R
(read only, writes are ignored), W (write only, reads return 0), RW and W1C (write 1 to clear).
Bits outside the listed field read 0 and are ignored on write, and so are the addresses that are
not listed. A register cleared by RESET_N holds its value through the resets of dp, mem, link and
adc, and a register cleared by dp also returns to its reset value at RESET_N. The counters
ECC_CORRECTED, ECC_UNCORRECTABLE, UNDERRUNS, REJECTS and SATURATIONS saturate at 0xFFFF. The
register map is listed below.

============= ================= ===== ====== ========== ======= =============================================
Address       Name              Bits  Access Reset      Cleared Function
                                                        by
============= ================= ===== ====== ========== ======= =============================================
0x0000        ID                31:0  R      0x4D574246 -       module identifier
0x0001        VERSION           31:0  R      0x00020200 -       version number, major in 23:16 and
                                                                minor in 15:8 (2.2)
0x0002        CONTROL           6:0   RW     0          RESET_N enable, AFE commands valid, table loaded,
                                                                test modes and aperture enable
0x0003        STATUS            22:0  W1C, R 0          RESET_N sticky flags in [10:0] (W1C) and live state
                                                                in [22:16] (R)
0x0004        COMMAND           4:0   W      -          -       domain resets and retrain, one dp cycle each
0x0005        LATENCY           11:0  RW     0          RESET_N latency L in samples, a write above 2,074
                                                                is stored and read back as 2,074
0x0006        SHIFT             2:0   RW     0          RESET_N right shift of the tile sum, 0 to 7
0x0007        DECISION_EDGE     1:0   RW     0          RESET_N decision edge e of the capture windows
0x0008        AFE_PIPE          5:0   RW     8          RESET_N AFE conversion latency in samples
0x0009        EVENT_COUNT       10:0  RW     1024       RESET_N events in the scan, 0 acts as 1 and values
                                                                above 1024 as 1024
0x000A        WAKE_TIMEOUT      15:0  RW     1000       RESET_N training time-out in us, counted from the
                                                                first bit clock return
0x000B        AFE_CMD_COUNT     4:0   RW     0          RESET_N AFE command words sent at each wake, values
                                                                above 16 act as 16
0x000C        AFE_PATTERN_ON    23:0  RW     0          RESET_N AFE command word that starts the training
                                                                pattern
0x000D        AFE_PATTERN_OFF   23:0  RW     0          RESET_N AFE command word that ends it
0x0010-0x001A SEG_START1..11    10:0  RW     0          RESET_N first sample of segment k, at address
                                                                0x000F + k
0x0020        EVENT_ADDR        9:0   RW     0          RESET_N event table entry of the next EVENT_DATA
                                                                write, stepping by one after each and
                                                                wrapping at 1024
0x0021        EVENT_DATA        22:0  W      -          -       event table entry written at EVENT_ADDR
0x0023        TABLE_ADDR        21:0  RW     0          RESET_N 72-bit word address of the next stream word
0x0030        ECC_CORRECTED     15:0  R      0          dp      corrected coefficient words
0x0031        ECC_UNCORRECTABLE 15:0  R      0          dp      uncorrectable coefficient words
0x0032        UNDERRUNS         15:0  R      0          dp      lines whose event was not armed at their
                                                                start
0x0033        REJECTS           15:0  R      0          dp      rejected triggers
0x0034        LAST_BAD_EVENT    9:0   R      0          dp      event of the last rejected trigger, or of
                                                                the last line made invalid by an underrun,
                                                                an uncorrectable word or a segment not
                                                                loaded by its boundary
0x0035        EVENT_NUMBER      9:0   R      0          dp      event of the next trigger, 0 while enable
                                                                is low
0x0036        SATURATIONS       15:0  R      0          dp      valid line frames with at least one clipped
                                                                beam, once per frame
0x0037        WAKE_TIME         15:0  R      0          RESET_N us from the first bit clock return at
                                                                the pins, or from a retrain or adc reset
                                                                command taken while a bit clock runs, to
                                                                aligned in the last successful training,
                                                                rounded up and saturating at 0xFFFF. It
                                                                never reads below the time at the pins
                                                                and counts at most 0.2 us above it
                                                                before rounding.
0x0038        WAKES             15:0  R      0          RESET_N trainings started, wrapping
0x0039        FAILED_LANES      31:0  R      0          dp      bit x set when module lane x failed the
                                                                last training, or its side's bit clock
                                                                was missing at a time-out, cleared when
                                                                one succeeds. A lane that has not passed
                                                                verification when the training ends
                                                                counts as failed.
0x003A        CAPTURE_PHASE     3:0   R      0          dp      arrival tick of each side
0x003B        LINK_STATUS       31:0  R      0          link    slot grid of the serializer and stale slots
0x0040-0x007F GAIN[e]           11:0  RW     1024       RESET_N gain of element e at address 0x0040 + e,
                                                                Q2.10
0x0080-0x008F AFE_CMD[i]        23:0  RW     0          RESET_N AFE command word i at address 0x0080 + i
============= ================= ===== ====== ========== ======= =============================================

The reset value of SEG_START is not a legal segment plan, so the host must write SEG_START1 to
11 before enable. A write that arrives while dp is in reset is dropped and sets bit 3 of the
status byte, even for a register that the dp reset does not clear. The copies of LINK_STATUS in
dp are cleared by a dp reset and take the link values again within 4 dp cycles. The event table
behind EVENT_DATA is not cleared by any reset.

UNDERRUNS steps once at the start of every line whose event is not armed at that moment, whether
its fetch was late, its event was never given a buffer half or its arm had not ended. It never
steps at the trigger. ECC_CORRECTED and ECC_UNCORRECTABLE count every word decoded, including those
of a load that an underrun abandons.
SATURATIONS steps once for every line frame that the framer forms with its saturation bit set.
Such a frame has a valid beam 3 without the invalid flag and at least one clipped beam among the
valid beams from beam 0 to beam 3. The hold cycles of a TRIG phase move between two beams of a
frame do not split it, so the frame is counted once. A frame that a dp reset or a cleared enable
cuts before beam 3 is not counted. In link test mode the line frames are counted in the same
way, although the link sends test frames in their place.

Register fields
---------------

The registers that hold more than one field are listed below. STATUS and LINK_STATUS are given
in `Status register`_ and `Link status`_.

============= ===== =============== ========================================================================
Register      Bits  Field           Meaning
============= ===== =============== ========================================================================
CONTROL       0     enable          scan enable, see `When Writes Take Effect`_
CONTROL       1     afe_cmd_valid   lets the wake controller leave its idle state. It is read only while
                                    the controller is idle after RESET_N or a dp reset, so clearing it
                                    later has no effect.
CONTROL       2     link_test       test frames on the link, see `Test patterns`_
CONTROL       3     table_loaded    the scan table is in SDRAM, written 1 by the host after loading it.
                                    Cleared by RESET_N and when mem reports the table lost, and not
                                    set while STATUS table_lost is 1, see `Stored table`_
CONTROL       5:4   adc_test        ADC test pattern, see `Test patterns`_
CONTROL       6     aperture_enable dynamic receive aperture for the events whose initial load
                                    starts while it is set, see `When Writes Take Effect`_
COMMAND       0     reset dp        asserts rst_dp, which ends 3 dp cycles after 16 dp cycles of command
COMMAND       1     reset mem       asserts rst_mem, which ends 3 mem cycles after 16 dp cycles of command
COMMAND       2     reset link      asserts rst_link once the frame on link_d has finished, at most 19 link
                                    cycles after the command reaches link. rst_link ends at most 1 dp
                                    cycle and 6 link cycles after 16 dp cycles of command
COMMAND       3     reset adc       restarts the wake sequence and the training of both sides, as
                                    retrain does
COMMAND       4     retrain         restarts the wake sequence and the training of both sides, taken only
                                    once a training has ended (aligned or failed)
EVENT_DATA    11:0  record          coefficient record of the event, 0 to 4,095
EVENT_DATA    22:12 length          line length minus one, in samples
TABLE_ADDR    9:0   word            72-bit word within the record, bit 0 written as 0
TABLE_ADDR    21:10 record          record, words of records 0 to 3,071 are accepted
CAPTURE_PHASE 1:0   left            dp slot phase in which the last left frame arrived
CAPTURE_PHASE 3:2   right           the same for the right side
============= ===== =============== ========================================================================

A COMMAND bit written as 0 has no effect, and several bits may be set in one write. TABLE_ADDR
steps by one for every stream word accepted, so it reads odd after an odd number of words.

Status register
---------------

The sticky bits of STATUS are set by the rising edge of their condition and cleared by writing 1.
The live bits follow their source. The bits are listed below.

===== ================= ====== =====================================================================
Bit   Name              Kind   Set by
===== ================= ====== =====================================================================
0     pll_sys_lost      sticky PLL_SYS lock low, once it has held lock for 8 dp cycles after RESET_N
1     pll_link_lost     sticky PLL_LINK lock low, on the same rule
2     trig_phase_error  sticky every trigger off the free-running phase 0, except the first
                               trigger after a dp reset
3     underrun          sticky a step of UNDERRUNS
4     reject            sticky a step of REJECTS
5     ecc_corrected     sticky a step of ECC_CORRECTED
6     ecc_uncorrectable sticky a step of ECC_UNCORRECTABLE
7     saturation        sticky a step of SATURATIONS
8     align_failed      sticky every wake that ends in time-out, in training or while waiting
                               for the bit clocks
9     alarm_left        sticky the left capture alarm (a frame on an alarm tick, a window with
                               two frames, or a window with no frame followed by one with a frame,
                               while the side is aligned), once a TRIG has come since the last dp
                               reset. A wake, a retrain and an adc reset do not set it.
10    alarm_right       sticky the same on the right
11    table_lost        sticky RESET_N and every table loss that mem reports, see `Stored table`_
16    aligned           live   all 32 lanes aligned, as status_aligned
17    training          live   training in progress
18    clock_left        live   left bit clock present
19    clock_right       live   right bit clock present
20    line_active       live   a line is running in the generators
21    armed             live   the next event is armed
22    table_valid       live   the running scan was enabled with table_loaded set and the table has
                               not been lost since, so its lines can be valid
===== ================= ====== =====================================================================

table_lost reads 1 after RESET_N, so status_irq is asserted from then until the host clears
it. A bit that is set in the same dp cycle as a write of 1 to it stays set. A lock loss sets its
flag asynchronously, so a drop shorter than a dp cycle is recorded, and the bit cannot be cleared
while the lock stays low. A counter bit is set when its counter steps up, not when a dp reset
clears it, so a counter held at 0xFFFF sets it no more. WAKE_TIME and WAKES are kept across dp
resets.

Link status
-----------

LINK_STATUS reports the slot grid of the serializer, as listed below.

======== ============ ===================================================================
Bits     Field        Meaning
======== ============ ===================================================================
0        grid valid   the serializer has a grid and reads the ring
3:1      grid phase   measured phase of the dp slot edge, in eighths of a link cycle
4        grid alarm   the phase lies next to a decision edge of the measurement, where
                      two modules could take grids one half link cycle apart
31:16    stale slots  slots sent idle while grid valid was 1 because the ring entry did
                      not carry their slot number, since the last link reset, wrapping
======== ============ ===================================================================

A stale slot means that the ring did not hold the frame of that slot when it was due, so the
count stays at 0 in normal operation.

Decision edge
-------------

DECISION_EDGE is set once for a product, not per module. It is chosen from CAPTURE_PHASE read
on reference modules over repeated wakes so that every tick seen is e + 1 or e + 2 (mod 4), the
two quiet ticks. For example, if the reference modules read ticks 2 and 3, e = 1.

Test patterns
-------------

CONTROL adc_test replaces the sample of every element e with the pattern below, at the point
where the sample index n is assigned, so the delay lines, tree and link carry it unchanged.
The gain trim applies to the pattern as to ADC data.
CONTROL link_test replaces every frame with a test frame (kind 00, event 0, a 16-bit counter in
every beam field and a valid CRC).

======== ==================================================================
adc_test Sample of element e with index n
======== ==================================================================
0        ADC data
1        {e[5:0], n[5:0]}
2        n[11:0]
3        0x7FF for even n, 0x800 for odd n
======== ==================================================================

When Writes Take Effect
=======================

A write takes effect in dp within 5 dp cycles after its request edge. The registers that control
a line are applied as listed below. Writes to registers not listed take effect at once.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Register
     - Effect of a write while enable is set or a line runs
   * - CONTROL enable
     - Rising edge requests the fetches of events 0 and 1. Falling edge stops the running line,
       empties the queue of waiting lines, frees both buffers and sets the event number to 0.
       The frames already formed (up to 16 slots) are sent, so the stopped line has no last
       frame, and idle frames follow. Later triggers are ignored. The counters are kept.
   * - LATENCY
     - Read at the trigger to time the line start and again at the line start to number its
       frames. A write while a line waits or runs leaves that line's timing undefined, so
       LATENCY is changed only with enable low. The LATENCY that a scan table allows is derived
       in Beamformer Module Specification, Derived Limits, and the module does not check it.
   * - SHIFT
     - Loaded at beam 0, so it applies from the next frame and never splits one.
   * - GAIN
     - Applied to the next sample written, so a line can carry frames with old and new values.
   * - SEG_START
     - Read at each boundary, so it applies to boundaries not yet reached. Every value written
       must keep SEG_START increasing with at least 32 samples per segment, or the delays of the
       running line are not defined.
   * - EVENT_COUNT
     - Applied at the next step of the event number.
   * - EVENT_DATA
     - The record index is read when the event is given a free buffer half, and the length when
       its trigger comes. A write between the two gives the old record with the new length.
   * - DECISION_EDGE, AFE_PIPE
     - Applied to the next frame, so the sample index of a running line can jump. They are
       changed only with enable low.
   * - CONTROL aperture_enable
     - Taken once per event, in the dp cycle in which the initial load of the event starts, and
       kept by its line to the end. A write during a load or a line applies from the next event
       whose load starts after it. With the bit clear every element contributes from sample 0,
       and an uncorrectable turn-on word is counted but does not make the line invalid
       (Beamformer Module Specification, Dynamic Receive Aperture).
   * - CONTROL adc_test
     - Taken by each side's sample logic one dp cycle after the write, and applied from the next
       sample taken, so the first slot with the new pattern can be one slot later than without
       that cycle.
   * - AFE_CMD, AFE_CMD_COUNT, AFE_PATTERN_ON, AFE_PATTERN_OFF, WAKE_TIMEOUT
     - Used by the next training.
   * - TABLE_ADDR
     - Sets the address of the next stream access. An even word held in mem is discarded when
       that access starts, because its address differs from the one the held word expects.
   * - COMMAND
     - Acts at once. Each reset bit holds its domain reset for 16 dp cycles, and the domain
       leaves reset 3 of its own cycles later.

Requests That Meet
==================

The outcome wherever two requests meet on one address or resource is listed below, with the
module that decides it. Where the order is free, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - Case
     - Outcome
     - Decided in
   * - Two host accesses
     - The port serves one access at a time, and dp takes the requests in the order of their
       request edges. A write is complete in dp before a read made in a later access is answered,
       so the read returns the new value.
     - host_spi, host_regs
   * - Two requests of one kind close together
     - Requests of one kind share a toggle and its held data. With CS_N high for at least 40 ns
       between accesses, the second request reaches dp after the first has been taken, even when
       the first access was cut short by CS_N right after its request edge.
     - host_regs
   * - CS_N rises inside an access
     - Before the request edge the access leaves nothing behind and sets no flag. After it the
       request is served whole. A stream keeps the words completed before CS_N rose and discards
       the partial one, and TABLE_ADDR does not step for it.
     - host_spi
   * - CS_N rises inside a status read, after edge 2
     - The byte is taken in dp after edge 2, but bit 3 is cleared only at edge 12. A read cut
       before edge 12 leaves bit 3 set, and the next status read shows it.
     - host_spi, host_regs
   * - Register read of a counter while it steps
     - The 32-bit value is taken in one dp cycle and held until the last dummy edge, so the host
       receives the old or the new count and never a mix of the two. The stale slot count of
       LINK_STATUS crosses from link in Gray code and is taken after two equal samples, so it can
       lag the link by a few dp cycles but is never torn.
     - host_regs, host_spi, link_core
   * - STATUS write of 1 in the cycle a sticky bit is set
     - The set wins and the bit stays set.
     - host_regs
   * - Status read and a drop
     - The byte carries the flag as it was when dp took it. A drop in that cycle or later, up
       to edge 12, leaves bit 3 set for the next status read.
     - host_regs
   * - Several COMMAND bits, or a command in the access after a reset command
     - The bits of one write act together, and each reset bit is held for its own 16 dp cycles.
       A retrain or adc reset written with reset dp is absorbed by the dp reset, after which the
       wake runs again if afe_cmd_valid is set. rst_dp ends about 19 dp cycles after the command
       arrives, and a write in the next access arrives at least 14 SCK periods after the previous
       one, so it is taken. A register read in the next access can still find dp in reset and
       return 0, so after reset dp the host reads status bit 0 as 1 before reading registers.
     - clock_reset, host_regs
   * - Register write while a line runs
     - As listed in `When Writes Take Effect`_.
     - host_regs, gen_sequencer
   * - EVENT_DATA write to an entry that the sequencer reads
     - The event table returns the old entry in the cycle it is written, and each whole entry is
       read at once, so the sequencer sees a whole old or a whole new entry. The record index is
       taken when the event is given a free buffer half and the length when its trigger comes.
       For a write in the 4 dp cycles before either moment the order is free. The host has no
       read path to the table, and EVENT_DATA reads 0.
     - gen_event_table, gen_sequencer
   * - Table stream to the record that a fetch reads
     - Pair writes wait for the whole fetch, not only for the page being read. A pair whose write
       has started when the fetch begins is finished first. The fetch returns every pair written
       before its first page read and none written after it, so every 72-bit word is wholly old
       or wholly new. For a pair that reaches mem around the start of the fetch the order is
       free, so the host must not write a record that an event of the running scan can fetch.
     - sdram_ctrl, mem_top
   * - Table stream and the coefficient double buffer
     - The host never writes a buffer half. A half receives a record only from a fetch, and a
       fetch writes only the half that the sequencer has given to it, which is never the half of
       the armed, arming or running event. A table write to the record of an active event
       therefore changes nothing until that record is fetched again. When enable falls during a
       fetch, both halves are freed but no new fetch is requested before that fetch has ended,
       so its late words never overwrite a new event.
     - gen_sequencer, mem_top
   * - Stream FIFO full during a fetch
     - The fetch goes on at full rate, and the words wait in the FIFO because pair writes wait
       for the fetch. A stream word that finds the FIFO full is refused with the rest of its
       access and sets bit 3. A host that reads bit 2 of the status byte as 1 before each access
       of up to 16 words never fills the FIFO.
     - host_regs, sdram_ctrl
   * - Table write and refresh
     - Refresh goes first. A page read or pair write starts only if it ends within 780 mem cycles
       of the last refresh, so two refreshes are never more than 7.80 us apart.
     - sdram_ctrl
   * - CONTROL table_loaded set while enable is set
     - The running scan stays untrusted, and its lines stay invalid, until enable rises again
       with table_loaded set.
     - host_regs
   * - CONTROL write of table_loaded = 1 while STATUS table_lost is set
     - The other CONTROL fields are written and table_loaded stays 0.
     - host_regs
   * - CONTROL write of table_loaded = 1 in the cycle of a loss report from mem
     - The loss wins. table_loaded stays 0 and table_lost is set.
     - host_regs
   * - Table lost during a table load
     - table_lost is set, so the table_loaded write that ends the load has no effect, and the
       scan that it enables gives only invalid lines. This holds whether or not the FIFO held
       words when the loss came.
     - host_regs, sdram_ctrl
   * - Table lost while a scan runs
     - table_loaded and table_valid fall and table_lost is set within 4 dp cycles of the report
       from mem, and every frame whose taps leave the generators after that is invalid.
     - host_regs, bf_top
   * - mem reset while catch-up refreshes are owed
     - The refresh age runs on from the last refresh that left none owed, so the lengths of
       back-to-back resets add up. Once the age passes 6,180 mem cycles (61.8 us) inside a
       reset, the SDRAM is restarted and the table is reported lost.
     - sdram_ctrl
   * - PLL_SYS lock loss during a mem reset or its catch-up refreshes
     - A loss that starts more than 7.86 us after the last refresh that left none owed is taken
       as lost whatever its length, because the time of the loss is not counted in mem. A mem
       reset or loss that starts after a loss judged short and before its 8th catch-up refresh
       is also taken as lost.
     - clock_reset, sdram_ctrl
   * - Stream to a record of 3,072 or above
     - The word and the rest of the access are refused and bit 3 is set. Nothing is written, so
       record 0 is not overwritten.
     - host_regs, mem_top
   * - Fetch of a record of 3,072 or above
     - The fetch completes with normal timing, every word decodes as uncorrectable, the line is
       invalid, and ECC_UNCORRECTABLE and LAST_BAD_EVENT are updated if the scan trusts the
       table.
     - mem_top, gen_sequencer
   * - mem reset during a table pair write
     - The pair is written again whole after the reset and before any fetch, so no fetch sees a
       pair with some columns new and some old.
     - mem_top, sdram_ctrl
   * - mem reset while a pair waits behind a fetch
     - The pair and a held even word are kept and written after the SDRAM restart. Words still
       in the FIFO are lost and set bit 3.
     - mem_top, host_regs
   * - mem reset while stream entries wait past the FIFO
     - Up to three entries that the FIFO has handed on (its output word and the two-entry
       register stage in front of mem) are still counted as held in dp until mem takes them.
       The reset flushes them with the FIFO and sets bit 3. Entries wait there whenever mem is
       not taking words, for example behind a fetch, a refresh or a pair write.
     - host_regs, host_top, bf_top
   * - Reset of dp, mem or RESET_N during a stream access
     - The FIFO is flushed, the rest of the access is refused and bit 3 is set. A word whose
       FIFO write falls in the reset cycle is lost and also sets bit 3. The host writes
       TABLE_ADDR again before the next stream.
     - host_regs, host_top
   * - Trigger during the first fetch after enable
     - The trigger uses up event 0. Its line underruns only if event 0 is not armed at the line
       start, LATENCY - 16 slots later. An underrun line runs its full length with every frame
       invalid and beam data 0, and UNDERRUNS and LAST_BAD_EVENT are updated if the scan trusts
       the table. The buffer of event 0 is released when its fetch completes. The next trigger
       uses event 1.
     - gen_sequencer
   * - Trigger inside a line
     - A trigger less than the previous accepted line's length plus 96 samples after that
       line's trigger is rejected, whatever CONTROL aperture_enable holds. The running line is
       not affected, unless the trigger moves the slot phase (see Trigger off the free-running
       phase). The trigger uses up its event number, REJECTS and LAST_BAD_EVENT are updated,
       and its buffer is released, when its fetch completes if it is still being fetched. An event used up before its fetch begins is
       never fetched. A trigger exactly at the length plus 96 samples is accepted.
     - gen_sequencer
   * - Trigger while earlier lines wait to start
     - Accepted if the spacing rule allows it. Up to 64 lines wait and start in trigger order,
       each LATENCY - 16 slots after its trigger. A trigger that comes while both buffer halves
       are held by the two events before it gets no half, its event is not fetched and its line
       underruns (Beamformer Module Specification, Event and line rules).
     - gen_sequencer
   * - Trigger off the free-running phase
     - The slot phase moves to the trigger and every such move sets trig_phase_error, except
       the first trigger after a dp reset. The generator rings stop for the skipped cycles, so
       an armed event, an arm in flight and a running line survive. The arm ends in the same
       dp cycle as without the move, and a line waiting at a legal trigger spacing starts
       armed, as the margin in the Beamformer Module Specification (Event and line rules)
       allows. A frame whose beams the hold cycles split is counted once in SATURATIONS. The
       link finishes the frame on link_d, holds link_d low and sends the first frame on the
       new grid in link slot t + 21 at the latest, at most 1,073.3 ns after the TRIG edge, so
       the line of that trigger needs LATENCY of at least 21. The frames of a line still
       running at the move whose link slots come before that frame are not sent and are not
       counted in LINK_STATUS. Every other frame of a running or waiting line keeps its link
       slot t + m + LATENCY after a move in either direction. If the move makes the element
       front end drop a sample, or renumbers the samples or clears the sample of the trigger
       slot (Beamformer Module Specification, Sample handover at a phase move), every frame of
       a line triggered before the move whose taps leave the generators after it carries the
       invalid flag with beam data 0. A frame of a line triggered at or after the move carries
       it too when one of its beams reads, for an element inside the aperture, a word that the
       Beamformer Module Specification (Element Front End and Delay Lines) lists as suspect.
       The suspect words include every word that the move left without the sample of its
       index, and can include good words of the other side and words between two moves less
       than 2,048 samples apart. Only a tap whose delay floor(d) from the trigger slot is at
       most k - 4 - AFE_PIPE samples can read a suspect word (k = 1 for DECISION_EDGE 1 to 3,
       0 for DECISION_EDGE 0), which happens in the first samples of a line whose delay law
       runs below the zero law. Every other frame of such a line is exact. The first trigger
       after a dp reset counts as a move here.
     - gen_slot_timer, gen_sequencer, link_serializer, adc_capture, drop_guard, read_guard
   * - CONTROL aperture_enable written around the start of an initial load
     - The load takes the value that the register holds in its first dp cycle. A write that
       takes effect in that cycle or later applies from the next event, so the order is free
       only for a write whose request edge falls in the 5 dp cycles before the load starts.
       A line never changes mode.
     - host_regs, gen_sequencer
   * - Uncorrectable turn-on word (block 3)
     - Counted in ECC_UNCORRECTABLE in both modes. With aperture_enable taken as 1 the whole
       line is invalid and LAST_BAD_EVENT holds its event. With it taken as 0 the line is valid
       and its frames are those of turn-on 0.
     - gen_sequencer
   * - Trigger with enable low
     - Ignored, and no event number is used. It can still move the slot phase, with the
       outcome of a trigger off the free-running phase.
     - gen_sequencer
   * - Trigger while the receivers train or shortly after
     - The line runs, and every frame whose taps leave the generators before the lanes have
       been aligned for LATENCY + 64 slots carries the invalid flag with beam data 0.
     - bf_top
   * - TRIG during a dp reset, from COMMAND or PLL_SYS
     - A TRIG that rises and falls inside the reset is ignored and uses up no event number. A
       TRIG that is still high at the first dp edge after the release is not taken either,
       because its REFCLK edge was not seen. A trigger is taken only after TRIG has been low at
       a dp edge after the release, and its next rising edge is the first trigger after the
       reset, which sets the slot phase without trig_phase_error.
     - gen_slot_timer, bf_top
   * - TRIG during a mem, link or adc reset
     - The trigger is taken as usual. Its line can underrun after a mem reset, loses the frames
       of the slots from a link reset request to the first frame after its grid search, and is
       invalid while the lanes are not trusted.
     - gen_sequencer, link_serializer, bf_top
   * - Retrain or adc reset command during a wake or training
     - The command is taken only once a training has ended, with the lanes aligned or failed.
       During a wake or a training, and before afe_cmd_valid has first been set, it is ignored
       and not kept, and the training in progress runs to its end.
     - adc_wake
   * - Bit clock return and a retrain or adc reset command in one dp cycle after a time-out
     - One wake starts, timed from the clock return.
     - adc_wake
   * - Host access and a PLL lock loss
     - A PLL_SYS loss resets dp and mem, and the access is answered as for those resets.
       A PLL_LINK loss does not affect the host port.
     - clock_reset, host_regs

Host Access During Resets
=========================

The answer of the host port during the reset of each domain, and in the first access after it,
is listed below. An access whose request reaches dp in the first cycle after the release is
served normally.

============= ====================================== =============================================
Reset         During the reset                       First access after the release
============= ====================================== =============================================
RESET_N       No access is taken. An access whose    Served if its CS_N falls 50 ns or more after
              CS_N falls during RESET_N is ignored   the later of the RESET_N rise and the
              whole, and host_io is not driven.      PLL_SYS lock (`First access after
                                                     RESET_N`_). Configuration has its reset
                                                     values, table_loaded is 0 and table_lost
                                                     is 1.
dp            Reads return 0, writes and stream      Served. Status bit 0 is 1. The FIFO end in
              words are dropped, status bit 0 is 0   dp is released with rst_dp, so the first
              and bit 3 is set. The FIFO is flushed  word of a stream access reaching dp in the
              and the stream access ends.            first cycle after the release is taken.
mem           Registers work. Stream words are       Stream words are taken from about 3 dp
              dropped, status bits 1 and 2 are 0.    cycles after the release and are written
              The FIFO is flushed and the stream     once the SDRAM has restarted. The host
              access ends.                           waits for status bit 1 before it streams.
link          Not affected.                          Not affected.
adc           Not affected. STATUS aligned is low.   Not affected.
============= ====================================== =============================================
