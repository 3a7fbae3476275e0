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
the regions below and constrains every flip-flop, carry chain, distributed RAM, block RAM and
multiplier of a unit to its region. A plain LUT goes into the region of the flip-flop it drives,
and is otherwise placed freely, because a LUT takes its name from one of its nets, which can
belong to another unit. Coordinates are inclusive nextpnr tile coordinates, and the counts are
those of the chip database.

The regions are rectangles that do not overlap. nextpnr spreads the cells of a region over the
bounding box of the region's bels, so a region with a hole cut out for another region sends cells
into the hole, and regions that overlap fill each other's area. The quadrants therefore split at
Y = 58 instead of 48, and the centre is a column between the upper quadrants that reaches down to
the lower split. The lower quadrants keep the only lower multiplier row (Y 58). The left region
is two columns wider than the right, because it holds 19 lanes against 15, and the rows of its
training engine were over 90% full of LUTs when it was ten columns wide.

========= ============== =========== ===== ====== ==========================================================
Region    X, Y           LUT sites   EBR   MULT18 Cells
========= ============== =========== ===== ====== ==========================================================
q0        14-53, 2-57    16,640      36    36     generator groups, datapath units and tree stage of quadrant 0
q1        73-114, 2-57   17,472      38    38     the same for quadrant 1
q2        14-62, 58-93   12,936      44    22     the same for quadrant 2
q3        63-114, 58-93  13,728      44    22     the same for quadrant 3
centre    54-72, 22-57   5,016       14    7      coefficient sequencer and tile adder
left      2-13, 2-93     8,160       20    15     left ADC receiver, its capture and sample logic in dp
right     115-124, 2-93  6,800       12    9      right ADC receiver, its capture and sample logic in dp
========= ============== =========== ===== ====== ==========================================================

The rules that were not in the plan are listed below.

* The link core, the SDRAM controller and the host port are placed freely. Their I/O cells are
  fixed at their pins, which draws their logic to the top edge: the host port and the TRIG
  capture to the pins at X 49 to 65, the SDRAM controller to X 69 to 121, the link core to the top
  of the right edge.
* The host register file is left free. Its 64 gains feed every datapath unit.
* The root registers of the coefficient broadcast are free, so that they can sit between the
  sequencer and the groups they feed.
* The packer renames some carry cells, and synthesis can merge equal counters of two units into
  one chain. A cell that no rule names takes the region most of its nets name, and every carry
  chain, with the flip-flops that its sums drive, takes the region of most of its members.
* The broadcast copies of the generator bus, the tag pipelines of the datapath units, the
  per-side divider controls of the ADC, the unit copies of the dp reset and the per-side copies of
  the slot phase, sample index and test pattern choice are kept through synthesis, so each
  quadrant, group, unit and side has its own copy.

The regions are applied with the static placer. HeAP on the same rectangles gave 36% more wire
and router2 did not converge on any of four seeds, and with regions cut out of the quadrants HeAP
did not finish its first legalisation.

Neither placer holds every cell to its region by itself. Legalisation places each cell inside its
region, but the annealing refinement that ends both placers moves a cell by trading places with
the cell that holds the target bel. The target is chosen inside the moving cell's region, while
the displaced cell lands on the vacated bel without a test of its own region. A constrained cell
next to a free cell across a region edge can therefore be pushed a tile or two out. flow/regions.py runs a second time before
routing and moves every such cell to the bel of its region that adds the least wire and leaves
both tiles legal. A block RAM or multiplier may instead trade places with a free cell of its type
inside the region. Slice cells only take free bels, because a flip-flop can be bound to the slice
of the LUT that drives it. The region check of each routed seed (regions.txt beside its summary)
then counts the cells outside their regions and the LUT sites used in each region, and fails on
any cell outside.

The committed seed of the netlist of commit d4a4a02 used the LUT sites of each region as listed
below, with the left region and the left quadrants of that time (X 2 to 11 and from X 12). The
left and right regions are sparse overall because the side's lanes must sit along the whole edge
next to their pins.

========= ================ ===========
Region    LUT sites used   Fill
========= ================ ===========
q0        10,309 of 17,472 59.0%
q1        11,691 of 17,472 66.9%
q2        9,233 of 13,464  68.6%
q3        9,340 of 13,728  68.0%
centre    3,757 of 5,016   74.9%
left      3,210 of 6,800   47.2%
right     2,630 of 6,800   38.7%
========= ================ ===========

The counts include the free cells placed inside each rectangle. Placement left 8 constrained
cells of that seed outside their regions, each within two tiles of its region's edge. The repair
before routing moved all 8 back, and the region check of the routed seed found every constrained
cell in its region. Seeds 2 to 4 had 17, 6 and 3 such cells and ended with none.
