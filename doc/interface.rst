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
frames whenever no line frame is due, including during a dp or link reset. The status_irq output
is not yet driven by the RTL (open).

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
high nibble first. The module samples on the rising SCK edge and drives on the falling edge.
CS_N high ends an access and clears the shift logic asynchronously, and the first rising SCK
edge after CS_N falls carries bit 0 of the opcode. The accesses are:

======== ================ ===========================================================================
Opcode   Access           Phases (SCK cycles)
======== ================ ===========================================================================
0x02     write register   opcode (2), address 16 bits (4), data 32 bits (8)
0x0B     read register    opcode (2), address 16 bits (4), dummy (8), data 32 bits out (8)
0x05     read status      opcode (2), dummy (8), status byte out (2)
0x32     table stream     opcode (2), then 64-bit payload words (16 each) to consecutive 72-bit
                          word addresses from TABLE_ADDR
======== ================ ===========================================================================

A write is taken when its 14th SCK rising edge has arrived, and CS_N may rise after it. A read
is requested at the 6th rising edge and its data are loaded on the falling edge after the 14th.
A stream word is taken at each 16th rising edge of its word, and a partial word at the end of an
access is discarded. Other opcodes are ignored until CS_N rises.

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
are dropped and bit 3 is set. The status read itself is always answered.

Table stream
------------

A stream access writes payload words to consecutive word addresses from TABLE_ADDR, which is a
72-bit word address (record 1024 + word) and always even. TABLE_ADDR advances by one per word.
Words are committed to SDRAM in pairs, each pair with its check bits, and a lone even word at the
end of a stream is not committed. The host must read bit 2 of the status byte as 1 before each
access of up to 16 words. A word that finds the FIFO full is dropped with the rest of its access,
and bit 3 is set.

Registers
=========

Register map
------------

Registers are 32 bits, and bits not listed read 0 and are ignored on write. Configuration
registers are reset by RESET_N alone. Counters saturate at 0xFFFF and are reset with dp. The
register map is:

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
0x0023        TABLE_ADDR        RW         [21:0] 72-bit word address, bit 0 reads 0           0
0x0030        ECC_CORRECTED     RO         [15:0] corrected words                              0
0x0031        ECC_UNCORRECTABLE RO         [15:0] uncorrectable words                          0
0x0032        UNDERRUNS         RO         [15:0] underrun lines                               0
0x0033        REJECTS           RO         [15:0] rejected triggers                            0
0x0034        LAST_BAD_EVENT    RO         [9:0] event of the last underrun, reject or         0
                                           uncorrectable word
0x0035        EVENT_NUMBER      RO         [9:0] event of the next trigger                     0
0x0036        SATURATIONS       RO         [15:0] frames with a clipped beam in a valid line   0
0x0037        WAKE_TIME         RO         [15:0] us from first clock return to aligned        0
0x0038        WAKES             RO         [15:0] training runs started                        0
0x0039        FAILED_LANES      RO         [31:0] lanes that failed the last training          0
0x003A        CAPTURE_PHASE     RO         [1:0] left, [3:2] right, arrival tick               0
0x003B        LINK_STATUS       RO         [0] grid valid, [31:16] stale slots                 0
0x0040-0x007F GAIN[e]           RW         [11:0] gain of element e, Q2.10                     1024
0x0080-0x008F AFE_CMD[i]        RW         [23:0] AFE command word i                           0
============= ================= ========== =================================================== =========

The reset value of SEG_START is not a legal segment plan, so the host must write SEG_START1 to
11 before enable. WAKE_TIME and WAKES are kept across dp resets and cleared by RESET_N.

Status register
---------------

The sticky bits of STATUS are set by their event and cleared by writing 1. A bit that is set in
the same cycle as its clear stays set. The live bits follow their source.

===== ================= ====== =====================================================================
Bit   Name              Kind   Set by
===== ================= ====== =====================================================================
0     pll_sys_lost      sticky PLL_SYS lock low
1     pll_link_lost     sticky PLL_LINK lock low
2     trig_phase_error  sticky a trigger off the free-running phase 0
3     underrun          sticky a line that found its event not armed
4     reject            sticky a rejected trigger
5     ecc_corrected     sticky a corrected coefficient word
6     ecc_uncorrectable sticky an uncorrectable coefficient word
7     saturation        sticky a clipped beam in a valid line
8     align_failed      sticky a training that ended in time-out
9     alarm_left        sticky a left frame on an alarm tick
10    alarm_right       sticky a right frame on an alarm tick
16    aligned           live   all 32 lanes aligned
17    training          live   training in progress
18    clock_left        live   left bit clock running
19    clock_right       live   right bit clock running
20    line_active       live   a line is being formed
21    armed             live   the next event is armed
===== ================= ====== =====================================================================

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
     - Rising edge requests the fetch of events 0 and 1. Falling edge lets the running line
       finish, and later triggers are ignored.
   * - LATENCY
     - Sampled at each accepted trigger, so it applies from the next line.
   * - SHIFT, GAIN
     - Applied to the next slot, so a line can carry frames with old and new values.
   * - SEG_START
     - Read at each boundary, so it applies to boundaries not yet reached. Every value written
       must keep SEG_START increasing with at least 32 samples per segment, or the delays of the
       running line are not defined.
   * - EVENT_COUNT
     - Applied at the next step of the event number.
   * - EVENT_DATA
     - The record index is read when the event's fetch starts and the length when its trigger is
       accepted. A write between the two gives the old record with the new length.
   * - DECISION_EDGE, AFE_PIPE
     - Applied to the next frame, so the sample index of a running line can jump. They are
       changed only with enable low.
   * - AFE_CMD, AFE_PATTERN_ON, AFE_PATTERN_OFF
     - Used at the next wake.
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
   * - Table stream to the record of the event being fetched
     - Each 72-bit word that the fetch delivers is either the old or the new value, because a
       word pair is written in one SDRAM transaction and no pair write may fall between the page
       reads of one fetch. Which words are old and which are new is free. The host must not
       write a record that an event of the running scan can fetch, or the line may use a mix of
       two records without any flag.
   * - EVENT_DATA write to the event being fetched or armed
     - The fetch keeps the record index read at its start. The new entry is used at the next
       pass of the event number.
   * - Trigger during the first fetch after enable
     - The trigger uses up event 0 and its line underruns: it runs its full length with every
       frame invalid and beam data 0, and UNDERRUNS and LAST_BAD_EVENT are updated. The buffer of
       event 0 is released when its fetch completes. The next trigger uses event 1.
   * - Trigger inside a line
     - A trigger less than the previous accepted line's length plus 80 samples after that
       line's trigger is rejected. The running line is not affected. The trigger uses up its
       event number, REJECTS and LAST_BAD_EVENT are updated, and its buffer is released when
       ready. A trigger exactly at the length plus 80 samples is accepted.
   * - Trigger before the previous line has started
     - Rejected as above. This happens only when LATENCY - 18 is not below the shortest
       line's length plus 80 samples.
   * - Trigger off the free-running phase
     - The slot phase moves to the trigger, trig_phase_error is set, and the link measures its
       slot grid again. The line is formed on the new phase.
   * - Register write while a line runs
     - As listed in `When Writes Take Effect`_.
   * - Trigger while the receivers train
     - The line must be sent with the invalid flag on every frame formed while STATUS aligned
       is low, because the delay lines then hold stale or pattern data. Open in the RTL.
   * - STATUS write 1 in the cycle a sticky bit is set
     - The bit stays set.
   * - Counter read while it steps
     - The 32-bit value is taken in one dp cycle, so it is the old or the new count.
   * - Two host accesses
     - Accesses are handled in the order their CS_N windows end. A write is complete in dp
       before a read issued after it is answered.

Host Access During Resets
=========================

The answer of the host port during the reset of each domain, and in the first access after it,
is listed below. An access whose request reaches dp in the first cycle after the release is
served normally.

============= ====================================== =============================================
Reset         During the reset                       First access after the release
============= ====================================== =============================================
RESET_N       No access is taken. SCK logic and      Served. Configuration has its reset values.
              requests are held in reset.
dp            Reads return 0, writes and stream      Served. Status bit 0 is 1.
              words are dropped, status bit 0 is 0
              and bit 3 is set.
mem           Registers work. Stream words are       Stream words are taken once status bit 1
              dropped, status bit 1 is 0.            is 1, which follows the SDRAM restart.
link          Not affected.                          Not affected.
adc           Not affected. STATUS aligned is low.   Not affected.
============= ====================================== =============================================
