Specification
=============

Design
------

Kokshetau-HPR compresses the Ethernet, VLAN, IPv4 or IPv6 and UDP headers of
frames that enter a scale-up switch into a 16-byte fabric header, and restores
them as the frames leave. The switch carries 16 such blocks, each serving a
group of four 800G ports, for 51.2 Tb/s in all. The block is built on ASAP7 at
1.44 GHz and brought to 1.5 GHz by timing ECO. It has two levels:

* ``hpr_slice``, the port slice, a hardened partition placed four times. Each
  slice serves one port with an ingress path from the port to the packet buffer,
  an egress path from the packet buffer to the port, a template store and a
  state store.
* ``hpr_top``, the shared top. It holds the four slices, the destination key
  table as four read replicas (one beside each slice), the learning allocator,
  the host address registers, the AHB-Lite slave on ``fabric_clk`` and the
  crossing between the two clocks.

The ports, the fabric header, the formats, the register map and the protocols
between slice and top are given in Interface. This document gives the function
behind them, the pipelines, the clocks and resets, the floorplan and the
budgets that the implementation is held to.

===================  =====  ==============================  ===================================
memory               level  macros                          content
===================  =====  ==============================  ===================================
template store       slice  8 ``fakeram_256x128``           512 templates of 64 bytes
state store          slice  4 ``fakeregfile_128x64``, 1R1W  512 state words of 64 bits
key table replica    top    4 ``fakeram_256x128`` each      512 entries of 256 bits
===================  =====  ==============================  ===================================

The block holds 64 SRAMs: 12 in each slice and 16 in the top. Every SRAM and
register file stands behind a wrapper (``hpr_sram_256x128``, ``hpr_rf_128x64``),
as do the clock gates and synchronizers.

Rewrite lanes were planned as the sizing parameter. ``REWRITE_LANES`` (lanes
per direction, accepted from 4 to 10) is 8. Each lane's selector and inserter
take their offsets from the fixed format table, so synthesis reduces every lane
to the offsets that some format gives it. Lanes 7 and up then carry no logic,
and 6 to 10 lanes give the same netlist. Four lanes add about 2,600 cells of
second-pass logic and halve the rate of formats 1 and 5, which the workload's
one header a cycle forbids. The lane count therefore does not set the size, and
the slice's planned 65,000 cells are corrected to the first synthesis's 47,229
(19,447 um2 with the macros). The top's 30,000 planned cells are corrected to
16,609 likewise.

Function
--------

Compressibility
~~~~~~~~~~~~~~~

Each slice takes one window, the first 64 bytes of a frame, per cycle. Ingress
parses Ethernet II, at most one 802.1Q tag, IPv4 (IHL 5, not a fragment) or
IPv6, and UDP, as Interface, section Formats, lists. The IPv6 next header is
taken as the protocol, so an extension header is not parsed and travels as
payload. A header is compressible when it passes every test of Interface,
section Compression: a supported format, length fields equal to those that the
frame length gives, a correct IPv4 header checksum, source addresses equal to
the slice's host registers, and a local destination. A padded short frame fails
the length test, so it is never restored with a wrong length.

Each slice serves one port, behind which stands one host. Software writes that
host's MAC, IPv4 and IPv6 addresses and a valid bit into the slice's host
registers. Ingress compares the source MAC and source IP exactly with its own
slice's registers. A write to those registers invalidates the slice's contexts,
and the slice's lookups miss until that is done (section Learning), so a
context that a frame can hit was learned from a frame with the same source
addresses, and its template is right for every frame that passes. The top
compares the destination MAC of every lookup with the four valid host MACs and
returns the result as ``local``. Only frames to a host on one of the block's
own ports are compressed or learned, so a compressed frame leaves through the
block that compressed it when the switch forwards by destination MAC.

Key, static fields and lookup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The key (191 bits) holds the slice number, the destination MAC, the VLAN ID,
the IP version and the destination IP. The slice number is part of the key
because the template holds the source addresses of the slice's own host. The
static fields (44 bits) are the format and the other header bits that the
template holds beside the key: the DEI bit, the IPv4 flags and fragment
offset, the protocol and the UDP destination port. A key entry holds both exactly,
with a valid and a reserved bit, and a hit needs both to equal a valid entry.
The set is an 8-bit function of the key computed in the slice, and the context
index is the entry's place, ``{way, set}``. Interface, section The key and the
static fields, gives every bit.

Every compressible header is looked up, and the response decides its fate. A
header that is not compressible is sent raw whatever the lookup returns, and
the counters 0, 2 and 3 count only compressible headers.

=====  =========  ======  ============================================================
hit    key_match  full    result for a compressible header
=====  =========  ======  ============================================================
1      1          any     compressed with the entry's index (counter 0)
0      1          any     static mismatch: raw (counters 1 and 2), no learn request
0      0          0       raw (counter 1), and a learn request unless the slice holds one (counter 3)
0      0          1       raw (counter 1)
=====  =========  ======  ============================================================

A key that matches with other static fields is never learned again, since the
key table may hold a key in one valid entry only. Its frames go raw.

Learning
~~~~~~~~

A learn request carries the key, the static fields, the set and the window as
received, in six beats of 128 bits (Interface, section Slice ports toward the
top). The frame that raised it is sent raw. The allocator takes one request at
a time, round robin over the slices. A waiting sweep of the key table goes
first, and then a waiting key command. For each request it does the
following, in order:

1. It reads both ways of the set from the requesting slice's replica, which
   holds that slice's lookup for the cycle. If a valid entry holds the key, it
   drops the request and counts ``LEARN_DUP``.
2. From the same read it picks the unreserved way, way 0 first. If both ways
   are reserved, it drops the request and counts ``LEARN_FULL``.
3. It writes the four quarters of the template into every slice's template
   store, one quarter a cycle to all slices at once, and initializes the
   index's state word in every slice.
4. It writes the key entry, valid and reserved, into all four replicas in the
   same cycle, and counts ``LEARNED``.

The entry is written last, so that no slice can hit on an index whose template
or state is not yet written. Step 1 sees every entry written before it,
because the allocator runs nothing else in between, so a key is held by at
most one valid entry. Lookups taken before the replica write of step 4 miss,
and every lookup taken after it sees the entry.

Software frees a context with two key commands. Invalidate clears the entry's
valid bit in all four replicas, so no later lookup hits, then asks every slice
to drain (``mgmt_drain_req``) and ends when every slice has sent the headers it
held at the replica write. Release first drains every slice in the same way,
so that no header inside the block still reads the old template, and then
clears the reserved bit in all replicas. Only unreserved ways are given out, so
an index is reused only after its release. ``STATUS`` bit 1 is high while a
command runs.

A write to a host register of a slice starts a sweep of the key table, which
writes each valid entry of that slice back invalid and still reserved, since
its template holds the old source addresses. Interface, section Registers,
gives its length and the cycles in which the slice's lookups miss. The sweep
reads replica 0 once a set, which holds slice 0's lookup for that cycle, and
each entry that it writes holds the lookups of all slices for a cycle. It
ends with a drain of the slices, since a header that compared its source with
the old value may wait in a stalled ingress before its lookup. Key commands
and learn requests wait until it ends, and a request of the swept slice still
waiting then is dropped. The swept ways are given out again only
after software releases them.

After a core reset the allocator clears every entry, one set a cycle in all 16
SRAMs, which takes 256 cycles. Until it ends, ``table_ready`` is low, lookups
are held, every ``portN_rx_ready`` is low and ``STATUS`` bit 0 is clear. A key
command written during the clear, or a sweep that a host register write
starts then, waits for it. ``table_ready`` rises at the 257th core edge after
the reset ends, and the first ``portN_rx`` transfer can be at the 259th.

Restoration
~~~~~~~~~~~

Egress sorts each window by its first three bytes (Interface, section
Restoration). For a compressed header of its own block it reads the template
of the index, puts the carried bytes back, writes every length field from the
restored length, and updates the IPv4 header checksum from the template's
checksum over each changed word by RFC 1624, section 3
(``HC' = ~(~HC + ~m + m')``). The template's checksum was correct when the
header was learned, since the learn condition includes the checksum test, so
the updated checksum is correct. The payload bytes of the window then follow
the rebuilt header. A raw header loses its 16 bytes. Any other window leaves
unchanged with the error flag, and a compressed header of another block is
counted there (counter 6).

The template store is two banks of four SRAMs. Bank ``b`` holds the templates
of way ``b`` (index bit 8), each SRAM one 16-byte quarter, at the address
given by index bits 7:0. A restore reads the four quarters of one bank at once.

Rewrite lanes
~~~~~~~~~~~~~

Each carried field is moved by one rewrite lane, a byte selector that picks up
to four bytes at any offset of its source and a field inserter that writes
them at any offset of its output under a byte mask. Ingress lanes gather the
fields of the window into the nine carried bytes. Egress lanes scatter the
carried bytes into the template. Lengths and checksums are written by fixed
logic at the format's offsets. A format needs 2 to 6 rewrites (Interface,
section Formats). A header that needs more than ``REWRITE_LANES`` takes a
second pass, and its link's ready is low for that cycle. With 6 lanes or more,
every format passes in one cycle.

State update
~~~~~~~~~~~~

Each slice keeps one 64-bit state word per index: sequence (32 bits),
running checksum (16) and flags (16, bit 0 valid). Learning sets it to
sequence 0, checksum 0 and flags 1. A compressed header reads the word, writes
back the sequence plus one and the checksum plus the ones' complement sum of
its carried words, and carries the low 16 bits of the new sequence and the new
checksum (Interface, section Compression). Headers to one index are updated in
the order of arrival, back to back included.

The state store is four register files with one read and one write port. Index
bits 8:7 select the file and bits 6:0 the word. A read of the word written at
the same clock edge returns the old data. A read of any other word returns its
current contents.

Pipelines
---------

Clock edges are counted from the input transfer, which is edge 0 and loads the
input register. Cycle ``n`` ends with edge ``n``, and the work listed for a
cycle is registered at its end. The output register is loaded at the end of
the last cycle but one and offers the window in the last cycle, whose end is
the output transfer when the link is ready. Work may move between cycles where
timing needs it. The cycle counts between the transfers are fixed, and they
count no contention.

Ingress, 13 cycles from ``port_rx`` to ``buf_tx``:

=====  ===========================================================================
cycle  work
=====  ===========================================================================
1      parse of Ethernet, the VLAN tag, IPv4 or IPv6 and UDP, giving the format
2      key, static fields, source address compare and size tests
3      set, lane select, length tests and the IPv4 checksum sum
4      lane insert, IPv4 checksum test, and the lookup request into the slice's output register
5      the request crosses to the top, and the replica SRAMs take the set at the end of the cycle
6      replica read, both ways registered in the top
7      compare of both ways, the full and local flags, into the response register
8      the response crosses into the slice's input register
9      compress or raw decision, payload shift and output lengths, and the state read, for which the register file takes the index at the end of the cycle
10     state update with bypass, written back at the end of the cycle
11     fabric header assembly
12     merge of the fabric header and the shifted payload into the output register
13     the output register offers the window on ``buf_tx``
=====  ===========================================================================

The request is taken at the end of cycle 5 and its response is valid in cycle
8, three cycles later. The rewrite lanes need only the parse, so they work in
cycles 3 and 4, and the sum of the carried words is formed in cycles 5 and 6
while the lookup is in the top.

Egress, 8 cycles from ``buf_rx`` to ``port_tx``:

=====  ===========================================================================
cycle  work
=====  ===========================================================================
1      fabric header decode, and the template SRAMs take the index at the end of the cycle
2      template read with its data registered, and lane select from the carried bytes
3      lane insert and length fields
4      first half of the checksum update and of the payload shift
5      second half of the checksum update and of the payload shift
6      merge of the header and the payload
7      output register, with ``len``, ``bytes``, ``consumed`` and ``error``
8      the output register offers the window on ``port_tx``
=====  ===========================================================================

Stalls and contention
~~~~~~~~~~~~~~~~~~~~~

Each direction passes one header a cycle. A link that is not ready holds the
header that it concerns and those behind it, and no header is dropped,
duplicated or reordered. The lookup response cannot be held, so the ingress
keeps what arrives during a stall. Besides the links, only these events hold
a header, and the latency limits do not count them:

=================================================================  ===============================================
event                                                              held for one cycle
=================================================================  ===============================================
allocator access to a replica (read, entry write, clear, sweep)    lookups of the slice whose replica it is
template write to a bank                                           that slice's egress read of the same bank
state initialization                                               that slice's state update
second pass of a header                                            the ready of its link
=================================================================  ===============================================

Replica writes happen once for each context learned, for each key command and
for each entry that a sweep invalidates. A key that is already being learned
is dropped at step 1 after one read of one replica, and a full set raises no
request, so the allocator's load stays small against the spare cycles derived
under Budgets. A sweep is the exception. Its reads take one of slice 0's
lookup cycles in five while it runs, more than the spare at 64-byte frames, so
slice 0's port link can be held for some cycles of each sweep.

State update and bypass
~~~~~~~~~~~~~~~~~~~~~~~

The register file takes a header's index at the end of cycle 9 and returns the
word in cycle 10, where the update is computed and written back at the end of
the cycle. The header directly ahead is written at that same edge, and its
write is not seen by the read. The bypass forwards exactly that write. When
the write taken at the edge of the read that an update uses has the same
index, its word replaces the read data, whether that write was an update or a
state initialization. Every earlier write is returned by the register file.
Back-to-back headers to one index therefore take the bypass, and headers one
cycle or more apart take the register file.

During a stall the register file reads the index of the header that waits in
cycle 10 again at every edge, so the read that an update uses is the one at
the last edge before it, and the bypass rule above holds across stalls. A
state initialization takes the write port for one edge. The pipeline holds for
that edge only when a header waits in cycle 10, and otherwise advances beside
it. An index is initialized only while no header that uses it is in the
slice.

Model checking
~~~~~~~~~~~~~~

The learning protocol and the state update pipeline are model-checked in
Murphi at the smallest size at which requests collide (``make model``, outside
CI, each run limited to five minutes).

The learning model follows messages, not cycles. It holds two slices, one set
of two ways, a key for each slice with two values of the static fields, two
values of slice 0's host registers, and a packet buffer of one header, with
the lookups, the learn requests, the allocator, the replicas, the template and
state writes, headers in flight to the egress, and the invalidate and release
commands. It checks that a key is held by at
most one valid entry, that a valid entry is reserved and the replicas agree,
that a reserved way is never given out, that a hit finds its template and
state written, that no template or state is written for an index that a
header in flight holds, that every header is restored from the template of the
key and static fields it was compressed with, that a waiting request is passed
over at most once, that every request, command and header can still finish,
and that no header is compressed with, or restored from, a context whose
template holds another source than its own, across host register writes and
their sweeps. It leaves out other sets, raw headers after their lookup,
``lookup_ready``, the key table clear, the read command, the counters, the
host registers of slices other than slice 0 and the ``local`` test. One set holds every collision of the
design, because sets share only the allocator.

The pipeline model steps cycles 9 and 10 with the register file's
read-during-write behaviour, the bypass, the state initialization and the
stall, for two indices, and carries only the sequence. It checks that every
update uses the word last written for its index and that the sequence counts
the headers of its index in order, and that the pipeline can always empty.

Both models pass, the learning model in 2.5 million states and 150 s on one
thread and the pipeline model in about 500 states. Each was also run with a
fault put in, and each fault was found:

============================================================  ====================================================
fault                                                         counterexample
============================================================  ====================================================
step 1 drops a request only if its key was the last written   a second request for a key passes after another
                                                              key's write, and the key is held by two valid
                                                              entries
release without its drain                                     a header taken from the packet buffer before the
                                                              release is restored from the next key's template
invalidate without its drain                                  a header still in the ingress reaches the packet
                                                              buffer after software found it empty, and its way
                                                              is given to a new key
no bypass                                                     the second of two back-to-back headers to one index
                                                              reads the state from before the first
a held edge reads the index of the header in cycle 9          a header held in cycle 10 by a state initialization
                                                              updates from unknown read data
============================================================  ====================================================

Building the models settled these points, which the sections above follow.
Step 1 compares the key alone, so a request whose key a valid entry holds with
other static fields is dropped and counted in ``LEARN_DUP``. Both drains are
needed. The invalidate's drain flushes the ingress, so that software's look at
the packet buffer sees every header of the index, and the release's drain
flushes the egress, where a header taken from the packet buffer may wait for
its template.
Releasing an index that is still valid is a software error. Round robin passes
over a waiting request at most once for each other slice with a request, and a
key command is not counted as one.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

================  ===============================================  ==========================================
clock             frequency                                        serves
================  ===============================================  ==========================================
``core_clk``      1.44 GHz (694.4 ps) at freeze, 1.5 GHz after     the slices and the top's core logic
                  the ECO (666.7 ps)
``fabric_clk``    400 MHz (2.5 ns), asynchronous to ``core_clk``   the AHB slave and its half of the crossing
both, scan shift  100 MHz                                          the scan chains
================  ===============================================  ==========================================

``core_clk`` enters on the south edge at the spine, runs up the spine and
branches to each slice's clock pin, which stands at the middle of the slice's
spine edge, so the four branches are of one length. The top's own registers
are balanced to the slices' latency from clock pin to register, read from the
slice's timing views, so that paths between slice and top registers see little
skew. One skew is built in on purpose: the trunk buffer of the south row
(slices 0 and 1) is the RVT cell of the others' footprint, swapped in after
routing, which clocks that row 13.0 ps later at SS and about 5 ps later at
FF. The crossing links from the north buffer ports end in that row, and on
sign-off's reading they needed the time, which the row's outputs and input
hold could give (section Link budgets; Runs, record A later clock for slice
row 0). ``fabric_clk`` enters on the west edge at the channel and serves only the
AHB slave and the fabric half of the crossing.

The AHB crossing is a four-phase request and acknowledge handshake. The fabric
half holds the address, direction and data stable from request to
acknowledge, and the core half holds the read data likewise. Each side takes
the other's handshake signal through a two-stage synchronizer that resets to
the busy value, so that a side leaving its own reset starts no transfer until
it has seen the other side idle. The core half also sends a ready state, by
which the fabric half ends an access with ERROR while the core is in reset or
not yet ready.

Resets
~~~~~~

``core_rst_n`` and ``fabric_rst_n`` are asynchronous inputs, active low. Each
passes a two-stage reset synchronizer in its own domain, and the registers
behind it use synchronous reset. Datapath registers have no reset and are
qualified by a valid bit that has one. The synchronizer samples the raw
reset's assertion as well as its release, so its clock must run while the
reset is low. In scan mode the
pin drives the reset directly.

A reset acts at the third rising edge of its clock after the pin falls, and
it ends at the second rising edge after the pin rises, when the synchronizer
releases. A pin edge that comes too close to a clock edge for the
synchronizer's first stage is seen one edge later.

At the edges before a reset acts, the logic behind it still works. The links
take and offer transfers at them as before, and what the core side takes is
lost with the rest of the core reset. At the edge at which the core reset
acts, ``bufN_rx_ready`` is already low, but ``portN_rx_ready``,
``bufN_tx_valid`` and ``portN_tx_valid`` come from registers that the reset
clears at that edge, so a transfer can still take place there. A window taken
on ``portN_rx`` at that edge is lost, and one offered on ``bufN_tx`` or
``portN_tx`` leaves whole. The AHB slave likewise takes address phases and
write data until its reset acts, and from that edge until the reset ends it
takes no transfer and drives ``ahb_hreadyout`` high with OKAY. A write
starts its crossing at the third edge after its data phase at the earliest,
and a fabric reset that fell before its data was taken wins that edge, so
such a write is abandoned whole. A write whose data was taken before the fall
completes whole or is abandoned, as the table gives for an access in the
crossing.

After the edge at which a reset acts, no port takes or offers a transfer of
the logic behind it until the reset has ended. The AHB slave takes its first
transfer at the first edge after the reset ends. ``bufN_rx_ready`` rises at
that edge, so the first buffer-link transfer is at the second edge after the
reset ends (the fourth after the pin rises). ``portN_rx_ready`` waits for the
clear of the key table (section Learning). An AHB master on the same fabric
reset, synchronized the same way, takes its first transfer no earlier than
the slave can.

Each reset alone has this effect:

=======================  ==================================================  ==================================================
effect                   ``core_rst_n`` alone                                ``fabric_rst_n`` alone
=======================  ==================================================  ==================================================
logic reset              every slice, and the top's core logic, allocator,   the AHB slave and the fabric half of the crossing
                         counters, host registers and core half of the
                         crossing
headers                  headers inside the block are lost, and windows      traffic goes on
                         offered on ``buf_tx`` and ``port_tx`` are
                         withdrawn
key table and contexts   every entry is cleared in 256 cycles after the      unchanged, and core registers keep their values
                         reset ends, so every context is lost
links                    ``portN_rx_ready`` low until the clear ends,        unchanged
                         ``bufN_rx_ready`` low until the first edge after
                         the reset ends
AHB                      a read of a core register ends with ERROR and has   the slave takes no transfer and drives
                         no effect when its address phase ends up to 3       ``ahb_hreadyout`` high with OKAY, as AHB-Lite
                         core cycles and one fabric cycle after the reset    requires of a slave in reset
                         ends (4.6 ns at 1.44 GHz), and a write when its
                         address phase ends up to 3 core cycles after it
                         (2.1 ns), while ``ID`` still answers
access in the crossing   ends with ERROR, unless the core side had           abandoned on the fabric side, while the core side
                         acknowledged it before the reset. Then it ends      completes it whole or not at all, then returns
                         OKAY, and the reset clears what it wrote            to idle
=======================  ==================================================  ==================================================

The link rule that ``valid`` stays high until the transfer holds outside a
core reset. Host registers read zero after a core reset, so software writes
them again before traffic is compressed.

Each reset must stay low for at least 20 ns, which is 8 fabric cycles and
about 29 core cycles at 1.44 GHz (30 at 1.5 GHz). That covers the reset's own
synchronizer and, with margin, the crossing's return to idle on both sides, so
that an access that the reset cut has ended on both sides when the reset ends.
It does not make the first core register access after a core reset succeed,
which waits for the core half's ready state as the table above gives. The
pipelines and the allocator need one cycle of synchronized reset, which the
synchronizer gives well within the figure. The derivation, with
``Tc`` = 0.694 ns and ``Tf`` = 2.5 ns:

=================================================================  ===================  ===================
step                                                               ``fabric_rst_n``     ``core_rst_n``
=================================================================  ===================  ===================
the resetting side passes its synchronizer and clears its half     3 Tf = 7.5 ns        3 Tc = 2.1 ns
the other side sees the handshake fall through its synchronizer    3 Tc = 2.1 ns        3 Tf = 7.5 ns
the other side drops its own handshake and ends an access          1 Tc = 0.7 ns        1 Tf = 2.5 ns
shortest reset                                                     10.3 ns              12.1 ns
=================================================================  ===================  ===================

Both resets together need the longer of the two own-side steps, 7.5 ns. The
20 ns figure leaves 7.9 ns, about three fabric cycles, over the longest case.
It rests on the crossing as described under Clocks. If the crossing needs
more, this table and the figure above are the only places to change.

Test
~~~~

The design is full scan. Scan flops are SDFH cells, swapped in after the
floorplan and stitched by location after the first placement. Each slice has 8
chains and the top 4, each slice chain on its own top-level port (Interface,
section Block ports). With about 20,000 flops a slice, a slice chain holds
about 2,500 flops and loads in 25 us at 100 MHz. No chain ends on the first
stage of a synchronizer. Clock gates are ICG cells behind ``hpr_clock_gate``,
with their test enable on ``scan_en``. ``scan_mode`` is low in functional
operation, and high it routes each reset pin around its synchronizer.

Floorplan
---------

::

                    north edge: buffer links
       +------------+---------------------+------------+
       |  slice 2   | R2 R2 | ctl | R3 R3 |  slice 3   |
       |  (R0)      |       |     |       |  (MY)      |
       +------------+  channel, 10 um, AHB from west    +
       |  slice 0   | R0 R0 | ctl | R1 R1 |  slice 1   |
       |  (R0)      |       |     |       |  (MY)      |
       +------------+---------------------+------------+
                    south edge: port links, core_clk, scan

The slices stand in two rows of two, with the top's spine between the columns.
Slices 1 and 3 are mirrored about the Y axis, so every slice's ``lookup_*``,
``learn_*``, ``table_*`` and ``mgmt_*`` pins face the spine. The slices stand
8.64 um (32 rows) in from the north and south edges, and these strips hold the
top's buffer for every port. The plan's 5 um strips were tried at 16 rows
(4.32 um): with 4,300 port buffers, the hold buffers of the links and the via
stacks of as many links, they were the most crowded place of the die and left
2,186 router violations (Runs, runs 13 and 16). The port links of slices 0
and 1 and the buffer links of slices 2 and 3 reach their slice across a strip.
The others cross the other row's slice on M7, which the slices leave free. Each replica, four SRAMs in
two columns of two, stands beside its slice, with its pin edges facing the
slice and the compare logic. The allocator, the AHB slave and the crossing
stand in the middle column at the channel, and the AHB pins sit on the west
edge at the channel.

In a slice the port side is south and the buffer side north, so ingress flows
north and egress south. The ingress half lies on the spine side next to the
lookup pins, with the four state register files beside its update stage. The
eight template SRAMs stand in four columns of two along the far edge, bank 0
south and bank 1 north, each column one quarter of the template, with their
pin edges facing the egress half. Their exact arrangement is chosen by trial
placement, by congestion and by the template read slack. The slice uses M1 to
M6 and the top M1 to M7.

Utilization is standard-cell area (taps and buffers included, fill and decap
not) over the core area less the macros' area. The slice outline is fixed at
RTL freeze to give 58% on the routed design. The sign-off's figure counts the
macros as well and reads higher, and both are reported.

Slice outline, from the first synthesis (47,229 cells, 16,643 flops) and its
first placement:

=======================================================  ==================
item                                                     figure
=======================================================  ==================
cell area after placement and repair, taps included      9,191 um2
template SRAMs, 8 of 16.72 x 84.0 um                     11,236 um2
state register files, 4 of 8.36 x 33.6 um                1,124 um2
core area, macros plus cell area over 0.58               28,200 um2
outline                                                  157.25 x 181.44 um
sign-off's utilization (cells and macros over core)      about 77%
=======================================================  ==================

The template columns take 4 x 16.72 = 67 um of the width and 168 um of the
height, which sets the outline's height. At RTL freeze the same formula is
applied to the cell area of the routed design, since the clock tree and hold
repair add cells.

Proposed outline at RTL freeze (commit ad5c3a0), from the routed slice of run
18 (Runs):

=======================================================  ==================
item                                                     figure
=======================================================  ==================
routed cell area, taps, tree and repair included         10,532 um2
template SRAMs and state register files                  12,360 um2
utilization in the present outline (157.25 x 181.44 um)  68.2%
core for 58%, macros plus cell area over 0.58            30,519 um2
core at the present height of 179.28 um                  170.23 um wide
outline, 100 x 1.728 um by 21 x 8.64 um                  172.8 x 181.44 um
die area                                                 31,353 um2
utilization in that outline                              57.8%
=======================================================  ==================

The outline keeps the height and the 1.728 um step, so that the four copies
stay on the top's tracks. The top grows by twice the added width, to
482.11 x 388.8 um. On this outline the routed slice has 11,321 um2 of cells,
62.1% on the plan's basis (run 34): the stronger link output drivers, the
hold buffers and the routed repair took the rest of the room. Most of the
hold buffers stood on scan links between registers under different clock
gates and on paths that the repairs before routing read short and the
routed wires did not: with the chains run through one gate's registers
after another and hold repaired on the routed design (the ports' paths
after the tree), the routed slice of run 75 has 10,479 um2 of cells, 57.5%
on the plan's basis (Runs, record Slice utilization at the frozen outline).

The top's height is a strip, a slice, the channel, a slice and a strip, 8.64 +
181.44 + 8.64 + 181.44 + 8.64 = 388.8 um. Its width is a slice, the spine and a
slice, 172.8 + 136.51 + 172.8 = 482.11 um, rounded up to the 1.728 um step. The
spine's width follows from the replicas and the top's own cells. In each row it
holds two replicas of two SRAM columns (67 um) with their halos. The top's own
cells take 2,818 um2 at synthesis, and the port buffers in the strips a part of
that, so area alone asks for far less than the rest of the spine. The spine
keeps about 70 um beside the replicas for the allocator, the AHB slave, the
hold buffers that the SRAM inputs need and the pin access along the slices'
spine edges. The strips are rows of cells 8.64 um tall. The channel is 8.64 um
tall, within the specification's 10 um, and holds rows only in the spine and in
the first 3.5 um at the west edge, for the AHB pins' buffers: over the slice
columns it is left to the links' vias.

Pins and channels:

=======================  ==============================================  ===============  =========================================
edge                     signals                                         count            room
=======================  ==============================================  ===============  =========================================
block south              port links, ``core_clk``, ``core_rst_n``, scan  4,360            510 um, M5 and M7 at every second track give 9,300 places
block north              buffer links                                    4,284            as the south edge
block west               AHB, ``fabric_clk``, ``fabric_rst_n``,          92               at the channel
                         ``block_id``
slice south              port link                                       1,071            190 um, M5 at every second track gives 1,979 places
slice north              buffer link                                     1,071            as the south edge
slice spine edge         lookup, learn, table, mgmt, clock, reset, scan  813              190 um on M4 and M6, 6,900 tracks
=======================  ==============================================  ===============  =========================================

An M7 crossing carries the 1,071 nets of one link over a slice 172.8 um wide,
which has 2,700 M7 tracks, so it takes 40% of them. The rest carries the
straps that join the top's mesh to the slices' M6. The channel between the
rows is 8.64 um wide, within the specification's limit for plain channels. It
carries the AHB from the west edge to the middle column and the vias by which
the crossings reach the slices' pins.

Link pins. Each slice edge holds its 1,071 link pins in pairs of neighbouring
M5 tracks, the port pin on the first track of a pair and the buffer pin on the
second, spread evenly over the edge in the order that pin placement gives.
In a column the north slice's port pins and the south slice's buffer pins
therefore face each other across the channel on neighbouring tracks, and both
come down from M7 to M5 there without crossing. The top's M5 straps stand
every 5.4 um, centred so that the pattern is its own mirror image across the
die; every slice meets them at the same places of its edges, mirrored or not,
and keeps 0.4 um on either side of each strap pair free of pins. At the top
each link's die pin stands in line with its slice pin: on M5 on the same
track for a link to the slice next to the edge, and on the nearest M7 track
clear of the M7 straps for a link that crosses the other row. The crossing
links keep to M7 over the slices and use M5 and M6 only in the strips and the
channel, which holds neither cells nor M5 and M6 straps over the slice
columns. With pins placed for wire length alone the router left 12,690
violations at the top; so placed, and with the channel clear, none (Runs,
runs 11 and 20).

Power grid
----------

The slice's grid is M1 and M2 rails with M5 straps every 2.7 um and M6 straps
every 5.4 um, which reach the SRAMs and register files and are brought out as
M6 pins, a VSS and a VDD pin 0.384 um apart in each pair and a pair every
5.4 um. With M1 rails alone and M5 straps every 5.4 um the static drop was
2.1% against the slice's 1.0%, and with straps every 2.7 um 1.24%; with both
rails it is 0.61% (Runs, runs 10, 12 and 14).

The top's grid runs from M9, which holds the block's supply pins, down to the
slices' M6 pins and the top's own rows. The chip feeds it from horizontal
straps on the pad layer every 10.8 um, VSS and VDD alternating, each joined to
every M9 strap of its net that it crosses (Integration notes, section Power).

=====  ==========  ========  ==================  ==============================================
layer  direction   width     pitch of one net    place
=====  ==========  ========  ==================  ==============================================
M1     horizontal  0.018 um  rails               the top's rows
M5     vertical    0.12 um   5.4 um              the top's rows, not in the channel over the
                                                 slice columns, and a pair over the last
                                                 0.4 um of each row that ends at a key table
                                                 SRAM
M6     horizontal  0.288 um  5.4 um              as M5
M7     vertical    0.544 um  10.665 um           the whole die, a pair on each slice's centre
                                                 line
M8     horizontal  1.6 um    5.4 um              the whole die, over a slice beside each of its
                                                 M6 pin pairs
M9     vertical    1.92 um   5.948 um            the whole die, a pair on each slice's centre
                                                 line
=====  ==========  ========  ==================  ==============================================

Every crossing of two layers of one net carries a via array. V6 onto a
slice's M6 pin is 4 x 7 cuts at a 0.078 um pitch (0.29 ohm), V7 7 x 21 cuts
(0.056 ohm) and V8 14 x 17 cuts at a 0.114 um pitch (0.027 ohm). The V6 cut
pitch keeps the cuts at the deck's 45 nm spacing, and the V8 pitch keeps the
arrays whole in the GDS.

The static IR drop limit of 3% a rail is shared between the levels, whose
drops add. The slice's grid is given 1.0%, from its M6 pins to every cell and
macro, and the top's grid 2.0%, from the chip grid's connections to the
slices' pins and the top's own cells. At the 0.7 V of the typical corner,
where the drop is analysed, that is 7 mV and 14 mV.

Currents in the sign-off analysis of commit deefb60, at 0.7 V:

=========================================  ========  =================
load                                       power     current a rail
=========================================  ========  =================
four slices, 131.5 mW each                 526.0 mW  751 mA
16 key table SRAMs, 4.0 mW each            64.1 mW   92 mA
the top's cells                            16.5 mW   24 mA
block                                      606.6 mW  867 mA
=========================================  ========  =================

A slice counts with the 119.5 mW of its own workload run on top of the
12.0 mW that its Liberty view gives, and the SRAMs with their Liberty power,
which is above the 3 mW that the specification assumes for each. The analysis
puts a slice's whole current on its 34 M6 pins of each net at the slice's
centre line, 5.5 mA a pin and 1.04 mA for each micron of the line. The
slice's real current is spread over its area, so this is the harder case,
and the grid is built for it. A VSS and VDD strap pair on M7 and on M9 stands
on each centre line: the M7 and M9 pitches are the 309.288 um between the two
lines divided by 29 and by 52. Over a slice each M8 strap lies 0.36 um beyond
the M6 pin of its net, with 1.1 um to the other net's strap, so that a pin's
current rises from M7 to M8 at once. Every slice, mirrored or not, has its
pins at the same heights, so one M8 pattern serves all four.

The top's own rows take their supply from M1 rails and the M5 straps every
5.4 um. A row that ends at a key table SRAM gets one more M5 pair over its
last 0.4 um, since its end could lie 4 um from the nearest strap, and a clock
buffer there dropped 11 mV in the 0.018 um rail (Runs, record Top supply).

The worst point lies on a slice's centre line midway between two chip straps
of one net. Its drop, estimated layer by layer:

===================================  ================================================  =======
path                                 figures                                           drop
===================================  ================================================  =======
M9 and M8, from the chip straps to   0.186 x 1.10 ohm/sq x 1.04 mA/um x 21.6 um        4.6 mV
the line
connections of the chip straps       about 10 mA into the three points of a crossing   1.0 mV
M8 between the V8 and V7 arrays      0.4 um x 0.25 ohm/um x 5.5 mA                     0.6 mV
V8 and V7                            11 mA x 0.027 ohm, 5.2 mA x 0.056 ohm             0.6 mV
M7, pin to M8 strap                  0.36 um x 0.74 ohm/um x 5.2 mA                    1.4 mV
V6                                   5.2 mA x 0.29 ohm                                 1.5 mV
into the slice, the M6 pin from the  0.32 um x 1.32 ohm/um x 5.2 mA                    2.2 mV
line to the M7 strap
total                                                                                  11.9 mV
===================================  ================================================  =======

The first row treats the mesh as a sheet fed along rows P = 21.6 um apart,
with a line sink of i = 1.04 mA/um across them. Midway between the rows it
drops 2G/pi^2 x R x i x P = 0.186 R i P, where G is Catalan's constant and R is
the geometric mean of one net's sheet resistances across the line (M8 with
the slice's M6 pins, 1.14 ohm/sq) and along it (M9 with M7, 1.07 ohm/sq). The
estimate takes 95% of a pin's 5.5 mA through the M7 strap on the line, since
the next strap of its net stands 10.7 um away.

The sign-off analysis of commit deefb60 reads 6.90 mV (0.99%) on VDD and
6.83 mV (0.98%) on VSS, at slice 1's pins on its centre line, within the top's
14 mV. The estimate, 11.9 mV or 1.70%, is above it: in the analysis the M7
strap on the line carries 86% of the slice's current, not 95%, and the sheet
model of the first row, the least certain figure, overstates the spread
between chip straps. The old grid of commit b3293c0 with the same feed read
6.56% and 7.58% (Runs, record Top supply). The whole run of the final top
(run 41, commit b42e2e5) reads 7.78 mV, 1.11%.

Budgets
-------

Timing
~~~~~~

================================================  ==================  ==================
item                                              at freeze           after the ECO
================================================  ==================  ==================
period                                            694.4 ps            666.7 ps
setup uncertainty, the locked 3% of 694.4 ps      20.8 ps             20.8 ps
hold uncertainty                                  8 ps                8 ps
derates on cells and nets, early and late         5%                  5%
derates on SRAMs and register files               10%                 10%
port links at the block, 40%                      277.8 ps            266.7 ps
buffer links at the block, 50%                    347.2 ps            333.3 ps
AHB, 45% of the fabric period                     1,125 ps            1,125 ps
================================================  ==================  ==================

The SRAMs and register files have typical views only, so their derate is 10%
and every figure that rests on them is an estimate. The ECO raises the clock
by 4.2% and may resize or swap at most 3% of the instances of a level and add
at most 1%.

The rounds on the final layouts (runs 75 and 83), with sign-off's setup
slack at SS and hold slack at FF in ps (round 0 at 694.4 ps, the later
rounds at 666.7 ps), and the changed cells as a share of the frozen level's
standard cells (Runs, section ECO rounds). Each round times the ports as
sign-off does (Runs, record ECO timed as sign-off reads it), and the top's
rounds read the slice's round 2.

=====  =========  ======  =====  =====  ===============  =====  =========================
round  level      setup   hold   added  resized or       SLVT   sign-off
                                        swapped
=====  =========  ======  =====  =====  ===============  =====  =========================
0      hpr_slice  +17.0   +10.8  0      0                12.6%  PASS (run 75)
1      hpr_slice  +2.0    +10.2  0.82%  0.01%            12.9%  PASS
2      hpr_slice  +6.3    +10.2  0.82%  0.06%            12.9%  PASS
0      hpr_top    +10.3   +8.3   0      0                2.1%   PASS (run 83)
1      hpr_top    -1.1    +7.0   0      0.14%            2.2%   slack check only
2      hpr_top    +2.9    +7.0   0      0.15%            2.2%   PASS
=====  =========  ======  =====  =====  ===============  =====  =========================

The top's rounds on the slice's round 1 left three crossing ready inputs
up to 2.3 ps short (``buf1_tx_ready`` into slice 1 the worst). Each runs
from a port buffer already in SLVT over some 200 um of M7 across the other
row's slice, where no buffer can stand, so neither a swap nor a size at the
top reaches it. The slice's round 2 takes link targets from those rounds
(Runs, record Link targets for the slice's second round), which shorten
the ready inputs' paths inside the slice, and the top's rounds on its
views meet 666.7 ps.

Link budgets
~~~~~~~~~~~~

Every link between a top pin or a top register and a slice register is timed
at the top on the slice's timing views. Port delays on both levels count from
the mean clock arrival at the level's registers, and the top's registers are
brought to the slices' mean arrival by delay buffers ahead of their clock
taps beside the clock pin, so that both levels count from the same time. The
clock reaches a slice's pin at about 188 ps at SS and the slice's registers
205.5 ps later on average, so the top's registers stand at about 405 ps (runs
81 and 83, whose trees are the same). The two clock paths share only the
clock pin, and the 5% derates cost each boundary path about 40 ps at SS (27 ps
on the late launch, 13 ps on the early capture). On a port link that cost
does not depend on the tree: the launch counts from the reference register's
clock arrival, and the check takes no common clock path back on it, also
where the reference's taps hang on the trunk (Runs, record Spaced ready
crossings). That cost is part of the inside share of each link.

The outside share at the top's pins is the specification's (40% for port
links, 50% for buffer links). A slice is one partition for four places, and a
link that crosses the other row's slice in one place runs to its own edge in
another, so the slice's budgets take the worst place of each link:

=============================  ========================  =============================================
slice ports                    input -max, -min          output -max, load, slew
=============================  ========================  =============================================
``port_rx_*``, ``port_tx_*``   40% + 110 ps, 5%          40% + 120 ps, 56 fF, 90 ps
``buf_rx_*``, ``buf_tx_*``     50% + 110 ps, 5%          50% + 120 ps, 56 fF, 90 ps
``port_tx_ready``,             their link's share with   (inputs only)
``buf_tx_ready``               90 ps in place of 110
inputs from the top            40%, 3%                   (inputs only)
outputs to the top             (outputs only)            60%, 5 fF
=============================  ========================  =============================================

The 110 and 120 ps are the top's port buffer and its crossing wire, about
200 um of M7 over the other row's slice, as sign-off reads them. Its
extraction lumps each straight M7 run into one resistor with the coupling
at the far end, which reads such a wire about 25 ps slower than the flow's
own extraction (76 against 49 ps, run 41). The two ready inputs fan out to
every output register's enable, so the slice cannot give them more than
90 ps of its share. Their crossings keep the two M7 tracks on either side
empty (a rule of five times M7's spacing), so that sign-off's extraction puts
no neighbour's coupling on the far end of the run: 41.6 ps with 126.6 ps of
slew at the pin into slice 0 (run 83), where a neighbour on the next track
had made it 77.9 ps with 236 ps (run 81). A wider wire cannot be drawn, since
ASAP7's cuts must be as wide as their metal. The least input delay of 5% (34.7 ps) is
what the top guarantees ahead of a link input at FF: over a crossing its
BUFx16f port buffer and wire give it, and on a link to its own row the top
adds hold buffers, which fit there since such a link spends no time on a
crossing. Without this credit the slice padded every link input with hold
buffers, 144 ps at SS, and the top missed by 150 ps (runs 18 and 20). The
56 fF load is the routed crossing at the slice pin (52.5 fF measured, run
20), and the 90 ps edge keeps the far end of a crossing within the top's
320 ps slew limit; the flow sizes these drivers for 50 ps.

The links from the top's registers (inputs from the top) take 3% of the
period (20.8 ps) as their least input delay, in both modes: the top drives
each from a register through its own buffers, and on run 60 every such
input kept at least 31.4 ps of hold at the top at FF. Without it the slice
padded a table input with four hold buffers once its hold was repaired on
the routed design, and its view asked the top 40 ps more setup there.

Sign-off reads a crossing slower than the share above: on the top of run 60's
routes it read the port buffer and crossing of ``buf1_rx_valid`` at 117 ps
with 289 ps of slew at the slice pin, and the slice's view asks more setup
at such an edge. The slice's layout therefore repairs every port and buffer
link input as if it came 40 ps later than its share (link targets, set in
``flow/hpr_slice/setup.tcl``); synthesis, the views and sign-off keep the
shares above (Runs, record Slice utilization at the frozen outline).

Measured on the routed design (run 57, commit abf6cec, with the slice of run
48), worst of each class, in ps: the top's final stage on the slice's views
and the project's flat timing across both netlists, both on the flow's own
parasitics, at SS for setup and FF for hold:

======================  ===========  ============  ============  ===========
class                   outside      setup, views  setup, flat   hold, views
======================  ===========  ============  ============  ===========
port, own row, in       277.8 ps     +20.0         +21.1         +9.2
port, crossing, in      277.8 ps     +16.7         +17.7         +11.2
buffer, own row, in     347.2 ps     +9.2          +10.3         +11.6
buffer, crossing, in    347.2 ps     +3.4          +4.4          +10.9
port, own row, out      277.8 ps     +87.8         +108.4        +51.9
port, crossing, out     277.8 ps     +30.6         +40.4         +77.7
buffer, own row, out    347.2 ps     +89.1         +102.5        +27.4
buffer, crossing, out   347.2 ps     +23.8         +41.0         +65.0
replica, in             (register)   +9.5          +9.3          +38.2
replica, out            (register)   +5.8          +6.5          +15.5
======================  ===========  ============  ============  ===========

Sign-off's own timing of the same layout reads the crossing inputs 11.5 ps
worse than the flow, -8.1 ps at worst over 10 endpoints (-8.2 ps on run 59,
the same top with the rail end-caps), the one class that the budget did
not meet. All ten end in the south row (slices 0 and 1), whose outputs kept
at least 31.8 ps and whose inputs 8.9 ps of hold at FF, so run 60 clocks
that row 13.0 ps later at SS (its trunk buffer in RVT, section Clocks):
sign-off then reads +4.0 ps of setup at SS over all endpoints, +17.8 ps on
the outputs, and +3.0 ps of hold at FF, on ``port0_tx_ready`` into slice 0.
On run 60 the flow's final stage and flat timing on the flow's parasitics
read, worst of each class in ps (setup at SS, hold at FF):

======================  ============  ============  ===========
class                   setup, views  setup, flat   hold, views
======================  ============  ============  ===========
port, own row, in       +32.5         +29.1         +3.4
port, crossing, in      +16.6         +13.1         +11.3
buffer, own row, in     +9.2          +5.7          +11.7
buffer, crossing, in    +15.9         +12.4         +5.1
port, own row, out      +73.4         +77.3         +57.0
port, crossing, out     +30.7         +30.9         +77.7
buffer, own row, out    +89.2         +93.0         +27.3
buffer, crossing, out   +9.5          +9.8          +70.0
replica, in             +9.5          +9.3          +32.4
replica, out            +5.8          +6.5          +15.4
======================  ============  ============  ===========

Sign-off's extraction draws each straight M7 run of a crossing as one
resistor with all the run's coupling on its far node, where the flow's
splits it every 50 ohm; flat timing on sign-off's extraction reads the
crossing buffer inputs at -8.6 ps and outputs at -13.7 ps on run 59, and
-3.8 and -14.7 ps on run 60, and on the flow's +5.2 and +41.7 ps on run 59
(Runs, records End-caps and the extraction of crossings, and A later clock
for slice row 0). On run 57 the views and flat timing agreed within 1.1 ps on
the inputs and the replica links. On the outputs the views read 10 to 20 ps
worse, since flat timing credits common clock path against a slice
register.

The links toward the top are register to register across the boundary: the
launching side keeps 40% of the period for its clock to output and its wire
to the pin, and the capturing side 60% for the spine's wires, buffer trees and
an SRAM setup.

The state update path
~~~~~~~~~~~~~~~~~~~~~

The state update is the one loop that must close in a cycle, from the register
file's read data through the bypass mux and the update to the write data:

==============================================================  ============  =============
item                                                            at freeze     after the ECO
==============================================================  ============  =============
period less setup uncertainty                                   673.6 ps      645.9 ps
register file read data, 218 ps typical with 10% derate         240 ps        240 ps
register file write setup, 50 ps with 10% derate                55 ps         55 ps
left for the bypass mux, a 32-bit increment beside a 16-bit     378.6 ps      350.9 ps
end-around-carry add, and the wires
==============================================================  ============  =============

The 240 ps and 55 ps rest on the register file's typical view and are
estimates. The logic in the last row is derated by a further 5%.

Area, Vt and size
~~~~~~~~~~~~~~~~~

======================  =====================================================================
item                    figure
======================  =====================================================================
slice                   47,091 cells at synthesis (65,000 planned), 172.8 x 181.44 um at 62.2%
                        by the plan's basis routed (run 48)
top                     16,589 cells of its own at synthesis (30,000 planned), 482.11 x 388.8 um
block                   about 290,000 cells and 64 SRAMs as placed
SLVT                    at most 25% of the cells of every level, and at most 22% at netlist
                        freeze, so that the ECO's Vt swaps (at most 3% of instances) stay
                        within the limit
LVT                     unrestricted
======================  =====================================================================

The cell counts are the plan's estimates until the first synthesis, and every
size derived from them moves with it.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

=========  ======  =====  ======
path       design  limit  margin
=========  ======  =====  ======
ingress    13      15     2
egress     8       10     2
=========  ======  =====  ======

The counts are in core cycles without contention. An 800G port at 64-byte
frames (84 bytes on the wire with preamble and gap) delivers 1.190 G frames a
second. One header a cycle is 1.44 G a second at freeze, so 17.3% of the
cycles are spare for the contentions listed under Stalls and contention, and
20.6% at 1.5 GHz.

Verification
------------

The testbench (``tb/hpr_tb.sv``) holds the block as ``dut`` and plays scripts
that ``tests/gen_cases.py`` writes into ``tests/cases/`` from the reference
model (``model/hpr_model.py``). It drives every port link, buffer link, the
AHB slave and both resets, keeps a packet buffer that passes each ingress
output to an egress, and compares every output window, length and byte count,
every counter and every AHB response with the model. A run passes when it
ends with ``BENCH PASS`` and no error. The sign-off's bench check judges the
ten runs below, and ``make sim`` runs the same ten in the cycle-based
simulator.

==========  =====  ===============================================================
run         seeds  content
==========  =====  ===============================================================
workload    1      sustained traffic on the four ports, with the throughput and
                   latency figures
formats     1, 2   every format with changing carried fields and lengths, raw and
                   padded frames, and headers that egress must flag
learning    1, 2   learning on every slice, sequences, static mismatches, foreign
                   destinations, full sets, invalidate and release, duplicate
                   requests, and host address changes of the MAC, IPv4 or IPv6
                   address or the valid bit, with and against traffic, and an
                   IPv4 change while a stalled buffer link holds a header that
                   was tested against the old address
contention  1, 2   learning and key commands against traffic, drains, headers to
                   one index back to back, output stalls
ahb         1      registers, error responses and key table entries
resets      1, 2   each reset alone and both together in mid traffic, at the
                   minimum length, from a random state and in each cycle of an
                   AHB transfer, and a fabric reset in each eighth of a fabric
                   cycle of two pipelined writes, for a master that drops the
                   bus at once and for one whose reset is synchronized
==========  =====  ===============================================================

Seed 2 adds backpressure and gaps, and takes the complement of the block
number. The reset commands that start at a clock edge write the reset pins
after that edge has sampled them, so that the RTL and the routed netlists see
the reset at the same edge.

Further runs check what the bench cannot see at the pins:

==========================  ==========================================================
target                      what it checks
==========================  ==========================================================
``make sim-gates``          the ten runs on both levels' routed netlists
                            (``BUILD_DIR/hpr_slice/final.v`` and
                            ``BUILD_DIR/hpr_top/final.v``) in the four-state
                            simulator, with the kit's cell models and the SRAM
                            models, from an unknown state and without delays
``make formal``             two proofs on ``hpr_ingress`` with every input free,
                            from the first reset on: no window is pushed into the
                            output skid while the skid is full, and no supported
                            untagged header reaches the key stage with bit 4 of
                            byte 14 set
``make sim-checks``         the ten runs with two checkers. One in every slice's
                            state update reports a state word read for a header
                            before its initialization since the slice's reset.
                            One in the top reports a lookup response that the top
                            registers in the 16 cycles after a host register write
                            of the same slice and that is not a miss with both
                            ways reserved, the ground on which the slice's host
                            address inputs have no hold requirement
``make formal-fault``       each proof on an RTL copy with a fault that breaks it,
                            passing only when both proofs fail
``make sim-checks-fault``   learning seed 1 on a copy whose allocator never
                            initializes a state word, passing only when the checker
                            reports it
``make sim-lanes``          seven runs (formats, contention, AHB and reset, both
                            seeds where there are two) on copies of the top whose
                            four slices take 4 and 5 rewrite lanes, where formats
                            1 and 5, or format 5, take a second pass. At the
                            default of 8 lanes no format needs a second pass, so
                            the ten runs cannot show a fault in the comparison of
                            a format's rewrite count with the lane count. The
                            workload and learning runs are left out, since they
                            hold the block to one header a cycle and the ingress
                            to 13 cycles of latency, which fewer than 6 lanes do
                            not give
``make sim-lanes-fault``    formats seed 1 at 4 lanes on a copy whose ingress
                            counts two rewrites fewer than each format has,
                            passing only when the bench reports a wrong
                            compressed window
==========================  ==========================================================

Coverage and mutants are judged by the sign-off on the top's bench, which holds
every slice, so they cover both levels. The mutants that no run can catch are
listed in Design review, section Mutants that cannot show.

Integration rules
-----------------

These rules bind the switch and the software around the block.

* A compressed frame leaves through a port of the block that compressed it.
  Compression is limited to local destinations, so the rule holds when the
  switch forwards by destination MAC. An egress flags and counts a compressed
  header of another block.
* The switch drains the packet buffer of this block's compressed headers
  before it releases ``core_rst_n``, since a core reset loses every context.
* To free a context, software writes an invalidate, waits for ``STATUS`` bit 1
  to fall, waits until the packet buffer holds no header compressed with the
  index, and then writes the release. It never releases an index that is
  still valid.
* Invalidate and release end only when the slices have sent the headers they
  held, so the switch keeps ``bufN_tx`` and ``portN_tx`` moving while a key
  command runs.
* Both clocks run while either reset is low, and each reset stays low for at
  least its minimum length (Clocks, resets and test, section Resets).
* ``block_id`` is static while ``core_rst_n`` is high, and software writes the
  host registers after every core reset.
