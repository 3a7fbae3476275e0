.. ============================================================================
.. floorplan.rst : quadrant plan and placement intent
.. ============================================================================

=======================
mweru-bf Floorplan Plan
=======================

.. sectnum::
   :suffix: .

Quadrants
=========

The die is split into four quadrant regions, one per 4x4 subgroup. Each quadrant holds the 32
delay-line EBR, the four front-end units, the four generator groups and the four interpolator
units of its subgroup, and its subgroup sum. The quadrant of a subgroup is the one next to the
bank that receives most of its AFE lanes, as listed below. Coordinates are nextpnr X (column)
and Y (row), with the split at X = 63 and Y = 48.

=========== ======== =============================== ============== ============= =======
Region      Subgroup AFE lanes and bank              EBR sites      MULT18 sites  MULT18
                                                     (rows Y)       (rows Y)      needed
=========== ======== =============================== ============== ============= =======
upper-left  q0       AFE0, bank 7                    54 (22, 46)    54 (10, 34)   20
upper-right q1       AFE2, banks 2 and 3, and two    50 (22, 46)    50 (10, 34)   20
                     lanes from bank 6
lower-left  q2       AFE1, bank 6                    54 (70, 82)    27 (58)       20
lower-right q3       AFE3, bank 3                    50 (70, 82)    25 (58)       20
=========== ======== =============================== ============== ============= =======

The site counts were read from the nextpnr chip database. The lower half has a single
multiplier row, so the lower quadrants are the tight ones, and the lower-right quadrant has 25
sites for its 20 multipliers.

Placement Intent
================

The lower-right interpolators are placed first, on multiplier row Y = 58, then those of the
lower-left quadrant, because every multiplier of the lower half lies on that one row. Their
delay lines take EBR rows Y = 70 and 82 directly below, and the front-end units sit between the
two.

The left receiver feeds the left quadrants and the right receiver the right quadrants. The two
left lanes of AFE2 (ADC_D 16 and 17, in the middle of bank 6) cross the die to the upper-right
quadrant, which the held frame data of the adc to dp crossing allows.

The coefficient sequencer, its 10 EBR and the root of the broadcast tree sit at the centre of
the die, so that the two tree levels reach the 16 generator groups with equal distance. The
tile adder sits at the centre as well, fed by the four subgroup sums.

The framer, the dp to link ring and the serializer sit at the top of the right side next to
bank 2 and PLL_LINK. The SDRAM controller sits next to bank 1 at the top right, and the host
port, TRIG capture and AFE control SPI next to bank 0 at the top left.

The upper-right quadrant also holds the 3 EBR of the link ring, which leaves it 15 spare EBR
sites. The 2 EBR of the host table FIFO sit near bank 0 with the host port.

Regions as Used
===============

The plan above is applied by flow/regions.py, which nextpnr runs before placement. It creates
the rectangular regions below and constrains every flip-flop, carry chain, distributed RAM,
block RAM and multiplier of a unit to its region. A plain LUT goes into the region of the
flip-flop it drives, and is otherwise placed freely, because a LUT takes its name from one of
its nets, which can belong to another unit. The regions of the sides, the link, mem and the host overlap the quadrants,
so that their logic shares the quadrant area next to its pins. Coordinates are inclusive nextpnr
tile coordinates.

========= ================ ==========================================================
Region    X, Y             Cells
========= ================ ==========================================================
q0        1-62, 1-47       generator groups, datapath units and tree stage of quadrant 0
q1        63-125, 1-47     the same for quadrant 1
q2        1-62, 48-94      the same for quadrant 2
q3        63-125, 48-94    the same for quadrant 3
centre    44-82, 30-64     coefficient sequencer and broadcast root, tile adder
link      86-125, 1-36     link framer, ring and serializer
mem       74-125, 1-24     SDRAM controller and fetch
host      1-40, 1-30       host SPI, table FIFO and trigger logic
left      1-28, 1-94       left ADC receiver and its capture logic in dp
right     98-125, 1-94     right ADC receiver and its capture logic in dp
========= ================ ==========================================================

The rules that were not in the plan are listed below.

* The host register file is left free. Its 64 gains feed every datapath unit, and held in the
  host region it crowded the region edge nearest the quadrants, where router2 kept its last
  overused wires.
* The packer renames some carry cells, and synthesis can merge equal counters of two units into
  one chain. A cell that no rule names takes the region most of its nets name, and every carry
  chain, with the flip-flops that its sums drive, takes the region of most of its members.
* The broadcast copies of the generator bus, the tag pipelines of the datapath units and the
  per-side divider controls of the ADC are kept through synthesis, so each quadrant, group and
  side has its own copy.

The regions are applied with the HeAP placer. The static placer of nextpnr bounds cells only by
the die in its global placement and applies regions in legalisation, and in its four-seed run
306 constrained cells ended outside their regions. The region check of each routed seed
(regions.txt beside its summary) counts the cells outside their regions and the LUT sites used
in each region, and the fill and overflow of the release run are given below.

The release run (seed 1 of commit 559c540) used the LUT sites of each region as listed below.
The counts include every cell placed inside the rectangle, so the overlapping regions share
their cells.

========= ================ ===========
Region    LUT sites used   Fill
========= ================ ===========
q0        13,039 of 21,328 61.1%
q1        15,172 of 21,672 70.0%
q2        10,859 of 21,824 49.8%
q3        11,417 of 22,176 51.5%
centre    7,495 of 9,984   75.1%
link      6,287 of 10,560  59.5%
mem       6,229 of 9,152   68.1%
host      6,647 of 8,960   74.2%
left      12,586 of 19,488 64.6%
right     9,027 of 19,488  46.3%
========= ================ ===========

The upper quadrants are the fuller ones, because the link, mem and host logic and most ADC logic
lie in the upper half. 172 constrained cells ended outside their regions, 144 of them from the
centre region, which the four quadrant regions overlap. The centre overflowed, and the next
floorplan should take the centre out of the quadrant regions or make it larger.
