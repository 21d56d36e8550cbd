..
   ==========================================================================
   integration.rst
   Notes for placing Pushkar-TDB in the chip
   ==========================================================================

==============================
Pushkar-TDB Integration Notes
==============================

1 Block
=======

Pushkar-TDB is one flat hard block, ``pushkar_tdb``, about 3,340 um by
840 um, with LANES 2. Its ports, registers and ring packets are in the
Pushkar-TDB Interface Specification, and its floorplan and clocking in the
Pushkar-TDB Block Specification, sections 6, 11 and 12.

2 Placement in the Chip
=======================

The receive front-end abuts the south long edge, where the stave pins and
the clock and reset pins enter in the middle. The bottom detector abuts the
north edge, where the beam pins leave east of the middle. The ring and scan
pins are at the west end, and the ping and sector pins at the east end. The
block routes signals on Metal2 to Metal5 only, so the chip may route over it
on TopMetal1 only between the block's straps and on TopMetal2 freely.

3 Power
=======

The block's supply pins are its TopMetal1 straps, VDD and VSS, 2.2 um wide
at a pitch of 75.6 um. The chip's TopMetal2 straps are expected to run east
to west over the block at a pitch of 75.6 um per net and to connect to them
where they cross. The block's static IR drop is judged with its feed points
at these crossings, assuming the first VSS strap 13.6 um above the block's
south edge; a chip grid with another offset changes the feed points, and the
block's share of the 3% drop limit must be agreed with the chip's grid.

4 Clocks, Resets and Modes
==========================

The block has three clocks: core_clk at 117.5 MHz from the chip clock pad,
rx_clk at 12.8 MHz from the front-end, and ring_clk at 10 MHz from the
register ring. They are asynchronous in the functional mode. In the shift
mode all three pins must be driven in phase from one 25 MHz source. Each
domain has its own active-low reset pin, which must be held low for at least
500 ns with its clock running; a reset of any one domain alone is allowed at
any time. ``scan_en`` and ``scan_mode`` must be held low in the functional
mode.

The port budgets of both modes and the drivers and loads that the block was
timed with are in the Pushkar-TDB Timing Constraints. The chip must meet the
same budgets, counted from the mean clock arrival at the block's port
registers.

5 Test
======

Eight scan chains run inside the block, one clock domain each: chains 0 to 5
on core_clk, chain 6 on rx_clk and chain 7 on ring_clk. ``scan_in[i]`` and
``scan_out[i]`` are the ends of chain i, and ``scan_en`` shifts them. The
chains hold no lockup latches, since none crosses a domain.

6 Hand-off Views
================

The views that go to the chip are given in the following table, with their
state at the commit that the README names.

==========================  ===================================  ==================
View                        Source                               State
==========================  ===================================  ==================
Netlist                     ``make gds``, 6_final.v              built
GDS                         ``make gds``, 6_final.gds            built
SPEF                        ``make gds``, 6_final.spef           built
SDC, func and shift         constraints/                         written
Skew schedule               ``make clock-schedule``              built
LEF abstract                flow, from the routed block          not built yet
Liberty, slow and fast      flow, one corner a session           not built yet
==========================  ===================================  ==================
