Integration notes
=================

Kokshetau-HPR is delivered as one hard block, ``hpr_top``, placed 16 times in
the switch, once for each group of four 800G ports. It contains four placed
copies of the port slice ``hpr_slice``, two of them mirrored. Chip integration
sees only ``hpr_top``: its pins, its abstract and timing views, its power
mesh and the rules below. The signals at every pin are given in Interface,
and the function and budgets behind them in the Specification.

Ports and edges
---------------

==================================  ===========================  ================  ===========================
ports                               edge                         clock             outside share of the period
==================================  ===========================  ================  ===========================
``portN_rx_*``, ``portN_tx_*``      south, in slice N's column   ``core_clk``      40%, 277.8 ps at 1.44 GHz
``bufN_tx_*``, ``bufN_rx_*``        north, in slice N's column   ``core_clk``      50%, 347.2 ps at 1.44 GHz
``ahb_*``                           west, at the channel         ``fabric_clk``    45%, 1,125 ps
``core_clk``, ``core_rst_n``        south, at the spine
``fabric_clk``, ``fabric_rst_n``    west, at the channel
``block_id[3:0]``                   west, at the channel         static
``scan_*``                          south, at the spine          shift, 100 MHz
==================================  ===========================  ================  ===========================

Slices 0 and 2 stand in the west column and slices 1 and 3 in the east column,
so the links of ports 0 and 2 leave the west half of the south and north edges
and those of ports 1 and 3 the east half. Every signal pin has a buffer of the
block behind it, in the strips along the north and south edges. The budgets
assume an outside driver no weaker than BUFx4_ASAP7_75t_L and a load of 5 fF at
each output. They count from the mean clock arrival at the block's registers,
and the block's clock latency from its ``core_clk`` pin comes with its timing
views.

Clocks and resets
-----------------

``core_clk`` runs at 1.44 GHz, and at 1.5 GHz once the ECO has signed off.
``fabric_clk`` runs at 400 MHz and may have any phase and frequency relation to
``core_clk``. In scan shift both run at 100 MHz.

The resets are asynchronous, active low, and synchronized inside the block.
Their synchronizers need a running clock, and each reset must stay low for at
least the minimum length that Specification, section Resets, gives. At
power-up:

1. Start both clocks, with both resets low, ``scan_mode`` and ``scan_en`` low
   and ``block_id`` set.
2. Hold both resets low for at least that length after both clocks are
   stable.
3. Release the resets in either order.
4. After ``core_rst_n`` rises, the block clears its key table in 256 core
   cycles (178 ns at 1.44 GHz). Until then ``STATUS`` bit 0 is clear, the
   port links are not ready and a key command waits.
5. Software writes each slice's host registers, with the valid bit. Headers to
   those hosts are compressed once their destination has been learned.

A reset of either domain alone may come at any time, and the other domain
goes on. A core reset loses every context, so it needs the drain of the
integration rules first.

Integration rules
-----------------

The block relies on the switch and its software for the rules in
Specification, section Integration rules. In short:

* A compressed frame leaves through a port of the block that compressed it.
* The packet buffer holds none of the block's compressed headers when
  ``core_rst_n`` is released.
* Software frees a context by an invalidate, a wait for ``STATUS`` bit 1 to
  fall, a wait until the packet buffer holds no header of the index, and a
  release.
* The links keep moving while a key command runs.
* Both clocks run during reset, and software writes the host registers after
  every core reset.

Static inputs
-------------

=================  =================================================================
input              setting
=================  =================================================================
``block_id[3:0]``  the block's number in the switch, different in each of the 16
                   blocks, static while ``core_rst_n`` is high
``scan_mode``      low in functional operation
``scan_en``        low in functional operation
=================  =================================================================

The host addresses are registers written over AHB, not straps.

Hand-off views
--------------

make builds every view under ``build/LEVEL/`` of the checkout, for the levels
``hpr_slice`` and ``hpr_top``. The constraints are committed by level and
mode.

==========================  ==================================================  ==========================================
view                        place                                               state
==========================  ==================================================  ==========================================
SDC, functional and shift   ``constraints/LEVEL.func.sdc``, ``.shift.sdc``      written for both levels
synthesized netlist         ``build/LEVEL/synth.v``                             made by ``make synth-LEVEL``
placed database             ``build/LEVEL/6_placed.odb``                        made by ``make place-LEVEL``
slice abstract              ``build/hpr_slice/hpr_slice.lef``                   made by ``make views-hpr_slice`` from the
                                                                                placed slice
slice Liberty per corner    ``build/hpr_slice/hpr_slice_CORNER.lib``,           as the slice abstract
                            for ``slow``, ``typical`` and ``fast``
routed layout and GDS       ``build/LEVEL/final.def`` and ``final.gds``         not yet made, the flow stops at placement
final netlist, SPEF         written by the sign-off run from the routed layout  not yet made
block abstract and Liberty  made from the routed ``hpr_top`` as for the slice   not yet made
==========================  ==================================================  ==========================================

Each Liberty view is written in a session of its own corner, from an SDC
without the driving cells, so that no corner takes another's clock to output.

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
                                    strap of its own net, 1.92 x 4 um, on all 81 M9 straps of a net
drop of the chip grid               at the connections, within the chip's own share of the supply
==================================  ==================================================================

The chip grid, not a bump map, is assumed because the analysis puts a slice's
whole current, 188 mA a rail, on the slice's M6 pins at its centre line, and
the drop in the M8 and M9 mesh grows in proportion to the distance between
the feed rows of one net (Specification, section Power grid). At the 21.6 um
above, the block read 0.99% on the layout of commit deefb60 and 1.11% on the
final layout of commit b42e2e5. A bump map on the M9 straps alone, with its
pads tens of microns apart, was not analysed.

The sign-off analysis feeds the block at exactly these connections, at three
points along the M9 strap inside each crossing (1,458 crossings a net). The
points are written into ``[power]`` of ``signoff/hpr_top.toml`` by
``scripts/feed_points.py`` from a DEF of the routed top, so that they follow the
die and the straps::

    python3 scripts/feed_points.py --def build/hpr_top/final.def --config signoff/hpr_top.toml

Drop budget
~~~~~~~~~~~

The block keeps its static IR drop within 3% of the supply, 1.0% in each slice
and 2.0% in the top's grid, counted from the connections above. The drop of
the chip grid, the bumps and the package comes on top of that. The currents
behind the figures are given in Specification, section Power grid.

State
-----

No level is signed off yet. Timing, power, IR drop, DRC and LVS figures come
with the runs and are recorded in the project's table of runs. Until one run
gives SIGNOFF PASS at every level, the views serve floorplanning and early
timing only, and the 1.5 GHz views do not exist. These figures rest on
estimates: the SRAM and register file timing, which has typical views only,
the planned cell counts and the outlines derived from them, and
``REWRITE_LANES``, which is fixed at the first synthesis.
