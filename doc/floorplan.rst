.. ============================================================================
.. floorplan.rst
.. Placement regions and the placement of the image
.. ============================================================================

Floorplan
=========

1. Design
---------

The floorplan follows the pin plan. Channel A's links sit in banks 6 and 7 on the left
edge and channel B's in banks 2 and 3 on the right, so each channel's engine is placed
in its own half of the device, next to its links. The host bridge, the register bus,
the fail log and the SDRAM controller are placed along the top edge between the two
engines, below banks 0 and 1, because the register bus and the log reach both engines
and their pins lie on that edge. Each link unit is held in a region beside the bank of
its pins, the receive side with its link control beside bank 7 or 2 and the transmit
side beside bank 6 or 3. Clocking, the slot timer and the transmit slot counter are
left free.

scripts/floorplan.py applies the regions as a nextpnr pre-place hook. It matches cells
by the prefix of their hierarchical name, creates one rectangular region for each
group and constrains every logic, flop, distributed RAM and block RAM cell of the group
to it. I/O cells, clock buffers and PLLs keep the places that the pin file and the
clock structure give them. Coordinates are tiles, X 0 to 126 from the left edge and Y 0
to 95 from the top edge.

`make pnr` applies the four link regions alone. The engine and host regions are kept in
the hook and added with PNR_FLOORPLAN=1, but in their trial they lowered clk_eng by 9 to
15 MHz (section 4), so the engines and the host are placed without regions. The placer
puts them where the floorplan intends all the same (section 5).

2. Fixed Sites
--------------

The pins, PLLs and clock buffers are fixed by the pin file and the clock structure. Their
tiles in run 20 seed 4 are given in the following table.

================================= =================== ======================================
Item                              Tiles               Site
================================= =================== ======================================
Channel A receive pins            X 0, Y 20 to 44     bank 7, rx_a_clk at Y 44 (PCLKT7_0)
Channel A transmit pins           X 0, Y 56 to 92     bank 6
Channel B receive pins            X 126, Y 20 to 44   bank 2, rx_b_clk at Y 44 (PCLKT2_0)
Channel B transmit pins           X 126, Y 56 to 92   bank 3
USB FIFO bridge pins              X 4 to 20, Y 0      bank 0
SDRAM pins                        X 69 to 121, Y 0    bank 1
Triggers, LEDs, reset button      X 107 to 116, Y 95  bank 4
Bridge PLL (usb_pll)              X 1, Y 4            EHXPLL_UL
Engine PLL (engine_pll)           X 125, Y 4          EHXPLL_UR
Transmit PLL (tx_pll)             X 2, Y 94           EHXPLL_LL
SDRAM PLL (sdr_pll)               X 124, Y 94         EHXPLL_LR
Edge clocks, dividers, bridge     X 0 and X 126, Y 46 ECLKSYNC, CLKDIV, ECLKBRIDGECS1 (left)
clk_eng, clk_usb buffers          X 67, Y 0           TDCC0, TDCC2
clk_tx, clk_sdr, clk_rx_b buffers X 123, Y 46         RDCC1, RDCC3, RDCC4
clk_rx_a buffer                   X 3, Y 46           LDCC4
================================= =================== ======================================

The pins take the same tiles in run 23 seed 4, as its I/O extract shows. The PLL and
clock buffer sites of run 23 were not read. From that tree on, the buffer of clk_usb is
placed by clock_reset and not inserted by nextpnr (Clock and Reset Plan, section 2.2).

3. Regions
----------

The regions of scripts/floorplan.py are given in the following table, with the reason
for each. The fills are the TRELLIS_COMB cells of each group against the LUT4 sites of
its rectangle, as the hook printed them for the netlist of commit 67025dc (Sign-off
Runs, section 9). The hook printed the same link fills for run 20.

.. list-table:: Placement regions
   :header-rows: 1
   :widths: 10 24 14 8 8 36

   * - Region
     - Cells
     - Tiles
     - Fill
     - make pnr
     - Reason
   * - link_a_rx
     - g_channel[0].u_link_rx, g_channel[0].u_link_ctrl
     - X 0-18, Y 12-52
     - 36.0 %
     - yes
     - rows of bank 7 with about eight rows of margin, so that the gearing, the trainer
       and the receive FIFO sit beside the IDDRX2F cells and the edge clock
   * - link_a_tx
     - g_channel[0].u_link_tx
     - X 0-18, Y 50-95
     - 8.3 %
     - yes
     - rows of bank 6. Without it the transmit word FIFO was placed two 50-column hops
       from its pop logic, and clk_tx missed on seed 2 of run 18 (102.9 MHz)
   * - link_b_rx
     - g_channel[1].u_link_rx, g_channel[1].u_link_ctrl
     - X 108-126, Y 12-52
     - 36.0 %
     - yes
     - as link_a_rx, beside bank 2
   * - link_b_tx
     - g_channel[1].u_link_tx
     - X 108-126, Y 50-95
     - 8.3 %
     - yes
     - as link_a_tx, beside bank 3
   * - host
     - u_host
     - X 24-102, Y 0-26
     - 29.6 %
     - no
     - top rows between the engines, because the register bus and the fail log reach
       both. The bridge pins lie left of it and the SDRAM pins partly right of it
   * - engine_a
     - g_channel[0].u_engine
     - X 0-68, Y 0-95
     - 69.9 %
     - no
     - left half and 11 shared middle columns, because one engine fills 76 % of a half
       before its link and host cells
   * - engine_b
     - g_channel[1].u_engine
     - X 58-126, Y 0-95
     - 69.9 %
     - no
     - as engine_a, in the right half

The image fills 91.9 % of the 83,640 LUT4 sites in run 20, 91.7 % in run 23 and 91.6 % in
run 26, so the
engine regions cannot be disjoint. A region binds only its own cells, and any other cell may be placed in it.
The hook stops the run (nextpnr exit 125, cause in floorplan.txt beside the seed) when a
region matches no cell, so that a renamed hierarchy cannot drop its region, and when a
region holds more cells of a type than its rectangle has sites.

4. Trial of the Whole Floorplan
-------------------------------

The whole floorplan was placed and routed against a free placement on one netlist
(Whole Image, Place and Route, section Floorplan Trial). The results are given in the
following table, in MHz.

============================ ====== ================== ==================== ====================
Clock                        Target Free, seed 2       Floorplan, seed 1    Floorplan, seed 2
============================ ====== ================== ==================== ====================
clk_eng                      90     86.9               71.9                 77.7
clk_tx                       125    139.4              179.1                174.2
clk_sdr                      100    136.0              125.6                129.8
clk_usb                      60     140.4              141.6                143.2
============================ ====== ================== ==================== ====================

The free seed 1 did not route. The static placer of nextpnr-ecp5 0.11.1 solves its
analytic placement without the regions and applies them only when it legalises and
anneals, so cells that the solver puts outside their region are moved inside it and
displace others. The link regions alone were then placed on the netlist of run 18
(run 19). They kept clk_tx at 159 MHz or more on every seed and did not cost clk_eng,
which reached 80.1, 89.2 and 85.8 MHz on seeds 1 to 3. `make pnr` has held the link
regions since.

5. Placement of the Release and Earlier Runs
--------------------------------------------

Seed 4 of the release run (tree of commit 8d3d95a) is the committed seed, placed with the
link regions alone. It meets every clock, clk_eng at 92.30 MHz. Its placement is in
runs/pnr/release_1.0_placement.png, with channel A blue, channel B red, the host green
and clocking and I/O grey. Its netlist equals that of run 26 seed 4 (commit a070e43) but
for source attributes, and the two placements are the same. Run 23 seed 4 (commit 802a442), which missed clk_eng at
85.83 MHz, is in runs/pnr/run23_placement.png. Run 20 seed 4 (commit c1cf074), which met every
clock with the earlier clock RTL, is in runs/pnr/run20_placement.png in the same
colours.

The spread of each group's logic, flop, distributed RAM and block RAM cells in run 20
seed 4 is given in the following table, as 5th to 95th percentiles of their tile
coordinates, read from the routed netlist. Cells outside counts those outside the region
rectangle, whether the region was applied or not.

========= ====== =========== ========== ============= ===============
Group     Cells  X           Y          Region        Cells outside
========= ====== =========== ========== ============= ===============
engine_a  52,117 6 to 58     7 to 90    not applied   46
engine_b  52,065 66 to 119   8 to 90    not applied   0
host      7,029  49 to 121   2 to 24    not applied   624
link_a_rx 3,320  2 to 17     12 to 36   applied       8
link_a_tx 898    2 to 17     61 to 80   applied       0
link_b_rx 3,323  111 to 124  12 to 42   applied       9
link_b_tx 898    109 to 124  57 to 81   applied       1
========= ====== =========== ========== ============= ===============

In run 20 the engines fall into their halves without regions, and the host spreads along
the top edge toward the SDRAM pins, past the right edge of its region. nextpnr does not
hold every cell to its region, so 18 cells of the applied link regions ended 1 to 4
tiles outside an edge. Of the host's cells, 624 lie up to 40 tiles right of its
rectangle. The remaining 3,979 cells of clocking, the slot timer and the top level are
spread over the device.

The routed netlist of run 23 was not read, so its spread is taken from the two pictures.
A picture colours each tile by the block with the most cells on it, and each channel
block holds its links and its engine. The 5th to 95th percentiles of the tiles of each
block are given in the following table. For run 20 they agree with the engine and host
cell figures above within 2 tiles.

========== ============= ============= ============= =============
Block      Run 20, X     Run 20, Y     Run 23, X     Run 23, Y
========== ============= ============= ============= =============
channel A  4 to 58       7 to 89       4 to 59       8 to 89
channel B  66 to 121     9 to 90       66 to 122     8 to 90
host       48 to 121     2 to 24       42 to 92      2 to 21
========== ============= ============= ============= =============

The spread of the release run's seed 4 is given in the following table, as 5th to 95th
percentiles of the tile coordinates of every placed cell of each block, read from the
routed netlist with the block colours of its picture.

========== ====== =========== ==========
Block      Cells  X           Y
========== ====== =========== ==========
channel A  56,212 4 to 56     6 to 89
channel B  56,173 65 to 122   9 to 90
host       6,994  54 to 121   2 to 26
========== ====== =========== ==========

The channels keep their halves in every one of these runs. In run 23 the host kept to the
top rows with 90 % of its tiles between X 42 and 92, inside its rectangle (X 24 to 102).
In run 20 and the release run it reaches X 121, past the right edge of the rectangle.

6. Checks
---------

check/floorplan runs the hook on the packed netlist without placing it, so `make test`
sees a rejected region long before a place-and-route run. check/bad_floorplan hands it a
copy of the hook with channel B's engine prefix misspelt, which must be rejected. Both
are given in the Sign-off Runs chapter, section 9. No check compares a placement with the
regions, and the counts of cells outside in section 5 were taken once, for this chapter.
