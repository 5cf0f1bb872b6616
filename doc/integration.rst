Integration notes
=================

Kokshetau-HPR is delivered as one hard block, ``hpr_top``, which the switch
places 16 times, once for each group of four 800G ports. It contains four
placed copies of the port slice ``hpr_slice``, two of them mirrored, the key
table replicas, the learning allocator and the AHB-Lite slave. Chip
integration sees only ``hpr_top``: its outline and pins, its abstract and
timing views, its supply straps and the rules below. The signals at each pin
are given in Interface, and the function and budgets behind them in the
Specification. Figures measured on a layout name the run that made it, as
listed in Runs. The final layouts are run 83 for the top (commit 4b351e5,
Runs, record Spaced ready crossings) and run 75 for the slice (commit
9f84ce7, record Host address sweep and the new layout). The slice of run 75
keeps run 48's netlist and abstract byte for byte, with its cells placed
and repaired anew. The top of run 83 carries the host address sweep and the
AHB write guard, and is placed, given its tree and routed on the slice's
views of run 48, with run 81's placement and tree; its routed repair and
final stage read the slice of run 75. Figures below that name earlier runs
were measured on those layouts and were not taken again on runs 75 and 83,
nor were the hand-off views.

Outline and placement
---------------------

The block is a rectangle of 482.112 x 388.8 um with its origin at the lower
left corner. It uses M1 to M7 for signals and M8 and M9 for its supply. Its
abstract obstructs every layer from M1 to M9 over the whole outline, so chip
wiring passes over the block only above M9.

Inside, the slices stand in two rows of two with the top's spine between the
columns, a strip of 8.64 um along the north and south edges for the port
buffers, and a channel of 8.64 um between the rows. Their places in the
routed top of run 57:

=============  ======================  ===========  ======================
instance       lower left corner (um)  orientation  column, row
=============  ======================  ===========  ======================
``u_slice0``   0, 8.64                 R0           west, south
``u_slice1``   309.288, 8.64           MY           east, south
``u_slice2``   0, 198.72               R0           west, north
``u_slice3``   309.288, 198.72         MY           east, north
=============  ======================  ===========  ======================

Each slice is 172.8 x 181.44 um. Slice ``N`` serves port ``N`` and buffer link
``N``.

Pins
----

The port links leave on the south edge and the buffer links on the north
edge, each in the column of its slice. The clock, the core reset, the block
number and the scan pins enter on the south edge in the spine, and the AHB
slave and its clock and reset on the west edge at the channel. Spans are
taken from the abstract of run 57.

=================================  =====  =====================  ===========
ports                              edge   span (um)              layers
=================================  =====  =====================  ===========
``port0_*``, ``port2_*``           south  2.0 to 170.3           M5, M7
``port1_*``, ``port3_*``           south  311.8 to 480.1         M5, M7
``core_clk``                       south  241.07                 M5
``core_rst_n``, ``block_id[3:0]``  south  233.6 to 241.3         M5, M7
``scan_*``                         south  172.8 to 309.3         M5, M7
``buf0_*``, ``buf2_*``             north  2.0 to 170.3           M5, M7
``buf1_*``, ``buf3_*``             north  311.8 to 480.1         M5, M7
``ahb_*``                          west   190.2 to 198.3         M4, M6
``fabric_clk``, ``fabric_rst_n``   west   192.9 to 193.5         M4, M6
=================================  =====  =====================  ===========

Each link pin stands in line with the slice pin that it serves, so that no
link runs along a strip or the channel. A link to the slice next to its edge
(port links of slices 0 and 1, buffer links of slices 2 and 3) has its pin
on M5, on the slice pin's track. A link that crosses the other row's slice
(port links of slices 2 and 3, buffer links of slices 0 and 1) has its pin on
the nearest free M7 track. The order of the pins along an edge therefore
follows the slices' pin placement and not the bit index. The slice spreads
its 1,071 port and 1,071 buffer pins evenly over its south and north edges in
pairs of neighbouring M5 tracks, the port pin first. Because both slices of a
column are placed alike, the same bit of the two port links, or of the two
buffer links, of a column stands on neighbouring tracks, one on M5 and one on
M7 (``port0_tx_data[0]`` at 11.77 um on M5 and ``port2_tx_data[0]`` at
12.50 um on M7 in run 57). The slice's pin placement follows its own
placement, so the order changes with every rebuild of the slice. The east
column is the mirror image of the west column about the block's vertical
centre line. On the south edge the ``tx`` pins of each port take the outer
half of the column and the ``rx`` pins the half next to the spine. The
abstract gives the place of every pin, and the chip's wiring must be planned
from it.

Clocks
------

==============  ======================  =====================================
clock           pin                     frequency
==============  ======================  =====================================
``core_clk``    south edge, at the      1.44 GHz (694.4 ps) for the frozen
                middle of the spine     design, 1.5 GHz (666.7 ps) after the
                                        ECO, 100 MHz in scan shift
``fabric_clk``  west edge, at the       400 MHz (2.5 ns), asynchronous to
                channel                 ``core_clk``, 100 MHz in scan shift
==============  ======================  =====================================

``fabric_clk`` may have any phase and frequency relation to ``core_clk``. The
top balances its registers to the slices' mean clock arrival, and the
latency from each clock pin to the registers comes with the timing views. From
the views of run 60's layout, for a rising edge with the smallest transition
of the views' tables at the pin:

==============  ===================  ===================  ===================
clock           SS                   TT                   FF
==============  ===================  ===================  ===================
``core_clk``    359.6 to 456.7 ps    273.5 to 352.3 ps    223.1 to 295.0 ps
``fabric_clk``  134.6 to 142.2 ps    105.9 to 111.7 ps    89.4 to 94.2 ps
==============  ===================  ===================  ===================

The mean arrival at the top's registers is 394.2 ps at SS (run 57), and inside
a slice the registers' mean arrival is 209.4 ps from the slice's clock pin at
SS, within 190.3 to 252.5 ps (run 48); in the slice of run 75 sign-off reads
223.7 ps, and the top's registers stay balanced to run 48's 209.4 ps.

The port budgets give the logic outside the block a share of the period,
counted from the mean clock arrival at the block's registers. They assume an
outside driver no weaker than ``BUFx4_ASAP7_75t_L`` on each input and a load
of 5 fF on each output.

==============================  ============  ============  ============
ports                           share         at 1.44 GHz   at 1.5 GHz
==============================  ============  ============  ============
``portN_rx_*``, ``portN_tx_*``  40%           277.8 ps      266.7 ps
``bufN_tx_*``, ``bufN_rx_*``    50%           347.2 ps      333.3 ps
``ahb_*``                       45% of the    1,125 ps      1,125 ps
                                fabric clock
==============================  ============  ============  ============

The minimum delay outside the block is 0 ps on every input and output.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asynchronous inputs, active low, and
each passes a two-stage synchronizer in its clock domain. The
synchronizers sample the reset's assertion as well as its release, so both
clocks must run while either reset is low. Each reset must stay low for at
least 20 ns, which is 8 fabric cycles and about 29 core cycles at 1.44 GHz
(30 at 1.5 GHz). The derivation is in Specification, section Resets.

At power-up:

1. Start both clocks with both resets low, ``scan_mode`` and ``scan_en`` low
   and ``block_id`` set.
2. Hold both resets low for at least 20 ns after both clocks are stable.
3. Release the resets in either order. A reset ends at the second rising edge
   of its clock after the pin rises. The AHB slave takes its first transfer
   at the first fabric edge after its reset ends, and the buffer links theirs
   at the second core edge after the core reset ends (Specification, section
   Resets).
4. After ``core_rst_n`` ends, the block clears its key table in 256 core
   cycles (178 ns at 1.44 GHz, 171 ns at 1.5 GHz). Until then ``STATUS`` bit
   0 is clear, ``portN_rx_ready`` is low and a key command waits.
5. Software writes each slice's host registers with the valid bit. Each write
   starts a sweep of the key table (Interface, section Registers), and
   learning starts only after the sweeps that these writes start have ended.
   A key command written after the last host register write ends after them.
   Headers to those hosts are compressed once their destination has been
   learned.

A reset of either domain alone may come at any time, and the other domain
goes on. During a core reset the block withdraws every window that it offers
and accepts none, and an AHB access to a core register ends with ERROR. A
fabric reset leaves the traffic running. Specification, section Resets, gives
the full effect of each reset and the edges at which it begins and ends, and
Interface, section Registers, the accesses that a core reset ends with ERROR.

Drain rules
-----------

A core reset loses every context, and a header compressed before it cannot
be restored after it. The packet buffer must therefore hold none of the
block's compressed headers when ``core_rst_n`` is released. The switch either
drains them before it asserts the reset or discards them while the reset is
low.

A context is freed by software in four steps:

1. Write an invalidate of the index to ``KEY_CMD``.
2. Wait for ``STATUS`` bit 1 to fall. By then the slices have sent every
   header that they held when the replicas were written.
3. Wait until the packet buffer holds no header compressed with the index.
4. Write a release of the index to ``KEY_CMD``.

An invalidate and a release end only when the slices have sent the headers
that they hold, so the switch must keep ``bufN_tx`` and ``portN_tx`` moving
while a key command runs. A compressed frame must leave through a port of the
block that compressed it. A compressed header of another block is flagged
with ``portN_tx_error`` and counted.

Host address change
-------------------

A write to a slice's host registers invalidates the slice's contexts, whose
templates hold the old source addresses, and their ways stay reserved
until software releases them (Interface, section Registers). When a host's
addresses change, software:

1. Writes the slice's host registers.
2. Reads the key table with read commands. The first read ends after the
   sweeps that the writes started, and a sweep ends only once the slices have
   sent every header that they held to the packet buffer. An entry whose key
   holds the slice's number (entry bits 190:189), with the valid bit clear and
   the reserved bit set, waits for its release.
3. Waits until the packet buffer holds no header compressed with those
   indices, and writes a release of each.

Until its release a swept way is not given out, so a set whose two ways are
held this way learns nothing.

Static inputs
-------------

=================  ===================================================================
input              setting
=================  ===================================================================
``block_id[3:0]``  the block's number in the switch, different in each of the 16
                   blocks, static while ``core_rst_n`` is high
``scan_mode``      low in functional operation
``scan_en``        low in functional operation
=================  ===================================================================

``block_id`` is timed to arrive within one core period and has no hold
requirement, since it changes only while the core is in reset. The host
addresses are registers written over AHB, not straps.

Power
-----

The block has one supply and one ground, ``VDD`` and ``VSS``. Its supply pins
are its M9 straps, which run the full height of the block, 1.92 um wide, in
VSS and VDD pairs every 5.948 um. M8 and M9 carry no signal. Below M9 the grid
reaches the slices' M6 pins through M8 and M7, and the top's own rows through
M7, M6 and M5 (Specification, section Power grid).

Supply connection
~~~~~~~~~~~~~~~~~

The block is fed from the chip's power grid on the pad layer, directly above
its M9. That grid must meet the following requirements over every placed
copy of the block.

==================================  ==================================================================
item                                requirement
==================================  ==================================================================
straps                              horizontal, across the full width of the block
order and pitch                     VSS and VDD alternating, one strap every 10.8 um, so that the
                                    straps of one net are 21.6 um apart
position                            the first VSS strap centred 5.4 um above the block's lower edge
                                    (36 straps over the 388.8 um height)
width                               at least 4 um
connection                          a via array over the whole crossing of each strap with every M9
                                    strap of its net, 1.92 x 4 um    , on all 81 M9 straps of a net
drop of the chip grid               at the connections, within the chip's share of the supply
==================================  ==================================================================

The chip grid, not a bump map, is assumed because the analysis puts a slice's
whole current, 188 mA a rail, on the slice's M6 pins at its centre line, and
the drop in the M8 and M9 mesh grows in proportion to the distance between
the feed rows of one net (Specification, section Power grid). A bump map on
the M9 straps alone, with its pads tens of microns apart, was not analysed.

The sign-off analysis feeds the block at these connections, at three points
along the M9 strap inside each crossing (1,458 crossings and 4,374 points a net).
The points are written into the top's sign-off configuration by
``scripts/feed_points.py`` from a DEF of the routed top, so that they follow
the die and the straps::

    python3 scripts/feed_points.py --def build/hpr_top/final.def --config signoff/hpr_top.toml

Drop budget
~~~~~~~~~~~

The static IR drop limit is 3% of the supply a rail, counted from the
connections above. It is shared between the levels, whose drops add: 1.0% in
each slice, from its M6 pins to its cells and macros, and 2.0% in the top's
grid, from the connections to the slices' pins and the top's own cells. At the
0.7 V of the typical corner that is 7 mV and 14 mV. The drop of the chip grid,
the bumps and the package is not part of the 3% and comes on top of it.

==========  ======  ===============  ==================================================
level       share   measured         run
==========  ======  ===============  ==================================================
slice       1.0%    0.50%            run 75 (0.62% in run 65)
top         2.0%    0.99% (6.90 mV)  run 83, at 604.7 mW, fed at the chip grid (1.15% in run 66)
==========  ======  ===============  ==================================================

The layout of commit deefb60 (run 23) read 0.99% at the top with the same
feed. The currents behind the figures are given in Specification, section
Power grid.

Hand-off views
--------------

``make handoff`` gathers the views of both levels into ``HANDOFF_DIR``
(``build/handoff`` by default), for the frozen design at 1.44 GHz and for the
last ECO round at 1.5 GHz. It copies the products of a finished build and
builds none, so that what it hands off is what sign-off judged. A missing
product fails the level and names the target that makes it. The routed
databases come from ``make signoff`` or ``make routed-LEVEL``, the top's
abstract and timing views from ``make views-hpr_top``, and the ECO products
from ``make eco`` (the slice's round 1 and the top's round 2 by default;
``ECO_ROUND=N`` sets both). Both view rules write their views from the
routed database, one session a corner; the frozen views read the flow's
parasitics, an ECO round's views sign-off's parasitics of that round.

==============================  =====================================  ==========================================
folder                          source                                 made by
==============================  =====================================  ==========================================
``frozen/LEVEL/``               ``BUILD_DIR/LEVEL/``                   ``make handoff-frozen``
``eco/LEVEL/``                  ``BUILD_DIR/LEVEL_ecoN/``, round       ``make handoff-eco``
                                ``ECO_ROUND_hpr_top`` (the slice's
                                round is ``ECO_SLICE_ROUND``)
``links_setup.txt``,            the top's link report and flat timing  ``make handoff-links``
``links_hold.txt``
``links_eco_setup.txt``,        the top round's link report and flat   ``make handoff-links-eco``
``links_eco_hold.txt``          timing at 666.7 ps
==============================  =====================================  ==========================================

Each level's folder holds:

================================  ==============================================================
file                              content
================================  ==============================================================
``LEVEL.gds``                     the routed level, with the slices' GDS inside the top's
``LEVEL.lef``                     the abstract, with every layer that the level uses closed
``LEVEL_slow.lib``,               timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
``_typical.lib``, ``_fast.lib``   (0.77 V, 0 C)
``LEVEL_clock.txt``               the mean clock arrival at the registers at SS (frozen only)
``LEVEL.v``                       the final netlist, without taps, fill and decaps
``LEVEL_slow.spef``,              parasitics of the routed level for each corner
``_typical.spef``,
``_fast.spef``
``constraints/LEVEL.func.sdc``,   the constraints of functional and scan shift mode
``constraints/LEVEL.shift.sdc``
``eco/LEVEL.func.sdc``            the ECO's functional constraints (ECO only)
``MANIFEST``                      the sha256 sum of each file and the commit of the checkout
                                  that gathered them
================================  ==============================================================

The ECO's functional constraints set the 1.5 GHz period and source the frozen
ones, which is why both are shipped, at the same relative places as in the
repository. Scan shift runs at 100 MHz in both, so the ECO ships the frozen shift
constraints. The constraints read the sign-off installation's SDC
procedures, which give the mean clock arrival from which the port delays
count, so they load only where that installation is present.

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same values. Each Liberty model is written in a separate session for
each corner, from the constraints without their driving cells, so that no corner
takes another's clock to output. The model writer leaves out path exceptions
that name an endpoint, which here are the AHB crossing's between the two
clocks, so the top's model may be tighter than the block on those paths. The
SRAMs and register files have typical views alone, derated by 10%, so every
figure on a path through them is an estimate. The MANIFEST names the commit of
the checkout that gathered the files. The commit of each layout is the one
that the table of runs gives for its run.

The GDS holds no layout for the SRAMs (``fakeram_256x128``) and register
files (``fakeregfile_128x64``): their cells are empty, and chip integration
places the real macros' layouts there. DRC at the block level judges
nothing that touches them. Chip-level DRC with the real layouts has to
clear their edges, in particular M4 at each SRAM's output pins: the top's
wires end on those pins 37 nm from the pads of the grid's VSS vias over the
SRAM, which land on the SRAM's own VSS pins, 24 nm from the output pins in
the SRAM's LEF, against a 40 nm rule in the kit's deck (Runs, record DRC
over every tile of the die).

``make handoff-links`` checks that the top's link paths read on the slice's
views agree with flat timing across the hierarchy. It runs flat timing on
the flow's netlists and parasitics at SS and FF, and compares the worst
setup slack at SS and the worst hold slack at FF of each link class with the
top's final report. A class fails where the views read more than
``HANDOFF_TOLERANCE`` (5 ps) better than flat timing, or where it is missing
from either report. On runs 48 and 57, and again on 59, the check passes: the views read
within 1.1 ps of flat timing on the link inputs in setup and are the
pessimistic side everywhere else (Specification, section Link budgets). On
run 60 it passes too, with the views up to 3.5 ps better than flat timing
on every class of link input in setup and 3.8 to 3.9 ps worse on the
own-row outputs: the south row's later clock moved the register from which
flat timing counts the port budgets by that much. In hold the views are at
most 1.7 ps better. Both sides keep the constraints' reference registers and
time the outputs from their reference's late arrival, as the top's final
stage does. On runs 75 and 83 the check passes with the views at most 3.6
ps better than flat timing in setup (the link inputs) and 0.2 ps in hold.

``make handoff-links-eco`` compares the top ECO round in the same way at
666.7 ps: the round's link report on the slice round's views against flat
timing across both rounds' netlists, on the flow's parasitics of each round
and the ECO's constraints. Both sides read the ports as sign-off does, from
the top's register nearest its registers' mean arrival, and outputs from
that register's late arrival. On the top's round 2 on run 83 with the
slice's round 2 on run 75 it passes, the views at most 3.6 ps better in
setup and 1.8 ps in hold.

ECO
---

The 1.5 GHz timing ECO works in rounds on the routed databases of the frozen
design (Specification, section Budgets). A round may resize standard cells,
swap their Vt and add buffers. In each level at most 3% of the frozen
standard cells (taps, fill and decaps aside) may be resized or swapped in
all, and at most 1% added, with SLVT kept to 25% of the cells. A round
removes no cell and keeps the RTL, the netlist's logic, the outline, the
pins and their order, the macro places, the power grid and the clock tree
of the frozen design. The setup uncertainty stays at the frozen 20.8 ps.
Each round is proved equal to the frozen netlist, register by register, and
signed off again with its own configuration, whose frozen check compares
the ports, logic, clock tree, pins, pin order and outline.

For integration, a round therefore changes the GDS, the netlist, the
parasitics and the timing models, and leaves the abstract's pins and the
supply connection as they are. Rounds are listed with their slack and their
changes in Runs, section ECO rounds. Each round times the ports as sign-off
does (Runs, record ECO timed as sign-off reads it). On run 75 the slice's
round 1 swapped 8 cells to SLVT and added 487 buffers (0.82% of the 1%), and
its round 2, on link targets from the top's rounds on round 1, resized 26
cells and swapped 10 in all (0.06% of the 3%); its whole run at 666.7 ps
printed SIGNOFF PASS (+6.3 ps, hold +10.2 ps). Rounds 1 and 2 of the top on
run 83, on the slice's round 2, resized 27 cells and swapped 48 (0.15% of
the 3%), added none, and meet 666.7 ps at SS by 2.9 ps (hold +7.0 ps);
its whole run printed SIGNOFF PASS. ``make handoff-eco`` gathers the top's round
``ECO_ROUND_hpr_top`` (2 by default) and the slice's round
``ECO_SLICE_ROUND`` (2).

Open items
----------

Both levels are signed off at 1.44 GHz (the whole runs of runs 75 and 83
printed SIGNOFF PASS) and at 1.5 GHz (the whole runs of the slice's round 2
and the top's round 2 on it printed SIGNOFF PASS). Each item below is open.

================================  ==========================================================  ===========
item                              figure                                                      run
================================  ==========================================================  ===========
DRC coverage                      sign-off's weighted draws reach 69 of the slice's 342       runs 75, 83
                                  windows in one run and 383 of the top's 1,911 (a
                                  ``tool:`` row for each level); the project's check runs
                                  the flow's deck on every 20 um tile of the final GDS and
                                  finds nothing beyond the stock rules on any tile of the
                                  slice of run 75, the top of run 83 or their ECO rounds.
                                  Markers at the SRAMs' and register files' edges, which
                                  have no layout in the GDS, are not judged and belong to
                                  chip-level DRC with the real macros
margins                           setup +10.3 ps at 1.44 GHz and +2.9 ps at 1.5 GHz at the    runs 83,
                                  top, on sign-off's extraction; flat timing of the ECO       ECO rounds
                                  rounds on the router's extraction reads -9.0 ps at SS
                                  inside replica 2, which sign-off's passes
SRAM and register file timing     typical views alone, so figures through them are estimates  all
supply from a bump map            not analysed                                                none
================================  ==========================================================  ===========

The 1.44 GHz figures of the delivered database come with the sign-off runs
of runs 75 and 83; those of release 1.0 with commit bc0ecb7 (README, section
Release 1.0). ``make signoff`` rebuilt both levels and their ECO rounds from
clean checkouts of commits 7dc7415 and 7cf4a89 (the second with an empty
home) with the same final DEF and netlists, byte for byte, and passed every
step (README, section Status).
