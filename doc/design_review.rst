Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each finding below shows a failing case. A
second review of the fixed plan found six more cases, numbered R2-1 to R2-6,
whose fixes Interface already holds. The Specification describes the design
with every fix. No target was eased.

Tests are named by the testbench run (``+test=NAME``, with seeds 1 and 2) and
the scenario label that the run prints, or by their make target. Every run
that a row names passes, and section Results gives each result with the commit
that it was run on.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - The static check covered the length fields and the IPv4 header
       checksum. A second frame to a learned destination that differed only
       in identification or length failed the check and went raw, so only
       exact repeats were compressed.
     - serious
     - Every field that egress writes by fixed logic is left out of the
       static check, and a header with a wrong IPv4 checksum is sent raw. The
       check itself was later replaced by exact fields (R2-5).
     - ``+test=formats``, scenario "dr1 dr2 every format": every format with
       changing carried fields and lengths from the header size to 9000
       bytes, and frames with a bad IPv4 checksum that go raw.
   * - DR-2
     - Egress takes the lengths from the frame length. A padded 64-byte frame
       (IPv4 total length 40) was restored with total length 46 and a
       matching checksum, so the receiver took the pad for data.
     - serious
     - A header is compressed only when every length field equals the value
       that the frame length and the format give. Otherwise it goes raw.
     - ``+test=formats``, scenario "dr1 dr2 every format": padded minimum
       frames (an IPv4 TCP acknowledgement, UDP with 8 payload bytes) go raw
       and are restored byte-exact.
   * - DR-3
     - Hosts on ports 0 to 3 send to one destination. Slice 0 learns it with
       its own source addresses, and slices 1 to 3 then match with other
       static fields and go raw for ever.
     - serious
     - The slice number is part of the key.
     - ``+test=learning``, scenario "every format every slice, dr3": four
       ports send to one destination, and each is compressed with its own
       index and sequence.
   * - DR-4
     - A context index has meaning only in the block that assigned it. A
       frame compressed in one of the switch's 16 blocks and sent out of
       another was rebuilt from another destination's template.
     - serious
     - The fabric header carries ``block_id``. Egress restores only its own
       block's headers, and leaves the others unchanged with the error flag
       and counts them. The integration rule is stated.
     - ``+test=formats``, scenario "dr4 egress errors": a compressed header
       with a foreign block number leaves unchanged with the error flag and
       is counted.
   * - DR-5
     - A full set made every frame to a third key raise a learn request, and
       each request read every replica and held all four slices' lookups.
       Two such flows held 50% of the lookup cycles, against 17.3% spare at
       800G with 64-byte frames.
     - serious
     - The lookup response says whether the set is full, and then no request
       is raised. A slice holds at most one request, and a duplicate is
       dropped after one read of one replica (R2-3).
     - ``+test=learning``, scenario "dr5 full sets": misses on full sets from
       two ports raise no request, while a third port sustains 1000 headers
       in 1000 cycles.
   * - DR-6
     - An index freed over AHB was reused at once, while headers compressed
       with it were still in the pipelines or the packet buffer. They were
       rebuilt from the new destination's template, and the new context could
       inherit the old sequence.
     - serious
     - Invalidate clears the valid bit, release later clears the reserved
       bit, and only unreserved ways are given out. The switch drains the
       block's compressed headers before releasing ``core_rst_n``. The drains
       of R2-4 complete the fix.
     - ``+test=learning``, scenarios "dr6 invalidate in flight", "learn
       before release" and "learn after release". The learning model.
   * - DR-7
     - The top's ports were wired straight to slice pins on the block edge, so
       the top had no buffer at its ports and no sites for one. The
       electrical check requires a buffer at every switching port, about
       8,600 of them.
     - serious
     - The slices stand in from the north and south edges, the strips
       hold the top's port buffers, and the slice's port budgets give up
       their delay. The plan's 5 um strips (16 rows) left 2,186 router
       violations, most in the strips; they are 8.64 um (32 rows) now
       (Runs, runs 13 and 16).
     - ``make floorplan-check-hpr_top``, rule slices: strips of 8.6 um on
       both edges and a channel of 8.6 um. The sign-off's electrical check on
       ``hpr_top`` (run 20) finds a buffer at every port, and 311 output
       buffer inputs behind crossing links over the 0.32 ns slew limit at SS,
       which the pending list holds.
   * - DR-8
     - The learn request (key, check and header, 733 bits) did not fit four
       beats of 128 bits.
     - minor
     - Six beats (768 bits) carry the key, the static fields, the set and the
       window.
     - ``+test=learning``, scenario "every format every slice, dr3": every
       format is learned on every slice.
   * - DR-9
     - A VLAN, IPv6 and UDP header is 66 bytes, which neither the window nor
       a template holds, though the plan said that every format passes.
     - minor
     - That header is compressed as VLAN and IPv6, and its UDP header stays in
       the payload.
     - ``+test=formats``, scenario "dr1 dr2 every format": VLAN, IPv6 and UDP
       frames are compressed as VLAN and IPv6 and restored byte-exact.
   * - DR-10
     - The plan's utilization (cells over the core less the macros) and the
       sign-off's figure (macros counted) differ by about 14 points at the
       estimate.
     - minor
     - The plan names its basis, both figures are reported, and the outline
       follows the plan's basis.
     - ``make floorplan-check-hpr_slice``, rule utilization, which reports the
       plan's figure: 57.5% on the routed slice of run 75 and 54.7% placed,
       within its band of 53% to 58% (68.2% in run 18 and 62.2% in run 48,
       which the band fails).
   * - R2-1
     - Every destination was learned. A frame from a port to a host behind
       another block of the switch was compressed here but had to leave
       through that block, which could only flag it as foreign, so every such
       frame was lost.
     - serious
     - Each slice has host address registers. The lookup response carries
       ``local``, and only frames to a host of one of the block's own ports
       are compressed or learned.
     - ``+test=learning``, scenario "d1 foreign destination": frames to a
       destination off the block, or to a host whose valid bit is clear, go
       raw and are never learned.
   * - R2-2
     - A header that failed the length or IPv4 checksum test could still
       raise a learn request. Its template then held a wrong length or
       checksum, and every restore of that index updated the checksum from a
       wrong base.
     - serious
     - The learn condition is the full compressibility test and a miss.
     - ``+test=learning``, scenario "d2 bad first frame": a first frame with
       a bad checksum, and a padded one, raise no request, and a good frame
       then learns.
   * - R2-3
     - The allocator's filter held only the key in flight and the last key
       written. Slices 0 and 2 both miss on key K, and slice 1 misses on key
       L. The allocator writes K from slice 0, then L, and then slice 2's K
       passes the filter and is written into the other way, so two valid
       entries hold one key.
     - serious
     - Step 1 reads both ways of the set from the requesting slice's replica,
       holding that slice's lookup for the cycle, and drops a request whose
       key a valid entry holds. Step 2 picks the way from the same read.
     - ``+test=learning``, scenario "d3 duplicate requests", and
       ``+test=contention``, scenario "learning under traffic". The learning
       model, whose seeded fault of the old filter gives this case.
   * - R2-4
     - Invalidate ended right after its replica write, while headers that
       had hit before it were still in the slices. Software found no header
       of the index in the packet buffer and released it, the index was
       learned again, and the late headers were restored from the new
       template. A release also took effect while the egress still held
       headers that had yet to read the old template.
     - serious
     - Each slice has a drain handshake (``mgmt_drain_req``,
       ``mgmt_drain_busy``). Invalidate ends only after every slice has sent
       the headers it held at the replica write. Release takes effect only
       after every slice has sent the headers it held when it was written.
     - ``+test=learning``, scenarios "dr6 invalidate in flight" and "release
       waits for held headers". The learning model, whose seeded faults
       without either drain give these cases.
   * - R2-5
     - The CRC-32 static check lets a header with other static fields alias
       the learned one with a chance of one in 2^32. A port whose frames
       differ from the template in a static field meets such an alias about
       every 3.6 s at 1.19 G frames a second, and that frame is restored with
       the template's fields without any error.
     - serious
     - No CRC is used. The source MAC and source IP are compared exactly with
       the slice's host registers, and the other 44 static bits are stored
       exactly in the key entry and compared at lookup.
     - ``+test=learning``, scenario "d6 key match other static" (UDP
       destination port, format and protocol, IPv4 flags), scenario "d6 dei
       alone" (the DEI bit of a tagged header), and ``+test=formats``,
       scenario "dr1 dr2 every format" (another source MAC or IP).
   * - R2-6
     - The lookup response did not tell a key match with other static fields
       from a miss, so such a header raised a learn request. With the plan's
       filter the allocator wrote a second entry for the key, and two valid
       entries held it.
     - serious
     - The response carries ``key_match``. A key match with other static
       fields is counted as a static mismatch, sent raw, and never raises a
       learn request.
     - ``+test=learning``, scenario "d6 key match other static": the headers
       go raw, are counted as static mismatches, and make no second
       context.

Results
-------

The runs below were made at commit 1909f20 on the RTL (``make sim``, and the
sign-off's bench check on ``hpr_slice``, which passed 13 of 13 items), with
the state checker bound in (``make sim-checks``), and on the routed netlists
of both levels (``make sim-gates``). The netlists were the top of run 20 and
a rebuild of the slice by the flow of commit aac083b, whose routed figures
equal run 18's (10,532 um2 of cells, 68.2%, +0.1 ps setup and -3.8 ps hold).

==============  ====================  ======  =============  ========  ============
run             rows                  RTL     state checker  netlists  netlist run
==============  ====================  ======  =============  ========  ============
workload-1                            pass    pass           pass      17 s
formats-1       DR-1, DR-2, DR-4,     pass    pass           pass      9 s
                DR-9, R2-5
formats-2       the same              pass    pass           pass      10 s
learning-1      DR-3, DR-5, DR-6,     pass    pass           pass      9 s
                DR-8, R2-1 to R2-6
learning-2      the same              pass    pass           pass      13 s
contention-1    R2-3                  pass    pass           pass      9 s
contention-2    R2-3                  pass    pass           pass      13 s
ahb-1                                 pass    pass           pass      11 s
resets-1                              pass    pass           pass      14 s
resets-2                              pass    pass           pass      13 s
==============  ====================  ======  =============  ========  ============

The ten netlist runs took 118 s in all on one core. Both reset runs first
failed on the netlists with a link ready four edges into a core reset. The
bench wrote the reset pin at a clock edge, which the RTL took at that edge and
the netlist one edge later, and it now writes the pin after the edge (Runs,
section Bench on the routed netlists).

The learning model (``make model``) explored 2,481,912 states in 150 s and the
state pipeline model 497 states, both without error (DR-6, R2-3, R2-4). The
floorplan check, run with the arguments of its make target on the final DEFs
of the same two levels, passed every rule of the top, strips and channel
included (DR-7), and failed the slice's utilization at 68.2% (DR-10).

On the final layouts (the slice of run 48 and the top of run 57) the ten
runs pass again on both routed netlists (``make sim-gates``, 10 of 10), and
the floorplan check passes at both levels, with the slice at 62.2% in the
band of 53% to 63% that it had then. On the slice of run 75 and the tops of
runs 81 and 83 it passes with the slice at 57.5% in its band of 53% to 58%,
and the ten runs pass on both levels' routed netlists, in sign-off's
gate-level check (``gatesim``, 20 of 20 items at each level) and in ``make
sim-gates`` (10 of 10).

Mutants that cannot show
------------------------

The mutants below survive the top's mutant runs, and none can change what
the block's pins show. The whole runs on the tops of runs 81 and 83 left
the first two and the allocator's sweep-end mutant; the clear-state mutant survived the
runs before it. The fourth survivor of that run, slice
1's static mismatch counter cleared outside reset, has been caught since
commit 3ee6b01. Each claim is backed by a proof or by
a checker in the bench, and each of those was seen to fail on an RTL copy with
a planted fault.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - mutant
     - why it cannot show
     - evidence
   * - ``hpr_ingress_output.sv`` line 45, ``skid_valid && push`` held at 0
       (slice 2)
     - The term acts only when a window is pushed while the skid is full
       and the output register frees. ``advance`` is a flop set from the
       skid's next state, so the ingress neither advances nor pushes while
       the skid is full.
     - ``make formal``, proof ``skid_push``: proven for every input after
       the first reset. It fails on a copy whose ``advance`` ignores the
       skid.
   * - ``hpr_ingress_key.sv`` line 33, ``vlan`` held at 1 in
       ``vlan && window[8*14+4]`` (slice 0)
     - An untagged header's DEI bit then reads bit 4 of byte 14, the low bit
       of the IP version. The parser supports version 4 only with IHL 5
       (0x45) and version 6, whose bit 4 is 0. The static fields decide a
       header's fate only when it is compressible, which needs a supported
       format.
     - ``make formal``, proof ``untagged_dei``: no supported untagged header
       reaches the key stage with that bit set. It fails on a copy whose
       parser takes IPv4 of any version.
   * - ``hpr_allocator.sv`` line 158, the clear state's value of
       ``table_init_valid_next`` inverted
     - Every slice then initializes the state word of ``table_index`` in
       each of the 256 clear cycles. A header reads a state word only on a
       hit, every entry is invalid after the clear, and an entry becomes
       valid only after its learn has initialized the same word again.
     - ``make sim-checks``: in every run no state word is read before its
       initialization since the slice's reset. It reports the first read on
       a copy whose allocator never initializes. This covers the bench's
       cases only and is not a proof.
   * - ``hpr_allocator.sv`` line 275, ``state[RECEIVE_TEMPLATE]`` held at 0
       as a case condition, in the logic of ``sweep_finish``
     - The state is one-hot, so the term that the mutant drops from the
       case's priority acts only when ``state[RECEIVE_TEMPLATE]`` and
       ``state[SWEEP_DRAIN]`` are both set, which never happens.
     - ``make formal``, proof ``allocator_state``: the allocator's state has
       exactly one bit set in every cycle after the first reset, for every
       input. It fails on a copy whose template state sets ``INITIALIZE``
       beside ``IDLE`` on a dropped request.

The top's coverage and mutant run at commit 1909f20 (``signoff run
signoff/hpr_top.toml --only coverage,mutants -j 2``, 35 minutes) caught 27 of
30 mutants and 20 of 20 in control logic, with these three the only
survivors, and reached 99.8% of lines and 98.9% of branches.

The first two terms can never act. The skid term makes the output stage a
complete two-entry skid on its own, and the ingress's registered stall makes
it redundant. The DEI term gives the static field the value that Interface,
section The key and the static fields, defines for an untagged header (0), and
the parser's version test makes it redundant. Both stay while the RTL is
frozen. The third is not dead logic: the clear state leaves
``table_init_valid`` low, and a high value there would be harmless.
