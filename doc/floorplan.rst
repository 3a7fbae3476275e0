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
sites. The 2 EBR of the host table FIFO sit near bank 0 with the host port. The region constraints are open until the first
full placement shows where the quadrants overflow.
