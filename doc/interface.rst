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
sd_cs_n          out   LVCMOS33  sd_clk      SDRAM command, with ras, cas and we     high (NOP)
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
host_io[3:0]     inout LVCMOS33  host_sck    quad-SPI data                           released
afe_sclk         out   LVCMOS33  dp          AFE control clock, 20 MHz, idle low     low
afe_sdata        out   LVCMOS33  afe_sclk    AFE control data                        low
afe_cs_n[3:0]    out   LVCMOS33  afe_sclk    AFE selects, all four low together      high
status_aligned   out   LVCMOS33  dp          all 32 lanes aligned                    low
status_irq       out   LVCMOS33  dp          any sticky STATUS bit set               low
================ ===== ========= =========== ======================================= =============

While PLL_LINK is unlocked, link_d and link_clk do not toggle. Otherwise the link sends idle
frames whenever no line frame is due, including during a dp or link reset and for 128 slots
after a dp reset. The status_irq output is registered on dp and is high while any sticky STATUS
bit is set. It has no mask, and it falls in the dp cycle after the last sticky bit is cleared.
host_io is driven only from the last dummy edge of a read to the rise of CS_N.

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
gen_top            adc_top, link_top  phase, slot                      phase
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
carries bit 0 of the opcode. The accesses are:

======== ================ ===========================================================================
Opcode   Access           Phases (SCK cycles)
======== ================ ===========================================================================
0x02     write register   opcode (2), address 16 bits (4), data 32 bits (8)
0x0B     read register    opcode (2), address 16 bits (4), dummy (8), data 32 bits out (8)
0x05     read status      opcode (2), dummy (8), status byte out (2)
0x32     table stream     opcode (2), then 64-bit payload words (16 each) to consecutive 72-bit
                          word addresses from TABLE_ADDR
======== ================ ===========================================================================

A write is taken when its 14th SCK rising edge has arrived, and CS_N may rise after it. A
register read is requested at the 6th rising edge. Its data are loaded at the 14th, the last
dummy edge, and the first nibble is driven just after it, so the host takes the data at rising
edges 15 to 22. A status read is requested at the 2nd edge and loaded at the 10th, and the host
takes the byte at edges 11 and 12. A stream word is taken at each 16th rising edge of its word,
and a partial word at the end of an access is discarded. Other opcodes are ignored until CS_N
rises. The budget of the read data is given in the Beamformer Module Specification.

An access is taken only if RESET_N was released when its CS_N fell. An access whose CS_N falls
while RESET_N holds the port is ignored whole, even after RESET_N rises within it, and host_io
is not driven.

Port status byte
----------------

The status byte of opcode 0x05 is:

===== ==================================================================================
Bit   Meaning
===== ==================================================================================
0     dp ready, the register file is out of reset
1     mem ready, the SDRAM is initialized and mem is out of reset
2     the stream FIFO can take 16 payload words and their address entry
3     a write or stream word was dropped since the last status read, cleared by this read
7:4   0
===== ==================================================================================

While the logic behind the port is in reset, register reads return 0, writes and stream words
are dropped and bit 3 is set. The status read itself is always answered. Bit 3 is also set when
a reset flushes the stream FIFO while it holds words. A drop that happens in the cycle the flag
is read and cleared sets it again.

Table stream
------------

A stream access writes payload words to consecutive word addresses from TABLE_ADDR, which is a
72-bit word address (record 1024 + word). A write to TABLE_ADDR forces bit 0 to 0, so a stream
always starts on an even word, and a new stream must be started by writing TABLE_ADDR.
TABLE_ADDR then advances by one per accepted word, so it reads odd after an odd number of words.

Words are committed to SDRAM in pairs of an even and the following odd word, each pair with its
check bits. An even word is held in mem until its odd partner arrives. An access that starts
without a TABLE_ADDR write continues at TABLE_ADDR, so its first word completes the held pair.
A TABLE_ADDR write discards a held even word, which is then never committed. The host must read
bit 2 of the status byte as 1 before each access of up to 16 words.

A word is refused, and bit 3 is set, if the FIFO is full, if the logic behind the port is in
reset, or if its record (TABLE_ADDR[21:10]) is 3,072 or above, where the SDRAM has no room.
Every later word of the same access is refused too, and TABLE_ADDR stays at the first refused
word. A reset of dp, mem or RESET_N flushes the FIFO and ends the stream access in progress in
the same way. The words already in the FIFO are lost, so after bit 3 is seen the host writes
TABLE_ADDR again and repeats the stream from an even word at or before the first word it cannot
account for.

Registers
=========

Register map
------------

Registers are 32 bits, and bits not listed read 0 and are ignored on write. Configuration
registers are reset by RESET_N alone. ECC_CORRECTED, ECC_UNCORRECTABLE, UNDERRUNS, REJECTS and
SATURATIONS saturate at 0xFFFF and are reset with dp. WAKES and the stale slot count of
LINK_STATUS wrap. The register map is:

============= ================= ========== =================================================== =========
Address       Name              Access     Fields                                              Reset
============= ================= ========== =================================================== =========
0x0000        ID                RO         0x4D574246                                          -
0x0001        VERSION           RO         0x00010000                                          -
0x0002        CONTROL           RW         [0] enable, [1] afe_cmd_valid, [2] link_test,       0
                                           [5:4] adc_test
0x0003        STATUS            RO, W1C    sticky [10:0] and live [21:16], see below           0
0x0004        COMMAND           WO         [0] reset dp, [1] reset mem, [2] reset link,        -
                                           [3] reset adc, [4] retrain, self-clearing
0x0005        LATENCY           RW         [11:0] latency L in samples                         0
0x0006        SHIFT             RW         [2:0] tile sum shift                                0
0x0007        DECISION_EDGE     RW         [1:0] decision edge e                               0
0x0008        AFE_PIPE          RW         [5:0] AFE conversion latency in samples             8
0x0009        EVENT_COUNT       RW         [10:0] events in the scan, 0 acts as 1 and values   1024
                                           above 1024 as 1024
0x000A        WAKE_TIMEOUT      RW         [15:0] training time-out in us                      1000
0x000B        AFE_CMD_COUNT     RW         [4:0] command words replayed, 0 to 16               0
0x000C        AFE_PATTERN_ON    RW         [23:0] command word that starts the pattern         0
0x000D        AFE_PATTERN_OFF   RW         [23:0] command word that ends it                    0
0x0010-0x001A SEG_START1..11    RW         [10:0] first sample of segment k                    0
0x0020        EVENT_ADDR        RW         [9:0], advances after each EVENT_DATA write         0
0x0021        EVENT_DATA        WO         [22:0] event entry written at EVENT_ADDR            -
0x0023        TABLE_ADDR        RW         [21:0] 72-bit word address, bit 0 written as 0,     0
                                           advances per accepted stream word
0x0030        ECC_CORRECTED     RO         [15:0] corrected words                              0
0x0031        ECC_UNCORRECTABLE RO         [15:0] uncorrectable words                          0
0x0032        UNDERRUNS         RO         [15:0] underrun lines                               0
0x0033        REJECTS           RO         [15:0] rejected triggers                            0
0x0034        LAST_BAD_EVENT    RO         [9:0] event of the last underrun, reject or         0
                                           uncorrectable word
0x0035        EVENT_NUMBER      RO         [9:0] event of the next trigger                     0
0x0036        SATURATIONS       RO         [15:0] valid frames with at least one clipped beam  0
0x0037        WAKE_TIME         RO         [15:0] us from first clock return to aligned        0
0x0038        WAKES             RO         [15:0] training runs started                        0
0x0039        FAILED_LANES      RO         [31:0] lanes that failed the last training          0
0x003A        CAPTURE_PHASE     RO         [1:0] left, [3:2] right, arrival tick               0
0x003B        LINK_STATUS       RO         [0] grid valid, [3:1] grid phase, [4] grid alarm,   0
                                           [31:16] stale slots, see below
0x0040-0x007F GAIN[e]           RW         [11:0] gain of element e, Q2.10                     1024
0x0080-0x008F AFE_CMD[i]        RW         [23:0] AFE command word i                           0
============= ================= ========== =================================================== =========

The reset value of SEG_START is not a legal segment plan, so the host must write SEG_START1 to
11 (0x0010 to 0x001A) before enable. WAKE_TIME and WAKES are kept across dp resets and cleared by
RESET_N.

Status register
---------------

The sticky bits of STATUS are set by their event and cleared by writing 1. A bit that is set in
the same cycle as its clear stays set. The live bits follow their source.

===== ================= ====== =====================================================================
Bit   Name              Kind   Set by
===== ================= ====== =====================================================================
0     pll_sys_lost      sticky PLL_SYS lock low, once it has held lock 8 dp cycles after RESET_N
1     pll_link_lost     sticky PLL_LINK lock low, on the same rule
2     trig_phase_error  sticky a trigger off the free-running phase 0
3     underrun          sticky a line that found its event not armed at its start
4     reject            sticky a rejected trigger
5     ecc_corrected     sticky a corrected coefficient word
6     ecc_uncorrectable sticky an uncorrectable coefficient word
7     saturation        sticky a step of SATURATIONS
8     align_failed      sticky a training that ended in time-out
9     alarm_left        sticky a left frame on an alarm tick, or a window with no frame or two
10    alarm_right       sticky the same on the right
16    aligned           live   all 32 lanes aligned
17    training          live   training in progress
18    clock_left        live   left bit clock running
19    clock_right       live   right bit clock running
20    line_active       live   a line is being formed
21    armed             live   the next event is armed
===== ================= ====== =====================================================================

A lock loss sets its flag asynchronously, so a drop shorter than a dp cycle is recorded. The
counter bits (3 to 7) are set when their counter steps up, not when a dp reset clears it.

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
31:16    stale slots  slots sent idle because the ring entry did not carry their slot
                      number, since the last link reset, wrapping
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

A write takes effect in dp within 5 dp cycles after its 14th SCK rising edge. The registers that
control a line are applied as listed below. Writes to registers not listed take effect at once.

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
       LATENCY is changed only with enable low.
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
   * - AFE_CMD, AFE_PATTERN_ON, AFE_PATTERN_OFF
     - Used at the next wake.
   * - TABLE_ADDR
     - Sets the address of the next stream access and discards an even word held in mem.
   * - COMMAND
     - Acts at once. A reset command is stretched to 16 dp cycles.

Requests That Meet
==================

The outcome wherever two requests meet on one address or resource is listed below. Where the
order is free, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Table write to the record of the event being fetched
     - The write waits for the end of the fetch. A pair whose write is already in progress when
       the fetch is requested is finished first. The fetch therefore returns the record as it
       was before any pair not yet written, and every 72-bit word is wholly old or wholly new.
       Pairs written after the fetch are seen by the next fetch of that record. The host must
       not write a record that an event of the running scan can fetch, because which pairs a
       fetch sees then depends on the timing of the host.
   * - Table write and refresh
     - Refresh goes first. A due refresh waits at most one page read.
   * - mem reset during a table pair write
     - The pair is written again whole after the reset and before any fetch, so no fetch sees a
       pair with some columns new and some old.
   * - mem reset while a pair waits behind a fetch
     - The pair is kept and written after the SDRAM restart. Words still in the FIFO are lost
       and bit 3 of the status byte is set.
   * - Reset of dp, mem or RESET_N during a stream access
     - The FIFO is flushed, the rest of the access is refused and bit 3 is set. The host writes
       TABLE_ADDR again before the next stream.
   * - Stream to a record of 3,072 or above
     - The word and the rest of the access are refused and bit 3 is set. Nothing is written, so
       record 0 is not overwritten.
   * - Fetch of a record of 3,072 or above
     - The fetch completes with normal timing, every word decodes as uncorrectable, the line is
       invalid, and ECC_UNCORRECTABLE and LAST_BAD_EVENT are updated.
   * - EVENT_DATA write to the event being fetched or armed
     - The fetch keeps the record index read when its buffer half was given. The new entry is
       used at the next pass of the event number.
   * - Trigger during the first fetch after enable
     - The trigger uses up event 0. Its line underruns only if event 0 is not armed at the line
       start, LATENCY - 16 slots later. An underrun line runs its full length with every frame
       invalid and beam data 0, and UNDERRUNS and LAST_BAD_EVENT are updated. The buffer of event
       0 is released when its fetch completes. The next trigger uses event 1.
   * - Trigger inside a line
     - A trigger less than the previous accepted line's length plus 80 samples after that
       line's trigger is rejected. The running line is not affected. The trigger uses up its
       event number, REJECTS and LAST_BAD_EVENT are updated, and its buffer is released, when its
       fetch completes if it is still being fetched. An event used up before its fetch begins is
       never fetched. A trigger exactly at the length plus 80 samples is accepted.
   * - Trigger while earlier lines wait to start
     - Accepted if the spacing rule allows it. Up to 64 lines wait and start in trigger order,
       each LATENCY - 16 slots after its trigger.
   * - Trigger off the free-running phase
     - The slot phase moves to the trigger and trig_phase_error is set, except for the first
       trigger after a dp reset. The generator rings stop for the skipped cycles, so an armed
       event and a running line survive, and an arm in flight is restarted. The link loads its
       grid again within 39 slots, so the line of that trigger needs LATENCY of at least 40.
   * - Trigger with enable low
     - Ignored, and no event number is used. It can still move the slot phase.
   * - Trigger while the receivers train or shortly after
     - The line runs, and every frame whose taps leave the generators before the lanes have
       been aligned for LATENCY + 64 slots carries the invalid flag with beam data 0.
   * - Register write while a line runs
     - As listed in `When Writes Take Effect`_.
   * - STATUS write 1 in the cycle a sticky bit is set
     - The bit stays set.
   * - Counter read while it steps
     - The 32-bit value is taken in one dp cycle, so it is the old or the new count.
   * - Two host accesses
     - Accesses are handled in the order their CS_N windows end. A write is complete in dp
       before a read issued in the next access is answered, so the read returns the new value.
   * - Host access and a PLL lock loss
     - A PLL_SYS loss resets dp and mem, and the access is answered as for those resets.
       A PLL_LINK loss does not affect the host port.

Host Access During Resets
=========================

The answer of the host port during the reset of each domain, and in the first access after it,
is listed below. An access whose request reaches dp in the first cycle after the release is
served normally.

============= ====================================== =============================================
Reset         During the reset                       First access after the release
============= ====================================== =============================================
RESET_N       No access is taken. An access whose    Served if its CS_N falls after the release.
              CS_N falls during RESET_N is ignored   Configuration has its reset values.
              whole, and host_io is not driven.
dp            Reads return 0, writes and stream      Served. Status bit 0 is 1. The FIFO end in
              words are dropped, status bit 0 is 0   dp is released with rst_dp, so a stream word
              and bit 3 is set. The FIFO is flushed  reaching dp in the first cycle after the
              and the stream access ends.            release is taken.
mem           Registers work. Stream words are       Stream words are taken once status bit 1
              dropped, status bit 1 is 0. The FIFO   is 1, which follows the SDRAM restart.
              is flushed and the stream access ends.
link          Not affected.                          Not affected.
adc           Not affected. STATUS aligned is low.   Not affected.
============= ====================================== =============================================
