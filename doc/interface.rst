Interface
=========

Kokshetau-HPR is seen from outside through four port links, four buffer
links, an AHB-Lite slave, a block number strap, clocks, resets and scan.
Inside, each ``hpr_slice`` is seen by ``hpr_top`` through the lookup, learn,
table and management ports. This document gives everything that a testbench
needs at these boundaries. The function behind them is in the specification.

Conventions
-----------

Byte ``i`` of a 512-bit window is ``data[8*i+7:8*i]``, and byte 0 is the first
byte of the frame on the wire. Multi-byte fields of a frame and of the fabric
header are big-endian, as on the wire. MAC and IP addresses in registers and
keys are numbers whose most significant byte is the first byte on the wire
(``02:00:00:00:00:01`` is ``48'h020000000001``).

``len`` is the frame length in bytes from the destination MAC address to the
end of the payload, without the FCS. On ``portN_rx`` it is at most 16,367,
since a raw header leaves with ``len + 16`` on a 14-bit port, and a longer
frame is forbidden input. Window bytes at and beyond ``len`` are ignored on
inputs. On outputs, window bytes at and beyond ``bytes`` are zero.

Every link is a valid/ready link. A transfer happens on a rising clock edge
where both ``valid`` and ``ready`` are high. Once raised, ``valid`` stays high
and the payload stays unchanged until the transfer. ``ready`` may fall at any
time and never depends combinationally on ``valid``. These rules hold outside
a core reset, which withdraws every window that the block offers.

Block ports
-----------

Clocks, resets and static inputs:

========================  =====  =========================================================
port                      dir    meaning
========================  =====  =========================================================
``core_clk``              in     core clock, 1.44 GHz (1.5 GHz after the ECO)
``core_rst_n``            in     core reset, asynchronous, active low
``fabric_clk``            in     AHB clock, 400 MHz, asynchronous to ``core_clk``
``fabric_rst_n``          in     AHB reset, asynchronous, active low
``block_id[3:0]``         in     block number, static while ``core_rst_n`` is high
``scan_en``               in     scan shift enable, also the clock gates' test enable
``scan_mode``             in     scan test mode, low in functional operation
``scan_in[35:0]``         in     scan chain inputs
``scan_out[35:0]``        out    scan chain outputs
========================  =====  =========================================================

Scan chain ``8*s+c`` (``c`` from 0 to 7) is chain ``c`` of slice ``s``, and
chains 32 to 35 are the top's own.

Port links, for ``N`` from 0 to 3, on the south edge. ``portN_rx`` carries
frames from the port into the ingress of slice ``N``. ``portN_tx`` carries
restored frames from the egress of slice ``N`` to the port.

==============================  =====  ==================================================
port                            dir    meaning
==============================  =====  ==================================================
``portN_rx_valid``              in     a header window is offered
``portN_rx_ready``              out    the ingress accepts it
``portN_rx_data[511:0]``        in     the first 64 bytes of the frame
``portN_rx_len[13:0]``          in     frame length in bytes
``portN_tx_valid``              out    a restored header window is offered
``portN_tx_ready``              in     the port accepts it
``portN_tx_data[511:0]``        out    the restored window
``portN_tx_len[13:0]``          out    length of the restored frame
``portN_tx_bytes[6:0]``         out    valid bytes in the window, 1 to 64
``portN_tx_consumed[6:0]``      out    bytes of the incoming frame that the window replaces
``portN_tx_error``              out    the header could not be restored
==============================  =====  ==================================================

Buffer links, for ``N`` from 0 to 3, on the north edge. ``bufN_tx`` carries
compressed or raw frames from the ingress of slice ``N`` to the packet buffer,
and ``bufN_rx`` carries them from the packet buffer to the egress of slice
``N``. Their signals have the same names and widths as the port links:
``bufN_tx_*`` are those of ``portN_tx_*`` and ``bufN_rx_*`` those of
``portN_rx_*``.

The packet datapath builds the outgoing frame from the window's first
``bytes`` bytes followed by the incoming frame from byte ``consumed`` on. The
outgoing frame's length is ``len``, which always equals
``bytes + (incoming length - consumed)``.

AHB-Lite slave, on ``fabric_clk``, on the west edge:

========================  =====  =========================================================
port                      dir    meaning
========================  =====  =========================================================
``ahb_hsel``              in     slave select
``ahb_haddr[11:0]``       in     byte address
``ahb_htrans[1:0]``       in     transfer type
``ahb_hwrite``            in     write
``ahb_hsize[2:0]``        in     transfer size
``ahb_hwdata[31:0]``      in     write data
``ahb_hready``            in     the previous transfer on the bus has ended
``ahb_hreadyout``         out    this slave ends the transfer
``ahb_hresp``             out    ERROR when high
``ahb_hrdata[31:0]``      out    read data
========================  =====  =========================================================

Fabric header
-------------

Every window that the ingress sends starts with a 16-byte fabric header.

=========  ===============================================================
byte       content
=========  ===============================================================
0          kind (bits 7:6), format (bits 5:3), zero (bits 2:1), index bit 8 (bit 0)
1          index bits 7:0
2          zero (bits 7:4), block number (bits 3:0)
3, 4       sequence number, low 16 bits
5, 6       running checksum
7 to 15    carried bytes ``C0`` to ``C8``, zero where the format has fewer
=========  ===============================================================

Kind 2'b10 is compressed and 2'b01 is raw. A raw header carries only its kind
and the block number, and its other bytes are zero.

Formats
-------

A header is parsed as Ethernet II, at most one 802.1Q tag (TPID 0x8100), IPv4
(version 4, IHL 5, not a fragment: MF and fragment offset zero) or IPv6
(version 6), and UDP (IPv4 protocol or IPv6 next header 17). Any other header
is unsupported and is always sent raw. ``L2`` is 14 without a tag and 18 with
one, and ``L4`` is ``L2 + 20`` after IPv4 and ``L2 + 40`` after IPv6.

======  ==========================  =============  ================================================
code    format                      header bytes   carried bytes in order (offset, size)
======  ==========================  =============  ================================================
0       IPv4                        34             TOS (15,1), identification (18,2), TTL (22,1)
1       IPv4, UDP                   42             as 0, then UDP source port (34,2), UDP checksum (40,2)
2       IPv6                        54             IPv6 bytes 0 to 3 (14,4), hop limit (21,1)
3       IPv6, UDP                   62             as 2, then UDP source port (54,2), UDP checksum (60,2)
4       VLAN, IPv4                  38             tag control high byte (14,1), TOS (19,1), identification (22,2), TTL (26,1)
5       VLAN, IPv4, UDP             46             as 4, then UDP source port (38,2), UDP checksum (44,2)
6       VLAN, IPv6                  58             tag control high byte (14,1), IPv6 bytes 0 to 3 (18,4), hop limit (25,1)
7       VLAN, IPv6, UDP             (66)           never compressed: its header is tested and
                                                   compressed as format 6, so its UDP length is
                                                   not tested
======  ==========================  =============  ================================================

Each carried field is one rewrite. The most that a format needs is 6 (format 5),
and the largest carried size is 9 bytes (format 5). With ``REWRITE_LANES`` of 6
or more every format passes in one cycle.

The key and the static fields
-----------------------------

The key is 191 bits: ``{slice[1:0], dst_mac[47:0], vid[11:0], ipv6, dst_ip[127:0]}``.
``vid`` is 0 without a tag, ``ipv6`` is 1 for IPv6, and an IPv4 destination
is zero-extended.

The static fields are 44 bits that the template holds and that no carried
field, length field or checksum covers:
``{format[2:0], dei, ip_flags_offset[15:0], protocol[7:0], udp_dst_port[15:0]}``.
``dei`` is the tag's DEI bit (0 without a tag), ``ip_flags_offset`` is IPv4
bytes 6 and 7 (0 for IPv6), ``protocol`` is the IPv4 protocol or the IPv6
next header, and ``udp_dst_port`` is 0 where the format has no UDP header.
Format 7 gives format 6 here. The DEI bit is also restored with the carried
tag control byte, so the static field only keeps frames with another DEI
apart.

The source MAC address and source IP address are not in the entry. They are
compared with the slice's host address registers, and a header from any other
source is sent raw.

The set is the exclusive OR of the 24 bytes of ``{1'b0, key}``.

Compression
-----------

A header is compressible when all of these hold:

* its format is supported;
* ``len`` is at least the format's header size;
* the IPv4 total length equals ``len - L2``, the IPv6 payload length equals
  ``len - L2 - 40``, and the UDP length, where the format has UDP, equals
  ``len - L4``;
* the IPv4 header checksum equals the ones' complement of the ones' complement
  sum of the other nine header words;
* the slice's host registers are valid, and the source MAC and source IP equal
  them;
* the destination MAC equals a valid host MAC of any slice (``local``).

A compressible header is compressed when its lookup hits (key and static
fields equal a valid entry). A compressible header whose lookup misses, whose
key matches no valid entry (``key_match`` low) and whose set has an
unreserved way raises a learn request, unless the slice already holds one. A
slice holds a learn request from the decision of the header that raised it,
in cycle 9 (Specification, section Pipelines), until the sixth beat has
transferred, and a header decided in that time raises none. Every header that
is not compressed is sent raw.

Compressed, the window is the fabric header followed by the frame's bytes from
the format's header size on: ``bytes`` is ``16 + min(len, 64) - H``,
``consumed`` is ``min(len, 64)`` and ``len`` becomes ``len - H + 16``. Raw, it
is the fabric header followed by the frame's first 48 bytes: ``bytes`` is
``16 + min(len, 48)``, ``consumed`` is ``min(len, 48)`` and ``len`` becomes
``len + 16``. ``bufN_tx_error`` is high for a frame shorter than 14 bytes,
which is sent raw.

The per-destination state word is ``{sequence[31:0], checksum[15:0],
flags[15:0]}``. Learning sets it to ``{32'd0, 16'd0, 16'd1}``. A compressed
header reads it, and writes back ``sequence + 1``, ``checksum +' S`` and the
flags unchanged, where ``+'`` is the 16-bit ones' complement add
(``t = a + b``, result ``t[15:0] + t[16]``) and ``S`` is the ones' complement
sum of the words ``{C0,C1}``, ``{C2,C3}``, ``{C4,C5}``, ``{C6,C7}`` and
``{C8,8'h00}``. The header carries the new sequence and checksum.
Compressed headers with one index are updated in the order in which they
arrived at ``portN_rx``, back to back included.

Restoration
-----------

The egress sorts each incoming window by its first three bytes:

* kind compressed, block number equal to ``block_id``, format 0 to 6 and
  ``len`` at least 16: the header is restored;
* kind raw and ``len`` at least 16: the 16 bytes are stripped, so ``bytes``
  is ``min(len, 64) - 16``, ``consumed`` is ``min(len, 64)`` and ``len``
  becomes ``len - 16``;
* anything else: the window leaves unchanged with ``portN_tx_error`` high,
  ``bytes`` and ``consumed`` are ``min(len, 64)`` and ``len`` is unchanged.

A restored header is the template of its index with the carried bytes put
back at their offsets, every length field written from the restored length
``len - 16 + H``, and the IPv4 header checksum updated from the template's
checksum over the changed words (RFC 1624, section 3). The payload bytes of
the window follow it. ``consumed`` is ``16 + min(64 - H, min(len, 64) - 16)``
and ``bytes`` is ``H + consumed - 16``.

Latency
-------

Without contention, a header leaves ``buf_tx`` 13 cycles after its
``port_rx`` transfer and ``port_tx`` 8 cycles after its ``buf_rx`` transfer,
counted from transfer edge to transfer edge with the output link ready. One
header a cycle passes in each direction of each slice.

Registers
---------

Word accesses only (``ahb_hsize`` 2, address bits 1:0 zero). Any other size,
an unmapped address, a write to a read-only register, or a write to
``KEY_CMD`` while a command runs ends with ERROR and has no effect. IDLE and
BUSY transfers get a zero-wait OKAY. ``ID`` answers without wait states.
Every other register lies in the core domain and answers after the crossing.
An access to them ends with ERROR and has no effect while the fabric half has
not seen the core half ready, from the start of a core reset until shortly
after its end (an access in the crossing when the reset begins ends as
Specification, section Resets, gives). A read ends with ERROR when its address
phase ends up to 3 core cycles and one fabric cycle after the core reset ends
(4.6 ns at 1.44 GHz and 400 MHz), and a write when its address phase ends up
to 3 core cycles after it (2.1 ns), since the slave judges the core half's
ready state one fabric edge later for a write. While the fabric reset holds
the slave (Specification, section Resets), it takes no transfer, and
``ahb_hreadyout`` is high with an OKAY response.

=============================  ======  ===========================================================================
offset                         access  content
=============================  ======  ===========================================================================
0x000 ``ID``                   RO      32'h4B485052
0x004 ``STATUS``               RO      bit 0 key table cleared after reset, bit 1 command busy
0x008 ``KEY_CMD``              RW      bits 8:0 index, bits 17:16 operation: 1 read, 2 invalidate, 3 release,
                                       0 no command (the write ends OKAY and stores its fields)
0x00C ``LEARNED``              RO      contexts written
0x010 ``LEARN_FULL``           RO      requests dropped with no unreserved way
0x014 ``LEARN_DUP``            RO      requests dropped because a valid entry holds the key
0x020 + 4k ``KEY_DATAk``       RO      bits 32k+31:32k of the entry that the last read command read, k from 0 to 7
0x040 + 0x20s ``HOST_MAC_LO``  RW      slice s host MAC bits 31:0
0x044 + 0x20s ``HOST_MAC_HI``  RW      bits 15:0 host MAC bits 47:32, bit 31 valid
0x048 + 0x20s ``HOST_IPV4``    RW      slice s host IPv4 address
0x04C + 0x20s ``HOST_IPV6k``   RW      host IPv6 bits 32k+31:32k, k from 0 to 3 (offsets 0x04C to 0x058)
0x100 + 0x20s + 4k             RO      slice s counter k
=============================  ======  ===========================================================================

Bits that carry no field read zero (``HOST_MAC_HI`` bits 30:16, ``STATUS``
bits 31:2 and ``KEY_CMD`` bits outside 8:0 and 17:16), and ``KEY_CMD`` reads
back the fields of its last accepted write.

Writing ``KEY_CMD`` with operation 1 to 3 starts the command and sets
``STATUS`` bit 1 until it ends.
A command written while the key table is being cleared after a core reset
waits until the clear ends.
A read copies the entry into ``KEY_DATA0`` to ``KEY_DATA7``. An invalidate
clears the entry's valid bit in all four replicas and ends when every slice
has sent every header that it held when the replicas were written. A release
first waits until every slice has sent every header that it held when the
command was written, then clears the reserved bit in all four replicas. A
release of an entry whose valid bit is set leaves the entry unchanged, since
software must invalidate an index before it releases it.

A write to any host register of slice ``s`` invalidates the contexts whose key
holds slice number ``s``, since their templates hold the old source addresses.
The allocator sweeps the 256 sets of the key table, five cycles a set and then
four more, 1,284 core cycles in all, and writes each such entry that is valid
back with its valid bit clear and its reserved bit kept. It then requests a
drain (``mgmt_drain_req``), and the sweep ends once every header that the
slices held in the cycle of the request has left them, since a header that
compared its source with the old value can wait in a stalled ingress before
its lookup. A sweep starts when
the allocator is idle, at the earliest two cycles after the register changes,
and goes before a waiting command or learn request. A host register write
during a sweep starts another after it, and writes made before a sweep starts
share it. From the first cycle in which the register holds its new value until
the last cycle of the sweep, the top answers each lookup of slice ``s`` whose
response it forms in that time (the cycle before ``lookup_resp_valid``) as a
miss with both ways reserved, so the slice neither compresses nor learns. A
learn request of slice ``s`` still waiting when the sweep ends is dropped, and
``LEARNED``, ``LEARN_FULL`` and ``LEARN_DUP`` do not count it. A key command
written after a host register write therefore ends after its sweep. The swept
ways stay reserved until software releases them (Integration notes, section
Host address change).

Counters are 32 bits, wrap, and are cleared by the core reset, as are the
host registers. Counters 0, 2 and 3 count compressible headers only.

===  ==================================================================
k    slice counter
===  ==================================================================
0    headers compressed at ingress
1    headers sent raw at ingress
2    static mismatches (key matched a valid entry, static fields did not)
3    learn requests raised
4    headers restored at egress
5    raw headers stripped at egress
6    egress errors
7    headers received at ingress
===  ==================================================================

Key table entry
---------------

Each of the 512 contexts is an entry of 256 bits: bits 190:0 the key, 234:191
the static fields, 235 valid, 236 reserved, 255:237 zero. The context index
is ``{way, set}``. Way ``w`` of a replica is its SRAMs ``2w`` (entry bits
127:0) and ``2w+1`` (bits 255:128) at address ``set``.

Slice ports toward the top
--------------------------

All are synchronous to ``core_clk``. Every output of the slice and of the top
on these ports comes from a register.

Lookup. The slice offers ``lookup_valid`` with ``lookup_key[190:0]``,
``lookup_static[43:0]`` and ``lookup_set[7:0]``, and the request is taken in
a cycle where ``lookup_ready`` is high. The top drives ``lookup_ready`` low in
a cycle in which it writes or reads the slice's replica for itself. Exactly
three cycles after the cycle in which a request was taken, the top drives
``lookup_resp_valid`` for one cycle with:

==============================  ============================================================
signal                          meaning
==============================  ============================================================
``lookup_resp_hit``             a valid entry holds the key and the static fields
``lookup_resp_key_match``       a valid entry holds the key
``lookup_resp_full``            both ways of the set are reserved
``lookup_resp_local``           the destination MAC equals a valid host MAC
``lookup_resp_index[8:0]``      the index of the entry that holds the key
==============================  ============================================================

Learn. The slice sends a request as six beats of ``learn_data[127:0]``,
beat ``b`` carrying bits ``128b+127:128b`` of the request, each beat a
valid/ready transfer (``learn_valid``, ``learn_ready``). Request bits 190:0
are the key, 234:191 the static fields, 242:235 the set, 255:243 zero, and
bits ``256+8i+7:256+8i`` are byte ``i`` of the header window (the frame's first
64 bytes as received).

Table. ``table_ready`` is high once the key table is cleared after the core
reset, and the slice's ``port_rx_ready`` stays low until then.
``buf_rx_ready`` rises at the first edge after the slice's reset synchronizer
releases, without waiting for the clear. A template
write is ``table_wr_valid`` for one cycle with ``table_wr_index[8:0]``,
``table_wr_quarter[1:0]`` and ``table_wr_data[127:0]``, which holds template
bytes ``16q`` to ``16q+15`` (byte ``16q+j`` in bits ``8j+7:8j``). A state
initialization is ``table_init_valid`` for one cycle with
``table_init_index[8:0]``. The slice takes both in the cycle that they are
offered.

Management. ``mgmt_slice_id[1:0]`` is constant, and ``mgmt_block_id[3:0]``
changes only while ``core_rst_n`` is low. ``mgmt_host_valid``,
``mgmt_host_mac[47:0]``, ``mgmt_host_ipv4[31:0]`` and
``mgmt_host_ipv6[127:0]`` follow the slice's host registers, so they change
while traffic runs, and section Registers gives how the top answers the
slice's lookups after such a change.
``mgmt_rd_valid`` for one cycle with ``mgmt_rd_addr[2:0]``
reads counter ``mgmt_rd_addr``, whose value is on ``mgmt_rd_data[31:0]`` two
cycles later and stays until the next read. ``mgmt_drain_req`` for one cycle
raises ``mgmt_drain_busy`` in the next cycle, and ``mgmt_drain_busy`` falls
once every header that the slice's ingress and egress held in the cycle of the
request has left through ``buf_tx`` or ``port_tx``.

Where requests meet
-------------------

Two headers to one index, back to back or further apart
  Each reads the state that the other wrote before it. The sequence numbers
  that they carry increase by one in arrival order.

A replica write or read by the allocator against a lookup
  ``lookup_ready`` is low in that cycle and the lookup is taken in the next
  one. A lookup taken before the key write misses. Every lookup taken after it
  sees the new entry.

Two learn requests for one key
  The allocator takes one request at a time, round robin over the slices. It
  reads both ways of the set and drops a request whose key a valid entry
  already holds, so a key is written at most once while its entry is valid.

A template write against an egress template read in the same bank
  The write goes first. The egress read waits one cycle.

A state initialization against a state update
  The initialization goes first. The ingress state update waits one cycle.
  An index is initialized only while no header that uses it is in the slice.

A sweep, a key command and a learn request
  The allocator runs one at a time, and none interrupts another. A waiting
  sweep goes first, then a waiting command, then a learn request.

Invalidate and release against headers in flight
  Headers that looked up before the invalidate's replica write may still be
  compressed with the index, and are sent before the invalidate ends. A
  release takes effect only after every header that the slices held when it
  was written has left, so no header still inside the block reads a template
  written after the release.

A host register write against traffic
  While the register changes, a header may compare its source with the old
  value or the new one. A header whose lookup response is formed in the window
  given under Registers is sent raw and raises no learn request. Every header
  that compared with the old value has left the slice when the sweep ends, and
  its learn request is dropped, so no valid context of the slice holds the old
  source addresses afterwards.
